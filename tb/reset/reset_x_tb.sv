`timescale 1ns/1ps

module reset_x_tb;

  import bwm_pkg::*;

  localparam real PERIOD = 0.909;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 600;

`ifdef PARTITION
  localparam string LEVEL = "bwm_quadrant";
  localparam int N = LANES;
  localparam int CHAINS = QUADRANT_SCAN_CHAINS;
  localparam int RESET_TO_READY = 134;
  localparam int GROUPS = 8;
  localparam int CONTROL_WIDTH = 2 * N + 6 + CHAINS;
  localparam int DATA_WIDTH = N * (1 + 2 + 4 + DESC_WIDTH) + 64;
`else
  localparam string LEVEL = "levin_bwm";
  localparam int N = TOP_LANES;
  localparam int CHAINS = SCAN_CHAINS;
  localparam int RESET_TO_READY = 140;
  localparam int GROUPS = 11;
  localparam int CONTROL_WIDTH = 2 * N + 9 + CHAINS;
  localparam int DATA_WIDTH = N * (1 + 2 + 4 + DESC_WIDTH) + 36;
`endif

  logic clk;
  logic rst_n;
  logic [N-1:0] ing_valid;
  logic [DESC_WIDTH*N-1:0] ing_desc;
  logic scan_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [N-1:0] ing_ready;
  wire [N-1:0] vrd_valid;
  wire [N-1:0] vrd_admit;
  wire [2*N-1:0] vrd_cause;
  wire [4*N-1:0] vrd_priority;
  wire [DESC_WIDTH*N-1:0] vrd_desc;
  wire [CHAINS-1:0] scan_out;

  wire [CONTROL_WIDTH-1:0] control;
  wire [DATA_WIDTH-1:0] data;
  string group_name [GROUPS];
  int group_width [GROUPS];

  // Edge n is the nth rising edge of clk and a sample at cycle n lies
  // between edges n and n + 1. Edges 1 to 32 see rst_n low.
  int cycle = 0;
  int release_cycle = -1;

