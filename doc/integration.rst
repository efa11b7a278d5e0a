Cloverleaf-RRP integration notes
================================

Cloverleaf-RRP is delivered as one hard block, ``rrp_top``, of about 600 x 335
um in ASAP7. It holds four placed copies of the hardened slice ``rrp_slice``
and the top logic in a strip along its north edge, and it is the only level
that the chip places. These notes give what the chip needs to place, connect,
power, time and test it. Ports, registers and behaviour are specified in the
Cloverleaf-RRP interface, and the design behind them in the Cloverleaf-RRP
plan. The plan derives the outline for FLOWS = 128 from the slice's cell
area, and it may change by a few microns once the slice is placed at that
size. The bump points in the top's sign-off configuration still belong to the
FLOWS = 144 die of 610.4 x 333.7 um.

Views
-----

The hand-off views are built by ``make views`` from the final databases of
each level.

==========  =========================================  ===============================
view        ``rrp_top``                                ``rrp_slice``
==========  =========================================  ===============================
GDS         merged with the four slices                its own, for the merge
LEF         abstract with pins, M9 supply pins         abstract, M6 supply pins
Liberty     SS, FF and TT                              SS, FF and TT
netlist     Verilog, ``rrp_slice`` as a cell           Verilog
SPEF        per corner                                 per corner
SDC         functional and shift mode                  functional and shift mode
==========  =========================================  ===============================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C for
setup, FF at 0.77 V and 0 C for hold, TT at 0.7 V and 25 C. The three memory
macros have typical views only, so timing through them carries a 10% derate
and their figures are estimates.

At present the target writes the slice's LEF and its Liberty for the three
corners, which the top's own layout uses. The GDS, netlists and SPEF of both
levels and the top's LEF and Liberty join it once both levels route. Until the
block is signed off, the views come from its best routed databases and the
project's README says so.

Clocks
------

=========  ===============  ============  ======================================
clock      functional       scan shift    reaches
=========  ===============  ============  ======================================
``clk``    1.2 GHz, 833 ps  100 MHz       slices, crossbar, counters, time base
``hclk``   400 MHz, 2.5 ns  100 MHz       AHB slave
=========  ===============  ============  ======================================

The two clocks are asynchronous and need no phase relation. The block has no
generated or divided clocks and builds its own clock trees. Its timing assumes
25 ps of setup and 8 ps of hold uncertainty on each clock. Within the block,
skew is held to 60 ps in a slice and 120 ps across the hierarchy.

Resets and sequencing
---------------------

``rst_n`` resets the core. It may be asserted at any time and is released
through the block's own two-stage synchronizer on clk, so the chip need not
synchronize it. ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay
low for at least four clk cycles. ``hresetn`` resets the AHB slave, which
takes it as a synchronous reset. It must deassert synchronously to hclk, as
AHB-Lite requires, within the input budget of the AHB ports, and hclk must run
while it is low. The two resets have no required order.

At power-up the sequence is as follows.

1. Start both clocks and assert both resets.
2. Release ``hresetn`` and ``rst_n``.
3. Wait until STATUS[0] reads 1. After ``rst_n`` ends the slices clear their
   bucket memories in 32 clk cycles and the top its counters in 128, and
   STATUS[0] rises when both are done. ``mc<c>_ready`` rises as soon as slice
   c has cleared its buckets. A core-side access before STATUS[0] reads 1
   gets an ERROR response.
4. Write REFILL_PERIOD, PORT_MAP and HOST_CREDITS, then the bucket settings
   of each flow in use (BURST and RATE, or FILL_BURST, FILL_RATE and FILL),
   and set CTRL.ENABLE last.

A reset of one domain alone needs the following care.

* After ``rst_n`` alone the registers keep their values and are sent to the
  core again, but the buckets are cleared, so no flow is released until its
  bucket settings are written again. Completions queued in the block are
  lost. The host credit counts are cleared too, so the host port receivers
  must be reset or drained together with ``rst_n``. Credits returned later for
  completions sent before the reset are ignored. A completion that the memory
  controller presents at the very edge where the core sees the reset is
  still taken and is lost with the queue.
* A core-side AHB access that is pending when ``rst_n`` is asserted normally
  ends with ERROR. If the core answered it just before the reset was seen on
  the AHB side, it ends OKAY instead. Software that resets the core while
  accessing it should not rely on the response of that one access.
* After ``hresetn`` alone the core keeps pacing with the settings it holds,
  while the registers read their reset values. The first write to CTRL,
  REFILL_PERIOD, PORT_MAP or HOST_CREDITS sends all four to the core, the
  others at their reset values. Software should therefore write all four
  again, CTRL last, and pacing stops from the first of these writes until
  CTRL.ENABLE is set again.
* The write bus has no reset and no clock gate, and passes data through
  either reset. Data sampled at its entry at edge k leaves its exit after
  edge k+2. Its output is unknown for the first three clk cycles after
  power-up.

Ports
-----

The budgets below are the chip's share of each path. An input may arrive up
to the stated delay after the clock edge, and an output is valid at least the
stated delay before the next edge, both measured against the mean clock
arrival at the block's registers. The minimum delay is zero, so
the block meets hold with no external delay. Inputs are assumed driven by a
``BUFx4_ASAP7_75t_R`` and outputs loaded with 10 fF.

