Slice route at 55%: the column routes, the pins remain
======================================================

With the rows started at 55% the slice is 155.95 x 244.35 um and its column 88 um wide. Detailed routing
then fell from 26,647 violations to a few hundred within two minutes, where at 64% it had stalled at 17,154
after 23 minutes. What is left sits at the pins: at the link store, at the data pins on the south and north
edges, and at the east data macros of bank 3. Timing closes on extracted wires at both corners.

Third run: sign-off's slews
---------------------------

The third run (the first at 55%) ended with 191 router violations after three router calls (967, 255 and
191). Sign-off's slack check passed, with 27 ps of setup and 5.2 ps of hold left, but its electrical check
failed::

    FAIL  electrical   10 of 13 items passed, 313 s
        fail slew/func/SS: 30 pins over; worst rebuffer14714/A 0.3304 ns (at most 0.32),
            u_flow_table.head_tag[749]$_DFFE_PP_/SE 0.3301 ns (at most 0.32)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: rel_credit, rst_n

Sign-off extracts its own parasitics, and read slews up to 3% above the flow's, which found none over. Half
of the pins over are ``SE`` pins, which the flow never timed because the functional constraints hold
``scan_en`` at 0. Timing repair had also folded the buffers of ``rel_credit`` and ``rst_n`` into the logic
behind them. The fourth run therefore repairs with 10% off every slew limit, repairs the scan enable tree with
its case lifted, and puts a buffer back on any input port that reaches other cells directly.

The data pins at both edges had also been packed between the bucket banks and the column's edge, 24 um for
about 290 pins. The fourth run spreads them to the write bus, under the register rows that they feed.

Fourth run: the scan enable again
---------------------------------

The router left 310 violations after its first call, and a second call gained nothing and was taken back::

    [WARNING DRT-9910] 310 violations are left after 5 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed at the places above
    (obstructions, straps, pins), or give the pins there room.

Sign-off's slack check passed again (47 ps of setup, 6.6 ps of hold), and the bare ports were gone, but nine
``SE`` pins were still over the slew limit, the worst at 0.408 ns (``u_release.stage_tag[11]``). The scan
enable's tree had been repaired once, after the clock tree, and the later repairs and placements moved and
resized the cells around it without timing it. The fifth run lifts the case on ``scan_en`` for every design
repair, and the ECO counts its slews too.

Fifth run
---------

The ECO stage found one slew over its margin, repaired it and rerouted the 1,174 nets it touched. The router
ended at 310 violations again. Of them, about half lie on the link store's pin edge (x = 73.8 um). They are
end-of-line keep-outs on M4 between the wire into a pin and the macro's own VDD and VSS stripes, which start
24 nm inside the macro's edge and run 24 nm above or below about every third pin. That geometry is the kit's
abstract of ``fakeregfile_128x64``, so moving the macro alone will not clear it. Another 35 lie on the pin
edge of the east data macro of bank 3, about 90 at the data pins of the south and north edges, and the rest
are scattered.

==============================  ==============  ================  ================  ================
figure                          global route    routed, run 3     routed, run 4     routed, run 5
==============================  ==============  ================  ================  ================
setup, SS                       +6.2 ps         +20.0 ps          +38.8 ps          +5.9 ps
setup, FF                       +143.6 ps       +149.3 ps         +124.0 ps         +149.3 ps
hold, SS                        +20.5 ps        +21.0 ps          +20.1 ps          +20.0 ps
hold, FF                        +6.8 ps         +7.9 ps           +6.5 ps           +6.5 ps
TNS, setup and hold             0               0                 0                 0
register skew, SS               45.7 ps         17.8 ps           32.2 ps           33.0 ps
register skew, FF               35.8 ps         15.8 ps           25.0 ps           23.8 ps
overflow                        0               0                 0                 0
router violations               n/a             191               310               310
standard-cell area              13,160 um2      13,141 um2        13,160 um2        13,137 um2
==============================  ==============  ================  ================  ================

The global-route column is that of the fourth run. Skew is our own measure: the latest minus the earliest
clock arrival at the slice's 15,376 registers, midway between early and late, without the memories and the
clock gates. The slice's 60 ps budget holds at every stage. The routed figures come from the flow's
extraction in its timing mode, which only warns of shorts. Setup moves by 30 ps between runs that differ
only in repair, so the margin at SS is small rather than secure.

Sign-off's slack and electrical checks (``--only slack,electrical``, 9 minutes on 4 jobs beside the top's
run) then passed on the fifth run's layout::

    PASS  electrical   13 of 13 items passed, 538 s
    PASS  slack        36 of 36 items passed, 539 s
    figures: period_ns=0.833 setup_slack_ns=0.018585 hold_slack_ns=0.0066

Its 18.6 ps of setup is 12.7 ps more than the flow's own figure, and its 6.6 ps of hold the same. Both rest on
the memories' typical-only views, so they are estimates.

The stages from the floorplan to the ECO took 3 minutes 37 seconds on 8 threads in the fifth run, of which
62 s were detailed routing and 48 s the ECO, and the three views 33 s.

Sixth run: the M5 straps
------------------------

Most of the violations at the pins had a supply strap in them. The slice's M5 straps ran out to the die's
edge, and their ends stood beside the write bus and data pins there, so every wire into such a pin broke
the end-of-line spacing to a strap end. The top's router met the same ends from outside. With the M5 straps
ending at the core, the router left 19 violations: three at each joint of the data stacks, where the pin at a
data macro's top edge lies too close to the macro above it, one between a bucket bank and the data macro on
it, and six at two link-store pins beside the macro's own supply stripes. The run timed at +37.0 ps setup at
SS and +8.6 ps hold at FF, with 23.5 ps of register skew at SS.

The later runs stack the macros 0.192 um apart. They also go back to the plan's 64% and to FLOWS = 128,
which is now the RTL's default, so the runs at 55% and FLOWS = 144 stand as the diagnosis that found these
faults, not as the design.

Not done
--------

The router violations were not cleared, so the slice does not pass the routing check. The link store's pins
need either a run-time copy of its abstract whose supply stripes start further inside, or pins moved off the
stripes' rows. The other sign-off checks (placement, routing, drc, lvs, power, ir and the rest) were not run on this layout.
