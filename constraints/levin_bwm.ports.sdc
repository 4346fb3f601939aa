# port budgets, sourced by each mode after its clocks

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_aclk]

# descriptor lanes
set lane_inputs [get_ports {ing_valid[*] ing_desc[*]}]
set lane_outputs [get_ports {ing_ready[*] vrd_valid[*] vrd_admit[*] vrd_cause[*] vrd_priority[*] vrd_desc[*]}]
set_input_delay {*}$core -max $lane_input_budget $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max $lane_output_budget $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# AXI4-Lite slave and interrupt
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# error rail
set_output_delay {*}$core -max $lane_output_budget [get_ports {err_rail[*]}]
set_output_delay {*}$core -min 0 [get_ports {err_rail[*]}]

# scan
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $lane_input_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $lane_output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# asynchronous inputs
# Sublink status enters synchronizers at any time.  The bound keeps every
# bit's way to its first stage within one clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {link_up[*]}] -to [all_registers -data_pins]
# no hold relation exists for an asynchronous input
set_false_path -hold -from [get_ports {link_up[*]}]

# Both resets are synchronized in functional use.  In shift the
# synchronizers are bypassed and the resets act as plain inputs on clk.
if {!$resets_synchronized} {
    set_input_delay {*}$core -max $lane_input_budget [get_ports {rst_n axi_aresetn}]
    set_input_delay {*}$core -min 0 [get_ports {rst_n axi_aresetn}]
} else {
    # axi_aresetn is synchronous to axi_aclk (Interface, "Clocks and
    # resets") and takes the AXI inputs' budget.  Besides its synchronizer
    # it reaches the register that holds the AXI port's readies and valids
    # low from the first axi_aclk edge that samples it low, which the AXI
    # protocol asks of a slave in reset.
    set_input_delay {*}$axi -max $axi_budget [get_ports axi_aresetn]
    set_input_delay {*}$axi -min 0 [get_ports axi_aresetn]
    # The core reset enters its synchronizer at any time.  The bound ends
    # at registers, because the bypass gates that shift uses also join the
    # reset to outputs, which no functional path does.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -data_pins]
    if {![info exists ::layout_reset_hold]} {
        # no hold relation exists for an asynchronous reset
        set_false_path -hold -from [get_ports rst_n]
    } else {
        # The layout stages (layout_reset_hold, set by the flow's setup)
        # give the core reset the early budget that it has in shift, where
        # it is a plain input on clk, so that hold repair pads its way to
        # the synchronizer's first stage, which shift times.
        set_input_delay {*}$core -min 0 [get_ports rst_n]
    }
}
