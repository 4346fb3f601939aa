module bwm_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic scan_mode,
  output logic axi_clk,
  output logic axi_phase,
  output logic core_reset,
  output logic axi_reset,
  output logic axi_port_reset
);

  // core reset synchronizer
  logic core_sync_n;
  logic core_reset_q;
  logic core_reset_seen;

  bwm_sync #(.STAGES(3)) u_core_reset_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_q <= ~core_sync_n;
    core_reset_seen <= core_reset_q;
  end

  assign core_reset = scan_mode ? ~rst_n : core_reset_q;

  // divide by 2
  // The divider never stops. It is held low for the first two cycles of each
  // core reset and for the first cycle after it, and each hold stretches one
  // axi_clk period to 3 or 4 clk periods. The hold at the release gives the
  // phase from a known state even when the divider starts unknown.
  logic divider_clear;
  logic axi_enable;

  assign divider_clear = (~core_sync_n & ~core_reset_seen) | (core_sync_n & core_reset_q);

  always_ff @(posedge clk) begin
    if (divider_clear) begin
      axi_enable <= 1'b0;
    end else begin
      axi_enable <= ~axi_enable;
    end
  end

  bwm_clock_gate u_axi_clock_select (
    .clk(clk),
    .enable(axi_enable),
    .test_enable(scan_mode),
    .gated_clk(axi_clk)
  );

  // an axi_clk edge falls on the next clk edge
  assign axi_phase = axi_enable;

  // axi reset synchronizer
  logic axi_sync_n;

  bwm_sync #(.STAGES(3)) u_axi_reset_sync (
    .clk(axi_clk),
    .data_in(axi_aresetn),
    .data_out(axi_sync_n)
  );

  assign axi_reset = scan_mode ? ~axi_aresetn : ~axi_sync_n;

  // The AXI port's readies and valids go low from the first axi_clk edge
  // that samples axi_aresetn low, as the AXI protocol asks of a slave in
  // reset, and stay low until the synchronized reset ends. axi_aresetn is
  // synchronous to axi_aclk, so this register samples it directly. It
  // gates outputs only: every reset of running logic stays on axi_reset.
  logic axi_reset_sampled;

  always_ff @(posedge axi_clk) begin
    axi_reset_sampled <= ~axi_aresetn;
  end

  assign axi_port_reset = axi_reset | axi_reset_sampled;

endmodule
