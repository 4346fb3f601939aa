set block levin_bwm
foreach script [glob -nocomplain flow/levin_bwm/procs/*.tcl] {
    source $script
}
set build build/levin_bwm
set sdc constraints/levin_bwm.func.sdc
# the resets' shift-mode hold budget in the layout stages (see the ports' constraints)
set layout_reset_hold 1
set macros {fakeram_256x128 fakeram_256x64}
set blocks {bwm_quadrant}

# layers
set signal_layers M2-M7
set clock_trunk_layers M6-M7
set clock_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# outline
set channel 10.0
set band_margin 4.0
set macro_channel 14.0
set macro_halo {1.08 0.54}
set partition_halo {0.54 0.54}

# clock tree
# Skew bound of the top's own registers, ps.  The tree builder keeps back
# about 70 ps for legalizing and routing, so a bound below that is spent
# before the tree is built and then ignored.
set max_skew 90
# Partition clock pins are delayed in steps of one buffer, each about
# 25 ps at the slow corner.
set balance_buffer BUFx4_ASAP7_75t_R
set balance_step 25.0
set balance_limit 12

# threshold voltage
# setup slack, ps, above which an SLVT cell becomes LVT; the ECO stage
# repairs setup to 25 ps, so its margin stands above that
set vt_relax_margin_place 60.0
set vt_relax_margin_eco 40.0

# scan
set scan_exclude {*reset_sync/* *u_sync/stage0*}
# The divider is bypassed in shift, so the AXI flops shift on clk and share
# chains with the core flops.  Apart, ten chains could not all stay under
# the limit.
set scan_domains {}
set chain_limit 1000
