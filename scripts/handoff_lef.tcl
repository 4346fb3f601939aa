# usage: HANDOFF_LEVEL=LEVEL HANDOFF_DIR=build/handoff <router> -exit scripts/handoff_lef.tcl

source scripts/verdict.tcl
set level $::env(HANDOFF_LEVEL)
set handoff $::env(HANDOFF_DIR)
source flow/$level/setup.tcl

set partition_lefs {}
foreach partition $blocks {
    lappend partition_lefs $handoff/$partition/$partition.lef
}
read_kit_lefs build/kit $macros $partition_lefs
read_db $handoff/$level/$level.odb
write_abstract_lef -bloat_occupied_layers $handoff/$level/$level.lef
