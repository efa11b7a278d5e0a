Size of the top's own logic against its planned cells
=====================================================

The top's limits give ``cells = 34000``, the planned cells of the top's own
logic, and sign-off's size check holds synthesis to 1.5 times that, 51,000
cells. It had read a ceiling of 68,000 before.

Synthesis of the top on the RTL of b13bd2b (FLOWS = 128, the slices black
boxes) gives 53,162 cells and 19,536 registers (``build/synth/rrp_top/results.rpt``
of that build). Of the registers, 15,388 were the crossbar's on the RTL
before the AHB block's staging (53,067 cells, 19,396 registers), read from
synthesis's register record:

=========================================  =========
crossbar part                              registers
=========================================  =========
four FIFOs, five slots of 536 bits each    10,720
four FIFO head registers of 536 bits        2,144
four host port output registers             2,144
FIFO and port control                         380
=========================================  =========

Each slot, head and output register moves a whole completion (512 data bits,
tag, flow and port), so the crossbar alone holds about 15,400 flops, nearly
half the plan's 34,000 cells, before its read chains and the port muxes,
which add about 2 cells a bit. The four counters (840 registers each), the
AHB block (about 590, with the staged channels 730) and the time base make
up the rest.

Nothing was cut to meet the figure: the FIFO depth of 6 is the crossbar's
credit loop (plan, section Crossbar), and the slots are already clock-gated,
so they hold no load multiplexers. The check stays open with the figure and
this cause (``signoff/pending``, ``rrp_top:size``).
