Whole sign-off runs on the builds of b5a36b1 and e85dc18
========================================================

The build folder of the earlier runs was gone, so both levels were built
again from commit b5a36b1, whose layout scripts are those of 26735b7
(``make views``, four threads, 25 minutes). The flow's figures came out as
on the build of 26735b7 (top after the ECO stage: setup -11.6 ps at SS,
hold +7.6 ps at FF; slice: +10.5 and +7.6 ps), as the flow repeats exactly
at a fixed thread count.

Slice, build of b5a36b1
-----------------------

The whole ``signoff run`` of ``rrp_slice`` (``--record``, 10 jobs) ran in
the main checkout and took 33 minutes. Verdict: SIGNOFF OPEN, 26 checks
passed, IR open, with the figures of the run on the build of 26735b7 (run
record "Whole sign-off run of the slice after the slew ECO"): setup
+15.8 ps, hold +5.6 ps, 153.2 mW, DRC clean in 70 of 350 windows, LVS
clean, mutants 28 of 30, drop 2.06% on VDD and 1.58% on VSS.

Top, build of b5a36b1
---------------------

The whole ``signoff run`` of ``rrp_top`` (``--record``, 10 jobs) ran from
02:26 to 06:35 in the main checkout, once the slice's run had ended, with
the open items of commit b5a36b1 (the two hold rows and ``levels``). The
project's trials ran beside it in a copy of the tree until 04:35. Its
verdict: SIGNOFF OPEN, 27 checks passed, slack and levels open, both on
the open list. The constraint audits (clocks, sdc, constrained,
exceptions) took most of the run, 3.8 hours; the IR check and the last
routing tiles ran after them.

=============  ======  ============================================================
check          result  figure or note
=============  ======  ============================================================
lock           pass    2 of 2 items
size, design,  pass    53,200 cells after synthesis; cells inside rrp_slice are
structure              not counted
bench, goals   pass    16 of 16 items; 1,000 per mille sustained, latency 8
                       cycles
equiv, rtl     pass
coverage       pass    3 of 3 items
crossings      pass    9 of 9 items
placement,     pass
grid, macros
gatesim        pass    24 of 24 items
lvs            pass    7 of 7 items; the slices traced to their pins
mutants        pass    survivors 27 and 99 as before
power          pass    729.6 mW at the virus load, each slice counted with the
                       153.2 mW of its own run (an estimate)
drc            pass    408 of the die's 2,040 windows
routing        pass    no open, short or rule violation among 113,497 nets
parasitics,    pass
electrical,
corners
slack          open    setup +6.6 ps at SS; hold at FF misses by 0.58 ps on
                       ``mc3_flow[7]`` into slice 3 in both modes (2
                       endpoints, 0.88 ps in all), exactly the open items
ir             pass    1.75% on VDD (12.2 mV at ``input12896``), 1.85% on
                       VSS (12.9 mV at ``input12541``), against 2.0% (an
                       estimate)
clocks, sdc,   pass    16, 21, 19 and 3 items
constrained,
exceptions
levels         open    the slice's run says OPEN (its IR), the open item
=============  ======  ============================================================

Excerpts::

    OPEN  slack        40 of 42 items passed, 2668 s
            fail hold/func/FF: -0.00058 ns (at least 0), mc3_flow[7] to u_slice3/mc_flow[7];
            2 of 44067 endpoints miss, by 0.000876 ns in all
    PASS  drc          3 of 3 items passed, 2480 s
            note: the deck ran on 408 of the die's 2040 windows; --seed draws others
    PASS  sdc          21 of 21 items passed, 13644 s
    PASS  ir           2 of 2 items passed, 14360 s
    PASS  routing      6 of 6 items passed, 14919 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail rrp_slice: build/signoff/rrp_slice/report.json says OPEN
    SIGNOFF OPEN rrp_top (not signed off): 27 passed; open: slack, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

Both levels have thus had a complete whole run on the build of b5a36b1,
each ending SIGNOFF OPEN on items of the open list.

Slice, build of e85dc18
-----------------------

Commit e85dc18 changed the ECO stage (run record "Top hold: the input paths
into the slices in the ECO stage"). The slice's ECO stage then reads its
constraints after the extracted wires too, which changed its layout a
little, so the slice had a whole run of its own on that build, in a copy of
the tree (``--record``, 6 jobs, 45 minutes, beside the top's run and a flow
trial). Verdict: SIGNOFF OPEN, 25 checks passed, IR open; the lock check is
not applicable in a copy of the tree, which has no locked limits beside it,
and passed in the main checkout's runs.

=============  ======  ============================================================
check          result  figure or note
=============  ======  ============================================================
size, design,  pass    75,890 cells after synthesis
structure
placement,     pass
grid, macros
crossings,     pass
equiv, rtl
coverage       pass    3 of 3 items
bench          pass    15 of 15 items
gatesim        pass    24 of 24 items
mutants        pass    survivors 10 and 13 as before
slack,         pass    setup +15.8 ps at SS, hold +3.5 ps at FF
corners,
parasitics
electrical     pass    13 of 13 items
routing        pass    6 of 6 items
power          pass    153.2 mW (an estimate)
lvs            pass    7 of 7 items
drc            pass    70 of the die's 350 windows
ir             open    2.03% on VDD, 1.58% on VSS, against 0.4% (an estimate)
clocks, sdc,   pass
constrained,
exceptions
=============  ======  ============================================================

Excerpts::

    OPEN  ir           0 of 2 items passed, 1609 s
            fail drop/VDD: 2.0256 % (at most 0.4), 14.2 mV at _079951_ (78.084, 211.41)
            fail drop/VSS: 1.5803 % (at most 0.4), 11.1 mV at _079951_ (78.084, 211.68)
    PASS  drc          3 of 3 items passed, 1843 s
            note: the deck ran on 70 of the die's 350 windows; --seed draws others
    SIGNOFF OPEN rrp_slice (not signed off): 25 passed; open: ir; not applicable: lock, frozen,
    antenna, rebuilt, levels, goals, faults, record

The drop map of VDD, drawn by the project's IR map script from this run's
voltage files (worst 14.18 mV at ``_079951_``, at the link store's east
halo, then 9.06 mV at ``rebuffer20428`` and the south output row):

.. image:: ../doc/img/ir_slice_e85dc18_VDD.png
   :width: 400

Top, build of e85dc18
---------------------

No whole run of the top was made on this build: a whole top run takes
about four hours, and the one on the build of b5a36b1 was still running
when this build was made.
Its slack check was run alone (``--only slack``, 4 jobs, 29 minutes): 42
of 44 items pass, setup +7.5 ps at SS and hold +2.0 ps at FF, and the two
that fail are the open items for hold, which had nothing under them and
were removed. The project's own checks on this build all pass: floorplan
and scan targets at both levels, scan-shift simulation through all 16
chains of the slice and all 80 of the top, the four-state reset check, the
SLVT share (17.7% of the slice's final cells, 4.6% of the top's, 14.9% in
all) and flat timing in both modes (setup +4.8 ps at SS, hold +6.6 ps at
FF, skew 29.6 ps within a slice, 48.7 ps across at SS and 35.0 ps at FF).
A run of the routed checks (placement, macros, grid, routing, electrical)
on this build was stopped after its placement check passed, to leave the
memory to the whole run.
