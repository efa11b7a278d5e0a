Timing correlation between the ECO stage and sign-off
=====================================================

The ECO stage kept a port hold margin of 10 ps and let the top's input
paths into the slices go to -4 ps of setup, because sign-off read those
paths 6 ps shorter on hold at FF and 7 to 9 ps longer on setup at SS (run
record "Top hold: the input paths into the slices in the ECO stage"). That
record put the gap down to the clock buffers, which sign-off's timer seemed
to read 3 to 10% slower at equal loads. This record finds the cause and the
residual that is left.

All figures come from the build of 6719fb9, whose flow is that of e85dc18
and whose top gives the same ECO report. Sign-off's figures are
``signoff run --only slack -j 4`` of each level on that build. The flow's
figures were taken in the router's timer on the same routed database, each
time changing one input, with SS and FF loaded together as the ECO stage
loads them.

Cause
-----

Sign-off reads the same constraints, derates, port drivers and loads, and
propagated clocks as the flow, with CRPR in both. Three inputs differ:

* Liberty. Sign-off reads one version of each group, so at FF it takes the
  RVT SIMPLE library of 211120 alone, where the flow also read that of
  250407. It also reads the sequential libraries without the condition on
  the clock gates' falling GCLK arc. Neither moved a slack on either level
  (every endpoint within 0.01 ps).
* Extraction. Sign-off extracts the DEF in OpenROAD, with the kit's rules
  and via resistances of 17.2 ohm (V1 to V3), 11.8, 8.2 and 6.3 ohm a cut.
  The flow extracted with the router's own engine. Both give a net the same
  total, but in different shapes. The slice's ``clknet_0_clk`` has
  1,951 ohm and 14.2 fF from the router against 1,955 ohm and 13.6 fF from
  OpenROAD, which keeps its 1,742 ohm of M5 as one lumped resistor where the
  router has a chain of 40. On the same timer the wire to
  ``clkbuf_1_0_0_clk/A`` at FF then takes 18.7 ps against 13.3 ps. Clock
  trunks are the longest wires, so the registers and slice pins behind
  them come later in sign-off's reading. This is the slowdown that the
  earlier record saw in the clock buffers: the buffers are the same, their
  slews and loads are not. Setting the via resistances in the router's
  extraction changed nothing on the path.
* The timer. With OpenROAD's SPEF and sign-off's libraries, the router's
  timer reads the slice's hold path ``mc_flow[1]`` to
  ``u_ingress.in_flow_hit[42]`` 49.74 ps from the budget's register to the
  flop against sign-off's 49.70 ps, and its capture clock at 191.95 against
  192.0 ps. At the top, paths between registers agree within 0.1 ps.

What is left is the register that the input and output budgets count from.
The constraints take the register nearest the mean clock arrival (midway
between early and late). At SS on the top, 395 of the 18,993 registers lie
within 0.1 ps of that mean, which is about as far as the two timers differ
on one clock pin (0.13 ps on the mean itself). So the two pick different
registers, and these differ in their early and late arrivals by a few ps.
Sign-off also times each corner alone and picks a register at each, while
the ECO stage picks one for SS and FF together. Picking per corner in the
flow was tried and gave the same gap (setup 4.78 ps, hold 0.02 ps at the
top), because the pick still fell on other registers than sign-off's.

============================  ==============================  ==============================
top, SS                       register of the budgets         ``mc3_flow[5]`` setup
============================  ==============================  ==============================
sign-off                      ``u_counters2.word_clean[75]``  +7.53 ps
flow, SS and FF together      ``u_xbar.gen_queue[1].u_fifo.   +4.76 ps
                              gen_slot[3].bundle[395]``
============================  ==============================  ==============================

Fix
---

The ECO stage now extracts the DEF of stage 12 and its own final DEF in
OpenROAD as sign-off does, and reads that SPEF. Every corner reads the
Liberty files that sign-off reads. The top's port margins are now a
correlation margin for the budgets' register: 3 ps of hold on the input
paths into the slices, with their setup kept at 0 ps or more (3 ps in the
first trial below), and the top's setup margin is 5 ps, as at the slice.

