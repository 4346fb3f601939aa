# Driver pins of the nets that have loads but lack parasitics, whole or in
# part.  A driver without loads is left out, since unused SRAM outputs and
# adder carry pins are routed to nothing.
proc unannotated_nets {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        error "the timer gave no count of unannotated drivers"
    }
    set found {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
        set pin [get_pins -quiet $pattern]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pattern]
        }
        if {$pin eq ""} {
            error "unannotated driver $name is not in the design"
        }
        # One step of the walk may also be a cell arc to another output, as
        # in a full adder, so only inputs and output ports count as loads.
        # Every arc is followed, since case analysis stops the timer's own.
        set loads 0
        foreach reached [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all] {
            set direction [get_property $reached direction]
            if {[get_property $reached is_port] ? $direction eq "output" : $direction eq "input"} {
                incr loads
            }
        }
        if {$loads > 0} {
            lappend found $name
        }
    }
    return $found
}
