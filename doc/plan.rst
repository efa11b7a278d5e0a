Cloverleaf-RRP plan
===================

Cloverleaf-RRP paces the read completions of a CXL Type-3 memory expander with
four DDR5 channels and four x8 host ports. Each memory controller hands its
pacer slice one 64-byte completion per cycle. The slice keeps the completion in
a 256-entry reorder buffer, queues it behind the older completions of its flow,
and releases it when the flow's token bucket allows. The top routes each
release through a 4x4 crossbar to a credit-based host port, counts releases
per flow, and holds the AHB-Lite registers and the refill time base.

We build it in ASAP7 at 1.2 GHz in two levels. ``rrp_slice`` is hardened once
and placed four times as ``u_slice0`` to ``u_slice3``, west to east, with slice
c serving channel c. ``rrp_top`` is the whole block, with the four slices in a
row along the south edge and the top logic in a strip along the north edge.
What is seen at the ports and registers is specified in the Cloverleaf-RRP
interface. This document explains how the design produces it and derives its
sizes, budgets, floorplan and clocking.

A flow is named by ``{logical device[3:0], QoS group[3:0]}``. The slice is
sized by the parameter FLOWS, a multiple of 16 from 128 to 256. We build it
with FLOWS = 128, eight logical devices a slice (0 to 7), because that is the
accepted size nearest the estimate of 72,000 cells a slice. On the present RTL
synthesis gives 74,468 cells at 128 and 79,294 at 144 (run record "Slice size
on the present RTL: FLOWS = 128"). The examples below assume 128.


Slice
-----

A completion enters at the slice's south edge and leaves at its north edge.
On the way it passes the stages below, one module each.

=============  ==================  ===========================================
stage          module              state
=============  ==================  ===========================================
ingress        ``rrp_ingress``     input register, four free lists, ready
data store     ``rrp_data_store``  eight fakeram7_64x256 in four banks
link store     ``rrp_link_store``  one fakeregfile_128x64
flow table     ``rrp_flow_table``  head, tail, tag and age per flow, in flops
buckets        ``rrp_bucket``      four fakeregfile_64x64, allowances in flops
search         ``rrp_select``      three-stage age tree, two hold registers
release        ``rrp_release``     data read, output register, credits
write bus      ``rrp_wbus_pipe``   three register stages, no reset
memory BIST    ``rrp_mbist``       March C- over the 13 macros
=============  ==================  ===========================================

Ingress
~~~~~~~

The input register takes ``mc_valid``, ``mc_data``, ``mc_tag`` and ``mc_flow``
on each edge where ``mc_valid`` and ``mc_ready`` are high. In the next cycle the
completion is written into a free entry. Free entries are kept in four lists,
one per data bank, and the ingress takes an entry from a bank that the release
side does not read in that cycle. The read bank of the write cycle follows
from the previous cycle's release decision, so the choice works on a
registered value.

``mc_ready`` is a register, because a ready computed from the release decision
would not fit the 375 ps output budget. It is decided a cycle before the read
bank of the write cycle is known and must leave room in whichever bank is
read. The rule is in the Cloverleaf-RRP interface (section Memory controller
input). Ready is high when at least two entries are free outside the bank with
the most free entries, and more entries are free than completions are taken
but not yet written.

As an example, take two free entries, both in bank 1. A completion taken now
is written in the next cycle, and if the release side reads bank 1 then, it
has nowhere to go. The rule holds ready low here, since no entry is free
outside bank 1.

The occupancy at which one completion per cycle still holds depends on how
the free entries are spread. Even with one bank entirely free (64 entries),
ready stays high while two more are free elsewhere, so ready is sure to be
high up to 256 - 66 = 190 entries, which is the bound that the interface
gives. With 16 free entries (240 full) it stays high as long as no bank holds
more than 14 of them. That is the usual case, because writes go to the banks
that are not read, but a long run of releases from one bank gathers the free
entries there and can take ready low above 190 entries. The bench's nearfull
run holds the buffer in this region.

Data store
~~~~~~~~~~

Four banks of two ``fakeram7_64x256`` macros hold the 512 data bits, the low
256 bits in one macro and the high 256 bits in the other. Entry e lives in bank
e[7:6], word e[5:0]. The macros are single-port, so a bank reads or writes in
a cycle, never both, and the ingress keeps its writes out of the bank that the
release reads.

The read data of the four banks meets in a chain, one AND-OR cell a bank and
bit: bank 0's word gated by its select, then each bank above adds its own
gated word, and bank 3's cell drives the output register at the north edge.
The select is a one-hot register, loaded with each read. The chain lets one
word pass each bank on its way north, where a tree of muxes sent two words
past the upper banks. Its cells are instantiated so that synthesis keeps
the chain (``runs/slice_read_chain.rst``).

Link store
~~~~~~~~~~

One ``fakeregfile_128x64`` holds the queues as linked lists. Each word has two
32-bit halves, and half e[0] of word e[7:1] belongs to entry e. It holds the
successor of entry e in its flow: next pointer (8 bits), tag (16) and flow
(8). The head's own pointer and tag sit in the flow table. An enqueue is
therefore one masked write at the old tail's half, and a dequeue is one read at
the head's half. The macro returns the old word when a half is read and
written in the same cycle, so that case is bypassed.

Flow table
~~~~~~~~~~

For each flow the flow table holds, in flops, a valid bit, the head and tail
entries, the head's tag and the head's age. The age counts the cycles since
the entry was written, in units of 8 cycles, and saturates at 255 instead of
wrapping, so the order stays right however long an entry waits. Heads older
than 2,040 cycles compare as equal, and ties go to the lower flow number. Each
entry also keeps the age of its successor, so that the new head's age after a
release is looked up by the released entry's number, which is known a cycle
before the link store returns the successor.

Token buckets
~~~~~~~~~~~~~

A token is one 64-byte completion. Each flow has a bucket word of TOKENS (22
bits), BURST (22) and RATE (20) in four ``fakeregfile_64x64`` banks, flow f in
bank f[1:0], word f[7:2]. With FLOWS = 128 a bank holds 32 words and its upper
32 words are unused. Releases do not touch these banks. Each flow has instead a
release allowance of 12 bits (ALLOW_BITS) in flops, the number of releases it
may still make. A release takes one from the allowance, and a flow with a zero
allowance is not eligible. The banks are left to the refill sweep and the AHB
accesses.

On each refill tick the four banks sweep their 32 words in parallel through a
read-modify-write pipeline. For a flow with stored tokens T, unused allowance A
(as the refill reads it), rate R and burst B, the refill computes the sum
S = min(T + A + R, B) and the grant G = min(S, 4,095), writes back T = S - G,
and loads G as the new allowance. The releases of the flow between the
refill's read of A and the load of the new allowance, the load cycle included,
are counted as r. They come out of the new allowance first, and out of the
stored tokens only for what G cannot cover. The exact wording, which the
testbench checks, is in the Cloverleaf-RRP interface (section Token buckets).

A word read in cycle c passes the pipeline as follows.

=====  =================================================================
cycle  step
=====  =================================================================
c      bank read of the word, A taken at edge c
c+1    T, B and R captured
c+2    T + R + A
c+3    S = min(sum, B)
c+4    G = min(S, 4,095), T' = S - G, new allowance max(G - r, 0),
       write-back of T'
c+5    new allowance loaded at this edge
=====  =================================================================

Here r counts the decrements of the flow's releases decided in cycles c-1 to
c+3. A release decided in cycle c+4 lands at edge c+5 on the new allowance,
with a decrement that stops at zero, which gives the same result as counting
it in r.

A worked example shows why the releases in flight must come out of the grant.
A flow has T = 0, A = 2, R = 1 and B = 4, and it releases twice while its
refill is in flight. The refill computes S = min(0 + 2 + 1, 4) = 3 and G = 3,
and writes back T = 0. The new allowance is G - r = 3 - 2 = 1. Over the refill
the flow has released 2 and holds 1, a total of 3, which is what its bucket
had (T + A + R = 3). Had the two releases been taken from the written-back T
instead, clipped at zero, the flow would hold 3 after releasing 2, one token
over its bucket for each release in flight.

The refill period is bounded on both sides. The smallest period, 128 cycles,
must cover a sweep, its pipeline and slots for AHB bucket accesses. A sweep
reads 32 words and its last write-back follows five cycles later, so about 90
cycles of each period are free at the smallest period. An AHB bucket access
takes the pipeline alone. It starts only when the pipeline is empty, and a
tick that is pending when the sequencer is idle goes ahead of a waiting
access, so that accesses and refills of one flow take effect in the order in
which they came. A core-side AHB access needs a four-phase handshake across
the clocks, at least 20 clk cycles, so only a handful can arrive in one
period. The FILL command writes all 32 words of each bank, and a tick that
comes during it starts its sweep right after, so no tick is lost even at the
smallest period. The largest period, 4,095 cycles, is the top of the 12-bit
REFILL_PERIOD field and matches the 12-bit allowance, since a flow that may
release in every cycle of a period needs an allowance of up to 4,095.

After ``rst_n`` ends and after each BIST run, the slice writes zero to all 128
bucket words, 32 cycles with the four banks in parallel, and clears every
allowance before ``slice_ready`` rises. The words are otherwise random after
power-up or hold a BIST background, and a flow would pace from random tokens.
Software then writes BURST and RATE of each flow it uses, or uses the FILL
command.

Search
~~~~~~

The search picks at most one flow per cycle to release, the eligible flow
whose queued head is oldest. A flow is eligible when it has a queued
completion, a non-zero allowance, CTRL.ENABLE is set, and the host port that
PORT_MAP gives its logical device is not marked busy by the crossbar
(``port_busy``). An age compare over every flow does not fit one cycle at 1.2
GHz, so the search is a tree of three stages. A plain tree would work on state
two cycles old and pick a flow again right after it ran out, losing a release
slot each time. The rule below keeps those stale picks out of the tree and
lets a flow that was just released compete again through a bypass, so that
one flow can release in consecutive cycles.

For a stage 1 that runs in cycle s, the rule is this.

1. Stage 1 sees the flow state after the releases of cycles up to s-2. In
   each group of 16 flows (one logical device, flows 16g to 16g+15) a flow
   is open when it is eligible and not masked. The mask holds the flow
   released in cycle s-1, the flows in the two hold registers and the
   stage-2 winner of cycle s-1, which is the tree candidate. The group keeps
   its pick of cycle s-1 if that flow is still open, no other open flow of
   the group is older, and it did not win stage 2 in cycle s. Otherwise it
   picks the oldest open flow other than its pick of cycle s-1.
2. Stage 2, in cycle s+1, takes the oldest of the group picks by the ages
   captured in stage 1, ties going to the lower group. Its winner is the
   tree candidate.
3. Stage 3, in cycle s+2, has up to four candidates: the tree candidate, the
   flows in the two hold registers, and the bypass candidate. The bypass
   candidate is the flow released in the previous cycle with its new head,
   which comes from the link store through its bypass. It is eligible when
   that head exists and the allowance is at least 2, since one decrement is
   still in flight. Every candidate must be eligible in the current state.
   The oldest is released when a crossbar credit is left, the slice is
   ready and the oldest is at least as old as every floor below, and the
   next two go into the hold registers. Otherwise nothing is released and
   the two oldest go into the hold registers. Any other candidate is
   dropped, and a hold register with nothing to take is emptied.
4. Floors. The oldest candidate that stage 3 drops in cycle d sets a floor of
   its age for the decisions of cycles d+1 and d+2, and a tree candidate that
   is not eligible in cycle t sets a floor of its age for the decision of
   cycle t. Floor ages step with the heads' ages.

Ages step every 8 cycles and saturate at 255, which a head reaches between
2,033 and 2,040 cycles after it was taken. The larger age is older, and ties
go to the lower flow number. Each group of stage 1 compares its 16 heads in
``rrp_age_pick``, two rounds of four. The pairwise order inside each set of
four flows, which the first round needs, is registered in the flow table.
Beside that tree, 16 compares of the previous pick's age (the captured age,
stepped as the flow table stepped it) with the group's other open heads
decide whether the group keeps its pick. The register load is chosen by that
result and by the group's own stage-2 win of the same cycle. Stage 2 runs
once and compares all pairs of group picks in one round
(``rrp_age_pick16``), which is shallower.

