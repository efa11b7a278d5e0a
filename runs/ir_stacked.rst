Stacked IR drop of the slice and the top
========================================

Sign-off judges the slice's drop from its M6 pins and the top's from the bumps,
each against its own share. The requirement binds their sum, so
``scripts/ir_stack.py`` reads both levels' voltage files per rail, takes the
top's drop at the node of each of ``u_slice0`` to ``u_slice3``, adds the
slice's worst drop and a one-node margin, and holds the sum times 1.25 to 3%.
It takes every corner that it is given and judges the worst. ``make ir-stack``
reads the whole runs and the SS runs, and ``make signoff`` runs the SS variants
and the stack after the whole runs. The supply comes from the solver's log of
each rail.

All figures below are on the build of 6719fb9, from ``--only ir`` runs, and
are estimates, since the macros' power rests on their typical-only views.

SS runs
-------

The sign-off configurations of each level have an SS variant that sets only
the power corner, so the limits and everything else come from the signed-off
file. At SS the slice draws 141 mW against 153.2 mW at the typical corner,
since its cells draw less at 0.63 V, and its drop in percent hardly moves::

    FAIL  ir           0 of 2 items passed, 1890 s
            fail drop/VDD: 2.0329 % (at most 1), 12.8 mV at _079951_ (78.084, 211.41)
            fail drop/VSS: 1.5854 % (at most 1), 9.99 mV at _079951_ (78.084, 211.68)

=====  =======================  =======================
rail   typical (0.7 V)          SS (0.63 V)
=====  =======================  =======================
VDD    14.2 mV, 2.03%           12.8 mV, 2.03%
VSS    11.1 mV, 1.58%           9.99 mV, 1.59%
=====  =======================  =======================

The SS variant is named apart from the signed-off level, so the pending row
of the slice's IR does not cover it and the run ends FAIL rather than OPEN.
The top's SS run was started and stopped unfinished, so the top at SS was not
measured.

The top's run reads no slice power
----------------------------------

A top run with ``--only ir`` gave every slice 0 W (``power/instances.tsv``
lists ``u_slice0`` to ``u_slice3`` at 0.0, and the solver's total was 114 mW
against about 727 mW in a whole run). The slice run that it found had been
made with ``--only ir`` too, and such a run records no power figure. The
slice nodes then read about 0.2 mV. The script therefore fails when the top's
run lists a slice without power, and ``tests/cases/ir_stack/top_no_power``
shows that failure. The stack is only meaningful on top runs that follow a
whole slice run.

One-node margin
---------------

The worst slice cell (``_079951_`` at 78.1, 211.4 um in the slice) lands about
41 um from the nearest VDD bump in ``u_slice0`` and ``u_slice2``, and about
10 um from one in the other two. We took ``u_slice2`` on VDD, where the node
drop is highest. Two copies of the top's VDD solver script from the run
folder were run in a scratch folder, each with every slice at its 153.2 mW:

* one node, as sign-off models it;
* ``u_slice2`` unhooked from VDD, its 46 M6 VDD stripes added as wires, and
  its power placed on those stripes as 670 current sinks. Each sink takes the
  power of the slice's instances nearest to it, in 5.33 um bins along the
  stripe, from the slice run's own instance power and pin positions.

=======================================  ========
VDD, ``u_slice2``                        drop
=======================================  ========
one node                                 10.2 mV
spread, at the worst cell's stripe       8.6 mV
spread, mean over the sinks              5.7 mV
spread, worst sink                       53.2 mV
=======================================  ========

Over the worst cell the node reads 1.6 mV more than the spread current gives,
so there the one-node model is on the safe side. The worst sink (304.2,
232.6 um, near the slice's west edge) is not explained. Its bin holds a data
macro's whole power at one point, and a stripe end that far from an M7 via
may not be fed at all, so it may be an artifact of the method. The script
carries a margin of 25% of each node's drop, which covers the worst cell's
case but not that sink, until the sink is understood.

Stack on these figures
----------------------

With the one-node run's node drops (VDD: 7.8, 7.2, 10.2 and 8.7 mV) and the
slice's 14.2 mV, ``u_slice2`` sums to 10.2 + 2.5 + 14.2 = 26.9 mV, or 3.84%
of 0.7 V and 4.8% at 1.25 times, against 3%. This sum was worked by hand,
because the scratch run has no power table for the script to read.

Not checked: VSS in the spread run, the top at SS, and the script on a pair
of whole runs.
