Search release order
====================

The interface bounds the release order of a slice: no release passes a head
that is more than 16 cycles older and was eligible in the four cycles
before. The ``nearfull`` run now drains slice 1 eight times with every
logical device on host port 0, 240 to 254 completions each, mostly on one to
sixteen hot flows. On the search of 32c5421 the model stopped it, first with
the sequence of seed 14 and then with that of seed 19, which is kept since it
also catches a mutant of the new search (below)::

  MODEL ERROR at cycle 13151: slice 1 released flow 05 (taken at 12828) while flow 58 had waited since 12800
  MODEL ERROR at cycle 15810: slice 1 released flow 2e (taken at 15485) while flow 6b had waited since 15464

The unit runs of the search (``make select-order``, 200 such drains at each
size on ``rrp_slice``) passed older heads at all three sizes.

Causes
------

Stage 1 left out a group's previous pick whenever the group had another open
flow, because it could not yet know whether that pick had won stage 2 in the
same cycle. A group whose oldest flow lost stage 2 therefore offered a
younger one in the next cycle, and every group that lost did the same, so
stage 2 chose among second-oldest heads every other cycle.

With that mended, the unit runs still failed, on another cause. Stage 3 drops
its third candidate, which reaches stage 3 again through the tree only two
decisions later. In this trace at FLOWS = 128 (ages in 8-cycle steps) flow
75 is dropped at decision 8518, the single hold register is released at
8519, and the next hold, two steps younger than flow 75, is released at
8520 (trace condensed from a probe of the unit bench)::

  dec8518: tree 64 a38 | hold 18 a38 | bypass 75 a38   take hold, park tree
  dec8519: tree 6c a36 | hold 64 a38 | bypass dry      take hold, park tree
  dec8520: tree 52 a36 | hold 6c a36 | bypass dry      take tree
  SELECT ERROR at cycle 8520: released flow 52 (taken at 8232) while flow 75 had waited since 8210

Fix
---

A group keeps its previous pick unless that pick won stage 2 in the same
cycle or another open flow of the group is older. Sixteen compares of the
previous pick's stepped age with the group's other heads run beside the
group's age tree, and the group register chooses its load by that result and
the group's stage-2 win. A group register then never holds a flow that
stage 3 holds, so stage 2's filter of such picks went. Stage 3 got a second
hold register: it releases the oldest of four candidates and parks the next
two. A dropped candidate then has two older ones parked for the two decisions
it is away. The plan, section Search, gives the rule and the argument.

The top's mutant draw on the new search left one survivor in it: in
``u_slice1`` the tree candidate ranked second was not parked when a credit
was left (``second_tree`` held at 0 in the hold register's select), so it was
dropped with only one older candidate parked. The drains of seed 14 passed
with it. Those of seed 19 stop it::

  MODEL ERROR at cycle 13884: slice 1 released flow 50 (taken at 13563) while flow 4e had waited since 13545

With them the top's draw gave 28 of 30 and 19 of 20 (was 28 of 30 and 18 of
20), and the slice's 28 of 30 and 20 of 20, on the search's own commit.
Merged with the AHB block's staged channels (ab164f2), whose settings reach
the core two or three hclk cycles later, the same drains no longer stop it:
the top's draw passes with this mutant among its survivors again, and
``nearfull`` with it applied passes by hand, under the reference model of
either commit. It has no better test yet.

The four-way choice of stage 3 lengthened its successor-age paths, so the
flow table now registers its age step (the compare of the step counter stood
at the head of those paths), and a successor appended in the same cycle is
taken out in the selects rather than by a mux on the late age.

Before and after
----------------

==============================================  ====================  ====================
figure                                          32c5421               bc0fa03
==============================================  ====================  ====================
``nearfull``, slice 1 drains at FLOWS = 128     head passed by 21     pass
unit runs, order misses, FLOWS = 128            16 (worst 38 cycles)  0
unit runs, order misses, FLOWS = 144            21 (worst 26 cycles)  0
unit runs, order misses, FLOWS = 256            126 (worst 28)        0
unit runs, lost slots with four or more flows   0                     0
``sustained``, worst slice, per mille           1000                  1000
``latency``, clk edges                          8                     8
``contend``, mean per mille (seed 1)            642                   656
``contend``, shared port, slice 0 / 1           630 / 751             628 / 749
synthesis, rrp_slice cells                      75,903                76,251
synthesis, worst slack estimate                 +5.0 ps               +3.8 ps
==============================================  ====================  ====================

The search with the stage-1 mend and a single hold register gave 2 order
misses at FLOWS = 128 (worst 38 cycles). The bad cases under
``tests/cases/select_*.diff`` keep both earlier searches, and one whose
groups never offer their previous pick again, which loses 80 slots.

