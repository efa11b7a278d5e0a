Top route on the routed slice's views
=====================================

The first four top runs were laid out from the top's own synthesis at FLOWS = 144 (RTL of commit a3ea1d1,
56,345 cells) on the views of the routed slice at 55%, through the same stages 8 to 13 as the slice. With
155.95 um slices that die is 660.5 x 333.7 um, 1.98 to 1, against the plan's 590 by 330 um. Global routing
has no overflow (15% of the tracks in use), and the whole flow takes about 5.5 minutes on 8 threads. These
runs found the faults below. The design has since moved to FLOWS = 128 and slices at 64%, which gives a die
of 589.7 x 334.8 um, and the run on those views follows at the end.

Clock tree
----------

The tree balances the strip's registers against the slices' insertion delay from their timing views. At SS
the top's 19,249 ``clk`` registers are clocked from 523 to 550 ps, and the slices' clock pins from about 242
to 268 ps, with the slices' own registers 247 to 280 ps behind those. The view gives the slices' latest
register (its ``max_clock_tree_path``), not their mean, so the strip's registers sit about 25 ps later than
the slices' registers. That leaves little room on the top's paths into the slices' inputs: ``mc_flow``
bits were the worst setup paths of every run, and ``u_slice3/mc_flow[5]`` also missed hold by 9.2 ps in
the third run, because the slice needs a long setup and a long hold there.

Runs
----

The first run took the slice's abstract that closes every layer it uses. The router left 184 violations,
all on M5 at the slices' north and south edges, where the top's wires enter the write bus and data pins.
The second run took an abstract that keeps the slice's real shapes within 1 um of its edge, and the count
rose to 943, where the top's wires now met the slice's own wires beside the pins. The third run went back to
the closed abstract (188). Its violations are end-of-line spacing on M5 between the top's wires and supply
straps that end at the slice's edge::

    violation type: Lef58SpacingEndOfLine | srcs: net:VSS net:net38342 |
        bbox = (28.5360, 4.2800) - (28.5360, 4.3840) on Layer M5

The fourth run keeps the strip's M5 and M6 straps a halo short of the slices, which left the count at 185,
since most of those strap ends belong to the slice itself. The slice's M5 straps now end at its core, and a
fifth top run on that slice follows.

The fourth run's ECO stage repaired its last setup miss (-14.8 ps) and rerouted 2,863 nets. Its GDS holds
the four slices' own layout, read over their abstract: without a FOREIGN statement in the slice's LEF,
KLayout had kept the abstract in the first runs' GDS.

==============================  ==============  ==============  ==============  ==============
figure                          run 1           run 2           run 3           run 4
==============================  ==============  ==============  ==============  ==============
setup, SS                       -36.0 ps        -9.6 ps         -8.7 ps         +0.1 ps
setup, FF                       +174.8 ps       +191.9 ps       +178.3 ps       +193.8 ps
hold, SS                        +20.5 ps        +13.2 ps        +21.7 ps        +20.8 ps
hold, FF                        +1.1 ps         +1.0 ps         -9.2 ps         +1.3 ps
TNS, setup                      -300 ps         -14.7 ps        -32.9 ps        0
register skew clk, SS and FF    45.1, 36.6 ps   39.1, 23.1 ps   36.5, 23.2 ps   26.6, 20.3 ps
register skew hclk, SS          5.7 ps          4.6 ps          5.1 ps          5.8 ps
overflow                        0               0               0               0
router violations               184             943             188             185
standard-cell area              14,224 um2      14,047 um2      14,034 um2      13,775 um2
==============================  ==============  ==============  ==============  ==============

Run 1 stopped after detailed routing, so its timing figures are those of its global route. The other runs
give extracted wires after the ECO stage. Skew counts the top's own registers only, as the slice's figures count the slice's. The slices'
paths inside them are timed by their views, which rest on the memories' typical-only views.

Run at FLOWS = 128
------------------

The fifth run takes the top's synthesis at FLOWS = 128 (RTL of commit 9d77abb, 54,615 cells) on the views of
the slice at 64% (``slice_route_128.rst``), with all the fixes above in both levels. The die is 589.7 x 334.8
um, 1.76 to 1. Its global route has no overflow, and detailed routing leaves no violation at all: with the
slice's M5 straps ending at its core and the strip's straps kept off the slices, the top's wires reach every
slice pin. The GDS holds the four slices' layout and is 398 MB.

The routed top of the fifth run, with the strip along the north and the four slices as blocks:

.. image:: ../doc/img/top_routed.png
   :width: 60%

Setup misses by 17.5 ps at SS after the ECO, which repaired 41 endpoints and rerouted 2,091 nets. Every path
left is a top input into a slice's ``mc_flow`` pins, as in the runs above. Hold is met at both corners.

For the skew across the hierarchy we add each slice's own register arrivals (its stage 13 report) to the
arrival at that slice's clock pin in the top. At SS the slices' clock pins are reached at 247 to 258 ps, the
slices' registers then at 504 to 552 ps and the top's at 525 to 554 ps, which spans 50 ps. At FF the span is
37 ps. Both are within the 120 ps budget. This is a sum of two reports, not a flat timing run, which was not
done.

==============================  ================
figure                          run 5 (ECO)
==============================  ================
setup, SS                       -17.5 ps
setup, FF                       +168.2 ps
hold, SS                        +19.8 ps
hold, FF                        +7.7 ps
TNS, setup                      -190.5 ps
register skew clk, SS and FF    28.6, 24.2 ps
register skew hclk, SS and FF   4.1, 4.0 ps
skew across the hierarchy       50 ps (SS), 37 ps (FF)
overflow                        0
router violations               0
standard-cell area              13,692 um2
run time                        4 min 12 s
==============================  ================

Not done: the top's sign-off run, a flat timing run of top and slices, and the top's views. The ``mc_flow``
misses need either the slices' input budget for those pins or the top's tree to place its registers nearer
the slices' register mean than the view's latest register.
