First whole sign-off
====================

The first sign-off ran on the third routed layout (``9c285a7``), in both
modes at every corner. It was stopped after 25 minutes, while the
constraint checks were still reading the ports one by one, because the
netlist fault below had already stopped nine checks and every fault found
was mended for the next run. It wrote no ``report.json``, so this record
keeps the lines of its log.

.. table:: Checks that finished

   ============ ========= ==================================================
   check        result    items
   ============ ========= ==================================================
   lock         pass      2 of 2
   rebuilt      pass      1 of 1
   size         pass      2 of 2
   placement    pass      4 of 4
   design       pass      14 of 14
   bench        pass      16 of 16
   coverage     pass      3 of 3
   grid         pass      7 of 7
   macros       pass      11 of 11
   mutants      open      0 of 1, pending (bench reading difference)
   lvs          pass      7 of 7
   electrical   fail      12 of 13
   parasitics   fail      0 of 3
   corners      pass      11 of 11
   slack        fail      33 of 36
   drc          pass      3 of 3 (90 of 450 windows)
   routing      pass      6 of 6
   rtl          error     the netlist could not be read, as for structure,
                          crossings, equiv, power, ir and gatesim
   ============ ========= ==================================================

Failing items::

   fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], ...
   fail SS: 585 of 98576 loaded nets have no or partial parasitics (unrouted or open?): scan_en_branch_0, ...
   fail hold/shift/SS: -0.19046 ns, u_timebase.count_gray[40]$_DFF_P_/QN to u_time_sync.u_gray_sync.first_stage[40]$_DFF_P_/D; 81 of 45910 endpoints miss
   fail hold/shift/TT: -0.15013 ns, u_timebase.running$_DFF_P_/QN to u_time_sync.u_running_sync.first_stage$_DFF_P_/D
   fail hold/shift/FF: -0.12694 ns, u_timebase.running$_DFF_P_/QN to u_time_sync.u_running_sync.first_stage$_DFF_P_/D
   error final/build: ... ERROR: Cannot add cell `\scan_en_branch_0' because a signal with the same name was already created

Setup and hold in ``func`` passed at the slow, typical and fast corners.

Causes and fixes:

- The scan enable tree named each buffer and its output net alike
  (``scan_en_leaf_N``, ``scan_en_branch_N``, 585 names). The netlist reader
  refuses a cell with a net's name, which stopped every check that reads
  the netlist, and the extracted parasitics of those nets could not be
  matched. The nets are now ``scan_en_leaf_net_N`` and
  ``scan_en_branch_net_N``.
- The scan inputs were stitched straight to the first flop of each chain.
  In ``shift`` the tester's data changes at the mean clock arrival, which
  failed hold by 24 ps at ``scan_in[0]``, and the flow never saw it, since
  it repairs in ``func`` only, where the scan inputs have no hold check.
  Each scan input now gets a port buffer and a ``HB2xp67`` hold cell.
- The other 65 shift misses are the Gray bits and run status into the
  first stages of their synchronizers. In ``shift`` both clocks come in
  phase from the tester and the ``ts_clk`` tree is about 200 ps shorter
  than the ``core_clk`` tree. Those flops capture their scan input in
  shift, so the shift constraints now take the hold check off their data
  pins, with the reason beside the exception. The scan path through the
  lockup latch stays timed.

Not run: clocks, sdc, constrained, exceptions and the decks' later items,
which were still running when the run was stopped. They ran in the next
sign-off.
