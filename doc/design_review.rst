Cloverleaf-RRP design review
============================

The plan went through two review rounds. Each round worked concrete cases
through the plan and recomputed its budgets, and reported only faults that it
could show with a failing case. The plan was then fixed. Faults found later in
the search, by the bench and by unit runs of the search, are kept in the same
form. The tables keep each finding with its severity, the fix or the reason
for none, and the test or run that covers it.

Bench runs are named by their plusarg (``+test=NAME``). Layout runs are named by
the stage whose report decides them, and their results go into the run
records.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The age tree is about three stages deep, so it picks from state that
       is two cycles old. A flow released at cycle t is picked again at t+1
       and t+2 and then rejected. With one completion per flow a slice
       releases once in three or four cycles (250 to 333 per mille), and
       interleaved flows leave out of order.
     - Stage 1 masks the flows that the later stages may still release.
       Stage 3 chooses by age among the tree candidate, two hold registers and
       the new head of the flow released in the previous cycle. The exact
       rule is in the plan, section Search.
     - ``sustained`` (one completion per flow, one backlogged flow, both at
       1,000 per mille), the model's order bound in every run
   * - R2
     - high
     - With all 16 logical devices in QoS group 0, every flow's bucket is in
       bank 0. One release per cycle would need that bank's read and write
       ports in every cycle, and the refill sweep needs 64 more per tick. The
       rate falls to about 500 per mille or the sweep misses its tick, and
       AHB bucket writes starve.
     - Releases no longer touch the banks. A per-flow allowance in flops is
       granted by the refill's read-modify-write and decremented by each
       release. Releases during a flow's refill are forwarded into it. The
       smallest refill period (128 cycles) covers a sweep and the AHB slots.
     - ``sustained`` (all traffic in one QoS group), ``ahb`` (bucket writes
       during traffic, bucket conformance), ``virus`` (period 128)
   * - R3
     - high
     - Two slices whose FIFO heads want the same host port block each
       other, and the loser's completions for an idle port wait as well. A
       4x4 switch with one FIFO per input saturates near 0.66 per input
       under uniform traffic.
     - The crossbar tells each slice which host ports are backed up for it
       (``port_busy``), and the search treats flows toward them as not
       eligible. The FIFO (6 entries) covers the credit round trip. The plan
       states the behaviour under contention.
     - ``sustained`` (one host port per slice, 1,000 per mille), ``contend``
       (rate recorded in the plan)
   * - R4
     - medium
     - Counted at the ports the latency came to 15 cycles, because the input
       register's capture edge was left out of 10 + 4.
     - Input register at edge k, slice output register by k+10, host output
       register within 4 edges more, ``host_valid`` after edge k+14 at the
       latest.
     - ``latency`` (``latency_max_cycles`` at most 14)
   * - R5
     - medium
     - At one release per cycle every read slot of a counter macro is taken
       by an increment. Each AHB counter read then holds the slice's FIFO for
       a cycle that is never recovered (a scan of 256 counters costs about
       2.6% of a 10,000-cycle run).
     - The low 4 bits of each counter are flops and the macro is updated
       only on their carry, so reads use free slots.
     - ``sustained`` (AHB counter reads in the measured window at 1,000 per
       mille), counter totals against the model in every run
   * - R6
     - high
     - Two entries are free, both in bank 1. A second completion is taken
       before the read bank of its write cycle is known, and if bank 1 is
       read then, one completion has no entry and is lost. A ready computed
       from the release decision misses the 375 ps output budget.
     - ``mc_ready`` is a register, high only when at least two entries are
       free outside the bank with the most free entries and more are free
       than completions are pending.
     - ``nearfull``
   * - R7
     - high
     - ``hresetn`` clears the request and its data between the core's
       synchronizer and its capture, so the core takes a cleared or mixed
       PORT_MAP and sends completions to the wrong host port. After ``rst_n``
       alone a stale request replays a write that the master was told had
       failed, and the core's shadows are lost while the registers still
       read back the programmed values.
     - The request and its held data are never cleared asynchronously in a
       transfer. An aborted request is withdrawn, the core ignores a request
       until it has seen it low after its own reset, and all shadowed
       settings are sent again after ``rst_n``.
     - ``rst_core``, ``rst_ahb`` (each in mid-traffic, during a pending access,
       and with an access in the first cycle after the reset ends)
   * - R8
     - medium
     - The master may start a transfer in the cycle after ``hresetn`` rises,
       while a two-flop reset synchronizer still holds the slave in reset.
       The write is lost with an OKAY response.
     - ``hresetn`` goes to the AHB slave directly, since it deasserts
       synchronously to hclk, and is timed at the port like the other AHB
       inputs. Only the core's view of it is synchronized.
     - ``rst_ahb`` (access in the first cycle), the port timing of
       ``hresetn`` in sign-off
   * - R9
     - high
     - At about 10 mW per VDD bump, 2.4 times the current per bump of a grid
       that dropped 1.3 to 2.7% on this kit, the top cannot meet 1.8%, while
       the slice needs only about 0.2% of its 0.6%. The top's power was also
       underestimated (the crossbar trunks alone are near 100 pF).
     - Slice 0.4% and top 2.0% (2.4% at 1.0 times the virus power). Top
       power re-estimated near 60 mW. Dense M8 and M9 mesh, several straps
       and feed points under each bump, dense M7 vias onto the slices' M6
       pins, sized by an IR run on the first top floorplan. The split was
       later changed to slice 1.0% and top 1.4% (IR budget review, L1).
     - early IR run on the first top floorplan, sign-off IR at each level
       with the ``virus`` workload
   * - R10
     - high
     - With the host ports spread along the north edge, four releases (2,148
       wires) cross the middle of a 70 um strip, whose M4 and M6 give 2,552
       tracks (84% before straps and local wiring).
     - Host pins and crossbar moved to the middle of the north edge, strip
       raised to about 85 um, die near 590 x 330 um. Amended by the second
       review, case 6.
     - first top global route (overflow and congestion map)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - The R1 fix still loses slots when the eligible flows share a group.
       Sixteen flows of one logical device, each with one completion, sit in
       one stage-1 group. The group offers its oldest flow in three cycles in
       a row, before its release is visible, and two of every three slots
       are lost.
     - Fixed by the search as built. Stage 1 masks the last release, the
       hold registers and the tree candidate, and a group does not offer
       its previous pick in the cycle after that pick won stage 2. The
       sixteen flows leave in 16 consecutive cycles. The plan, section
       Search, gives the rule and the slot-loss patterns that remain.
     - ``sustained`` (16 flows of one logical device, one completion each,
       no slot lost), ``make select-order``, the model's order bound in
       every run
   * - 2
     - high
     - A flow with 0 tokens, allowance 2, rate 1 and burst 4 releases twice
       while its refill is in flight. The refill grants 3 and takes the two
       releases from the written-back remainder, which clips at zero. The
       flow then holds 3 after releasing 2, two tokens over its bucket.
     - Releases in flight come out of the new allowance first, and out of
       the remainder only for what the grant cannot cover. The flow above
       gets an allowance of 1, three tokens in all.
     - ``ahb`` (bucket conformance of every flow, releases during refills),
       ``virus`` (refill period 128)
   * - 3
     - high
     - The bucket and counter macros hold random data after power-up and a
       BIST background after a BIST run. A flow then paces from random
       tokens, and a counter starts from a random count.
     - After ``rst_n`` ends and after each BIST run, every bucket word and
       counter word is written to zero and every allowance cleared before
       ready rises. Software writes the bucket settings again.
     - ``rst_core`` and ``mbist`` (buckets and counters read zero afterwards),
       the four-state simulation (no unknown control output after reset)
   * - 4
     - high
     - A core-side bucket read is pending when ``hresetn`` is asserted alone.
       The slave forgets it, but the core still answers, and that answer
       completes the next core-side access, which returns the old read's
       data.
     - A request already in the core is kept until the core acknowledges it
       and the handshake ends. The first new core-side access is held with
       ``ahb_hreadyout`` low until then.
     - ``rst_ahb`` (pending bucket read at ``hresetn``, access right after)
   * - 5
     - high
     - The write bus stages took the core reset, so transfers of the link
       layer were dropped while ``rst_n`` was low, although the bus has no
       part in the pacing.
     - The three stages have no reset and keep running through either reset.
     - ``rst_core`` (bus data checked during ``rst_n``), ``virus``
   * - 6
     - high
     - The R10 fix assumed that clustering the host pins keeps the crossing
       to two releases. Every host port needs all four slices' releases, so
       with each port's pins in one block four releases (2,148 wires) can
       still cross the middle of the strip.
     - The four host ports' pins and output registers are interleaved bit
       by bit, so any vertical line is crossed by about 1,074 release wires
       plus control. The strip height is derived from the M4 and M6 tracks
       in the plan, section Top strip height.
     - first top global route (overflow and congestion map)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - 7
     - high
     - With the case 1 mask, one flow with one completion in each of k
       logical devices took 2k - 1 cycles to leave (16 such flows took 31).
       A group whose pick lost stage 2 had that flow masked in the next
       cycle although it had no other flow to offer, so the groups offered
       picks only every other cycle.
     - Fixed. A group offers its previous pick again unless that pick won
       stage 2 in the same cycle, so no flow reaches stage 3 twice and the
       k flows leave in k cycles.
     - ``make select-order`` (drains with one completion in each logical
       device), and ``select-order-bad``, in which groups that never offer
       their previous pick again lose slots
   * - 8
     - medium
     - A group hides its oldest flow in the cycle after it lost stage 2, so
       a younger head of another group can go first. Nearly full drains
       passed older heads by up to 43 cycles at FLOWS = 256, and by 21 to
       28 cycles at FLOWS = 128 in ``nearfull`` (slice 1 alone on host port
       0, mostly hot flows), against the interface's 16.
     - Fixed. A group keeps its previous pick while that pick is still its
       oldest open flow and did not win stage 2 (plan, section Search).
     - ``nearfull``, ``make select-order`` at FLOWS = 128, 144 and 256, and
       ``select-order-bad`` with the search as it was
   * - 9
     - medium
     - Slices 0 and 1 share host port 2, and slice 1 also sends to port 0,
       both at full load. Slice 1 stops releasing toward port 2 while its
       ``port_busy[2]`` is high, so its FIFO fills with port 0 completions
       that still wait behind the port 2 head. The bench records 478 and
       740 per mille for slices 0 and 1. A probe that ignored ``port_busy``
       for port 2 gave 645 and 704, and raised the contended mean from 619
       to 642 per mille, so the rule as built costs rate in both runs.
     - A port is now marked busy for a slice only when that slice's FIFO
       head for it was not taken and another completion for it waits behind
       the head. The two slices release 616 and 734 per mille, and the
       contended mean is 666, on the RTL of b13bd2b (630, 751 and 642 when
       the rule came in, run record "Crossbar port_busy rule").
     - ``contend``: the shared-port phase records the rates, and the
       backed-up-port phase holds the rule itself (no more than 9 slow
       completions leave in a row while free ones are queued, and after the
       first free one at least one free completion leaves for every two slow
       ones). ``sustained`` stays at 1,000 per mille, and ``rst_core``
       drains within its 500 cycles.
   * - 10
     - medium
     - Stage 3 drops its third candidate, which then misses two decisions
       while it comes back through the tree. If the single hold register is
       released in the first of them, the second can release a head two
       age steps younger than the dropped one (22 cycles in a unit run at
       FLOWS = 128, up to 57 in others).
     - A second hold register. A dropped candidate always has two older
       ones parked, so both decisions release a head at least as old. Floors
       cover the parked ones losing their eligibility (plan, section Search,
       Release order).
     - ``make select-order``, and ``select-order-bad`` with a single hold
       register or without a floor

