Slice route: the column's vertical tracks run out beside the east data macros
=============================================================================

The second run, with the core sized on its rows (143.4 x 244.4 um), passed global routing with no overflow
and went through detailed routing, which stopped after 23 minutes with 17,154 violations left. The GDS and the
netlist of stage 12 were written, but extraction refused the layout because of its shorts, so the run has no
routed timing and no views.

What the reports showed
-----------------------

At global route setup was nearly met and hold was met at both corners (below). The router's own warning
already named the place that later failed::

    [INFO GRT-9011] Tightest area (109.4, 148.2) (111.7, 150.5) um: 135% of what detailed routing can
    fill; 41.7% of the die is above 100%.

Detailed routing fell from 226,218 violations in its first pass to 14,713 in its sixth, and then stopped::

    Violations left: 2318 Lef58EolKeepOut on M3, 2266 Lef58EolKeepOut on M5, 1499 Short on M5, ...
      81 at ( 109.46 146.93 ) - ( 110.96 148.29 ): more nets than tracks

Of the violations, 90% lie between x = 80 and 115 um and y = 120 and 180 um, which is the east half of the
column beside data banks 2 and 3, with the east macros' pin edge at x = 109.7 um. The cells there fill only
40% of the rows, and most of them are buffers of long wires, so the fault is the wiring that passes through.
With M2 to M6, the slice has only M3 and M5 for vertical wires, and nearly all of its traffic is vertical: the
write data of all four banks comes up from the input registers in the south, the read data of all four banks
goes north to the release register, the write bus takes every second M5 track over 58 um of the column, and
each data macro brings 512 signal pins on a 46.8 um edge.

A global route with the kit's usual 25% reserve on every layer was tried as well. It ended with overflow on
30,850 gcell edges (85% of M3 and 79% of M5 in use), so the demand is there and not an artefact of the
router's settings. The reserve stays at 0.

Figures
-------

==========================  ==================  ===============
figure                      global route        detailed route
==========================  ==================  ===============
setup, SS                   -22.1 ps            not extracted
TNS, SS                     -35.3 ps            not extracted
hold, SS and FF             +25.5 and +8.5 ps   not extracted
register skew, SS and FF    42.6 and 30.9 ps    not extracted
overflow                    0                   n/a
router violations           n/a                 17,154
standard-cell area          13,284 um2          13,284 um2
run time                    55 s                1,383 s
==========================  ==================  ===============

Next step
---------

The slice needs more vertical tracks in its column. The next run lowers the target utilization from 0.64 to
0.55, which widens the column from 76 to 88 um and the slice to 156 um. If that is not enough, the read data
of the four banks has to be merged beside the stack before it goes north, which is an RTL and floorplan change.
