module bwm_core_registers (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              axi_phase,
  input  logic              init_done,
  input  logic [8:0]        init_count,

  // access from the AXI domain
  input  logic              request,
  input  logic              request_write,
  input  logic [19:2]       request_address,
  input  logic [31:0]       request_wdata,
  output logic              response_done,
  output logic              response_error,
  output logic [31:0]       response_rdata,
  output logic              core_busy,
  output logic              core_not_ready,

  // AXI-domain registers
  input  logic [7:0]        tick_div_setting,
  output logic [7:0]        tick_div,
  input  logic [7:0]        events,
  output logic [7:0]        irq_pending,

  // recompute engine
  input  logic              engine_idle,
  input  logic              pass_active,
  output logic              command_start,
  output logic              command_recompute,
  output logic              memory_start,
  output logic              memory_write,
  output logic              memory_group,
  output logic              memory_active,
  output logic [7:0]        memory_index,
  output logic [1:0]        memory_part,
  output logic [15:0]       memory_rate,
  output logic [127:0]      stage_word,
  input  logic              memory_done,
  input  logic [31:0]       memory_rdata,
  input  logic [63:0][15:0] base_rate,

  // broadcast sequencer
  input  logic              any_dirty,
  output logic              access_start,
  output logic              access_write,
  output logic [1:0]        access_quadrant,
  output logic [1:0]        access_lane,
  output logic [7:0]        access_index,
  output logic [2:0]        access_target,
  output logic [3:0]        access_mask,
  output logic [63:0]       access_wdata,
  input  logic              access_done,
  input  logic              access_error,
  input  logic [63:0]       access_rdata,
  output logic [63:0][11:0] weight,
  output logic [63:0][15:0] recip,
  output logic [63:0]       weight_written,

  // sublinks
  input  logic [255:0]      link_sync,
  input  logic [63:0][2:0]  live_count,

  // errors
  output logic              inject_broadcast,
  output logic [1:0]        inject_quadrant,
  output logic              inject_shadow,
  output logic              inject_active,
  output logic              inject_group,
  input  logic              inject_broadcast_used,
  input  logic              inject_shadow_used,
  input  logic              inject_active_used,
  input  logic              inject_group_used,
  output logic              err_clear
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READ,
    ENGINE_COMMAND,
    ENGINE_MEMORY,
    MEMORY_WAIT,
    ACCESS_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        write;
  logic [19:2] address;
  logic [31:0] wdata;

  // ready flag for the AXI side
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_not_ready <= 1'b1;
    end else begin
      core_not_ready <= ~init_done;
    end
  end

  // decode
  logic sel_command;
  logic sel_engine_status;
  logic sel_err_inject;
  logic sel_err_clear;
  logic sel_time;
  logic sel_link;
  logic sel_qacc_addr;
  logic sel_qacc_wdata_low;
  logic sel_qacc_wdata_high;
  logic sel_qacc_cmd;
  logic sel_qacc_rdata_low;
  logic sel_qacc_rdata_high;
  logic sel_stage;
  logic sel_port_weight;
  logic sel_port_rate;
  logic sel_group_rate;
  logic sel_shadow_write;
  logic sel_shadow;
  logic sel_active;

  assign sel_command = address[19:2] == 18'h00040;
  assign sel_engine_status = address[19:2] == 18'h00041;
  assign sel_err_inject = address[19:2] == 18'h00042;
  assign sel_err_clear = address[19:2] == 18'h00043;
  assign sel_time = address[19:2] == 18'h00044;
  assign sel_link = address[19:5] == 15'h0010;
  assign sel_qacc_addr = address[19:2] == 18'h000c0;
  assign sel_qacc_wdata_low = address[19:2] == 18'h000c1;
  assign sel_qacc_wdata_high = address[19:2] == 18'h000c2;
  assign sel_qacc_cmd = address[19:2] == 18'h000c3;
  assign sel_qacc_rdata_low = address[19:2] == 18'h000c4;
  assign sel_qacc_rdata_high = address[19:2] == 18'h000c5;
  assign sel_stage = address[19:4] == 16'h0032;
  assign sel_port_weight = address[19:8] == 12'h010;
  assign sel_port_rate = address[19:8] == 12'h011;
  assign sel_group_rate = address[19:10] == 10'h008;
  assign sel_shadow_write = address[19:10] == 10'h010;
  assign sel_shadow = address[19:12] == 8'h08;
  assign sel_active = address[19:12] == 8'h0c;

  logic decode_write;
  logic [5:0] port;

  assign decode_write = state == DECODE && write;
  assign port = address[7:2];

  // access state
  logic [31:0] read_value;
  logic        engine_command;
  logic        engine_memory;
  logic        quadrant_access;

  assign engine_command = write & sel_command & (wdata == 32'd1 || wdata == 32'd2);
  assign engine_memory = (sel_group_rate)
                       | (write & sel_shadow_write)
                       | (~write & (sel_shadow | sel_active));
  assign quadrant_access = write & sel_qacc_cmd & (wdata == 32'd1 || wdata == 32'd2);

  assign command_start = state == ENGINE_COMMAND && engine_idle;
  assign command_recompute = wdata[1];
  assign memory_start = state == ENGINE_MEMORY && engine_idle;
  assign memory_write = write;
  assign memory_group = sel_group_rate;
  assign memory_active = sel_active;
  assign memory_index = sel_group_rate || sel_shadow_write ? address[9:2] : address[11:4];
  assign memory_part = address[3:2];
  assign memory_rate = wdata[15:0];
  assign access_start = decode_write && quadrant_access;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      response_done <= 1'b0;
    end else begin
      if (response_done && axi_phase) begin
        response_done <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (request && !response_done) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (engine_command) begin
            state <= ENGINE_COMMAND;
          end else if (engine_memory) begin
            state <= ENGINE_MEMORY;
          end else if (quadrant_access) begin
            state <= ACCESS_WAIT;
          end else if (!write) begin
            state <= READ;
          end else begin
            state <= DONE;
            response_done <= 1'b1;
          end
        end
        READ: begin
          state <= DONE;
          response_done <= 1'b1;
        end
        ENGINE_COMMAND: begin
          if (engine_idle) begin
            state <= DONE;
            response_done <= 1'b1;
          end
        end
        ENGINE_MEMORY: begin
          if (engine_idle) begin
            state <= MEMORY_WAIT;
          end
        end
        MEMORY_WAIT: begin
          if (memory_done) begin
            state <= DONE;
            response_done <= 1'b1;
          end
        end
        ACCESS_WAIT: begin
          if (access_done) begin
            state <= DONE;
            response_done <= 1'b1;
          end
        end
        default: begin
          if (!response_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The AXI side samples the response at its next edge and drops the request
  // at that same edge, so the response is held until an axi_clk edge passes.
  assign core_busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      write <= request_write;
      address <= request_address;
      wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        response_rdata <= '0;
        response_error <= 1'b0;
      end
      READ: begin
        response_rdata <= read_value;
      end
      MEMORY_WAIT: begin
        response_rdata <= write ? 32'd0 : memory_rdata;
      end
      ACCESS_WAIT: begin
        response_error <= access_error;
      end
      default: begin
      end
    endcase
  end

  // registers
  logic [3:0]   inject;
  logic [19:0]  qacc_address;
  logic [63:0]  qacc_wdata;
  logic [63:0]  qacc_rdata;
  logic [15:0]  time_value;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject <= '0;
      inject_quadrant <= '0;
      err_clear <= 1'b0;
      qacc_address <= '0;
      qacc_wdata <= '0;
      stage_word <= '0;
    end else begin
      if (decode_write && sel_err_inject) begin
        inject <= wdata[3:0];
        inject_quadrant <= wdata[9:8];
      end else begin
        inject <= inject & ~{inject_group_used, inject_active_used, inject_shadow_used, inject_broadcast_used};
      end
      err_clear <= decode_write & sel_err_clear & wdata[0];
      if (decode_write && sel_qacc_addr) begin
        qacc_address <= {wdata[19:16], 1'b0, wdata[14:0]};
      end
      if (decode_write && sel_qacc_wdata_low) begin
        qacc_wdata[31:0] <= wdata;
      end
      if (decode_write && sel_qacc_wdata_high) begin
        qacc_wdata[63:32] <= wdata;
      end
      for (int k = 0; k < 4; k++) begin
        if (decode_write && sel_stage && address[3:2] == 2'(k)) begin
          stage_word[32*k +: 32] <= wdata;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      qacc_rdata <= '0;
    end else if (state == ACCESS_WAIT && access_done && !access_error && !access_write) begin
      qacc_rdata <= access_rdata;
    end
  end

  assign inject_broadcast = inject[0];
  assign inject_shadow = inject[1];
  assign inject_active = inject[2];
  assign inject_group = inject[3];

  assign access_write = wdata[1];
  assign access_quadrant = qacc_address[1:0];
  assign access_lane = qacc_address[3:2];
  assign access_index = qacc_address[11:4];
  assign access_target = qacc_address[14:12];
  assign access_mask = qacc_address[19:16];
  assign access_wdata = qacc_wdata;

  // port weights, each behind its own clock gate
  for (genvar p = 0; p < 64; p++) begin : g_weight
    logic        load;
    logic        weight_clk;
    logic [11:0] weight_value;
    logic [15:0] recip_value;

    assign load = decode_write & sel_port_weight & (port == 6'(p));
    assign weight_written[p] = load;

    bwm_clock_gate u_gate (
      .clk(clk),
      .enable(load | core_reset),
      .test_enable(scan_en),
      .gated_clk(weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (core_reset) begin
        weight_value <= '0;
        recip_value <= '0;
      end else begin
        weight_value <= wdata[11:0];
        recip_value <= wdata[27:12];
      end
    end

    assign weight[p] = weight_value;
    assign recip[p] = recip_value;
  end

  // read data
  // The wide selects are registered first, so that a read takes two cycles
  // and neither cycle holds a 64-way select and the final OR together.
  logic [31:0] wide_read;

  always_ff @(posedge clk) begin
    wide_read <= ({32{sel_link}} & link_sync[32*address[4:2] +: 32])
               | ({32{sel_stage}} & stage_word[32*address[3:2] +: 32])
               | ({32{sel_port_weight}} & {4'd0, recip[port], weight[port]})
               | ({32{sel_port_rate}} & {13'd0, live_count[port], base_rate[port]});
  end

  assign read_value = wide_read
                    | ({32{sel_engine_status}} & {30'd0, any_dirty, pass_active})
                    | ({32{sel_err_inject}} & {22'd0, inject_quadrant, 4'd0, inject})
                    | ({32{sel_time}} & {16'd0, time_value})
                    | ({32{sel_qacc_addr}} & {12'd0, qacc_address})
                    | ({32{sel_qacc_wdata_low}} & qacc_wdata[31:0])
                    | ({32{sel_qacc_wdata_high}} & qacc_wdata[63:32])
                    | ({32{sel_qacc_rdata_low}} & qacc_rdata[31:0])
                    | ({32{sel_qacc_rdata_high}} & qacc_rdata[63:32]);

  // interrupt events wait for the next axi_clk edge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      irq_pending <= '0;
    end else if (axi_phase) begin
      irq_pending <= events;
    end else begin
      irq_pending <= irq_pending | events;
    end
  end

  // tick length, taken while the core is in reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tick_div <= tick_div_setting;
    end
  end

  // time of the quadrants, which start counting 137 cycles after this
  // register file leaves reset
  logic [7:0] tick_count;
  logic       counting;

  assign counting = init_done | (init_count >= 9'd137);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tick_count <= '0;
      time_value <= '0;
    end else if (counting) begin
      if (tick_count == tick_div - 8'd1) begin
        tick_count <= '0;
        time_value <= time_value + 16'd1;
      end else begin
        tick_count <= tick_count + 8'd1;
      end
    end
  end

endmodule
