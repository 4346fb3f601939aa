module bwm_throttle
  import bwm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          rate_write,
  input  logic [PORT_WIDTH-1:0]         rate_port,
  input  logic [TRATE_WIDTH-1:0]        rate_value,
  input  logic [LANES-1:0]              debit_valid,
  input  logic [LANES*PORT_WIDTH-1:0]   next_debit_port,
  input  logic [LANES*LENGTH_WIDTH-1:0] debit_length,
  output logic [PORTS-1:0]              negative,
  input  logic [PORT_WIDTH-1:0]         read_port,
  output logic [THROTTLE_WIDTH-1:0]     read_counter,
  output logic [TRATE_WIDTH-1:0]        read_rate
);

  localparam int DEBIT_WIDTH = LENGTH_WIDTH + 2;
  localparam int SUM_WIDTH = THROTTLE_WIDTH + 1;
  localparam logic signed [THROTTLE_WIDTH-1:0] COUNTER_MAX = {1'b0, {(THROTTLE_WIDTH-1){1'b1}}};
  localparam logic signed [THROTTLE_WIDTH-1:0] COUNTER_MIN = {1'b1, {(THROTTLE_WIDTH-1){1'b0}}};
  // 16 lengths of 16,383 bytes in flight between a flag read and its debit
  localparam logic signed [THROTTLE_WIDTH-1:0] COUNTER_FLOOR = THROTTLE_WIDTH'(-(16 * 16383 * 256));

  logic [THROTTLE_WIDTH-1:0] counter [PORTS];
  logic [TRATE_WIDTH-1:0]    rate [PORTS];
  logic                      array_rst_n;

  // local reset register, so the reset tree of the array starts here
  always_ff @(posedge clk) begin
    array_rst_n <= rst_n;
  end

  // The counter check below is judged only once a reset has reached the
  // array: from an unknown start the counters hold any value until then.
  // The flag serves the check alone, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!array_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Lanes toward one port are summed once, and the first lane of each group
  // carries the sum, so a port selects one sum instead of adding four. The
  // ports arrive a cycle ahead and are decoded into registers.
  logic [LANES-1:0]          leader;
  logic [DEBIT_WIDTH-1:0]    group_sum [LANES];
  logic [LANES-1:0]          same_port [LANES];
  logic [PORTS-1:0]          port_hot [LANES];
  logic [DEBIT_WIDTH-1:0]    term [LANES][LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      port_hot[l] <= PORTS'(1) << next_debit_port[l*PORT_WIDTH +: PORT_WIDTH];
      for (int j = 0; j < LANES; j++) begin
        same_port[l][j] <= j == l || next_debit_port[j*PORT_WIDTH +: PORT_WIDTH] == next_debit_port[l*PORT_WIDTH +: PORT_WIDTH];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      leader[l] = debit_valid[l];
      for (int j = 0; j < LANES; j++) begin
        term[l][j] = (debit_valid[j] && same_port[l][j]) ? DEBIT_WIDTH'(debit_length[j*LENGTH_WIDTH +: LENGTH_WIDTH]) : '0;
        if (j < l && debit_valid[j] && same_port[l][j]) begin
          leader[l] = 1'b0;
        end
      end
    end
  end

  // the terms are added as a tree, not one after another
  for (genvar l = 0; l < LANES; l++) begin : g_group
    if (LANES == 4) begin : g_four
      assign group_sum[l] = (term[l][0] + term[l][1]) + (term[l][2] + term[l][3]);
    end else if (LANES == 3) begin : g_three
      assign group_sum[l] = term[l][0] + term[l][1] + term[l][2];
    end else begin : g_two
      assign group_sum[l] = term[l][0] + term[l][1];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                        rate_enable;
    logic                        rate_clk;
    logic [LANES-1:0]            hit;
    logic [DEBIT_WIDTH-1:0]      debit_sum;
    logic [DEBIT_WIDTH-1:0]      debit;
    logic signed [SUM_WIDTH-1:0] total;
    logic [TRATE_WIDTH-1:0]      rate_q;
    logic [THROTTLE_WIDTH-1:0]   counter_q;

    // rate registers
    assign rate_enable = !array_rst_n || (rate_write && rate_port == PORT_WIDTH'(p));

    bwm_clock_gate u_rate_gate (
      .clk(clk),
      .enable(rate_enable),
      .test_enable(scan_en),
      .gated_clk(rate_clk)
    );

    assign rate[p] = rate_q;

    always_ff @(posedge rate_clk) begin
      if (!array_rst_n) begin
        rate_q <= '0;
      end else begin
        rate_q <= rate_value;
      end
    end

    // debit sum, one cycle ahead of the counter
    always_comb begin
      debit_sum = '0;
      for (int l = 0; l < LANES; l++) begin
        hit[l] = leader[l] && port_hot[l][p];
        debit_sum = debit_sum | ({DEBIT_WIDTH{hit[l]}} & group_sum[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (!array_rst_n) begin
        debit <= '0;
      end else begin
        debit <= debit_sum;
      end
    end

    // counter: gain the rate, lose the debits, saturate at both ends
    assign total = SUM_WIDTH'($signed(counter[p]))
                 + $signed(SUM_WIDTH'(rate[p]))
                 - $signed({{(SUM_WIDTH-DEBIT_WIDTH-THROTTLE_FRACTION){1'b0}}, debit, {THROTTLE_FRACTION{1'b0}}});

    always_ff @(posedge clk) begin
      if (!array_rst_n) begin
        counter_q <= '0;
      end else if (total[SUM_WIDTH-1] != total[SUM_WIDTH-2]) begin
        counter_q <= total[SUM_WIDTH-1] ? COUNTER_MIN : COUNTER_MAX;
      end else begin
        counter_q <= total[THROTTLE_WIDTH-1:0];
      end
    end

    assign counter[p] = counter_q;
    assign negative[p] = counter_q[THROTTLE_WIDTH-1];

    always_ff @(posedge clk) begin
      if (array_rst_n && reset_seen) begin
        assert ($signed(counter_q) >= COUNTER_FLOOR)
          else $error("throttle counter %0d below the in-flight bound", p);
      end
    end
  end

  // software read
  assign read_counter = counter[read_port];
  assign read_rate = rate[read_port];

endmodule
