Slice route: the core was sized without the rows lost to the halos
===================================================================

The first run of the new stages took the placed slice of commit a3ea1d1 (FLOWS = 144) through the tree and
the post-tree repair, and stopped at global routing with overflow. It was not routed in detail.

What the reports showed
-----------------------

Global placement had already said it. The placer found 14,290 um2 of free rows for 11,217 um2 of cells, a
density of at least 0.785, above the 0.72 that the placement asks for. After the tree, hold repair at SS and
FF left 1,231 endpoints failing (worst -21 ps at FF), nearly all of them input registers of ``u_ingress``
whose data comes straight from the ``mc_data`` pins::

    [INFO RSZ-9481] The rows are packed where 953 fixes of hold want their cells ...
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The rows just above the input register rows were 99.9% full, and the input register rows themselves 74%.
The global route then ended with overflow on 249 gcell edges, all horizontal and all in the first gcells
over the data macros' pin edges (x near 33 um and 100 um)::

    [INFO GRT-9038] Overflow: 249 tracks on 249 gcell edges, 249 edges short of tracks.
    [WARNING GRT-9012] 49% of the die asks for more than detailed routing can fill, up to 156% near
    (30.8, 148.2) um ... it is unlikely to close

Cause and fix
-------------

The floorplan sized the core so that the cells fill 64% of the core less the macros. The rows, though, keep
4.32 um off the pin side of every macro in both stacks and around the link store, and that takes 2,426 um2,
so the rows were filled to 78%. The floorplan now adds the halo area to the free area when it sizes the
core. The slice grew from 133.5 um to 143.4 um wide, at the same height of 244.4 um.

Two smaller fixes went into the same run. Hung straight on a leaf net, a memory clock pin (25 fF, as much as
fifty register clock pins) made that leaf's registers 25 ps late, and the register skew at SS was 50 ps. Each
memory now has its own buffer beside the nearest leaf buffer, which brought the skew to 27 ps. Hold repair may
now use the HB delay cells, which give the delay of several buffers in one cell.

Result
------

==========================  =====================  =====================
figure                      first run              sized on the rows
==========================  =====================  =====================
slice die                   133.5 x 244.4 um       143.4 x 244.4 um
least placement density     0.785                  0.678
setup after the tree (SS)   +7.6 ps                +10.0 ps
hold after the tree         -20.8 ps (FF)          +7.0 ps (FF)
hold endpoints failing      1,231                  0
register skew (SS)          27.2 ps                15.8 ps
global route overflow       249 edges              0
standard-cell area          12,839 um2             12,878 um2
==========================  =====================  =====================

The wider slice makes the top about 40 um wider, about 610 um against the plan's 590 um.
