Top setup: trading delay cells in the ECO stage
===============================================

Sign-off read the top's worst setup path on the build of 2860a67 at -0.8 ps,
where the flow's ECO stage read +4.5 ps: ``mc1_flow[7]`` into slice 1,
through an input buffer that hold repair had made an HB1xp67 (52 ps at SS).
On that path FF had 22 ps of hold to spare. Hold repair puts delay cells on
a path whenever a corner asks for them before routing, and setup repair
never takes them back, so the ECO stage now trades them: on each path
under the setup margin, each delay cell or hold buffer takes a faster
master (BUFx6f, BUFx4, BUFx2 or HB1xp67) where that improves setup and
keeps hold at the endpoint, and the worst hold anywhere, above the hold
margin. The top's setup margin went from 5 to 10 ps in the same commit as
the grid change (719479e).

The top's input paths into the slices turned out to swing from build to
build. Each build below is the flow at four threads on the named commit,
and its figures are the flow's, at SS for setup and FF for hold:

=========  ===========================  =================  ======================  ====================
commit     slice views                  stage 12           after the ECO stage     trades, rerouted
=========  ===========================  =================  ======================  ====================
719479e    2860a67                      +5.2 / +1.0 ps     +5.4 / +6.1 ps          none in the stage;
                                                                                   a probe of the trade
                                                                                   gave +12.6 / +6.1 ps
                                                                                   with 18 trades
e3952b4    e3952b4 (slew ECO)           -10.1 ps, 297      not finished after 18   every buffer of 200
                                        endpoints          minutes, stopped        paths tried
26735b7    99e70e5 (slew ECO kept out   -25.8 ps, 570      -11.6 / +7.6 ps, TNS    485, 5,729 nets
           of repair)                   endpoints          -27 ps, no router
                                                           violation
47d6c1e    as 26735b7                   as 26735b7         -37.9 / +7.6 ps, TNS    2,942, 11,592 nets
                                                           -575 ps
d6cb7ba    as 26735b7                   as 26735b7         -34.4 / +7.6 ps, 626    1,286 (unchanged
                                                           router violations       cells locked)
=========  ===========================  =================  ======================  ====================

The slice views of the last three rows are the same files. The slice's
change between 2860a67 and 99e70e5 is four inverters upsized in its write
bus, which leaves its timing views' arcs at the ports much as they were, so
the swing comes from the top's own placement, tree and repair.

Trading on more paths moved so many cells in legalization that the rerouted
nets came out slower than before, and locking the unchanged cells left the
resized ones too little room to route. So the stage keeps its 26735b7 form
(commit 72d4b2c), and the build of 26735b7 is the one that went to the whole
run.

A trial that was not committed gave hold repair at the repair and global
route stages the setup margin too (``-setup_margin`` beside
``-hold_margin``), on the same slice views. Hold repair then stopped short
(FF hold -28.6 ps at global route), and after the ECO stage the top read
setup +0.1 ps and hold -3.9 ps (TNS -7.5 ps); with the ECO stage's own hold
repair left without the margin it read 0.0 and -3.8 ps. Neither form meets
both. Another trial that was not committed put a ``BUFx4`` (LVT) before
each slice's clock pin once the tree stood, to clock the slices' registers
nearer the top's own (flat timing has them 10 to 19 ps earlier at SS); after
the ECO stage the top read setup -14.4 ps and hold -0.9 ps, no better. The paths run from the ports to the slices' pins through one to three
buffers, and the window between the slice pin's hold time at FF and its
setup time at SS is narrow against the top's tree latency, so the next step
is to read that window per port and place the delay where it costs the
least setup, rather than to sweep repair settings.
