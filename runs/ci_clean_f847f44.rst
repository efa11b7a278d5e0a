Clean CI run on commit f847f44
==============================

The repository was started again from the tree of the last landing, so we ran
``.ci/run`` on a clean clone of commit f847f44 with an empty HOME and an empty
``build/``. Every step passed or stood as a listed open item, in 71 minutes
of wall time (356 minutes of CPU) on 15 cores.

=================  =======  ======  ==================================================
step               verdict  time    note
=================  =======  ======  ==================================================
synth-slice        pass     9 s     74,468 cells
synth-top          pass     7 s
rtl-slice          open     419 s   mutants 80%, 24 of 30 caught, as listed
rtl-top            pass     1189 s
flow-slice         pass     2409 s  detailed routing most of it
flow-top           pass     282 s
early-slice        pass     181 s
early-top          pass     306 s
floorplan-slice    pass     5 s
floorplan-top      pass     11 s
equiv-slice        pass     16 s
equiv-top          pass     17 s
routed-slice       open     627 s   router violations in the column, as listed
routed-top         open     1516 s  setup -7.7 ps, no placement verdict, as listed
=================  =======  ======  ==================================================

The layout figures repeat those of the earlier clean build exactly, since the
stages run at a fixed thread count::

    routed-slice  figures: setup_slack_ns=0.00793 hold_slack_ns=0.0059
    routed-slice  OPEN routing 4 of 37 items passed (10,346 router violations)
    routed-top    fail setup/func/SS: -0.007662 ns, mc2_flow[6] to u_slice2/mc_flow[6];
                  4 of 43994 endpoints miss, by 0.01259 ns in all
    routed-top    PASS routing 6 of 6 items passed
    routed-top    figures: setup_slack_ns=-0.007662 hold_slack_ns=0.006749

The top's routing is now judged clean by sign-off, so the M5 shorts of the
older build are gone, and hold at the top is met by 6.7 ps.
