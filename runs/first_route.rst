First routed layout
===================

The third routing run (``9c285a7``) reached a routed database with no
router violation, fill cells and a merged GDS. The figures below are the
flow's own, function mode, on the router's extracted wires.

.. table:: Routed layout

   =============================== ==========================================
   item                            value
   =============================== ==========================================
   instances, fill aside           100,348
   standard cell and macro area    26,949 um2, 65% of the core
   global route overflow           66 tracks on 61 gcell edges, none short
   router violations               0 after 11 rounds
   setup WNS, slow corner          +39.2 ps
   hold WNS, fast corner           +3.9 ps
   SLVT share                      10.1% (at most 25%)
   =============================== ==========================================

The clock tree check of this layout (``make clock-tree``, function mode,
slow corner) gave::

   CLOCK func slow core_clk: 22263 registers, insertion 293.7 to 321.1 ps, mean 304.1 ps, skew 27.5 ps, 3896 tree pins
   PASS port_registers/func/slow/core_clk: 865 registers, farthest -9.4 ps from the mean
   FAIL clock_slew/func/slow/core_clk: 7 pins over 60.0 ps, worst 67.0 ps at clkbuf_leaf_9__023496_/A

Cause. The seven pins are the inputs of the leaf buffers behind one clock
gate. The RTL instantiates every gate as ``ICGx1``, and the tree builder
sizes its own buffers but not the gates, so the gate's output drove a
branch of several leaves over a long wire. Sized to ``ICGx3`` the branch
still reached 67 ps, so the gates are now sized to ``ICGx4`` before the
tree is built.

The first whole sign-off of this layout is recorded in ``signoff_1.rst``.
