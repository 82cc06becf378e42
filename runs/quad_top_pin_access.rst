Four-pipeline top: access to the blocks' pins
=============================================

The first global route of the top stopped before it routed a net::

   [ERROR DRT-0073] No access point for g_pipe\[0\].u_pipe/record[0] (exa_pipe).
   2628 pins have none (exa_pipe/age_position[0] N: 4, ...) Fixed metal, fill,
   blockages, neighbours or the die's edge shut them in.

Every signal pin of every copy had none. The block's pins were M5 shapes of
0.024 x 0.084 um on its south edge, and its abstract covers M5 from
y = 0.084 um up, and between the pins down to the edge. With M4 obstructed
below, a pin that short takes no via, and the router does not reach it on
M5 from outside the block. Inside the block each pin's net left it for M4
at y = 0.108 um, so the pins could not simply be drawn longer in a copy of
the abstract.

Cause and fix. The block placed its pins at the die boundary with the
default depth, which a block used as a macro cannot have on a vertical
layer. A scratch copy of the abstract with 0.5 um pins routed globally with
no pin left unreached, and the block's flow now draws its pins 0.5 um deep
(its views of 23:02). The top's scripts needed no change for this.

Pin row
-------

With the deeper pins the top routed, but the router stopped at 130
violations, 127 of them shorts on M7 at the blocks' south edges::

   violation type: Short
           srcs: net:_11258_ net:_11260_
           bbox = (83.4560, 36.5970) - (83.4880, 36.7790) on Layer M7
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over
   blocks (most over g_pipe\[2\].u_pipe) ...

Three further calls of the router took the count only from 130 to 100.
The first guess was the band's M5 straps, a VDD and VSS pair every
2.16 um, which ran up to the blocks' edges and could take the track under
a pin, so that the router reached it from M6 and M7. ``record[12]`` of
pipeline 0 came up on a track five over and crossed on M6 and M7.

The band's straps on M5 were then kept off the blocks' halo, and the
global router was told to keep wires that cross over a block out of its
pin row (``flow/quad_grt_pre.tcl``). Neither moved the count (130 and
129), and the shorts stayed on M7 next to the pins. No strap lay under the
pin of the example above, so the straps were not the cause.

Cause. The block's abstract also fills the M5 gaps between its pins, from
the south edge up to the pins' depth. Those shapes end on the block's edge,
so the end-of-line spacing around them forbids a wire from running up to a
pin on its own track, and the router went round over M6 and M7. The
block's routed DEF has no M5 wire below 0.5 um other than its pins' own.

Fix. The top reads a run-time copy of the abstract without those shapes
(``flow/quad_block_lef.tcl``), and sign-off names that copy as the block's
LEF; the block's GDS is merged unchanged. The other two changes stay,
since they seemed to cost nothing. The router then left no violation.
(The global router's cut over the pin rows was later found to make the
M7 overflow at the blocks' south edges and was taken out, with no router
violation after it; see the congestion record.)

The first copy took every gap out, on the word of the block's DEF that no
net other than a pin's own had M5 there. Sign-off's LVS on the merged GDS
then found 23 shorts between the top's nets at the pin rows, for example::

   fail shorts: 23 shorts: _13679_ to net4583, clknet_block_branch_0 to net17593, ...

A pin's own net leaves its pin on M5 too, onto the next track: at
x = 76.128 um in the block, a wire of 0.024 x 0.14 um lies between two
pins. The copy now obstructs every M5 shape of the block's DEF in the pin
row that is off its own pin's track, 143 of them, each alone, and a
comparison of the copy with the block's GDS found no M5 metal in the pin
row outside a pin or an obstruction. ``make quad-block-lef-bad`` holds the
script to a test input with one such wire; the first copy lacked the
shape at x = 76.128 um that the present one has.

.. table:: Pin access and the pin row

   ================================== ============= ============= ===============
   item                               0.084 um pins 0.5 um pins   0.5 um pins,
                                                                  gaps open
   ================================== ============= ============= ===============
   block pins without access          2,628         0             0
   global route overflow (tracks)     not reached   8,105 (*)     10,574
   wire at global route (m)           not reached   0.869 (*)     0.869
   router violations                  not reached   130, then 100 0
                                                    after three
                                                    further calls
   ================================== ============= ============= ===============

(*) on a scratch copy of the abstract with the same placement.

Sign-off's routing check on the routed top found no router violation,
open or short, and 0.746 m of signal wire.
