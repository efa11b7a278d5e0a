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
