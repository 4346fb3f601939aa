# Flat timing of the top's ECO result with the partitions as netlists, for
# the hold buffer trim of the ECO stage: the top's hold buffers on setup
# paths under the aim, with their slack and delay, one corner a session.
# FLAT_ROLE is slow or fast; FLAT_LIST names the output.  Every hold
# buffer of the top is listed, since the trim also takes paths that the
# views read under the aim.

source flow/lib.tcl
source flow/levin_bwm/setup.tcl
source flow/levin_bwm/hold_trim.tcl

set role $::env(FLAT_ROLE)
set list_file $::env(FLAT_LIST)
set folder [dict get {slow SS fast FF} $role]

# netlists and parasitics of this stage and of the partitions' results
define_corners $role
foreach flavor $flavors {
    foreach family $families {
        read_liberty -corner $role $kit/lib/$folder/asap7sc7p5t_${family}_${flavor}VT_${folder}.lib
    }
}
set all_macros $macros
foreach partition $blocks {
    source flow/$partition/setup.tcl
    lappend all_macros {*}$macros
}
source flow/levin_bwm/setup.tcl
foreach macro [lsort -unique $all_macros] {
    read_liberty -corner $role $kit/lib/$macro.lib
}
read_verilog $build/eco.v
foreach partition $blocks {
    read_verilog build/$partition/eco.v
}
link_design $block
read_spef $build/final.spef
foreach partition $blocks {
    foreach instance [get_cells -filter "ref_name == $partition"] {
        read_spef -path [get_full_name $instance] build/$partition/final.spef
    }
}

set ::env(SIGNOFF_ROLE) $role
unset -nocomplain ::env(LAYOUT_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# a buffer's delay from its input's arrival to its output's, the smaller
# of rise and fall at the slow corner and the larger at the fast one
proc buffer_delay {name side} {
    set delays {}
    foreach edge {rise fall} {
        set in [get_property [get_pins $name/A] arrival_${side}_$edge]
        set out [get_property [get_pins $name/Y] arrival_${side}_$edge]
        lappend delays [expr {$out - $in}]
    }
    if {$side eq "max"} {
        return [tcl::mathfunc::min {*}$delays]
    }
    tcl::mathfunc::max {*}$delays
}

set output [open $list_file w]
if {$role eq "slow"} {
    foreach end [find_timing_paths -path_delay max -slack_max $hold_trim_setup_aim \
                     -group_path_count 5000 -endpoint_path_count 1] {
        puts $output [join [list end [get_full_name [get_property $end endpoint]] \
                                [format %.1f [get_property $end slack]] [top_hold_buffers $end]] \t]
    }
}
set side [expr {$role eq "slow" ? "max" : "min"}]
set buffers [lsort [lmap cell [get_cells -quiet hold*] { get_full_name $cell }]]
# a buffer on no timed path in both directions is left out, and stays
set listed 0
foreach name $buffers {
    set out [get_pins $name/Y]
    set values [list [get_property $out slack_max] [get_property $out slack_min]]
    if {[catch {lappend values [buffer_delay $name $side]}]} {
        continue
    }
    if {[llength [lmap value $values { expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : [continue]} }]] < 3} {
        continue
    }
    puts $output [join [list buffer $name {*}[lmap value $values { format %.1f $value }]] \t]
    incr listed
}
close $output
puts "flat_paths: $role, $listed of [llength $buffers] hold buffers listed"