No flow can reach stage 3 twice. A group register of cycle s+1 holds a flow
that was open in cycle s, so none of the flows that stage 3 held or released
in cycle s, and it is not the tree candidate of cycle s+1, because a group
whose pick won stage 2 in cycle s picks another flow. So the tree candidate
of cycle s+2 is none of the flows that stage 3 held in cycle s+1 or released
in cycles s-1 to s+1, whose releases stage 1 in cycle s did not yet see. The
hold registers and the bypass candidate differ by induction, since a flow is
either parked or released in a cycle, never both.

Three cases show how it behaves.

*Sixteen flows of one logical device with one completion each.* Stage 1
offers flow 0, then flow 1 because flow 0 won stage 2, then flow 2 because
flow 0 is the tree candidate and masked, and so on. The flows leave in 16
consecutive cycles in age order. Without the mask the group would offer flow
0 three cycles in a row, and two of every three slots would be lost.

*One flow in each of several logical devices, one completion each.* Every
group offers its only flow, and a group whose flow lost stage 2 offers it
again, so stage 2 has a winner in every cycle and the flows leave one per
cycle, k flows in k cycles. A group that did not offer its previous pick
again would offer picks only every other cycle, and k flows would take
2k - 1 cycles.

*One backlogged flow.* Once it is released, the flow stays masked in stage 1
and comes back every cycle as the bypass candidate with its next head. It
leaves in every cycle until its queue or its allowance runs out.

Slot-loss patterns
^^^^^^^^^^^^^^^^^^

While any flow is eligible and a credit is left, a slot is lost only in the
patterns below. They are listed weaknesses of the rule.

a. Three or fewer eligible flows, counted over the cycles that the
   Cloverleaf-RRP interface gives (section Release order). The tree needs
   three cycles to bring a flow to stage 3, so a few flows that are masked,
   already in stage 3 or just released can leave stage 2 without a winner.
b. The cycles after one with no crossbar credit. Stage 3 parks the two
   oldest candidates and drops the others, which need two cycles to come
   back through the tree.
c. A candidate that becomes ineligible at stage 3, because its port turned
   busy, ENABLE was cleared, or a refill cut its allowance. Its slot can be
   lost, and the floors can hold back the release in that decision and in
   the two after it, while the flows that it stood for come back through the
   tree.

The two hold registers keep few flows from losing the slots that a single
one lost. For example, flow 0x00 with three completions and flows 0x10 and
0x20 with one each, all of the same age, are queued while CTRL.ENABLE is
clear, so that all three become eligible in the same cycle. Cycle 0 below is the first cycle
in which stage 1 sees ENABLE set.

