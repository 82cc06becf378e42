Third whole sign-off
====================

The third sign-off ran on the layout of ``21260f9``, built by the flow
from a clean build folder, in both modes at every corner and with
``--record``. The SRAM clocks come only from leaves of the plain tree, and
each scan input has two hold cells.

.. table:: Checks

   ============ ========= ===================================================
   check        result    note
   ============ ========= ===================================================
   lock         pass      2 of 2
   rebuilt      pass      1 of 1
   placement    pass      4 of 4
   size         pass      2 of 2
   design       pass      14 of 14
   structure    pass      7 of 7
   bench        pass      16 of 16
   grid         pass      7 of 7
   macros       pass      11 of 11
   coverage     pass      3 of 3
   crossings    pass      4 of 4
   equiv        pass      6 of 6
   electrical   pass      13 of 13
   parasitics   pass      3 of 3
   slack        pass      36 of 36, setup and hold, both modes, SS, TT, FF
   corners      pass      11 of 11
   lvs          pass      7 of 7
   mutants      pass      2 of 2
   rtl          pass      6 of 6
   gatesim      pass      24 of 24
   drc          pass      3 of 3, 90 of 450 windows
   power        pass      4 of 4
   routing      pass      6 of 6
   ir           pass      2 of 2
   ============ ========= ===================================================

The constraint checks (``sdc``, ``constrained``, ``exceptions``), the
clock check and ``record`` read every port at the slow corner of each mode
and were still running when this record was written. They passed in the
second run with the same constraints, and ``make signoff-early`` passed
``sdc``, ``constrained`` and ``exceptions`` on this layout's placement.

The tightest setup paths at the slow corner, in function mode, all leave
the exchange key ways (SRAM figures are estimates, since the views are
typical only)::

   0.0656 g_pipe[0].u_pipe.g_key[0].u_key.u_macro -> g_pipe[0].u_pipe.g_context[0].u_context.u_macro
   0.0687 g_pipe[1].u_pipe.g_key[1].u_key.u_macro -> g_pipe[1].u_pipe.s4_cache_word[88]$_DFF_P_
   0.0696 g_pipe[1].u_pipe.g_key[1].u_key.u_macro -> g_pipe[1].u_pipe.s4_cache_word[116]$_DFF_P_

The project's own scripts ran on the same layout: the floorplan and scan
check (16 of 16), the Vt mix (SLVT 2.0%), the clock tree measurement in
both modes at the slow, typical and fast corners (all pass, skew 20 to
28 ps, port registers within 9.6 ps of the mean, worst clock path slew
54.1 ps), the flow gates (all pass, setup +63.8 ps, hold +4.6 ps), the
scan shift simulation, the four-state check and the equivalence check, and
each failing case (floorplan faults, tight clock slew, bad gate report).
