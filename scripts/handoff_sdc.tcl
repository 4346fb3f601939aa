# usage: HANDOFF_LEVEL=LEVEL HANDOFF_MODE=func|shift HANDOFF_DIR=build/handoff
#   <router> -exit scripts/handoff_sdc.tcl

if {[catch {
    set ::env(HANDOFF_CORNER) ss_aged
    source scripts/handoff_load.tcl
    set mode $::env(HANDOFF_MODE)
    # The layout flow leaves scan_en free in func, which sign-off does not.
    unset -nocomplain ::env(LAYOUT_SCAN_FREE)

    # The written file holds the constraints as the timer resolved them:
    # the long-life settings of the slow role, and port budgets against the
    # register that stands for the mean clock arrival.
    read_sdc constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $handoff/$level/$level.$mode.sdc
} message]} {
    puts "ERROR $message"
    exit 2
}
