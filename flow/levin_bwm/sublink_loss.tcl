source flow/lib.tcl
source flow/levin_bwm/setup.tcl

# Release 1.1: IRQ_STATUS bit 7 (sublink loss), made on the routed 1.0
# layout.  Every cell of 1.0 keeps its place; the cones of the changed
# registers come from the synthesized 1.1 netlist (scripts/eco_cones.py).
open_stage eco
set build build/levin_bwm_eco
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
source $build/cones.tcl

set block [ord::get_db_block]
set prefix sublink_loss
global_route -start_incremental

# the 1.0 cells as they stand, to show at the end that none has moved or
# changed size
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# nets whose pins change, so that their wires are routed again
set changed_nets {}
set report [open $build/reports/sublink_loss.txt w]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

# Flat names keep their hierarchy and bit selects escaped in the database.
proc db_name {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "no net on [$inst getName]/$pin"
    }
    return [$term getNet]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# An input port drives only its input buffer, whose output is the net
# that the logic reads.
proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set net [$term getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    return $net
}

proc cone_net {reference} {
    global cell_outputs register_outputs
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the layout"
            }
            return $net
        }
        port {
            return [port_net $name]
        }
        pin {
            return [dict get $register_outputs $name]
        }
        cell {
            return [dict get $cell_outputs $name]
        }
    }
    error "unknown reference $reference"
}

# new registers, each beside the one whose clock and scan enable it shares
set register_outputs {}
set register_siblings {}
set added_registers {}
foreach entry $eco_registers {
    lassign $entry name kind master sibling input
    if {$kind ne "new"} {
        continue
    }
    set sibling_inst [find_inst $sibling]
    set inst [odb::dbInst_create $block [$sibling_inst getMaster] [db_name $name]]
    set output [new_net ${prefix}_[llength $added_registers]_q]
    [$inst findITerm QN] connect $output
    $inst setLocation {*}[$sibling_inst getLocation]
    $inst setPlacementStatus PLACED
    dict set register_outputs $name $output
    dict set register_siblings $name $sibling_inst
    lappend added_registers $inst
}

# cone cells, each output on a net of its own
set cell_outputs {}
set added_cells {}
foreach entry $eco_cells {
    lassign $entry index master_name original pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    set output [new_net ${prefix}_net_$index]
    [$inst findITerm Y] connect $output
    dict set cell_outputs $index $output
    lappend added_cells $inst
}
foreach entry $eco_cells inst $added_cells {
    lassign $entry index master_name original pins
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [cone_net $reference]
    }
}

# register inputs, and the old logic that no longer feeds anything
set freed_nets {}
foreach entry $eco_registers {
    lassign $entry name kind master sibling input
    set term [[find_inst $name] findITerm D]
    if {$kind eq "changed"} {
        lappend freed_nets [[$term getNet] getName]
        lappend changed_nets [[$term getNet] getName]
        $term disconnect
    }
    $term connect [cone_net $input]
}

set removed_cells {}
while {[llength $freed_nets] > 0} {
    set net [$block findNet [lindex $freed_nets 0]]
    set freed_nets [lrange $freed_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne "NULL"} {
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master] || [string match ICG* $master] || [[$driver getMaster] isBlock]} {
            continue
        }
        foreach term [$driver getITerms] {
            set input [$term getNet]
            if {$input ne "NULL" && [$term isInputSignal]} {
                lappend freed_nets [$input getName]
                lappend changed_nets [$input getName]
            }
        }
        lappend removed_cells [$driver getName]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# Placement: each new cell starts at the mean place of what it connects
# to, and is then legalized in free sites with every 1.0 cell held.  Nets
# of many pins (resets, enables) do not pull.
proc neighbours {inst} {
    set found {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set added [concat $added_registers $added_cells]
lassign [[$block getDieArea] ll] die_x die_y
lassign [[$block getDieArea] ur] die_right die_top
foreach inst $added_cells {
    $inst setLocation [expr {($die_x + $die_right) / 2}] [expr {($die_y + $die_top) / 2}]
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 60} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [neighbours $inst] {
            lassign [$other getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        }
    }
}

# Clock and scan enable of a new register: those of the nearest flop whose
# clock comes from the same root (port or clock gate) as its sibling's.
proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $added_registers $inst] < 0
            && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set flop_sources {}
foreach inst $added_registers {
    set name [lindex [lsearch -inline -index 0 -exact $eco_registers [string map {\\/ / \\[ [ \\] ]} [$inst getName]]] 0]
    set source [clock_source [dict get $register_siblings $name]]
    set nearest ""
    foreach flop $scan_flops {
        if {$nearest ne "" && [distance $inst $flop] >= [distance $inst $nearest]} {
            continue
        }
        if {![dict exists $flop_sources [$flop getName]]} {
            dict set flop_sources [$flop getName] [clock_source $flop]
        }
        if {[dict get $flop_sources [$flop getName]] eq $source} {
            set nearest $flop
        }
    }
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [pin_net $nearest $pin]
    }
    puts $report "clock [$inst getName] from [[pin_net $nearest CLK] getName] as [$nearest getName] ($source)"

    # scan: into the chain of that flop, just ahead of it
    set scan_net [pin_net $nearest SI]
    [$nearest findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$nearest findITerm SI] connect [pin_net $inst QN]
    puts $report "scan [$inst getName] ahead of [$nearest getName]"
}

remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
check_placement

# Timing repair acts only on the new cells and the nets that they join:
# every other cell and net of 1.0 is left as it is.
set touched {}
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
        lappend kept_nets [$net getName]
    }
}
set kept_cells {}
foreach inst $held {
    lappend kept_cells [$inst getName]
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
estimate_parasitics -placement
report_stage sublink_loss_place
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -hold -setup_margin 25 -hold_margin 5
detailed_placement
check_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
# every 1.0 cell where it was and as it was, but those that the change
# removed
set moved 0
set resized 0
set added_total 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added_total
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                lappend changed_nets [[$term getNet] getName]
            }
        }
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts $report "resized $name $master [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        puts $report "moved $name"
    }
}
puts $report "cells_added $added_total registers [llength $added_registers] cone [llength $added_cells] repair [expr {$added_total - [llength $added]}]"
puts $report "cells_removed [llength $removed_cells] [lsort $removed_cells]"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
if {$moved > 0 || $resized > 0} {
    close $report
    error "the ECO moved or resized cells of 1.0"
}
save_stage repair
write_def $build/repair.def
report_stage repair

# Wires of every net whose pins changed are routed again; the rest stay.
set rerouted 0
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts $report "nets_rerouted $rerouted"
close $report
global_route -end_incremental
detailed_route -output_drc $build/reports/sublink_loss.drc.txt -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
filler_placement [filler_cells]
global_connect

save_stage eco def verilog
write_def $build/final.def
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage eco
