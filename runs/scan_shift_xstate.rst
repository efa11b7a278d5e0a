Scan-shift and four-state simulations
=====================================

Both checks ran on the layouts of a clean build of commit 6f5bdc5, in the
simulator at zero delay with the kit's cell models.

``make scan-shift-slice`` and ``make scan-shift-top`` trace every chain of a
level's final netlist from its ``scan_out`` bit back to a ``scan_in`` port,
through buffers, inverters and, at the top, the slices' own netlist. The
bench holds the shift mode's case values and the resets inactive, shifts a
40-bit pattern per chain (two bytes ``0011 0101``, the chain's number and a
walking one) and checks each bit after the traced length and polarity.

=====  ======  ======================================  ======  ======  ======
level  chains  flops per chain                         cycles  time    result
=====  ======  ======================================  ======  ======  ======
slice  16      899 or 900 (14,390 flops)               940     6.0 s   pass
top    80      slices' 64 chains 899 or 900, top's     1,307   18.9 s  pass
               15 clk chains 1,266 or 1,267, one
               hclk chain of 403 (76,954 flops)
=====  ======  ======================================  ======  ======  ======

The traced lengths equal those of the stitch stage's report at both levels,
and no chain passes a lockup latch. Each of the top's own chains passes
about one hold buffer per flop (1,076 to 1,449 a chain). The bad case
``tests/cases/scan_broken.v`` fails as it should: one chain with a flop whose
``SE`` is tied low fails in simulation, and one with a cut link fails the
trace. On a slice netlist of stage 9 with one flop's ``SE`` tied low, chain 6
failed with 29 of 40 bits wrong. Hold during shift is not judged here, since
the simulation has no delays; sign-off's shift-mode timing covers it.

``make xstate`` runs ``rrp_top`` from the RTL in four states, drives every
input to a known value, applies both resets and checks 4,715 samples of the
control outputs (ready, valid, BIST status, ``scan_out``, ``ahb_hreadyout``
and ``ahb_hresp``) over 300 cycles after reset: none is unknown. Data outputs
are not checked while their valid is low. With the BIST status flops left
without reset (``tests/cases/rrp_mbist_unreset.v``) it fails on
``mbist_done`` and ``mbist_fail``.
