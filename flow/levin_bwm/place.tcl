source flow/lib.tcl
source flow/scan.tcl
source flow/levin_bwm/setup.tcl
open_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# first placement for the chain order
global_placement -skip_io -density 0.70
stitch_scan_chains $scan_domains

# placement with the chains in
global_placement -timing_driven -routability_driven -density 0.70

# port buffers, scan enable tree, slew and load
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# The forwarded AXI clock is a clock net, which repair leaves alone, so its
# port buffer is sized here for the clock transition limit at the port load.
foreach pin [[[[ord::get_db_block] findBTerm axi_aclk] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
        [$pin getInst] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    }
}
estimate_parasitics -placement
# scan_mode is held at 0 by case analysis, which keeps repair off its nets,
# but its fanout has the same transition limit.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# setup repair on ideal clocks
estimate_parasitics -placement
report_stage place_unrepaired
repair_timing -setup
relax_threshold_voltage $vt_relax_margin_place
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_stage place def verilog
report_stage place
