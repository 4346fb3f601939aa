module levin_bwm (
  input  logic                               clk,
  input  logic                               rst_n,

  // descriptor lanes
  input  logic [bwm_pkg::TOP_LANES-1:0]      ing_valid,
  output logic [bwm_pkg::TOP_LANES-1:0]      ing_ready,
  input  logic [96*bwm_pkg::TOP_LANES-1:0]   ing_desc,
  output logic [bwm_pkg::TOP_LANES-1:0]      vrd_valid,
  output logic [bwm_pkg::TOP_LANES-1:0]      vrd_admit,
  output logic [2*bwm_pkg::TOP_LANES-1:0]    vrd_cause,
  output logic [4*bwm_pkg::TOP_LANES-1:0]    vrd_priority,
  output logic [96*bwm_pkg::TOP_LANES-1:0]   vrd_desc,

  // AXI4-Lite
  output logic                               axi_aclk,
  input  logic                               axi_aresetn,
  input  logic                               s_axi_awvalid,
  output logic                               s_axi_awready,
  input  logic [19:0]                        s_axi_awaddr,
  input  logic [2:0]                         s_axi_awprot,
  input  logic                               s_axi_wvalid,
  output logic                               s_axi_wready,
  input  logic [31:0]                        s_axi_wdata,
  input  logic [3:0]                         s_axi_wstrb,
  output logic                               s_axi_bvalid,
  input  logic                               s_axi_bready,
  output logic [1:0]                         s_axi_bresp,
  input  logic                               s_axi_arvalid,
  output logic                               s_axi_arready,
  input  logic [19:0]                        s_axi_araddr,
  input  logic [2:0]                         s_axi_arprot,
  output logic                               s_axi_rvalid,
  input  logic                               s_axi_rready,
  output logic [31:0]                        s_axi_rdata,
  output logic [1:0]                         s_axi_rresp,

  // status
  input  logic [255:0]                       link_up,
  output logic                               irq,
  output logic [1:0]                         err_rail,

  // scan
  input  logic                               scan_mode,
  input  logic                               scan_en,
  input  logic [bwm_pkg::SCAN_CHAINS-1:0]    scan_in,
  output logic [bwm_pkg::SCAN_CHAINS-1:0]    scan_out
);

  // Protection and strobes are ignored because every write is a full word,
  // and the two low address bits because every access is a full word. The
  // scan inputs of the top's own chains are connected in the layout.
  // verilator lint_off UNUSEDSIGNAL
  logic [14+bwm_pkg::TOP_SCAN_CHAINS-1:0] unused_inputs;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_inputs = {s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_awprot, s_axi_arprot, s_axi_wstrb, scan_in[bwm_pkg::SCAN_CHAINS-1 -: bwm_pkg::TOP_SCAN_CHAINS]};

  // clocks and resets
  logic axi_clk;
  logic axi_phase;
  logic core_reset;
  logic axi_reset;
  logic axi_port_reset;

  bwm_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .scan_mode(scan_mode),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase),
    .core_reset(core_reset),
    .axi_reset(axi_reset),
    .axi_port_reset(axi_port_reset)
  );

  // forwarded from the clock gate output through buffers only
  assign axi_aclk = axi_clk;

  // chains of the top are stitched in the layout
  assign scan_out[bwm_pkg::SCAN_CHAINS-1 -: bwm_pkg::TOP_SCAN_CHAINS] = '0;

  // AXI slave
  logic [7:0]  tick_div_setting;
  logic [7:0]  irq_pending;
  logic        core_not_ready;
  logic        request;
  logic        request_write;
  logic [19:2] request_address;
  logic [31:0] request_wdata;
  logic        response_done;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_busy;

  bwm_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .axi_port_reset(axi_port_reset),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr[19:2]),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr[19:2]),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .tick_div(tick_div_setting),
    .irq_events(irq_pending),
    .core_not_ready(core_not_ready),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .response_done(response_done),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .core_busy(core_busy)
  );

  // memory initialization
  logic       init_active;
  logic [7:0] init_address;
  logic       init_done;
  logic [8:0] init_count;

  bwm_memory_init u_memory_init (
    .clk(clk),
    .core_reset(core_reset),
    .init_active(init_active),
    .init_address(init_address),
    .init_done(init_done),
    .init_count(init_count)
  );

  // sublinks
  logic [255:0]     link_sync;
  logic [63:0][2:0] live_count;
  logic [63:0]      live_changed;
  logic             link_event;
  logic             link_loss;

  bwm_link_status u_link_status (
    .clk(clk),
    .core_reset(core_reset),
    .link_up(link_up),
    .link_sync(link_sync),
    .live_count(live_count),
    .live_changed(live_changed),
    .link_event(link_event),
    .link_loss(link_loss)
  );

  // core registers
  logic [7:0]        tick_div;
  logic [7:0]        events;
  logic              engine_idle;
  logic              pass_active;
  logic              command_start;
  logic              command_recompute;
  logic              memory_start;
  logic              memory_write;
  logic              memory_group;
  logic              memory_active;
  logic [7:0]        memory_index;
  logic [1:0]        memory_part;
  logic [15:0]       memory_rate;
  logic [127:0]      stage_word;
  logic              memory_done;
  logic [31:0]       memory_rdata;
  logic [63:0][15:0] base_rate;
  logic              any_dirty;
  logic              access_start;
  logic              access_write;
  logic [1:0]        access_quadrant;
  logic [1:0]        access_lane;
  logic [7:0]        access_index;
  logic [2:0]        access_target;
  logic [3:0]        access_mask;
  logic [63:0]       access_wdata;
  logic              access_done;
  logic              access_error;
  logic [63:0]       access_rdata;
  logic [63:0][11:0] weight;
  logic [63:0][15:0] recip;
  logic [63:0]       weight_written;
  logic              inject_broadcast;
  logic [1:0]        inject_quadrant;
  logic              inject_shadow;
  logic              inject_active;
  logic              inject_group;
  logic              inject_broadcast_used;
  logic              inject_shadow_used;
  logic              inject_active_used;
  logic              inject_group_used;
  logic              err_clear;

  bwm_core_registers u_core_registers (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .axi_phase(axi_phase),
    .init_done(init_done),
    .init_count(init_count),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .response_done(response_done),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .core_busy(core_busy),
    .core_not_ready(core_not_ready),
    .tick_div_setting(tick_div_setting),
    .tick_div(tick_div),
    .events(events),
    .irq_pending(irq_pending),
    .engine_idle(engine_idle),
    .pass_active(pass_active),
    .command_start(command_start),
    .command_recompute(command_recompute),
    .memory_start(memory_start),
    .memory_write(memory_write),
    .memory_group(memory_group),
    .memory_active(memory_active),
    .memory_index(memory_index),
    .memory_part(memory_part),
    .memory_rate(memory_rate),
    .stage_word(stage_word),
    .memory_done(memory_done),
    .memory_rdata(memory_rdata),
    .base_rate(base_rate),
    .any_dirty(any_dirty),
    .access_start(access_start),
    .access_write(access_write),
    .access_quadrant(access_quadrant),
    .access_lane(access_lane),
    .access_index(access_index),
    .access_target(access_target),
    .access_mask(access_mask),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .weight(weight),
    .recip(recip),
    .weight_written(weight_written),
    .link_sync(link_sync),
    .live_count(live_count),
    .inject_broadcast(inject_broadcast),
    .inject_quadrant(inject_quadrant),
    .inject_shadow(inject_shadow),
    .inject_active(inject_active),
    .inject_group(inject_group),
    .inject_broadcast_used(inject_broadcast_used),
    .inject_shadow_used(inject_shadow_used),
    .inject_active_used(inject_active_used),
    .inject_group_used(inject_group_used),
    .err_clear(err_clear)
  );

  // recompute engine
  logic       pass_done;
  logic       capv_error;
  logic       group_error;
  logic [1:0] shadow_rail;
  logic [1:0] active_rail;
  logic [1:0] group_rail;

  bwm_recompute u_recompute (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_address(init_address),
    .idle(engine_idle),
    .pass_active(pass_active),
    .command_start(command_start),
    .command_recompute(command_recompute),
    .access_start(memory_start),
    .access_write(memory_write),
    .access_group(memory_group),
    .access_active(memory_active),
    .access_index(memory_index),
    .access_part(memory_part),
    .access_rate(memory_rate),
    .stage_word(stage_word),
    .access_done(memory_done),
    .access_rdata(memory_rdata),
    .inject_shadow(inject_shadow),
    .inject_active(inject_active),
    .inject_group(inject_group),
    .inject_shadow_used(inject_shadow_used),
    .inject_active_used(inject_active_used),
    .inject_group_used(inject_group_used),
    .base_rate(base_rate),
    .pass_done(pass_done),
    .capv_error(capv_error),
    .group_error(group_error),
    .shadow_rail(shadow_rail),
    .active_rail(active_rail),
    .group_rail(group_rail)
  );

  // broadcast sequencer
  logic [3:0]       bc_valid;
  logic [2:0]       bc_op;
  logic [2:0]       bc_target;
  logic [1:0]       bc_lane;
  logic [7:0]       bc_index;
  logic [63:0]      bc_data;
  logic [3:0]       bc_parity;
  logic [3:0]       top_rb_valid;
  logic [3:0][63:0] top_rb_data;
  logic [3:0]       top_rb_bc_error;
  logic [3:0]       top_rb_table_error;
  logic [3:0]       top_rb_flow_error;
  logic [3:0][1:0]  top_rb_err_rail;
  logic             flow_error_event;
  logic             table_error_event;
  logic             bc_error_event;

  bwm_broadcast_sequencer u_broadcast_sequencer (
    .clk(clk),
    .core_reset(core_reset),
    .init_done(init_done),
    .mark_port(live_changed | weight_written),
    .mark_pass(pass_done),
    .base_rate(base_rate),
    .weight(weight),
    .recip(recip),
    .live_count(live_count),
    .any_dirty(any_dirty),
    .access_start(access_start),
    .access_write(access_write),
    .access_quadrant(access_quadrant),
    .access_lane(access_lane),
    .access_index(access_index),
    .access_target(access_target),
    .access_mask(access_mask),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .inject_broadcast(inject_broadcast),
    .inject_quadrant(inject_quadrant),
    .inject_broadcast_used(inject_broadcast_used),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_target(bc_target),
    .bc_lane(bc_lane),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .bc_parity(bc_parity),
    .rb_valid(top_rb_valid),
    .rb_data(top_rb_data),
    .rb_bc_error(top_rb_bc_error),
    .rb_table_error(top_rb_table_error),
    .rb_flow_error(top_rb_flow_error),
    .flow_error_event(flow_error_event),
    .table_error_event(table_error_event),
    .bc_error_event(bc_error_event)
  );

  assign events = {link_loss, link_event, pass_done, group_error, capv_error, bc_error_event, table_error_event, flow_error_event};

  // error collector
  bwm_error_collector u_error_collector (
    .clk(clk),
    .core_reset(core_reset),
    .quadrant_enable(init_done),
    .quadrant_rail(top_rb_err_rail),
    .shadow_rail(shadow_rail),
    .active_rail(active_rail),
    .group_rail(group_rail),
    .err_clear(err_clear),
    .err_rail(err_rail)
  );

  // stage signals
  logic [3:0]            first_rst_n;
  logic [3:0][7:0]       first_tick_div;
  logic [3:0]            first_bc_valid;
  logic [3:0][2:0]       first_bc_op;
  logic [3:0][2:0]       first_bc_target;
  logic [3:0][1:0]       first_bc_lane;
  logic [3:0][7:0]       first_bc_index;
  logic [3:0][63:0]      first_bc_data;
  logic [3:0]            first_bc_parity;
  logic [3:0]            quadrant_rst_n;
  logic [3:0][7:0]       quadrant_tick_div;
  logic [3:0]            quadrant_bc_valid;
  logic [3:0][2:0]       quadrant_bc_op;
  logic [3:0][2:0]       quadrant_bc_target;
  logic [3:0][1:0]       quadrant_bc_lane;
  logic [3:0][7:0]       quadrant_bc_index;
  logic [3:0][63:0]      quadrant_bc_data;
  logic [3:0]            quadrant_bc_parity;
  logic [3:0]            quadrant_rb_valid;
  logic [3:0][63:0]      quadrant_rb_data;
  logic [3:0]            quadrant_rb_bc_error;
  logic [3:0]            quadrant_rb_table_error;
  logic [3:0]            quadrant_rb_flow_error;
  logic [3:0][1:0]       quadrant_rb_err_rail;
  logic [3:0]            return_rb_valid;
  logic [3:0][63:0]      return_rb_data;
  logic [3:0]            return_rb_bc_error;
  logic [3:0]            return_rb_table_error;
  logic [3:0]            return_rb_flow_error;
  logic [3:0][1:0]       return_rb_err_rail;

  // broadcast to the quadrants

  // Every path takes two registers, at the band edge and then in the
  // channel for quadrants 0 and 3 or near the band edge for quadrants 1 and 2,
  // so that all quadrants leave reset and see each word at the same edge.

  bwm_broadcast_stage u_edge_stage0 (
    .clk(clk),
    .reset_n_in(~core_reset),
    .tick_div_in(tick_div),
    .valid_in(bc_valid[0]),
    .op_in(bc_op),
    .target_in(bc_target),
    .lane_in(bc_lane),
    .index_in(bc_index),
    .data_in(bc_data),
    .parity_in(bc_parity[0]),
    .reset_n_out(first_rst_n[0]),
    .tick_div_out(first_tick_div[0]),
    .valid_out(first_bc_valid[0]),
    .op_out(first_bc_op[0]),
    .target_out(first_bc_target[0]),
    .lane_out(first_bc_lane[0]),
    .index_out(first_bc_index[0]),
    .data_out(first_bc_data[0]),
    .parity_out(first_bc_parity[0])
  );

  bwm_broadcast_stage u_edge_stage1 (
    .clk(clk),
    .reset_n_in(~core_reset),
    .tick_div_in(tick_div),
    .valid_in(bc_valid[1]),
    .op_in(bc_op),
    .target_in(bc_target),
    .lane_in(bc_lane),
    .index_in(bc_index),
    .data_in(bc_data),
    .parity_in(bc_parity[1]),
    .reset_n_out(first_rst_n[1]),
    .tick_div_out(first_tick_div[1]),
    .valid_out(first_bc_valid[1]),
    .op_out(first_bc_op[1]),
    .target_out(first_bc_target[1]),
    .lane_out(first_bc_lane[1]),
    .index_out(first_bc_index[1]),
    .data_out(first_bc_data[1]),
    .parity_out(first_bc_parity[1])
  );

  bwm_broadcast_stage u_edge_stage2 (
    .clk(clk),
    .reset_n_in(~core_reset),
    .tick_div_in(tick_div),
    .valid_in(bc_valid[2]),
    .op_in(bc_op),
    .target_in(bc_target),
    .lane_in(bc_lane),
    .index_in(bc_index),
    .data_in(bc_data),
    .parity_in(bc_parity[2]),
    .reset_n_out(first_rst_n[2]),
    .tick_div_out(first_tick_div[2]),
    .valid_out(first_bc_valid[2]),
    .op_out(first_bc_op[2]),
    .target_out(first_bc_target[2]),
    .lane_out(first_bc_lane[2]),
    .index_out(first_bc_index[2]),
    .data_out(first_bc_data[2]),
    .parity_out(first_bc_parity[2])
  );

  bwm_broadcast_stage u_edge_stage3 (
    .clk(clk),
    .reset_n_in(~core_reset),
    .tick_div_in(tick_div),
    .valid_in(bc_valid[3]),
    .op_in(bc_op),
    .target_in(bc_target),
    .lane_in(bc_lane),
    .index_in(bc_index),
    .data_in(bc_data),
    .parity_in(bc_parity[3]),
    .reset_n_out(first_rst_n[3]),
    .tick_div_out(first_tick_div[3]),
    .valid_out(first_bc_valid[3]),
    .op_out(first_bc_op[3]),
    .target_out(first_bc_target[3]),
    .lane_out(first_bc_lane[3]),
    .index_out(first_bc_index[3]),
    .data_out(first_bc_data[3]),
    .parity_out(first_bc_parity[3])
  );

  bwm_broadcast_stage u_channel_stage0 (
    .clk(clk),
    .reset_n_in(first_rst_n[0]),
    .tick_div_in(first_tick_div[0]),
    .valid_in(first_bc_valid[0]),
    .op_in(first_bc_op[0]),
    .target_in(first_bc_target[0]),
    .lane_in(first_bc_lane[0]),
    .index_in(first_bc_index[0]),
    .data_in(first_bc_data[0]),
    .parity_in(first_bc_parity[0]),
    .reset_n_out(quadrant_rst_n[0]),
    .tick_div_out(quadrant_tick_div[0]),
    .valid_out(quadrant_bc_valid[0]),
    .op_out(quadrant_bc_op[0]),
    .target_out(quadrant_bc_target[0]),
    .lane_out(quadrant_bc_lane[0]),
    .index_out(quadrant_bc_index[0]),
    .data_out(quadrant_bc_data[0]),
    .parity_out(quadrant_bc_parity[0])
  );

  bwm_broadcast_stage u_balance_stage1 (
    .clk(clk),
    .reset_n_in(first_rst_n[1]),
    .tick_div_in(first_tick_div[1]),
    .valid_in(first_bc_valid[1]),
    .op_in(first_bc_op[1]),
    .target_in(first_bc_target[1]),
    .lane_in(first_bc_lane[1]),
    .index_in(first_bc_index[1]),
    .data_in(first_bc_data[1]),
    .parity_in(first_bc_parity[1]),
    .reset_n_out(quadrant_rst_n[1]),
    .tick_div_out(quadrant_tick_div[1]),
    .valid_out(quadrant_bc_valid[1]),
    .op_out(quadrant_bc_op[1]),
    .target_out(quadrant_bc_target[1]),
    .lane_out(quadrant_bc_lane[1]),
    .index_out(quadrant_bc_index[1]),
    .data_out(quadrant_bc_data[1]),
    .parity_out(quadrant_bc_parity[1])
  );

  bwm_broadcast_stage u_balance_stage2 (
    .clk(clk),
    .reset_n_in(first_rst_n[2]),
    .tick_div_in(first_tick_div[2]),
    .valid_in(first_bc_valid[2]),
    .op_in(first_bc_op[2]),
    .target_in(first_bc_target[2]),
    .lane_in(first_bc_lane[2]),
    .index_in(first_bc_index[2]),
    .data_in(first_bc_data[2]),
    .parity_in(first_bc_parity[2]),
    .reset_n_out(quadrant_rst_n[2]),
    .tick_div_out(quadrant_tick_div[2]),
    .valid_out(quadrant_bc_valid[2]),
    .op_out(quadrant_bc_op[2]),
    .target_out(quadrant_bc_target[2]),
    .lane_out(quadrant_bc_lane[2]),
    .index_out(quadrant_bc_index[2]),
    .data_out(quadrant_bc_data[2]),
    .parity_out(quadrant_bc_parity[2])
  );

  bwm_broadcast_stage u_channel_stage3 (
    .clk(clk),
    .reset_n_in(first_rst_n[3]),
    .tick_div_in(first_tick_div[3]),
    .valid_in(first_bc_valid[3]),
    .op_in(first_bc_op[3]),
    .target_in(first_bc_target[3]),
    .lane_in(first_bc_lane[3]),
    .index_in(first_bc_index[3]),
    .data_in(first_bc_data[3]),
    .parity_in(first_bc_parity[3]),
    .reset_n_out(quadrant_rst_n[3]),
    .tick_div_out(quadrant_tick_div[3]),
    .valid_out(quadrant_bc_valid[3]),
    .op_out(quadrant_bc_op[3]),
    .target_out(quadrant_bc_target[3]),
    .lane_out(quadrant_bc_lane[3]),
    .index_out(quadrant_bc_index[3]),
    .data_out(quadrant_bc_data[3]),
    .parity_out(quadrant_bc_parity[3])
  );

  // read-back from the quadrants, with the same two registers

  bwm_readback_stage u_return_channel_stage0 (
    .clk(clk),
    .valid_in(quadrant_rb_valid[0]),
    .data_in(quadrant_rb_data[0]),
    .bc_error_in(quadrant_rb_bc_error[0]),
    .table_error_in(quadrant_rb_table_error[0]),
    .flow_error_in(quadrant_rb_flow_error[0]),
    .err_rail_in(quadrant_rb_err_rail[0]),
    .valid_out(return_rb_valid[0]),
    .data_out(return_rb_data[0]),
    .bc_error_out(return_rb_bc_error[0]),
    .table_error_out(return_rb_table_error[0]),
    .flow_error_out(return_rb_flow_error[0]),
    .err_rail_out(return_rb_err_rail[0])
  );

  bwm_readback_stage u_return_balance_stage1 (
    .clk(clk),
    .valid_in(quadrant_rb_valid[1]),
    .data_in(quadrant_rb_data[1]),
    .bc_error_in(quadrant_rb_bc_error[1]),
    .table_error_in(quadrant_rb_table_error[1]),
    .flow_error_in(quadrant_rb_flow_error[1]),
    .err_rail_in(quadrant_rb_err_rail[1]),
    .valid_out(return_rb_valid[1]),
    .data_out(return_rb_data[1]),
    .bc_error_out(return_rb_bc_error[1]),
    .table_error_out(return_rb_table_error[1]),
    .flow_error_out(return_rb_flow_error[1]),
    .err_rail_out(return_rb_err_rail[1])
  );

  bwm_readback_stage u_return_balance_stage2 (
    .clk(clk),
    .valid_in(quadrant_rb_valid[2]),
    .data_in(quadrant_rb_data[2]),
    .bc_error_in(quadrant_rb_bc_error[2]),
    .table_error_in(quadrant_rb_table_error[2]),
    .flow_error_in(quadrant_rb_flow_error[2]),
    .err_rail_in(quadrant_rb_err_rail[2]),
    .valid_out(return_rb_valid[2]),
    .data_out(return_rb_data[2]),
    .bc_error_out(return_rb_bc_error[2]),
    .table_error_out(return_rb_table_error[2]),
    .flow_error_out(return_rb_flow_error[2]),
    .err_rail_out(return_rb_err_rail[2])
  );

  bwm_readback_stage u_return_channel_stage3 (
    .clk(clk),
    .valid_in(quadrant_rb_valid[3]),
    .data_in(quadrant_rb_data[3]),
    .bc_error_in(quadrant_rb_bc_error[3]),
    .table_error_in(quadrant_rb_table_error[3]),
    .flow_error_in(quadrant_rb_flow_error[3]),
    .err_rail_in(quadrant_rb_err_rail[3]),
    .valid_out(return_rb_valid[3]),
    .data_out(return_rb_data[3]),
    .bc_error_out(return_rb_bc_error[3]),
    .table_error_out(return_rb_table_error[3]),
    .flow_error_out(return_rb_flow_error[3]),
    .err_rail_out(return_rb_err_rail[3])
  );

  bwm_readback_stage u_return_edge_stage0 (
    .clk(clk),
    .valid_in(return_rb_valid[0]),
    .data_in(return_rb_data[0]),
    .bc_error_in(return_rb_bc_error[0]),
    .table_error_in(return_rb_table_error[0]),
    .flow_error_in(return_rb_flow_error[0]),
    .err_rail_in(return_rb_err_rail[0]),
    .valid_out(top_rb_valid[0]),
    .data_out(top_rb_data[0]),
    .bc_error_out(top_rb_bc_error[0]),
    .table_error_out(top_rb_table_error[0]),
    .flow_error_out(top_rb_flow_error[0]),
    .err_rail_out(top_rb_err_rail[0])
  );

  bwm_readback_stage u_return_edge_stage1 (
    .clk(clk),
    .valid_in(return_rb_valid[1]),
    .data_in(return_rb_data[1]),
    .bc_error_in(return_rb_bc_error[1]),
    .table_error_in(return_rb_table_error[1]),
    .flow_error_in(return_rb_flow_error[1]),
    .err_rail_in(return_rb_err_rail[1]),
    .valid_out(top_rb_valid[1]),
    .data_out(top_rb_data[1]),
    .bc_error_out(top_rb_bc_error[1]),
    .table_error_out(top_rb_table_error[1]),
    .flow_error_out(top_rb_flow_error[1]),
    .err_rail_out(top_rb_err_rail[1])
  );

  bwm_readback_stage u_return_edge_stage2 (
    .clk(clk),
    .valid_in(return_rb_valid[2]),
    .data_in(return_rb_data[2]),
    .bc_error_in(return_rb_bc_error[2]),
    .table_error_in(return_rb_table_error[2]),
    .flow_error_in(return_rb_flow_error[2]),
    .err_rail_in(return_rb_err_rail[2]),
    .valid_out(top_rb_valid[2]),
    .data_out(top_rb_data[2]),
    .bc_error_out(top_rb_bc_error[2]),
    .table_error_out(top_rb_table_error[2]),
    .flow_error_out(top_rb_flow_error[2]),
    .err_rail_out(top_rb_err_rail[2])
  );

  bwm_readback_stage u_return_edge_stage3 (
    .clk(clk),
    .valid_in(return_rb_valid[3]),
    .data_in(return_rb_data[3]),
    .bc_error_in(return_rb_bc_error[3]),
    .table_error_in(return_rb_table_error[3]),
    .flow_error_in(return_rb_flow_error[3]),
    .err_rail_in(return_rb_err_rail[3]),
    .valid_out(top_rb_valid[3]),
    .data_out(top_rb_data[3]),
    .bc_error_out(top_rb_bc_error[3]),
    .table_error_out(top_rb_table_error[3]),
    .flow_error_out(top_rb_flow_error[3]),
    .err_rail_out(top_rb_err_rail[3])
  );
  // quadrants
  bwm_quadrant u_quadrant0 (
    .clk(clk),
    .rst_n(quadrant_rst_n[0]),
    .ing_valid(ing_valid[0 +: 4]),
    .ing_ready(ing_ready[0 +: 4]),
    .ing_desc(ing_desc[0 +: 384]),
    .vrd_valid(vrd_valid[0 +: 4]),
    .vrd_admit(vrd_admit[0 +: 4]),
    .vrd_cause(vrd_cause[0 +: 8]),
    .vrd_priority(vrd_priority[0 +: 16]),
    .vrd_desc(vrd_desc[0 +: 384]),
    .bc_valid(quadrant_bc_valid[0]),
    .bc_op(quadrant_bc_op[0]),
    .bc_target(quadrant_bc_target[0]),
    .bc_lane(quadrant_bc_lane[0]),
    .bc_index(quadrant_bc_index[0]),
    .bc_data(quadrant_bc_data[0]),
    .bc_parity(quadrant_bc_parity[0]),
    .bc_tick_div(quadrant_tick_div[0]),
    .rb_valid(quadrant_rb_valid[0]),
    .rb_data(quadrant_rb_data[0]),
    .rb_bc_error(quadrant_rb_bc_error[0]),
    .rb_table_error(quadrant_rb_table_error[0]),
    .rb_flow_error(quadrant_rb_flow_error[0]),
    .rb_err_rail(quadrant_rb_err_rail[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * bwm_pkg::QUADRANT_SCAN_CHAINS +: bwm_pkg::QUADRANT_SCAN_CHAINS]),
    .scan_out(scan_out[0 * bwm_pkg::QUADRANT_SCAN_CHAINS +: bwm_pkg::QUADRANT_SCAN_CHAINS])
  );

  bwm_quadrant u_quadrant1 (
    .clk(clk),
    .rst_n(quadrant_rst_n[1]),
    .ing_valid(ing_valid[4 +: 4]),
    .ing_ready(ing_ready[4 +: 4]),
    .ing_desc(ing_desc[384 +: 384]),
    .vrd_valid(vrd_valid[4 +: 4]),
    .vrd_admit(vrd_admit[4 +: 4]),
    .vrd_cause(vrd_cause[8 +: 8]),
    .vrd_priority(vrd_priority[16 +: 16]),
    .vrd_desc(vrd_desc[384 +: 384]),
    .bc_valid(quadrant_bc_valid[1]),
    .bc_op(quadrant_bc_op[1]),
    .bc_target(quadrant_bc_target[1]),
    .bc_lane(quadrant_bc_lane[1]),
    .bc_index(quadrant_bc_index[1]),
    .bc_data(quadrant_bc_data[1]),
    .bc_parity(quadrant_bc_parity[1]),
    .bc_tick_div(quadrant_tick_div[1]),
    .rb_valid(quadrant_rb_valid[1]),
    .rb_data(quadrant_rb_data[1]),
    .rb_bc_error(quadrant_rb_bc_error[1]),
    .rb_table_error(quadrant_rb_table_error[1]),
    .rb_flow_error(quadrant_rb_flow_error[1]),
    .rb_err_rail(quadrant_rb_err_rail[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * bwm_pkg::QUADRANT_SCAN_CHAINS +: bwm_pkg::QUADRANT_SCAN_CHAINS]),
    .scan_out(scan_out[1 * bwm_pkg::QUADRANT_SCAN_CHAINS +: bwm_pkg::QUADRANT_SCAN_CHAINS])
  );

  bwm_quadrant u_quadrant2 (
    .clk(clk),
    .rst_n(quadrant_rst_n[2]),
    .ing_valid(ing_valid[8 +: 4]),
    .ing_ready(ing_ready[8 +: 4]),
    .ing_desc(ing_desc[768 +: 384]),
    .vrd_valid(vrd_valid[8 +: 4]),
    .vrd_admit(vrd_admit[8 +: 4]),
    .vrd_cause(vrd_cause[16 +: 8]),
    .vrd_priority(vrd_priority[32 +: 16]),
    .vrd_desc(vrd_desc[768 +: 384]),
    .bc_valid(quadrant_bc_valid[2]),
    .bc_op(quadrant_bc_op[2]),
    .bc_target(quadrant_bc_target[2]),
    .bc_lane(quadrant_bc_lane[2]),
    .bc_index(quadrant_bc_index[2]),
    .bc_data(quadrant_bc_data[2]),
    .bc_parity(quadrant_bc_parity[2]),
    .bc_tick_div(quadrant_tick_div[2]),
    .rb_valid(quadrant_rb_valid[2]),
    .rb_data(quadrant_rb_data[2]),
    .rb_bc_error(quadrant_rb_bc_error[2]),
    .rb_table_error(quadrant_rb_table_error[2]),
    .rb_flow_error(quadrant_rb_flow_error[2]),
    .rb_err_rail(quadrant_rb_err_rail[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * bwm_pkg::QUADRANT_SCAN_CHAINS +: bwm_pkg::QUADRANT_SCAN_CHAINS]),
    .scan_out(scan_out[2 * bwm_pkg::QUADRANT_SCAN_CHAINS +: bwm_pkg::QUADRANT_SCAN_CHAINS])
  );

  bwm_quadrant u_quadrant3 (
    .clk(clk),
    .rst_n(quadrant_rst_n[3]),
    .ing_valid(ing_valid[12 +: 4]),
    .ing_ready(ing_ready[12 +: 4]),
    .ing_desc(ing_desc[1152 +: 384]),
    .vrd_valid(vrd_valid[12 +: 4]),
    .vrd_admit(vrd_admit[12 +: 4]),
    .vrd_cause(vrd_cause[24 +: 8]),
    .vrd_priority(vrd_priority[48 +: 16]),
    .vrd_desc(vrd_desc[1152 +: 384]),
    .bc_valid(quadrant_bc_valid[3]),
    .bc_op(quadrant_bc_op[3]),
    .bc_target(quadrant_bc_target[3]),
    .bc_lane(quadrant_bc_lane[3]),
    .bc_index(quadrant_bc_index[3]),
    .bc_data(quadrant_bc_data[3]),
    .bc_parity(quadrant_bc_parity[3]),
    .bc_tick_div(quadrant_tick_div[3]),
    .rb_valid(quadrant_rb_valid[3]),
    .rb_data(quadrant_rb_data[3]),
    .rb_bc_error(quadrant_rb_bc_error[3]),
    .rb_table_error(quadrant_rb_table_error[3]),
    .rb_flow_error(quadrant_rb_flow_error[3]),
    .rb_err_rail(quadrant_rb_err_rail[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * bwm_pkg::QUADRANT_SCAN_CHAINS +: bwm_pkg::QUADRANT_SCAN_CHAINS]),
    .scan_out(scan_out[3 * bwm_pkg::QUADRANT_SCAN_CHAINS +: bwm_pkg::QUADRANT_SCAN_CHAINS])
  );
endmodule
