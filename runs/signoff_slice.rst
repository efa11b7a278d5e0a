Whole sign-off run of the slice
===============================

The first whole ``signoff run`` of ``rrp_slice`` (``--record``, 4 threads,
about 45 minutes) ran on the layout built from commit 84dd098: the frozen RTL,
the slice's ``mc_flow`` inputs at 450 ps and the flow at 4 threads. The bench
and model were those of commit 1ffa3f2. Its verdict was SIGNOFF FAIL, with 19
checks passed.

=============  ======  ============================================================
check          result  figure or cause
=============  ======  ============================================================
lock, design   pass
bench          pass    15 of 15 items, sustained 1,000 per mille, latency 8 cycles
coverage       pass    lines 99.6%, branches 99.1%
mutants        fail    28 of 30 (93%) and 20 of 20 in control logic; failed only
                       because the open item for mutants was still listed
gatesim        fail    20 of 24: the two BIST fault runs into a slice's macros
size, equiv    pass    74,588 cells
rtl            pass
structure      fail    39 unread inputs, since listed with their reasons
crossings      pass
placement      pass    62% standard-cell utilization after routing
macros, grid   pass
routing        open    7,254 router violations in the logic column
drc            fail    spacing markers in the column, and the cells' layouts
lvs            fail    the cells' layouts
power          pass    154 mW at the virus load, TT
ir             fail    1.21% on VDD and 1.16% on VSS, against 0.4%
slack          pass    setup +4.8 ps, hold +7.9 ps
corners,       pass
parasitics
clocks         pass    skew 41.9 ps
electrical     open    nine slews over 0.32 ns, worst 0.398 ns
sdc,           pass
constrained,
exceptions
=============  ======  ============================================================

The GDS of the flow drew every standard cell as its LEF abstract, because the
GDS writer took the reader's mode for LEF geometry (1) where the kit's layouts
need mode 2. LVS and DRC both stopped on that. With the GDS written again in
mode 2 from the same database, ``--only lvs,drc`` found the cells equal to the
library's and 487 shorts, all at the router's violations in the column::

    FAIL  lvs          6 of 7 items passed, 179 s
            fail shorts: 487 shorts: _001934_ to net13522 to net485, ...

The two BIST fault runs that aim at a slice's macros passed BIST in gate
simulation (``BIST passed with a stuck bit in
tb.dut.u_slice2.u_data_store.g_bank[1].u_high.u_macro``). Gate simulation
flattens the slice and names the macro ``u_u_data_store.g_bank[1]...``, so the
model's fault path matched nothing. The models now compare paths without
their ``u_`` prefixes, backslashes and spaces, and ``--only gatesim`` then
passed all 24 items, the fault runs included. The plain BIST run passed on
all 56 macros in both netlists.

The structure check listed the port map entries of devices 8 to 15, the
reserved bits of the bucket word and ``test_mode`` as unread. They are
unread by design and now stand under ``[[allow]]`` with their reasons, and
``--only structure`` passes.

The static drop is three times the slice's share. The worst nodes are the
bucket banks in the corners, which the drop analysis feeds at one point
each, and the write bus's output buffers along the south edge, which switch
on every cycle of the virus load:

.. image:: ../doc/img/ir_slice_VDD.png
   :width: 50%

The first figures are in ``runs/signoff.csv``. Figures that rest on the
macros' typical-only views (power, the macros' share of the drop and every
path through a macro) are estimates.
