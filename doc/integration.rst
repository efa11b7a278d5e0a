Cloverleaf-RRP integration notes
================================

Cloverleaf-RRP is delivered as one hard block, ``rrp_top``, of 591.408 by
334.800 um in ASAP7. It holds four placed copies of the hardened slice
``rrp_slice`` in a row along its south edge and the top logic in a strip
along its north edge, and it is the only level that the chip places. These
notes give what the chip needs to place, connect, power, time and test it.
Ports, registers and behavior are specified in the Cloverleaf-RRP
interface, and the design behind them in the Cloverleaf-RRP plan.

Unless a figure names another build, it comes from the build of commit
6719fb9, both levels through the ECO stage (stage 13), and from the views
written from that build's final databases. The block is not signed off yet.
On this build the flow's own report gives the top a setup slack of -3.8 ps
at SS after its ECO stage, and no sign-off run has been made on it. The
whole sign-off runs quoted below were made on the builds of e85dc18 (slice)
and b5a36b1 (top).

Views
-----

``make views`` writes the hand-off views of each level from its final
database into ``build/top/views/`` and ``build/slice/views/``. The chip
needs the top's. The slice's are inputs of the top's own layout and timing,
and its GDS is merged into the top's.

==============================  =============================================
file                            contents
==============================  =============================================
``rrp_top.gds``                 layout, with the four slices merged in
``rrp_top.lef``                 abstract: pins, M9 supply pins, every layer
                                from M1 to M9 closed over the whole block
``rrp_top_SS.lib``, ``_FF``,    timing view of each corner
``_TT``
``rrp_top.v``                   netlist, ``rrp_slice`` as a cell
``rrp_top_SS.spef``, ``_FF``,   parasitics of the top's own nets
``_TT``
``rrp_top.func.sdc``,           constraints of the functional and scan shift
``rrp_top.shift.sdc``           modes
==============================  =============================================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C for
setup, FF at 0.77 V and 0 C for hold, and TT at 0.7 V and 25 C. Each timing
view is written in a session with only its own corner loaded, so that the FF
view has the FF clock-to-output (``host0_valid`` at the smallest load: 844 ps
at SS, 509 ps at FF). The timing views are written from the functional
constraints without their driving cells, because a driver on ``clk`` would be
counted into every arc. The chip's own drivers then count once, in the
chip's timing. The three memory macros have typical views only, so timing
through them carries a 10% derate and is an estimate.

The constraint files are written as the timer read them on the final
layout. Clocks are propagated, and each port budget is resolved to the
register clock pin at the mean clock arrival that it counts from
(``-reference_pin``). The kit has one set of extraction rules, so the three
SPEF files have the same net totals.

On the build of 6719fb9 the views script wrote all 22 files of both levels
from copies of the two final databases, in one session a corner or mode
with three threads. The top's SS session, which also writes its GDS, took
1 minute 41 seconds and each other session under a minute. The slice's
Liberty views came out identical to those of the flow's own views step, and
the two GDS files equal in size to the flow's ``final.gds``. Nothing was run
on the views themselves. The top's LEF has not been read by another tool,
and no timing of the top through its own Liberty view has been made.

Outline
-------

===============================  ==========================================
item                             size or place (um)
===============================  ==========================================
block                            591.408 x 334.800 (1.77 to 1)
slice c (c = 0 to 3)             138.672 x 245.430, lower left corner at
                                 x = 0.864, 151.200, 301.536 and 451.872,
                                 y = 4.320
channels between slices          11.664, no cells and no signals
south band under the slices      4.320 tall, port buffers of the south pins
top strip                        y = 249.750 to 334.800 (85.05 tall)
===============================  ==========================================

The sizes come from the top's floorplan report. The block routes on M2 to
M7 and carries its supply mesh on M8 and M9, so the chip routes nothing over
it. The LEF closes every layer over the block.

Pins
----

Every signal pin stands on the north, south or west edge, and the east edge
has none. The x ranges below are pin centers.

