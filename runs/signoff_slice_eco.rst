Whole sign-off run of the slice after the slew ECO
===================================================

The whole ``signoff run`` of ``rrp_slice`` (``--record``, 8 jobs) ran on the
build of commit 26735b7, in the main checkout with the locked limits beside
it and with the top's flow beside it on four cores. It took 41 minutes. Its
verdict was SIGNOFF OPEN: 26 checks passed, and the one that failed, IR, is
on the open list.

A first start, on the build of commit 719479e,
was stopped after ten minutes, because its electrical check failed on one
slew: ``u_wbus.stage2_data[472]`` at 325 ps against 320. The flow's ECO
stage had counted four such misses and left them, since repair judged the
wire on its own estimate and had put a BUFx2 on 54 um of wire there
(346 ps on the extracted wire). The ECO stage now first gives each buffer or
inverter that drives a pin over its slew limit on the extracted wires twice
its drive, and keeps those cells and nets out of the repair that follows
(commits e3952b4 and 99e70e5). On this build the stage upsized four
inverters (INVx4 to INVx8 three times, INVx6 to INVx13) and left no slew
miss, with setup +10.5 ps and hold +7.6 ps in the flow.

=============  ======  ============================================================
check          result  figure or note
=============  ======  ============================================================
lock           pass    2 of 2 items
size, design,  pass    75,890 cells after synthesis, 89,773 placed
structure
placement,     pass
grid, macros
crossings,     pass
equiv, rtl
coverage       pass    lines 99.6%, branches 99.1%
bench          pass    15 of 15 items
gatesim        pass    24 of 24 items, the BIST fault runs included
mutants        pass    28 of 30 (93%), 20 of 20 in control logic
slack,         pass    setup +15.8 ps at SS, hold +5.6 ps at FF and +23.9 ps
corners,               at SS, skew 35.3 ps
parasitics
electrical     pass    13 of 13 items
routing        pass    no router violation
lvs            pass    7 of 7 items
drc            pass    70 of the die's 350 windows
power          pass    153.2 mW at the virus load (an estimate)
ir             open    2.06% on VDD, 1.58% on VSS, against 0.4% (an estimate)
clocks, sdc,   pass
constrained,
exceptions
=============  ======  ============================================================

Excerpts::

    PASS  electrical   13 of 13 items passed, 392 s
    PASS  slack        36 of 36 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  routing      6 of 6 items passed, 1239 s
    PASS  drc          3 of 3 items passed, 1568 s
            note: the deck ran on 70 of the die's 350 windows; --seed draws others
    OPEN  ir           0 of 2 items passed, 1608 s
            fail drop/VDD: 2.0631 % (at most 0.4), 14.4 mV at _079951_ (78.084, 211.41)
            fail drop/VSS: 1.58 % (at most 0.4), 11.1 mV at _079951_ (78.084, 211.68)
    SIGNOFF OPEN rrp_slice (not signed off): 26 passed; open: ir

The drop rose from 1.35% (build of 5f0a3ff) to 2.06% on VDD at one spot:
``_079951_``, an INVx4 on a write bus stage beside the link store, reads
14.4 mV, while the next spots, at the lowest data banks' pin edges, the
south output row and the bucket banks, read 8.3 to 9 mV, as before. The
voltage file shows why: the rows east of the link store start at its halo
(the end cap at x = 77.87 um), while the nearest M5 strap with a via stack
onto the rails stands at x = 81.92 um (the one at 76.52 um lies west of the
rows' start). So the rails' first 4 um are fed from one side, and the drop
falls from 14.4 mV at x = 78.1 um to 11.1 mV at x = 79.9 um along that rail.
The mean drop is 0.84 mV. The figures
rest on the macros' typical-only views and are estimates. ``levels`` was
not applicable at this level.
