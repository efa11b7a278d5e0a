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