Synthesis estimates, worst paths::

  32c5421  step_count[1] -> u_select.rel_next_age[7]        slack 4.990
  bc0fa03  u_select.rel_entry[3] -> u_ingress.lowest[2]     slack 3.837
           u_select.group_age[33] -> group_age[37]          slack 4.651
           (stage 3 paths not among the four worst, above 5.48)

The new worst path runs through the ingress free lists, whose logic did not
change, from a release register that synthesis left as an x2 flop with 17
loads; the estimate moves by several ps on such paths between runs of
unrelated changes.

What was not checked
--------------------

No layout was run, so the figures are synthesis estimates. The ``contend``
figures moved with the search (mean 642 to 656 per mille), and the plan,
integration notes and README still give the earlier ones. The bound relies
on parked candidates staying eligible; a change of ``port_busy`` or ENABLE
or a refill that cuts an allowance while a flow is dropped can break it for
up to two decisions, and no run checks the order under contention.

Candidates that lose their eligibility
--------------------------------------

The argument above needs the candidates that stand for an older flow to stay
eligible until the flow is back in stage 3. A refill that cuts an allowance,
a port that turns busy or a cleared ENABLE breaks that. Two new kinds of
unit drain on ``rrp_slice`` (``make select-order``) show it. In 50 drains
BURST = 0 is written to 16 of 30 flows right after a refill while some 230
completions are taken, and pacing starts shortly before the refill that cuts
them. In another 50, host ports turn busy at random under a random PORT_MAP.
Only flows that stayed eligible count as waiting heads. On the search of
cc5b39b they fail at every size::

  FLOWS = 128: 200 drains, 50 cut, 50 with busy ports, 68451 releases, 26 order misses (worst 92 cycles)
  FLOWS = 144: ... 31 order misses (worst 181 cycles)
  FLOWS = 256: ... 20 order misses (worst 170 cycles)
  SELECT ERROR at cycle 153070 (cut drain 43): released flow 44 (taken at 152872) while flow 02 had waited since 152822

Two causes show up. A candidate dropped behind two parked ones is passed by
a younger bypass or tree candidate when the parked ones lose their
eligibility before it is back, as the plan had listed. And a tree candidate
that is not eligible at stage 3 lets a younger hold or bypass head pass the
older flow of its group, which the tree brings one decision later.

Fix
~~~

Stage 3 keeps floors (ab96c79). The oldest candidate that it drops sets a
floor of its age for the next two decisions, and a tree candidate that is not
eligible sets one for its own decision. The oldest candidate is released only
if it is at least as old as every floor. Otherwise the two oldest are parked
and nothing is released, which is a slot lost under pattern c. While no
candidate loses its eligibility the floors hold nothing back, since the
parked candidates ahead of a dropped one are older than it. Each floor is
needed: the search without the first fails 1 drain of 50 with busy ports at
seed 1 (20 cycles), without the second 7 (up to 143 cycles), and both are kept
as bad cases of ``select-order-bad``.

The bench's ``nearfull`` run gained three drains on every slice, each with
BURST = 0 written to the four flows of one bucket word while their
completions are taken, and pacing on 85 cycles before the refill that cuts
them. The reference model leaves the cut flows out of the waiting heads. The
searches without either floor fail it (``make bench-bad``).

==============================================  ====================  ====================
figure                                          cc5b39b               ab96c79
==============================================  ====================  ====================
unit runs, order misses, FLOWS = 128            26 (worst 92 cycles)  0
unit runs, order misses, FLOWS = 144            31 (worst 181)        0
unit runs, order misses, FLOWS = 256            20 (worst 170)        0
unit runs, seeds 2 to 5, 400 drains, 128 / 256  not run               0 / 0
unit runs, lost slots with four or more flows   0                     0
``sustained``, worst slice, per mille           1000                  1000
``latency``, clk edges                          8                     8
``contend``, mean per mille                     666                   666
``contend``, shared port, slice 0 / 1           616 / 734             612 / 737
synthesis, rrp_slice cells                      76,251                76,417
synthesis, worst slack estimate                 +4 ps                 +0.8 ps
==============================================  ====================  ====================

The synthesis estimate's worst path runs from ``group_age`` through stage 2's
pick back into the group registers, which the change does not touch. The
slice's layout of 13fff2c met the clock at its ECO stage (+8.2 ps at SS in
the flow's reading).

What was not checked
~~~~~~~~~~~~~~~~~~~~

The unit runs leave out slot checks in the cycles around a cut refill or a
change of ``port_busy``, so the slots that the floors cost there are not
counted. The flows whose port was busy in the 8 cycles before a decision are
left out as waiting heads, which is wider than the four cycles of the bound.
