lassign $argv netlist manifest
set kit [file dirname $manifest]

# cell sizes
set sizes {}
foreach lef [glob $kit/lef/*.lef] {
    set channel [open $lef]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
            set macro ""
        }
    }
    close $channel
}

# instances by cell
set counts {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(} $line -> cell]} {
        dict incr counts $cell
    }
}
close $channel

# totals by kind
set cells 0
set flops 0
set macros 0
set blocks 0
set area 0.0
set macro_area 0.0
set flavor {L 0 R 0 SL 0}
dict for {cell count} $counts {
    if {![dict exists $sizes $cell]} {
        incr blocks $count
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} {
        incr cells $count
        dict incr flavor $tag $count
        set area [expr {$area + $count * [dict get $sizes $cell]}]
        if {[regexp {^(DFF|SDF)} $cell]} {
            incr flops $count
        }
    } else {
        incr macros $count
        set macro_area [expr {$macro_area + $count * [dict get $sizes $cell]}]
    }
}
if {$cells == 0} {
    puts stderr "cell_report: no cells in $netlist"
    exit 1
}
puts "cells $cells"
puts "flops $flops"
puts "macros $macros"
puts "blocks $blocks"
puts "cell_area_um2 [format %.1f $area]"
puts "macro_area_um2 [format %.1f $macro_area]"
foreach tag {L R SL} {
    puts "[string tolower $tag]vt_pct [format %.1f [expr {100.0 * [dict get $flavor $tag] / $cells}]]"
}
