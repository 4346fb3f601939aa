source flow/lib.tcl
source flow/scan.tcl
source flow/bwm_quadrant/setup.tcl

read_views $macros
read_verilog $build/synth.v
link_design $block
read_sdc $sdc
wire_values $clock_layer

# Core size from the synthesized area with its flops as scan flops, so
# that the utilization holds after the swap.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[scan_master $name] ne "" && ![excluded_from_scan [plain_name $inst] $scan_exclude]} {
        set master [$db findMaster [scan_master $name]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {($cell_area / $utilization + $macro_area) / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAMs
# Each lane's two banks and table stand together, lanes 0 and 1 in a row
# along the north edge and lanes 2 and 3 along the south edge.  Macros are
# paired back to back, so every channel between pairs has pins on both
# sides; the west macro of a pair faces west and the east one faces east.
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set slots {bank0 bank1 table}
foreach inst [macro_instances] {
    set name [$inst getName]
    if {![regexp {u_lane([0-3])/u_(bank0|bank1|table)/u_sram$} [plain_name $inst] -> lane kind]} {
        error "floorplan: no place for macro $name"
    }
    set slot [expr {($lane % 2) * 3 + [lsearch $slots $kind]}]
    set pair [expr {$slot / 2}]
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set x [expr {$core_left + $macro_channel + $pair * (2 * $width + $macro_channel) + ($slot % 2) * $width}]
    set faces_east [expr {$slot % 2}]
    if {$lane < 2} {
        set y [expr {$core_top - $height - 0.05}]
        set orientation [expr {$faces_east ? "MY" : "R0"}]
    } else {
        set y $core_bottom
        set orientation [expr {$faces_east ? "R180" : "MX"}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# pin-side channels
# Soft blockages keep logic out of the channels beside the macros, so the
# pin fan-out and the hold buffers of the SRAM inputs find room there.
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set faces_east [expr {[$inst getOrient] in {MY R180}}]
    if {$faces_east} {
        set x0 [$box xMax]
        set x1 [expr {$x0 + round($macro_channel / 2 * $units)}]
    } else {
        set x1 [$box xMin]
        set x0 [expr {$x1 - round($macro_channel / 2 * $units)}]
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}

# pins
# Each lane enters on the west and leaves on the east at its own band of
# rows, lane 0 at the north.  Chains run west to east in strips from north
# to south.  The ports toward the top stand on the south edge.
set die_top [expr {$die_height}]
set band [expr {$die_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set high [expr {$die_top - $lane * $band}]
    set low [expr {max(0.0, $high - $band)}]
    set range [format "%.2f-%.2f" $low $high]
    set inputs [concat [bits ing_valid $lane 1] [bits ing_ready $lane 1] [bits ing_desc [expr {96 * $lane}] 96]]
    set outputs [concat [bits vrd_valid $lane 1] [bits vrd_admit $lane 1] [bits vrd_cause [expr {2 * $lane}] 2] \
        [bits vrd_priority [expr {4 * $lane}] 4] [bits vrd_desc [expr {96 * $lane}] 96]]
    set_io_pin_constraint -pin_names $inputs -region left:$range
    set_io_pin_constraint -pin_names $outputs -region right:$range
}
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set high [expr {$die_top - $chain * $die_height / $chains}]
    set range [format "%.2f-%.2f" [expr {max(0.0, $high - $die_height / $chains)}] $high]
    set_io_pin_constraint -pin_names [list scan_in\[$chain\]] -region left:$range
    set_io_pin_constraint -pin_names [list scan_out\[$chain\]] -region right:$range
}
set south [port_names {rst_n scan_mode scan_en bc_* rb_*}]
set_io_pin_constraint -pin_names $south -region bottom:*

# The clock enters on the west edge between lanes 1 and 2, nearest the lane
# input registers.  From the south edge, the tree's long wires to lane 0
# kept its input registers late at the fast corner as well as the slow
# one, and their port paths could not meet hold and setup at once.
set clock_pin_range [format "%.2f-%.2f" [expr {$die_height / 2 - 3.5}] [expr {$die_height / 2 + 3.5}]]
set_io_pin_constraint -pin_names {clk} -region left:$clock_pin_range
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

# scan flops
swap_scan_flops $scan_exclude

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

save_stage floorplan def
