Clean CI run of commit d0d7e70
==============================

``.ci/run`` ran on a fresh clone of commit d0d7e70 with an empty build
folder and an empty HOME, in 102 minutes on 15 cores: 25 steps passed or
open and one failed.

::

    pass lock (0 s)
    pass check-scripts (4 s)
    pass lint (1 s)
    pass xstate (0 s)
    pass synth-slice (8 s)
    pass slvt-slice (2 s)
    pass synth-top (8 s)
    pass slvt-top (1 s)
    pass rtl-slice (244 s)
    pass coverage-slice (62 s)
    pass rtl-top (1100 s)
    pass coverage-top (76 s)
    pass flow-slice (2504 s)
    pass equiv-slice (20 s)
    pass early-slice (211 s)
    pass floorplan-slice (6 s)
    pass scan-shift-slice (5 s)
    pass flow-top (320 s)
    pass views (3 s)
    FAIL early-top (339 s)
    pass floorplan-top (13 s)
    pass equiv-top (20 s)
    pass scan-shift-top (20 s)
    OPEN flat-timing (45 s)
    pass routed-slice (796 s)
    pass routed-top (2381 s)

The early run of the top failed its tap check on the rows that the top now
keeps in the channels, which lost their end caps (13% of the rows over
30 um from a tap). The item was then listed as ``ci.early-top`` in
``signoff/pending``, and the step alone, run again in the same clone on
commit bfd4fd6, came out open. Flat timing is open on the -3.0 ps that the
flow's extraction reads inside each slice. The routed checks of both
levels passed with their open items: the slice's router violations and the
top's minimum period at the slices' clock pins.
