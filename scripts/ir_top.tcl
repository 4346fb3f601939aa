source scripts/verdict.tcl

# the top's share of the drop, percent of the supply
set limit_pct 2.0
# supply at the typical corner, volts
set supply 0.7
# toggle rate of the top's inputs and registers, per clock cycle
set activity 0.2
# SRAM power estimates of the requirements, watts
set sram_watts {fakeram_256x128 2.5e-3 fakeram_256x64 1.5e-3}

if {[catch {
    set net $::env(IR_NET)
    if {$net ni {VDD VSS}} {
        error "IR_NET is $net, not VDD or VSS"
    }
    # The grade sets the top's constraints and the partitions' sign-off row.
    set grade $::env(IR_GRADE)
    if {$grade ni {1100 1200}} {
        error "IR_GRADE is $grade, not 1100 or 1200"
    }
    set ::env(SPEED_GRADE) $grade
    set row_suffix [expr {$grade eq "1100" ? "" : "_$grade"}]
    set inputs build
    if {[info exists ::env(IR_INPUTS)]} {
        set inputs $::env(IR_INPUTS)
    }
    set out build/ir
    if {[info exists ::env(IR_OUT)]} {
        set out $::env(IR_OUT)
    }
    set kit build/kit
    set platform $::env(FLOW_HOME)/platforms/asap7
    source flow/levin_bwm/setup.tcl
    set top $block
    set partitions $blocks
    set def $inputs/$top/final.def
    set spef $inputs/$top/final.spef
    foreach path [list $def $spef $platform/setRC.tcl runs/signoff.csv] {
        if {![file exists $path]} {
            error "missing $path"
        }
    }
    file mkdir $out

    # partition power from sign-off at the same grade
    set partition_watts {}
    set csv [open runs/signoff.csv]
    foreach line [split [read $csv] \n] {
        lassign [split $line ,] name key value
        foreach partition $partitions {
            if {$name eq "$partition$row_suffix" && $key eq "power_mw"} {
                dict set partition_watts $partition [expr {$value * 1e-3}]
            }
        }
    }
    close $csv
    foreach partition $partitions {
        if {![dict exists $partition_watts $partition]} {
            error "runs/signoff.csv has no power_mw for $partition$row_suffix"
        }
        figure ir_top_partition_power_mw_${net}_$grade [format %.2f [expr {[dict get $partition_watts $partition] * 1e3}]]
    }

    # views
    set block_lefs {}
    foreach partition $partitions {
        foreach path [list $inputs/$partition/$partition.lef $inputs/$partition/${partition}_typical.lib] {
            if {![file exists $path]} {
                error "missing $path"
            }
        }
        lappend block_lefs $inputs/$partition/$partition.lef
    }
    read_kit_lefs $kit $macros $block_lefs
    define_corners typical
    read_kit_liberty $kit typical TT $macros
    foreach partition $partitions {
        read_liberty -corner typical $inputs/$partition/${partition}_typical.lib
    }
    read_def $def
    if {[read_spef $spef] != 1} {
        error "$spef was not read"
    }

    # constraints as sign-off reads them
    unset -nocomplain ::env(LAYOUT_SCAN_FREE)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_power_activity -input -activity $activity
    set_power_activity -global -activity $activity

    # sheet resistances
    set tech [ord::get_db_tech]
    set rc [open $platform/setRC.tcl]
    set sheet {}
    foreach line [split [read $rc] \n] {
        if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name per_um]} {
            set layer [$tech findLayer $name]
            # kilo-ohms per micron at the minimum width
            dict set sheet $name [expr {$per_um * 1e3 * [ord::dbu_to_microns [$layer getWidth]]}]
        } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name per_cut]} {
            dict set sheet $name [expr {$per_cut * 1e3}]
        }
    }
    close $rc
    foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
        if {![dict exists $sheet $name]} {
            error "setRC.tcl gives no resistance for $name"
        }
    }
    # The platform gives M8 and M9 no resistance, so they take M7's.
    dict set sheet M8 [dict get $sheet M7]
    dict set sheet M9 [dict get $sheet M7]
    dict for {name ohms} $sheet {
        [$tech findLayer $name] setResistance $ohms
    }

    # macro and cell power
    set block [ord::get_db_block]
    set macro_total 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $partition_watts $master]} {
            set watts [dict get $partition_watts $master]
        } elseif {[dict exists $sram_watts $master]} {
            set watts [dict get $sram_watts $master]
        } else {
            continue
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner typical
        set macro_total [expr {$macro_total + $watts}]
    }
    figure ir_top_macro_power_mw_${net}_$grade [format %.1f [expr {$macro_total * 1e3}]]
    with_output_to_variable text {report_power -corner typical}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> cells_total]} {
        error "the timer gave no total power"
    }
    figure ir_top_cell_power_mw_${net}_$grade [format %.1f [expr {$cells_total * 1e3}]]

    # bump feed points
    set points [exec python3 scripts/bump_sources.py $def]
    set found [regexp -inline "sources\\.$net = \\\[(\[^\n\]*)\\\]" $points]
    if {![llength $found]} {
        error "scripts/bump_sources.py printed no sources for $net"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set vsrc [open $out/$net.sources.csv w]
    set count 0
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [lindex $found 1]] {
        puts $vsrc "$x, $y, 1.6, $volts"
        incr count
    }
    close $vsrc
    if {$count == 0} {
        error "no M9 feed point for $net"
    }
    figure ir_top_sources_${net}_$grade $count

    # test case edits
    if {[info exists ::env(IR_EDIT)]} {
        source $::env(IR_EDIT)
    }

    # solve
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0
    with_output_to_variable text {
        analyze_power_grid -net $net -corner typical -vsrc $out/$net.sources.csv \
            -voltage_file $out/$net.voltage.csv
    }
    puts $text
    if {![regexp -line {^Worstcase IR drop:\s+(\S+)} $text -> worst]} {
        error "the solver gave no worst drop"
    }
    if {![regexp -line {^Total power\s*:\s+(\S+)} $text -> total]} {
        error "the solver gave no total power"
    }
    set pct [expr {100.0 * $worst / $supply}]
    figure ir_top_power_mw_${net}_$grade [format %.1f [expr {$total * 1e3}]]
    figure ir_top_drop_mv_${net}_$grade [format %.2f [expr {$worst * 1e3}]]
    figure ir_top_drop_pct_${net}_$grade [format %.3f $pct]
    require ir_top_drop_pct_${net}_$grade [expr {$pct <= $limit_pct}]
} message]} {
    puts "ERROR ir_top: $message"
    exit 2
}

finish_check ir_top
