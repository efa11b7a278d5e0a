# Deliberately bad settings for the floorplan check: layers above the slice's M6, chains of two flops
set target_utilization 0.64
set macro_halo 1.0
set signal_layers M2-M7
set chain_limit 2
