# usage: HANDOFF_LEVEL=LEVEL HANDOFF_CORNER=CORNER HANDOFF_DIR=build/handoff HANDOFF_VIEW_SDC=SDC
#   <router> -exit scripts/handoff_view.tcl

if {[catch {
    source scripts/handoff_load.tcl

    # write_timing_model counts a port's driving cell into every arc, so
    # HANDOFF_VIEW_SDC is a copy of the level's constraints without them.
    # scan_en stays free (LAYOUT_SCAN_FREE), as in the flow's own views.
    read_sdc $::env(HANDOFF_VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -corner $corner -library_name ${level}_$corner $handoff/$level/${level}_$corner.lib
} message]} {
    puts "ERROR $message"
    exit 2
}
