Bucket-word order drain on the merged RTL
==========================================

With the search's release-order repair and the AHB block's staged channels
merged (b9730d2), the bench run ``test=ahb`` stopped in its bucket-word order
drain, where flows 0x60 to 0x63 of slice 1 get one token a tick::

  MODEL ERROR at cycle 15750: slice 1 released flow 61 (taken at 14990) while flow 62 had waited since 14966
  MODEL ERROR at cycle 15751: slice 1 released flow 60 (taken at 15014) while flow 62 had waited since 14966
  MODEL ERROR at cycle 15878: slice 1 released flow 61 (taken at 15086) while flow 62 had waited since 15062
  MODEL ERROR at cycle 15879: slice 1 released flow 60 (taken at 15110) while flow 62 had waited since 15062

Cause
-----

The search was right and the model was not. A probe of slice 1 in a scratch
copy of the bench gave this tick (registered releases, allowance bits of
flows 60 to 63, head ages in steps)::

  cy15743 rel 62   allow 1111  ages 91,94,106,103
  cy15744 rel 63   allow 1011  ages 91,94,97,103
  cy15745 rel 61   allow 0011  ages 92,95,98,101
  cy15746 rel 60   allow 0001  ages 92,83,98,101

Every release is the oldest eligible head. Flow 62 left first, and its next
head (taken at 14966) was then older than those of flows 61 and 60, but the
flow had spent its allowance and stayed ineligible until the next refill.
By the Cloverleaf-RRP interface (section Release order) that head does not
count, because it was neither the head nor eligible in the four cycles
before either decision. The model compared every waiting head, on the
assumption that eligibility is common to a slice's flows in the runs that
check the order. The drain breaks that assumption with one token a tick.

Until then the four flows had stayed in step, so a flow's next head was
always younger than the heads still waiting. In this run ENABLE reached the
core while the refill of their bucket word was in flight. Flows 60 and 61
were released before the refill's window and got a new allowance. Flows 62
and 63 were released inside it, where the plan's bucket pipeline takes them
out of the grant, so they got none. From then on flows 60 and 61 were one
completion ahead, and at the turn from rising to falling flow order the
next head of flow 62 was 24 and 48 cycles older than the heads of flows 61
and 60.

Fix
---

The model leaves out a waiting head whose flow released among the slice's
last four releases, if that release reached its port at most 14 cycles
before (four decisions plus what the crossbar queue can add). Such a head
can have been its flow's head for fewer than the four cycles that the bound
counts. A head whose flow released earlier, or before the slice idled, is
compared as before. The bad case for this check
(``tests/cases/bench_word_order.diff``, inverted age order of flows 0x70 to
0x73) still gives the same two errors at cycles 15369 and 15496. A rule on
the release count alone lost the second of them, since the slice idles for
most of a tick.

Before and after
----------------

================================================  ==============  ==============
run                                               b9730d2 model   mended model
================================================  ==============  ==============
``test=ahb``, slice 1 order errors                4               0
``tests/cases/bench_word_order.diff``, errors     2               2
================================================  ==============  ==============

What was not checked
--------------------

No RTL changed, so synthesis was not run again. That each repair alone
passed because ENABLE then reached the core before the refill's window is
inferred from the trace and was not traced on the earlier RTL. The model
sees releases at the host ports, not the decisions, so a port that holds its
credits for long shifts the rule. A flow whose release waited in the crossbar
queue can be left out for a few cycles too many, and a release that waited
behind it can be compared against a head that became eligible too recently,
which the model would report although the bound allows it. Whether any run
stalls a port that long while the order is checked was not looked at.
