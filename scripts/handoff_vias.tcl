source scripts/verdict.tcl

if {[catch {
    set level $::env(HANDOFF_LEVEL)
    set handoff $::env(HANDOFF_DIR)
    source flow/$level/setup.tcl
    set kit build/kit
    set rc_script $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set database $handoff/$level/$level.odb
    set partition_lefs {}
    foreach partition $blocks {
        lappend partition_lefs $handoff/$partition/$partition.lef
    }
    foreach path [list $rc_script $database {*}$partition_lefs] {
        if {![file exists $path]} {
            error "missing $path"
        }
    }

    # The platform gives via resistance in the Liberty's unit (kilohm).
    # Before any Liberty is read the router stores those numbers as ohms,
    # so one library sets the unit first.
    read_kit_lefs $kit $macros $partition_lefs
    read_liberty $kit/lib/SS/asap7sc7p5t_INVBUF_RVT_SS.lib
    read_db $database

    # test case edits
    if {[info exists ::env(HANDOFF_VIAS_EDIT)]} {
        source $::env(HANDOFF_VIAS_EDIT)
    }

    # The extraction takes each via's resistance from its cut layer, so every
    # cut layer that the platform gives a value must hold it in the database.
    # The database's values are read first, then the platform's own script
    # sets them afresh in the same session.
    set tech [ord::get_db_tech]
    set stored {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "CUT"} {
            dict set stored [$layer getName] [$layer getResistance]
        }
    }
    source $rc_script
    set given 0
    dict for {name ohms} $stored {
        set kit_ohms [[$tech findLayer $name] getResistance]
        figure handoff_via_ohms_${level}_$name [format %.2f $ohms]
        if {$kit_ohms <= 0} {
            continue
        }
        incr given
        figure handoff_via_kit_ohms_${level}_$name [format %.2f $kit_ohms]
        require handoff_via_ohms_${level}_$name [expr {abs($ohms - $kit_ohms) <= 1e-6 * $kit_ohms}]
    }
    if {$given == 0} {
        error "$rc_script gives no via resistance"
    }
} message]} {
    puts "ERROR $message"
    exit 2
}

finish_check handoff_vias
