`timescale 1ns/1ps

module levin_bwm_tb;

  import bwm_pkg::*;
  import bwm_model_pkg::*;
  import bwm_tb_pkg::*;

  localparam int N = TOP_LANES;

  logic clk;
  logic rst_n;
  wire axi_aclk;
  logic axi_aresetn;
  logic [N-1:0] ing_valid;
  wire [N-1:0] ing_ready;
  logic [DESC_WIDTH*N-1:0] ing_desc;
  wire [N-1:0] vrd_valid;
  wire [N-1:0] vrd_admit;
  wire [2*N-1:0] vrd_cause;
  wire [4*N-1:0] vrd_priority;
  wire [DESC_WIDTH*N-1:0] vrd_desc;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [19:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [19:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  wire [1:0] err_rail;
  logic scan_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  levin_bwm dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_desc(ing_desc),
    .vrd_valid(vrd_valid),
    .vrd_admit(vrd_admit),
    .vrd_cause(vrd_cause),
    .vrd_priority(vrd_priority),
    .vrd_desc(vrd_desc),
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
    .link_up(tbif.link_up),
    .irq(irq),
    .err_rail(err_rail),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bwm_tb_if tbif();
  bwm_bench bench;
  int axi_since_release;
  int axi_reset_count;
  longint axi_cycle;

  assign tbif.clk = clk;
  assign tbif.axi_aclk = axi_aclk;
  assign tbif.irq = irq;
  assign tbif.bvalid = s_axi_bvalid;
  assign tbif.rvalid = s_axi_rvalid;

  always @(posedge clk) tbif.cycle <= tbif.cycle + 1;

  // clocks and stimulus engines

  task automatic clock_run();
    real high;
    real low;
    high = $rtoi(bench.period_ns * 500.0 + 0.5) / 1000.0;
    low = bench.period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  endtask

  task automatic lane_engine();
    bit [N-1:0] ready;
    bit [N-1:0] valid;
    bit [N-1:0] accepted;
    bit [DESC_WIDTH*N-1:0] desc;
    longint e;
    forever begin
      @(negedge clk);
      e = tbif.cycle + 1;
      rst_n = tbif.rst_req;
      ready = ing_ready;
      for (int l = 0; l < N; l++) begin
        bit [DESC_WIDTH-1:0] d;
        if (bench.model.state == 3 && !ready[l] && bench.hook_armed[l]) begin
          bench.hook_armed[l] = 0;
          bench.hook_slot[l] = e;
          bench.src[l].stop();
          foreach (bench.hook_script[l][i]) bench.src[l].script.push_back('{e + bench.hook_script[l][i].at, bench.hook_script[l][i].desc});
        end
        valid[l] = bench.src[l].offer(e, d);
        desc[DESC_WIDTH*l +: DESC_WIDTH] = d;
      end
      ing_valid = valid;
      ing_desc = desc;
      accepted = valid & ready;
      for (int l = 0; l < N; l++) if (accepted[l]) bench.src[l].holding = 0;
      bench.model.step(e, tbif.rst_req, ready, accepted, desc, vrd_valid, vrd_admit, vrd_cause, vrd_priority, vrd_desc, err_rail);
      if (e % 256 == 0) bench.model.prune();

      if (bench.throughput_on) begin
        if (e < bench.throughput_start + bench.throughput_cycles && valid != '1) bench.throughput_starved = 1;
        if (e >= bench.throughput_start + LATENCY && e < bench.throughput_start + LATENCY + bench.throughput_cycles)
          for (int l = 0; l < N; l++) bench.throughput_verdicts += vrd_valid[l];
      end
      if (bench.probe_on) begin
        for (int l = 0; l < N; l++) begin
          if (bench.probe_first[l] < 0 && vrd_valid[l] && vrd_admit[l] && vrd_desc[DESC_WIDTH*l + 8 +: 6] == bench.probe_port &&
              vrd_priority[4*l +: 4] == bench.probe_priority && e > bench.probe_start)
            bench.probe_first[l] = e;
        end
      end
      if (bench.model.mismatches >= bench.model.max_reports) bench.finish_run();
    end
  endtask

  task automatic axi_start(axi_req r);
    r.started = 1;
    r.t_issue = tbif.cycle;
    r.irq_must = bench.model.irq_must;
    bench.model.axi_begin(r.write, r.addr, r.data, tbif.cycle, r.acc);
  endtask

  task automatic axi_finish(axi_req r, bit [1:0] resp, bit [31:0] rdata);
    r.resp = resp;
    r.rdata = rdata;
    r.t_resp = tbif.cycle + 1;
    bench.model.axi_end(r.write, r.addr, r.data, resp, rdata, r.t_issue, r.t_resp, r.acc, r.irq_must);
    r.done = 1;
  endtask

  task automatic axi_cut(axi_req r);
    r.aborted = 1;
    bench.model.axi_abort(r.write, r.addr, r.data, r.aw_done && r.w_done, (r.aw_done || r.w_done) && !(r.aw_done && r.w_done), r.acc);
    r.done = 1;
  endtask

  // drive on the falling edge of axi_aclk and sample in the low phase, so
  // handshakes are known before the rising edge that takes them
  task automatic axi_engine();
    axi_req wcur;
    axi_req rcur;
    bit hs_aw, hs_w, hs_b, hs_ar, hs_r;
    bit [1:0] bresp;
    bit [1:0] rresp;
    bit [31:0] rdata;
    wcur = null;
    rcur = null;
    {hs_aw, hs_w, hs_b, hs_ar, hs_r} = '0;
    forever begin
      @(negedge axi_aclk);
      axi_cycle++;
      if (wcur != null) begin
        if ((hs_aw || hs_w) && (wcur.aw_done || hs_aw) && (wcur.w_done || hs_w)) wcur.t_taken = tbif.cycle;
        if (hs_aw) wcur.aw_done = 1;
        if (hs_w) wcur.w_done = 1;
        if (hs_b) begin
          axi_finish(wcur, bresp, 0);
          wcur = null;
        end
      end
      if (rcur != null) begin
        if (hs_ar) rcur.ar_done = 1;
        if (hs_r) begin
          axi_finish(rcur, rresp, rdata);
          rcur = null;
        end
      end

      if (tbif.axi_rst_req) begin
        if (axi_aresetn) bench.model.axi_reset(tbif.cycle);
        axi_aresetn = 1'b0;
        if (wcur != null) axi_cut(wcur);
        if (rcur != null) axi_cut(rcur);
        wcur = null;
        rcur = null;
        axi_since_release = 0;
        axi_reset_count++;
      end else begin
        if (!axi_aresetn) bench.model.axi_reset_done(tbif.cycle);
        axi_aresetn = 1'b1;
        axi_reset_count = 0;
        if (axi_since_release < 1000) axi_since_release++;
        if (wcur == null && rcur == null && bench.axi_queue.size() > 0 && axi_since_release >= 2) begin
          axi_req first;
          first = bench.axi_queue.pop_front();
          if (first.write) wcur = first;
          else rcur = first;
          axi_start(first);
          if (first.together && bench.axi_queue.size() > 0) begin
            axi_req second;
            second = bench.axi_queue.pop_front();
            if (second.write) wcur = second;
            else rcur = second;
            axi_start(second);
          end
        end
      end

      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      if (wcur != null) begin
        s_axi_awvalid = !wcur.aw_done;
        s_axi_wvalid = !wcur.w_done;
        s_axi_awaddr = wcur.addr;
        s_axi_wdata = wcur.data;
        s_axi_wstrb = wcur.strb;
        s_axi_awprot = 3'($urandom);
      end
      if (rcur != null) begin
        s_axi_arvalid = !rcur.ar_done;
        s_axi_araddr = rcur.addr;
        s_axi_arprot = 3'($urandom);
      end
      // a response held by the master is let go from the second reset edge,
      // so a valid still high there would complete a handshake
      s_axi_bready = !bench.hold_bready || axi_reset_count >= 2;
      s_axi_rready = !bench.hold_rready || axi_reset_count >= 2;

      #(bench.axi_sample_ns);
      hs_aw = s_axi_awvalid && s_axi_awready;
      hs_w = s_axi_wvalid && s_axi_wready;
      hs_b = s_axi_bvalid && s_axi_bready;
      hs_ar = s_axi_arvalid && s_axi_arready;
      hs_r = s_axi_rvalid && s_axi_rready;
      bresp = s_axi_bresp;
      rresp = s_axi_rresp;
      rdata = s_axi_rdata;

      if (axi_reset_count >= 2 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        bench.model.mismatch($sformatf("AXI channel active at edge %0d of an AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                 axi_reset_count, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (axi_reset_count >= 2 && (hs_aw || hs_w || hs_b || hs_ar || hs_r))
        bench.model.mismatch($sformatf("handshake at edge %0d of an AXI reset: aw %b w %b b %b ar %b r %b",
                                 axi_reset_count, hs_aw, hs_w, hs_b, hs_ar, hs_r));
      if (axi_reset_count == 0 && axi_since_release >= 2) begin
        bit write_open;
        bit read_open;
        write_open = 0;
        read_open = 0;
        if (wcur != null) write_open = (wcur.aw_done || hs_aw) && (wcur.w_done || hs_w);
        if (rcur != null) read_open = rcur.ar_done || hs_ar;
        if (hs_b && !write_open) begin
          bench.model.mismatch($sformatf("write response %0d with no write outstanding", bresp));
          hs_b = 0;
        end
        if (hs_r && !read_open) begin
          bench.model.mismatch($sformatf("read response %0d with no read outstanding", rresp));
          hs_r = 0;
        end
        if (tbif.cycle >= bench.model.irq_quiet_to) begin
          bit [7:0] enable;
          enable = bench.model.irq_enable[7:0];
          if (|(bench.model.irq_must & enable) && !irq)
            bench.model.mismatch($sformatf("irq low with IRQ_STATUS bits %b set and enabled by %b", bench.model.irq_must, enable));
          if (!(|((bench.model.irq_must | bench.model.irq_may) & enable)) && irq)
            bench.model.mismatch($sformatf("irq high with no enabled IRQ_STATUS bit possible (enable %b)", enable));
        end
      end
    end
  endtask

  task automatic watchdog(longint limit);
    while (tbif.cycle < limit) #(bench.period_ns * 1000);
    bench.model.mismatch($sformatf("watchdog: run still going after %0d cycles", limit));
    bench.finish_run();
  endtask


  initial begin
    longint limit;
    tbif.cycle = 0;
    tbif.rst_req = 0;
    tbif.axi_rst_req = 1;
    tbif.link_up = '1;
    bench = new(tbif);
    bench.model.link_now = '1;
    axi_cycle = 0;
    clk = 0;
    rst_n = 0;
    axi_aresetn = 0;
    axi_since_release = 0;
    axi_reset_count = 0;
    ing_valid = '0;
    ing_desc = '0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_awprot = '0;
    s_axi_arprot = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    case (bench.test)
      "workload": limit = 60000;
      "epoch": limit = 200000;
      default: limit = 40000;
    endcase

    fork
      clock_run();
      lane_engine();
      axi_engine();
      watchdog(limit);
    join_none
    bench.run();
  end

endmodule
