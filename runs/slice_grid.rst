Slice grid from its current
===========================

The slice draws 153.2 mW at the virus load (0.22 A at 0.7 V), and its first
grid was the kit's stock one: M5 and M6 straps every 5.4 um and one via stack
from the M2 rails to M5 at each crossing. On the build of 6719fb9 sign-off
read 14.2 mV (2.03%) on VDD and 11.1 mV (1.58%) on VSS against 7.0 mV
(1.0%). Reading the drop map by region gave four causes:

* Rows that start or end at a macro's halo were fed from one side, up to the
  first strap over them. The worst, the rows at the link store's east halo,
  had 4 um of rail to their first stack (14.2 mV). The east data banks' pin
  edge rows (9.1 mV) were the same case.
* Each bucket bank draws its current at its middle along its own M4 supply
  pins, and one or two VDD straps crossed its 8.36 um (8.2 to 8.3 mV).
* The rows beside the data banks' pin edges hold the pins' repeaters, dense
  and busy, between straps 5.4 um apart (7.5 mV on the west side).
* The write bus's 600 output buffers sat packed in the five rows just north
  of the south register band, about 0.6 mW a row over 62 um, so the rails and
  stacks of those rows carried several times the usual current (8.7 mV).

Fixes, all in the grid stage and the placement settings: a strap pair over
every row end at a halo, a pair halfway between the regular ones within 6 um
of each such end, a pair halfway over each bucket bank, and two sites of
padding on each side of an output port buffer. The M5 pitch stays 5.4 um
elsewhere. A first trial at a 2.7 um pitch everywhere left the global route
"unlikely to close" (46% of the die over capacity, 162% at its worst, against
40% and 148%), because M5 over the data macros carries the column's overflow.

Trial IR runs (sign-off's own IR script in a copy, on the build of
6719fb9's placement and power, with the signal wires removed and the grid
rebuilt from the flow's grid stage):

==================================  =========  =========
grid                                VDD worst  VSS worst
==================================  =========  =========
stock (reproduces sign-off)         14.18 mV   11.06 mV
row-end and bucket pairs            8.68 mV    8.23 mV
plus row-end bands                  7.31 mV    7.35 mV
==================================  =========  =========

The trials keep the old placement, so the padding is not in them. The layout
of the new grid with padding (commit ea8b05b's slice scripts, on the flow
before the timing changes of the same day) routed with no router violation.
The global route read 42% of the die over capacity, 154% at its worst.
Sign-off's IR check on it (``--only ir``) read:

.. code-block:: text

   fail drop/VDD: 1.361 % (at most 1), 9.53 mV at _082847_ (68.688, 118.53)
   fail drop/VSS: 1.1983 % (at most 1), 8.39 mV at _078304_ (67.716, 118.8)

The planned hot spots are gone, and the worst now lies in the middle of the
logic column at about 118.5 um, where the write bus's middle register row
stands. It has not been worked yet. The build of aebbc30, the same scripts on the
flow that extracts as sign-off does, read 1.35% on VDD (9.45 mV at the same
cell) and 1.22% on VSS in the same check, and its routed checks (placement,
macros, grid, routing, slack) pass with setup +7.8 ps and hold +6.0 ps. The
slice stays open at 1.35% against 1.0%.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1175 s
   figures: die_area_um2=34034 core_area_um2=27472 setup_slack_ns=0.007839 hold_slack_ns=0.006026
   fail drop/VDD: 1.3496 % (at most 1), 9.45 mV at _082847_ (68.688, 118.53)
   fail drop/VSS: 1.2223 % (at most 1), 8.56 mV at _078304_ (67.716, 118.8)
