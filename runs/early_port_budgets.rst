Early sign-off runs: port budgets in the configuration
======================================================

The first early runs judged the constraints on placed DEFs of both levels
(FLOWS = 256). Exceptions and constrained endpoints passed at once, but the
check of the constraints against the configuration failed.

Slice: 12 of 20 items passed. The slice's limits give no port budgets,
since they are the project's own, and every port with a delay, a driver or a
load was reported as having no entry to be held to::

  input_delay/func: bkt_field[0], bkt_field[1], bkt_flow[0] and 630 more:
    no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns)
  driver/func: ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

Top: 19 of 21 items passed. The specification's budgets hold in functional
mode only, so in shift mode the ``mc*``, ``host*``, ``wbus*`` and ``ahb_*``
ports had nothing to be held to.

Fix
---

The slice's configuration now states its derived budgets (400 ps for the
memory controller, 465 and 440 ps for the write bus, 450 ps for scan and
``test_mode``, 400 ps elsewhere), and both configurations name the
``BUFx4_ASAP7_75t_R`` driver and the 10 fF load. At the top, the scan ports
get 200 ps, ``mbist_*`` 200 ps and ``hresetn`` 1,250 ps, and in shift mode
every port is held to at least 200 ps outside.

=======  =========  ==========  ==========  ========
level    items      before      after       run time
=======  =========  ==========  ==========  ========
slice    sdc        12 of 20    20 of 20    410 s
top      sdc        19 of 21    21 of 21    426 s
=======  =========  ==========  ==========  ========

An early run leaves out slack, clock latencies and what a port delay counts
from, so the budgets themselves are judged only by a whole run.
