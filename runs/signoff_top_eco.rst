Whole sign-off run of the top on the build of 26735b7
=====================================================

The whole ``signoff run`` of ``rrp_top`` (``--record``, 8 jobs) ran on the
build of commit 26735b7, the same build as the slice's whole run (run
record "Whole sign-off run of the slice after the slew ECO"), in the main
checkout with the locked limits beside it. It started at 22:51, once the
slice's run had ended, beside a flow trial and the project's own checks on
four cores. When this record landed it had reported every check but
routing, clocks, sdc, constrained, exceptions and levels, and all of those
passed but slack, which fails, so its verdict will be SIGNOFF FAIL.

=============  ======  ============================================================
check          result  figure or note
=============  ======  ============================================================
lock           pass    2 of 2 items
size, design,  pass    53,200 cells after synthesis
structure
bench          pass    16 of 16 items
equiv, rtl     pass
coverage       pass
crossings      pass    9 of 9 items
gatesim        pass    24 of 24 items, the BIST fault runs included
mutants        pass    29 of 30, 19 of 20 in control logic
placement,     pass
grid, macros
lvs            pass    7 of 7 items; the slices traced to their pins
power          pass    each slice counts with the 153.2 mW of its own run
                       (an estimate)
parasitics,    pass
electrical,
corners
slack          fail    setup passes at SS; hold at FF misses by 0.58 ps on
                       two input paths into slice 3; the open item for
                       setup had nothing under it
ir             pass    1.75% on VDD, 1.85% on VSS, against 2.0% (an estimate)
drc            pass    408 of the die's 2,040 windows
routing,       not     still running when this record landed
clocks, sdc,   yet
constrained,
exceptions
=============  ======  ============================================================

Excerpts::

    FAIL  slack        40 of 43 items passed, 2983 s
            fail hold/func/FF: -0.00058 ns (at least 0), mc3_flow[7] to u_slice3/mc_flow[7]; 2 of 44067 endpoints miss, by 0.000876 ns in all
            fail hold/shift/FF: -0.00058 ns (at least 0), mc3_flow[7] to u_slice3/mc_flow[7]; 2 of 44062 endpoints miss, by 0.000876 ns in all
            fail pending/setup/func/SS: nothing fails under the pending row rrp_top:slack:setup/func/SS: remove the row
    PASS  ir           2 of 2 items passed, 3249 s
            note: static, with ideal supplies: VDD at the 504 points of power.sources; VSS at the 672 points of power.sources
    PASS  drc          3 of 3 items passed, 3842 s
            note: the deck ran on 408 of the die's 2040 windows; --seed draws others

The flow's ECO stage had read this build's top at -11.6 ps of setup and
+7.6 ps of hold. Sign-off read its worst setup, +6.6 ps at SS, on the very
path that the flow read at -11.6 ps, ``mc0_data[49]`` into slice 0, and its
hold misses on ``mc3_flow[7]`` (-0.58 ps) and ``mc3_flow[1]`` (-0.30 ps)
into slice 3, where the flow read at least +7.6 ps. Its
hold report puts the input budgets' reference at a register of the
crossbar, ``u_xbar.gen_queue[1].u_fifo.gen_slot[4].bundle[85]``, clocked at
301 ps at FF. The flow's constraints pick the register at the clock's mean
arrival when they are read, which in the ECO stage is before the extracted
wires are loaded, so the flow and sign-off count the port budgets from
registers a few picoseconds apart. That is the likeliest cause of the
swings between the two on the port paths into the slices: -0.8 against
+4.5 ps of setup on the build of 2860a67, a pass against -11.6 ps here, and
-0.58 against +7.6 ps of hold. The failing path has two buffers, and setup
repair in the ECO stage had moved one of them, ``hold22472``, from RVT to
LVT.

The open items now carry the hold miss in both modes and no longer the
setup row. The ``levels`` check stays open while the slice's run is not a
pass.
