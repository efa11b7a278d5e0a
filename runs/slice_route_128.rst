Slice route at FLOWS = 128 and 64%
==================================

This is the slice as the design now stands: FLOWS = 128, the RTL's default from commit 9d77abb (74,481
cells after synthesis, 14,390 registers), with its rows at the plan's 64%. It carries every fix that the
runs at FLOWS = 144 found (the core sized on its rows, spread data pins, M5 straps ending at the core, the
macros stacked 0.192 um apart, the scan enable repaired in every design repair). The register rows were
made 7 um tall, because at 6 um detailed placement after hold repair fell 36 sites short in them. The slice
is 138.24 x 245.43 um, and its column between the data stacks is 71 um wide.

The routed slice, with the data stacks at both sides and the link store in the middle of the column:

.. image:: ../doc/img/slice_routed.png
   :width: 60%

Timing closes, and routing does not. Global routing ended without overflow, but with the warning that had
foretold the failure at FLOWS = 144::

    [INFO GRT-9011] Tightest area (66.1, 156.2) (68.4, 158.5) um: 147% of what detailed routing can fill;
    48.3% of the die is above 100%.

Detailed routing left 21,985 violations after its first call (20 minutes) and 15,264 after three. They lie
in the middle of the column, between x = 60 and 120 um and y = 120 and 200 um, where the write bus's middle
stage, the link store and the read data of the upper banks cross. They are end-of-line and short faults on
M3 and M5, the only vertical layers from M2 to M6. The runs at 55% (``slice_route_wide.rst``) show that the
column routes with 88 um of width. At 64% it needs either that width, which the plan's utilization does not
give, or less vertical traffic: the read data of the four banks merged beside each stack before it goes
north, which is an RTL and floorplan change. This stays open.

==============================  ==============  =================  ================
figure                          global route    routed (stage 12)  after the ECO
==============================  ==============  =================  ================
setup, SS                       -22.9 ps        -3.1 ps            +5.4 ps
setup, FF                       +103.7 ps       +137.7 ps          +135.0 ps
hold, SS                        +21.7 ps        +19.1 ps           +19.1 ps
hold, FF                        +7.5 ps         +6.3 ps            +6.3 ps
TNS, setup                      -91.8 ps        -3.1 ps            0
register skew, SS               50.0 ps         40.5 ps            37.4 ps
register skew, FF               33.3 ps         28.2 ps            27.6 ps
overflow                        0               n/a                n/a
router violations               n/a             15,264             10,346
standard-cell area              12,480 um2      12,480 um2         12,481 um2
==============================  ==============  =================  ================

The ECO stage found one setup miss of 3.1 ps and four slews over their margin, repaired them and rerouted
the 98 nets it touched. Its own router calls then went on over the whole die's faults for 7 minutes and took
the count to 10,346. The stages took 34 minutes on 8 threads, 23 of them in detailed routing and 7 in the
ECO.

Sign-off's slack and electrical checks on this layout (9 minutes on 4 jobs)::

    FAIL  electrical   11 of 13 items passed, 554 s
        fail slew/func/SS: 5 pins over; worst u_wbus.stage2_data[504]$_DFF_P_/D 0.394 ns (at most 0.32),
            _106650_/B2 0.3652 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 556 s
    figures: period_ns=0.833 setup_slack_ns=0.00793 hold_slack_ns=0.0059

The five slews lie in the column's middle, on wires that detour around the router's faults there, so they
go with the routing and are not repaired separately.

The routed figures come from extraction in its timing mode, which only warns of the shorts, so they are no
more than an estimate of what the layout would give once routed clean. Skew is our own measure over the
slice's 14,390 registers, within the 60 ps budget.
