Whole sign-off run of the top on the chained slice
==================================================

The whole ``signoff run`` of ``rrp_top`` (``--record``, 8 jobs) ran on the
build of commit 78dbf57, whose layout files are those of 5f0a3ff less a
comment (``slice_read_chain.rst``), in the main checkout with the locked
limits beside it. It started at 12:24, with no other sign-off run on the
machine; a slice flow, two partial sign-off runs of a trial build and the
bench's mutant runs shared the cores. An earlier start on the same build, in
the session before, was killed by the kernel for memory beside another
top run, and a second was cut off by the end of that session.

When this record landed, the run had reported these checks, all passed:

=============  ======  ============================================================
check          result  figure or note
=============  ======  ============================================================
lock           pass    2 of 2 items
size, design,  pass
structure
bench          pass    16 of 16 items
equiv, rtl     pass
placement      pass    4 of 4 items
coverage       pass
gatesim        pass    24 of 24 items, the BIST fault runs included
crossings      pass    9 of 9 items
lvs            pass    7 of 7 items
mutants        pass    27 of 30, 18 of 20 in control logic (the bench of
                       this build, before the three new phases)
grid, power    pass    power is an estimate (typical-only macro views)
macros         pass    11 of 11 items
drc            pass    408 of the die's 2,040 windows
parasitics,    pass
electrical,
slack,
corners
=============  ======  ============================================================

Excerpts::

    PASS  drc          3 of 3 items passed, 5032 s
            note: the deck ran on 408 of the die's 2040 windows; --seed draws others
    PASS  electrical   13 of 13 items passed, 5453 s
    PASS  slack        42 of 42 items passed, 5458 s
    PASS  corners      11 of 11 items passed, 5458 s

Its IR check had written the VDD result, which the project's map script
reads as a worst drop of 17.1 mV, 2.45% of 0.7 V against the top's 2.0%
(mean 4.5 mV), at the write bus's input buffers along the north edge and at
the counter macros; that figure is an estimate. The VSS result, routing,
clocks, sdc, constrained, exceptions, levels and record had not reported.
The ``levels`` check will fail, since the slice has no passing whole run;
its open item is in the list.
