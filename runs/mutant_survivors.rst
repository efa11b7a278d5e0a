Surviving mutants: two proofs and two reasons
=============================================

The sign-off's mutants check was run on the RTL of commit 6719fb9 at both
levels (``signoff run signoff/rrp_LEVEL.toml --only mutants -j 3``). Both
passed their bars with the same four survivors as before:

=======  ===============  ============  ==============  ==================
level    all mutants      control       run time        survivors
=======  ===============  ============  ==============  ==================
top      29 of 30         19 of 20      1,184 s         27, 99
slice    28 of 30         20 of 20      503 s           10, 13
=======  ===============  ============  ==============  ==================

Each level also had one mutant that the check itself proved equivalent and
replaced. None of the four survivors changes what the ports show in a
reachable state, so we looked for proofs rather than tests. Two are now
proved by the equivalence checker (``make mutant-proofs``). The other two
still rest on reading the RTL and stay listed as weaknesses of the bench.

========  ==========================================  ==========================================
mutant    change                                      outcome
========  ==========================================  ==========================================
top 27    ``u_reset_sync.u_mode_n`` pin A             proved equivalent
          (``test_mode``) stuck at 0
top 99    ``u_counters1``: ``stage1_flow[1]`` stuck   not proved, unobservable by reading
          at 1 in the select of
          ``word_clean[stage1_flow[7:1]]``
slice 10  ``u_bucket.g_bank[3].u_mem.bist_hit``       not proved, unobservable by reading
          inverted
slice 13  ``u_data_store.read_select[1]`` stuck at    proved equivalent, on the slice's read
          1 on its hold path                          path
========  ==========================================  ==========================================

How the proofs work
-------------------

A mutant is written as a patch (``tests/cases/mutant_top_27.diff`` and
``tests/cases/mutant_slice_13.diff``). The proof script applies it to copies
of the sources, synthesizes the mutant without timing, and runs two
sequential checks: the mutant's netlist against the mutant's own RTL, and
then against the design's RTL. The first ties the netlist to the mutant, so
that a pass of the second is a statement about the mutant and not about what
synthesis made of it. Both checks start from a reset held for four clk
cycles, which is the shortest reset that the Cloverleaf-RRP interface
(Clocks and resets) allows. After the reset every input is free, the reset
included, so a second reset in mid-run is covered. Registers that no reset
sets start from any value. A pass is exit 0 with a certificate that the
checker's proof checker accepted. The checker's log lines are in the tools
folder's log excerpt.

The script was seen to fail on three observable changes, each kept under
``tests/cases/`` and run by ``make mutant-proofs`` before the proofs:

=================================  ==========================================  ===============
bad case                           change                                      result
=================================  ==========================================  ===============
``bench_test_mode_ignored.diff``   the bypass ignores ``test_mode``            not equivalent
``proof_sync_clear.diff``          the synchronizer is cleared at the clock    not equivalent
                                   edge instead of at once
``proof_banks_swapped.diff``       the bank select takes the entry's bank      not equivalent
                                   bits swapped
=================================  ==========================================  ===============

The second differs only when rst_n falls again after the first reset (the
difference trace shows rst_n rising, falling and rising again), which shows
that the proofs do look at later resets. The whole target took 82 s with
three threads, and it now runs in CI's RTL lane.

Top mutant 27: the reset bypass
-------------------------------

The core reset is ``test_mode & rst_n | ~test_mode & release_out``, built
from an inverter and an AO22 cell. With the inverter's input stuck at 0 it
becomes ``test_mode & rst_n | release_out``. The two differ only while
``test_mode`` is high, rst_n is low and ``release_out`` is high. The flop is
cleared asynchronously by rst_n, so that state cannot occur. The bench's
test-mode reset run cannot see the mutant, because the output is the same
in every reachable state.

The proof covers ``rrp_reset_sync`` alone. The mutant changes nothing
outside it, and its output is a function of its own inputs, so equal
outputs for every input sequence mean an unchanged top. ``test_mode`` is
left free, because holding it low would make the proof empty. The
synchronizer's clear acts at once, as in the RTL. Result: equivalent.

Slice mutant 13: the bank select's hold path
--------------------------------------------

In a cycle without a read the mutant sets ``read_select[1]``, so the merge
chain then adds bank 1's last word to the read data. The output register
loads the read data only in the cycle after a read (its clock gate is
enabled by the tag stage's valid, which is the release of the cycle
before), and a read also loads ``read_select`` with its own bank. The wrong
word is therefore never loaded.

We first ran the proof on the whole slice, with the mutant synthesized by
the project's synthesis script and the job of the slice's own equivalence
check. It gave no answer after 1,348 s. The checker paired the two
``read_select[1]`` registers, found that they differ, and found no port
that shows it. It looks only for relations between registers, and what
holds here is weaker: the two are equal whenever the output register
loads.

