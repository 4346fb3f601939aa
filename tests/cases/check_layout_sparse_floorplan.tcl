# A floorplan that holds seven of every eight standard cells, about 54% of
# the free core, which the check must refuse.
set sparse build/cases/check_layout/sparse_floorplan.def
file mkdir [file dirname $sparse]
set source [open $floorplan_def]
set copy [open $sparse w]
set components 0
set count 0
while {[gets $source line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        set components 0
    } elseif {$components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]
            && ![string match fake* $master_name] && ![string match TAPCELL* $master_name]
            && [incr count] % 8 == 0} {
        continue
    }
    puts $copy $line
}
close $source
close $copy
set floorplan_def $sparse
