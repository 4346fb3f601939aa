source flow/lib.tcl
source flow/bwm_quadrant/setup.tcl

# One corner a session: with both loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
open_stage $stage [list $corner]

if {$stage in {route eco}} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    # The timer takes an extraction only through SPEF, so it is written and
    # read back: without it the view's arcs and latency carry no wire delay.
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/view_$corner.spef
    read_spef $build/view_$corner.spef
} elseif {$stage eq "cts"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${block}_$corner $build/${block}_$corner.lib

# The mean clock latency of the partition's registers from its clk port,
# which the top adds to the arrival at each copy's clk pin when it
# balances its tree (the timing view carries only the shortest and longest
# path).
set latency [open $build/${block}_$corner.latency w]
puts $latency "mean_latency_ps [format %.1f [expr {[mean_clock_arrival clk $corner] - [get_property [get_ports clk] arrival_max_rise]}]]"
close $latency
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$block.lef
}
