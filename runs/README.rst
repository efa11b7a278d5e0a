Runs
====

Each row is one run of the flow on committed RTL and scripts. Runs that
decided something have a record beside this file. Synthesis figures are the
estimate of synthesis with an ideal clock, so TNS, hold, overflow and DRC are
not known until layout (n/a). Commit names older than b6e876b belong to an
earlier history that this repository does not keep. The records of the runs
on 2026-12-22 name commits of a later history that did not land as such; its
files landed unchanged as commits 4ee4877 to the commit of these records:
111f24b (RTL freeze) is b2c2d30, c895940 and 2c9b319 are b2b4082, 84dd098 is
b868b90, and d0d7e70 is c3e2747.

========  =====  ===============  =========  ==========  ====  ====  ========  =====  ==========  ======================
RTL       FLOWS  level, settings  stage      WNS         TNS   hold  overflow  DRC    cell area   record
========  =====  ===============  =========  ==========  ====  ====  ========  =====  ==========  ======================
9c7ef76   144    slice, ports on  synthesis  -96 ps      n/a   n/a   n/a       n/a    23,293 um2  synth_ideal_clock.rst
                 the real clock
9c7ef76   128    slice            synthesis  +1 ps       n/a   n/a   n/a       n/a    22,773 um2  synth_flows.rst
9c7ef76   144    slice            synthesis  -67 ps      n/a   n/a   n/a       n/a    23,290 um2  synth_flows.rst
9c7ef76   256    slice            synthesis  -162 ps     n/a   n/a   n/a       n/a    28,166 um2  synth_flows.rst
9c7ef76   256    top              synthesis  +3 ps       n/a   n/a   n/a       n/a    11,679 um2  synth_flows.rst
8f14ff9   128    slice            synthesis  +6 ps       n/a   n/a   n/a       n/a    23,273 um2  synth_flows_128.rst
8f14ff9   128    top              synthesis  +0 ps       n/a   n/a   n/a       n/a    10,244 um2  synth_flows_128.rst
8f14ff9   128    slice, CI        ECO        +4.9 ps     0     +5.1  0         1,413  12,318 um2  ci_routed_run.rst
                                                               ps
8f14ff9   128    top, CI          ECO        -26 ps      -450  -7.6  0         152    13,341 um2  ci_routed_run.rst
                                                         ps    ps
s256      256    slice, early     placement  n/a         n/a   n/a   n/a       n/a    n/a         early_port_budgets.rst
s256      256    top, early       placement  n/a         n/a   n/a   n/a       n/a    n/a         early_port_budgets.rst
s144      144    top, crossings   placement  n/a         n/a   n/a   n/a       n/a    n/a         crossings_top.rst
004ac01   256    slice, CI        placement  +34 ps      0     n/a   n/a       n/a    32,292 um2  ci_first_run.rst
004ac01   256    top, CI          placement  -161 ps     -6.9  n/a   n/a       n/a    180,657     ci_first_run.rst
                                                         ns                           um2
a3ea1d1   144    slice, core on   global     +7.6 ps     0     -21   249       n/a    12,839 um2  slice_route_rows.rst
                 the core less    route                        ps
                 macros
a3ea1d1   144    slice, rows at   routing    -22 ps      -35   +8.5  0         17k    13,284 um2  slice_route_column.rst
                 64%                                     ps    ps
a3ea1d1   144    slice, rows at   ECO        +20 ps      0     +7.9  0         191    13,141 um2  slice_route_wide.rst
                 55%                                           ps
a3ea1d1   144    slice, pins      ECO        +39 ps      0     +6.5  0         310    13,160 um2  slice_route_wide.rst
                 spread, slew                                  ps
                 margin
a3ea1d1   144    slice, scan      ECO        +5.9 ps     0     +6.5  0         310    13,137 um2  slice_route_wide.rst
                 enable in every                               ps
                 repair
a3ea1d1   144    slice, M5        ECO        +37 ps      0     +8.6  0         19     13,124 um2  slice_route_wide.rst
                 straps end at                                 ps
                 the core
9d77abb   128    slice, rows at   ECO        +5.4 ps     0     +6.3  0         10k    12,481 um2  slice_route_128.rst
                 64%                                           ps
a3ea1d1   144    top, closed      routing    -36 ps      -300  +1.1  0         184    14,224 um2  top_route.rst
                 slice abstract                          ps    ps
a3ea1d1   144    top, edge        ECO        -9.6 ps     -15   +1.0  0         943    14,047 um2  top_route.rst
                 abstract                                ps    ps
a3ea1d1   144    top, closed      ECO        -8.7 ps     -33   -9.2  0         188    14,034 um2  top_route.rst
                 abstract again                          ps    ps