`ifdef PARTITION
  logic bc_valid;
  logic [2:0] bc_op;
  logic [2:0] bc_target;
  logic [1:0] bc_lane;
  logic [7:0] bc_index;
  logic [63:0] bc_data;
  logic bc_parity;
  logic [7:0] bc_tick_div;
  wire rb_valid;
  wire [63:0] rb_data;
  wire rb_bc_error;
  wire rb_table_error;
  wire rb_flow_error;
  wire [1:0] rb_err_rail;

  bwm_quadrant dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_desc(ing_desc),
    .vrd_valid(vrd_valid),
    .vrd_admit(vrd_admit),
    .vrd_cause(vrd_cause),
    .vrd_priority(vrd_priority),
    .vrd_desc(vrd_desc),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_target(bc_target),
    .bc_lane(bc_lane),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .bc_parity(bc_parity),
    .bc_tick_div(bc_tick_div),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .rb_bc_error(rb_bc_error),
    .rb_table_error(rb_table_error),
    .rb_flow_error(rb_flow_error),
    .rb_err_rail(rb_err_rail),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .scan_out(scan_out)
  );

  // control outputs, first group in the low bits
  assign control = {scan_out, rb_err_rail, rb_flow_error, rb_table_error, rb_bc_error, rb_valid,
                    vrd_valid, ing_ready};
  assign data = {rb_data, vrd_desc, vrd_priority, vrd_cause, vrd_admit};

  initial begin
    group_name = '{"ing_ready", "vrd_valid", "rb_valid", "rb_bc_error", "rb_table_error",
                   "rb_flow_error", "rb_err_rail", "scan_out"};
    group_width = '{N, N, 1, 1, 1, 1, 2, CHAINS};
  end

  // the broadcast is idle and its word unknown; the tick divider is the
  // TICK_DIV reset value, which the top holds static
  initial begin
    bc_valid = 1'b0;
    bc_op = 'x;
    bc_target = 'x;
    bc_lane = 'x;
    bc_index = 'x;
    bc_data = 'x;
    bc_parity = 1'bx;
    bc_tick_div = 8'd16;
  end
`else
  wire axi_aclk;
  logic axi_aresetn;
  logic s_axi_awvalid;
  logic [19:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bready;
  logic s_axi_arvalid;
  logic [19:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rready;
  logic [255:0] link_up;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  wire [1:0] err_rail;

  levin_bwm dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_desc(ing_desc),
    .vrd_valid(vrd_valid),
    .vrd_admit(vrd_admit),
    .vrd_cause(vrd_cause),
    .vrd_priority(vrd_priority),
    .vrd_desc(vrd_desc),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .link_up(link_up),
    .irq(irq),
    .err_rail(err_rail),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control outputs, first group in the low bits
  assign control = {scan_out, axi_aclk, err_rail, irq, s_axi_rvalid, s_axi_arready, s_axi_bvalid,
                    s_axi_wready, s_axi_awready, vrd_valid, ing_ready};
  assign data = {s_axi_rresp, s_axi_rdata, s_axi_bresp, vrd_desc, vrd_priority, vrd_cause, vrd_admit};

  initial begin
    group_name = '{"ing_ready", "vrd_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                   "s_axi_arready", "s_axi_rvalid", "irq", "err_rail", "axi_aclk", "scan_out"};
    group_width = '{N, N, 1, 1, 1, 1, 1, 1, 2, 1, CHAINS};
  end

  // an idle master that takes any response at once, and every sublink up
  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awaddr = 'x;
    s_axi_awprot = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;
    s_axi_arprot = 'x;
    link_up = '1;
  end

  // AXI reset for its minimum, counted in known rising edges of axi_aclk
  int axi_edges = 0;
  int axi_release_cycle = -1;
  logic axi_aclk_last = 1'bx;

  initial begin
    axi_aresetn = 1'b0;
    wait (axi_edges == AXI_RESET_CYCLES);
    @(negedge axi_aclk);
    axi_aresetn = 1'b1;
  end

  always @(axi_aclk) begin
    if (axi_aclk_last === 1'b0 && axi_aclk === 1'b1) begin
      if (axi_aresetn === 1'b0) begin
        axi_edges++;
      end else if (axi_release_cycle < 0) begin
        axi_release_cycle = cycle;
      end
    end
    axi_aclk_last = axi_aclk;
  end
`endif

  // clock, idle lanes, scan off
  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    ing_valid = '0;
    ing_desc = 'x;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && release_cycle < 0) begin
      release_cycle = cycle;
    end
  end

  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // Outputs are sampled a quarter period after each clk edge, so that both
  // phases of axi_aclk are seen.
  bit [CONTROL_WIDTH-1:0] ever_unknown;
  int unknown_outputs = 0;
  int last_unknown_cycle = 0;
  int group_last_unknown_cycle [GROUPS];
  int ready_cycle = -1;
  int samples = 0;
  int start_unknown_bits = -1;
  int ready_errors = 0;

  function automatic string bit_name(int index);
    int base = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (index < base + group_width[g]) begin
        return group_width[g] == 1 ? group_name[g] : $sformatf("%s[%0d]", group_name[g], index - base);
      end
      base += group_width[g];
    end
    return "?";
  endfunction

  task automatic sample(string phase);
    int base = 0;

    for (int g = 0; g < GROUPS; g++) begin
      for (int i = base; i < base + group_width[g]; i++) begin
        if ($isunknown(control[i])) begin
          group_last_unknown_cycle[g] = cycle;
        end
      end
      base += group_width[g];
    end

    if (start_unknown_bits < 0) begin
      start_unknown_bits = $countbits(control, 1'bx, 1'bz);
    end

    if ($isunknown(control)) begin
      last_unknown_cycle = cycle;
      if (release_cycle > 0) begin
        for (int i = 0; i < CONTROL_WIDTH; i++) begin
          if ($isunknown(control[i]) && !ever_unknown[i]) begin
            ever_unknown[i] = 1'b1;
            unknown_outputs++;
            $display("reset_x unknown %s = %b at cycle %0d (%0d after release, %s phase)",
                     bit_name(i), control[i], cycle, cycle - release_cycle, phase);
          end
        end
      end
    end
    samples++;
  endtask

  always @(posedge clk) begin
    #(PERIOD / 4);
    sample("high");

    // every lane becomes ready at one edge, RESET_TO_READY after the release
    if (release_cycle > 0 && ready_cycle < 0 && !$isunknown(ing_ready) && ing_ready != '0) begin
      ready_cycle = cycle;
    end
    if (ready_cycle > 0 && ing_ready !== '1) begin
      if (ready_errors == 0) begin
        $display("reset_x ing_ready = %b at cycle %0d, %0d after the first ready lane", ing_ready, cycle,
                 cycle - ready_cycle);
      end
      ready_errors++;
    end
  end

  always @(negedge clk) begin
    #(PERIOD / 4);
    sample("low");
  end

  // figures
  initial begin
    int known_from;
    int known_after;
    bit failed;

    wait (release_cycle > 0);
    repeat (RUN_CYCLES) @(posedge clk);
    #(PERIOD * 3 / 4);

    known_from = last_unknown_cycle + 1;
    known_after = known_from > release_cycle ? known_from - release_cycle : 0;
    // a run that never saw an unknown output did not start unknown
    failed = unknown_outputs != 0 || ready_errors != 0 || ready_cycle - release_cycle != RESET_TO_READY
             || start_unknown_bits <= 0;

    $display("reset_level %s", LEVEL);
    $display("reset_core_cycles %0d", CORE_RESET_CYCLES);
`ifndef PARTITION
    $display("reset_axi_cycles %0d", axi_edges);
    $display("reset_axi_release_cycle %0d", axi_release_cycle);
`endif
    $display("reset_release_cycle %0d", release_cycle);
    $display("reset_run_cycles %0d", cycle);
    $display("reset_control_bits %0d", CONTROL_WIDTH);
    $display("reset_samples %0d", samples);
    $display("reset_unknown_at_start %0d", start_unknown_bits);
    $display("reset_unknown_outputs %0d", unknown_outputs);
    if ($isunknown(control)) begin
      $display("reset_known_after_cycles none");
    end else begin
      $display("reset_known_after_cycles %0d", known_after);
    end
    $display("reset_known_from_cycle %0d", known_from);
    for (int g = 0; g < GROUPS; g++) begin
      $display("reset_known_from_cycle_%s %0d", group_name[g], group_last_unknown_cycle[g] + 1);
    end
    $display("reset_ready_cycles %0d", ready_cycle < 0 ? -1 : ready_cycle - release_cycle);
    $display("reset_ready_errors %0d", ready_errors);
    $display("reset_data_unknown_bits %0d", $countbits(data, 1'bx, 1'bz));
    if (failed) begin
      $error("RESET X FAIL %s: %0d control bits unknown after the release, %0d ready errors",
             LEVEL, unknown_outputs, ready_errors);
    end else begin
      $display("RESET X PASS %s", LEVEL);
    end
    $finish;
  end

endmodule
