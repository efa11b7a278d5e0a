Top hold: the input paths into the slices in the ECO stage
==========================================================

The top's whole run on the build of 26735b7 missed hold at FF by 0.58 ps
on ``mc3_flow[7]`` into slice 3, where the flow's ECO stage had read
+7.6 ps. Its setup on the same kind of path had swung from build to build
(run record "Top setup: trading delay cells in the ECO stage"). This record
follows the cause on the same build (b5a36b1) and the trials that came of
it. Each trial is the flow at four threads in a copy of the
tree, and each sign-off figure is a ``signoff run --only slack`` of the top
on that trial's build.

Two causes were read off the reports:

* The input budgets count from the register at the clock's mean arrival,
  which the constraints pick when they are read. The ECO stage read them
  before the extracted wires, so it picked a register on estimated wires;
  sign-off picks on extracted ones. Read after the extracted wires, the
  stage picked a register 5 ps earlier at FF than sign-off's (310.9 against
  315.9 ps, as the early clock arrives).
* On the same extracted layout, sign-off clocks slice 3's clock pin at FF
  at 199.4 ps where the flow reads 188.5 ps. The wires are not the cause:
  the resistance and capacitance of the last clock net agree within 1%
  between the two extractions (301.6 against 298.2 ohm, 1.41 against
  1.43 fF), the flow's timing gives the same 188.5 ps with one corner loaded
  as with two, and with the flow's extraction redone as sign-off runs it
  (plain, with the same cut resistances) it reads the path as before. The
  clock buffers themselves come out 3 to 10% slower in sign-off's timer, at
  equal loads. So sign-off reads the paths from the top's ports into the
  slices about 6 ps shorter on hold at FF and 7 to 9 ps longer on setup at
  SS than the ECO stage does.

The ECO stage now reads the extracted wires before the constraints, and
trades the buffers of the port paths into a hardened block that are under
a port hold margin of 10 ps at FF (flow reading): each buffer takes the
master, among BUFx2, BUFx3 and HB1xp67 in each threshold, that reaches the
margin at the least setup cost, with setup kept at a floor, or else the one
that adds the most hold. The floor of -4 ps in the flow's reading stands
for about +4 ps in sign-off's, from the gap measured above.

Each row is one build; the flow's figures are the ECO stage's report (setup
at SS, hold at FF), and sign-off's come from its slack check on that build.

=================================  =====================  =====================  ==================
build                              flow after the ECO     sign-off (slack        port path into
                                   stage                  only)                  slice 3 at FF,
                                                                                 flow / sign-off
=================================  =====================  =====================  ==================
b5a36b1 (as 26735b7)               -11.6 / +7.6 ps        +6.6 / -0.58 ps        mc3_flow[7]:
                                                          (whole run)            at least +7.6 /
                                                                                 -0.58 ps
wires read before the              +4.5 / +4.6 ps         +12.6 / -1.6 ps        mc3_flow[1]:
constraints (trial)                                                              +4.6 / -1.6 ps
and the port hold trade, setup     +1.6 / +5.6 ps, 13     +10.3 / -0.55 ps       mc3_flow[1]:
floor 0 ps (trial)                 trades, 5 paths left                          +5.6 / -0.55 ps
                                   under the margin
setup floor -4 ps (e85dc18)        -3.8 / +6.6 ps, 12     +7.5 / +2.0 ps, the    all pass
                                   trades, 2 paths left   check passes
                                   under the margin
=================================  =====================  =====================  ==================

The first trial changed the slice too, since its ECO stage reads its
constraints later as well: its ECO stage read setup +10.8 ps against
+10.5 ps before, with the same four drivers upsized for slew, and its
timing views changed with it, so the top was rebuilt from its floorplan in
each trial.

In the build of e85dc18 the trade gave twelve port buffers slower masters
(for example ``hold22412``, the BUFx2 of ``mc3_flow[1]``, from LVT back to
RVT, and ``input10451`` from BUFx4 to HB1xp67). Sign-off's slack check of
the top on that build passes with setup +7.5 ps at SS (``mc3_flow[0]``
into slice 3 the worst) and hold +2.0 ps at FF, so the two open items for
hold are removed. The flow's own reading of setup on those paths is now
negative (-3.8 ps, TNS -9.7 ps), which stands for the gap measured above
and is not a sign-off figure.

Not settled: why sign-off's timer reads the clock buffers slower at equal
loads. Until it is, the margin and the floor rest on the gap measured on
these builds. A second mismatch was found on the way and left: the flow's
timing reads two versions of the RVT SIMPLE library at FF (211120 and
250407, the delays of the later one counting), where sign-off reads the
first only; the port and clock paths above hold no SIMPLE cells.