The proof then went to the slice's read path, a harness that connects
``rrp_data_store`` and ``rrp_release`` as ``rrp_slice`` does
(``tests/release_data_path.v``, 5,658 cells after synthesis, with the eight
data macros as boxes). In the slice the read data goes only to the release
stage, and one ``release_valid`` drives both the read and the release. The
harness leaves every other input free, which allows more than the slice
can do, so equal outputs of the harness mean an unchanged slice. The reset
is ``reset`` and ``out_reset`` held high for four cycles, as the slice's
``core_reset`` and ``reset_now`` are while rst_n is low. ``scan_en`` is held
low. The interface gives it as the scan shift enable, and in functional
operation it is low. With ``scan_en`` high the output register's gate is
open in every cycle and the mutant's merged word would be loaded (with
``rel_valid`` low), but the RTL does not describe scan shift, where the
flops form chains. Result: equivalent, in about 40 s.

Top mutant 99: the counters' clean bit
--------------------------------------

The mutant reads the clean bit of the odd word of each pair in place of
the addressed word's. That matters only while the counters still clear
their macro after a reset or a BIST run. After the clear (``ready``, at
``clear_addr`` 128) every clean bit is 1. During the clear, counter reads
wait for ``ready``, and a carry needs 16 releases of one flow. No release
can come first. The counters and the time base take the same reset, and
the clear needs 128 cycles without a carry. The first refill tick comes
128 cycles after that reset ends, because the interval restarts at 127 and
a shorter period is stored as 128. Every allowance is zero until that tick
(the slices clear them with their reset and after BIST), so the first
carry comes at least 16 cycles after the clear has finished.

No proof was attempted. With the slices as boxes, as the top's own
equivalence check has them, their release outputs are free and a carry can
come during the clear, so the checker would rightly find a difference. A
proof needs the slices' eligibility, allowances and refill timing in scope,
which is the whole design of about 320,000 cells, and an invariant between
the time base's count and the clear address. The whole-slice run above
shows that the checker does not find invariants of that kind.

Slice mutant 10: a bucket bank's BIST hit
-----------------------------------------

With its hit inverted, bank 3's wrapper answers the BIST at addresses 64
to 127 (word ``bist_addr[5:0]``, in the same order) and does nothing at 0
to 63. It also reads word 63 in the last cycles of the run, while
``bist_ce`` is low, with no check. Every March element still reaches each
word once and in the same order, so a stuck bit (the bench's injected
fault reads bit 0 of word 0 as 0) fails the run in both, and
``mbist_done`` keeps its timing, which the controller sets. After the run
the slice writes zero to every bucket word, so contents that differ during
the run never reach a port.

No proof was attempted. With the macro as a box the mutant changes its
pins during BIST, which is a real difference at the box. A proof needs
each bank's 4,096 bits as state in both designs and a relation between
them that changes over the whole run of about 1,300 cycles.

Not run or not checked
----------------------

The mutants check itself does not read these proofs, so it still reports
four survivors. The proofs cover functional mode only (``scan_en`` low for
mutant 13). Neither the whole-design proof for mutant 99 nor a memory-level
proof for mutant 10 was run. No bench phase was added, since none of the
four changes an output in a reachable state.

Slice survivors 26 and 107: two bench phases
---------------------------------------------

On the present RTL the slice's draw (``signoff run signoff/rrp_slice.toml
--only mutants -j 3``, default seed) left two more survivors beside 10 and
13, both in the search's state, and both change what the ports show::

  survivor 26 (all): rtl/rrp_select.v:249: u_select.tree_flow[4] stuck at 1 as the condition of
    'group_ok_all[tree_flow[7:4]]', in the logic of u_select.tree_eligible (Yosys's $bmux, pin S, bit 0 of 4)
  survivor 107 (control): rtl/rrp_flow_table.v:196: u_flow_table.next_stepped[391] inverted in
    'next_age[8*e+7:8*e] <= 8'd0;', in the logic of u_flow_table.next_age (Yosys's $mux, pin A, bit 7 of 8)

Mutant 26 makes stage 3 judge the tree candidate of an even logical device
by the busy state of the odd device next to it. The interface makes a flow
eligible when the port that PORT_MAP gives its own device is not in
``port_busy``, and a slice with a crossbar credit must release while any
flow is eligible. So with device 1's port busy and device 0's port free,
the slice must keep sending device 0's completions into its FIFO, behind
the waiting head. The mutant drops every tree candidate of device 0
instead, and none of its flows leaves while the mark stays. Stage 1 masks
by the right device, so the mutant shows only while a port stays busy and
the slice still has credits. In the contend run's backed-up phase the FIFO
was always full behind the slow head while the mark was up, so no run came
near it.

