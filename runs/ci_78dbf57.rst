CI run of commit 78dbf57
========================

``.ci/run`` ran in the working tree of commit 78dbf57 with an emptied build
folder, from 05:25 to 08:00 (155 minutes), beside the whole sign-off runs of
both levels, which shared the 15 cores and the memory with it. It ended
25 passed, 1 failed:

==================  =======  ========  ==============================================
step                result   time      note
==================  =======  ========  ==============================================
rtl-slice           pass     499 s     mutants 28 of 30
rtl-top             pass     1441 s    mutants 27 of 30
flow-slice          pass     2790 s    synthesis to the ECO stage, 43 router violations
flow-top            pass     849 s     no router violation
early-top           open     678 s     the channel rows' taps (ci.early-top)
flat-timing         pass     97 s      its open item was removed after this run
routed-slice        pass     1413 s
routed-top          FAIL     5387 s    only on the open item for the top's minimum
                                       period, which nothing failed under any more
==================  =======  ========  ==============================================

The open items for the top's minimum period and for flat timing were taken
out in commit d74beb9. ``make routed-top`` then ran again on the same build
with the new list and passed all five of its checks (slack 42 of 42 items,
routing 6 of 6), ending SIGNOFF PARTIAL; the whole CI has not run again
since.
The routed top's figures in this run: setup +14.6 ps, hold +2.9 ps, 14,205
um2 of the top's own cells. In the clean CI run of an earlier commit
(``ci_clean_d0d7e70.rst``), alone on the machine, the whole CI took 102
minutes and this step 2,381 s.
