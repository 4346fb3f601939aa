// Bound into every SRAM clock gate by the four-state run: from the release
// edge of the first core reset on, the gated clock must be known.
module bwm_gated_clock_check (
  input logic gated_clk
);

  int unknown_edges = 0;

  always @(gated_clk or posedge reset_x_tb.clk or negedge reset_x_tb.clk) begin
    if (reset_x_tb.release_cycle >= 0 && $isunknown(gated_clk)) begin
      if (unknown_edges == 0) begin
        $display("RESET X gated clock %m unknown at cycle %0d (%0d after release)",
                 reset_x_tb.cycle, reset_x_tb.cycle - reset_x_tb.release_cycle);
      end
      unknown_edges++;
    end
  end

  final begin
    if (reset_x_tb.release_cycle < 0) begin
      $error("gated clock %m: no release edge was seen");
    end else if (unknown_edges != 0) begin
      $error("gated clock %m unknown %0d times after the release edge", unknown_edges);
    end else begin
      $display("GATED CLOCK KNOWN %m");
    end
  end

endmodule

bind bwm_macro_clock_gate bwm_gated_clock_check u_known (
  .gated_clk(gated_clk)
);
