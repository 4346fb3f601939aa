source flow/lib.tcl
source flow/levin_bwm/setup.tcl
open_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5/M6 straps feed the band and channels.  M7 straps cross the
# partitions and join their M6 pins, and M8/M9 carry the supply from the
# bumps.  The cut pitches keep the stacked vias at the deck's spacing.
# Nine tenths of the top's current is the partitions' and crosses M8 and
# M9, whose sheet resistance is M7's: with those straps every 20 um the
# drop was 2.26% of VDD against 2.0%, every 10 um it is 1.32%
# (make ir-top, runs R6 and R7).
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, joined at their M6 pins
define_pdn_grid -name partitions -macro -cells {bwm_quadrant} -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs, whose supply pins run across them on M4
define_pdn_grid -name sram -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
