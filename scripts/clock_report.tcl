# usage: CLOCK_LEVEL=levin_bwm SIGNOFF_ROLE=slow|fast [CLOCK_INPUTS=build] [CLOCK_OUT=build/timing]
#   [CLOCK_SETUP=flow/LEVEL/setup.tcl] <router> -exit scripts/clock_report.tcl
# CLOCK_INPUTS holds LEVEL/eco.odb and, for each hardened block of the
# level, BLOCK/BLOCK.lef and BLOCK/BLOCK_ROLE.lib.

source scripts/verdict.tcl

proc plain {name} {
    string map {\\/ /} $name
}

# clock latency at a pin, midway between early and late, as the port
# budgets take it
proc latency {pin edge offset} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e20} {
            error "no clock arrival at [get_full_name $pin]"
        }
    }
    expr {($early + $late) / 2.0 - $offset}
}

if {[catch {
    set level $::env(CLOCK_LEVEL)
    set role $::env(SIGNOFF_ROLE)
    if {$role ni {slow fast}} {
        error "SIGNOFF_ROLE is $role, not slow or fast"
    }
    set inputs build
    if {[info exists ::env(CLOCK_INPUTS)]} {
        set inputs $::env(CLOCK_INPUTS)
    }
    set out build/timing
    if {[info exists ::env(CLOCK_OUT)]} {
        set out $::env(CLOCK_OUT)
    }
    set setup flow/$level/setup.tcl
    if {[info exists ::env(CLOCK_SETUP)]} {
        set setup $::env(CLOCK_SETUP)
    }
    if {![file exists $setup]} {
        error "missing $setup"
    }
    source $setup
    source scripts/parasitics.tcl
    set kit build/kit

    # The specification's clock transition limit at the aged corner, held
    # at both corners as the kit copies do.  A setup may only lower it.
    set slew_limit 70.0
    if {[info exists clock_slew_limit_ps]} {
        set slew_limit [expr {min($slew_limit, $clock_slew_limit_ps)}]
    }
    figure clock_slew_limit_ps [ps $slew_limit]

    set database $inputs/$level/eco.odb
    set views {}
    foreach view $blocks {
        lappend views $inputs/$view/$view.lef $inputs/$view/${view}_$role.lib
    }
    foreach path [list $database {*}$views] {
        if {![file exists $path]} {
            error "missing $path"
        }
    }

    # views, one corner a session
    set block_lefs {}
    foreach view $blocks {
        lappend block_lefs $inputs/$view/$view.lef
    }
    read_kit_lefs $kit $macros $block_lefs
    set folder [dict get {slow SS fast FF} $role]
    define_corners $role
    read_kit_liberty $kit $role $folder $macros
    foreach view $blocks {
        read_liberty -corner $role $inputs/$view/${view}_$role.lib
    }
    read_db $database

    # The timer sees extracted wires only once they are read back from SPEF.
    file mkdir $out
    set spef $out/clock_${level}_$role.spef
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
    if {[read_spef $spef] != 1} {
        error "$spef was not read"
    }
    set missing [unannotated_nets]
    figure clock_unannotated_nets_$role [llength $missing]
    require clock_unannotated_nets_$role [expr {[llength $missing] == 0}]

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # rising edge of each clock
    with_output_to_variable text {report_clock_properties}
    set rises {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name period rise fall]} {
            dict set rises $name $rise
        }
    }

    set report $out/clock_${level}_$role.txt
    set channel [open $report w]
    puts $channel "clock report of $level, corner $role, from $database"

    # registers of each clock
    # Macros and hardened blocks are sinks of the tree but no registers of
    # the level, so they are reported apart below.
    set hard [list {*}$macros {*}$blocks]
    set means {}
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        if {[get_property $clock is_virtual]} {
            continue
        }
        set times {}
        set worst_slew 0.0
        set worst_pin ""
        foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
            if {[get_property [get_property $pin instance] ref_name] in $hard} {
                continue
            }
            set time [latency $pin rise [dict get $rises $name]]
            set slew [get_property $pin slew_max]
            lappend times $time
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            puts $channel "register $name [plain [get_full_name $pin]] [ps $time] [ps $slew]"
        }
        set falling [llength [all_registers -fall_clock $clock -clock_pins -edge_triggered]]
        if {$falling} {
            error "$falling registers on the falling edge of $name, which this report does not measure"
        }
        figure clock_registers_${name}_$role [llength $times]
        if {![llength $times]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $name $mean
        figure clock_insertion_min_ps_${name}_$role [ps $low]
        figure clock_insertion_mean_ps_${name}_$role [ps $mean]
        figure clock_insertion_max_ps_${name}_$role [ps $high]
        figure clock_skew_ps_${name}_$role [ps [expr {$high - $low}]]
        figure clock_slew_max_ps_${name}_$role [ps $worst_slew]
        puts $channel "worst slew $name [plain $worst_pin] [ps $worst_slew]"
        require clock_slew_max_ps_${name}_$role [expr {$worst_slew <= $slew_limit}]
    }
    if {![dict size $means]} {
        error "no clock reaches a register of $level"
    }

    # The port budgets count from the register nearest the mean arrival, as
    # the constraints' helper picks it.  Its offset from the mean tells a
    # moved reference from a slower path when a port's slack changes.
    foreach name [dict keys $means] {
        set words [at_mean_arrival $name]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} {
            error "no reference register for $name"
        }
        set pin [lindex $words [expr {$index + 1}]]
        set time [latency $pin rise [dict get $rises $name]]
        puts $channel "reference $name [plain [get_full_name $pin]] [ps $time]"
        puts "clock_reference_${name}_$role [plain [get_full_name $pin]]"
        figure clock_reference_offset_ps_${name}_$role [ps [expr {$time - [dict get $means $name]}]]
    }

    # clock pins of the SRAMs and partitions against the registers' mean
    set instances {}
    foreach cell $hard {
        lappend instances {*}[get_cells -quiet -filter "ref_name == $cell"]
    }
    foreach instance $instances {
        set label [plain [get_full_name $instance]]
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
                continue
            }
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} {
                error "[llength $clocks] clocks at [get_full_name $pin]"
            }
            set name [get_full_name [lindex $clocks 0]]
            if {![dict exists $means $name]} {
                error "$name reaches [get_full_name $pin] but no register"
            }
            set time [latency $pin rise [dict get $rises $name]]
            set slew [get_property $pin slew_max]
            set pin_label $label/[get_property $pin name]
            figure clock_arrival_ps_${name}_${role}_$pin_label [ps $time]
            figure clock_offset_ps_${name}_${role}_$pin_label [ps [expr {$time - [dict get $means $name]}]]
            figure clock_slew_ps_${name}_${role}_$pin_label [ps $slew]
            require clock_slew_ps_${name}_${role}_$pin_label [expr {$slew <= $slew_limit}]
        }
    }
    # A lane table read and a broadcast write of one entry at one edge must
    # return the old entry, which the macro's view does not time: the read
    # pin must be clocked first.
    set lag_limit 0.0
    if {[info exists table_write_lag_ps]} {
        set lag_limit [expr {max($lag_limit, $table_write_lag_ps)}]
    }
    foreach instance [get_cells -quiet -filter "ref_name == fakeregfile_64x64"] {
        set label [plain [get_full_name $instance]]
        set read_pin [get_pins $label/rclk]
        set write_pin [get_pins $label/wclk]
        set lag [expr {[latency $write_pin rise 0.0] - [latency $read_pin rise 0.0]}]
        figure clock_write_lag_ps_${role}_$label [ps $lag]
        require clock_write_lag_ps_${role}_$label [expr {$lag > $lag_limit}]
    }

    close $channel
    report_clock_latency -digits 1 >> $report
    report_clock_skew -setup -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    puts "report $report"
} message]} {
    puts "ERROR $message"
    exit 2
}

finish_check clock_report