Figures
-------

Worst slack of the top on the routed database, and the gap (sign-off less
flow) on each endpoint that is within 30 ps of failing in either reading:

======================  ==========  ==========  ==========  =====================================
top, func               sign-off    flow        flow        gap on each endpoint, after
                                    before      after
======================  ==========  ==========  ==========  =====================================
setup, SS               +7.53 ps    -3.75 ps    +4.76 ps    +2.8 ps on every input path into a
                                                            slice (510 endpoints, median +2.79,
                                                            range +0.05 to +3.07), before +10.9
hold, SS                +21.48 ps   +21.86 ps   +21.48 ps   median -0.01, 10% to 90% -0.11 to
                                                            +0.02 ps (152 endpoints)
hold, FF                +2.00 ps    +6.57 ps    +0.09 ps    +1.9 ps on the input paths into the
                                                            slices, before -5.2; others within
                                                            0.11 ps (3,283 endpoints)
setup, FF               +203.2 ps   +190.3 ps   +183.7 ps   not compared (no path within 30 ps)
======================  ==========  ==========  ==========  =====================================

On the slice alone, at FF with one corner loaded, sign-off reads hold
+3.46 ps (``mc_flow[1]``). The router's timer read +7.62 ps on its own
extraction and +4.78 ps on OpenROAD's, the 1.3 ps left being the budgets'
register (``u_flow_table.head[678]`` against ``u_ingress.in_data[287]``,
with means 0.02 ps apart). A timing of OpenROAD's own on that SPEF and
those libraries gave every endpoint within 0.01 ps of sign-off's.

Not checked
-----------

* The shift mode was read by sign-off only (setup +229.3 ps at SS, hold
  +21.5 ps at SS and +2.0 ps at FF). The flow times the functional mode.
* The slice's SS corner and its flow reading with both corners loaded were
  not compared endpoint by endpoint.
* The residual of the budgets' register was measured on two builds only
  (this one and the first trial below).
* The slice's timing views are still written from the router's extraction
  (stage 14), so the slice as the top sees it keeps that extraction inside.
  Sign-off reads the same views, so the top's correlation does not depend
  on it, but flat timing does.

Trial of the ECO stage
----------------------

The changed ECO stage was run once on a copy of the top's stage 12 of the
same build, at four threads. On OpenROAD's extraction it read stage 12 at
+2.1 ps of setup at SS and -2.7 ps of hold at FF (the old stage had read
-11.2 and +3.9 ps there). It traded 5 buffers for setup and 4 for port hold,
rerouted 2,398 nets with no router violation, and ended at +3.1 ps of setup
at SS and +0.1 ps of hold at FF, with ``mc3_flow[1]`` (0.0 ps) and
``mc3_flow[0]`` (1.6 ps) still under the port hold margin. On those two
paths setup and hold together leave less than the 6 ps that both margins
ask for.

That layout was timed as sign-off times it (OpenROAD's timer on the same
SPEF, with sign-off's libraries and one corner a session, which on the
slice gave every endpoint within 0.01 ps of sign-off's own run). It read
setup +5.44 ps at SS (``mc3_flow[4]``) and hold +0.07 ps at FF
(``mc3_flow[1]``), so on this layout the flow read setup 2.3 ps short of
that reading and hold the same. The setup floor was then lowered to 0 ps,
since both layouts read setup short in the flow and hold needs the room.

A second trial with the floor at 0 ps traded 5 buffers for port hold,
rerouted 2,399 nets with no router violation, and ended at +1.4 ps of setup
at SS and +1.0 ps of hold at FF in the flow's reading, ``mc3_flow[1]`` the
only path left under the margin. That layout was not timed as sign-off
times it: there was no time left, so its sign-off figures are not known.
