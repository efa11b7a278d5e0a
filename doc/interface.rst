Cloverleaf-RRP interface
========================

Cloverleaf-RRP paces the read completions of a CXL Type-3 memory expander. It
takes one 64-byte completion per cycle from each of four memory controllers,
queues it behind the older completions of its flow, and releases it toward one
of four host ports when the flow's token bucket allows. This document gives
everything that can be seen at the ports and through the registers, in enough
detail to verify the design from it.

The design has two levels. ``rrp_slice`` serves one memory channel and is
placed four times as ``u_slice0`` to ``u_slice3``, slice c serving channel c.
``rrp_top`` holds the slices, the crossbar to the host ports, the AHB-Lite
registers, the refill time base and the per-flow counters.

Parameters
----------

=============  =======  ==================================================
name           value    meaning
=============  =======  ==================================================
FLOWS          128      flows per slice (logical devices 0 to 7), a multiple of 16 from
                        128 to 256, set by the cell estimate of a slice
ALLOW_BITS     12       width of a flow's release allowance
XBAR_DEPTH     6        entries of a slice's input FIFO in the crossbar
SLICE_CHAINS   16       scan chains of one slice
TOP_CHAINS     16       scan chains of the top's own logic (15 on clk, 1 on hclk)
=============  =======  ==================================================

FLOWS is set for the top and its slices together, by the macro ``RRP_FLOWS``,
since the slice is hardened once and takes no parameter from the top. A top
given another FLOWS than its slices does not build.

A flow is named by the 8-bit field ``{logical device[3:0], QoS group[3:0]}``.
With FLOWS below 256 only logical devices 0 to FLOWS/16-1 exist, and a memory
controller must never send a completion of another flow. Bucket and counter
registers of a flow that doesn't exist read as zero and ignore writes, with
OKAY and no wait state. They are still core-side registers, so an access to
one gets ERROR while the core is in reset.

Clocks and resets
-----------------

=========  =====================================================================
signal     description
=========  =====================================================================
clk        core clock, 1.2 GHz (833 ps); 100 MHz in scan shift
hclk       AHB clock, 400 MHz, asynchronous to clk; 100 MHz in scan shift
rst_n      core reset, active low, asserted asynchronously, released through a
           two-stage synchronizer on clk
hresetn    AHB reset, active low, asserted at any time, deasserted synchronously
           to hclk; it reaches the AHB slave directly
=========  =====================================================================

rst_n must stay low for at least four clk cycles with the clock running,
hresetn for at least one hclk cycle, and ``mbist_start`` must stay high for at
least three clk cycles.

Top ports
---------

All ports of one interface are sampled or driven on the rising edge of its clock.
``<c>`` and ``<p>`` run from 0 to 3.

==========================  =====  =====  ===================================================
port                        dir    width  description
==========================  =====  =====  ===================================================
clk, rst_n                  in     1      core clock and reset
hclk, hresetn               in     1      AHB clock and reset
scan_en                     in     1      scan shift enable, also the clock gates' test enable
test_mode                   in     1      scan test; bypasses the reset synchronizers
scan_in                     in     80     chain inputs: [16s+15:16s] slice s, [78:64] top on
                                          clk, [79] top on hclk
scan_out                    out    80     chain outputs, numbered as scan_in
mbist_start                 in     1      a rising edge starts memory BIST (asynchronous, synchronized to clk)
mbist_done                  out    1      high once a BIST run has finished, until the next start or rst_n
mbist_fail                  out    1      result of the last BIST run, valid while mbist_done is high
mc<c>_valid                 in     1      completion from memory controller c
mc<c>_data                  in     512    completion data
mc<c>_tag                   in     16     CXL tag
mc<c>_flow                  in     8      flow
mc<c>_ready                 out    1      registered; a completion is taken on an edge where valid and ready are high
wbus<c>_in_valid            in     1      write bus entry (north)
wbus<c>_in_data             in     600    write bus entry data
wbus<c>_out_valid           out    1      write bus exit (south), exactly three clk edges later
wbus<c>_out_data            out    600    write bus exit data
host<p>_valid               out    1      a completion is on host port p in this cycle
host<p>_data                out    512
host<p>_tag                 out    16
host<p>_flow                out    8
host<p>_credit              in     1      one credit returned in each cycle where it is high
ahb_hsel .. ahb_hresp       --     --     AHB-Lite slave, see below
==========================  =====  =====  ===================================================