a3ea1d1   144    top, straps off  ECO        +0.1 ps     0     +1.3  0         185    13,775 um2  top_route.rst
                 the slices                                    ps
9d77abb   128    top, slices at   ECO        -18 ps      -191  +7.7  0         0      13,692 um2  top_route.rst
                 64%                                     ps    ps
f847f44   128    slice, clean CI  ECO        +7.9 ps     0     +5.9  0         10k    12,392 um2  ci_clean_f847f44.rst
                                                               ps
f847f44   128    top, clean CI    ECO        -7.7 ps     -13   +6.7  0         0      13,540 um2  ci_clean_f847f44.rst
                                                         ps    ps
f847f44   128    slice, chained   global     n/a         n/a   n/a   206       n/a    n/a         slice_merge_chain.rst
                 read merge       route
6f5bdc5   128    slice, write     routing    -0.1 ps     -0.1  +22   0         42k    n/a         slice_wbus_over_stacks.rst
                 bus over the                  (global                 ps              (round
                 stacks                        route)                                  10)
84dd098   128    slice, frozen    sign-off   +4.8 ps     0     +7.9  0         7,254  12,292 um2  signoff_slice.rst
                 RTL, mc_flow at                               ps
                 450 ps
84dd098   128    top, frozen RTL  sign-off   +3.8 ps     0     +9.3  0         0      n/a         signoff_top.rst
                                  (ECO)                        ps
83c1e79   128    slice, clean     routing    n/a         n/a   n/a   0         16.7k  n/a         slice_read_chain.rst
                 build                                                         (cut
                                                                               off,
                                                                               round
                                                                               6)
83c1e79   128    slice, link      global     +6.8 ps     0     +7.5  0         n/a    n/a         slice_read_chain.rst
                 store north      route                        ps
f66247e   128    slice, read      global     +0.2 ps     0     -8.2  0         n/a    n/a         slice_read_chain.rst
                 chain, link      route                        ps
                 store north
f66247e   128    slice, read      ECO        +1.1 ps     0     +8.1  0         43     12,485 um2  slice_read_chain.rst
                 chain, link                                   ps
                 store north
f66247e   128    slice, chain     routing    -2.8 ps     0     +8.0  0         737    n/a         slice_read_chain.rst
                 and bucket                    (global                 ps
                 straps                        route)
5f0a3ff   128    top on the       ECO        +1.0 ps     0     +9.4  0         0      n/a         slice_read_chain.rst
                 chained slice                                 ps
5f0a3ff   128    slice, whole     sign-off   +10.6 ps    0     +7.5  0         40     12,396 um2  signoff_slice_chain.rst
                 run                                           ps
78dbf57   128    top, CI          routed     +14.6 ps    0     +2.9  0         0      14,205 um2  ci_78dbf57.rst
                                  checks                       ps
5f0a3ff   128    top, whole run   sign-off   n/a         n/a   n/a   0         n/a    n/a         signoff_top_chain.rst
                 (partial)
78dbf57   128    top, whole run   sign-off   n/a         n/a   n/a   0         n/a    n/a         signoff_top_chain.rst
                 (partial, 23
                 checks passed)
2860a67   128    slice, link      ECO        +10.4 ps    0     +7.6  0         0      n/a         slice_link_edge.rst
                 store M5 edge                                 ps
2860a67   128    top, channel     ECO        +4.5 ps     0     +7.7  0         0      n/a         slice_link_edge.rst
                 end caps                                      ps
2860a67   128    top, routed      sign-off   -0.8 ps     -0.8  n/a   0         0      n/a         slice_link_edge.rst
                 checks                                  ps
719479e   128    top, dense M8    ECO        +5.4 ps     0     +6.1  0         0      n/a         top_grid_dense.rst
                 and M9 grid                                   ps
26735b7   128    slice, slew ECO  ECO        +10.5 ps    0     +7.6  0         0      n/a         signoff_slice_eco.rst
                                                               ps
26735b7   128    slice, whole     sign-off   +15.8 ps    0     +5.6  0         0      12,371 um2  signoff_slice_eco.rst
                 run                                           ps
26735b7   128    top, delay cell  ECO        -11.6 ps    -27   +7.6  0         0      n/a         top_eco_trade.rst
                 trade                                   ps    ps
47d6c1e   128    top, trade on    ECO        -37.9 ps    -575  +7.6  0         0      n/a         top_eco_trade.rst
                 2,000 paths                             ps    ps
d6cb7ba   128    top, locked      ECO        -34.4 ps    -1.8  +7.6  0         626    n/a         top_eco_trade.rst
                 legalization                            ns    ps
26735b7   128    top, whole run   sign-off   +6.6 ps     0     -0.6  0         0      n/a         signoff_top_eco.rst
                                                               ps
