# Hold buffer trim of the ECO stage
#
# The top's hold repair works on the partitions' views, which read hold at
# a partition pin about 40 ps tighter than flat timing of the netlists, so
# port paths into the partitions carry hold buffers that flat setup at
# 1.2 GHz cannot afford.  flat_paths.tcl times the stage's result flat, one
# corner a session, and lists the setup paths under the aim and every hold
# buffer of the top.  On those paths and on the paths that the views read
# under the aim, buffers come out, the slowest first, until each path
# reaches the aim, while flat hold at both corners and the views' hold at
# every buffer taken keep their margins (ps).

set hold_trim_setup_aim 10.0
# The stage reads the top's port paths into the partitions up to 22 ps
# better than sign-off does (+25.7 against +3.8 ps from scan_in[39]), so
# the views' paths are taken to 35 ps.
set hold_trim_view_aim 35.0
set hold_trim_flat_margin 15.0
set hold_trim_view_margin 8.0

# the top's own hold buffers on a path, from its start
proc top_hold_buffers {path} {
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[regexp {^hold[0-9]+$} $name] && $name ni $names} {
            lappend names $name
        }
    }
    return $names
}

proc read_flat_list {path} {
    set ends {}
    set buffers {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            end {
                lappend ends [lrange $fields 1 end]
            }
            buffer {
                dict set buffers [lindex $fields 1] [lrange $fields 2 end]
            }
            "" {
            }
            default {
                error "unread line in $path: $line"
            }
        }
    }
    close $channel
    list $ends $buffers
}

proc flat_hold_trim {} {
    global build hold_trim_setup_aim hold_trim_view_aim hold_trim_flat_margin hold_trim_view_margin
    set tool [info nameofexecutable]
    foreach role {slow fast} {
        set ::env(FLAT_ROLE) $role
        set ::env(FLAT_LIST) $build/hold_trim_$role.tsv
        exec $tool -threads 4 -no_splash -exit flow/levin_bwm/flat_paths.tcl > $build/hold_trim_$role.log 2>@1
    }
    lassign [read_flat_list $build/hold_trim_slow.tsv] ends slow
    lassign [read_flat_list $build/hold_trim_fast.tsv] - fast
    set flat_ends [llength $ends]

    # paths that the views read under the aim
    foreach end [find_timing_paths -path_delay max -corner slow -slack_max $hold_trim_view_aim \
                     -group_path_count 5000 -endpoint_path_count 1] {
        set names [top_hold_buffers $end]
        if {[llength $names]} {
            set slack [expr {[get_property $end slack] - ($hold_trim_view_aim - $hold_trim_setup_aim)}]
            lappend ends [list [get_full_name [get_property $end endpoint]] $slack $names]
        }
    }

    # setup slack, SS aged hold slack and delay at the slow corner, FF hold
    # slack and delay at the fast one, and the views' worst hold slack
    set removed {}
    foreach end [lsort -real -index 1 $ends] {
        lassign $end pin slack names
        set names [lmap name $names { expr {[dict exists $slow $name] && [dict exists $fast $name] ? $name : [continue]} }]
        set gained 0.0
        foreach name $names {
            if {$name in $removed} {
                set gained [expr {$gained + [lindex [dict get $slow $name] 2]}]
            }
        }
        set order [lsort -real -decreasing -index 1 [lmap name $names {
            list $name [lindex [dict get $slow $name] 2]
        }]]
        foreach entry $order {
            if {$slack + $gained >= $hold_trim_setup_aim} {
                break
            }
            set name [lindex $entry 0]
            if {$name in $removed} {
                continue
            }
            set taken [concat [lmap other $names { expr {$other in $removed ? $other : [continue]} }] $name]
            set loss_ss 0.0
            set loss_ff 0.0
            set hold_ss 1e6
            set hold_ff 1e6
            set hold_view 1e6
            foreach other $taken {
                lassign [dict get $slow $other] - other_hold_ss other_delay_ss
                lassign [dict get $fast $other] - other_hold_ff other_delay_ff
                set loss_ss [expr {$loss_ss + $other_delay_ss}]
                set loss_ff [expr {$loss_ff + $other_delay_ff}]
                set hold_ss [expr {min($hold_ss, $other_hold_ss)}]
                set hold_ff [expr {min($hold_ff, $other_hold_ff)}]
                set hold_view [expr {min($hold_view, [get_property [get_pins $other/Y] slack_min])}]
            }
            if {$hold_ss - $loss_ss >= $hold_trim_flat_margin && $hold_ff - $loss_ff >= $hold_trim_flat_margin
                && $hold_view - $loss_ff >= $hold_trim_view_margin} {
                lappend removed $name
                set gained [expr {$gained + [lindex [dict get $slow $name] 2]}]
            }
        }
        puts [format "hold_trim: %s flat setup %.1f ps, %.1f ps of buffers taken out" $pin $slack $gained]
    }
    puts "hold_trim: $flat_ends flat paths and [expr {[llength $ends] - $flat_ends}] paths of the views under the aim, [llength $removed] hold buffers taken out: $removed"
    return $removed
}
