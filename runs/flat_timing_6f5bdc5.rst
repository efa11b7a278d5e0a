Flat timing across the hierarchy
================================

``make flat-timing`` reads the top's and the slice's final netlists and
parasitics (stage 13 of each), links the top with the four slices flat and
reads the slice's SPEF once for each instance. Each corner and mode is a
session of its own. The run below is on a clean build of commit 6f5bdc5;
each session took 20 to 25 s and 2.5 GB.

=====  ======  ==========  ========  =========  ========  ==========
mode   corner  setup       failing   hold       clk skew  skew in a
                           setup                flat      slice
=====  ======  ==========  ========  =========  ========  ==========
func   SS      -89.4 ps    37        +19.1 ps   54.5 ps   37.4 ps
func   FF      +151.0 ps   0         +6.3 ps    38.7 ps   27.6 ps
shift  SS      +268.9 ps   0         +19.1 ps   54.5 ps   37.4 ps
shift  FF      +556.0 ps   0         +6.3 ps    38.7 ps   27.6 ps
=====  ======  ==========  ========  =========  ========  ==========

Skew is within its limits (60 ps in a slice, 120 ps across the hierarchy).
The mean insertion delay is 522 ps at SS and 329 ps at FF. The top's tree
reaches the slices' clock pins at 247.5 to 258.2 ps at SS, and the slices'
registers then sit at a mean of 510 to 520 ps, against 542 ps for the top's
own registers.

All 37 setup misses start at ``rst_n``. The raw reset passes the OA222 that
synthesis made of the bypass in ``rrp_reset_sync`` into slice 3's BIST and
reset flops, the same arc that the crossings check finds. The top's own run
did not show it because the slice's view had taken off the slice's clock
latency at its pin. With that arc cut in a trial session, setup came back at
+5.4 ps. The RTL change that builds the bypass from an inverter and an AO22
answers both.

The ``mc_flow`` inputs, which miss by 7.7 ps at the top on the slice's
views, read +16.1 ps flat, because the port budgets then count from the mean
of all registers (522 ps) and not from the top's (542 ps). With the top's
mean forced in a trial session they read -9.6 ps, of which about 8 ps is the
margin that the slice's view adds on those pins.

Hold inside the slices reads the same flat as in the slice's own report.
The 4 to 6 ps that the slice's hold margin allows for did not appear here,
because the pessimism removal on the shared clock path gives back the extra
derate. Twenty drivers have no parasitics: the unloaded ``CON`` outputs of
adder cells.
