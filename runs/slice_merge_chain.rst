Slice read data merged in a chain
=================================

The slice's router faults lie where the read data of the lower banks, the
write data of the upper banks and the write bus all run north through the
logic column. A count of the placed nets that cross a horizontal line at
y = 160 um gave about 3,460, of them 512 macro outputs and some 1,200
buffered long nets. We tried merging the four banks' read data in a chain from
south to north (an AND-OR step per bank with a one-hot select register), so
that each merge step could sit beside its bank and only one word per stack
half would run up the column.

Synthesis kept the chain (AO221 cells on each bank's outputs), with 74,011
cells. Global routing was worse, so the change was not kept:

==========================  ==============  ================
figure                      as built        chained merge
==========================  ==============  ================
overflow (gcell edges)      0               206
tracks over 115%            12,075          33,367
tightest area               147%            165%
M3 demand                   629,004         653,101
M5 demand                   665,490         691,818
==========================  ==============  ================

The placer put the merge cells against the west stack's pin edge, where
horizontal tracks ran short (M2, M4 and M6 at 30.8, 145.9 um). The next
candidate is to run the write bus on M5 over the data stacks, where the
macros leave M5 free, with its stages beside the stacks. That floorplan
change is not tried yet.
