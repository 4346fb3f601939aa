module bwm_quadrant
  import bwm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LANES-1:0]                    ing_valid,
  output logic [LANES-1:0]                    ing_ready,
  input  logic [LANES*DESC_WIDTH-1:0]         ing_desc,
  output logic [LANES-1:0]                    vrd_valid,
  output logic [LANES-1:0]                    vrd_admit,
  output logic [2*LANES-1:0]                  vrd_cause,
  output logic [4*LANES-1:0]                  vrd_priority,
  output logic [LANES*DESC_WIDTH-1:0]         vrd_desc,

  input  logic                                bc_valid,
  input  logic [2:0]                          bc_op,
  input  logic [2:0]                          bc_target,
  input  logic [1:0]                          bc_lane,
  input  logic [7:0]                          bc_index,
  input  logic [63:0]                         bc_data,
  input  logic                                bc_parity,
  input  logic [7:0]                          bc_tick_div,
  output logic                                rb_valid,
  output logic [63:0]                         rb_data,
  output logic                                rb_bc_error,
  output logic                                rb_table_error,
  output logic                                rb_flow_error,
  output logic [1:0]                          rb_err_rail,

  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                scan_mode,
  input  logic [QUADRANT_SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                scan_en,
  output logic [QUADRANT_SCAN_CHAINS-1:0]     scan_out
);

  assign scan_out = '0;

  // registered reset for the shared units; the initializer counts from the
  // port itself, which fixes the release to ready
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // reset release, memory initialization and time
  logic        init_active;
  logic [6:0]  init_address;
  logic        ready;
  logic        ready_next;
  logic [15:0] time_now;
  logic        epoch;

  bwm_mem_init u_init (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .init_address(init_address),
    .ready(ready),
    .ready_next(ready_next)
  );

  bwm_time_base u_time (
    .clk(clk),
    .rst_n(core_rst_n),
    .tick_div(bc_tick_div),
    .running(ready),
    .running_next(rst_n & ready_next),
    .time_now(time_now),
    .epoch(epoch)
  );

  // broadcast decode and software access
  logic                           table_write;
  logic [PORT_WIDTH-1:0]          table_write_address;
  logic [63:0]                    table_write_data;
  logic [LANES-1:0]               table_write_flip;
  logic                           rate_write;
  logic [PORT_WIDTH-1:0]          rate_port;
  logic [TRATE_WIDTH-1:0]         rate_value;
  logic [LANES-1:0]               slot_request;
  logic [LANES-1:0]               slot_valid;
  logic                           slot_write;
  logic [FLOW_WIDTH-1:0]          slot_index;
  logic [63:0]                    slot_data;
  logic [LANES-1:0]               slot_done;
  logic [LANES-1:0][63:0]         slot_read_data;
  logic                           slot_table;
  logic [LANES-1:0]               table_read_done;
  logic [LANES-1:0][63:0]         table_read_data;
  logic [PORT_WIDTH-1:0]          throttle_read_port;
  logic [THROTTLE_WIDTH-1:0]      throttle_read_counter;
  logic [TRATE_WIDTH-1:0]         throttle_read_rate;
  logic [LANES-1:0]               error_clear;
  logic [LANES-1:0][8:0]          error_register;
  logic [1:0]                     bc_rail;

  bwm_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready(ready),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_target(bc_target),
    .bc_lane(bc_lane),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .bc_parity(bc_parity),
    .table_write(table_write),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .table_write_flip(table_write_flip),
    .rate_write(rate_write),
    .rate_port(rate_port),
    .rate_value(rate_value),
    .slot_request(slot_request),
    .slot_valid(slot_valid),
    .slot_write(slot_write),
    .slot_table(slot_table),
    .slot_index(slot_index),
    .slot_data(slot_data),
    .slot_done(slot_done),
    .slot_read_data(slot_read_data),
    .table_read_done(table_read_done),
    .table_read_data(table_read_data),
    .throttle_read_port(throttle_read_port),
    .throttle_read_counter(throttle_read_counter),
    .throttle_read_rate(throttle_read_rate),
    .error_clear(error_clear),
    .error_register(error_register),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .rb_bc_error(rb_bc_error),
    .bc_rail(bc_rail)
  );

  // throttle array
  logic [LANES-1:0]                    debit_valid;
  logic [LANES*PORT_WIDTH-1:0]         next_debit_port;
  logic [LANES*LENGTH_WIDTH-1:0]       debit_length;
  logic [PORTS-1:0]                    throttle_negative;

  bwm_throttle u_throttle (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rate_write(rate_write),
    .rate_port(rate_port),
    .rate_value(rate_value),
    .debit_valid(debit_valid),
    .next_debit_port(next_debit_port),
    .debit_length(debit_length),
    .negative(throttle_negative),
    .read_port(throttle_read_port),
    .read_counter(throttle_read_counter),
    .read_rate(throttle_read_rate)
  );

  // lanes
  logic [LANES*10-1:0] lane_rail;
  logic [LANES-1:0]    lane_flow_error;
  logic [LANES-1:0]    lane_table_error;

  bwm_lane u_lane0 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .ready_next(ready_next),
    .init_active(init_active),
    .init_address(init_address),
    .time_now(time_now),
    .epoch(epoch),
    .ing_valid(ing_valid[0]),
    .ing_ready(ing_ready[0]),
    .ing_desc(ing_desc[0*DESC_WIDTH +: DESC_WIDTH]),
    .vrd_valid(vrd_valid[0]),
    .vrd_admit(vrd_admit[0]),
    .vrd_cause(vrd_cause[0*2 +: 2]),
    .vrd_priority(vrd_priority[0*4 +: 4]),
    .vrd_desc(vrd_desc[0*DESC_WIDTH +: DESC_WIDTH]),
    .slot_request(slot_request[0]),
    .slot_valid(slot_valid[0]),
    .slot_write(slot_write),
    .slot_table(slot_table),
    .slot_index(slot_index),
    .slot_data(slot_data),
    .slot_done(slot_done[0]),
    .slot_read_data(slot_read_data[0]),
    .table_read_done(table_read_done[0]),
    .table_read_data(table_read_data[0]),
    .table_write(table_write),
    .table_write_address(table_write_address),
    .table_write_data({table_write_data[63] ^ table_write_flip[0], table_write_data[62:0]}),
    .throttle_negative(throttle_negative),
    .debit_valid(debit_valid[0]),
    .next_debit_port(next_debit_port[0*PORT_WIDTH +: PORT_WIDTH]),
    .debit_length(debit_length[0*LENGTH_WIDTH +: LENGTH_WIDTH]),
    .error_clear(error_clear[0]),
    .error_register(error_register[0]),
    .flow_error(lane_flow_error[0]),
    .table_error(lane_table_error[0]),
    .rail(lane_rail[0*10 +: 10])
  );

  bwm_lane u_lane1 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .ready_next(ready_next),
    .init_active(init_active),
    .init_address(init_address),
    .time_now(time_now),
    .epoch(epoch),
    .ing_valid(ing_valid[1]),
    .ing_ready(ing_ready[1]),
    .ing_desc(ing_desc[1*DESC_WIDTH +: DESC_WIDTH]),
    .vrd_valid(vrd_valid[1]),
    .vrd_admit(vrd_admit[1]),
    .vrd_cause(vrd_cause[1*2 +: 2]),
    .vrd_priority(vrd_priority[1*4 +: 4]),
    .vrd_desc(vrd_desc[1*DESC_WIDTH +: DESC_WIDTH]),
    .slot_request(slot_request[1]),
    .slot_valid(slot_valid[1]),
    .slot_write(slot_write),
    .slot_table(slot_table),
    .slot_index(slot_index),
    .slot_data(slot_data),
    .slot_done(slot_done[1]),
    .slot_read_data(slot_read_data[1]),
    .table_read_done(table_read_done[1]),
    .table_read_data(table_read_data[1]),
    .table_write(table_write),
    .table_write_address(table_write_address),
    .table_write_data({table_write_data[63] ^ table_write_flip[1], table_write_data[62:0]}),
    .throttle_negative(throttle_negative),
    .debit_valid(debit_valid[1]),
    .next_debit_port(next_debit_port[1*PORT_WIDTH +: PORT_WIDTH]),
    .debit_length(debit_length[1*LENGTH_WIDTH +: LENGTH_WIDTH]),
    .error_clear(error_clear[1]),
    .error_register(error_register[1]),
    .flow_error(lane_flow_error[1]),
    .table_error(lane_table_error[1]),
    .rail(lane_rail[1*10 +: 10])
  );

  if (LANES > 2) begin : g_lane2
    bwm_lane u_lane2 (
      .clk(clk),
      .scan_en(scan_en),
      .rst_n(rst_n),
      .ready_next(ready_next),
      .init_active(init_active),
      .init_address(init_address),
      .time_now(time_now),
      .epoch(epoch),
      .ing_valid(ing_valid[2]),
      .ing_ready(ing_ready[2]),
      .ing_desc(ing_desc[2*DESC_WIDTH +: DESC_WIDTH]),
      .vrd_valid(vrd_valid[2]),
      .vrd_admit(vrd_admit[2]),
      .vrd_cause(vrd_cause[2*2 +: 2]),
      .vrd_priority(vrd_priority[2*4 +: 4]),
      .vrd_desc(vrd_desc[2*DESC_WIDTH +: DESC_WIDTH]),
      .slot_request(slot_request[2]),
      .slot_valid(slot_valid[2]),
      .slot_write(slot_write),
      .slot_table(slot_table),
      .slot_index(slot_index),
      .slot_data(slot_data),
      .slot_done(slot_done[2]),
      .slot_read_data(slot_read_data[2]),
      .table_read_done(table_read_done[2]),
      .table_read_data(table_read_data[2]),
      .table_write(table_write),
      .table_write_address(table_write_address),
      .table_write_data({table_write_data[63] ^ table_write_flip[2], table_write_data[62:0]}),
      .throttle_negative(throttle_negative),
      .debit_valid(debit_valid[2]),
      .next_debit_port(next_debit_port[2*PORT_WIDTH +: PORT_WIDTH]),
      .debit_length(debit_length[2*LENGTH_WIDTH +: LENGTH_WIDTH]),
      .error_clear(error_clear[2]),
      .error_register(error_register[2]),
      .flow_error(lane_flow_error[2]),
      .table_error(lane_table_error[2]),
      .rail(lane_rail[2*10 +: 10])
    );
  end

  if (LANES > 3) begin : g_lane3
    bwm_lane u_lane3 (
      .clk(clk),
      .scan_en(scan_en),
      .rst_n(rst_n),
      .ready_next(ready_next),
      .init_active(init_active),
      .init_address(init_address),
      .time_now(time_now),
      .epoch(epoch),
      .ing_valid(ing_valid[3]),
      .ing_ready(ing_ready[3]),
      .ing_desc(ing_desc[3*DESC_WIDTH +: DESC_WIDTH]),
      .vrd_valid(vrd_valid[3]),
      .vrd_admit(vrd_admit[3]),
      .vrd_cause(vrd_cause[3*2 +: 2]),
      .vrd_priority(vrd_priority[3*4 +: 4]),
      .vrd_desc(vrd_desc[3*DESC_WIDTH +: DESC_WIDTH]),
      .slot_request(slot_request[3]),
      .slot_valid(slot_valid[3]),
      .slot_write(slot_write),
      .slot_table(slot_table),
      .slot_index(slot_index),
      .slot_data(slot_data),
      .slot_done(slot_done[3]),
      .slot_read_data(slot_read_data[3]),
      .table_read_done(table_read_done[3]),
      .table_read_data(table_read_data[3]),
      .table_write(table_write),
      .table_write_address(table_write_address),
      .table_write_data({table_write_data[63] ^ table_write_flip[3], table_write_data[62:0]}),
      .throttle_negative(throttle_negative),
      .debit_valid(debit_valid[3]),
      .next_debit_port(next_debit_port[3*PORT_WIDTH +: PORT_WIDTH]),
      .debit_length(debit_length[3*LENGTH_WIDTH +: LENGTH_WIDTH]),
      .error_clear(error_clear[3]),
      .error_register(error_register[3]),
      .flow_error(lane_flow_error[3]),
      .table_error(lane_table_error[3]),
      .rail(lane_rail[3*10 +: 10])
    );
  end

  // error collection
  bwm_error_collect u_errors (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_rail(lane_rail),
    .bc_rail(bc_rail),
    .lane_flow_error(lane_flow_error),
    .lane_table_error(lane_table_error),
    .rb_flow_error(rb_flow_error),
    .rb_table_error(rb_table_error),
    .rb_err_rail(rb_err_rail)
  );

endmodule
