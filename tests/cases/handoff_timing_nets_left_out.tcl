# every 50th net of the hand-off's SPEF left out of a copy, which the
# annotation check must refuse (exit 1)
set short build/cases/handoff_timing_nets_left_out/$level.spef
file mkdir [file dirname $short]
set source [open $spef]
set target [open $short w]
set count 0
set keep 1
while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set keep [expr {[incr count] % 50 != 0}]
    }
    if {$keep} {
        puts $target $line
    }
    if {!$keep && [string match {\*END*} $line]} {
        set keep 1
    }
}
close $source
close $target
puts "handoff_timing_nets_left_out left out [expr {$count / 50}] of $count nets"
set spef $short
