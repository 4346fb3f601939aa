# pin or port by its printed name
# Timers escape brackets and dividers differently in names and in patterns,
# so both forms are tried and names are compared without escapes.
proc find_pin {name} {
    set plain [string map {\\ {}} $name]
    foreach pattern [list $name [string map {[ \\[ ] \\] * \\* ? \\?} $name]] {
        foreach found [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]] {
            if {[string map {\\ {}} [get_full_name $found]] eq $plain} {
                return $found
            }
        }
    }
    error "$name is not in the design"
}

# drivers of loaded nets without parasitics
# Drivers without loads are skipped, because unused SRAM outputs and adder
# carry pins are routed to nothing.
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
        set pin [find_pin $name]
        # A step of the walk can be a cell arc to another output, as in a
        # full adder, so only inputs and output ports count as loads.  Every
        # arc is followed, since case analysis stops the timer's own.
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
