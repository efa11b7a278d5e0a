Crossbar port_busy rule
=======================

The crossbar marks a host port as busy for a slice, and the slice's search
then skips flows toward it, to limit head-of-line blocking in the crossbar
FIFO (Cloverleaf-RRP design review, R3). The rule of commit 6719fb9 marked
port p as soon as a completion for p sat in a slot behind the FIFO head, or
when a head for p had waited a cycle. The bench's ``contend`` run recorded
478 and 740 per mille for slices 0 and 1 when they share host port 2 (later
finding 9), and 619 per mille as the mean with every slice over all four
ports.

Cause
-----

The slice sees a change of ``port_busy`` several cycles after the FIFO
state that caused it (the busy register, the slice's ``group_ok`` register,
the three search stages and the release register). Slice 0, whose only port
is the shared one, was marked busy as soon as a second completion for port 2
queued behind a waiting head. It stopped releasing, its FIFO drained to the
head, and by the time its search saw the port free again port 2 had nothing
from slice 0 to take. The rule also marked a free port busy when its
completion sat behind a blocked head, so in the backed-up case the slice
stopped feeding the free port too (2 free completions in 800 cycles).

Variants
--------

Each variant replaced the ``port_busy`` register's input in a scratch copy
of the crossbar FIFO of 6719fb9, chosen at run time, so one bench build
served all. The figures are from the bench's ``contend`` and ``sustained``
runs at FLOWS = 128 with seed 1 (which gives the recorded 619, 478 and 740
for the rule as built), and the mean over seeds 1 to 10 for the variants
that decided the choice (seeds 1 to 5 for the others). "Free" counts the
completions that reach the free port in the 800 cycles of the backed-up
phase, where the other port takes one completion per 40 cycles. Every
variant kept ``sustained`` at 1,000 per mille in every seed.

==  ===================================================  =========  ==============  =========  ====
id  port p busy for slice s after an edge when           shared,    contended mean  sustained  free
                                                         slice 0/1  (seed 1, mean)
==  ===================================================  =========  ==============  =========  ====
0   a slot holds p, or the head for p stays (6719fb9)    478 / 740  619, 621.5      1000       2
1   never (rule off)                                     621 / 731  654, 651.2      1000       0
2   a slot holds p                                       496 / 747  635, 632.6      1000       11
3   the head for p stays                                 593 / 768  642, 639.6      1000       14
4   the head for p stays and at most one slot is free    632 / 742  652, 650.9      1000       14
5   the head for p stays and a slot holds another port   604 / 776  642, 645.6      1000       0
6   the head for p stays and two or more slots are held  614 / 774  643, 644.8      1000       14
7   the head for p stays and every slot is held          621 / 731  654, 651.2      1000       14
8   the head for p stays and a slot is held              613 / 788  642, 639.6      1000       14
9   the head for p stays and a slot holds p              630 / 751  642, 646.6      1000       10
10  the head for p stays and two slots hold p            626 / 742  641, 646.2      1000       8
11  the head for p stays and three slots hold p          614 / 722  649, 651.6      1000       6
==  ===================================================  =========  ==============  =========  ====

Over ten seeds variant 4 gave 634 and 744 per mille in the shared phase and
a contended mean of 651 (644 to 657), the same as the rule off (630, 741 and
651) within the spread between seeds. Variant 9 gave 629 and 751 and a mean
of 647. Variant 7 behaves as the rule off in both contended phases. The rule
off and variant 5 let the older completions for the slow port fill the
FIFO, so the free port got nothing in the backed-up phase.

Variant 4 was taken first (commit 760a704) and failed the ``rst_core`` run
of the whole bench, which stops traffic at 90% load over all four ports
after two core resets and expects every slice to drain within 500 cycles::

  BENCH ERROR at cycle 8921: slice 0 still holds 2 completions 500 cycles after traffic stopped
  BENCH ERROR at cycle 8921: slice 2 still holds 4 completions 500 cycles after traffic stopped

Nothing was stuck: a monitor on the crossbar in a scratch build showed every
FIFO still moving at cycle 8900 and all empty by 8950. The drain is slower
because a FIFO fills with completions for a blocked port before any port is
marked. Over ``rst_core`` seeds 1 to 6 the drain was missed in this many
slices:

=======  =========  =========  =========  =========  =========  =========  =========
variant  0          1          2          3          4          7          9
=======  =========  =========  =========  =========  =========  =========  =========
misses   0          18         0          5          7          18         0
=======  =========  =========  =========  =========  =========  =========  =========

Variant 9 also drained in time for seeds 7 to 12.

Fix
---

Variant 9 is kept. A port is busy for a slice only when that slice's FIFO
head is for it, was not taken, and a slot behind the head still holds
another completion for it. It looks at the slots behind the head, as later
finding 9 suggests, but only for the blocked head's own port. The register
is fed from the same head port, pop and queued-port chain as before, with
an AND in place of the OR, so no path gets longer. The slice's ports and its
registered ``group_ok`` are unchanged.

The backed-up phase of ``contend`` now checks the new rule. At most 9 slow
completions may leave in a row while free ones are queued, and after the
first free one the free port must take at least one completion for every
two that the slow port takes. On the rule of 6719fb9 (bad case
``tests/cases/bench_busy_any_queued.diff``) the bench fails as it should::

  backed-up port 2, slice 0: 18 completions to it and 2 to free port 0 in 800 cycles, 7 of them ahead of the first free one, at most 7 in a row
  BENCH ERROR at cycle 6073: slice 0 sent 2 completions to free port 0 against 11 to backed-up port 2 after the first free one
  BENCH FAIL: 0 model errors, 2 bench errors

With the rule off (variant 1 of the scratch build) both checks fail, with 18
slow completions ahead of the first free one.

Before and after
----------------

=================================================  ==========  =========
bench figure (seed 1)                              6719fb9     this fix
=================================================  ==========  =========
shared port 2, slice 0 / slice 1, per mille        478 / 740   630 / 751
contended, every slice over all ports, mean        619         642
contended, per slice                               598 to 654  636 to 649
sustained, worst slice                             1000        1000
backed-up phase, free completions in 800 cycles    2           10
=================================================  ==========  =========

What was not checked
--------------------

The probe runs used the simulator with its C++ at low optimization. A build
at the default optimization gave the same figures for the rule of 6719fb9. Only the bench's traffic patterns were
measured: a slice that shares its only port with a slower one, or a mix of
three or more slices on one port, was not run. The free port's rate in the
backed-up case is still far below its capacity, since each free completion
waits behind the slow ones that filled the FIFO first. Synthesis and layout
were not rerun for this change.
