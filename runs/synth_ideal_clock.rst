Slice synthesis: output budgets relaxed the whole clock
=======================================================

The first synthesis of the slice at FLOWS = 256 missed the 833 ps clock by
227 ps, and the sweep over FLOWS missed it by 38 to 227 ps at every size.
The report blamed the age-order update, but the list of worst paths showed
the register-to-output paths missing too:

===========================  =================  =======  ========  =======
start                        end                arrival  required  slack
===========================  =================  =======  ========  =======
``ready_out``                ``slice_ready``    189 ps   93 ps     -96 ps
``u_release.out_data[482]``  ``rel_data[482]``  166 ps   97 ps     -69 ps
===========================  =================  =======  ========  =======

Cause
-----

Before the clock tree is built, the constraints put the port delays on the
real clock ``clk``. Synthesis then counts an output from the clock's source,
so every output path loses the estimated tree depth (170 ps) on top of its
400 ps budget, and a flop driving a port straight away misses. A path that
misses far makes synthesis relax the whole clock, so the adders and the
search were then built just as slowly as the port paths allowed. The same
RTL built for speed reached 777 ps, which showed that the clock itself was
in reach.

Our budgets count from the mean clock arrival at the registers, which is how
sign-off reads them once the tree exists. So the synthesis script now takes
the clock as ideal (tree depth 0). Uncertainty, 25 ps for setup, and the 5%
late derate still apply.

Result
------

Same RTL (commit 9c7ef76), slice at FLOWS = 144.

==============================  ==================  ==================
figure                          before              after
==============================  ==================  ==================
clock missed by (estimate)      96 ps               67 ps
worst register path             age-order update    bucket refill sum
worst output path               -71 ps              -27 ps
cells                           74,181              73,911
cell area                       23,293 um2          23,290 um2
==============================  ==================  ==================

The remaining miss is real logic and is recorded with the FLOWS sweep.
Only the estimate of synthesis was compared here. No layout was run on the
earlier netlist.