=====  ================  ==============  ===========  ===========  ========
cycle  stage-1 picks     tree candidate  hold         bypass       released
=====  ================  ==============  ===========  ===========  ========
0      0x00, 0x10, 0x20  --              --           --           none
1      0x10, 0x20        --              --           --           none
2      0x20              0x00            --           --           0x00
3      none              0x10            --           0x00         0x00
4      none              0x20            0x10         0x00         0x00
5      none              --              0x10, 0x20   0x00 (dry)   0x10
6      none              --              0x20         0x10 (dry)   0x20
=====  ================  ==============  ===========  ===========  ========

In cycle 4 the bypass flow beats both other candidates, and flows 0x10 and
0x20 both go into the hold registers. The five completions leave in five
consecutive cycles. With a single hold register flow 0x20 would be dropped
there and would reach stage 3 again only in cycle 7, so cycle 6 would be
lost.

Release order
^^^^^^^^^^^^^

The reference model checks the bound in the Cloverleaf-RRP interface (section
Release order). It holds because no eligible flow is kept out of stage 3 while
a younger head is released. Take a flow D whose head is eligible in each of
the four cycles before decision t, so stage 1 saw it from cycle t-4 on.

* If D is a candidate at t, the release is at least as old as D in age steps.
* If D was open at stage 1 in cycle t-2, its group register holds D or an
  older flow in cycle t-1, since a group keeps its oldest open flow until
  that flow wins stage 2. The tree candidate at t is then at least as old as
  D.
* If D was masked in cycle t-2, stage 3 held it in cycle t-3. From there it
  stays parked, or it is released and its next head comes back as the
  bypass candidate, or stage 3 drops it.
* A flow dropped at decision d is behind two older candidates that went into
  the hold registers, so the release at d+1 is at least as old as D.
  Decision d+1 parks two of its candidates, and since two of them were older
  than D, one that it parks is too, so the release at d+2 is at least as old
  as D as well. Stage 1 sees D again in cycle d+1, and the second case
  applies from decision d+3 on.

A release at least as old in age steps was taken at most 7 cycles after D,
because the age counts 8-cycle steps, which is within the 16 cycles of the
bound. Heads past 255 steps compare as equal, so the interface counts every
head older than 2,000 cycles as taken 2,000 cycles before.

So far the candidates that stand for D were taken to stay eligible: the tree
candidate in the second case and the two parked ones in the last. When one
of them loses its eligibility at stage 3 (pattern c), the floors take their
place. A release at d+1 or d+2 is at least as old as the floor that D's drop
at d set, whatever became of the parked candidates. A tree candidate that
stands for D at t and is not eligible is at least as old as D, so its floor
keeps every younger head back at t, and the tree brings D or an older flow of
its group at t+1. While no candidate loses its eligibility the floors hold
nothing back, because the candidates parked ahead of a dropped one are older
than it. For example, flows 0x21 and 0x22 are parked, older than flow 0x55,
which is dropped at decision d. A refill then cuts the allowance of 0x21 and
0x22. Without floors a younger bypass or tree candidate would win decisions
d+1 and d+2. With them nothing younger than 0x55 is released in those two
cycles, and 0x55 is back as the tree candidate at d+3.

The unit runs of the search (``make select-order``) run at each of FLOWS =
128, 144 and 256. They drain a nearly full buffer 200 times, then 50 times
across a refill that cuts the allowance of 16 of the drain's 30 flows, and
50 times while host ports turn busy at random under a random PORT_MAP. They
check the bound at every release against the heads of flows that stayed
eligible (not cut, and their port free over the 8 cycles before the
decision), and pattern a at every decision outside the cycles around a
refill of a cut drain or a change of ``port_busy``.

Release
~~~~~~~

The release decision reads the head entry from both macros of its bank and
the head's half from the link store, which gives the flow's next head and tag.
The two data halves are merged with the tag and flow and loaded into the
output register at the north edge, which drives ``rel_valid``, ``rel_data``,
``rel_tag`` and ``rel_flow`` to the crossbar. The slice keeps a credit count
for its crossbar FIFO, starting at XBAR_DEPTH (6). Stage 3 releases only while
a credit is left, and each ``rel_credit`` pulse returns one.

Write bus
~~~~~~~~~

The link layer's write bus (valid and 600 data bits per channel) crosses the
block from north to south through its channel's slice in three register
stages. Stage 1 sits in a row at the slice's north edge, stage 2 at
mid-height and stage 3 at the south edge, about 120 um apart. Data sampled
by stage 1 at edge k leaves on ``wbus_out_*`` after edge k+2. The stages have
no reset and no clock gate, so the bus keeps moving while either reset is
asserted. It takes no part in the pacing.

Memory BIST
~~~~~~~~~~~

``rrp_mbist`` runs March C- with solid backgrounds over the 13 macros of the
slice in parallel, 128 addresses deep. The wrappers ignore addresses beyond
their own depth and compare each read bit with the expected background. The
test takes 10 operations per address, and a run lasts 1,282 cycles from the
start pulse. A start pulse that comes during a run is ignored. While it runs
the slice's core logic is held in reset, and afterwards the buckets are
cleared as after ``rst_n``.


Top
---

The top strip holds the logic that the four slices share.

===============  ===================================================  =========
block            modules                                              clock
===============  ===================================================  =========
AHB registers    ``rrp_regs``, ``rrp_regs_core``                      hclk, clk
time base        ``rrp_timebase``                                     clk
crossbar         ``rrp_xbar``, ``rrp_xbar_fifo``, ``rrp_xbar_port``   clk
counters         four ``rrp_counters``                                clk
resets and test  ``rrp_reset_sync``, ``rrp_sync``, ``rrp_mbist``      both
===============  ===================================================  =========

Registers
~~~~~~~~~

``rrp_regs`` is an AHB-Lite slave on hclk with the register file of the
Cloverleaf-RRP interface (section Register map). It takes ``hresetn`` as a
synchronous reset on hclk. The settings that the core uses in every cycle
(CTRL, REFILL_PERIOD, PORT_MAP, HOST_CREDITS) have shadow copies on the core
side. A write completes on the AHB side at once and sends the whole set to the
core over two four-phase request and acknowledge channels that take turns,
so that a new set can leave as soon as the previous one is acknowledged,
without waiting for its request and acknowledge to return low.
Per-flow accesses (bucket fields, FILL and counters) use a channel of their
own, and the slave holds ``ahb_hreadyout`` low until the core answers.

The request and data of both channels survive ``hresetn``, which may fall at
any phase of hclk, so they must never sample the pin or a bus that the master
no longer drives. We therefore stage what a channel sends, and a two-stage
synchronizer of ``hresetn`` drops what is staged. A core-side access is copied
at the first edge of its data phase, ``ahb_hwdata`` included. The shadowed
registers are copied at every edge into a first register and from there into a
second, and a channel sends the second. A copy leaves only once the
synchronizer has shown ``hresetn`` high at the edge after the last one that
the copy depends on: the address phase for a read, COUNT or FILL, the copy's
own edge for a bucket write, and the write's edge for a set of settings. A
copy made as ``hresetn`` falls is dropped before it can leave. This relies on
``hresetn`` staying low for at least one hclk cycle. The slave itself still
takes the pin at once, so the first transfer after ``hresetn`` lands.

The second copy of the settings is always two edges old, so it has been
checked against the synchronizer even while the master writes a shadowed
register in every cycle. The settings reach the core as follows. The write
ends at hclk edge W, the set is in the second copy after W+2, and its request
rises at W+3. The request crosses into the core in 2 to 3 clk edges, and the
core takes the set at the next. That is 7.5 ns plus 1.7 to 2.5 ns at the
nominal clocks, so the core has the new values 11 to 12 clk cycles after W. A
set that finds the other channel still waiting for its acknowledge leaves 3
hclk edges after that channel's request, since the acknowledge crosses back in
2 edges and the channel starts at the next. When that request rose at W+1 or
W+2, the core has the values 14 to 15 or 17 to 18 clk cycles after W.