The contend run now has a phase for it, after the backed-up ports. Port 1
may take one completion (HOST_CREDITS 1) and gets no credit back. Each
slice in turn sends it three completions of flow 0x13, so the second waits
at the FIFO head with the third behind it, and 60 cycles later eight
completions of four flows of device 0 toward free port 0. The slice must
fill its FIFO, so COUNT over these flows must grow by the one completion
that port 1 took and XBAR_DEPTH (6) more. Every slice gives 7. With the
mutant::

  busy port 1, slice 0: 3 completions released while port 1 took one
  BENCH ERROR at cycle 6690: slice 0 released 3 completions with port 1 busy and port 0 free, 7 expected

Mutant 107 inverts bit 7 of the successor age of entry 48 at every edge
where the entry is not being appended to. The age of the entry's successor
then alternates between the right value and one 128 steps (1,024 cycles)
older, so a successor looked up an odd number of edges after it was
appended is released right after its predecessor, ahead of older heads. The
ingress writes the lowest free entry of a bank, so entry 48 is in use only
in a nearly full buffer. A probe of the unchanged RTL found it released
with a successor under the order check 20 times in the runs of 93c219c, 12
of them in the phases of ``nearfull`` over the 32 flows of every slice,
whose four slices run the same turns in the same cycles, so that they are
three cases. None of them was caught.

``nearfull`` now drains, twice, a buffer of 236 completions over the 32
flows of each slice in turn, taken with a quarter of the cycles idle at
random and with each slice's own gaps. Every successor is then taken one
turn and a random number of cycles after its predecessor, and the heads
left in that turn are older by more than the bound. With the mutant, three
of the four slices fail in the first drain::

  MODEL ERROR at cycle 12755: slice 0 released flow 00 (taken at 12500) while flow 01 had waited since 12450
  MODEL ERROR at cycle 12755: slice 1 released flow 10 (taken at 12494) while flow 11 had waited since 12450
  MODEL ERROR at cycle 12756: slice 3 released flow 30 (taken at 12499) while flow 31 had waited since 12458

The draw after the change (commit d93de87; a draw on 9dd1598, before the
gapped drains below, gave the same)::

  PASS  mutants      2 of 2 items passed, 241 s
          note: survivor 10 (all): rtl/rrp_mem_rf64x64.v:31: u_bucket.g_bank[3].u_mem.bist_hit inverted
          note: survivor 13 (all): rtl/rrp_data_store.v:85: u_data_store.read_select[1] stuck at 1 in ...

==============================  ===============================  ===============================
slice draw, default seed        bench of 93c219c                 bench of d93de87
==============================  ===============================  ===============================
all mutants                     27 of 30 (90%)                   28 of 30 (93%)
control                         19 of 20 (95%)                   20 of 20 (100%)
survivors                       10, 13, 26, 107                  10, 13
caught by                       --                               26 by ``contend``, 107 by
                                                                 ``nearfull``
``contend``, clk cycles         23,059                           25,271
``nearfull``, clk cycles        17,603                           23,103
==============================  ===============================  ===============================

Sign-off's bench check passes on d93de87 at both levels (slice 15 of 15
items, top 16 of 16). The watchdog of ``nearfull`` went from 20,000 to
28,000 cycles for its longer drains. The rates of ``sustained`` and
``contend`` are unchanged, since the new phases come after their windows.
The bad cases ``tests/cases/bench_busy_neighbour.diff`` and
``tests/cases/bench_successor_parity.diff`` write the two mutants as RTL
patches, and ``make bench-bad`` runs them.

The search's ``second_tree`` survivor
-------------------------------------

The top's draw had kept a third mutant of the search: with a credit left,
stage 3 dropped the tree candidate that ranks second instead of parking it
(run record "Search release order"). Only one older candidate is then
parked, so the next decision can release a head more than 16 cycles younger
than the dropped one when the heads behind it are that much younger. The
older drains take their completions at nearly one a cycle, so such steps
between heads are rare there.

``nearfull`` now ends with three drains of every slice on its own port,
236 completions each, 40% of them on two hot flows, taken with idle
stretches of 20 to 39 cycles after 8% of the completions. The heads on
either side of a stretch are more than 16 cycles apart. With the mutant
written as an RTL patch (``tests/cases/bench_second_dropped.diff``), these
drains alone failed under each of 12 different seeds of their sequence, and
the unchanged RTL passed under six. In the whole run the hot drains now
stop it first, because the phases before them moved their timing::

  MODEL ERROR at cycle 18235: slice 1 released flow 7f (taken at 17934) while flow 6a had waited since 17912