The AHB-Lite slave has ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` (in),
``ahb_hreadyout``, ``ahb_hrdata[31:0]`` and ``ahb_hresp`` (out), all on hclk.

Memory controller input
-----------------------

``mcN_ready`` is a register output. A completion is taken on each rising edge of
clk where both ``mcN_valid`` and ``mcN_ready`` are high. ``mcN_valid`` may fall
again before its completion is taken, and an edge with either low takes
nothing. Ready is low while the core is in reset, during memory BIST and while
the buckets are being cleared after either. Ready is high whenever at least
two reorder-buffer entries are free outside the bank with the most free
entries, and more entries are free than completions are taken but not yet
written. (The rule keeps one entry
outside whichever bank the release side reads in the write cycle.) With a
buffer no more than 190 entries full, ready stays high, because at least two
of 66 free entries then lie outside any one bank of 64.

The 256 entries are shared by all flows of the slice, and no flow has a share
of its own. Completions of a flow without allowance stay in the buffer, and
once they fill it ``mcN_ready`` stays low for every flow of the slice until
that flow gets allowance and its completions leave. For example, when 300 completions of a
flow with BURST, RATE and TOKENS at 0 are followed by 20 of a flow with a full
bucket, none of the 20 is taken until the first flow gets tokens. The system
must keep the completions that each flow has in flight within what its bucket
releases, for example by holding back the reads of a flow whose bucket is
empty.

Host port output
----------------

Each host port carries at most one completion per cycle. A host port starts
with the credit limit of register HOST_CREDITS and a count of zero outstanding
completions. Each cycle with ``host<p>_valid`` high adds one to the count, and
each cycle with ``host<p>_credit`` high takes one away. ``host<p>_valid`` is
only raised while the count is below the limit. The count is cleared by rst_n.
Credits returned beyond the count are ignored. A receiver must return a
credit no earlier than the cycle after the ``host<p>_valid`` cycle of the
completion it frees, because a credit in that same cycle is checked against
the count without that completion.

A completion goes to the host port that PORT_MAP assigns to its logical
device. Completions of one flow leave in the order in which they were taken.

Latency
-------

Latency is counted in rising edges of clk at the ports. A completion taken at
edge k (``mcN_valid`` and ``mcN_ready`` high) is on ``host<p>_valid`` after edge
k+14 at the latest, given a flow with allowance, PORT_MAP's port idle with
credits, and no other eligible flow in its slice. The slice's output register
loads by edge k+10, and the host output register at most 4 edges after that.

Write bus
---------

The write bus has no flow control. ``wbus<c>_in_valid`` and ``wbus<c>_in_data``
sampled at edge k appear on ``wbus<c>_out_*`` after edge k+2, in every cycle,
whatever the state of either reset. The stages have no reset. After power-up the
valid output is unknown until three clk edges have passed.

Slice ports
-----------

``rrp_slice`` has these ports. The top connects ``mc*`` and ``wbus*`` of
channel c to slice c. All are on clk.

=========================  ======  =====  ===================================================
port                       dir     width  description
=========================  ======  =====  ===================================================
clk, rst_n                 in      1      rst_n here is the synchronized core reset
scan_en, test_mode         in      1
scan_in, scan_out          in/out  16     chains (tied low in RTL, stitched by the flow)
mbist_start                in      1      one-cycle start pulse from the top's BIST control
mbist_done, mbist_fail     out     1      as at the top, for this slice's 13 macros
mc_valid .. mc_ready       --      --     as mc<c>_* at the top
wbus_in_valid .. out_data  --      --     as wbus<c>_* at the top
rel_valid                  out     1      a release to the top in this cycle (output register)
rel_data                   out     512
rel_tag                    out     16
rel_flow                   out     8
rel_credit                 in      1      one crossbar FIFO entry freed; the slice starts with XBAR_DEPTH
cfg_enable                 in      1      core shadow of CTRL.ENABLE
cfg_port_map               in      32     core shadow of PORT_MAP
port_busy                  in      4      host ports backed up for this slice; flows toward them are not eligible
refill_tick                in      1      one-cycle pulse starting a refill sweep
bkt_req                    in      1      bucket access request, held until bkt_ack
bkt_op                     in      2      0 read, 1 write, 2 fill all flows
bkt_flow                   in      8      flow of a read or write
bkt_field                  in      2      0 TOKENS, 1 BURST, 2 RATE, 3 ALLOW (read only)
bkt_wdata                  in      64     write: value in [21:0] (RATE [19:0]); fill: burst [21:0], rate [51:32]
bkt_ack                    out     1      one-cycle pulse ending the request
bkt_rdata                  out     32     read value, valid with bkt_ack
slice_ready                out     1      high once the slice has left reset and cleared its buckets
=========================  ======  =====  ===================================================

``bkt_req`` must stay high, with the other ``bkt_*`` inputs held, until the cycle of
``bkt_ack``, and go low for at least one cycle after it.

Token buckets
-------------

A token is one 64-byte completion. Each flow has a bucket word (TOKENS 22 bits,
BURST 22 bits, RATE 20 bits) and a release allowance of ALLOW_BITS bits in
flops. A flow is eligible when it has a queued completion, its allowance is
non-zero, CTRL.ENABLE is set, and the host port that PORT_MAP assigns to it is not
in ``port_busy``. Each release takes one from the allowance.

On each refill tick every flow is refilled once. With T the stored tokens, A the
unused allowance when the refill reads it, R the rate and B the burst:

* S = min(T + A + R, B), G = min(S, 2^ALLOW_BITS - 1), and T becomes S - G.
* The new allowance is G - r, where r counts the flow's releases between the
  refill's read of A and the cycle that loads the new allowance, that cycle
  included, and not below 0. (G < r can only happen when S is below the
  allowance limit, and T is then already 0.)

So a flow never releases more than its tokens: over any stretch of time its
releases are at most the tokens and allowance it had at the start, plus R for
each tick, capped by B at each tick.

After rst_n ends, and after each BIST run, the slice writes zero to every bucket
word and clears every allowance before ``mc_ready`` rises and before it answers a
bucket access. Software must then write BURST and RATE (and TOKENS, if wanted)
of each flow it uses, or use the fill command.

An AHB access to a bucket waits for the slots between refill sweeps. A write
of one field is a read-modify-write of the word, and accesses and refills of
one flow take effect in the order in which they enter the pipeline: an access
that is waiting when a tick comes is done after that sweep.

Release order
-------------

Within a flow, completions leave in the order in which they were taken. Across
flows the slice searches for the eligible flow whose queued head is oldest.
The search is pipelined, so its exact rule is stated in the plan's section
Search. What the reference model checks is this bound, which holds at every
FLOWS from 128 to 256: when a completion of flow f is released, no other flow
of the slice had, in each of the four cycles before, an eligible head that was
taken more than 16 cycles before f's head. A head taken more than 2,000
cycles before counts as taken 2,000 cycles before, so a young head may not
pass it, while two such heads may leave in either order.

The bound counts cycles as follows. A completion taken at edge k (valid and
ready high at ``mc``) is queued, and its flow can be eligible, from edge k+1.
It is released by the decision of the search's last stage, in the cycle that
ends four edges before its host port's output register takes it when the port
takes it at once. The bound also holds while other flows lose their
eligibility, through a change of CTRL.ENABLE or ``port_busy`` or a refill that
cuts an allowance.

While any flow is eligible, a slice with a crossbar credit releases one
completion in every cycle, except in the slot-loss patterns that the plan's
section Search lists: three or fewer eligible flows, the cycles after one
without a crossbar credit, and a candidate that loses its eligibility in the
last stage. The first applies to a decision when three or fewer flows were
eligible in any of the six cycles up to it, a flow counting as eligible until
the cycle after the decision that releases its last completion.

Crossbar and contention
-----------------------

Each slice's releases enter its crossbar FIFO. Each host port takes, in
round-robin order of the slices, one FIFO head a cycle among those that map to
it, while it has a credit. A FIFO head that waits for its port holds up the
rest of that FIFO. ``port_busy[p]`` of slice s is a register output. It is
high in the cycle after an edge at which slice s's FIFO head was for port p
and was not taken, and after which a slot behind that head holds another
completion for port p (one that enters a slot at that edge counts). It is low
in every other cycle, so completions queued behind a head that moves, or
behind a head for another port, mark no port. PORT_MAP is applied when a
completion enters the crossbar, so a write to it doesn't move completions
already queued. A credit limit below 4 leaves a port below one completion per
cycle, because ``host<p>_credit`` is registered at the pin.

Register map
------------

All registers are 32 bits wide and word aligned. Only word accesses
(``ahb_hsize`` = 2) are supported. A transfer of another size, and any access to
a core-side register (marked *core*) while the core is in reset, gets an ERROR
response and has no effect. Unmapped addresses read as zero and ignore writes.

======================  =============  ======  ===========  ============================================
address                 name           access  reset        fields
======================  =============  ======  ===========  ============================================
0x0000                  ID             RO      0x52525001   constant
0x0004                  CTRL           RW      0x0          [0] ENABLE (shadowed)
0x0008                  REFILL_PERIOD  RW      0x400        [11:0] cycles of clk between ticks; a value
                                                            below 128 is stored as 128 (shadowed)
0x000C                  PORT_MAP       RW      0xE4E4E4E4   [2l+1:2l] host port of logical device l
                                                            (shadowed)
0x0010                  HOST_CREDITS   RW      0x10101010   [8p+7:8p] credit limit of host port p
                                                            (shadowed)
0x0014                  STATUS         RO      --           [0] core out of reset and ready, [1] mbist_done,
                                                            [2] mbist_fail
0x0018                  FILL_BURST     RW      0x0          [21:0] burst and tokens for the fill command
0x001C                  FILL_RATE      RW      0x0          [19:0] rate for the fill command
0x0020                  FILL           WO      --           writing any value fills every flow of every
                                                            slice with FILL_BURST and FILL_RATE (core)
0x4000 + s*0x1000       TOKENS         RW      0x0          [21:0] stored tokens of flow f in slice s (core)
+ f*0x10
+0x4                    BURST          RW      0x0          [21:0] (core)
+0x8                    RATE           RW      0x0          [19:0] (core)
+0xC                    ALLOW          RO      0x0          [ALLOW_BITS-1:0] current allowance (core)
0x8000 + s*0x400        COUNT          RO      0x0          [31:0] completions of flow f released by
+ f*4                                                       slice s, wrapping (core)
======================  =============  ======  ===========  ============================================

The shadowed settings are copied to the core by a request and acknowledge
handshake after each write, and again after each end of rst_n. A write to a
shadowed register completes on the AHB side at once. The core uses the new
value within 25 clk cycles of the hclk edge that ends the write's data phase,
also when other shadowed writes follow it in every cycle. A core-side access
holds ``ahb_hreadyout`` low until the core has answered.

A new REFILL_PERIOD applies to the interval under way. The next tick comes
when the cycles since the last tick reach the new period, or at once (two clk
edges after the core takes the value) if they already have.

FILL leaves the allowances as they are, so they change at the next refill. A
read of FILL returns 0, and writes to ID, STATUS, ALLOW and COUNT are ignored.
These accesses get OKAY with no wait state, except that those to the
core-side registers (FILL, ALLOW and COUNT) get ERROR while the core is in
reset.

Resets alone
------------

rst_n alone (hresetn high): the core logic is reset and its buckets, allowances,
queues and counters are cleared. ``mcN_ready`` and ``host<p>_valid`` are low from the
edge where rst_n is sampled low until the slice has cleared its buckets. Queued
completions are lost. The AHB registers keep their values. The core holds the
reset values of the register map, so it releases nothing, until STATUS[0]
rises. The shadowed settings are then sent again, and the core uses them
within 20 clk cycles of that rise. A core-side access pending when rst_n is
asserted ends with an ERROR response (or OKAY, if the core had answered it
before the reset reached the core). A core-side access whose address phase
comes more than about 2 clk and 3 hclk cycles after rst_n falls gets ERROR,
and so does every one after it until STATUS[0] reads 1. The reset
synchronizer asserts at once, the 2 clk cycles pass in the top's reset
register and the core's ready register, and the 3 hclk cycles in the
two-stage status synchronizer, one of them for metastability. The write bus
keeps running.

hresetn alone (rst_n high): the AHB registers return to their reset values, but
the core keeps pacing with the settings it holds. A core-side access that
hresetn cuts short is done in the core with the data that the master drove, or
not at all. One that has reached the core finishes there, and the first
core-side access after hresetn ends is held until it has. A set of shadowed
settings written as hresetn is asserted either reaches the core whole or not
at all. Shadowed registers read their reset values until written again, and a
write sends the whole set of shadowed settings to the core.

Memory BIST
-----------

A rising edge of ``mbist_start`` runs a March C- test on all 56 macros in
parallel. The run stops the pacing: ready is low and queued completions are
lost. When it ends, ``mbist_done`` rises and ``mbist_fail`` tells whether any
macro read a wrong value. The buckets and counters are then cleared as after
a reset. A start during a run is ignored. A rising edge is taken from 5 clk
cycles after rst_n rises. An earlier one can be ignored, and so is a start
held high through rst_n.

A run keeps the shadowed settings and the host credit counts. The time base
is held while the run lasts and starts a new refill period when it ends.
