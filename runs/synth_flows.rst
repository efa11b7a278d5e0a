Slice size: choice of FLOWS
===========================

The slice was synthesized at every accepted size, FLOWS = 128 to 256 in steps
of 16, from the RTL of commit 9c7ef76, at SS with LVT, RVT and SLVT and an
ideal clock (see the record on output budgets). The plan's estimate is
72,000 cells a slice, and the size is set to come nearest it, with no logic
added or removed.

=====  ========  ===========  =========  =======  =====  ===========  ==========
FLOWS  cells     logic cells  registers  buffers  SLVT   clock miss   cell area
=====  ========  ===========  =========  =======  =====  ===========  ==========
128    70,034    52,229       13,841     17,803   21.1%  met, +1 ps   22,773 um2
144    73,898    55,028       14,795     18,868   13.8%  67 ps        23,290 um2
160    78,743    58,896       15,749     19,845   11.2%  112 ps       23,964 um2
176    82,379    62,308       16,703     20,069   11.0%  130 ps       24,568 um2
192    88,608    67,027       17,657     21,579   14.6%  83 ps        25,349 um2
208    94,119    70,536       18,611     23,581    7.9%  194 ps       26,049 um2
224    98,697    74,768       19,565     23,927   10.9%  134 ps       26,765 um2
240    102,719   78,261       20,519     24,456   10.0%  226 ps       27,409 um2
256    108,530   82,818       21,473     25,710   11.5%  162 ps       28,166 um2
=====  ========  ===========  =========  =======  =====  ===========  ==========

Cells are standard cells without the 13 macros, counted by
``scripts/cell_counts.py``. Logic cells leave out buffers, inverters and ties.
The miss is the synthesis estimate of the worst path.

Choice
------

We take FLOWS = 144: 73,898 cells, 2.6% over the estimate. FLOWS = 128 gives
70,034, 2.7% under, so the two are nearly tied, and a small RTL change can
move either by that much. 144 is the nearer by the count and keeps nine
logical devices a slice instead of eight. Going from 256 to 144 takes 32% off
the slice, and 128 would take 35%.

For the design to be built at this size, ``rrp_slice`` must default to
FLOWS = 144, since the top instantiates it without a parameter, and the
top's counters should be given the same FLOWS. The top was synthesized with
the counters at 256 flows: 64,431 cells of its own logic, under its ceiling
of 68,000.

Worst paths
-----------

At FLOWS = 144 two loops set the clock, both about 65 ps short::

  u_bucket.g_bank[2].u_mem.u_macro/rdata_out[44] -> u_bucket.cap_sum[66]
    arrives 850.1, needed 782.9, slack -67.2
    (macro read at 240 ps, then the 22-bit TOKENS + RATE sum in the same cycle)
  u_select.rel_flow[0] -> u_flow_table.order[206]
    arrives 845.8, needed 781.8, slack -64.0
    (age-order update from the release of the cycle before, 27 cells deep)

At FLOWS = 256 the age-order update alone misses by 162 ps, and the bucket
request input ``bkt_req`` reaches ``u_bucket.state`` 134 ps late. The top's
worst path is inside the counters (``u_counters2.read_flow[4]`` to
``stage2_low[3]``), met with 3 ps to spare.

Not checked
-----------

No layout was run at any size other than the first, and the counts carry no
placement buffers. The testbench has not been run at FLOWS = 144. The top's
count with its counters at 144 flows is not measured.

Later
-----

The search and flow table were restructured afterwards and the slice grew,
so the size was measured again and moved to FLOWS = 128 (see the record on
FLOWS = 128). Layout runs before that change are at 144.
