Static drop: the hot rails of both levels
=========================================

The build of 2d2ebb1 failed the static drop at both levels: the slice's
whole run read 1.07% on VSS (7.48 mV at ``clkbuf_leaf_169_clk``, x 84.9 um,
y 237.6 um) against 1.0%, with VDD at 0.84%, and the top's IR check run alone
with the slices at 0 W read 1.74% on VDD and 1.77% on VSS against 1.4%. This
record gives what was read in the layouts and in trial solves, the changes
that followed, and the runs on the new builds.

Trial solves
------------

A trial solve is sign-off's own IR script for one supply, taken from the
``ir/`` folder of a whole run, with the database read replaced by the kit's
technology, cell and macro LEFs (and the slice's abstract at the top) and the
level's DEF, and the current-density output left out. It keeps that run's
instance powers, layer resistances and feed points. Run on the DEF of the
layout that sign-off read, it gave the same figures at the slice (1.07% and
0.84%). At the top, where sign-off's run had the slices at 0 W, the trial
with each slice at 153 mW read 1.75% on VDD, and the same script on
sign-off's own exported database read 1.80%; so trial figures at the top are
taken as about 0.05 points under sign-off's. An instance whose name is not
in the run's power list draws nothing in a trial, so a trial is only as good
as the match between the layouts' names: this mattered once (below).

Slice
-----

The layout of 2d2ebb1 showed why the rail at y 237.6 um was the worst: the
tree builder had legalized the leaf buffers of the fenced registers into the
first row outside each fence, 54 of them in the row under the north fences
(which begin at y 237.89 um), 51 over the south fences and 23 over the middle
one. Along x 75 to 95 um, the two rows on the VSS rail at y 237.6 um drew
145.6 and 208.6 uW (104 uW of it leaf buffers), against 150 to 190 uW on the
other rails of the driver band.

``deal_fence_clock_buffers`` now deals those clock buffers over the rows of
a band beside each fence, after the tree and again after the repair behind
it. Four layouts led to its settings, the last being the design; trial
figures are VSS and VDD.

* Buffers dealt over 2.7 um next to the fence, and the first stage's driver
  band widened from 4 to 8 um (build of 95e5068): see the whole run below.
* The same deal with the driver band at 4 um: 0.96% and 1.04%. The clock
  buffers now loaded the drivers' rows.
* Buffers dealt over a 2.7 um band 4 um off the fence, past the drivers'
  band: 1.00% and 0.77%. Over the link store the band fell on the macro,
  and the legalizer moved those buffers into the first row past it, with
  the clock's trunk buffers: 240 uW along 16 um.
* As the last, a buffer whose place in the band would fall on a macro or
  its halo staying where it was (build of 93c219c): 0.78% and 0.77%, and
  0.79% and 0.77% with each of the 2,208 cells whose names the run's power
  list lacks (repair's and the ECO's buffers) given the mean power of its
  master. Its ECO stage reads setup +36.7 ps at SS and hold +7.3 ps at FF.

On the build of 95e5068, the trial, with the powers of the 2d2ebb1 run,
read 0.75% on VSS and 0.77% on VDD. Sign-off's whole run on that build was
stopped once its IR check had failed (21 checks passing by then, routing,
slack, LVS and DRC among them, and gate runs open on the listed miss of
``rst_core``):

::

    FAIL  ir           1 of 2 items passed, 1623 s
            fail drop/VDD: 1.1453 % (at most 1), 8.02 mV at rebuffer14219 (63.45, 238.41)

VSS read 0.86%. With the drivers up to 8 um from their flops, repair had put
a ``BUFx2`` between each flop and its driver, and legalization had lined 66
of them up in the north fence's first row, 333 uW over 20 um. Their names
were new, so the trial had given them no power. The band went back to 4 um.

Top
---

Trial solves with one layer's resistance set near zero (0.001 ohm a square)
read, against 1.80% with the slices at 153 mW: M6 0.74%, M7 0.95%, M8 0.75%,
M9 0.83%; with M6 and M7 at half their resistance, 1.66%, 1.67% and 1.55%
for both. So the drop was mostly lateral, over the mesh from the bumps, and
no one layer held it. Its hot spots were three:

* the counter macros at the die's corners (12.6 mV at ``u_counters3``,
  east edge): each draws 8 mW at the virus load and stood 45 um from the
  nearest bump of one supply;
