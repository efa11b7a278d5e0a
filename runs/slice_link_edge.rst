Link store pin edge of the slice
================================

After the read-data chain (``slice_read_chain.rst``), 37 of the 40 router
violations that sign-off read in the slice stood at the link store's west
edge, between y = 200 and 218 um, with two of the five LVS shorts. The link
store (fakeregfile_128x64) has its pins as 24 nm squares at the edge, and
its own M4 supply stripes begin 48 nm inside the edge, one M4 track above or
below a pin. Reading the routed wires showed that the router reached those
pins from M5: it dropped a via onto the pin from the M5 track over the
macro's edge, and the via's M4 landing and patch ran 84 nm into the macro,
next to the stripe::

    violation type: Lef58SpacingEndOfLine
        srcs: net:_014651_ inst:u_link_store.u_mem.u_macro
        bbox = (65.2080, 200.2640) - (65.2240, 200.3680) on Layer M4
    violation type: Metal Spacing
        srcs: net:_014651_ net:VDD
        bbox = (65.1720, 200.3280) - (65.2080, 200.3520) on Layer M4

The macro's obstruction covers M4 only from 0.1 um inside its edge. The
macro stage now closes M5 over that first 0.1 um of the link store, so that
the router reaches its pins on M4 from the west. Nothing else changed; the
slice was rebuilt from the macro stage, and the top from its floorplan with
the new slice views and the channel blockages of the same commit pair.

=====================================  ==================  ==================
slice, 4 threads                       build of 5f0a3ff    with the M5 edge
=====================================  ==================  ==================
router violations after routing        43                  0
router violations after the ECO stage  43                  0
sign-off routing (``--only``)          40 violations       pass
sign-off LVS (``--only``)              5 shorts            pass
setup at SS / hold at FF, ECO stage    +1.1 / +8.1 ps      +10.4 / +7.6 ps
flow's slew misses at SS, ECO stage    41                  4
=====================================  ==================  ==================

The ECO stage now also counts a setup slack under the level's 5 ps margin
as a miss and repairs to that margin, since sign-off's routed check of the
top on this build first read one input path at -1.0 ps where the flow had
read +3.2 ps. With it the flow reads +4.5 ps there, and sign-off still
-0.8 ps (``mc1_flow[7]`` into slice 1, through a port buffer that hold
repair left as an HB1xp67); that miss is an open item. The build of
commit 2860a67 also passed the early runs, the floorplan checks, both
equivalence checks, scan shift through every chain and flat timing (setup
+6.0 ps at SS, hold +7.6 ps at FF, skew 29.6 ps within a slice and 40.0 ps
across).

The routing and LVS figures are from ``signoff run --only routing,lvs`` on
the new build, which failed only because the open items for routing and
LVS had nothing left under them; both items were removed. The top on the
new views routed with no router violation, setup +3.2 ps and hold +7.7 ps
after its ECO stage. The slice's IR, DRC and the other checks were not run
on this build here; its whole run is still the one on the build of 5f0a3ff
(``signoff_slice_chain.rst``).
