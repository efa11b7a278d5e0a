Whole sign-off run of the top on the chained slice
==================================================

The whole ``signoff run`` of ``rrp_top`` (``--record``, 4 jobs) on the build
of commit 5f0a3ff (``slice_read_chain.rst``) was started twice in a copy of
the tree without the locked limits beside it, so its lock check was not
applicable; the lock comparison passes in CI. The first start, at 05:52
beside the slice's whole run and CI, was killed by the kernel for want of
memory 13 minutes in, after its crossings check (the run itself held 14 GB).
The second started at 07:12. When this record landed, at 09:05, the second
had reported these checks:

=============  ======  ============================================================
check          result  figure or cause
=============  ======  ============================================================
size, design,  pass
structure
bench          pass    16 of 16 items
coverage       pass
rtl, equiv     pass
crossings      pass    9 of 9 items
gatesim        pass    24 of 24 items, the BIST fault runs included
placement      pass    4 of 4 items
lvs            pass    7 of 7 items
grid           pass
mutants        pass    27 of 30, 18 of 20 in control logic
parasitics,    pass
electrical,
corners
slack          fail    only on the open item for the minimum period at the
                       slices' clock pins, which the run read from the list as
                       it stood at its start; that item no longer fails and was
                       removed while the run went on
power          pass    4 of 4 items
=============  ======  ============================================================

Excerpts::

    PASS  lvs          7 of 7 items passed, 3035 s
    PASS  electrical   13 of 13 items passed, 5038 s
    FAIL  slack        42 of 43 items passed, 5046 s
            fail pending/min_period/func/SS: nothing fails under the pending row
                rrp_top:slack:min_period/func/SS: remove the row
    PASS  power        4 of 4 items passed, 5636 s

Not reported when this landed: drc (154 of its 408 windows done, about a
minute each on three jobs), routing, ir, clocks, sdc, constrained,
exceptions, macros, levels and record. The ``levels`` check will fail, since
the slice has no passing whole run; its open item was added after this run
started, so this run does not see it. The same holds for the slack item
above. CI's routed-top step of commit 78dbf57 passed the top's routing,
placement, grid and macros checks on the same layout, and read setup
+14.6 ps and hold +2.9 ps (``ci_78dbf57.rst``).
