CI steps on a routed flow
=========================

Every CI step ran once, one after another at four threads, on a clean clone
of commit 8f14ff9 (FLOWS = 128, slice rows at 64%), with an empty HOME. The
flow now routes both levels, and sign-off judges each routed level's
placement, macros, grid, router DRC and slack.

=================  =======  ======  ==================================================
step               verdict  time    note
=================  =======  ======  ==================================================
lock, lint         pass     2 s     the own checks fail on their bad inputs, as they must
synth-slice        pass     10 s    74,468 cells, SLVT 8.9%, estimate met by 6 ps
synth-top          pass     7 s     54,607 cells of its own logic, met by 0 ps
flow-slice         pass     2619 s  thirteen stages, detailed routing most of it
views              pass     335 s   the slice's views, then the top's whole flow
early-slice        pass     200 s
floorplan-slice    pass     7 s     rows at 63.8% at the floorplan, 16 chains
equiv-slice        pass     22 s    the routed netlist equals the RTL
routed-slice       FAIL     812 s   slack met, router violations in the column
early-top          pass     423 s
floorplan-top      pass     20 s    channels 11.66 um, 168 feed points on the straps
equiv-top          pass     24 s
routed-top         FAIL     2234 s  setup -26.3 ps, hold -7.6 ps, 152 M5 shorts,
                                    no placement verdict
rtl-slice          FAIL     467 s   mutants 80%, 24 of 30 caught
rtl-top            pass     1213 s  mutants pass
=================  =======  ======  ==================================================

The failures are the layout's and the bench's, and each stands in the list
of open items with its cause, apart from the top's shorts, which come from
the slice's M5 straps running to its die edge and were since ended at its
core. The placement check that gives no verdict on the top is a fault of the
check, listed as such.

CI runs these steps in three lanes at four threads each. The slice's flow
and the top's routed check are the long ones, and the lane that waits for
the top's flow and then checks it takes about 87 minutes in all, well inside
CI's three hours but above the half hour it aims at. The mutants (20 to 25
minutes a level) and the early runs (3 to 7 minutes) fit beside the flow.

Present commit
--------------

A clean build of commit 6ed91cf took 41 minutes for the slice's flow and
under 5 for the top's. Sign-off's routed check of the top then found its
routing clean (the slice's M5 straps now end at its core), hold met, and
setup 7.7 ps short on four ``mc_flow`` inputs into the slices; the check
took 24 minutes. The list of open items was brought to these figures.