The interface's 25 clk cycles allow for every synchronizer on this path
resolving one cycle late. The slowest case is a set written at W behind one
whose request rose at W+2. A request then reaches the core and is taken 3 to 4
clk cycles after it rises, so the earlier set is taken just after W+3. Its
acknowledge is sampled at W+4 and seen on the AHB side only after W+6. The
later set's request rises at W+7, 21 clk cycles after W, and the core takes it
at most 4 clk cycles later, 25 clk cycles after W. The later set's own channel
is free by then, since its previous request fell at W+2 at the latest and that
acknowledge falls back along the same path. In simulation, where a
synchronizer never resolves late, ``make settings-delay`` reads 11 to 20 clk
cycles over 4,000 writes with random gaps and checks each against 20.

The wait states of a core-side access add up from four parts. The request
rises 3 hclk edges after the address phase (4 for a bucket write). It crosses
into the core in 2 to 3 clk edges, and the core's channel passes it on at the
next. A counter read is answered 4 clk cycles later, and so is a bucket access
when the slice's bucket pipeline is free. The acknowledge crosses back in 2 to
3 hclk edges, and ``ahb_hreadyout`` rises at the next. With the request up at
hclk edge L, the answer comes 6 clk cycles and a phase of less than one clk
cycle after L. At the nominal clocks (hclk 2,500 ps, clk 833 ps) 6 clk cycles
are 2 ps short of two hclk cycles, so the answer is seen at edge L+3 and
``ahb_hreadyout`` rises at L+5: a COUNT read takes 3 + 5 = 8 wait states, and
7 at the one phase where the answer still meets edge L+2. Two cases add to
this:

* A bucket access that arrives as a refill sweep starts waits for the sweep
  of FLOWS/4 words of each bank and the four-stage read-modify-write pipeline
  behind it, FLOWS/4 + 5 clk cycles more (37 at FLOWS = 128, 69 at 256). FILL
  writes every word of every bank and answers FLOWS/4 - 2 clk cycles later
  than a single access.
* Right behind another core-side access the request also waits until that
  handshake has returned to zero, 4 or 5 hclk edges after the previous data
  phase ended. This can add one wait state to a read, COUNT or FILL, and none
  to a bucket write.

A counter read also waits one clk cycle for each carry of the counters' low
bits that takes the counter macro's read port before it. The figures below
leave such carries out.

The figures also take every synchronizer as resolving at its first edge, as
simulation does. A request that the core takes one clk edge late moves the
answer by one clk cycle, which can cost one hclk edge, and an acknowledge
taken one hclk edge late costs one more, so a late resolution adds at most 2
wait states. Right behind another core-side access the previous handshake's
return to zero crosses both ways too and can end 2 hclk edges later, so such
an access can take up to 4 wait states more.

The wait states of a word access, in hclk cycles, are these.

==============================================  ==============  ==============
access                                          FLOWS = 128     FLOWS = 256
==============================================  ==============  ==============
local register (ID to FILL_RATE)                0               0
unmapped address, read of FILL, write to ID,    0               0
STATUS, ALLOW or COUNT
bucket or counter register of a flow that       0               --
does not exist
COUNT                                           7 to 8          7 to 8
COUNT right behind another core-side access     7 to 9          7 to 9
TOKENS, BURST, RATE, ALLOW read                 7 to 20         7 to 31
TOKENS, BURST, RATE write                       8 to 21         8 to 32
FILL                                            17 to 30        28 to 51
ERROR response                                  1               1
==============================================  ==============  ==============

A bucket read or FILL right behind another core-side access can take one
wait state more than its row gives. The bench's runs saw COUNT 7 to 9 (with
carries), bucket reads 8 to 19, bucket writes 9 to 19 and FILL 18 to 27 at
FLOWS = 128, and the FLOWS = 256 bench saw bucket reads 8 to 31 and FILL 28
to 42.

At FLOWS = 256 the table holds for a REFILL_PERIOD of 134 or more. A FILL runs
to its last word, so a tick that comes in its first cycles starts its sweep up
to FLOWS/4 cycles late, right after the FILL. A tick that becomes pending by
the time that sweep's pipeline has drained, FLOWS/4 + 5 cycles after the sweep
started, goes ahead of a waiting access once more, and an access that follows
the FILL waits for two sweeps. This needs a period of at most FLOWS/2 + 5
cycles, which is 133 at FLOWS = 256, and the floor of 128 rules it out at
FLOWS = 240 and below. The access then starts at most 2 x FLOWS/4 + 10 = 138
clk cycles after the cycle of the FILL's acknowledge. It acknowledges 3 cycles
later as a bucket read or write and FLOWS/4 + 1 = 65 cycles later as a FILL,
so its acknowledge follows the FILL's by at most 141 or 203 clk cycles (47.0
or 67.7 hclk cycles). Both take the same way back, so the AHB side sees the
access answered at most 47 or 68 hclk edges after the FILL. An access whose
address phase comes right behind the FILL, at the edge that ends the FILL's
data phase, therefore waits at most 46 hclk cycles as a bucket read or write
and 67 as a FILL. After an idle cycle these are 45 and 66, which are the
figures of the TOKENS to ALLOW and FILL rows at REFILL_PERIOD 128 to 133.

Time base
~~~~~~~~~

``rrp_timebase`` sends the refill tick to all slices every REFILL_PERIOD
cycles of clk, with a floor of 128.

Crossbar
~~~~~~~~

Each slice feeds a FIFO of XBAR_DEPTH = 6 entries above it in the strip,
which is a head register and five slots behind it. Each host port takes, in
round-robin order of the slices, one FIFO head per cycle among those that map
to it, while it has a host credit. The host port of a completion is fixed from
PORT_MAP and its flow[7:4] when it enters the crossbar, so a later PORT_MAP
write does not move completions already in a FIFO. The host output registers
sit in the middle of the strip under the host pins.

The FIFO covers the credit round trip, so that one slice alone can release in
every cycle. A credit is spent at the release decision and comes back as
below.

=====  ============================================================
cycle  step
=====  ============================================================
t      stage 3 decides a release and spends a credit
t+3    completion in the slice output register (``rel_*``)
t+4    completion in the FIFO head register
t+5    completion in the host output register, ``rel_credit`` high
t+6    slice sees the credit and can spend it again
=====  ============================================================

A credit is back in use six cycles after it was spent, so XBAR_DEPTH = 6 just
covers one release per cycle. The sustained run checks this at 1,000 per
mille.

``host<p>_credit`` is registered at the pin, which adds a cycle to the host
side's own round trip. A host port needs a credit limit of at least 4 in
HOST_CREDITS to take one completion per cycle. The reset value is 16.

Under contention a host port still takes at most one completion per cycle, so
two slices that send to one port cannot both keep one per cycle. A FIFO head
that waits for its port holds up the rest of its FIFO (head-of-line blocking),
which in a plain 4x4 switch of this kind limits each input to about 0.66 per
cycle under saturated uniform traffic. To limit this the crossbar drives
``port_busy[p]`` of slice s from a register. It is high when slice s's FIFO
head is for port p, was not taken, and a slot behind the head still holds
another completion for p. The slice treats flows toward a busy port as not
eligible, so once a second completion waits for a blocked port it spends its
credits on flows toward the other ports.

