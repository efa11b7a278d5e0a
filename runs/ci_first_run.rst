First CI run in a clean clone
=============================

The whole CI set ran once from a fresh clone of commit 004ac01, with an
empty HOME and two threads a lane (CI gives four), the RTL still at
FLOWS = 256. It took 35 minutes and ended ``13 passed, 5 failed``.

=================  =======  ======  ==============================================
step               verdict  time    note
=================  =======  ======  ==============================================
rtl-slice          pass     92 s    lock, design and the bench's ten runs
rtl-top            pass     98 s    same bench, top configuration
flow-slice         pass     171 s   seven stages to detailed placement
early-slice        pass     691 s   constraints and taps on the placed DEF
flow-top           pass     90 s
early-top          pass     899 s
floorplan-top      pass     13 s    channels 11.66 um, 80 chains, longest 1,403
slvt-slice, -top   FAIL     0 s     no rule for the netlist
equiv-slice, -top  FAIL     1 s     no rule for the netlist
floorplan-slice    FAIL     6 s     utilization 88.1% against 64%
=================  =======  ======  ==============================================

Causes and fixes
----------------

The SLVT and equivalence steps named their netlist with a static pattern
that held ``%`` twice, and make fills in only the first. Each level now
names its own netlist.

The slice's utilization was read over the box of its rows, and after
placement, when repair has added its buffers. The plan's figure is the cells
and taps over the row area at the floorplan, where the rows are the core less
the macros and the keep-outs at their pins. The check now sums the rows
themselves and holds the target on the DEF after the scan swap, and it only
reports the placed figure.

============================  ==========  ==========  =====================
slice utilization             before      after       after, next floorplan
============================  ==========  ==========  =====================
at the floorplan (scan swap)  82.1%       70.1%       63.9%
after detailed placement      88.1%       75.2%       68.3%
============================  ==========  ==========  =====================

With the fix the check still fails this run's slice: its core was sized on
the core less the macros, so the rows, which lose about 2,400 um2 to the pin
keep-outs, started at 70%. The flow now sizes the core on its rows (last
column), which passes.

The placed slice netlist was then proved equal to the RTL by hand, with the
fixed step, in 55 s. The early runs are most of the time. With four threads a
lane they should take about half as long, which keeps CI near 25 minutes;
that is an estimate until CI runs with four.

The placed slice met the clock at the placement estimate (+34 ps, no
negative slack). The placed top missed by 161 ps, almost all of it on the
scan ports in functional mode: the far slice's chains run about 600 um to
the west pins and back, against 200 ps budgets at 833 ps::

  scan_out[50] (output)           required 608.00  actual 768.96  slack -160.96
  u_slice3/scan_in[2] (rrp_slice) required 512.60  actual 649.34  slack -136.74

With ``scan_en`` held low these ports carry nothing that is read, so the
top's functional constraints now leave their setup to shift mode, and keep
their hold. The next functional path, ``u_xbar.gen_port[1].u_port.port_open``
at -94 ps, is real logic.

The placed top also times ``rst_n`` into the slices' ``rst_n`` pins in
functional mode, 26 ps over its 833 ps bound. Synthesis built the reset
bypass ``test_mode ? rst_n_in : release_out`` as a glitch-free OA222 with a
consensus term, so ``rst_n`` keeps an arc to ``core_rst_n`` although
``test_mode`` is held low. This is open.

Not checked: mutants, which the bench now allows, were not in this run.

Step times at four threads
--------------------------

A second clone (commits fef07c2 and, for the mutants, 089f80e) ran the steps
one after another at four threads to time them as CI runs them. The flow
then reached detailed routing at the slice.

==========================  ======  =============================================
step                        time    note
==========================  ======  =============================================
synth-slice, synth-top      17 s
flow-slice                  287 s   eleven stages, through detailed routing
floorplan-slice             11 s
equiv-slice                 40 s    the routed netlist, proved equal to the RTL
equiv-top                   21 s
rtl-top with mutants        1518 s  mutants 2 of 2 items, 1514 s of it
==========================  ======  =============================================

The mutants take about 25 minutes a level, so CI now runs three lanes side
by side: both levels' synthesis and flow in one, and each level's RTL checks
with mutants in the others. The longest lane is then about 25 minutes. The
top's flow stopped at hold repair in this clone (RSZ buffer limit, from a
slice view written before the clock tree), and the early runs failed on the
two lists of open items, so those steps are not timed here.
