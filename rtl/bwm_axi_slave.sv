module bwm_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        axi_port_reset,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [19:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [19:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // AXI-domain registers seen by the core
  output logic [7:0]  tick_div,
  input  logic [7:0]  irq_events,
  input  logic        core_not_ready,

  // core-domain access
  output logic        request,
  output logic        request_write,
  output logic [19:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_done,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_busy
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE = 32'h4C42_0101;

  typedef enum logic [1:0] {
    IDLE,
    CORE_WAIT,
    CORE_ACCESS,
    RESPOND
  } state_t;

  // address map
  typedef enum logic [1:0] {
    UNMAPPED,
    LOCAL,
    CORE
  } region_t;

  function automatic region_t region(input logic [19:2] address);
    logic [2:0] word;
    word = address[4:2];
    if (address[19:5] == 15'h0000 && word <= 3'd5) begin
      region = LOCAL;
    end else if (address[19:5] == 15'h0008 && word <= 3'd4) begin
      region = CORE;
    end else if (address[19:5] == 15'h0010) begin
      region = CORE;
    end else if (address[19:5] == 15'h0018 && word <= 3'd5) begin
      region = CORE;
    end else if (address[19:5] == 15'h0019 && word <= 3'd3) begin
      region = CORE;
    end else if (address[19:9] == 11'h008) begin
      region = CORE;
    end else if (address[19:10] == 10'h008 || address[19:10] == 10'h010) begin
      region = CORE;
    end else if (address[19:12] == 8'h08 || address[19:12] == 8'h0C) begin
      region = CORE;
    end else begin
      region = UNMAPPED;
    end
  endfunction

  // address and data holding
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [19:2] aw_address;
  logic [31:0] w_data;
  logic [19:2] ar_address;
  state_t      state;
  logic        serving_write;

  // The port's readies and valids are low from the first edge that samples
  // the AXI reset (axi_port_reset), while the slave's state keeps the
  // synchronized reset.
  logic        bvalid;
  logic        rvalid;

  assign s_axi_awready = ~axi_port_reset & ~aw_held;
  assign s_axi_wready = ~axi_port_reset & ~w_held;
  assign s_axi_arready = ~axi_port_reset & ~ar_held;
  assign s_axi_bvalid = ~axi_port_reset & bvalid;
  assign s_axi_rvalid = ~axi_port_reset & rvalid;

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_address <= s_axi_araddr;
    end
  end

  // a write is served first when both are waiting
  logic        start;
  logic        start_write;
  logic [19:2] start_address;
  region_t     start_region;
  logic        finish;

  assign start_write = aw_held & w_held;
  assign start = state == IDLE && (start_write || (ar_held && !aw_held && !w_held));
  assign start_address = start_write ? aw_address : ar_address;
  assign start_region = region(start_address);
  assign finish = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
      end else if (finish && serving_write) begin
        aw_held <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
      end else if (finish && serving_write) begin
        w_held <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held <= 1'b1;
      end else if (finish && !serving_write) begin
        ar_held <= 1'b0;
      end
    end
  end

  // local registers
  logic [31:0] scratch;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic        local_write;
  logic [2:0]  local_word;
  logic [31:0] local_rdata;

  assign local_write = start & start_write & (start_region == LOCAL);
  assign local_word = start_address[4:2];

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      scratch <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      tick_div <= 8'd16;
      irq <= 1'b0;
    end else begin
      if (local_write && local_word == 3'd1) begin
        scratch <= w_data;
      end
      if (local_write && local_word == 3'd2) begin
        irq_status <= (irq_status & ~w_data[7:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (local_write && local_word == 3'd3) begin
        irq_enable <= w_data[7:0];
      end
      if (local_write && local_word == 3'd4) begin
        tick_div <= w_data[7:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  always_comb begin
    case (local_word)
      3'd0: local_rdata = ID_VALUE;
      3'd1: local_rdata = scratch;
      3'd2: local_rdata = {24'd0, irq_status};
      3'd3: local_rdata = {24'd0, irq_enable};
      3'd4: local_rdata = {24'd0, tick_div};
      default: local_rdata = {31'd0, core_not_ready};
    endcase
  end

  // access state
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      state <= IDLE;
      request <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      serving_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            serving_write <= start_write;
            if (start_region == CORE && !core_not_ready) begin
              state <= CORE_WAIT;
            end else begin
              state <= RESPOND;
              bvalid <= start_write;
              rvalid <= ~start_write;
            end
          end
        end
        CORE_WAIT: begin
          if (core_not_ready) begin
            state <= RESPOND;
            bvalid <= serving_write;
            rvalid <= ~serving_write;
          end else if (!core_busy) begin
            state <= CORE_ACCESS;
            request <= 1'b1;
          end
        end
        CORE_ACCESS: begin
          if (response_done || core_not_ready) begin
            state <= RESPOND;
            request <= 1'b0;
            bvalid <= serving_write;
            rvalid <= ~serving_write;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // response
  logic [1:0] response;

  always_ff @(posedge axi_clk) begin
    case (state)
      IDLE: begin
        if (start_region == UNMAPPED) begin
          response <= DECERR;
          s_axi_rdata <= '0;
        end else if (start_region == LOCAL) begin
          response <= OKAY;
          s_axi_rdata <= local_rdata;
        end else begin
          response <= SLVERR;
          s_axi_rdata <= '0;
        end
      end
      CORE_ACCESS: begin
        if (response_done) begin
          response <= response_error ? SLVERR : OKAY;
          s_axi_rdata <= response_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

  // request fields stay put until the core has answered
  always_ff @(posedge axi_clk) begin
    if (state == IDLE && start) begin
      request_write <= start_write;
      request_address <= start_address;
      request_wdata <= w_data;
    end
  end

endmodule
