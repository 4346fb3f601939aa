source flow/lib.tcl
source flow/levin_bwm/setup.tcl
source flow/levin_bwm/hold_trim.tcl
open_stage route
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# one round of repair on extracted wires, then the touched nets again
# The timer takes an extraction only through SPEF, so it is read back.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/eco_start.spef
read_spef $build/eco_start.spef
remove_fillers
global_route -start_incremental

# partition clock pins on extracted wires
balance_partition_clocks $blocks $balance_buffer $balance_step $balance_limit 0 1
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
relax_threshold_voltage $vt_relax_margin_eco
# The router's extraction gives vias no resistance and reads routed setup
# about 11 ps better than sign-off's on the worst path (+15.2 against
# +4.3 ps on the recompute engine's accumulator), so setup is repaired to
# 25 ps to keep about 10 ps at sign-off.
repair_timing -setup -hold -setup_margin 25 -hold_margin 5
# Timing repair resizes and moves cells after the limits were met, so the
# limits are repaired again, with the margin that the new wires take.  At
# 20 ps a long net between two slew buffers still read 150.7 ps at
# sign-off against the 150 ps limit.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
restore_port_buffers BUFx2_ASAP7_75t_R {clk}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/eco.drc.txt -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
filler_placement [filler_cells]
global_connect

save_stage eco def verilog
write_def $build/final.def
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# hold buffers that flat setup cannot afford, judged on this result
set trimmed [flat_hold_trim]
if {[llength $trimmed]} {
    foreach name $trimmed {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            error "hold trim: no instance $name"
        }
    }
    remove_fillers
    global_route -start_incremental
    remove_buffers $trimmed
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco.drc.txt -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
    filler_placement [filler_cells]
    global_connect
    save_stage eco def verilog
    write_def $build/final.def
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/final.spef
    read_spef $build/final.spef
}
report_stage eco
