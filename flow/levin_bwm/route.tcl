source flow/lib.tcl
source flow/levin_bwm/setup.tcl
open_stage cts
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_global_routing_layer_adjustment $signal_layers 0.25

# The tree builder gives its nets a double-spacing rule.  With it the
# router ran vertical trunk segments on M5 rather than M7, and the trunk
# share on M6-M7 fell below 90%; without it the trunks keep to M6-M7.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build/reports/route.drc.txt -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
filler_placement [filler_cells]
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route def verilog
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_stage route
