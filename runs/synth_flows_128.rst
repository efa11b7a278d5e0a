Slice size on the present RTL: FLOWS = 128
==========================================

FLOWS = 144 was chosen on the RTL of commit 9c7ef76, where it gave 73,898
cells against the estimate of 72,000. The search and the flow table have
since been restructured for timing and for the slot-loss fix (commit
689662a), and the slice grew. Both candidate sizes were synthesized again
from that RTL with the project's synthesis script at SS, three threads.

=====  ======  =========  =======  ======  ==========  ===================
FLOWS  cells   registers  buffers  SLVT    cell area   synthesis estimate
=====  ======  =========  =======  ======  ==========  ===================
128    74,468  14,390     17,709   8.9%    23,273 um2  met, +6 ps
144    79,294  15,376     18,764   8.8%    23,968 um2  met, +5 ps
=====  ======  =========  =======  ======  ==========  ===================

FLOWS = 128 is now the nearer, 3.4% over the estimate against 10.1%, so
the RTL defaults (slice, top, register block and counters) and the bench
move to 128: eight logical devices a slice. All bench runs pass at this
size (design and bench at the top, 16 of 16 items, sustained 1,000 per
mille, latency 8 cycles, contended mean 619 per mille).

Layout runs made before this change were at FLOWS = 144 and are marked so
in the run table.
