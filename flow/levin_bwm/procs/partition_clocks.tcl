# Partition clock pins
#
# The tree builder balances each copy's clk pin against the longest clock
# path inside the partition.  The partition's budgets count from the mean
# latency of its registers instead, so each pin is delayed by buffers until
# that mean lands on the top's own mean, within half a buffer.  Both means
# are midway between the early and late arrival, as the port budgets take
# them.  The tree stage balances on placement estimates, and the ECO stage
# again on extracted wires, where the top's own mean comes out earlier and
# a pin that is now late by more than half a buffer loses one of its delay
# buffers (remove).  Partitions left late make the top's analysis, whose
# mean leaves their registers out, differ from flat timing of the whole
# block: setup into the partitions reads better and hold worse.

proc balance_partition_clocks {blocks buffer step limit estimate {remove 0}} {
    foreach block $blocks {
        set channel [open build/$block/${block}_slow.latency]
        regexp {mean_latency_ps\s+([0-9.]+)} [read $channel] -> inner_latency
        close $channel
        set copies {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $block} {
                lappend copies $inst
            }
        }
        foreach inst $copies {
            set name [$inst getName]
            set pin [$inst findITerm clk]
            lassign [$pin getAvgXY] found pin_x pin_y
            set count 0
            set removed 0
            while 1 {
                set top_mean [mean_clock_arrival clk slow]
                set arrival [midway_arrival [get_pins $name/clk] clk slow]
                set gap [expr {$top_mean - $arrival - $inner_latency}]
                puts "balance: $name clk pin [format %.1f $arrival] ps, registers inside at [format %.1f [expr {$arrival + $inner_latency}]] ps, top mean [format %.1f $top_mean] ps"
                if {$count >= $limit} {
                    break
                }
                if {$gap >= $step / 2 && $removed == 0} {
                    insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/clk] \
                        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay \
                        -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
                    incr count
                } elseif {$remove && $gap <= -$step / 2 && $count == 0} {
                    set driver [partition_clock_driver $pin]
                    if {![string match ${name}_clock_delay* $driver]} {
                        break
                    }
                    remove_buffers [list $driver]
                    incr removed
                } else {
                    break
                }
                if {$estimate} {
                    estimate_parasitics -placement
                }
            }
            puts "balance: $name $count delay buffers added, $removed taken out"
        }
    }
}

# the instance that drives a partition's clk pin
proc partition_clock_driver {pin} {
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}
