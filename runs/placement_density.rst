First placement: target density
===============================

The first placement at two pipelines used the outline's own utilization
of 62% as the global placement density. The outline counts the macros, but
the macro band holds most of their area, so the rows below it were only
about 55% full and the placer spread the logic over all of them.

.. table:: Placement of the same netlist

   ======== ============ =========== ====================================
   density  placed WNS   placed TNS  trial global route
   ======== ============ =========== ====================================
   0.62     -131 ps      not kept    more hot spots than at 0.75
   0.75     -16.5 ps     -112.1 ps   21 gcell edges over by 21 tracks,
                                     all with free tracks
   ======== ============ =========== ====================================

The worst paths at 0.62 ran between the macro band and the port registers
along the south edge, with long wires across the empty rows. At 0.75 the
logic packs under the band and the same paths come within 17 ps of the
clock, which the repair after the clock tree closes. Placement stays at
0.75 (87,184 instances, 61.7% of the core as placed).