b5a36b1   128    slice, whole     sign-off   +15.8 ps    0     +5.6  0         0      12,371 um2  signoff_two_builds.rst
                 run, rebuilt                                  ps
b5a36b1   128    top, whole run   sign-off   +6.6 ps     0     -0.6  0         0      n/a         signoff_two_builds.rst
                 (complete)                                    ps
b5a36b1   128    top, wires       ECO        +4.5 ps     0     +4.6  0         0      n/a         top_port_hold.rst
                 before the                                    ps
                 constraints
b5a36b1   128    top, same,       sign-off   +12.6 ps    0     -1.6  0         n/a    n/a         top_port_hold.rst
                 slack only                                    ps
b5a36b1   128    top, port hold   sign-off   +10.3 ps    0     -0.5  0         n/a    n/a         top_port_hold.rst
                 trade, floor 0                                ps
e85dc18   128    top, port hold   ECO        -3.8 ps     -10   +6.6  0         0      n/a         top_port_hold.rst
                 trade, floor -4                         ps    ps
e85dc18   128    top, slack only  sign-off   +7.5 ps     0     +2.0  0         n/a    n/a         top_port_hold.rst
                                                               ps
e85dc18   128    slice, whole     sign-off   +15.8 ps    0     +3.5  0         0      12,371 um2  signoff_two_builds.rst
                 run                                           ps
32c5421   128    slice            synthesis  +5.0 ps     n/a   n/a   n/a       n/a    23,358 um2  search_order.rst
bc0fa03   128    slice, search    synthesis  +3.8 ps     n/a   n/a   n/a       n/a    23,483 um2  search_order.rst
                 order
aebbc30   128    slice, ir alone  sign-off   n/a         n/a   n/a   n/a       n/a    n/a         slice_wbus_load.rst
                 (VDD 1.35%)
ffa1693   128    slice, whole     sign-off   n/a         n/a   n/a   0         0      n/a         slice_wbus_load.rst
                 run (VDD 1.69%)
2d2ebb1   128    slice            ECO        +19.6 ps    0     +7.5  0         0      n/a         slice_wbus_load.rst
                                                               ps
2d2ebb1   128    top              ECO        +8.0 ps     0     +6.1  0         0      n/a         top_size.rst
                                                               ps
2d2ebb1   128    slice, whole     sign-off   n/a         n/a   n/a   n/a       0      n/a         slice_wbus_load.rst
                 run (VSS 1.07%)
95e5068   128    slice, whole     sign-off   n/a         n/a   n/a   n/a       0      n/a         ir_spread.rst
                 run (VDD 1.15%)
95e5068   128    top              ECO        +3.4 ps     0     +3.2  0         0      n/a         ir_spread.rst
                                                               ps
93c219c   128    slice            ECO        +36.7 ps    0     +7.3  0         0      n/a         ir_spread.rst
                                                               ps
1146963   128    top              ECO        +10.4 ps    0     +4.0  0         0      n/a         ir_spread.rst
                                                               ps
1146963   128    slice, whole     sign-off   n/a         n/a   n/a   n/a       0      n/a         ir_spread.rst
                 run (VDD 0.77%)
1146963   128    top, whole run   sign-off   +9.7 ps     0     +4.0  n/a       n/a    n/a         ir_spread.rst
                 (not ended)                                   ps
1146963   128    top, ir alone    sign-off   n/a         n/a   n/a   n/a       n/a    n/a         ir_spread.rst
                 (VSS 1.30%)
ab96c79   128    slice, search    synthesis  +0.8 ps     n/a   n/a   n/a       n/a    23,502 um2  search_order.rst
                 floors
d39f619   128    top, settings    synthesis  +3 ps       n/a   n/a   n/a       n/a    10,220 um2  settings_delay.rst
                 copies
13fff2c   128    slice            ECO        +8.2 ps     0     +4.9  0         0      n/a         signoff_13fff2c.rst
                                                               ps
13fff2c   128    top              ECO        +0.5 ps     0     +7.2  0         0      n/a         signoff_13fff2c.rst
                                                               ps
13fff2c   128    slice, whole     sign-off   +8.3 ps     0     +4.9  n/a       0      12,575 um2  signoff_13fff2c.rst
                 run (VDD 0.87%)                               ps
13fff2c   128    top, slack       sign-off   +3.5 ps     0     +7.2  n/a       n/a    n/a         signoff_13fff2c.rst
                 alone                                         ps
13fff2c   128    top, whole run   sign-off   +3.5 ps     0     +7.2  n/a       0      13,890 um2  signoff_13fff2c.rst
                 (VDD 1.31%)                                   ps
========  =====  ===============  =========  ==========  ====  ====  ========  =====  ==========  ======================