Completions for a port have to queue before the port is marked, but not many.
The slice's search sees a change of ``port_busy`` only several cycles later,
and a FIFO that stops taking completions for a port as soon as one waits runs
dry before the search sends more. A rule that marks a port as soon as its
head has waited a cycle or one of its completions sits in a slot does exactly
that. With it, slices 0 and 1 sharing port 2 (slice 1 also sending to port 0)
release 478 and 740 per mille, below the rates with no rule at all
(Cloverleaf-RRP design review, later finding 9). A rule that marks the port
only once the FIFO is nearly full lets a FIFO fill behind a blocked head, and
the bench's rst_core run then misses its 500-cycle drain (run record
"Crossbar port_busy rule").

For example, let port 2 take one completion every 40 cycles while slice 0
holds older completions for port 2 and younger ones for port 0. The search
releases the port 2 completions first and fills the FIFO with them. Once the
head has waited with more behind it, ``port_busy[2]`` is high and every credit
that a departing port 2 completion frees goes to a port 0 completion. With
the rule off, port 0 would get nothing until every older port 2 completion
had left.

The bench's contend run measures the rates with this rule, once with every
slice spread over all four ports and once with slices 0 and 1 sharing port 2
as above. Its figures are in the table of section Verification.

Counters
~~~~~~~~

Each slice has its own ``rrp_counters`` in the strip, whose
``fakeregfile_128x64`` holds the release counters of 32 bits, two per word
(half f[0] of word f[7:1]). With FLOWS = 128 the counters fill 64 of its 128
words. The low 4 bits of each counter are flops, and the macro word holds the
upper 28 bits. It is updated only on a carry out of the low bits, by a
read-modify-write pipeline with forwarding. At one release per cycle the
carries take one read slot in 16 on average, so an AHB counter read finds a
free slot quickly and never costs a release. A read returns the macro's upper
28 bits joined with the low 4 bits.

After ``rst_n`` ends and after each BIST run every word of the macro is
cleared before the counters report ready. The clear takes the write slots that
carries leave, so it lasts 128 cycles or a few more. The slices are ready
sooner and can release during the clear. Each word therefore has a clean flag.
A word that the clear has not reached reads as zero, and a carry that reaches
it first writes it whole and marks it clean, so that the clear skips it and
the carry is not lost.

