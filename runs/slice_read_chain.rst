Slice read data in a chain, link store at the north end
=======================================================

The slice at 64% left about 6,000 router violations in the middle of its
logic column (``slice_route_128.rst``, ``signoff_slice.rst``). A clean build
of commit 83c1e79 stopped its detailed route at the sixth round of the first
call, 45 minutes in, with 16,662 violations left. To see what crosses the
column there, the nets whose global-route guides on M3 or M5 cross a
horizontal line were counted and traced through buffers to their drivers
and loads. At y = 160 um, 3,510 nets crossed, among them:

====================================================  =======
nets crossing y = 160 um                              count
====================================================  =======
write bus, stage to stage                             600
write data to the upper banks                         471
raw read data of banks 0 to 2, going north            510
read mux partial words (banks 0 and 1), going north   364
read mux output to the output register                108
bucket banks and their logic                          about 350
====================================================  =======

Synthesis had built the 4-to-1 read mux as a tree (an AO32 for banks 0 and
1, an AO221 for the rest), so between banks 2 and 3 two words ran north: the
partial word and bank 2's own. The crossing count peaked there (3,541 at
y = 140 um, against about 3,100 at other heights), right under the link
store, which blocks M3 over its 8.4 um width. The global router's tightest
area, (70.7, 156.2) um, lay at the link store's south end.

Trials
------

Each trial ran the slice's stages to global route, and the kept ones to
detailed route, at 4 threads in a copy of the tree. The chain is one
instantiated cell a bank and bit (AND2 for bank 0, AO21 for banks 1 to 3),
with a one-hot select register in place of the binary one; synthesis keeps
the cells as they are. The link store moved from between the third and
fourth banks (``link_store_banks`` 3.0) to the north end of the column
(4.0), where about 2,300 to 2,700 nets cross. The third trial also gave each
bucket bank its own M5 straps at a fifth of the pitch, for the slice's worst
IR node (below).

=================================  ============  ============  ==============  ===============
figure                             as built      link store    read chain and  chain, link and
                                   (83c1e79)     north         link north      bucket straps
                                                               (kept)
=================================  ============  ============  ==============  ===============
nets crossing y = 140 / 160 um     3,541/3,510   3,583/3,556   3,169/3,032     3,249/3,295
first route: tightest area         138%          138%          122%            124%
first route: share above 100%      43.5%         41.3%         37.6%           40.0%
after repair: tracks over 115%     63,652        66,017        54,905          47,600
after repair: tightest area        158%          153%          152%            148%
setup at SS after repair           -40.2 ps      +6.8 ps       +0.2 ps         -2.8 ps
hold at FF after repair            +7.8 ps       +7.5 ps       -8.2 ps         +8.0 ps
router violations, each call       16,662 at     not routed    788, 206, 206   872, 737, 737
                                   round 6,
                                   stopped
=================================  ============  ============  ==============  ===============

The chain took the peak out of the column's middle, and the router left 206
violations where the same stage had left 6,056 in the earlier full builds.
The hold miss of the kept trial at global route lies on the input register's
``mc_data`` paths, not on the chain, and is for the later repairs.

Of the 206 violations, 102 lie at the link store's west pin edge (x = 65 um,
y = 200 to 220 um): end-of-line keep-outs on M4 between the wires into its
pins and the macro's own supply stripes, the same geometry that kept six
violations there in the 55% runs (``slice_route_wide.rst``). About 60 lie in
the column between y = 80 and 140 um. The link store's pins are the next
place to work on.

The bucket straps gave each bucket bank 144 cuts from M4 to M5 in place of
36. The bucket banks were the slice's worst IR nodes (8.5 mV, 1.21%, in the
whole run of ``signoff_slice.rst``): each takes 1.2 mW through its cuts,
where a data macro takes 2.2 mW through 427. That run's router left 737
violations, most of them again at the link store and in the column's middle
and none at the bucket banks, so the difference from the kept trial may be
the placement's spread between runs rather than the straps. With one run of
each, the straps were not kept; the IR item stays open.

The chain was committed as f66247e, an RTL change after freeze with the
router's report as its reason (``doc/plan.rst``, RTL freeze). The slice's
RTL checks then passed: 15 of 15 bench runs, and mutants with 28 of 30
caught. Of the two survivors, one holds ``read_select[1]`` at 1 only in
cycles without a read, and the output register samples the read data only
in the cycle after a read, so no run can see it; the other inverts a
bucket bank's BIST hit, so that the bank answers whenever the BIST does not
select it, the upper half of the BIST's 128 addresses included, where its 64
words alias, and a stuck bit still fails the BIST. Both are judged
unobservable by reading the RTL, not by a proof; they are listed in the
README as the bench's known survivors.

The kept layout to the end
--------------------------

The kept trial's tree (commit 5f0a3ff, whose layout files are those of
78dbf57 less a comment) went on through fill, the ECO and the views, and the
top was built on them, all at 4 threads. The routed slice, with the link
store at the north end of the column:

.. image:: ../doc/img/slice_final.png
   :width: 60%


==============================  ================  ================
figure                          slice             top
==============================  ================  ================
setup at SS before the ECO      -17.9 ps (15)     -8.1 ps (3)
setup at SS after the ECO       +1.1 ps           +1.0 ps
hold at FF after the ECO        +8.1 ps           +9.4 ps
register skew at SS             30.1 ps           29.8 ps
router violations, ECO rounds   107, 62, 43       0
standard-cell utilization       62.4%             n/a
==============================  ================  ================

The figures are the flow's own, from its extraction in timing mode, and rest
on the memories' typical-only views, so they are estimates. The slice's ECO
repaired 15 setup misses and 41 slews and rerouted 583 nets; its router
rounds took the count from 206 to 43.
