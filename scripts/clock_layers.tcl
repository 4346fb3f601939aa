# usage: tclsh scripts/clock_layers.tcl LEVEL ROUTED_DEF [SETUP]
# Clock nets above the leaf level must keep at least 90% of their wire on
# the level's trunk layers.  A leaf net drives sinks of the tree alone:
# flop, clock gate and macro clock pins.  A net that also drives a buffer
# is above the leaf level.
lassign $argv level def_file setup
if {$setup eq ""} {
    set setup flow/$level/setup.tcl
}
set limit_pct 90.0
foreach path [list $setup $def_file] {
    if {![file exists $path]} {
        puts "ERROR missing $path"
        exit 2
    }
}
source $setup
lassign [split $clock_trunk_layers -] first_layer second_layer

# Nets are read one statement at a time; only clock nets are kept whole.
proc add_segments {net leaf} {
    global units leaf_wire trunk_wire trunk
    foreach {whole layer points} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)} $net] {
        set previous {}
        foreach {item x y} [regexp -all -inline {\(\s*([-\d*]+)\s+([-\d*]+)} $points] {
            if {$previous ne ""} {
                lassign $previous px py
                if {$x eq "*"} { set x $px }
                if {$y eq "*"} { set y $py }
                set length [expr {(abs($x - $px) + abs($y - $py)) / double($units)}]
                if {$leaf} {
                    set leaf_wire [expr {$leaf_wire + $length}]
                } else {
                    set trunk_wire [expr {$trunk_wire + $length}]
                    if {![dict exists $trunk $layer]} {
                        dict set trunk $layer 0.0
                    }
                    dict set trunk $layer [expr {[dict get $trunk $layer] + $length}]
                }
            }
            set previous [list $x $y]
        }
    }
}

set units 0
set masters {}
set trunk {}
set leaf_wire 0.0
set trunk_wire 0.0
set section ""
set statement ""
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        continue
    }
    if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
        continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set masters $name $master
    }
    if {$section ne "NETS"} {
        continue
    }
    append statement $line \n
    if {![string match "*;" [string trimright $line]]} {
        continue
    }
    set net $statement
    set statement ""
    if {![string match "*+ USE CLOCK*" $net]} {
        continue
    }
    # every pin but the driver's output must be a sink of the tree
    set sinks 0
    set others 0
    foreach {whole inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} [lindex [split $net +] 0]] {
        if {$inst eq "PIN" || $pin in {Y GCLK}} {
            continue
        }
        if {![dict exists $masters $inst]} {
            puts "ERROR clock net pin ($inst $pin) names no component"
            exit 2
        }
        set master [dict get $masters $inst]
        if {($pin eq "CLK" && [regexp {^(DFF|SDF|ICG)} $master]) || [regexp {^fake} $master]} {
            incr sinks
        } else {
            incr others
        }
    }
    set leaf [expr {$sinks > 0 && $others == 0}]
    add_segments $net $leaf
}
close $channel
if {$units == 0} {
    puts "ERROR no units in $def_file"
    exit 2
}

if {$trunk_wire == 0} {
    puts "ERROR no routed clock trunk in $def_file"
    exit 2
}
set on_layers 0.0
dict for {layer length} $trunk {
    puts "trunk_wire_${layer}_um [format %.1f $length]"
    if {$layer in [list $first_layer $second_layer]} {
        set on_layers [expr {$on_layers + $length}]
    }
}
set share [expr {100.0 * $on_layers / $trunk_wire}]
puts "trunk_wire_um [format %.1f $trunk_wire]"
puts "leaf_wire_um [format %.1f $leaf_wire]"
puts "trunk_on_${first_layer}_${second_layer}_pct [format %.1f $share]"
if {$share < $limit_pct} {
    puts "clock_layers FAIL"
    exit 1
}
puts "clock_layers PASS"
