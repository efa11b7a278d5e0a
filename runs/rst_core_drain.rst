Core reset run: drain limit
===========================

The slice's gate simulation at sign-off on ffa1693 failed one of its 24 runs,
``rst_core`` from random start seed 3, on the synthesized and on the final
netlist alike, while the RTL bench and equivalence passed::

  BENCH ERROR at cycle 10346: slice 1 still holds 5 completions 500 cycles after traffic stopped
  BENCH ERROR at cycle 10346: slice 2 still holds 4 completions 500 cycles after traffic stopped
  BENCH ERROR at cycle 10346: slice 3 still holds 26 completions 500 cycles after traffic stopped
  run rst_core: 10547 cycles of clk, 4774 completions taken, 3411 released

Cause
-----

The failure is not a register without reset. The gate run is started with
two seeds on its command line, and the later one (seed 3) seeds the bench's
``$urandom`` as well as the start values. We built the RTL bench in the
simulator of sign-off and ran ``rst_core`` with that seed, once with every
variable started at zero and once from the random start. Both give the same
three errors, with the same counts, as the gate run. The RTL bench of
sign-off passes because it runs seed 1 only.

Nothing is left behind. A probe on slice 1 shows the search releasing in
every cycle that has a credit, with every remaining flow eligible, and all
four slices are empty by cycle 10500. The run ends its traffic with about
259 completions in each slice, which then leave at the contended rate of
all four slices sharing the four host ports. Flows 0 to 63 cover logical
devices 0 to 3, which the reversed port map sends to four different ports,
so every slice competes for every port.
Slice 1 released 76 completions in cycles 9750 to 10000 and 149 in cycles
10000 to 10250. The whole drain takes close to 500 cycles, so the limit of
``drain(500)`` after the two pulses fails on about half of the seeds.

Figures
-------

Drain length of ``rst_core``, with the bench's limit raised to 1000 cycles
so that every run finishes, in the simulator of sign-off at seeds 1 to 8.
The RTL before the search change is e191782, the merge just before it.

========  ============  ============  ============
seed      e191782       ffa1693       ffa1693
          from zero     from zero     random start
========  ============  ============  ============
1         493           493           493
2         515           498           498
3         489           529           529
4         486           516           516
5         485           476           476
6         517           494           494
7         501           526           526
8         482           511           n/a
========  ============  ============  ============

The random start does not move the drain at any seed. The search change
moves single seeds by up to 40 cycles both ways (mean 496 cycles before, 505
after), so the limit was already missed at three of eight seeds before it.

Open
----

The limit of the drain after the reset pulses needs a margin over the
backlog at the contended rate (259 completions at 0.5 per cycle is about 520
cycles, plus the latency of 14), for example 1000 cycles. That is a change
of the testbench and is not made here. No RTL was changed, so synthesis, the
bench of both configurations and the unit runs of the search were not
repeated.

At seed 8 the random start stops the run at its second cycle, before any
traffic::

  MODEL ERROR at cycle 2: host_valid 1010 during rst_n

From zeros that seed passes this check, so a host output of the top carries
its start value in the first cycles of rst_n. Sign-off's gate runs use seeds
1 to 3, which do not show it. It has not been traced further.
