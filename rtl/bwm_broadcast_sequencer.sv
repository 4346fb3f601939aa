module bwm_broadcast_sequencer (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              init_done,

  // port state
  input  logic [63:0]       mark_port,
  input  logic              mark_pass,
  input  logic [63:0][15:0] base_rate,
  input  logic [63:0][11:0] weight,
  input  logic [63:0][15:0] recip,
  input  logic [63:0][2:0]  live_count,
  output logic              any_dirty,

  // software access to one quadrant
  input  logic              access_start,
  input  logic              access_write,
  input  logic [1:0]        access_quadrant,
  input  logic [1:0]        access_lane,
  input  logic [7:0]        access_index,
  input  logic [2:0]        access_target,
  input  logic [3:0]        access_mask,
  input  logic [63:0]       access_wdata,
  output logic              access_done,
  output logic              access_error,
  output logic [63:0]       access_rdata,

  // error injection
  input  logic              inject_broadcast,
  input  logic [1:0]        inject_quadrant,
  output logic              inject_broadcast_used,

  // broadcast
  output logic [3:0]        bc_valid,
  output logic [2:0]        bc_op,
  output logic [2:0]        bc_target,
  output logic [1:0]        bc_lane,
  output logic [7:0]        bc_index,
  output logic [63:0]       bc_data,
  output logic [3:0]        bc_parity,

  // read-back
  input  logic [3:0]        rb_valid,
  input  logic [3:0][63:0]  rb_data,
  input  logic [3:0]        rb_bc_error,
  input  logic [3:0]        rb_table_error,
  input  logic [3:0]        rb_flow_error,
  output logic              flow_error_event,
  output logic              table_error_event,
  output logic              bc_error_event
);

  // An access waits this long after the last update, so that every error
  // report of an earlier update is back before it goes out and an error
  // from its quadrant can only be its own.
  localparam int QUIET_CYCLES = 48;

  // dirty ports
  logic [63:0] dirty;
  logic [5:0]  pointer;
  logic        issue;
  logic        mark_all;
  logic        access_pending;
  logic        access_outstanding;

  // An access that has waited one pointer round has seen every port that
  // was dirty when it arrived sent. Updates then stop until it has gone,
  // so that ports marked again and again cannot hold it; they are sent
  // after it.
  localparam int ROUND_CYCLES = 64;

  logic [6:0]  access_wait;
  logic        hold_updates;

  assign any_dirty = |dirty;
  assign hold_updates = access_pending & (access_wait == 7'(ROUND_CYCLES));
  assign issue = init_done & dirty[pointer] & ~access_outstanding & ~hold_updates;
  assign mark_all = mark_pass | (init_done & (|rb_bc_error | |rb_table_error));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dirty <= '1;
      pointer <= '0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        dirty[p] <= (dirty[p] & ~(issue & pointer == 6'(p))) | mark_port[p] | mark_all;
      end
      pointer <= pointer + 6'd1;
    end
  end

  // scaling pipeline: s1 port, s2 fields, s3 products, s4 third of recip,
  // s5 lane table entry
  logic        valid_s1;
  logic        valid_s2;
  logic        valid_s3;
  logic        valid_s4;
  logic [5:0]  port_s1;
  logic [5:0]  port_s2;
  logic [5:0]  port_s3;
  logic [5:0]  port_s4;
  logic [15:0] rate_s2;
  logic [11:0] weight_s2;
  logic [15:0] recip_s2;
  logic [15:0] recip_s3;
  logic [15:0] recip_s4;
  logic [2:0]  live_s2;
  logic [2:0]  live_s3;
  logic [2:0]  live_s4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
    end else begin
      valid_s1 <= issue;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    port_s1 <= pointer;
    port_s2 <= port_s1;
    rate_s2 <= base_rate[port_s1];
    weight_s2 <= weight[port_s1];
    recip_s2 <= recip[port_s1];
    live_s2 <= live_count[port_s1];
  end

  // rate and weight times L/4; recip times 43691 / 2^17 is floor(recip / 3)
  // for every 16-bit recip
  logic [17:0] rate_triple;
  logic [13:0] weight_triple;
  // the two bits below the divide by 4 and the low product bits are dropped
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] rate_times_live;
  logic [13:0] weight_times_live;
  logic [31:0] recip_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] rate_s3;
  logic [11:0] weight_s3;
  logic [15:0] rate_s4;
  logic [11:0] weight_s4;
  logic [23:0] recip_high_s3;
  logic [23:0] recip_low_s3;

  assign rate_triple = {2'b00, rate_s2} + {1'b0, rate_s2, 1'b0};
  assign weight_triple = {2'b00, weight_s2} + {1'b0, weight_s2, 1'b0};

  always_comb begin
    case (live_s2)
      3'd1: begin
        rate_times_live = {2'b00, rate_s2};
        weight_times_live = {2'b00, weight_s2};
      end
      3'd2: begin
        rate_times_live = {1'b0, rate_s2, 1'b0};
        weight_times_live = {1'b0, weight_s2, 1'b0};
      end
      3'd3: begin
        rate_times_live = rate_triple;
        weight_times_live = weight_triple;
      end
      3'd4: begin
        rate_times_live = {rate_s2, 2'b00};
        weight_times_live = {weight_s2, 2'b00};
      end
      default: begin
        rate_times_live = '0;
        weight_times_live = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    port_s3 <= port_s2;
    live_s3 <= live_s2;
    recip_s3 <= recip_s2;
    rate_s3 <= rate_times_live[17:2];
    weight_s3 <= weight_times_live[13:2];
    recip_high_s3 <= recip_s2 * 8'hAA;
    recip_low_s3 <= recip_s2 * 8'hAB;
  end

  logic [14:0] recip_third_s4;

  assign recip_product = {recip_high_s3, 8'd0} + {8'd0, recip_low_s3};

  always_ff @(posedge clk) begin
    port_s4 <= port_s3;
    live_s4 <= live_s3;
    recip_s4 <= recip_s3;
    rate_s4 <= rate_s3;
    weight_s4 <= weight_s3;
    recip_third_s4 <= recip_product[31:17];
  end

  // recip times 4/L, saturated
  logic [16:0] recip_four_thirds;
  logic [15:0] recip_scaled;

  assign recip_four_thirds = {1'b0, recip_s4} + {2'b00, recip_third_s4};

  always_comb begin
    case (live_s4)
      3'd1: recip_scaled = (|recip_s4[15:14]) ? 16'hffff : {recip_s4[13:0], 2'b00};
      3'd2: recip_scaled = recip_s4[15] ? 16'hffff : {recip_s4[14:0], 1'b0};
      3'd3: recip_scaled = recip_four_thirds[16] ? 16'hffff : recip_four_thirds[15:0];
      3'd4: recip_scaled = recip_s4;
      default: recip_scaled = '0;
    endcase
  end

  // word assembly; an access enters here only while the pipeline is empty
  logic        quiet;
  logic [5:0]  quiet_count;
  logic        send_access;
  logic [3:0]  valid_s5;
  logic [2:0]  op_s5;
  logic [2:0]  target_s5;
  logic [1:0]  lane_s5;
  logic [7:0]  index_s5;
  logic [63:0] data_s5;

  assign quiet = quiet_count == 6'(QUIET_CYCLES);
  assign send_access = init_done & access_pending & quiet & (~any_dirty | hold_updates);

  always_ff @(posedge clk) begin
    if (core_reset || !access_pending) begin
      access_wait <= '0;
    end else if (init_done && !hold_updates) begin
      access_wait <= access_wait + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      quiet_count <= '0;
    end else if (issue) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_s5 <= '0;
    end else if (send_access) begin
      valid_s5 <= 4'b0001 << access_quadrant;
    end else begin
      valid_s5 <= {4{valid_s4}};
    end
  end

  always_ff @(posedge clk) begin
    if (send_access) begin
      op_s5 <= access_write ? bwm_pkg::BC_WRITE : bwm_pkg::BC_READ;
      target_s5 <= access_target;
      lane_s5 <= access_lane;
      index_s5 <= access_index;
      if (!access_write) begin
        data_s5 <= '0;
      end else if (access_target == bwm_pkg::TARGET_BUCKET) begin
        data_s5 <= {access_mask, access_wdata[59:0]};
      end else begin
        data_s5 <= access_wdata;
      end
    end else begin
      op_s5 <= bwm_pkg::BC_UPDATE;
      target_s5 <= '0;
      lane_s5 <= '0;
      index_s5 <= {2'b00, port_s4};
      data_s5 <= {17'd0, live_s4, rate_s4, recip_scaled, weight_s4};
    end
  end

  // output register with parity
  logic       word_parity;
  logic [3:0] inject_mask;

  assign word_parity = ^{op_s5, target_s5, lane_s5, index_s5, data_s5};
  assign inject_mask = inject_broadcast ? (valid_s5 & (4'b0001 << inject_quadrant)) : 4'b0000;
  assign inject_broadcast_used = |inject_mask;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= valid_s5;
    end
  end

  always_ff @(posedge clk) begin
    bc_op <= op_s5;
    bc_target <= target_s5;
    bc_lane <= lane_s5;
    bc_index <= index_s5;
    bc_data <= data_s5;
    bc_parity <= {4{word_parity}} ^ inject_mask;
  end

  // access tracking
  logic [1:0] quadrant;
  logic       quadrant_valid;
  logic       quadrant_error;

  assign quadrant_valid = rb_valid[quadrant];
  assign quadrant_error = rb_bc_error[quadrant];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_pending <= 1'b0;
      access_outstanding <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_start) begin
        access_pending <= 1'b1;
      end else if (send_access) begin
        access_pending <= 1'b0;
        access_outstanding <= 1'b1;
      end else if (access_outstanding && (quadrant_valid || quadrant_error)) begin
        access_outstanding <= 1'b0;
        access_done <= 1'b1;
        access_error <= quadrant_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      quadrant <= access_quadrant;
    end
    if (access_outstanding && quadrant_valid) begin
      access_rdata <= rb_data[quadrant];
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flow_error_event <= 1'b0;
      table_error_event <= 1'b0;
      bc_error_event <= 1'b0;
    end else begin
      flow_error_event <= init_done & (|rb_flow_error);
      table_error_event <= init_done & (|rb_table_error);
      bc_error_event <= init_done & (|rb_bc_error);
    end
  end

endmodule
