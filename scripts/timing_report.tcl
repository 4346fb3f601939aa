# usage: HANDOFF_LEVEL=LEVEL HANDOFF_CORNER=CORNER HANDOFF_MODE=func|shift HANDOFF_DIR=build/handoff
#   [TIMING_REPORTS=build/timing_reports] [HANDOFF_PARTITION_VIEW=fast] <router> -exit scripts/timing_report.tcl
# HANDOFF_PARTITION_VIEW names another of the partitions' views in the
# hand-off, for a comparison.

if {[catch {
    source scripts/handoff_load.tcl
    set mode $::env(HANDOFF_MODE)
    set out build/timing_reports
    if {[info exists ::env(TIMING_REPORTS)]} {
        set out $::env(TIMING_REPORTS)
    }
    set out $out/$level
    set name ${mode}_$corner

    # constraints as sign-off reads them
    unset -nocomplain ::env(LAYOUT_SCAN_FREE)
    read_sdc constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]

    file mkdir $out
    set report $out/$name.txt
    set channel [open $report w]
    puts $channel "timing of $level, mode $mode, corner $corner ($folder, role $role, partition view $view)"
    puts $channel "inputs $database $spef [join $partition_libs { }]"
    close $channel

    # worst slack
    set row [list $level $mode $corner]
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack -$side]
        if {![string is double -strict $worst] || abs($worst) > 1e20} {
            error "no timed $check path"
        }
        figure timing_${check}_wns_ps_${level}_$name [ps $worst]
        figure timing_${check}_tns_ps_${level}_$name [ps [sta::total_negative_slack -$side]]
        figure timing_${check}_failing_endpoints_${level}_$name [sta::endpoint_violation_count $side]
        lappend row [ps $worst] [sta::endpoint_violation_count $side]
    }

    # worst slack by path group
    report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report
    report_checks -path_delay min -group_path_count 1 -format end -digits 1 >> $report

    # slew, capacitance and fanout
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    figure timing_slew_violations_${level}_$name $slew
    figure timing_capacitance_violations_${level}_$name $capacitance
    figure timing_fanout_violations_${level}_$name $fanout
    lappend row $slew $capacitance $fanout
    set channel [open $report a]
    puts $channel "\nlimit violations: slew $slew, capacitance $capacitance, fanout $fanout"
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -max_count 3 -digits 1 >> $report

    # worst path of each group in full at the aged corner, the worst first
    if {$corner eq "ss_aged"} {
        foreach {check side} {setup max hold min} {
            report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 1 > $out/$name.$check.txt
        }
    }

    set channel [open $out/$name.tsv w]
    puts $channel [join $row \t]
    close $channel
    puts "report $report"
} message]} {
    puts "ERROR $message"
    exit 2
}
