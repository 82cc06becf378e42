Routing: macro pin access
=========================

The first global route stopped before routing anything::

   [ERROR DRT-0073] No access point for g_pipe\[0\].u_pipe.g_context\[0\].u_context.u_macro/rd_out[0] (fakeram_256x128).
   2180 pins have none ... 2180 pins of blocks lie on no track of their layer

Cause. The macro script put every macro at a plain grid point. The
fakeram pins are on M4, whose tracks run at 0.012 + n x 0.048 um, and a
macro mirrored top to bottom (``MX``, ``R180``) at such a point has its pin
centres off those tracks, so no pin of the 12 macros could be reached.

Fix. The macros are placed with ``place_macro``, which moves each by less
than a pitch onto the tracks. One pitch down is taken where the move would
cross the core's top edge.

The next run routed with four violations left after eleven rounds::

   violation type: Metal Spacing  net:_022972_ inst:g_pipe\[0\].u_pipe.g_key\[0\].u_key.u_macro
   bbox = (81.6160, 102.6960) - (81.6400, 102.7440) on Layer M4

All four lay where the two macros of a stack abut: the lower macro's
``rd_out[0]`` pin is 0.048 um below its top edge, and its M4 access wire
came within the spacing of the upper macro. The stacks now stand four M4
tracks (0.192 um) apart. That moved the band's bottom edge, and the channel
blockage then covered end caps of a row that was not cut (DPL-0033), so the
channel blockages start on a row boundary.

.. table:: Routing before and after

   ================================= ============= ============= =============
   item                              first         second        third
   ================================= ============= ============= =============
   macro pins without access         2,180         0             0
   global route overflow             not reached   75 tracks on  66 tracks on
                                                   75 edges,     61 edges,
                                                   none short    none short
   router violations                 not reached   4 (M4         0
                                                   spacing)
   ================================= ============= ============= =============
