`timescale 1ns/1ps

module reset_x_tb;

  import bwm_pkg::*;

  localparam real PERIOD = 0.909;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int READY_FALL_CYCLES = 8;
  localparam int AXI_ACLK_KNOWN_AFTER = 4;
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

  localparam int AXI_ACLK_BIT = -1;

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

  localparam int AXI_ACLK_BIT = CONTROL_WIDTH - CHAINS - 1;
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

  // reset case
  string reset_case = "power_up";
  int core_cycles = CORE_RESET_CYCLES;
  int second_reset_after = 0;
  int axi_edges_needed = AXI_RESET_CYCLES;
  int axi_clk_cycles = 0;
  bit case_set = 1'b0;
  bit stimulus_done = 1'b0;

  // Edge n is the nth rising edge of clk and a sample at cycle n lies
  // between edges n and n + 1. The release edge is the first edge that
  // samples rst_n high.
  int cycle = 0;
  int release_cycle = -1;
  int last_release_cycle = -1;
  int assert_cycle = -1;
  bit core_released = 1'b0;
  int ready_cycle = -1;
  int release_cycles[$];
  int assert_cycles[$];

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && !core_released) begin
      core_released = 1'b1;
      if (release_cycle < 0) begin
        release_cycle = cycle;
      end
      last_release_cycle = cycle;
      release_cycles.push_back(cycle);
      ready_cycle = -1;
    end else if (rst_n === 1'b0 && core_released) begin
      core_released = 1'b0;
      assert_cycle = cycle;
      assert_cycles.push_back(cycle);
    end
  end

  initial begin
    rst_n = 1'b0;
    void'($value$plusargs("reset_case=%s", reset_case));
    case (reset_case)
      "power_up": ;
      // The AXI reset ends before axi_aclk has a known edge, so it is timed
      // in clk cycles: 16 periods of 2, and 2 more for the clear at the
      // start of the reset. The core reset ends 6 cycles later.
      "axi_first": begin
        axi_clk_cycles = 2 * AXI_RESET_CYCLES + 2;
        core_cycles = axi_clk_cycles + 6;
      end
      "second_reset": second_reset_after = 300;
      "long_reset": begin
        core_cycles = 2 * CORE_RESET_CYCLES;
        axi_edges_needed = 2 * AXI_RESET_CYCLES;
      end
      default: $fatal(1, "reset_x: no reset case %s", reset_case);
    endcase
`ifdef PARTITION
    if (reset_case == "axi_first") begin
      $fatal(1, "reset_x: the partition has no AXI reset");
    end
`endif
    case_set = 1'b1;

    repeat (core_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    if (second_reset_after > 0) begin
      repeat (second_reset_after) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
    stimulus_done = 1'b1;
  end

`ifndef PARTITION
  // AXI reset, counted in known rising edges of axi_aclk
  int axi_edges = 0;
  int axi_released_in_cycle = -1;
  int axi_first_edge_high = -1;

  initial begin
    axi_aresetn = 1'b0;
    wait (case_set);
    if (axi_clk_cycles > 0) begin
      repeat (axi_clk_cycles) @(posedge clk);
    end else begin
      wait (axi_edges == axi_edges_needed);
    end
    @(negedge clk);
    axi_aresetn = 1'b1;
    axi_released_in_cycle = cycle;
  end
