source flow/lib.tcl
source flow/scan.tcl
source flow/bwm_quadrant/setup.tcl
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
estimate_parasitics -placement
repair_design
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

save_stage place def
report_stage place