The top's draw (``signoff run signoff/rrp_top.toml --only mutants -j 3``)
puts this mutant in ``u_slice1`` alone. Before and after::

  bench of 93c219c: 28 of 30, 18 of 20; survivors 27, 30, 96, 100
    survivor 96 (control): rtl/rrp_select.v:370: u_slice1.u_select.second_tree stuck at 0 in
      'release_ok ? second_tree : first_tree', in the logic of u_slice1.u_select.hold_tree
  bench of d93de87: 28 of 30, 19 of 20; survivors 27, 30, 100 (96 caught by nearfull)

Survivor 100 is the counters' clean bit argued above (99 in the earlier
draw). Survivor 30, ``u_counters2.last_word[11]`` stuck at 1
(rtl/rrp_counters.v:219), is new to this record and was not looked at.

``make bench-bad`` applies the three patches to copies of the RTL and runs
``contend`` or ``nearfull`` on them in the simulator. Each must end with
BENCH FAIL and its message, and all three did, in 45 s together with three
threads, with the lines above (the busy-port error at cycle 6687 there). It
runs in CI's RTL lane.

Not run or not checked:

* Mutant 26 has a second effect that no run checks. A tree candidate of an
  even device, picked before its own port was marked busy, is still
  released if the odd device's port is free. The interface gives no bound
  on the delay between the mark and eligibility, so only the backed-up
  phase's limit of nine completions covers it.
* The kill of 107 rests on the parity of the edges between a successor's
  append and its lookup, which a change of timing earlier in the run can
  move. In a copy of the bench that runs only the spaced drains, the patch
  failed under each of 12 seeds of their sequence and the unchanged RTL
  passed under all 12, so each pair of drains gives every slice a new
  chance. Only the committed sequence runs in the bench.
* In the top's draw the second_tree mutant sits in slice 1 only, and the
  hot drains stop it before the gapped drains begin. In a copy of the bench
  with the patch in slice 1 alone, the gapped drains by themselves failed in
  slice 1 under each of 12 seeds.
* The gate-level runs of the bench (sign-off's gatesim) were not run on
  the longer ``contend`` and ``nearfull``. The slice's coverage check
  passes on d93de87 (3 of 3 items), and the top's was not run.

Slice survivor 96: the bypass candidate's floor
-----------------------------------------------

The search's floors (run record "Search release order", section Candidates
that lose their eligibility) brought one new survivor into the slice's draw
of the whole run on the build of 13fff2c (28 of 30, 19 of 20)::

  survivor 96 (control): rtl/rrp_select.v:483: u_select.drop_bypass stuck at 0 in
    'drop_tree | drop_hold | drop_spare | drop_bypass', in the logic of u_select.near_valid

With it a dropped bypass candidate sets no floor. We argue that this floor
is never needed for the bound, so no test of the bound can catch the mutant.
The bypass candidate of decision t is the flow released at t-1 with its new
head, which became the flow's head only after that release, at the edge that
ends cycle t-1. The floor of a drop at t covers decisions t+1 and t+2. The
bound at those decisions looks at heads eligible in each of the four cycles
before them, cycles t-3 to t+1 at most, and the new head was not yet the
flow's head in cycle t-1. Stage 1 sees the flow again in cycle t+1, so from
decision t+3 on the tree stands for it as for any other flow. Without its
floor the mutant can only release in a cycle that the search itself would
have left idle, which the unit runs and the bench do not count as a miss in
the cycles around a loss of eligibility. It has no proof and stays listed.

Top survivor 30: the counters' last written word
------------------------------------------------

Survivor 30 holds bit 11 of ``u_counters2.last_word`` at 1 (rtl/rrp_counters.v,
the word written in the cycle before, which a carry of the same word two
cycles later takes through the forwarding mux). Bit 11 of the word is bit 15
of the even flow's count, so the mutant adds 32,768 to it whenever that
forwarding fires. The bench's runs never send two carries of one counter word
on host port 2 two cycles apart with another word between them, so the draw
keeps it.

The counters' unit bench (``tests/counters_tb.sv``) does send such carries:
flows 0 and 1 of word 0 and flows 2 and 3 of word 1, two cycles apart. It had
stood outside every make target and failed on the present RTL, because it
built the counters at their default FLOWS = 128 while its random traffic uses
flows 200 to 207, which then read 0. Built at FLOWS = 256 it passes (4,301
reads, 0 errors), and with the mutant as an RTL patch
(``tests/cases/counters_last_word.diff``) it fails::

  ERROR flow 0 read 32809, outside 39 to 41
  ERROR flow 2 read 32870, outside 100 to 102

``make counters-unit`` runs both and joins CI's RTL lane. Sign-off's mutants
check runs only the bench, so it still reports survivor 30.
