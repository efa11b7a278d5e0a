Sign-off's routed checks on a clean clone
=========================================

A clean clone of commit 8f14ff9 was built by ``make`` at four threads, as CI
builds it (FLOWS = 128, slice rows at 64%), and sign-off's routed checks
(placement, macros, grid, routing, slack) were run on both levels. The slice
took 44 minutes through its ECO stage and the top about 4, after the slice's
views (6 minutes). The checks took 14 minutes for the slice and about 20 for
the top.

=================  ==============================  ===============================
check              slice                           top
=================  ==============================  ===============================
placement          pass                            no verdict: check_placement
                                                   stops on an internal range error
macros, grid       pass                            pass
setup at SS        +4.9 ps                         -26.3 ps, 28 endpoints, all top
                                                   inputs into the slices' mc_flow
hold               +5.1 ps                         -7.6 ps at FF, 4 endpoints, the
                                                   same mc_flow inputs
min period         pass                            -2.8 ps at the slices' clk pins
routing            fails: end-of-line and cut      fails: 152 M5 shorts between
                   spacing on M2 to M6 and V3 to   supply straps and top wires at
                   V5 in the logic column          the slices' north edge
=================  ==============================  ===============================

The slice's misses sit where its global route warned (``slice_route_128.rst``),
and the top's where the tree aims at the slices' latest register rather than
their mean (``top_route.rst``). The top's shorts come from the slice's M5
straps running to its die edge, which the layout scripts have since ended at
the slice's core; a top built after that change has not been judged yet. All are listed in ``signoff/pending`` and
show as open once listed. Not run here: bench, mutants, electrical, power,
IR drop, DRC and LVS.
