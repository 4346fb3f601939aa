# HANDOFF_LEVEL at HANDOFF_CORNER, from the copies in HANDOFF_DIR
source scripts/verdict.tcl

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
source flow/$level/setup.tcl
set kit build/kit

# The layout stages' reset hold budget is no part of the hand-off.
unset -nocomplain layout_reset_hold

# kit library, role for the long-life settings, partition view
# The long-life settings age the slow role alone, so SS fresh is the SS
# library under the typical role, which sign-off also times fresh.
set corners {
    ss_aged {SS slow slow}
    ss_fresh {SS typical ss_fresh}
    ff_fresh {FF fast ff_fresh}
}
if {![dict exists $corners $corner]} {
    error "HANDOFF_CORNER is $corner, not one of [dict keys $corners]"
}
lassign [dict get $corners $corner] folder role view
if {[info exists ::env(HANDOFF_PARTITION_VIEW)]} {
    set view $::env(HANDOFF_PARTITION_VIEW)
}
set ::env(SIGNOFF_ROLE) $role

set database $handoff/$level/$level.odb
set spef $handoff/$level/$level.spef
set partition_lefs {}
set partition_libs {}
foreach partition $blocks {
    lappend partition_lefs $handoff/$partition/$partition.lef
    lappend partition_libs $handoff/$partition/${partition}_$view.lib
}
foreach path [list $database $spef {*}$partition_lefs {*}$partition_libs] {
    if {![file exists $path]} {
        error "missing $path"
    }
}

read_kit_lefs $kit $macros $partition_lefs
define_corners $corner
read_kit_liberty $kit $corner $folder $macros
foreach lib $partition_libs {
    read_liberty -corner $corner $lib
}
read_db $database
if {[read_spef $spef] != 1} {
    error "$spef was not read"
}
set ::clock_tree_built 1