=============================================  =====  =====  ========  ========
interface                                      edge   clock  input     output
=============================================  =====  =====  ========  ========
``mc<c>_*`` memory controller c                south  clk    375 ps    375 ps
``wbus<c>_in_*`` write bus entry               north  clk    415 ps    --
``wbus<c>_out_*`` write bus exit               south  clk    --        415 ps
``host<p>_*`` host port p                      north  clk    330 ps    330 ps
``ahb_*``, ``hresetn`` AHB-Lite slave          west   hclk   1,250 ps  1,250 ps
``scan_in``, ``scan_out``                      west   both   200 ps    200 ps
``mbist_done``, ``mbist_fail``                 west   clk    --        200 ps
``rst_n``, ``mbist_start``                     west   async  --        --
``clk``, ``hclk``, ``scan_en``, ``test_mode``  west   --     --        --
=============================================  =====  =====  ========  ========

``rst_n`` and ``mbist_start`` are asynchronous and go straight into the block's
synchronizers. ``scan_en`` and ``test_mode`` are static in each mode.

``host<p>_credit`` is registered at the pin, so a host port needs a credit
limit (HOST_CREDITS) of at least 4 to take one completion per cycle. The
reset value of 16 is enough. The host port of a completion is fixed from
PORT_MAP when it enters the crossbar, so completions already inside keep their
port after a PORT_MAP write. With every slice spread over all four host ports
the block releases about 600 to 650 completions per 1,000 cycles a slice
(619 on average in the bench's contend run), and one per cycle a slice when
each slice's flows map to a host port of their own.

The AHB slave answers with these wait states, counted in hclk cycles.

=====================================  ===========
access                                 wait states
=====================================  ===========
local register (ID to FILL_RATE)       0
COUNT                                  7 to 8
TOKENS, BURST, RATE, ALLOW             7 to 23
ERROR response                         1 (the two-cycle response)
=====================================  ===========

A write to a shadowed register completes at once, and the core uses the new
settings at most 9 clk cycles later.

Pin placement
-------------

The pins of memory controller c and the write bus exit of channel c sit on
the south edge under slice c, whose columns they feed directly. The write bus
entry of channel c sits on the north edge above slice c's logic column. The
four host ports share a field of about 155 um in the middle of the north edge,
on M3 at a pitch of 0.072 um, interleaved bit by bit (``host0_data[i]`` to
``host3_data[i]`` side by side), which keeps the crossbar's wiring inside the
top strip. The chip's wiring to the host ports should leave the field
northward and spread out from there. Everything else is on the west edge,
within the height of the top strip (the northernmost 85 um). The east edge
has no pins.

Power
-----

The block has one supply, VDD and VSS, with no power switches or retention.
Its supply pins are the M9 straps of the top's mesh. Bumps are expected on a
50 um grid over the whole block, VDD and VSS alternating, about 78 in all, each
landing on the M9 straps under its pad.

=============================================  =======================
figure                                         value
=============================================  =======================
virus power at 1.2 GHz (first estimate)        about 380 mW
current at 0.7 V                               about 0.55 A
per VDD bump                                   about 10 mW
static IR drop inside the block, per rail      2.4% at the virus power
=============================================  =======================

The IR budget is the block's limit of 3% at 1.25 times the virus power, split
between the top (2.0% from the bumps) and the slices (0.4% from their M6
pins). It starts at the bumps, so the drop in the package and bumps is the
chip's.

Scan and BIST
-------------

The block has 80 scan chains of at most 2,000 flops, shifted at 100 MHz with
``scan_en`` and ``test_mode`` high. Each chain keeps to one clock.

===================  ============  ======
``scan_in`` bits     chains of     clock
===================  ============  ======
16s+15 to 16s        slice s       clk
78 to 64             top           clk
79                   top           hclk
===================  ============  ======

``scan_out`` is numbered as ``scan_in``. The scan flops have only an inverted
output, so a chain inverts at each flop. The chain description written by the
layout flow lists the flops of each chain in order, which gives the tester
each chain's length and parity. ``test_mode`` also routes ``rst_n`` past its
synchronizer, so the tester controls the core reset directly.

A rising edge of ``mbist_start`` runs March C- on all 56 macros in parallel.
``mbist_start`` is synchronized inside, so it should stay high for at least
three clk cycles. The run takes 1,282 clk cycles, then the bucket and
counter memories are cleared. A start during a run is ignored.
``mbist_done`` rises when it has finished and stays high until the next start, and ``mbist_fail`` is valid while
``mbist_done`` is high. Both are also readable in STATUS. The run stops the
pacing and loses queued completions, so it belongs in test or in a quiet
period of the memory controllers.

Flows
-----

The flow field ``mc<c>_flow[7:0]`` is ``{logical device[3:0], QoS group[3:0]}``.
PORT_MAP assigns each logical device to a host port. The block is built with
FLOWS = 128, so each slice has 128 flows in logical devices 0 to 7 (flows 0x00
to 0x7F). A memory controller must never send a completion with
``mc<c>_flow[7]`` set. The PORT_MAP fields of logical devices 8 to 15 have no
effect. Bucket and counter registers of the flows that do not exist read as
zero and ignore writes, so software should keep its accesses to flows 0x00 to
0x7F.