=====  =====  ========================================  ============  ==========================
edge   pins   interface                                 layer         place (um)
=====  =====  ========================================  ============  ==========================
north  2,152  ``host<p>_*``, all four host ports        M3            x = 218.241 to 373.113
north  2,404  ``wbus<c>_in_*``, 601 a channel           M5            over slice c (below)
south  2,152  ``mc<c>_*``, 538 a channel                M3 and M5     under slice c (below)
south  2,404  ``wbus<c>_out_*``, 601 a channel          M5            under slice c (below)
west   259    AHB, clocks, resets, scan, test, BIST     M4            y = 251.820 to 332.748
=====  =====  ========================================  ============  ==========================

The host ports share one field of 155 um in the middle of the north edge,
interleaved bit by bit (``host0_data[i]`` to ``host3_data[i]`` side by side
at a pitch of 0.072 um), which keeps the crossbar's wiring inside the top
strip. The chip's wiring to the host ports should leave the field northward
and spread out from there.

The pins of a channel stand over and under its own slice. Bit i of the write
bus enters and leaves on the same M5 track (``wbus<c>_in_data[i]`` above
``wbus<c>_out_data[i]``), at a pitch of 0.096 um, valid first.

=======  ======================  ======================  ======================
channel  slice c                 ``mc<c>_*`` (south)     ``wbus<c>_*`` (north
                                                         and south)
=======  ======================  ======================  ======================
0        x = 0.864 to 139.536    x = 20.556 to 117.036   x = 41.388 to 98.988
1        x = 151.200 to 289.872  x = 170.892 to 267.372  x = 191.724 to 249.324
2        x = 301.536 to 440.208  x = 321.228 to 417.708  x = 342.060 to 399.660
3        x = 451.872 to 590.544  x = 471.564 to 568.044  x = 492.396 to 549.996
=======  ======================  ======================  ======================

