module bwm_link_status (
  input  logic             clk,
  input  logic             core_reset,
  input  logic [255:0]     link_up,
  output logic [255:0]     link_sync,
  output logic [63:0][2:0] live_count,
  output logic [63:0]      live_changed,
  output logic             link_event,
  output logic             link_loss
);

  // synchronizers
  for (genvar i = 0; i < 256; i++) begin : g_sync
    bwm_sync #(.STAGES(3)) u_sync (
      .clk(clk),
      .data_in(link_up[i]),
      .data_out(link_sync[i])
    );
  end

  // live counts
  logic [63:0][2:0] live_next;

  for (genvar p = 0; p < 64; p++) begin : g_port
    assign live_next[p] = {2'b00, link_sync[4*p]}
                        + {2'b00, link_sync[4*p+1]}
                        + {2'b00, link_sync[4*p+2]}
                        + {2'b00, link_sync[4*p+3]};
    assign live_changed[p] = ~core_reset & (live_next[p] != live_count[p]);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      live_count <= '0;
    end else begin
      live_count <= live_next;
    end
  end

  // change of any sublink
  // The previous copy takes no reset, so a core reset alone reports no
  // change for sublinks that stayed as they were.
  logic [255:0] link_previous;

  always_ff @(posedge clk) begin
    link_previous <= link_sync;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_event <= 1'b0;
    end else begin
      link_event <= |(link_sync ^ link_previous);
    end
  end

  // loss of any sublink
  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_loss <= 1'b0;
    end else begin
      link_loss <= |(link_previous & ~link_sync);
    end
  end

endmodule
