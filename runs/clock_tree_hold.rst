Clock tree: SRAM clocks and hold repair
=======================================

The first clock tree hung each SRAM clock pin directly on the register
leaf net nearest to it, after the tree was built, and repaired with a hold
margin of 10 ps and plain buffers.

.. table:: Repair after the clock tree, slow and fast corners, function mode

   ================================ ============= ============= ==============
   item                             first tree    second tree   third tree
   ================================ ============= ============= ==============
   SRAM clock                       on a leaf net own BUFx12    own BUFx12
   leaf clusters                    64 pins       30 pins, 20um 30 pins, 20um
   hold margin                      10 ps         3 ps          3 ps
   hold cells                       buffers       HB1 to HB4    HB1 to HB4
   clock gates                      ICGx1         ICGx1         ICGx3
   hold endpoints before repair     9,521         4,454         3,641
   hold cells added                 17,883        10,330        9,046
   setup WNS after repair           -8.5 ps       +1.1 ps       met
   instances after the tree         not counted   99,678        98,497
   ================================ ============= ============= ==============

Hold endpoints before repair of the first tree, by pin, fast corner::

   SI     4,939 within 10 ps of the margin
   D        600 from the descriptor ports, -30 to -40 ps
   SRAM     744 write data and address pins, down to -40 ps

Cause. The SRAM pins on the stacked macros lie up to 53 um from the nearest
leaf buffer, so the leaf net that carried them arrived up to 10 ps later at
its own flops, which put the scan chains behind it out of hold. The scan
shift path from a flop's QN to the next SI has 34 ps at the fast corner,
against a hold requirement of 9 ps, 8 ps of uncertainty and the margin, so
the skew inside a 64-pin cluster was enough to fail it. The descriptor
inputs have an input delay of 0 ps from the mean arrival, and the
derates on 200 ps of insertion give them about 35 ps to make up.

Fix. Each SRAM clock pin has a buffer of its own beside the leaf buffer,
fed from its input, so the long wire is off the register leaf. Leaf
clusters are held to 30 pins and 20 um, the hold margin is 3 ps, and the
hold repair may use the kit's hold cells, which give more delay per area.
Clock gates are sized up before the tree (ICGx4 after the clock check of
the routed layout, see ``first_route.rst``).

Still open. About 9,000 hold cells remain, most on scan shift paths and
the descriptor inputs. Reordering the chains after the tree, so that each
link runs inside one leaf cluster, would remove most of the first kind.
