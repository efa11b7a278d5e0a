Settings behind back-to-back shadowed writes
============================================

The interface then gave the core the new value of a shadowed register within
20 clk cycles of the write. With shadowed writes in consecutive hclk cycles
the AHB block held every set back: each such write took the staged set again
and cleared its settled flag, and a set leaves only once settled. The core
then took the settings about 12 clk cycles after the last write of the run,
however long the run was.

The bench's ``ahb`` run now has slice 2 send flow 0x2C in every cycle, moves
logical device 2 from host port 2 to 3 by a PORT_MAP write followed by 30
pipelined writes of CTRL, REFILL_PERIOD and HOST_CREDITS with their own
values, and then clears CTRL.ENABLE the same way. On the RTL of cc5b39b::

  BENCH ERROR at cycle 1075: flow 2C left 70 times on host2 more than 20 cycles after PORT_MAP sent it to host3
  BENCH ERROR at cycle 1075: flow 2C did not leave on host3 within 30 cycles of the PORT_MAP write
  BENCH ERROR at cycle 1174: slice 2 released 70 completions more than 20 cycles after CTRL.ENABLE was cleared

Fix
---

The shadowed registers pass through two copies one hclk edge apart in every
cycle, and the settings channel sends the second (d39f619). That copy is two
edges old, so the synchronized ``hresetn`` has already shown that the master
drove the write it holds, and the cuts at ``hresetn`` stay as they were. A
new unit run (``make settings-delay``) drives the AHB block alone with 4,000
PORT_MAP writes, 0 to 3 idle hclk cycles apart and now and then 25, while
the phase of the two clocks drifts through every value.

=============================================  =================  =================
figure                                         cc5b39b            d39f619
=============================================  =================  =================
``ahb``, first release on host port 3          not within 30      15 cycles
``ahb``, releases on port 2 after 20 cycles    70                 0
``settings-delay``, write to core, clk cycles  11 to 30           11 to 20
``settings-cut``, four-state checks            pass               pass (511)
AHB block registers                            731                808
synthesis, rrp_top cells                       53,162             53,110
synthesis, clock estimate                      met, 7 ps spare    met, 3 ps spare
=============================================  =================  =================

What was not checked
--------------------

The worst delay, 20 clk cycles, comes where a clk edge falls on an hclk
edge, which simulation resolves one way. A synchronizer that resolves late
at that phase can add a clk cycle in silicon, so the 20 cycles that the
interface then gave were met with no margin at that phase. The old RTL
reached 20 there too, with no back-to-back writes.
