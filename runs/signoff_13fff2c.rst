Whole runs on the build of 13fff2c
==================================

The RTL of 13fff2c carries the search's floors (ab96c79) and the AHB block's
two copies of the settings (d39f619). Both levels were laid out anew with
``make views THREADS=8``. The slice's netlist comes from the RTL of ab96c79
and is the same for 13fff2c, since the AHB block lies outside the slice.

=============================  ==================  ==================
figure (flow's reading)        slice               top
=============================  ==================  ==================
synthesis, cells               76,417              53,110
synthesis, clock estimate      met, 0.8 ps spare   met, 3 ps spare
after repair, setup at SS      +3.0 ps             n/a
router violations              0                   0
ECO stage, setup at SS         +8.2 ps             +0.5 ps
ECO stage, hold at FF          +4.9 ps             +7.2 ps
=============================  ==================  ==================

The top's ECO stage kept 0.5 ps of its 12 ps aim, on the paths from the
``mc*_flow`` inputs into the slices (``u_slice3/mc_flow[1]``), which are held
by the port hold trade on one side and by the slice's timing view on the
other. It traded one buffer for setup.

Slice
-----

The slice's whole run (``--record``, 8 jobs, 31 minutes)::

    PASS  slack        36 of 36 items passed, 382 s
    PASS  power        3 of 3 items passed, 1219 s
    OPEN  gatesim      22 of 24 items passed, 1286 s
            fail synth/test=rst_core: fails from seed3: ... slice 1 still holds 5 completions 500 cycles after traffic stopped
    PASS  ir           2 of 2 items passed, 1473 s
    PASS  mutants      2 of 2 items passed, 1549 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN rrp_slice (not signed off): 26 passed; open: gatesim, goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Setup is +8.3 ps at SS and hold +4.9 ps at FF (+36.7 ps and +7.3 ps on the
build of 1146963), power 155.6 mW. The static drop reads 0.87% on VDD (6.10
mV) and 0.86% on VSS (6.04 mV) against 1.0%, up from 0.77% and 0.80%; its
run at SS (``make ir-ss-slice``, 4 jobs) reads 0.95% and 0.93%, the worst
nodes at the bucket banks' macros. The mutants check gives 28 of 30 and 19 of
20, with survivors 10, 13 and 96 (run record "Surviving mutants: two proofs
and two reasons").

Top
---

The top's whole run (``--record``, 10 jobs) started at 21:39, once the
slice's run had written its power, and the slice's run ended 16 minutes
later. Its checks in the order they reported::

    OPEN  size         1 of 2 items passed
    OPEN  gatesim      22 of 24 items passed, 588 s
    PASS  mutants      2 of 2 items passed, 1568 s
    PASS  power        4 of 4 items passed, 1890 s
    PASS  drc          3 of 3 items passed, 2243 s
    PASS  macros       11 of 11 items passed, 2577 s
    PASS  ir           2 of 2 items passed, 2891 s
    PASS  slack        42 of 42 items passed, 3328 s
    PASS  corners      11 of 11 items passed, 3328 s

The static drop reads 1.31% on VDD (9.17 mV) and 1.29% on VSS against 1.4%,
with each slice drawing its run's 155.6 mW. Setup is +3.5 ps at SS and hold
+7.2 ps at FF, as in a run of the slack check alone (``--only
parasitics,slack``) made while the slice's run went on. The mutants check
gives survivors 27, 30 and 99. Its constraint audits ran one after the
other, shift mode from 22:35 to 23:46 and functional mode from 23:47.

The run ended uninterrupted after 3 h 38 min::

    PASS  exceptions   3 of 3 items passed, 12283 s
    PASS  clocks       16 of 16 items passed, 12283 s
    PASS  constrained  19 of 19 items passed, 12285 s
    PASS  sdc          21 of 21 items passed, 12298 s
    PASS  routing      6 of 6 items passed, 12864 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN rrp_top (not signed off): 25 passed; open: gatesim, size, levels, goals; not
    applicable: frozen, antenna, rebuilt, faults, record

Power is 743.6 mW, the size check counts 53,102 cells of the top's own logic
against 51,000, and the die area goal is missed by one die step as before.

At SS (``make ir-ss-top``, 4 jobs, 20 minutes) the top's drop reads 1.33% on
VDD and 1.32% on VSS against 1.4%. The stacked drop (``make ir-stack``)
passes on VDD (2.970% at 1.25 times the virus power, slice 2 at SS) and
fails on VSS at SS (3.161% at slice 1, limit 3%); at the typical corner the
worst is 2.706%::

    SS         VSS  u_slice1      8.065    1.986    5.852   15.933   0.63V   2.529%    3.161%
    FAIL VSS: 3.161% at 1.25x (limit 3%), u_slice1 at the SS corner, 15.933 mV of 0.63 V at 1.0x

Own checks
----------

Flat timing (``make flat-timing``) passes: setup +8.1 ps at SS on the
slices' paths to the top, hold +4.9 ps at FF inside the slices, skew 34.1 ps
within a slice and 52.6 ps across the hierarchy at SS. Scan shift passes
through 16 of 16 chains of the slice and 80 of 80 of the top. The SLVT share
of the final netlists is 19.5% in the slice, 5.1% at the top and 16.4% in
all. The floorplan, scan and write bus checks pass.

What was not checked
--------------------

The early sign-off checks of the placed layouts (``make early-slice
early-top``) were not run on this build, since they write into the folder of
the running whole run; CI runs them.
