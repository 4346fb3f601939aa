set block bwm_quadrant
set build build/bwm_quadrant
set sdc constraints/bwm_quadrant.func.sdc
set macros {fakeregfile_128x64 fakeregfile_64x64}
set blocks {}

# layers
set signal_layers M2-M6
set clock_trunk_layers M5-M6
set clock_layer M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# outline
set core_rows 340
set utilization 0.62
set core_margin 0.54
set macro_channel 14.0
set macro_halo {1.08 0.54}

# clock tree
# Skew bound, ps.  Unbounded, the tree builder clocked the lane input
# registers 60 ps after the mean arrival that the lane budgets count from,
# and their port paths then took hold buffers at the register pins.
set max_skew 90

# scan
set scan_exclude {*reset_sync/* *u_sync/stage0*}
set scan_domains {}
set chain_limit 1000
