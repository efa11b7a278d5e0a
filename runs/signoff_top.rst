Whole sign-off run of the top
=============================

The first whole ``signoff run`` of ``rrp_top`` (``--record``, 4 threads)
started at 23:21 on the layout built from commit 84dd098, with the slice's
views and its GDS written again by the mended GDS writer. The top's own
``13_eco`` report of that build reads setup +3.8 ps and hold +9.3 ps at SS
and FF, with no router violation.

=============  ======  ============================================================
check          result  figure or cause
=============  ======  ============================================================
lock, design   pass
bench          pass    16 of 16 items
coverage       pass
mutants        pass    27 of 30, 18 of 20 in control logic
gatesim        pass    24 of 24 items, the BIST fault runs included
size, equiv,   pass    53,200 cells of the top's own logic
rtl
structure      fail    three AHB inputs unread by design, since listed with
                       their reasons (``--only structure`` then passes)
crossings      fail    only on the open item for ``rst_n``, which no longer
                       fails and was removed
placement      fail    only on the open item for its legality, which now passes
                       and was removed
lvs            pass    7 of 7 items
drc            fail    spacing markers on M4 to M6, V4 and V5, all inside the
                       slices, where the slice's router leaves its violations
power          pass    each slice counted with the 154 mW of its own run
slack          fail    minimum period -3.0 ps at each slice's clock pin: the
                       slice's view carries the slice's worst internal path as
                       the flow's extraction reads it (sign-off's reads +4.8 ps)
electrical,    pass
corners,
parasitics
=============  ======  ============================================================

Excerpts::

    PASS  lvs          7 of 7 items passed, 989 s
    FAIL  drc          3 of 8 items passed, 5952 s
            fail rule/M5.S.2: 44 of 'Min. vertical spacing between M5 : 40nm' at (523.36, 105.61) ...
    FAIL  slack        41 of 43 items passed, 2077 s
            fail min_period/func/SS: -0.002963 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss

The ``mc_flow`` setup miss of earlier top runs is gone, and so is the
reset crossing: with the bypass built from an inverter and an AO22, the
functional case analysis cuts the raw reset off. The placement check, which
stopped with a range error before, gives its verdict now that the top keeps
short rows in the channels.

When the repository landed, the run had not yet reported its routing, IR
drop, clocks, constraint and levels checks (its routing check had spent
over two hours on one tile). The ``levels`` check cannot pass until the
slice passes a whole run. An earlier ``power,ir`` run on a copy of the
previous build, with each slice at 154 mW, read 3.66% on VDD against the
top's 2.0%, worst at the write bus's buffers along the north and south
edges; the crossbar was not a hot spot there. That figure rests on the
macros' typical-only views and is an estimate.
