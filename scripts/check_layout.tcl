source scripts/verdict.tcl

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}

proc plain {name} {
    string map {\\/ /} $name
}

if {[catch {
    set level $::env(CHECK_LEVEL)
    set def $::env(CHECK_DEF)
    set setup flow/$level/setup.tcl
    if {[info exists ::env(CHECK_SETUP)]} {
        set setup $::env(CHECK_SETUP)
    }
    foreach path [list $def $setup] {
        if {![file exists $path]} {
            error "missing $path"
        }
    }
    source $setup

    # targets of the plan
    if {$level eq "bwm_quadrant"} {
        set top_signal_layer 6
        set trunk_layers {5 6}
        set outline {190 230 85 100}
        set start_target 62.0
        # one site column of the core and the rounding of the figure
        set start_tolerance 0.1
    } else {
        set top_signal_layer 7
        set trunk_layers {6 7}
        set outline {205 250 460 530}
        set start_target ""
    }
    set floorplan_def [file join [file dirname $def] floorplan.def]
    set slvt_limit 35.0
    set chain_limit_target 1000
    set channel_limit 12.0

    # settings
    lassign [split $signal_layers -] low high
    figure signal_layer_top $high
    require signal_layer_top [expr {[layer_number $high] == $top_signal_layer}]
    lassign [split $clock_trunk_layers -] low high
    figure clock_trunk_layers $clock_trunk_layers
    require clock_trunk_layers [expr {[layer_number $low] == [lindex $trunk_layers 0] && [layer_number $high] == [lindex $trunk_layers 1]}]
    figure chain_limit $chain_limit
    require chain_limit [expr {$chain_limit <= $chain_limit_target}]
    require scan_exclude_synchronizers [expr {"*u_sync/stage0*" in $scan_exclude && "*reset_sync/*" in $scan_exclude}]

    # layout
    set kit build/kit
    set block_lefs {}
    foreach block $blocks {
        lappend block_lefs build/$block/$block.lef
    }
    read_kit_lefs $kit $macros $block_lefs
    read_def $def
    if {[info exists ::env(CHECK_EDIT)]} {
        source $::env(CHECK_EDIT)
    }
    set chip [ord::get_db_block]
    set units [expr {double([$chip getDbUnitsPerMicron])}]
    set die [$chip getDieArea]
    set die_width [expr {[$die dx] / $units}]
    set die_height [expr {[$die dy] / $units}]
    set core [$chip getCoreArea]
    figure die_width_um [format %.2f $die_width]
    figure die_height_um [format %.2f $die_height]
    lassign $outline least_width most_width least_height most_height
    require die_width_um [expr {$die_width >= $least_width && $die_width <= $most_width}]
    require die_height_um [expr {$die_height >= $least_height && $die_height <= $most_height}]

    # cells, flavours, utilization
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set slvt 0
    set unplaced 0
    set macros_found {}
    foreach inst [$chip getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros_found $inst
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match *FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    figure cells $cells
    figure unplaced $unplaced
    figure utilization_pct [format %.1f $utilization]
    figure slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]
    require unplaced [expr {$unplaced == 0}]
    require slvt_pct [expr {100.0 * $slvt / max(1, $cells) <= $slvt_limit}]

    # starting utilization, from the cells of the floorplan's database
    if {$start_target ne ""} {
        if {![file exists $floorplan_def]} {
            error "missing $floorplan_def"
        }
        set start_area 0.0
        set components 0
        set handle [open $floorplan_def]
        while {[gets $handle line] >= 0} {
            if {[string match "COMPONENTS *" $line]} {
                set components 1
                continue
            }
            if {[string match "END COMPONENTS*" $line]} {
                break
            }
            if {!$components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
                continue
            }
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "unknown master $master_name in $floorplan_def"
            }
            if {[$master isBlock] || [string match TAPCELL* $master_name] || [string match *FILLER* $master_name]} {
                continue
            }
            set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / $units / $units}]
        }
        close $handle
        if {!$components || $start_area == 0.0} {
            error "no cells in $floorplan_def"
        }
        set start_utilization [expr {100.0 * $start_area / ($core_area - $macro_area)}]
        figure start_utilization_pct [format %.2f $start_utilization]
        require start_utilization_pct [expr {abs($start_utilization - $start_target) <= $start_tolerance}]
    }

    # keep-outs: no cell within a macro's halo
    lassign $macro_halo halo_x halo_y
    set keepouts {}
    foreach inst $macros_found {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo_x * $units}] [expr {[$box yMin] - $halo_y * $units}] \
            [expr {[$box xMax] + $halo_x * $units}] [expr {[$box yMax] + $halo_y * $units}]]
    }
    set intruders 0
    foreach inst [$chip getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr intruders
                break
            }
        }
    }
    figure cells_in_keepouts $intruders
    require cells_in_keepouts [expr {$intruders == 0}]

    # pin sides
    proc pin_side {term die} {
        set box [$term getBBox]
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        if {[$box yMin] <= [$die yMin]} { return south }
        if {[$box yMax] >= [$die yMax]} { return north }
        return inside
    }
    if {$level eq "bwm_quadrant"} {
        set sides {ing_* west scan_in* west clk west vrd_* east scan_out* east bc_* south rb_* south rst_n south
            scan_mode south scan_en south}
    } else {
        set sides {ing_* west scan_in* west clk west rst_n west scan_mode west scan_en west vrd_* east scan_out* east
            s_axi_* north axi_* north link_up* north irq north err_rail* north}
    }
    set misplaced 0
    foreach term [$chip getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$term getName]
        set wanted ""
        foreach {pattern side} $sides {
            if {[string match $pattern $name]} {
                set wanted $side
                break
            }
        }
        if {$wanted eq ""} {
            puts "unplanned_pin $name"
            incr misplaced
        } elseif {[pin_side $term $die] ne $wanted} {
            puts "misplaced_pin $name [pin_side $term $die]"
            incr misplaced
        }
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[layer_number [[$shape getTechLayer] getName]] > $top_signal_layer} {
                    puts "pin_above_top_layer $name"
                    incr misplaced
                }
            }
        }
    }
    figure misplaced_pins $misplaced
    require misplaced_pins [expr {$misplaced == 0}]

    # macros
    set wrong 0
    set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    if {$level eq "bwm_quadrant"} {
        set spans {}
        foreach inst $macros_found {
            set name [plain [$inst getName]]
            set box [$inst getBBox]
            if {![regexp {u_lane([0-3])/u_(bank0|bank1|table)/} $name -> lane kind]} {
                puts "unplanned_macro $name"
                incr wrong
                continue
            }
            set north [expr {[$box yMin] + [$box yMax] > 2 * $die_middle_y}]
            set orient [$inst getOrient]
            if {$north != ($lane < 2) || $orient ni [expr {$north ? {R0 MY} : {MX R180}}]} {
                puts "misoriented_macro $name $orient"
                incr wrong
            }
            if {[$box xMax] > $die_middle_x} {
                puts "macro_east_of_centre $name"
                incr wrong
            }
            dict lappend spans $lane [$box xMin] [$box xMax]
        }
        dict for {lane edges} $spans {
            set width [expr {([tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges]) / $units}]
            figure lane${lane}_macro_span_um [format %.1f $width]
            if {$width > 3 * 8.36 + 2 * $macro_channel + 1.0} {
                puts "lane_macros_apart $lane"
                incr wrong
            }
        }
    } else {
        set order {}
        set widest 0.0
        set spans {}
        foreach inst $macros_found {
            set name [plain [$inst getName]]
            set box [$inst getBBox]
            if {[regexp {^u_quadrant([0-3])$} $name -> quadrant]} {
                lappend order [list $quadrant [$box yMin]]
                set orient [$inst getOrient]
                if {$orient ne [expr {$quadrant >= 2 ? "MX" : "R0"}]} {
                    puts "misoriented_partition $name $orient"
                    incr wrong
                }
                set west [expr {([$box xMin] - [$die xMin]) / $units}]
                set east [expr {([$die xMax] - [$box xMax]) / $units}]
                set widest [expr {max($widest, $west, $east)}]
                dict set spans $quadrant [list [$box yMin] [$box yMax]]
                if {$west > $channel_limit || $east > $channel_limit} {
                    puts "channel_too_wide $name"
                    incr wrong
                }
            }
        }
        # north and south channels, and those between quadrants 0 and 1 and 2 and 3
        if {[dict size $spans] == 4} {
            set gaps [list [expr {[$die yMax] - [lindex [dict get $spans 0] 1]}] \
                [expr {[lindex [dict get $spans 0] 0] - [lindex [dict get $spans 1] 1]}] \
                [expr {[lindex [dict get $spans 2] 0] - [lindex [dict get $spans 3] 1]}] \
                [expr {[lindex [dict get $spans 3] 0] - [$die yMin]}]]
            foreach gap $gaps {
                set widest [expr {max($widest, $gap / double($units))}]
            }
        }
        figure channel_widest_um [format %.2f $widest]
        require channel_widest_um [expr {$widest <= $channel_limit}]
        set by_height [lmap entry [lsort -integer -decreasing -index 1 $order] {lindex $entry 0}]
        figure partition_order [join $by_height ,]
        if {$by_height ne {0 1 2 3}} {
            incr wrong
        }
        foreach inst $macros_found {
            set name [plain [$inst getName]]
            if {[string match u_recompute/* $name]} {
                set box [$inst getBBox]
                set q1 [[$chip findInst u_quadrant1] getBBox]
                set q2 [[$chip findInst u_quadrant2] getBBox]
                if {[$box yMin] < [$q2 yMax] || [$box yMax] > [$q1 yMin]} {
                    puts "sram_outside_band $name"
                    incr wrong
                }
            }
        }
    }
    figure misplaced_macros $wrong
    require misplaced_macros [expr {$wrong == 0}]

    # scan chains, traced from each scan input through SI and QN
    set scan_flops 0
    set plain_flops 0
    set excluded_in_scan 0
    foreach inst [$chip getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr scan_flops
            foreach pattern $scan_exclude {
                if {[string match $pattern [plain [$inst getName]]]} {
                    incr excluded_in_scan
                }
            }
        } elseif {[string match DFF* $master]} {
            set kept 0
            foreach pattern $scan_exclude {
                if {[string match $pattern [plain [$inst getName]]]} {
                    set kept 1
                }
            }
            if {!$kept} {
                incr plain_flops
            }
        }
    }
    # the next scan flop and the ports that a net reaches through buffers,
    # inverters and delay cells that repair may have put in
    proc reach {net} {
        set next ""
        set ports {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach out [$net getBTerms] {
                lappend ports [$out getName]
            }
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[$pin isOutputSignal]} {
                    continue
                }
                if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                    set next $inst
                } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        return [list $next $ports]
    }

    set chains 0
    set longest 0
    set on_chains 0
    set broken 0
    foreach term [$chip getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} {
            continue
        }
        set net [$term getNet]
        set length 0
        set seen {}
        set ends 0
        while 1 {
            lassign [reach $net] next ends_here
            set ends [expr {"scan_out\[$index\]" in $ends_here}]
            if {$next eq "" || [dict exists $seen [$next getName]]} {
                break
            }
            dict set seen [$next getName] 1
            incr length
            set net [[$next findITerm QN] getNet]
            if {$net eq "NULL"} {
                set ends 0
                break
            }
        }
        if {$length == 0} {
            continue
        }
        incr chains
        incr on_chains $length
        set longest [expr {max($longest, $length)}]
        if {!$ends} {
            puts "chain_without_output $index"
            incr broken
        }
    }
    figure scan_flops $scan_flops
    figure plain_flops $plain_flops
    figure chains $chains
    figure longest_chain $longest
    figure flops_off_chains [expr {$scan_flops - $on_chains}]
    figure synchronizers_in_chains $excluded_in_scan
    require chains [expr {$chains > 0}]
    require longest_chain [expr {$longest <= $chain_limit_target}]
    require flops_off_chains [expr {$scan_flops == $on_chains}]
    require plain_flops [expr {$plain_flops == 0}]
    require synchronizers_in_chains [expr {$excluded_in_scan == 0}]
    require broken_chains [expr {$broken == 0}]
} message]} {
    puts "ERROR $message"
    exit 2
}

finish_check check_layout
