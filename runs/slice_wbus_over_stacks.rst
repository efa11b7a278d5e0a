Slice write bus over the data stacks
====================================

The slice's write bus took half of the M5 tracks in the middle of the logic
column, where only M3 and M5 run vertically. The data macros block M1 to M4
only, so we moved the bus onto M5 over the stacks: bits 0 to 299 over the west
stack and bits 300 to 599 with the valid bit over the east one. The data
pins then took the column, the first stage stood in the north corners beside
the bucket banks and the other two in the south corners, so that one hop of
about 190 um ran over the stack without buffers. The runs were made on the
netlist of commit 6f5bdc5 at 4 threads, in a copy of the tree.

With the stages spread over the whole corners, they pushed the bucket banks'
logic out and setup missed by 155 ps at global route. In bands along the die's
edge setup was met, but the router did worse:

==============================  ==========  ====================
figure                          as built    bus over the stacks
==============================  ==========  ====================
tracks over 115%, first route   12,075      8,997
tightest area, first route      147%        143%
tracks over 115%, after repair  64,061      62,659
tightest area, after repair     160%        155% over west stack
setup at SS after repair        -22.9 ps    -0.1 ps
router violations, round 10     20,193      41,885
==============================  ==========  ====================

Over a stack only M5 runs vertically and M6 horizontally, and the bus, the
straps and the wires that cross the stack to reach the macro pins crowd
there. The detailed route was stopped at its tenth round, since it stood at
twice the violations of the as-built slice at the same round. The change was
not kept.