Memory BIST, which no finding touched, is covered by the ``mbist`` run (all 56
macros pass) and the ``mbist_fault`` run (a stuck bit in one macro is
reported).

IR budget review
----------------

After the first full pass the IR split was worked through again against the
routed figures: the slice at 153.2 mW and 2.03% worst drop, the top at
729.6 mW in all and 1.75% on VDD and 1.85% on VSS, and the top's drop at each
slice's node, read at about 7 to 8 mV from its map.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - The first split (slice 0.4%, top 2.0%) does not fit the design. A
       slice at 2.03% on a top node at about 1.15% is 3.2% at the virus
       power and 4.0% at 1.25 times, and 0.4% (2.8 mV) lies below the drop
       of most of the slice's rows.
     - Slice 1.0% and top 1.4%, still 2.4% in sum. The slice's grid is
       designed from its measured current, and the hot spots of both levels
       are cleared by added straps and vias and by spreading clock buffers.
     - sign-off IR at each level with the ``virus`` workload, and the
       stacked IR script of ``make signoff``
   * - L2
     - high
     - The top's figure is set by its own cells (the write bus's input
       buffers along the north edge at 12.2 mV, the counter macros up to
       12.9 mV), which carry no slice drop, so 1.4% asks them for 20 to 24%
       more than the requirement does.
     - Kept. The share binds every point that the top feeds. Those hot spots
       are local to the strip's own M5 and M6 and via stacks, so they are
       worked like the slice's. A share that three well-founded attempts
       miss stays on the open list with its figure.
     - sign-off IR at the top, and the run record of each attempt
   * - L3
     - high
     - The top draws each slice's current at one node tied to all its M6
       pins, so the pins near the bumps carry most of it. The slice's worst
       cell lies about 41 um from the nearest bump of one rail in two of the
       four slices, so the node can read less than those cells see, and a
       sum built on it can pass an overrun.
     - The stacked script carries a margin for this, measured once by a run
       that spreads one slice's current over its area under the top's grid,
       on the rail and slice where the worst cell is far from a bump.
     - the stacked IR script and its measurement run (run record "Stacked IR drop
       of the slice and the top")
   * - L4
     - medium
     - Sign-off measures power at the typical corner (0.7 V), while the
       targets are stated at SS (0.63 V, 100 C). The macros' fixed power
       draws about 11% more current at 0.63 V, so a slice at 2.03% at the
       typical corner reads about 2.1% at SS.
     - The stacked script takes the worse of the typical corner and one IR
       run at SS at each level.
     - the stacked IR script (run record "Stacked IR drop of the slice
       and the top")
   * - L5
     - medium
     - The new shares are far from the measured figures, and no trial shows
       that a denser feed fits the slice's routing.
     - Each grid change is judged at global route before routing, and the
       worst spot (the rows fed from one end at the link store's halo) gets
       its via stacks first.
     - global-route overflow and IR figures in the run record of each grid
       change (run record "Slice grid from its current")