`endif

  // Outputs are sampled a quarter period after each clk edge, so that both
  // phases of axi_aclk are seen.
  bit [CONTROL_WIDTH-1:0] ever_unknown;
  int unknown_outputs = 0;
  int last_unknown_cycle = 0;
  int group_last_unknown_cycle [GROUPS];
  int samples = 0;
  int start_unknown_bits = -1;

  int ready_figures[$];
  int fall_figures[$];
  int ready_errors = 0;

  int axi_aclk_unknown_cycles[$];
  logic axi_aclk_low = 1'bx;
  int axi_aclk_first_rise = -1;
  int axi_aclk_last_rise = -1;
  int axi_aclk_running_from = -1;
  bit axi_aclk_stopped = 1'b0;
  int axi_aclk_shortest = 0;
  int axi_aclk_longest = 0;
  int clock_errors = 0;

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

  // runs of consecutive cycles as first-last
  function automatic string cycle_ranges(int cycles[$]);
    string text = "";
    int first;
    if (cycles.size() == 0) begin
      return "none";
    end
    first = cycles[0];
    foreach (cycles[i]) begin
      if (i + 1 == cycles.size() || cycles[i + 1] != cycles[i] + 1) begin
        text = {text, text == "" ? "" : " ", first == cycles[i] ? $sformatf("%0d", first)
                                                               : $sformatf("%0d-%0d", first, cycles[i])};
        if (i + 1 < cycles.size()) begin
          first = cycles[i + 1];
        end
      end
    end
    return text;
  endfunction

  function automatic string cycle_list(int cycles[$]);
    string text = "";
    if (cycles.size() == 0) begin
      return "none";
    end
    foreach (cycles[i]) begin
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", cycles[i])};
    end
    return text;
  endfunction

  task automatic sample(bit high);
    string phase = high ? "high" : "low";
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
    end

    // Only axi_aclk may be unknown after the release edge, and only before
    // the cycle that the Interface gives for it.
    if (release_cycle > 0) begin
      for (int i = 0; i < CONTROL_WIDTH; i++) begin
        if (!$isunknown(control[i])) begin
          continue;
        end
        if (i == AXI_ACLK_BIT && (axi_aclk_unknown_cycles.size() == 0 || axi_aclk_unknown_cycles[$] != cycle)) begin
          axi_aclk_unknown_cycles.push_back(cycle);
        end
        if (i == AXI_ACLK_BIT && cycle < release_cycle + AXI_ACLK_KNOWN_AFTER) begin
          $display("reset_x allowed %s = %b at cycle %0d (%0d after release, %s phase)",
                   bit_name(i), control[i], cycle, cycle - release_cycle, phase);
        end else if (!ever_unknown[i]) begin
          ever_unknown[i] = 1'b1;
          unknown_outputs++;
          $display("reset_x unknown %s = %b at cycle %0d (%0d after release, %s phase)",
                   bit_name(i), control[i], cycle, cycle - release_cycle, phase);
        end
      end
    end

`ifndef PARTITION
    // A known rise of axi_aclk at edge n is 0 in the low sample of cycle
    // n - 1 and 1 in the high sample of cycle n. Once it is known in a high
    // sample it must rise at least every 4 cycles.
    if (!high) begin
      axi_aclk_low = axi_aclk;
    end else if (axi_aclk_low === 1'b0 && axi_aclk === 1'b1) begin
      axi_aclk_running_from = cycle;
      axi_aclk_stopped = 1'b0;
      if (axi_aclk_last_rise < 0) begin
        axi_aclk_first_rise = cycle;
      end else if (axi_aclk_shortest == 0 || cycle - axi_aclk_last_rise < axi_aclk_shortest) begin
        axi_aclk_shortest = cycle - axi_aclk_last_rise;
      end
      if (axi_aclk_last_rise > 0 && cycle - axi_aclk_last_rise > axi_aclk_longest) begin
        axi_aclk_longest = cycle - axi_aclk_last_rise;
      end
      axi_aclk_last_rise = cycle;
      if (axi_aresetn === 1'b0) begin
        axi_edges++;
      end else if (axi_first_edge_high < 0) begin
        axi_first_edge_high = cycle;
      end
    end else if (!$isunknown(axi_aclk) && axi_aclk_running_from < 0) begin
      axi_aclk_running_from = cycle;
    end
    if (high && axi_aclk_running_from > 0 && cycle - axi_aclk_running_from > 4 && !axi_aclk_stopped) begin
      $display("reset_x axi_aclk stopped: no rise from cycle %0d to %0d", axi_aclk_running_from, cycle);
      axi_aclk_stopped = 1'b1;
      clock_errors++;
    end
`endif
    samples++;
  endtask

  // ing_ready rises in every lane at one edge, RESET_TO_READY after each
  // release, stays high until the next reset and falls within
  // READY_FALL_CYCLES of it
  task automatic check_ready();
    if (core_released && ready_cycle < 0 && !$isunknown(ing_ready) && ing_ready != '0) begin
      ready_cycle = cycle;
      ready_figures.push_back(cycle - last_release_cycle);
    end
    if (core_released && ready_cycle > 0 && ing_ready !== '1) begin
      if (ready_errors == 0) begin
        $display("reset_x ing_ready = %b at cycle %0d, %0d after the first ready lane", ing_ready, cycle,
                 cycle - ready_cycle);
      end
      ready_errors++;
    end
    if (!core_released && assert_cycle > 0 && fall_figures.size() < assert_cycles.size() && ing_ready === '0) begin
      fall_figures.push_back(cycle - assert_cycle);
    end
    if (!core_released && assert_cycle > 0 && cycle >= assert_cycle + READY_FALL_CYCLES && ing_ready !== '0) begin
      if (ready_errors == 0) begin
        $display("reset_x ing_ready = %b at cycle %0d, %0d after rst_n was sampled low", ing_ready, cycle,
                 cycle - assert_cycle);
      end
      ready_errors++;
    end
  endtask

  always @(posedge clk) begin
    #(PERIOD / 4);
    sample(1'b1);
    check_ready();
  end

  always @(negedge clk) begin
    #(PERIOD / 4);
    sample(1'b0);
  end

  // figures
  initial begin
    int known_from;
    int known_after;
    bit failed;

    wait (stimulus_done);
    repeat (RUN_CYCLES + 1) @(posedge clk);
    #(PERIOD * 3 / 4);

    foreach (release_cycles[i]) begin
      if (i >= ready_figures.size() || ready_figures[i] != RESET_TO_READY) begin
        $display("reset_x ing_ready did not rise %0d cycles after the release at cycle %0d", RESET_TO_READY,
                 release_cycles[i]);
        ready_errors++;
      end
    end
`ifndef PARTITION
    if (axi_aclk_last_rise < 0) begin
      $display("reset_x axi_aclk never rose from a known 0");
      clock_errors++;
    end else if (axi_aclk_shortest < 2 || axi_aclk_longest > 4) begin
      $display("reset_x axi_aclk periods %0d to %0d cycles, last rise at cycle %0d", axi_aclk_shortest,
               axi_aclk_longest, axi_aclk_last_rise);
      clock_errors++;
    end
    if (axi_first_edge_high < 0) begin
      $display("reset_x axi_aresetn was never sampled high by a known edge");
      clock_errors++;
    end
`endif

    known_from = last_unknown_cycle + 1;
    known_after = known_from > release_cycle ? known_from - release_cycle : 0;
    // a run that never saw an unknown output did not start unknown
    failed = unknown_outputs != 0 || ready_errors != 0 || clock_errors != 0 || start_unknown_bits <= 0;

    $display("reset_level %s", LEVEL);
    $display("reset_case %s", reset_case);
    $display("reset_core_cycles %0d", core_cycles);
    $display("reset_release_cycles %s", cycle_list(release_cycles));
    $display("reset_assert_cycles %s", cycle_list(assert_cycles));
`ifndef PARTITION
    $display("reset_axi_edges %0d", axi_edges);
    $display("reset_axi_released_in_cycle %0d", axi_released_in_cycle);
    $display("reset_axi_first_edge_high %0d", axi_first_edge_high);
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
`ifndef PARTITION
    $display("reset_axi_aclk_unknown_cycles %s", cycle_ranges(axi_aclk_unknown_cycles));
    $display("reset_axi_aclk_unknown_count %0d", axi_aclk_unknown_cycles.size());
    $display("reset_axi_aclk_known_by_rule %0d", release_cycle + AXI_ACLK_KNOWN_AFTER);
    $display("reset_axi_aclk_first_known_rise %0d", axi_aclk_first_rise);
    $display("reset_axi_aclk_periods %0d %0d", axi_aclk_shortest, axi_aclk_longest);
`endif
    $display("reset_ready_cycles %s", cycle_list(ready_figures));
    $display("reset_ready_fall_cycles %s", cycle_list(fall_figures));
    $display("reset_ready_errors %0d", ready_errors);
    $display("reset_data_unknown_bits %0d", $countbits(data, 1'bx, 1'bz));
    if (failed) begin
      $error("RESET X FAIL %s %s: %0d control bits unknown after the release, %0d ready errors, %0d clock errors",
             LEVEL, reset_case, unknown_outputs, ready_errors, clock_errors);
    end else begin
      $display("RESET X PASS %s %s", LEVEL, reset_case);
    end
    $finish;
  end

endmodule
