source flow/lib.tcl
source flow/levin_bwm/setup.tcl
open_stage place

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# SRAM clock gates
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops.  The gates in front of their clock pins are taken off
# the clock net here and hung beside the register tree's leaves once it is
# built.
set sram_gates [detach_macro_clock_gates $macros]

# The skew bound keeps the top's registers together: port budgets count
# from their mean, and registers on port paths must stay near it.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_enable -max_slew 60 -max_skew $max_skew
set_propagated_clock [all_clocks]

set leaves [register_leaves]
foreach entry $sram_gates {
    attach_macro_clock_gate {*}$entry $leaves BUFx24_ASAP7_75t_R
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# partition clock pins
# The tree builder balances each copy's clk pin against the longest clock
# path inside the partition.  The partition's budgets count from the mean
# latency of its registers instead, so each pin is delayed by buffers
# until that mean lands on the top's own mean, within half a buffer.
foreach block $blocks {
    set channel [open build/$block/${block}_slow.latency]
    regexp {mean_latency_ps\s+([0-9.]+)} [read $channel] -> inner_latency
    close $channel
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $block} {
            continue
        }
        set name [$inst getName]
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        set count 0
        while 1 {
            set top_mean [mean_clock_arrival clk slow]
            set arrival [get_property [get_pins $name/clk] arrival_max_rise]
            set gap [expr {$top_mean - $arrival - $inner_latency}]
            puts "balance: $name clk pin [format %.1f $arrival] ps, registers inside at [format %.1f [expr {$arrival + $inner_latency}]] ps, top mean [format %.1f $top_mean] ps"
            if {$gap < $balance_step / 2 || $count >= $balance_limit} {
                break
            }
            insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/clk] \
                -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay \
                -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
            incr count
            estimate_parasitics -placement
        }
        puts "balance: $name $count delay buffers"
    }
}

repair_clock_nets
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement

save_stage cts def
report_stage cts