* the port buffers along the south edge (11.0 mV) and the north edge
  (10.6 mV): placed near their pins, they packed the rows nearest each edge
  at about 1.6 mW a row along the die's 595 um, with the rest of each band
  nearly empty.

Trials, each a layout of the top on the new slice, with its own flow run:

======  ============================================  ===========  ========  ===============
trial   change                                        VDD / VSS    router    SS setup / FF
                                                                             hold after ECO
======  ============================================  ===========  ========  ===============
1       M7 straps at 2.7 um; port buffers dealt over  1.31% /      622       not read
        16 rows north and the 10 rows south;          1.26%        left
        counters between two bump rows, on a bump
        column
2       as 1, the counters moved by whole M5          1.33% /      0         +3.4 / +3.2 ps
        pitches from their old place                  1.28%
3       as 2, M6 straps at 2.7 um in the strip, 24    1.08% /      0         -2.9 / +3.5 ps
        rows north                                    1.07%
4       as 2, 24 rows north                           1.24% /      0         +4.5 / +3.6 ps
                                                      1.25%
======  ============================================  ===========  ========  ===============

Trial 1's router violations sat at the pin edges of two counter macros,
whose new places put the M5 straps over those edges at another phase; moved
by whole strap pitches (trial 2) they routed clean. Trial 3's setup miss was
on ``u_slice3/mc_valid``, an input path through the south band, where the
denser M6 left fewer tracks; M6 stays at 5.4 um. Trial 4 is the design: M7
at 2.7 um, port buffers over 24 rows at the north edge and 10 at the south,
and the counter macros between bump rows. Its hot spots are the north edge's
input buffers (about 8.7 mV). These trial figures rest on the macros'
typical-only views and are estimates.

Whole runs on the build of 1146963
----------------------------------

Commit 1146963 gave the top's ECO stage a setup margin of its own (12 ps):
flat timing on the layout before it missed setup by 0.4 ps on the paths
from slice 1's write bus stage 3 to ``wbus1_out_data``, which the stage had
read at +6.4 ps over the slice's timing view. The top's ECO stage and views
were run again with the commands of ``make views``; the slice's layout and
the top's stages before the ECO are those of 93c219c, whose scripts differ
only in that margin. The ECO stage then read setup +10.4 ps at SS and hold
+4.0 ps at FF, with no router violation, and flat timing passed (setup
+10.6 ps, hold +1.1 ps on ``mc0_valid`` into slice 0).

The slice's whole run (``--record``, 8 jobs, 38 minutes):

::

    PASS  ir           2 of 2 items passed, 1703 s
    SIGNOFF OPEN rrp_slice (not signed off): 26 passed; open: gatesim, goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

VDD reads 0.77% and VSS 0.80% against 1.0%, as the trial had given. The
worst nodes are now the bucket banks (5.39 mV) and, on VSS, the clock's
root buffer at the north end of the link store (5.58 mV). Setup is +36.7 ps
at SS and hold +7.3 ps at FF; power 153.6 mW.

The top's whole run (``--record``, 12 jobs) started once the slice's had
ended. Its IR check solved VDD first:

::

    Percentage drop  : 1.27 %
    8.92 mV  (361.45, 333.45) output14980

against 1.4% (1.74% with the slices at 0 W on the build of 2d2ebb1; here
each slice draws its run's 153.6 mW, and the total is 736 mW). The worst
nodes are the port buffers along the north edge near the host pins. Sign-off's IR and macro checks, run
alone on the same build while the whole run waited behind its constraint
audit (``--only ir,macros``, 2 jobs, 27 minutes), pass:

::

    PASS  macros       11 of 11 items passed, 1103 s
    PASS  ir           2 of 2 items passed, 1637 s
    VDD 1.27 %, VSS 1.30 %: 9.10 mV at input12516 (231.82, 332.64)

The trial solve of VSS on this layout had read 1.26%, 0.04 points under
sign-off's, as the calibration above expected. Slack passes 42 of 42 items
(setup +9.7 ps at SS, hold +4.0 ps at FF on ``mc0_valid`` into slice 0),
and DRC, LVS, power and grid pass; the remaining checks are in the README's
status.
