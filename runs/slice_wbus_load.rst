Slice IR: the write bus's stage drivers and the link store
==========================================================

Start: the build of aebbc30 (and its rebuild on 28b4be3, same figures).
Sign-off's IR check (``--only ir``) read 1.3496% on VDD (9.45 mV at
``_082847_``, 68.69, 118.53) and 1.2223% on VSS (8.56 mV at ``_078304_``,
67.72, 118.80), against 1.0%.

Diagnosis. The drop map along the column showed one rail, y = 118.53, at 4
to 9.4 mV across x 42 to 96, with the rails above and below at 2 to 4 mV.
The cells on the two rows of that rail were 83 INVx4 and more of their kind:
each is the one cell that a middle-stage flop of the write bus drives, from
its QN to the south stage 110 um away (``_091551_``: ``u_wbus.stage2_data[295]``
to ``u_wbus.stage3_data[295]``). The 600 of them toggle in every cycle of the
virus load, and legalization had lined them up on the first rail south of the
stage's 7 um region. The via stacks on that rail were the same as on every
other, so the load, not the grid, set the drop.

Trials. Each solve is sign-off's own IR script on a global-routed DEF of the
trial, with the instance powers of the run above (cells that the trial adds
or renames, such as port buffers, get none, so these are estimates):

==============================================================  ===========  ==================
layout                                                          worst VDD    detailed route
==============================================================  ===========  ==================
aebbc30, no change                                              9.45 mV      0 violations
stage drivers padded 3 sites                                    8.14 mV      0 violations
drivers of stages 1 and 2 in their stage's 7 um rows            8.00 mV      not run
  (north drivers lined up on the north region's south rail)
middle drivers in the 7 um middle rows, port buffers of the     6.19 mV      1,401 violations
  bus in their stage's rows, padding 3
the same with 10.5 um of middle rows                            6.94 mV      0 violations
  (link store node; the write bus at 4.6 mV)
the same with the link store kept against the strap pairs       5.39 mV      0 violations
  (bucket banks; the write bus at 4.7 mV), on 2d913ba
==============================================================  ===========  ==================

The 7 um middle rows with the drivers left 1,401 router violations in the
east half of the column, around the region (x 70 to 100, y 80 to 140); with
10.5 um the region's density drops by a third and the route closes.

The last layout but one had grown one die step (0.864 um) with the new
search, so the centred link store moved 0.432 um east. Its first M5 strap
pair then began 0.084 um west of the macro, its VDD strap over the closed M5
edge of the macro's pins: one pair instead of two over its M4 stripes (44
vias instead of 88), and its node went from 4.3 to 6.9 mV. The link store now
keeps the place it had against the pairs (``link_strap_inset``), whatever
the slice's width.

The trial figures above are wrong for every cell but the write bus's flops,
the port buffers and the macros: the new search had renamed the netlist's
cells, so the instance powers of the earlier run fell on other cells. The
whole run on the build of ffa1693 (the last row's layout with the ECO's
repeaters) read 1.69% on VDD (11.8 mV at y 117.99, the bottom rail of the
middle stage's rows) and 1.43% on VSS (10 mV at y 237.6, under the north
stage): the drivers had gathered on the rails nearest the stage below, inside
the region as outside it.

With that run's own instance powers, which fit the unchanged netlist:

==============================================================  ===========  ==================
layout                                                          worst VDD    detailed route
==============================================================  ===========  ==================
ffa1693 (sign-off's script, repeated)                           11.82 mV     0 violations
drivers dealt out over the rows after detailed placement        14.31 mV     0 violations
  (setup repair behind the clock tree moved them back)
the same, setup repair told to move no cell                     not run      25,564 violations
dealt again after the repair behind the clock tree (7585541)    5.39 mV      0 violations
==============================================================  ===========  ==================

The whole run on the build of 2d2ebb1 (7585541's layout with the final
repeaters of the ECO stage) reads 0.84% on VDD (5.91 mV at ``_134935_``,
90.88, 237.33) and 1.07% on VSS (7.48 mV at ``clkbuf_leaf_169_clk``, 84.94,
237.6), against 1.0%:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1581 s
           fail drop/VSS: 1.0683 % (at most 1), 7.48 mV at clkbuf_leaf_169_clk (84.942, 237.6)

The middle rows are cleared. The VSS worst is the rail under the north stage,
where the first stage's drivers are dealt over a band of only 4 um (14 rows)
among the clock leaf buffers of that band. A wider band is the next step; it
was not run.
