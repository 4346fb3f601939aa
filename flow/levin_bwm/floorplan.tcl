source flow/lib.tcl
source flow/scan.tcl
source flow/levin_bwm/setup.tcl

read_views $macros $blocks
read_verilog $build/synth.v
link_design $block
drop_bypass_consensus scan_mode {rst_n axi_aresetn}
read_sdc $sdc
wire_values $clock_layer

# outline
# Four partitions stand north to south with the band between the second
# and the third.  Channels of 10 um surround them, and the band is as tall
# as its tallest SRAM with a margin at both edges.
set db [ord::get_db]
set partition [$db findMaster bwm_quadrant]
set partition_width [expr {[$partition getWidth] / 1000.0}]
set partition_height [expr {[$partition getHeight] / 1000.0}]
set tallest 0.0
foreach macro $macros {
    set tallest [expr {max($tallest, [[$db findMaster $macro] getHeight] / 1000.0)}]
}
set band_height [expr {ceil(($tallest + 2 * $band_margin) / $row_height) * $row_height}]
set die_width [expr {ceil(($partition_width + 2 * $channel) / $site_width) * $site_width}]
set die_height [expr {ceil((4 * $partition_height + $band_height + 4 * $channel) / $row_height) * $row_height}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, band [format %.2f $band_height] um"
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# partitions
# Quadrants 2 and 3 are mirrored north to south, so that the ports of
# quadrants 1 and 2 toward the top face the band.
set left [snap $channel $site_width]
set bottom {}
dict set bottom u_quadrant3 $channel
dict set bottom u_quadrant2 [expr {2 * $channel + $partition_height}]
set band_bottom [expr {2 * $channel + 2 * $partition_height}]
set band_top [expr {$band_bottom + $band_height}]
dict set bottom u_quadrant1 $band_top
dict set bottom u_quadrant0 [expr {$band_top + $partition_height + $channel}]
dict for {name y} $bottom {
    set orientation [expr {$name in {u_quadrant2 u_quadrant3} ? "MX" : "R0"}]
    place_macro -macro_name $name -location [list $left [snap $y $row_height]] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# SRAMs in the band
# The shadow and active capacity memories and the group rate memory stand
# in a row west of the recompute engine, pins facing east toward it.
set x [expr {$channel + 2 * $macro_channel}]
foreach kind {shadow active group} {
    set inst ""
    foreach candidate [macro_instances] {
        if {[string match *u_recompute/u_${kind}/u_sram [plain_name $candidate]]} {
            set inst $candidate
        }
    }
    if {$inst eq ""} {
        error "floorplan: no $kind memory"
    }
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set y [expr {$band_bottom + ($band_height - $height) / 2}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $macro_channel}]
}

# pins
# Each quadrant's lanes and chains enter on the west and leave on the east
# beside it.  Clock, reset and test controls enter at the band; AXI, link
# status, interrupt and error rail stand on the north edge.
set partition_chains 0
foreach term [$partition getMTerms] {
    if {[string match scan_in* [$term getName]]} {
        incr partition_chains
    }
}
set own_chains [expr {4 * $partition_chains}]
set spans {}
dict for {name y} $bottom {
    regexp {u_quadrant(\d)} $name -> quadrant
    dict set spans $quadrant [format "%.2f-%.2f" $y [expr {$y + $partition_height}]]
}
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
    set range [dict get $spans $quadrant]
    set lane [expr {4 * $quadrant}]
    set inputs [concat [bits ing_valid $lane 4] [bits ing_ready $lane 4] [bits ing_desc [expr {96 * $lane}] 384] \
        [bits scan_in [expr {$partition_chains * $quadrant}] $partition_chains]]
    set outputs [concat [bits vrd_valid $lane 4] [bits vrd_admit $lane 4] [bits vrd_cause [expr {2 * $lane}] 8] \
        [bits vrd_priority [expr {4 * $lane}] 16] [bits vrd_desc [expr {96 * $lane}] 384] [bits scan_out [expr {$partition_chains * $quadrant}] $partition_chains]]
    set_io_pin_constraint -pin_names $inputs -region left:$range
    set_io_pin_constraint -pin_names $outputs -region right:$range
}
set band [format "%.2f-%.2f" $band_bottom $band_top]
set chains [llength [get_ports scan_in*]]
set_io_pin_constraint -pin_names [concat clk rst_n scan_mode scan_en [bits scan_in $own_chains [expr {$chains - $own_chains}]]] -region left:$band
set_io_pin_constraint -pin_names [bits scan_out $own_chains [expr {$chains - $own_chains}]] -region right:$band
# The north pins stand in fixed spans east of the middle, above the
# band's register and link-status logic: left to the pin placer's choice,
# they moved with small changes of the netlist and drew that logic into the
# west channel, which the lanes' wires of quadrant 1 already fill.
set_io_pin_constraint -pin_names [port_names {s_axi_* axi_aclk axi_aresetn irq err_rail*}] -region top:85-115
set_io_pin_constraint -pin_names [port_names {link_up*}] -region top:115-160
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

# scan flops
swap_scan_flops $scan_exclude

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

save_stage floorplan def