Resets and test control
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` enters ``rrp_reset_sync``, and every crossing goes through
``rrp_sync``. That includes ``mbist_start``, whose rising edge becomes a
one-cycle start pulse for the five BIST controllers (one per slice, one for
the four counter macros). The start synchronizer and its edge detector leave
reset at 1, so that a pin held high through rst_n starts nothing. They take
the top's control reset, which ends one clk edge after the core reset, so the
synchronizer first samples the pin at the fourth clk edge after rst_n rises,
or at the fifth when the reset synchronizer resolves late. That edge comes at
most 5 clk cycles after rst_n rises. A rising edge from then on is seen, also
when the start synchronizer resolves late, and a pin that is already high at
that edge starts nothing. This gives the interface's 5 clk cycles.
``mbist_done`` is high when all five are done, and ``mbist_fail`` when any of
them failed. While a BIST run is busy the top's core logic (crossbar and
counters) is held in reset as well.


Latency
-------

A completion taken at edge k (``mc_valid`` and ``mc_ready`` high) must be on
``host<p>_valid`` after edge k+14 at the latest, given tokens, its port idle
with credits, and no other eligible flow in its slice. The interface gives the
slice up to edge k+10 to load its output register and the top four edges more
to load the host output register. As built the path takes 8 edges.

=====  ============================================================  =====
edge   step                                                          level
=====  ============================================================  =====
k      input register takes the completion                           slice
k+1    entry written: data, link store tail half, flow table         slice
k+2    search stage 1 registers the group pick                       slice
k+3    stage 2 registers the tree candidate                          slice
k+4    stage 3 decides the release, link store read of the head      slice
k+5    the bank's two data macros take the read address, tag chosen  slice
k+6    slice output register (``rel_*``) takes the data directly     slice
k+7    crossbar FIFO head register                                   top
k+8    host output register (``host<p>_*``)                          top
=====  ============================================================  =====

In the top a completion that is in the slice output register after edge m
is in the FIFO head after m+1 and in the host output register after m+2. The
bench's latency run measures 8 cycles (``latency_max_cycles``) against the
limit of 14. The six spare edges stay unused.


Timing at the slow corner
-------------------------

Setup is judged at SS (0.63 V, 100 C) with 25 ps of uncertainty and a 5% late
derate on cells and wires, 10% on the macros, whose views are typical only.
For a path between scan flops (SDFHx1, RVT) the cycle leaves the following.

=============================================================  =====
item                                                           ps
=============================================================  =====
clock period                                                   833
setup uncertainty                                              -25
flop setup (SDFHx1 at SS, 20 ps slews)                         -35
clock-to-Q, logic and wire after the 5% derate (773 / 1.05)    736
clock-to-Q (SDFHx1 at SS, about 3 fF)                          -95
logic and wire                                                 641
=============================================================  =====

A loaded simple gate at SS costs about 35 ps with its wire (a NAND2xp5 driving
1.4 fF takes 27 ps), so a cycle holds about 18 levels of logic. Paths through
a macro have less. Read data come 218 ps after the clock, 240 ps with the 10%
derate, and the macro inputs need 50 ps of setup.

===========================  ===============================  =======
path                         arithmetic                       ps left
===========================  ===============================  =======
flop to flop                 (808 - 35) / 1.05 - 95           641
flop to macro input          (808 - 50) / 1.05 - 95           627
macro output to flop         (808 - 240 - 35) / 1.05          508
macro output to macro input  (808 - 240 - 50) / 1.05          493
===========================  ===============================  =======

Three loops must close in one cycle, because their result is needed by the
decision of the next cycle. They are the critical paths of the slice.

*Eligibility update.* A release registered at edge t must be seen by stage 3
in the cycle after it. The flow just released is the bypass candidate, and
the flops of the released entry give its next age, whether it has a next
entry, and whether its allowance is at least 2 (so that the decrement still in
flight leaves it non-zero). These 256-to-1 lookups (about 5 levels), the
compare of the three candidates by age and flow (about 5 levels) and the
choice of winner and loser (2 levels) run from the release register back into
it, about 12 levels against the 18 of a flop-to-flop path.

*Bucket refill and forwarding.* The releases of a flow must be counted into
its refill right up to the load. The release register is matched against the
four flows of each word in the pipeline, and the count r of each flow goes up
by one on a match, through cycle c+3. The grant minus r, stopped at zero,
then loads at edge c+5. A release decided in the load cycle itself is not
added to r. Its decrement lands on the new allowance at the same edge and
also stops at zero, which gives the same result and keeps the match out of
the load path. The 22-bit part (the sum against the burst, the grant capped
at 4,095 and the remainder) runs from the pipeline's own flops. A grant
smaller than r can only happen when the sum is below 4,095, and then the
remainder is zero already, so the shortfall never needs a 22-bit subtract.

*Search stage 3 with the link store read.* When the bypass candidate wins, its
next head comes from the link store read of the cycle before, 240 ps after the
clock, and becomes the next read address of the link store. The macro path
itself is short, a selection of about 3 levels (some 105 ps of the 493 ps
left). The long part is the compare of the previous paragraph, from flops
into the same address selection, which is a flop-to-macro path of about 15
levels against the 627 ps (18 levels) it has.

These figures rest on the typical-only macro views and are estimates. The
measured slack of each loop comes from the first slice synthesis and
placement, and is kept in the run records.


Clocks and resets
-----------------

``clk`` (1.2 GHz) and ``hclk`` (400 MHz) are asynchronous, and there are no
generated or divided clocks. Every crossing between them goes through an
``rrp_sync`` of two stages, and the only multi-bit crossings are data held
stable by a request and acknowledge handshake. The constraints bound each
crossing's data path to one core period and do not check hold on it, since the
synchronizer decides which edge samples it.

In shift mode both clocks run at 100 MHz from their own pins, ``scan_en`` and
``test_mode`` are high, and ``test_mode`` lets ``rst_n`` reach the core past its
synchronizer. Each scan chain keeps to one clock, so no lockup latches are
needed. In functional mode ``scan_en`` and ``test_mode`` are low.

``rst_n`` is asserted asynchronously at ``rrp_reset_sync`` and released through
its two stages. Every other flop takes the synchronized reset synchronously,
because the ASAP7 scan flops have no asynchronous reset. ``hresetn``
deasserts synchronously to hclk, as AHB-Lite requires, so it goes to the AHB
slave directly as a synchronous reset and is timed at the port like the
other AHB inputs. A synchronizer
would keep the slave in reset for two cycles after the master may start its
first transfer, and that transfer would be lost. Only the reset state that the
core needs crosses through ``rrp_sync``. The channels to the core take
``hresetn`` from an ``rrp_sync`` of their own on hclk, since it may be asserted
at any phase of the clock (section Registers).

No port accepts a transfer while the logic behind it is in reset.
``mc_ready`` and ``host<p>_valid`` are low from the edge where the core sees its
reset until the slices have cleared their buckets, and a core-side AHB access
during a core reset gets an ERROR response. The synchronized core reset and
the BIST busy signal clear ``mc_ready`` at the edge where they are first seen.
A completion presented at that same edge still meets a high ready, so it is
taken and then lost with the reset like any queued completion. The write bus
has no logic that could be in reset and passes data through.

Each reset alone does the following.

*rst_n alone.* The core logic is reset and queued completions are lost. After
the release the buckets (32 cycles) and counters (128 cycles) are written to
zero, and each reports ready when its own clear is done. The AHB registers
keep their values, and all shadowed settings are sent to the core again when
it leaves reset. A core-side access pending when ``rst_n`` is asserted ends
with ERROR, unless the core had already answered it before the reset was seen
on the AHB side. Then it ends OKAY. The answer and the reset cross the clock
boundary separately, so the AHB side cannot tell their order and this race
cannot be closed there. The core ignores
a request until it has seen the request low once after its own reset, so a
request left high from before the reset cannot replay a write that the master
was told had failed. Bucket settings must be written again by software. The
write bus keeps transferring.

*hresetn alone.* The AHB registers return to their reset values and the core
keeps pacing with the settings it holds. The request and its held data are
never cleared in the middle of a transfer. An access or a set of settings that
has not yet left the AHB side is dropped, and one that has left reaches the
core with the data that the master drove. A request already in the core is
kept until the core acknowledges it and the handshake ends, and the first new
core-side access is held (``ahb_hreadyout`` low) until then. Otherwise the
answer to the aborted access would complete the next one. Shadowed registers
read their reset values until written, and the first write sends the whole set
to the core.

*Memory BIST.* A run stops the pacing like ``rst_n``, and the buckets and
counters are cleared when it ends.


Test
----

The design has full scan with mux-D scan flops. Synthesis uses plain flops of
the DFFHQN family, and the flow swaps each for its SDFH twin after the
floorplan and stitches the chains by location after a first global placement.
The SDFH has only an inverted output, so the chains invert from flop to flop,
and the chain order written by the flow gives the parity for the scan-shift
simulation.

===========  ======  =====  ========================
level        chains  clock  ``scan_in`` bits
===========  ======  =====  ========================
each slice   16      clk    16s+15 to 16s (slice s)
top          15      clk    78 to 64
top          1       hclk   79
===========  ======  =====  ========================

A chain holds at most 2,000 flops. At FLOWS = 128 synthesis gives a slice
14,390 registers, mostly the flow table, ages and allowances, which is about
900 a chain. No chain ends on the first stage of a synchronizer. Clock gates are
``ICGx1`` cells inside ``rrp_clock_gate`` with ``scan_en`` as their test enable,
so every gated register shifts. Memory BIST covers all 56 macros, as described
under the slice and the top.


Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice's height is set by its macro stacks and its width by the cell area.
Each side holds a stack of four data macros, low halves on the west and high
halves on the east, with one bucket bank below and one above, against the
logic column.

==================  =====  ============  ==========
macro               count  size (um)     area (um2)
==================  =====  ============  ==========
fakeram7_64x256     8      33.25 x 46.8  12,449
fakeregfile_128x64  1      8.36 x 33.6   281
fakeregfile_64x64   4      8.36 x 28.0   936
total               13                   13,666
==================  =====  ============  ==========

A stack is 28.0 + 4 x 46.8 + 28.0 = 243.2 um of macros. The floorplan
starts the lower bucket banks at 0.58 um, just inside the core margin of 0.54
um, and leaves a gap of 0.192 um (four M4 tracks) above each macro below the
upper bucket bank. Abutted macros kept three router violations at each joint,
where the pin at a data macro's top edge lay too close to the macro above.
The upper banks then end at 244.77 um, and with the margin above them, on the
0.27 um grid, the slice is 245.43 um tall and its core 244.35 um. The slices
placed so far had abutted stacks and were 244.35 um tall.

The width follows from the synthesized cells, which the floorplan script
counts with every flop at the size of its scan twin. The rows must hold the
cells and taps at 64% utilization, and they lose about 2,430 um2 to the
keep-outs at the pin sides of the macros, which the core must add.
Utilization is counted over the rows, that is the core less the macros and
their keep-outs, where cells can stand. Over the core less the macros'
outlines alone, the same floorplan is at 56% (11,137 um2 of cells and taps
in 19,902 um2). The
figures below are those of the floorplan at FLOWS = 128 on the frozen RTL.

=============================  ===============================  ==============
quantity                       arithmetic                       FLOWS = 128
=============================  ===============================  ==============
cell area, flops at scan size  from the netlist                 11,005 um2
with taps (1.2%)               x 1.012                          11,137 um2
row area at 64%                / 0.64                           17,401 um2
with the pin-side keep-outs    + 2,434 um2                      19,835 um2
core area with the macros      + 13,666 um2                     33,501 um2
core height                    from the stack                   244.35 um
core width                     area / height, on the grid       137.38 um
slice                          with margins                     138.24 x
                                                                245.43 um
=============================  ===============================  ==============

At 64% the slice routes with about 10,000 router violations left in the
middle of the logic column, where only M3 and M5 run vertically (run record
"Slice route at FLOWS = 128 and 64%"). Started at 55% as a diagnosis, a slice at
FLOWS = 144 routed down to 19. The floorplan stays at 64%, and routing at
that utilization is an open point. Moving the write bus onto M5 over the
data stacks doubled the violations (run record "Slice write bus over the
data stacks").

Die
~~~

The die holds the four slices in a row along the south edge and the top strip
above them. A band of rows 4.32 um tall under the slices holds the buffers of
the south ports. The top's floorplan takes the slice's size from its abstract.

==========  ===================================================  ============
dimension   arithmetic                                           FLOWS = 128
==========  ===================================================  ============
width       4 slices + 3 x 11.664 (channels) + 2 x 0.864         589.68 um
height      4.32 (south band) + slice height + 85.05 (strip)     334.80 um
aspect      width / height                                       1.76
area                                                             0.197 mm2
==========  ===================================================  ============

The bump feed points in the top's sign-off configuration are copied from the
top's power grid stage for this die. The 55% slice of the diagnosis would make the die 660.5
um wide, 1.98 to 1. The three channels between slices are 11.664 um wide,
within the 12 um allowed and on the placement grid. They carry no signals,
because a slice has pins only on its north and south edges, and hold no cells.

Top strip height
~~~~~~~~~~~~~~~~

The crossbar sets the height of the strip, because the releases run east and
west along it on the horizontal layers M4 and M6. Over the slices the top has
only M7, which is vertical, so no horizontal wire of the top can leave the
strip.

A release is 537 wires (valid, 512 data, 16 tag and 8 flow). Every slice must
reach every host port, so whatever the placement, the releases of the two
western and the two eastern slices meet in the middle of the strip. With each
host port's pins in one block, four releases (4 x 537 = 2,148 wires) can cross
the middle (the second review's case 6). We therefore interleave the four host
ports bit by bit along the middle of the north edge, ``host0_data[i]`` to
``host3_data[i]`` side by side, and place each bit's four output registers and
multiplexers under its pins. Any vertical line in the strip is then crossed by
about two releases, 1,074 wires. Control adds about 420 wires: bucket access
(111) and counter reads (42) of each of the two slices on the far side, their
scan and BIST (35 each), and the common settings and tick (37). The demand is
about 1,500 wires.

The supply of horizontal tracks follows from the pitches in the ASAP7
technology LEF.

=========  ==========  =============
layer      pitch (um)  tracks per um
=========  ==========  =============
M4         0.048       20.8
M6         0.064       15.6
together               36.5
=========  ==========  =============

We assume that 70% of these tracks are left for through-routes, after the M6
straps (a 0.288 um pair every 5.4 um, about 14%) and the strip's own local
wiring and via stacks on M4.

============  ==============================  ======
strip height  usable tracks                   demand
============  ==============================  ======
70 um         70 x 36.5 x 0.7 = 1,790         84%
85 um         85 x 36.5 x 0.7 = 2,170         69%
============  ==============================  ======

At 85 um the demand takes about 69% of the usable tracks, which leaves the
router room around the FIFOs and host registers. The height is confirmed at
the first top global route by its overflow and congestion map, and the result
is kept in the run records.

Placement
~~~~~~~~~

In a slice the west data stack is mirrored (MY) so that its pins, which the
macro has on one edge, face east into the logic column. The east stack keeps
R0 and faces west. Banks run from south to north, bank 0 at the bottom. The
bucket banks sit at the column's edges, banks 0 and 1 under the data stacks
and banks 2 and 3 above them, and the link store sits at the north end of
the column, across the top of the fourth data banks, where the fewest wires
cross the column. The input register row is at the south edge and the output register
row at the north edge, and the column between the stacks holds the flow
table, search and bucket logic. The low 256 data bits enter and leave over the
west stack and the high 256 over the east stack, on M5, so that each half
stays on its side. The write bus runs straight through the column.

In the top strip the AHB block, time base, reset synchronizers and test
control sit at the west end. Above each slice are its crossbar FIFO and its
counter macro, the macro at the slice's outer end so that the middle stays
clear for the host pins. The crossbar and the host output registers sit in the
middle under those pins. The write bus of channel c runs straight from its north
pins down to slice c.

Pins
~~~~

=====  =======================================  ===============================
edge   top                                      slice
=====  =======================================  ===============================
north  host ports (middle, interleaved), write  releases, write bus entry,
       bus entry of channel c above slice c     clock, reset, scan, BIST,
                                                settings, bucket access
south  memory controller c and write bus exit   memory controller, write bus
       of channel c, under slice c              exit
west   AHB, clocks, resets, scan, test, BIST    none
east   none                                     none
=====  =======================================  ===============================

The host field holds 2,152 pins on M3 at a pitch of 0.072 um (every other
track), so it is 2,152 x 0.072 = 155 um wide, centred on the die. The west
pins stay within the strip's height, next to the AHB block and test control.

Layers
~~~~~~

=====  =============  ===========================================
level  signal layers  supply
=====  =============  ===========================================
slice  M2 to M6       rails, M5 and M6 straps, pins on M6
top    M2 to M7       M7 onto the slices' M6 pins, M8 and M9 mesh
=====  =============  ===========================================

M8 and M9 carry only power. The macros block M1 to M4 over their area, so the
slice's signals cross them on M5 and M6.


Power and IR drop
-----------------

The first estimate is 80 mW per slice and 60 mW at the top, about 380 mW in
all at 1.2 GHz under the virus load. The crossbar's long trunks alone are near
100 pF, about 30 mW with data that alternates in every cycle. The macro
figures are estimates from the typical-only views.

==================  =======  =====  =====
macro               mW each  count  mW
==================  =======  =====  =====
fakeram7_64x256     2.2      32     70.4
fakeregfile_128x64  1.4      8      11.2
fakeregfile_64x64   1.2      16     19.2
total                        56     100.8
==================  =======  =====  =====

At 0.7 V the block draws about 0.55 A, or 1.9 W/mm2 over its 0.20 mm2. Bumps sit
on a 50 um grid over the whole die, VDD and VSS alternating, which gives about
78 bumps, 39 of them VDD, and near 10 mW per VDD bump.

The limit is a static drop of at most 3% per rail at 1.25 times the
virus power. Static drop scales with current, so at the simulated virus power
the limit is 3% / 1.25 = 2.4%. The drops of the two levels add along the path
from bump to cell, so the 2.4% is split between them.

=====  =====  ==================================================
level  limit  measured from
=====  =====  ==================================================
slice  1.0%   its M6 pins
top    1.4%   the bumps, to the slices' pins and the top's cells
=====  =====  ==================================================

The first split gave 0.4% to the slice and 2.0% to the top. It assumed about
80 mW a slice and a slice drop near 0.2%. The routed slice draws 153.2 mW at
the virus load, and on the kit's 0.018 um follow-pin rails most of its rows
sit at 1 to 4 mV before any hot spot, so 0.4% (2.8 mV) was below the bulk of
the slice. As an example of what the first split let through, a slice at
2.03% on a top node at about 1.15% stacks to 3.2% at the virus power and
4.0% at 1.25 times. The shares are now 1.0% and 1.4%, still 2.4% in sum, so
the requirement is held as before (Cloverleaf-RRP design review, later
review, L1).

The sign-off command judges each level alone, so the sum is checked by a
script of our own. Per rail it adds the top's drop at each slice's node to
that slice's worst drop and holds the sum to 3% at 1.25 times the virus
power. The sign-off command measures power at the typical corner, while the
targets are stated at SS, where the macros' fixed power draws more current,
so the script takes the worse of the typical run and one IR run at SS at
each level (L4). The top ties each slice to one node on all of its M6 pins,
so the pins nearest the bumps carry most of the current, and the node can
read less than the slice's cells see far from a bump. The script carries a
margin for this, measured once with one slice's current spread over its area
under the top's grid (L3).

On the build of 6719fb9 the script's inputs gave about 4.8% at 1.25 times on
VDD for ``u_slice2`` (10.2 mV at the top's node, 2.5 mV of margin and the
slice's 14.2 mV), against 3%. At SS the slice draws 141 mW and its drop stays
at 2.03%, so the slow corner does not raise the slice's share. With the
current of ``u_slice2`` spread over its M6 VDD stripes, the top's drop under
the slice's worst cell was 8.6 mV against 10.2 mV at the node (run record
"Stacked IR drop of the slice and the top"). The slice's grid is derived in
the run record "Slice grid from its current".

The top takes the larger part because the spreading from each bump dominates.
At 10 mW per VDD bump the current per bump is about 2.4 times that of a grid
that dropped 1.3 to 2.7% on this kit with sparse straps. The top therefore
needs a dense M8 and M9 mesh, several straps under each bump and dense M7 vias
onto the slices' M6 pins. Each bump is modelled as feed points on the M9
straps under its pad, and an IR run on the first top floorplan sizes the mesh.
Hot spots are expected over the crossbar and the bucket banks. They are
cleared by added straps and vias and by spreading the clock buffers.

The mesh that was built has M8 and M9 straps 1.44 um wide on a 5 um pitch, as
dense as the deck's 1 um spacing between long edges and its 2 um maximum width
allow, so a pad covers three or four straps of its net. Each of those straps
gets a feed point every 4 um of its length under the pad. With straps 1.6 um
wide on an 8 um pitch and one point a strap at the pad's centre, the top read
2.45% on VDD; with this mesh it reads 1.72% on VDD and 1.78% on VSS (run record
"Top grid: denser M8 and M9, feed points along the pads").


Verification
------------

The testbench is written from the Cloverleaf-RRP interface and checks every
run against the reference model. The runs and what each covers are listed in
the Cloverleaf-RRP design review. The figures that this plan records are
below. The bench figures come from its runs at FLOWS = 128 on the RTL of
b13bd2b, with the crossbar's ``port_busy`` rule (run record "Crossbar
port_busy rule") and the search as described under Search.

=======================================  ===========  ==================================================
figure                                   target       result
=======================================  ===========  ==================================================
releases per 1,000 cycles, worst slice   1,000        1,000 (``sustained``)
latency in clk edges                     14 at most   8 (``latency``)
releases per 1,000 cycles, contended     recorded     652 to 673 a slice, mean 666 (``contend``)
releases per 1,000 cycles, shared port   recorded     616 and 734, slices 0 and 1 on port 2 (``contend``)
release order bound, nearly full         met          met (``nearfull``, unit runs at 128 to 256)
top strip global-route overflow          none         not recorded yet
static IR drop, slice and top            1.0%, 1.4%   see the README's target table
=======================================  ===========  ==================================================


Open points
-----------

These points are not settled yet.

* Core reset during a core-side access. The interface says that such an
  access ends with ERROR. It can end OKAY when the core answered it before the
  reset was seen on the AHB side (section Clocks and resets above).
* Slice routing at 64%. The slice is placed at FLOWS = 128 and routes with
  about 10,000 router violations in its logic column (see Slice outline).
* Search unit patterns. The examples of the slot-loss patterns are not part
  of the repository's tests, while the nearly full drains at FLOWS = 128, 144
  and 256 are (``make select-order``).


RTL freeze
----------

The RTL is frozen from commit b2c2d30, whose last change built the reset
bypass of ``rrp_reset_sync`` from instantiated cells so that the functional
case analysis cuts the raw reset off. A later RTL change needs a reason from
a report, a review finding or a failing test, and is listed here.

The outline at freeze:

============================  ==========================
figure                        value
============================  ==========================
slice                         138.24 x 245.43 um
die                           589.68 x 334.80 um, 1.76:1
die area                      0.197 mm2
channels between slices       11.664 um
top strip                     85.05 um tall
FLOWS                         128
cells a slice (synthesis)     74,601
cells of the top's own logic  53,208 (synthesis)
============================  ==========================

Changes after freeze:

* Commit f66247e, for the router's report of the slice at 64% (about 6,000
  violations left in the middle of the logic column, ``runs/slice_route_128.rst``):
  the read data of the data store merges in a chain of instantiated AND-OR
  cells, one a bank and bit, in place of a 4-to-1 mux after the banks; the
  bank select is a one-hot register in place of a binary one. The slice then
  has 75,890 cells after synthesis and is 138.672 um wide (one die step
  more), and its router left 206 violations (``runs/slice_read_chain.rst``).
* Commit b13bd2b, for a failing test (``make flows-256``, the top
  at FLOWS = 256): ``rrp_top`` and ``rrp_slice`` both take FLOWS from the
  macro ``RRP_FLOWS``, and a top given another FLOWS than the macro stops at
  elaboration. The slices had kept their own default of 128, so at
  FLOWS = 256 the bucket registers of flows 0x80 to 0xFF read zero and
  ignored writes and the fill, and completions of those flows were taken and
  never left. A parameter override on the slice instances, tried first
  (e8a7aca), fails sign-off's design check of the slice, since a hardened
  block takes none. Make builds both levels at the macro's value and stops
  when the two files' defaults differ. At FLOWS = 128 the netlists do not
  change.
* Commit 71a8313, for two failing tests (bench run ``rst_ahb`` and the
  four-state run ``make settings-cut``): ``rrp_regs`` stages every core-side
  access and every set of shadowed settings, and sends it to the core only
  once a synchronized copy of ``hresetn`` shows that the master still drove
  what was staged. A bucket write cut by ``hresetn`` right behind another
  core-side access had stored the bus value of the reset edge, and the
  settings channel sampled the ``hresetn`` pin, so that a set that no write
  held could reach the core. The top's own logic went from 53,067 to 53,162
  cells in synthesis, and core-side accesses take two or three hclk cycles
  more (section Registers).
* Commit bc0fa03, for the failing ``nearfull`` drains and unit runs of the
  search at FLOWS = 128 to 256, in which older heads were passed by up to 38
  cycles against the 16 of the interface (section Release order). A group offers
  its previous pick again while it lost stage 2 and is still its oldest open
  flow, and stage 3 parks into two hold registers (section Search). The flow
  table registers its age step, to keep the search's longest paths as short
  as before. Synthesis then gives 76,251 cells a slice (75,903 before). Its
  estimate of the worst slack is +3.8 ps (+5.0 ps before, on the successor
  age of stage 3), now on the ingress free lists from the release register,
  which the change does not touch. The search's own worst path is at +4.7 ps.
* Commit ab96c79, for the failing unit runs of the search across refills
  that cut allowances and with host ports turning busy (``make
  select-order``), in which older heads were passed by up to 181 cycles at
  FLOWS = 128 to 256: stage 3 keeps floors (section Search). Nothing younger
  than a dropped candidate is released in the two decisions that it needs to
  come back, nor anything younger than a tree candidate that lost its
  eligibility in that candidate's decision. Synthesis gives 76,417 cells a
  slice (76,251 before). Its estimate of the worst slack is +0.8 ps (+4 ps
  before), on stage 1's group age, which the change does not touch.
* Commit d39f619, for a failing test (bench run ``ahb``, with PORT_MAP and
  then CTRL written ahead of 30 back-to-back shadowed writes): every cycle
  with a shadowed write had taken the staged set again and cleared its settled
  flag, so no set left while such writes followed in consecutive hclk cycles,
  and the core took the settings about 12 clk cycles after the last write of
  the run instead of a fixed time after the first. ``rrp_regs`` now copies the
  shadowed registers through two registers one edge apart, and a channel sends
  the second (section Registers). The cuts at ``hresetn`` stay as they were,
  and ``make settings-cut`` still passes. Synthesis gives the AHB block 77
  registers more (808) and the top's own logic 53,110 cells (53,162 before),
  since the rest of the top maps a little differently. Its estimate still
  meets the clock, with 3 ps to spare (7 before) on a counter path that the
  change does not touch.