The write bus crosses each slice in its logic column, between the two stacks
of data macros. On this build every one of its 2,404 bits passes exactly
three flops from entry to exit, and the flops of stage 1, 2 and 3 stand in
the slice's north, middle and south register rows, between x = 40.392 and
100.062 um in slice 0 (the project's write bus checks, ``make wbus-check``).

Supply and bumps
----------------

The block has one supply, VDD and VSS, with no power switches or retention.
Its top layers M8 and M9 are a mesh of straps 1.44 um wide at a pitch of
5 um a net, VDD and VSS alternating. The M9 straps run north to south over
the whole block, and the LEF gives their ends at the north and south edges
as the supply pins. Because the LEF closes M9 over the block, the bumps are
placed on the straps that the GDS shows, at the places below, and not on the
LEF's pins.

The top's grid and its IR analysis assume bumps on a 50 um grid, VDD and
VSS alternating, with 16 um pads. Bump centers stand at x = 25 + 50i um
(i = 0 to 11) and y = 25 + 50j um (j = 0 to 6), VDD where i + j is even
and VSS elsewhere, which gives 42 of each. A pad feeds the three or four M9
straps of its own net under it, every 4 um along each strap. The feed
points are those of the top's sign-off configuration, as the top's power
grid stage writes them.

=====================================  ====================================
figure                                 value
=====================================  ====================================
power at the virus load                729.6 mW (sign-off, build of
                                       b5a36b1), of which 153.2 mW a slice
current at 0.7 V                       about 1.04 A
per VDD bump                           about 17 mW
static IR drop limit, per rail         3% at 1.25 times the virus power,
                                       2.4% at the virus power
share of the top (bumps to cells and   1.4%, measured 1.75% on VDD and
slice pins)                            1.85% on VSS (build of b5a36b1)
share of a slice (its M6 pins to its   1.0%, measured 2.03% on VDD and
cells)                                 1.58% on VSS (build of e85dc18)
=====================================  ====================================

The power and drop figures are estimates, since they rest on the macros'
typical views. Both measured drops are still over their shares. The budget
starts at the bumps, so the drop in the package and the bumps is the
chip's.

Clocks
------

=========  ===============  ============  ======================================
clock      functional       scan shift    reaches
=========  ===============  ============  ======================================
``clk``    1.2 GHz, 833 ps  100 MHz       slices, crossbar, counters, time base
``hclk``   400 MHz, 2.5 ns  100 MHz       AHB slave
=========  ===============  ============  ======================================

The two clocks are asynchronous and need no phase relation. The block has no
generated or divided clocks and builds its own clock trees from its pins.
Its timing takes 25 ps of setup and 8 ps of hold uncertainty on each clock.
Within the block, skew is held to 60 ps in a slice and 120 ps across the
hierarchy.

The block's registers are clocked well after its clock pins, as the flow's
report of stage 13 gives for the top's own registers.

=========  ====================  ====================
clock      SS                    FF
=========  ====================  ====================
``clk``    525.7 to 557.6 ps     322.7 to 346.7 ps
``hclk``   109.8 to 115.9 ps     64.9 to 70.5 ps
=========  ====================  ====================

The port budgets below count from the mean of these arrivals, about 540 ps
at SS and 335 ps at FF on ``clk``. The chip's registers that talk to the
block must be clocked at that time, and any skew between them and it is
the chip's, inside its share of the budget. The Liberty views carry the
insertion delay in their arcs, so timing the chip with them counts it
correctly.

Ports
-----

An input may arrive up to the stated delay after the clock edge, and an
output is valid at least the stated delay before the next edge, both
against the mean clock arrival at the block's registers. The minimum delay
is zero, so the block meets hold with no external delay. The memory
controller, host port, write bus and AHB budgets are the specification's,
and the project sets the scan and BIST ones.

=============================================  =====  =====  ========  ========
interface                                      edge   clock  input     output
=============================================  =====  =====  ========  ========
``mc<c>_*`` memory controller c                south  clk    375 ps    375 ps
``wbus<c>_in_*`` write bus entry               north  clk    415 ps    none
``wbus<c>_out_*`` write bus exit               south  clk    none      415 ps
``host<p>_*`` host port p                      north  clk    330 ps    330 ps
``ahb_*``, ``hresetn`` AHB-Lite slave          west   hclk   1,250 ps  1,250 ps
``scan_in``, ``scan_out``                      west   both   200 ps    200 ps
``mbist_done``, ``mbist_fail``                 west   clk    none      200 ps
``rst_n``, ``mbist_start``                     west   async  833 ps    none
``clk``, ``hclk``, ``scan_en``, ``test_mode``  west   none   none      none
=============================================  =====  =====  ========  ========

In scan shift every port keeps at least 200 ps outside, against the 100 MHz
shift clocks. ``scan_in[79]`` and ``scan_out[79]`` are on hclk, the other
chains on clk.

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 10 fF. The chip must drive each input at least as
strongly and load each output no more, or time the difference itself.

``rst_n`` and ``mbist_start`` are asynchronous and go straight into the
block's synchronizers, with their wires inside the block bounded to one core
period. ``hresetn`` must deassert synchronously to hclk, within the AHB
input budget, since it reaches the AHB slave directly. It may be asserted at
any time, and must then stay low for at least one hclk cycle. ``scan_en`` and
``test_mode`` are static in each mode.

``host<p>_credit`` is registered at the pin, so a host port needs a credit
limit (HOST_CREDITS) of at least 4 to take one completion per cycle. The
reset value of 16 is enough. The host port of a completion is fixed from
PORT_MAP when it enters the crossbar, so completions already inside keep their
port after a PORT_MAP write. With every slice spread over all four host ports
the block releases 652 to 673 completions per 1,000 cycles a slice (666 on
average), and slices 0 and 1 sharing host port 2 release 616 and 734, in
the bench's contend run on the RTL of b13bd2b. It releases one per cycle a
slice when each slice's flows map to a host port of their own.

The AHB slave answers with these wait states, counted in hclk cycles at the
nominal clocks. How they come about is derived in the Cloverleaf-RRP plan
(section Registers).

==============================================  ==============  ==============
access                                          FLOWS = 128     FLOWS = 256
==============================================  ==============  ==============
local register (ID to FILL_RATE)                0               0
unmapped address, read of FILL, write to ID,    0               0
STATUS, ALLOW or COUNT
bucket or counter register of a flow that       0               --
does not exist
COUNT                                           7 to 8          7 to 8
COUNT right behind another core-side access     7 to 9          7 to 9
TOKENS, BURST, RATE, ALLOW read                 7 to 20         7 to 31
TOKENS, BURST, RATE write                       8 to 21         8 to 32
FILL                                            17 to 30        28 to 51
ERROR response                                  1               1
==============================================  ==============  ==============

A bucket read or FILL right behind another core-side access can take one
wait state more, and a COUNT read one clk cycle more for each carry of the
release counters that takes the counter macro's read port first. The figures
take every synchronizer as resolving at its first edge. A late resolution in
silicon can add up to 2 wait states to a core-side access, and up to 4 to one
right behind another.

At FLOWS = 256 the table holds for a REFILL_PERIOD of 134 or more. With a
shorter period an access that follows a FILL can wait for two refill sweeps,
and a bucket read or write then takes up to 45 wait states and a FILL up to
66, one more right behind the FILL. At FLOWS = 240 and below the table holds
at every period.

A write to a shadowed register completes at once, and the core uses the new
settings within the time that the Cloverleaf-RRP interface gives (section
Register map), also while shadowed writes follow one another in every hclk
cycle.

Resets and sequencing
---------------------

``rst_n`` resets the core. It may be asserted at any time and is released
through the block's own two-stage synchronizer on clk, so the chip need not
synchronize it. ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay
low for at least four clk cycles. ``hresetn`` resets the AHB slave, which
takes it as a synchronous reset, and hclk must run while it is low. The two
resets have no required order.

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

Scan and BIST
-------------

The block has 80 scan chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` high. Each chain keeps to one clock. The chains of a slice run
inside it between its own scan pins, which the top connects straight to
its ports.

=================  ==============  ======  ====================================
``scan_in`` bits   chains of       clock   flops a chain
=================  ==============  ======  ====================================
16s+15 to 16s      slice s         clk     899 (even chains), 900 (odd)
78 to 64           top             clk     1,266, and 1,267 on chain 78
79                 top             hclk    403
=================  ==============  ======  ====================================

``scan_out`` is numbered as ``scan_in``. The lengths are those of the chain
descriptions that the layout flow writes for each level
(``scan_chains.txt`` beside the level's databases), which list the flops of
each chain in order from ``scan_in`` to ``scan_out``. The scan flops have
only an inverted output, so a bit is inverted once at each flop it passes,
and the tester takes each chain's parity from its length. ``test_mode`` also
routes ``rst_n`` past its synchronizer, so the tester controls the core reset
directly.

A rising edge of ``mbist_start`` runs March C- on all 56 macros in parallel.
``mbist_start`` is synchronized inside, so it should stay high for at least
three clk cycles, and it should rise 5 clk cycles or more after ``rst_n``
rises, since an earlier rising edge can be ignored. The run takes 1,282 clk
cycles, then the bucket and counter memories are cleared. A start during a run
is ignored. ``mbist_done`` rises when it has finished and stays high until the
next start or ``rst_n``, and ``mbist_fail`` is valid while ``mbist_done`` is
high. Both are also readable in STATUS. The run stops the pacing and loses
queued completions, so it belongs in test or in a quiet period of the memory
controllers.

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

The 256 entries of a slice's reorder buffer are shared by all its flows. A
flow without allowance keeps its completions in the buffer, and once they fill
it ``mc<c>_ready`` stays low for every flow of that slice until the flow gets
allowance (Cloverleaf-RRP interface, section Memory controller input). The
memory controller or the software that paces it must therefore keep each
flow's reads in flight within what its bucket releases.
