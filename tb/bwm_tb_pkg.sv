package bwm_tb_pkg;

  import bwm_pkg::*;
  import bwm_model_pkg::*;

  typedef struct {
    longint at;
    bit [DESC_WIDTH-1:0] desc;
  } script_t;

  function automatic bit [DESC_WIDTH-1:0] make_desc(int flow, int port, int length);
    bit [DESC_WIDTH-1:0] desc;
    desc = {$urandom, $urandom, $urandom};
    desc[7:0] = 8'(flow);
    desc[13:8] = 6'(port);
    desc[27:14] = 14'(length);
    return desc;
  endfunction

  class lane_source;
    int lane;
    bit random_on;
    int valid_pct;
    int flows[$];
    int flow_pct;
    int ports[$];
    int port_pct;
    int len_lo;
    int len_hi;
    int jumbo_pct;
    int zero_pct;
    script_t script[$];
    bit holding;
    bit [DESC_WIDTH-1:0] held;

    function new(int lane);
      this.lane = lane;
      random_on = 0;
      valid_pct = 100;
      flow_pct = 100;
      port_pct = 100;
      len_lo = 64;
      len_hi = 1500;
      jumbo_pct = 0;
      zero_pct = 0;
      holding = 0;
    endfunction

    function int pick(int list[$], int pct, int range);
      if (list.size() > 0 && $urandom_range(99) < pct) return list[$urandom_range(list.size() - 1)];
      return $urandom_range(range - 1);
    endfunction

    function bit [DESC_WIDTH-1:0] random_desc();
      int length;
      int roll;
      roll = $urandom_range(99);
      if (roll < zero_pct) length = 0;
      else if (roll < zero_pct + jumbo_pct) length = $urandom_range(16383, 8000);
      else length = $urandom_range(len_hi, len_lo);
      return make_desc(pick(flows, flow_pct, FLOWS), pick(ports, port_pct, PORTS), length);
    endfunction

    function bit offer(longint e, output bit [DESC_WIDTH-1:0] desc);
      desc = held;
      if (holding) return 1;
      if (script.size() > 0 && script[0].at <= e) begin
        held = script[0].desc;
        void'(script.pop_front());
        holding = 1;
      end else if (random_on && $urandom_range(99) < valid_pct) begin
        held = random_desc();
        holding = 1;
      end
      desc = held;
      return holding;
    endfunction

    function void stop();
      random_on = 0;
      script.delete();
      holding = 0;
    endfunction

    function void stop_random();
      random_on = 0;
    endfunction

    function void add(longint at, bit [DESC_WIDTH-1:0] desc);
      int i;
      i = script.size();
      while (i > 0 && script[i - 1].at > at) i--;
      script.insert(i, '{at, desc});
    endfunction
  endclass

  class axi_req;
    bit write;
    bit [19:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    bit [1:0] resp;
    bit [31:0] rdata;
    bit started;
    bit done;
    bit aborted;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit together;
    longint t_issue;
    longint t_resp;
    longint t_taken;
    bit [7:0] irq_must;
    bwm_model_pkg::bwm_qacc acc;

    function new(bit write, bit [19:0] addr, bit [31:0] data);
      this.write = write;
      this.addr = addr;
      this.data = data;
      strb = 4'hf;
    endfunction
  endclass

  class bwm_bench;

    localparam int N = TOP_LANES;

    virtual bwm_tb_if vif;
    real period_ns;
    real axi_sample_ns;
    string test;
    int seed;
    bwm_model model;
    lane_source src[N];
    axi_req axi_queue[$];

    // figures
    int update_figure;
    bit throughput_on;
    longint throughput_start;
    longint throughput_cycles;
    longint throughput_verdicts;
    bit throughput_starved;
    bit probe_on;
    int probe_port;
    int probe_priority;
    longint probe_start;
    longint probe_first[N];

    // slot hooks
    bit hook_armed[N];
    script_t hook_script[N][$];
    longint hook_slot[N];

    int port_recip[PORTS];
    int port_weight[PORTS];

    // responses held by the master
    bit hold_bready;
    bit hold_rready;

    function new(virtual bwm_tb_if vif);
      this.vif = vif;
      period_ns = 0.909;
      void'($value$plusargs("period_ns=%f", period_ns));
      axi_sample_ns = period_ns * 0.4;
      if (!$value$plusargs("test=%s", test)) test = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      void'($urandom(seed));
      model = new();
      for (int l = 0; l < N; l++) begin
        src[l] = new(l);
        hook_armed[l] = 0;
        probe_first[l] = -1;
      end
      update_figure = 0;
      throughput_on = 0;
      throughput_cycles = 0;
      throughput_verdicts = 0;
      throughput_starved = 0;
      probe_on = 0;
      hold_bready = 0;
      hold_rready = 0;
    endfunction

    function void finish_run();
      for (int l = 0; l < N; l++) src[l].stop();
      $display("FIGURE latency_cycles %0d", model.max_latency);
      if (throughput_cycles > 0)
        $display("FIGURE lane_throughput_pct %0.2f", 100.0 * throughput_verdicts / (N * throughput_cycles));
      if (update_figure > 0) $display("FIGURE throttle_update_cycles %0d", update_figure);
      $display("descriptors accepted %0d, verdicts checked in %0d cycles", model.ops_accepted, vif.cycle);
      if (model.mismatches == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d mismatches, first: %s", model.mismatches, model.first_mismatch);
      $finish;
    endfunction

    function void fail(string text);
      model.mismatch(text);
    endfunction

    // AXI access helpers

    task axi_do(axi_req r);
      axi_queue.push_back(r);
      while (!r.done) @(posedge vif.clk);
    endtask

    task wr(bit [19:0] addr, bit [31:0] data);
      axi_req r;
      r = new(1, addr, data);
      axi_do(r);
    endtask

    task rd(bit [19:0] addr, output bit [31:0] data);
      axi_req r;
      r = new(0, addr, 0);
      axi_do(r);
      data = r.rdata;
    endtask

    task rd_check(bit [19:0] addr);
      bit [31:0] data;
      rd(addr, data);
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_ready();
      while (model.state != 3) @(posedge vif.clk);
    endtask

    task wait_core_ok();
      bit [31:0] status;
      longint start;
      start = vif.cycle;
      do begin
        rd(REG_CORE_STATUS, status);
        if (vif.cycle - start > 4000) begin
          fail("CORE_STATUS never showed the core out of reset");
          return;
        end
      end while (status[0]);
    endtask

    task settle();
      axi_req r;
      longint first;
      int idle;
      int tries;
      idle = 0;
      tries = 0;
      first = 0;
      while (idle < 2) begin
        r = new(0, REG_ENGINE_STATUS, 0);
        axi_do(r);
        if (r.resp == RESP_OKAY && r.rdata[1:0] == 0) begin
          if (idle == 0) begin
            idle = 1;
            first = r.t_resp;
          end else if (r.t_resp - first >= 32) idle = 2;
        end else idle = 0;
        if (idle < 2) wait_cycles(12);
        if (++tries > 300) begin
          fail("ENGINE_STATUS never showed the engine idle");
          return;
        end
      end
      model.settled(r.t_resp);
    endtask

    task core_reset(int length);
      vif.rst_req = 0;
      wait_cycles(length);
      vif.rst_req = 1;
    endtask

    task axi_reset(int length);
      vif.axi_rst_req = 1;
      repeat (length) @(posedge vif.axi_aclk);
      vif.axi_rst_req = 0;
    endtask

    task boot();
      int core_length;
      int axi_length;
      core_length = 32 + $urandom_range(40);
      axi_length = 16 + $urandom_range(20);
      fork
        begin
          wait_cycles(core_length);
          vif.rst_req = 1;
        end
        begin
          repeat (axi_length) @(posedge vif.axi_aclk);
          vif.axi_rst_req = 0;
        end
      join
      wait_ready();
      wait_core_ok();
    endtask

    // quadrant accesses

    function bit [31:0] qacc_address(int lane, int target, int index, bit [3:0] mask);
      return {12'b0, mask, 1'b0, 3'(target), 8'(index), 2'(lane % LANES), 2'(lane / LANES)};
    endfunction

    function int stamp_now();
      return int'(model.time_of(vif.cycle) & 'hffff);
    endfunction

    task qacc_command(bit write, output axi_req r);
      r = new(1, REG_QACC_CMD, write ? 2 : 1);
      axi_do(r);
    endtask

    task bucket_data(int balance, int cap, int rate, int stamp);
      wr(REG_QACC_WDATA_LO, {14'(cap), 18'(balance)});
      wr(REG_QACC_WDATA_HI, {4'($urandom), 16'(stamp), 12'(rate)});
    endtask

    task bucket_write(int lane, int flow, int balance, int cap, int rate, int stamp, bit [3:0] mask = 0);
      axi_req r;
      wr(REG_QACC_ADDR, qacc_address(lane, 0, flow, mask));
      bucket_data(balance, cap, rate, stamp);
      qacc_command(1, r);
    endtask

    // one data word written to many lanes, to keep set-up short
    task bucket_fill(bit [N-1:0] lanes, int flow, int balance, int cap, int rate);
      axi_req r;
      bucket_data(balance, cap, rate, stamp_now());
      for (int l = 0; l < N; l++) begin
        if (!lanes[l]) continue;
        wr(REG_QACC_ADDR, qacc_address(l, 0, flow, 0));
        qacc_command(1, r);
      end
    endtask

    task qacc_read(int lane, int target, int index, output bit [63:0] data);
      axi_req r;
      bit [31:0] lo;
      bit [31:0] hi;
      wr(REG_QACC_ADDR, qacc_address(lane, target, index, 0));
      qacc_command(0, r);
      if (r.acc != null) begin
        if (target == 0 && r.resp == RESP_OKAY) while (!r.acc.processed) @(posedge vif.clk);
      end
      rd(REG_QACC_RDATA_LO, lo);
      rd(REG_QACC_RDATA_HI, hi);
      data = {hi, lo};
    endtask

    task bucket_read(int lane, int flow);
      bit [63:0] data;
      qacc_read(lane, 0, flow, data);
    endtask

    // configuration

    task set_capv(int group, bit [127:0] word);
      for (int k = 0; k < 4; k++) wr(REG_CAPV_STAGE + 20'(4 * k), word[32*k +: 32]);
      wr(REG_CAPV_SHADOW_WRITE + 20'(4 * group), $urandom);
    endtask

    task set_weights(int recip_lo, int recip_hi);
      for (int p = 0; p < PORTS; p++) begin
        port_recip[p] = $urandom_range(recip_hi, recip_lo);
        port_weight[p] = $urandom_range(4095);
        wr(REG_PORT_WEIGHT + 20'(4 * p), {4'b0, 16'(port_recip[p]), 12'(port_weight[p])});
      end
    endtask

    task set_weight(int p, int recip, int weight);
      port_recip[p] = recip;
      port_weight[p] = weight;
      wr(REG_PORT_WEIGHT + 20'(4 * p), {4'b0, 16'(recip), 12'(weight)});
    endtask

    // every port at the largest base rate (256 bytes a cycle at full live count)
    task config_basic(int recip_lo, int recip_hi);
      set_capv(0, '1);
      set_capv(1, '1);
      wr(REG_GROUP_RATE + 0, 65535);
      wr(REG_GROUP_RATE + 4, 65535);
      set_weights(recip_lo, recip_hi);
      wr(REG_COMMAND, 1);
      settle();
    endtask

    task link_set(int sublink, bit value, bit clean = 1);
      #($urandom_range(period_ns * 1000 - 1) / 1000.0);
      vif.link_up[sublink] = value;
      model.link_change(sublink, value, vif.cycle, clean);
    endtask

    task traffic_stop();
      for (int l = 0; l < N; l++) src[l].stop_random();
    endtask

    task drain();
      bit busy;
      do begin
        wait_cycles(1);
        busy = 0;
        for (int l = 0; l < N; l++) begin
          if (src[l].holding) busy = 1;
          if (src[l].script.size() > 0) if (src[l].script[0].at < vif.cycle + 200) busy = 1;
        end
      end while (busy);
      wait_cycles(LATENCY + 4);
    endtask

    task script_at(int lane, longint at, int flow, int port, int length);
      src[lane].add(at, make_desc(flow, port, length));
    endtask

    task hook(int lane, int offset, int flow, int port, int length);
      hook_script[lane].push_back('{offset, make_desc(flow, port, length)});
    endtask

    task arm_hook(int lane);
      hook_armed[lane] = 1;
    endtask

    task clear_hook(int lane);
      hook_armed[lane] = 0;
      hook_script[lane].delete();
    endtask

    // sustained traffic on every lane, for throughput and power activity
    task test_workload();
      int caps[4];
      int rates[4];
      bit [63:0] word;
      config_basic(32, 1024);
      for (int f = 0; f < 4; f++) begin
        caps[f] = 2000 + 4000 * f;
        rates[f] = 64 << (2 * f);
        bucket_fill('1, f, 16 * caps[f], caps[f], rates[f]);
      end
      for (int l = 0; l < N; l++) begin
        src[l].random_on = 1;
        src[l].valid_pct = 100;
        src[l].flows = {0, 1, 2, 3};
        src[l].flow_pct = 92;
        src[l].ports = {0, 1};
        src[l].port_pct = 40;
        src[l].len_lo = 64;
        src[l].len_hi = 1500;
        src[l].jumbo_pct = 3;
        src[l].zero_pct = 2;
      end
      wait_cycles(400);

      // measured window: register traffic goes on, but nothing takes a lane slot
      throughput_start = vif.cycle + 2;
      throughput_cycles = 5000;
      throughput_on = 1;
      while (vif.cycle < throughput_start + throughput_cycles) begin
        case ($urandom_range(5))
          0: rd_check(REG_PORT_RATE + 20'(4 * $urandom_range(63)));
          1: rd_check(REG_TIME);
          2: rd_check(REG_LINK_STATUS + 20'(4 * $urandom_range(7)));
          3, 4: qacc_read($urandom_range(N - 1), 2, $urandom_range(63), word);
          default: begin
            wr(REG_SCRATCH, $urandom);
            rd_check(REG_SCRATCH);
          end
        endcase
        wait_cycles($urandom_range(60, 20));
      end
      wait_cycles(LATENCY + 4);
      throughput_on = 0;
      if (throughput_starved) fail("a lane was not offered a descriptor in every cycle of the window");

      // software bucket accesses under full load
      repeat (12) begin
        int l;
        int f;
        l = $urandom_range(N - 1);
        f = $urandom_range(3);
        case ($urandom_range(2))
          0: bucket_write(l, f, 8 * caps[f], caps[f], rates[f], stamp_now());
          1: bucket_read(l, f);
          default: qacc_read(l, 1, $urandom_range(63), word);
        endcase
      end
      wait_cycles(200);
    endtask

    // same-flow distances and software slots on one lane
    task test_bypass();
      int near_caps[2] = '{'h2AAA, 'h1555};
      longint e0;
      config_basic(1024, 4096);

      // flow 10 at distance d, other flows of both banks between
      for (int d = 1; d <= 6; d++) begin
        bucket_write(5, 10, 4000, 250, 1, stamp_now());
        bucket_write(5, 11, 4000, 250, 1, stamp_now());
        bucket_write(5, 12, 4000, 250, 1, stamp_now());
        wait_cycles(12);
        e0 = vif.cycle + 4;
        script_at(5, e0, 10, 3, 600);
        for (int i = 1; i < d; i++) script_at(5, e0 + i, i % 2 ? 12 : 11, 3, 100);
        script_at(5, e0 + d, 10, 3, 600);
        script_at(5, e0 + d + 1, 10, 3, 300);
        for (int i = 0; i < d; i++) script_at(5, e0 + d + 2 + i, 12, 3, 450);
        script_at(5, e0 + 2 * d + 2, 10, 3, 90);
        drain();
        bucket_read(5, 10);
        bucket_read(5, 12);
      end

      // back to back on one flow, then two flows interleaved
      bucket_write(5, 10, 4000, 250, 16, stamp_now());
      bucket_write(5, 12, 4000, 250, 16, stamp_now());
      wait_cycles(12);
      e0 = vif.cycle + 4;
      for (int i = 0; i < 16; i++) script_at(5, e0 + i, 10, 3, 100);
      for (int i = 0; i < 24; i++) script_at(5, e0 + 16 + i, i % 2 ? 10 : 12, 3, 40 + 10 * i);
      drain();
      bucket_read(5, 10);

      // random flows and gaps on every lane, lengths near the balance
      for (int f = 40; f < 44; f++) bucket_fill('1, f, 4000, 250, 16);
      for (int l = 0; l < N; l++) begin
        src[l].random_on = 1;
        src[l].valid_pct = 70;
        src[l].flows = {40, 41, 42, 43};
        src[l].flow_pct = 100;
        src[l].ports = {3, 4};
        src[l].port_pct = 100;
        src[l].len_lo = 50;
        src[l].len_hi = 400;
      end
      wait_cycles(1500);
      traffic_stop();
      drain();

      // A balance 4 quarter bytes above or below cap x 16 at rate 0, on caps
      // of alternate bits, in every lane. The level is the cap or the balance,
      // descriptors of the longest length take it below 65,532, and the last
      // asks for exactly 4 more than is left.
      foreach (near_caps[c]) begin
        for (int delta = -4; delta <= 4; delta += 8) begin
          int left;
          int count;
          left = 16 * near_caps[c] + (delta < 0 ? delta : 0);
          count = 0;
          while (left > 65528) begin
            left -= 65532;
            count++;
          end
          bucket_fill('1, 50, 16 * near_caps[c] + delta, near_caps[c], 0);
          e0 = vif.cycle + 4;
          for (int l = 0; l < N; l++) begin
            for (int i = 0; i < count; i++) script_at(l, e0 + i, 50, 3, 16383);
            script_at(l, e0 + 8, 50, 3, (left + 4) / 4);
          end
          drain();
        end
      end

      // software write of balance, cap and rate, then the flow at distance d
      bucket_write(9, 21, 4000, 250, 0, stamp_now());
      for (int d = 1; d <= 5; d++) begin
        for (int kind = 0; kind < 3; kind++) begin
          bucket_write(9, 20, 4000, 250, 0, stamp_now());
          src[9].random_on = 1;
          src[9].valid_pct = 100;
          src[9].flows = {20};
          src[9].flow_pct = 100;
          src[9].ports = {3};
          src[9].port_pct = 100;
          src[9].len_lo = 20;
          src[9].len_hi = 60;
          wait_cycles(10);
          clear_hook(9);
          for (int i = 1; i < d; i++) hook(9, i, 21, 3, 50);
          case (kind)
            0: begin
              hook(9, d, 20, 3, 150);
              hook(9, d + 1, 20, 3, 150);
              hook(9, d + 2, 20, 3, 10);
              arm_hook(9);
              bucket_write(9, 20, 800, 100, 0, stamp_now());
            end
            1: begin
              hook(9, d, 20, 3, 401);
              hook(9, d + 1, 20, 3, 400);
              hook(9, d + 2, 20, 3, 1);
              arm_hook(9);
              bucket_write(9, 20, 6000, 100, 0, stamp_now());
            end
            default: begin
              hook(9, d, 20, 3, 8000);
              hook(9, d + 1, 20, 3, 200);
              hook(9, d + 2, 20, 3, 9000);
              arm_hook(9);
              bucket_write(9, 20, 0, 16383, 4095, (stamp_now() - 2) & 'hffff);
            end
          endcase
          drain();
          if (hook_armed[9]) fail("bucket write took no slot in lane 9");
          bucket_read(9, 20);
        end
      end

      // software reads in a stream of the same flow, and the flow right after
      bucket_write(14, 30, 200000, 16383, 8, stamp_now());
      for (int i = 0; i < 5; i++) begin
        src[14].random_on = 1;
        src[14].valid_pct = 100;
        src[14].flows = {30};
        src[14].flow_pct = 100;
        src[14].ports = {4};
        src[14].port_pct = 100;
        src[14].len_lo = 10;
        src[14].len_hi = 50;
        wait_cycles(6);
        clear_hook(14);
        for (int j = 1; j <= 5; j++) hook(14, j, 30, 4, 100 * j);
        arm_hook(14);
        bucket_read(14, 30);
        drain();
      end
      bucket_read(14, 30);
    endtask

    // refill in quarter bytes at live counts 3, 2 and 1: ports 7, 8 and 9
    // lose one, two and three sublinks
    task refill_links();
      link_set(28, 0);
      link_set(32, 0);
      link_set(33, 0);
      link_set(36, 0);
      link_set(37, 0);
      link_set(38, 0);
    endtask

    task refill_body(int first_lane);
      int table_ports[4] = '{2, 7, 8, 9};
      int flow_port[4];
      int flow_rate[4];
      int gap;
      longint start;
      // a multiple of 3 at L 3, weights that saturate at 4/L for L 2 and 1,
      // and at L 3 in the epoch run every weight bit set on port 7 and clear
      // on port 2, whose reciprocal saturates
      set_weight(2, 65535, 0);
      set_weight(7, 3 * $urandom_range(21845, 1), 4095);
      set_weight(8, $urandom_range(65535, 32768), $urandom_range(4095));
      set_weight(9, $urandom_range(65535, 16384), $urandom_range(4095));
      settle();
      foreach (table_ports[i]) begin
        bit [63:0] entry;
        rd_check(REG_PORT_RATE + 20'(4 * table_ports[i]));
        qacc_read($urandom_range(N - 1, first_lane), 1, table_ports[i], entry);
      end
      flow_port = '{7, 8, 9, 7};
      flow_rate = '{1, 1, 3, 5};
      for (int i = 0; i < 4; i++) bucket_fill({N{1'b1}} << first_lane, 20 + i, 0, 16383, flow_rate[i]);

      // Each write must clear age flags left from the boundaries since the
      // reset, so a descriptor of the maximum length right after it is
      // rejected unless the refill counts 65,535 ticks.
      start = vif.cycle + 4;
      for (int l = first_lane; l < N; l++)
        for (int i = 0; i < 4; i++) script_at(l, start + i, 20 + i, flow_port[i], 16383);

      // about one descriptor a tick on every lane
      gap = model.tick_div * 5 / 2 + 1;
      start = vif.cycle + 10;
      for (int l = first_lane; l < N; l++) begin
        longint t;
        t = start;
        while (t < start + 4000) begin
          int i;
          t += $urandom_range(gap, 1);
          i = $urandom_range(3);
          script_at(l, t, 20 + i, flow_port[i], $urandom_range(2));
        end
      end
      repeat (6) begin
        wait_cycles(600);
        bucket_read($urandom_range(N - 1, first_lane), 20 + $urandom_range(3));
      end
      drain();
      for (int i = 0; i < 4; i++) bucket_read(first_lane + i, 20 + i);
    endtask

    task test_refill();
      config_basic(1024, 4096);
      refill_links();
      wait_cycles(650);
      settle();
      refill_body(0);
    endtask

    // Age flags, with one-cycle ticks. A software write gives a flow cap,
    // rate 1 and a stamp just ahead of the time of its check, so a
    // descriptor there is admitted only with an elapsed time of 65,535. A
    // second descriptor 128 cycles later is rejected unless the flags failed
    // to clear. Each software write costs about 44 cycles, so the writes run
    // through nine epochs and every final check comes after the eleventh
    // boundary. Most pairs are checked first two boundaries after their
    // write, or one, so that the boundaries left before the final check are
    // 3 or more and not 3 mod 4, which would hide flags that wrap instead of
    // holding at 3. That descriptor is rejected unless the flags reached 3
    // too early, and it writes the stamp again. The final check toward a port
    // at live count 1 then has a refill of (final time - first check) mod
    // 65,536 quarter bytes without the flags and 65,535 with them, and asks
    // for a length between the two, at a cap of 4,096. Pairs of the last two
    // epochs have no first check.
    localparam int EPOCH_CYCLES = 16384;
    localparam int AGE_EPOCHS = 9;
    localparam int AGE_CAP = 100;
    localparam int AGE_LENGTH = 400;
    localparam int AGE_TWO = 2 * EPOCH_CYCLES + 300;
    localparam int AGE_FINAL = (AGE_EPOCHS + 2) * EPOCH_CYCLES + 300;
    localparam int AGE_EARLY_CAP = 4096;
    localparam int AGE_SECOND = 128;
    localparam int AGE_MARGIN = 600;

    bit age_used[N][FLOWS];
    int age_count[N][16];
    int age_pairs;

    function bit age_busy(int lane, int flow);
      if (age_used[lane][flow]) return 1;
      if (flow == 1) return 1;
      if (flow >= 20 && flow <= 23 && lane >= 6) return 1;
      if (flow <= 3 && lane >= 4 && lane < 8) return 1;
      if (flow == 0 && lane == 0) return 1;
      if (flow <= 7 && lane >= 8) return 1;
      if (flow >= 101 && flow <= 106 && lane < 6) return 1;
      return 0;
    endfunction

    // The final checks of a lane take ports 32 to 63 in turn, offset by lane
    // position, to spread their debits over the counters of a quadrant, which
    // refill at only 48 bytes a cycle at live count 1.
    task age_write(longint base_edge, int lane, int flow, int first_check, int final_length);
      axi_req r;
      longint at;
      int port;
      age_used[lane][flow] = 1;
      wr(REG_QACC_ADDR, qacc_address(lane, 0, flow, 0));
      qacc_command(1, r);
      port = 32 + (8 * (lane % LANES) + age_count[lane][15]) % 32;
      if (first_check > 0)
        script_at(lane, base_edge + first_check + age_count[lane][first_check / EPOCH_CYCLES]++, flow, port, AGE_LENGTH);
      if (final_length > 0) begin
        at = base_edge + AGE_FINAL + age_count[lane][15]++;
        script_at(lane, at, flow, port, final_length);
        script_at(lane, at + AGE_SECOND, flow, port, final_length);
      end
      age_pairs++;
    endtask

    // one flow of every lane, checked after two boundaries
    task age_lanes(longint base_edge);
      bucket_data(0, AGE_CAP, 1, AGE_TWO & 'hffff);
      for (int l = 0; l < N; l++) begin
        for (int f = FLOWS - 1; f >= 0; f--) begin
          if (age_busy(l, f)) continue;
          age_write(base_edge, l, f, AGE_TWO, 0);
          break;
        end
      end
    endtask

    // Writes of one epoch, in turns over the flows. The first eight turns
    // take every lane position of quadrant f / 4 and then of f / 4 + 2
    // (mod 4), the last eight take quadrants f / 4 + 1 and f / 4 + 3 in
    // alternation, one lane position at a time.
    task age_bulk(longint base_edge, int epoch, inout int turn, inout int flow);
      int first_check;
      int final_length;
      first_check = 0;
      for (int seen = 2; seen >= 1 && first_check == 0; seen--) begin
        int later;
        later = AGE_EPOCHS + 2 - (epoch + seen);
        if (later >= 3 && later % 4 != 3) first_check = (epoch + seen + 1) * EPOCH_CYCLES - 120;
      end
      if (first_check > 0) begin
        final_length = ((AGE_FINAL - first_check) % 65536 + AGE_MARGIN) / 4 + 1;
        if (final_length > 16383) fail($sformatf("age check of epoch %0d has no length between its refills", epoch));
        bucket_data(0, AGE_EARLY_CAP, 1, first_check & 'hffff);
      end else begin
        final_length = AGE_LENGTH;
        bucket_data(0, AGE_CAP, 1, AGE_FINAL & 'hffff);
      end
      while (turn < LANES * QUADRANTS && vif.cycle < base_edge + (epoch + 1) * EPOCH_CYCLES - 100) begin
        int l;
        int quadrant;
        int position;
        if (turn < 2 * LANES) begin
          quadrant = 2 * (turn / LANES);
          position = turn % LANES;
        end else begin
          quadrant = 1 + 2 * (turn % 2);
          position = (turn - 2 * LANES) / 2;
        end
        l = LANES * ((flow / LANES + quadrant) % QUADRANTS) + (flow + position) % LANES;
        if (!age_busy(l, flow)) age_write(base_edge, l, flow, first_check, final_length);
        if (++flow == FLOWS) begin
          flow = 0;
          turn++;
        end
      end
    endtask

    // every port of every quadrant driven below zero and back, eight ports
    // at a time, with probes of length 0 from every lane. Port 9 is sent
    // again first, so the last rate written differs from most ports.
    task throttle_sweep();
      set_weight(9, port_recip[9], port_weight[9]);
      settle();
      for (int g = 0; g < PORTS / 8; g++) begin
        for (int l = 0; l < N; l++) begin
          src[l].random_on = 1;
          src[l].valid_pct = 100;
          if (l < 8) src[l].flows = {1};
          else src[l].flows = {0, 1, 2, 3, 4, 5, 6, 7};
          src[l].flow_pct = 100;
          src[l].ports.delete();
          for (int p = 8 * g; p < 8 * g + 8; p++) src[l].ports.push_back(p);
          src[l].port_pct = 100;
          src[l].len_lo = 12000;
          src[l].len_hi = 16383;
          src[l].zero_pct = 15;
          src[l].jumbo_pct = 0;
        end
        wait_cycles(200);
      end
      traffic_stop();
      drain();
      for (int l = 0; l < N; l++) src[l].zero_pct = 0;
    endtask

    // idle flows across epoch boundaries, with one-cycle ticks; the refill,
    // throttle and sublink cases run in the idle time on other flows and ports
    task test_epoch();
      longint base_edge;
      int turn;
      int flow;
      wr(REG_TICK_DIV, 1);
      core_reset(32);
      wait_ready();
      wait_core_ok();
      throttle_config();
      link_set(8, 0);
      for (int s = 12; s < 16; s++) link_set(s, 0);
      refill_links();

      // ports 32 to 63 at live count 1 for the age checks
      for (int p = 32; p < PORTS; p++)
        for (int s = 1; s < 4; s++) link_set(4 * p + s, 0);
      wait_cycles(650);
      settle();

      // lane 0 rate 1 at L 4, lane 1 the same two ticks later, lane 2 rate 1
      // at L 3, lane 3 rate 2 at L 3 with two boundaries, lane 4 rate 0,
      // lane 5 toward a port with no live sublink
      bucket_write(0, 101, 0, 16383, 1, stamp_now());
      bucket_write(1, 102, 0, 16383, 1, stamp_now());
      bucket_write(2, 105, 0, 16383, 1, stamp_now());
      bucket_write(3, 106, 0, 16383, 2, stamp_now());
      bucket_write(4, 103, 1000, 16383, 0, stamp_now());
      bucket_write(5, 104, 2000, 16383, 5, stamp_now());
      base_edge = model.k0;
      if (vif.cycle > base_edge + 16000) fail("epoch set-up ran past the first boundary");
      script_at(0, base_edge + 16383, 101, 1, 0);
      script_at(1, base_edge + 16385, 102, 1, 0);
      script_at(2, base_edge + 16383, 105, 2, 0);
      script_at(3, base_edge + 16390, 106, 2, 0);
      script_at(4, base_edge + 16383, 103, 1, 0);
      script_at(5, base_edge + 16383, 104, 3, 0);
      script_at(0, base_edge + 49152, 101, 1, 0);
      script_at(1, base_edge + 49153, 102, 1, 0);
      script_at(2, base_edge + 49152, 105, 2, 0);
      script_at(3, base_edge + 49160, 106, 2, 0);
      script_at(4, base_edge + 49200, 103, 1, 0);
      script_at(5, base_edge + 49200, 104, 3, 0);
      script_at(0, base_edge + 49300, 101, 1, 16383);
      script_at(2, base_edge + 49300, 105, 2, 16383);

      // age flags: writes through eight epochs
      age_pairs = 0;
      foreach (age_count[l, c]) age_count[l][c] = 0;
      age_lanes(base_edge);
      turn = 0;
      flow = 0;
      for (int epoch = 0; epoch < AGE_EPOCHS; epoch++) age_bulk(base_edge, epoch, turn, flow);
      if (vif.cycle >= base_edge + AGE_EPOCHS * EPOCH_CYCLES) fail("age writes ran past their last epoch");
      $display("age flags: %0d pairs of lane and flow written by time %0d", age_pairs, vif.cycle - base_edge);

      refill_body(6);
      throttle_body();
      sublink_config();
      sublink_body();
      traffic_stop();
      throttle_sweep();
      $display("throttle sweep done at time %0d", vif.cycle - base_edge);
      flap_body();
      $display("flapping sublink accesses done at time %0d", vif.cycle - base_edge);
      while (vif.cycle < base_edge + AGE_FINAL + 400) begin
        wait_cycles(2000);
        rd_check(REG_TIME);
      end
      drain();
      bucket_read(0, 101);
      bucket_read(1, 102);
      bucket_read(2, 105);
      bucket_read(3, 106);
      bucket_read(4, 103);
      bucket_read(5, 104);
    endtask

    // throttle counters: the bound of sixteen maximum lengths, and flag timing
    // every port at base rate 49,151, and port 30 alone at 1
    task throttle_config();
      bit [127:0] word0;
      bit [127:0] word1;
      word0 = '1;
      word0[2*30 +: 2] = 0;
      word1 = '0;
      word1[2*30 +: 2] = 1;
      set_capv(0, word0);
      set_capv(1, word1);
      wr(REG_GROUP_RATE + 0, 65535);
      wr(REG_GROUP_RATE + 4, 4);
      set_weights(1024, 4096);
      wr(REG_COMMAND, 1);
      settle();
      rd_check(REG_PORT_RATE + 20'(4 * 30));
    endtask

    task throttle_body();
      bit [63:0] data;
      longint e0;
      for (int f = 0; f < 4; f++) bucket_fill(16'h00f0, f, 262128, 16383, 0);
      bucket_fill(16'h0001, 0, 262128, 16383, 0);
      wait_cycles(20);

      // four lanes of quadrant 1 at 16,383 bytes toward port 30 in every cycle
      e0 = vif.cycle + 4;
      for (int i = 0; i < 4; i++)
        for (int c = 0; c < 12; c++) script_at(4 + i, e0 + c, c % 4, 30, 16383);
      for (int c = 0; c < 12; c++) script_at(0, e0 + 2 * c, 0, 30, 1000);
      drain();
      qacc_read(4, 2, 30, data);
      qacc_read(0, 2, 30, data);
      wait_cycles(100);
      for (int i = 0; i < 4; i++) script_at(4 + i, vif.cycle + 2, i, 30, 100);
      drain();
      qacc_read(5, 2, 30, data);

      // heavy traffic on quadrants 2 and 3 keeps four counters about zero
      for (int f = 0; f < 8; f++) bucket_fill(16'hff00, f, 262128, 16383, 4095);
      for (int l = 8; l < N; l++) begin
        src[l].random_on = 1;
        src[l].valid_pct = 90;
        src[l].flows = {0, 1, 2, 3, 4, 5, 6, 7};
        src[l].flow_pct = 100;
        src[l].ports = {10, 11, 12, 13};
        src[l].port_pct = 100;
        src[l].len_lo = 500;
        src[l].len_hi = 3000;
        src[l].zero_pct = 5;
      end
      repeat (15) begin
        wait_cycles(100);
        qacc_read(8 + $urandom_range(7), 2, 10 + $urandom_range(3), data);
      end
      traffic_stop();
      drain();

      // a counter climbs back and holds at its ceiling
      wait_cycles(1500);
      qacc_read(8, 2, 10, data);
      if (data[26:0] !== 27'h3ffffff) fail($sformatf("throttle counter %h did not saturate at its ceiling", data[26:0]));
    endtask

    task test_throttle();
      throttle_config();
      throttle_body();
    endtask

    // sublink loss and return: the update figure, then flapping sublinks
    task link_event(int port, bit [3:0] sublinks, bit value, int new_priority);
      longint worst;
      bit missing;
      probe_port = port;
      probe_priority = new_priority;
      for (int l = 0; l < N; l++) probe_first[l] = -1;
      #($urandom_range(period_ns * 1000 - 1) / 1000.0);
      probe_start = vif.cycle;
      for (int s = 0; s < 4; s++) begin
        if (!sublinks[s]) continue;
        vif.link_up[4 * port + s] = value;
        model.link_change(4 * port + s, value, vif.cycle, 1);
      end
      probe_on = 1;
      do begin
        wait_cycles(1);
        missing = 0;
        for (int l = 0; l < N; l++) if (probe_first[l] < 0) missing = 1;
      end while (missing && vif.cycle < probe_start + 1000);
      probe_on = 0;
      worst = 0;
      for (int l = 0; l < N; l++) begin
        if (probe_first[l] < 0) fail($sformatf("lane %0d never showed priority %0d for port %0d", l, new_priority, port));
        else worst = max2(worst, probe_first[l] - probe_start);
      end
      $display("sublink change on port %0d: every lane showed priority %0d after %0d cycles", port, new_priority, worst);
      if (worst > update_figure) update_figure = int'(worst);
      while (vif.cycle < probe_start + LINK_UPDATE_BOUND + 20) wait_cycles(1);
    endtask

    task probes(int port);
      for (int l = 0; l < N; l++) begin
        src[l].random_on = 1;
        src[l].valid_pct = 100;
        src[l].flows = {1};
        src[l].flow_pct = 100;
        src[l].ports = {port};
        src[l].port_pct = 100;
        src[l].len_lo = 24;
        src[l].len_hi = 24;
      end
    endtask

    task sublink_config();
      bit [31:0] data;
      set_weight(20, 16384, 1000);
      set_weight(21, 16384, 2000);
      set_weight(22, 16384, 3000);
      settle();
      bucket_fill('1, 1, 262128, 16383, 4095);
      wr(REG_IRQ_ENABLE, 32'h40);
      rd(REG_IRQ_STATUS, data);
      wr(REG_IRQ_STATUS, data);
    endtask

    task sublink_body();
      probes(20);
      wait_cycles(100);

      link_event(20, 4'b0001, 0, 7);
      link_event(20, 4'b0001, 1, 6);
      link_event(20, 4'b0110, 0, 12);
      link_event(20, 4'b0110, 1, 6);
      rd_check(REG_IRQ_STATUS);
      rd_check(REG_LINK_STATUS + 20'(4 * (80 / 32)));
      rd_check(REG_PORT_RATE + 20'(4 * 20));
      wr(REG_IRQ_STATUS, 32'h40);
      rd_check(REG_IRQ_STATUS);

      // flapping sublinks of two ports; only the final count may stay in use
      probes(21);
      for (int round = 0; round < 2; round++) begin
        repeat ($urandom_range(12, 4)) begin
          link_set(84 + $urandom_range(3), $urandom_range(1), 0);
          wait_cycles($urandom_range(12, 1));
        end
        repeat (4) begin
          link_set(88 + $urandom_range(3), $urandom_range(1), 0);
          wait_cycles($urandom_range(30, 1));
        end
        wait_cycles(LINK_UPDATE_BOUND + 40);
        rd_check(REG_PORT_RATE + 20'(4 * 21));
        rd_check(REG_PORT_RATE + 20'(4 * 22));
        rd_check(REG_LINK_STATUS + 20'(4 * (84 / 32)));
      end

      // every sublink of a port down closes it, and the return opens it
      probes(22);
      for (int s = 88; s < 92; s++) link_set(s, 0);
      wait_cycles(LINK_UPDATE_BOUND + 40);
      for (int s = 88; s < 92; s++) link_set(s, 1);
      wait_cycles(LINK_UPDATE_BOUND + 40);
      for (int s = 84; s < 88; s++) link_set(s, 1);
      wait_cycles(LINK_UPDATE_BOUND + 40);
      rd_check(REG_IRQ_STATUS);
      for (int w = 0; w < 8; w++) rd_check(REG_LINK_STATUS + 20'(4 * w));
    endtask

    // A quadrant access and a SCRATCH read behind it while sublink 0 of a
    // loaded port toggles. The access must not wait for the link to settle.
    // The sequencer holds it at most 112 cycles (one pointer round, then 48
    // quiet cycles), and the clock crossing and the round trip add about 30.
    localparam int FLAP_ACCESS_BOUND = 200;

    task flap_access(int port, int interval, int toggles);
      axi_req command;
      axi_req scratch;
      int command_cycles;
      int read_cycles;
      fork
        for (int i = 0; i < toggles; i++) begin
          link_set(4 * port, i % 2);
          wait_cycles(interval);
        end
        begin
          wait_cycles(200);
          wr(REG_QACC_ADDR, 0);
          command = new(1, REG_QACC_CMD, 1);
          command.together = 1;
          scratch = new(0, REG_SCRATCH, 0);
          axi_queue.push_back(command);
          axi_do(scratch);
          while (!command.done) wait_cycles(1);
        end
      join
      command_cycles = int'(command.t_resp - command.t_issue);
      read_cycles = int'(scratch.t_resp - scratch.t_issue);
      $display("sublink 0 of port %0d toggling every %0d cycles: QACC_CMD answered after %0d cycles, SCRATCH read after %0d",
               port, interval, command_cycles, read_cycles);
      if (command_cycles > FLAP_ACCESS_BOUND || read_cycles > FLAP_ACCESS_BOUND)
        fail($sformatf("sublink 0 of port %0d toggling every %0d cycles held QACC_CMD for %0d cycles and the SCRATCH read for %0d, bound %0d",
                       port, interval, command_cycles, read_cycles, FLAP_ACCESS_BOUND));
      if (command.resp == RESP_OKAY) while (!command.acc.processed) @(posedge vif.clk);
      rd_check(REG_QACC_RDATA_LO);
      rd_check(REG_QACC_RDATA_HI);
    endtask

    task flap_body();
      int port;
      port = 5;
      for (int l = 0; l < N; l++) begin
        src[l].random_on = 1;
        src[l].valid_pct = 25;
        src[l].flows = {1};
        src[l].flow_pct = 100;
        src[l].ports = {port};
        src[l].port_pct = 100;
        src[l].len_lo = 24;
        src[l].len_hi = 200;
      end
      wr(REG_SCRATCH, $urandom);
      flap_access(port, 32, 126);
      flap_access(port, 8, 100);
      flap_access(port, 24, 34);
      wait_cycles(LINK_UPDATE_BOUND + 40);
      rd_check(REG_PORT_RATE + 20'(4 * port));
      rd_check(REG_LINK_STATUS + 20'(4 * (4 * port / 32)));
      traffic_stop();
      drain();
    endtask

    task test_sublink();
      config_basic(1024, 4096);
      sublink_config();
      sublink_body();
      flap_body();
    endtask

    // register map, passes, and commits against held writes
    task random_capv(int group);
      bit [127:0] word;
      word = {$urandom, $urandom, $urandom, $urandom};
      set_capv(group, word);
    endtask

    task check_port_rates();
      for (int p = $urandom_range(3); p < PORTS; p += 4) rd_check(REG_PORT_RATE + 20'(4 * p));
    endtask

    task test_config();
      axi_req r1;
      axi_req r2;
      bit [31:0] data;
      bit [63:0] word;
      bit [19:0] unmapped[$];

      // AXI-domain registers and the ID
      rd_check(REG_ID);
      wr(REG_SCRATCH, 32'hA5C3_0F96);
      rd_check(REG_SCRATCH);
      wr(REG_IRQ_ENABLE, 32'h55);
      rd_check(REG_IRQ_ENABLE);
      wr(REG_IRQ_ENABLE, 0);
      wr(REG_TICK_DIV, 37);
      rd_check(REG_TICK_DIV);
      wr(REG_TICK_DIV, 16);
      rd_check(REG_CORE_STATUS);
      r1 = new(1, REG_SCRATCH, 32'h1234_5678);
      r1.strb = 4'b0001;
      axi_do(r1);
      rd_check(REG_SCRATCH);

      // unmapped addresses
      unmapped = {20'h00018, 20'h000FC, 20'h00114, 20'h00220, 20'h00318, 20'h00330, 20'h01200,
                  20'h02400, 20'h04400, 20'h09000, 20'h10000, 20'hFFFFC};
      foreach (unmapped[i]) begin
        wr(unmapped[i], $urandom);
        rd_check(unmapped[i]);
      end

      // a write and a read waiting together: the write is served first
      r1 = new(1, REG_SCRATCH, 32'h0BAD_F00D);
      r1.together = 1;
      r2 = new(0, REG_SCRATCH, 0);
      axi_queue.push_back(r1);
      axi_do(r2);
      while (!r1.done) wait_cycles(1);
      r1 = new(1, REG_CAPV_STAGE + 8, 32'h600D_CAFE);
      r1.together = 1;
      r2 = new(0, REG_CAPV_STAGE + 8, 0);
      axi_queue.push_back(r1);
      axi_do(r2);
      while (!r1.done) wait_cycles(1);

      // core-domain storage read back
      for (int k = 0; k < 4; k++) rd_check(REG_CAPV_STAGE + 20'(4 * k));
      wr(REG_QACC_ADDR, qacc_address(13, 2, 77, 4'h5));
      rd_check(REG_QACC_ADDR);
      wr(REG_QACC_WDATA_LO, 32'hDEAD_BEEF);
      wr(REG_QACC_WDATA_HI, 32'h0123_4567);
      rd_check(REG_QACC_WDATA_LO);
      rd_check(REG_QACC_WDATA_HI);
      wr(REG_ERR_INJECT, 32'h0000_0300);
      rd_check(REG_ERR_INJECT);
      wr(REG_ERR_INJECT, 0);
      rd_check(REG_ENGINE_STATUS);
      rd_check(REG_TIME);

      // light traffic everywhere while the configuration changes
      bucket_fill('1, 0, 262128, 16383, 4095);
      bucket_fill('1, 1, 262128, 16383, 4095);
      for (int l = 0; l < N; l++) begin
        src[l].random_on = 1;
        src[l].valid_pct = 30;
        src[l].flows = {0, 1};
        src[l].flow_pct = 100;
        src[l].len_lo = 16;
        src[l].len_hi = 1200;
      end

      // two commits that change different groups
      set_weights(64, 8192);
      for (int g = 0; g < 4; g++) begin
        random_capv(g);
        wr(REG_GROUP_RATE + 20'(4 * g), $urandom_range(65535));
      end
      wr(REG_COMMAND, 1);
      settle();
      check_port_rates();
      random_capv(5);
      wr(REG_GROUP_RATE + 20, $urandom_range(65535));
      wr(REG_COMMAND, 1);
      settle();
      check_port_rates();
      for (int i = 0; i < 6; i++) begin
        int l;
        int p;
        l = $urandom_range(N - 1);
        p = $urandom_range(63);
        qacc_read(l, 1, p, word);
        qacc_read(l, 2, p, word);
      end

      // a recompute reads the active copy, not the newer shadow word
      random_capv(7);
      wr(REG_COMMAND, 2);
      settle();
      check_port_rates();
      wr(REG_COMMAND, 1);
      settle();
      check_port_rates();

      // writes right after a commit are held until its pass has read its last word
      random_capv(9);
      wr(REG_COMMAND, 1);
      for (int k = 0; k < 4; k++) wr(REG_CAPV_STAGE + 20'(4 * k), $urandom);
      wr(REG_CAPV_SHADOW_WRITE + 20'(4 * 10), 0);
      wr(REG_GROUP_RATE + 20'(4 * 10), 50000);
      settle();
      check_port_rates();
      wr(REG_COMMAND, 2);
      rd_check(REG_GROUP_RATE + 20'(4 * 10));
      settle();
      check_port_rates();
      wr(REG_COMMAND, 1);
      rd_check(REG_CAPV_ACTIVE + 20'(16 * 10));
      wr(REG_COMMAND, 2);
      rd_check(REG_CAPV_SHADOW + 20'(16 * 9 + 4));
      settle();
      check_port_rates();
      for (int g = 0; g < 12; g += 3)
        for (int k = 0; k < 4; k++) begin
          rd_check(REG_CAPV_SHADOW + 20'(16 * g + 4 * k));
          rd_check(REG_CAPV_ACTIVE + 20'(16 * g + 4 * k));
        end
      for (int g = 0; g < 12; g++) rd_check(REG_GROUP_RATE + 20'(4 * g));
      for (int p = 0; p < PORTS; p++) rd_check(REG_PORT_WEIGHT + 20'(4 * p));

      // a weight written while traffic runs
      for (int p = 0; p < 8; p++) set_weight(p, $urandom_range(65535), $urandom_range(4095));
      settle();
      wait_cycles(500);
    endtask

    // parity injection on every memory class
    task irq_check_and_clear();
      bit [31:0] data;
      wait_cycles(IRQ_CROSSING_CYCLES + 8);
      rd(REG_IRQ_STATUS, data);
      wr(REG_IRQ_STATUS, data);
      rd_check(REG_IRQ_STATUS);
    endtask

    task err_clear();
      wait_cycles(ERR_RAIL_CYCLES + 8);
      wr(REG_ERR_CLEAR, 1);
      wait_cycles(ERR_RAIL_CYCLES + 8);
    endtask

    task test_parity();
      bit [63:0] word;
      bit [31:0] data;
      int lanes[4];
      longint e0;
      config_basic(1024, 4096);
      wr(REG_IRQ_ENABLE, 32'h7f);

      // bucket fields: balance, cap, rate, stamp
      lanes = '{2, 6, 11, 13};
      for (int field = 0; field < 4; field++) begin
        int l;
        int f;
        l = lanes[field];
        f = 50 + field;
        bucket_write(l, f, 1000, 250, 10, stamp_now(), 4'(1 << field));
        bucket_read(l, f);
        e0 = vif.cycle + 4;
        for (int i = 0; i < 4; i++) script_at(l, e0 + 3 * i, f, 3, 100);
        drain();
        bucket_read(l, f);
        qacc_read(l, 3, 0, word);
        qacc_read(l, 3, 0, word);
        irq_check_and_clear();
        err_clear();
        bucket_write(l, f, 4000, 250, 10, stamp_now());
        e0 = vif.cycle + 4;
        for (int i = 0; i < 3; i++) script_at(l, e0 + 2 * i, f, 3, 300);
        drain();
        bucket_read(l, f);
      end

      // a bad balance or stamp in every lane, rebuilt from the cap by one
      // descriptor and read back; the balance is far below cap x 16
      for (int l = 0; l < N; l++) begin
        bucket_write(l, 56, 200, 3000, 1, stamp_now(), l % 2 ? 4'b1000 : 4'b0001);
        script_at(l, vif.cycle + 4, 56, 3, 1000);
        drain();
        bucket_read(l, 56);
      end
      err_clear();

      // a bad cap or rate in one lane of every quadrant, kept by a
      // descriptor; each quadrant's report must set IRQ_STATUS bit 0 alone
      for (int q = 0; q < QUADRANTS; q++) begin
        int l;
        l = LANES * q + 3 - q;
        bucket_write(l, 57, 2000, 300, 2, stamp_now(), q % 2 ? 4'b0100 : 4'b0010);
        script_at(l, vif.cycle + 4, 57, 3, 100);
        drain();
        bucket_read(l, 57);
        qacc_read(l, 3, 0, word);
        irq_check_and_clear();
      end
      err_clear();

      // two flows with bad caps: the first error stays in the register
      bucket_write(1, 60, 4000, 250, 10, stamp_now(), 4'b0010);
      bucket_write(1, 61, 4000, 250, 10, stamp_now(), 4'b0100);
      e0 = vif.cycle + 4;
      script_at(1, e0, 61, 3, 10);
      script_at(1, e0 + 5, 60, 3, 10);
      drain();
      qacc_read(1, 3, 0, word);
      irq_check_and_clear();
      err_clear();

      // lane table of lane 7: the next table write gets bad parity
      wr(REG_QACC_ADDR, qacc_address(7, 4, 0, 0));
      wr(REG_QACC_WDATA_LO, 1);
      begin
        axi_req r;
        qacc_command(1, r);
      end
      bucket_fill('1, 5, 262128, 16383, 4095);
      set_weight(33, 20000, 77);
      for (int l = 4; l < 8; l++) begin
        src[l].random_on = 1;
        src[l].valid_pct = 25;
        src[l].flows = {5};
        src[l].flow_pct = 100;
        src[l].ports = {33};
        src[l].port_pct = 100;
        src[l].len_lo = 10;
        src[l].len_hi = 200;
      end
      wait_cycles(300);
      qacc_read(7, 1, 33, word);
      traffic_stop();
      drain();
      settle();
      irq_check_and_clear();
      err_clear();

      // broadcast word to quadrant 2: the access is discarded with SLVERR
      wr(REG_ERR_INJECT, 32'h0000_0201);
      rd_check(REG_ERR_INJECT);
      qacc_read(9, 1, 5, word);
      qacc_read(9, 1, 5, word);
      rd_check(REG_ERR_INJECT);
      settle();
      irq_check_and_clear();
      err_clear();

      // broadcast word of a port update to quadrant 1
      for (int l = 0; l < N; l++) begin
        src[l].random_on = 1;
        src[l].valid_pct = 20;
        src[l].flows = {5};
        src[l].flow_pct = 100;
        src[l].ports = {40};
        src[l].port_pct = 100;
        src[l].len_lo = 100;
        src[l].len_hi = 300;
      end
      wr(REG_ERR_INJECT, 32'h0000_0101);
      set_weight(40, 9000, 500);
      model.broadcast_fault_on_update();
      wait_cycles(200);
      settle();
      traffic_stop();
      drain();
      irq_check_and_clear();
      err_clear();

      // shadow copy: the pass fails and the base rates stay
      wr(REG_ERR_INJECT, 2);
      set_capv(3, {4{32'h5555_5555}});
      rd_check(REG_ERR_INJECT);
      wr(REG_COMMAND, 1);
      settle();
      check_port_rates();
      irq_check_and_clear();
      err_clear();
      set_capv(3, {4{32'h5555_5555}});
      wr(REG_COMMAND, 1);
      settle();
      check_port_rates();
      irq_check_and_clear();

      // active copy: a commit writes a bad word, the recompute fails
      wr(REG_ERR_INJECT, 4);
      wr(REG_COMMAND, 1);
      settle();
      rd_check(REG_ERR_INJECT);
      irq_check_and_clear();
      wr(REG_GROUP_RATE + 4, 30000);
      wr(REG_COMMAND, 2);
      settle();
      check_port_rates();
      irq_check_and_clear();
      err_clear();
      wr(REG_COMMAND, 1);
      settle();
      wr(REG_COMMAND, 2);
      settle();
      check_port_rates();
      irq_check_and_clear();

      // active copy hit while a pass runs
      wr(REG_COMMAND, 1);
      wr(REG_ERR_INJECT, 4);
      settle();
      rd_check(REG_ERR_INJECT);
      wr(REG_GROUP_RATE + 4, 40000);
      wr(REG_COMMAND, 2);
      settle();
      check_port_rates();
      irq_check_and_clear();
      err_clear();
      wr(REG_COMMAND, 1);
      settle();
      check_port_rates();
      irq_check_and_clear();

      // group rate memory
      wr(REG_ERR_INJECT, 8);
      wr(REG_GROUP_RATE + 4, 20000);
      rd_check(REG_ERR_INJECT);
      wr(REG_COMMAND, 1);
      settle();
      check_port_rates();
      irq_check_and_clear();
      err_clear();
      wr(REG_GROUP_RATE + 4, 20000);
      wr(REG_COMMAND, 1);
      settle();
      check_port_rates();
      irq_check_and_clear();
    endtask

    // resets
    task start_traffic(int pct);
      for (int l = 0; l < N; l++) begin
        src[l].random_on = 1;
        src[l].valid_pct = pct;
        src[l].flows = {0, 1, 2, 3};
        src[l].flow_pct = 90;
        src[l].ports = {};
        src[l].len_lo = 0;
        src[l].len_hi = 2000;
        src[l].jumbo_pct = 2;
      end
    endtask

    task reset_setup();
      set_capv(0, '1);
      wr(REG_GROUP_RATE + 0, 65535);
      for (int p = 0; p < 8; p++) set_weight(p, $urandom_range(4096, 256), $urandom_range(4095));
      wr(REG_COMMAND, 1);
      settle();
      for (int f = 0; f < 2; f++) bucket_fill('1, f, 131072, 12000, 512 << f);
    endtask

    task after_core_reset();
      bit [63:0] word;
      wait_ready();
      wait_core_ok();
      wr(REG_PORT_WEIGHT + 8, 32'h0ABC_DEF1);
      rd_check(REG_PORT_WEIGHT + 8);
      rd_check(REG_PORT_WEIGHT + 4);
      rd_check(REG_PORT_RATE + 4);
      rd_check(REG_GROUP_RATE + 4);
      rd_check(REG_CAPV_ACTIVE + 16);
      bucket_read($urandom_range(N - 1), $urandom_range(3));
      qacc_read($urandom_range(N - 1), 1, $urandom_range(63), word);
    endtask

    task test_reset_core();
      for (int round = 0; round < 2; round++) begin
        int length;
        reset_setup();
        start_traffic(80);
        wait_cycles($urandom_range(400, 150));
        length = round == 0 ? 32 : 32 + $urandom_range(120);
        fork
          core_reset(length);
          begin
            wait_cycles(12);
            wr(REG_SCRATCH, $urandom);
            rd_check(REG_SCRATCH);
            rd_check(REG_ENGINE_STATUS);
            wr(REG_PORT_WEIGHT + 4, 32'h5);
            rd_check(REG_CORE_STATUS);
            wr(REG_IRQ_ENABLE, 32'h20);
            rd_check(REG_IRQ_ENABLE);
          end
        join
        // the first AXI cycle after the release
        rd_check(REG_SCRATCH);
        rd_check(REG_PORT_WEIGHT + 4);
        rd_check(REG_CORE_STATUS);
        after_core_reset();
      end
      reset_setup();
      start_traffic(100);
      wait_cycles(300);
      core_reset(32);
      wait_cycles(150);
      core_reset(32);
      after_core_reset();
      wait_cycles(300);
    endtask

    task test_reset_axi();
      axi_req first;
      reset_setup();
      start_traffic(90);
      for (int round = 0; round < 3; round++) begin
        wr(REG_SCRATCH, $urandom);
        wr(REG_TICK_DIV, 77);
        wr(REG_IRQ_ENABLE, 32'h40);
        fork
          bucket_write($urandom_range(N - 1), $urandom_range(3), 100000, 12000, 100, stamp_now());
          begin
            wait_cycles($urandom_range(60));
            vif.axi_rst_req = 1;
            repeat (round == 0 ? 16 : 16 + $urandom_range(24)) @(posedge vif.axi_aclk);
            // queued first, so it starts in the first cycle after the release
            first = new(0, REG_SCRATCH, 0);
            axi_queue.push_front(first);
            vif.axi_rst_req = 0;
          end
        join
        while (!first.done) wait_cycles(1);
        rd_check(REG_TICK_DIV);
        rd_check(REG_IRQ_ENABLE);
        rd_check(REG_IRQ_STATUS);
        wr(REG_QACC_WDATA_LO, $urandom);
        rd_check(REG_QACC_WDATA_LO);
        bucket_read($urandom_range(N - 1), $urandom_range(3));
        wait_cycles($urandom_range(300, 100));
      end

      // a write response, then a read response, held by the master with its
      // ready low when a reset starts; the AXI engine checks the outputs
      // from the second edge of the reset
      for (int write = 1; write >= 0; write--) begin
        axi_req held;
        held = new(write, REG_SCRATCH, write ? $urandom : 0);
        hold_bready = write;
        hold_rready = !write;
        axi_queue.push_back(held);
        while (!(write ? vif.bvalid : vif.rvalid)) @(posedge vif.axi_aclk);
        repeat (2) @(posedge vif.axi_aclk);
        if (held.done) fail($sformatf("SCRATCH %s completed with its ready held low", write ? "write" : "read"));
        vif.axi_rst_req = 1;
        @(negedge vif.axi_aclk);
        #(axi_sample_ns);
        if (!(write ? vif.bvalid : vif.rvalid)) fail($sformatf("no SCRATCH %s response waiting at the first edge of the AXI reset", write ? "write" : "read"));
        repeat (16) @(posedge vif.axi_aclk);
        vif.axi_rst_req = 0;
        hold_bready = 0;
        hold_rready = 0;
        if (!held.aborted) fail($sformatf("held SCRATCH %s was not cut by the AXI reset", write ? "write" : "read"));
        rd_check(REG_SCRATCH);
      end

      // both resets together, released in either order
      for (int order = 0; order < 2; order++) begin
        fork
          core_reset(order == 0 ? 32 : 80);
          begin
            vif.axi_rst_req = 1;
            repeat (order == 0 ? 40 : 16) @(posedge vif.axi_aclk);
            first = new(0, REG_ENGINE_STATUS, 0);
            axi_queue.push_front(first);
            first = new(0, REG_SCRATCH, 0);
            axi_queue.push_front(first);
            vif.axi_rst_req = 0;
          end
        join
        while (!first.done) wait_cycles(1);
        wait_cycles(40);
        after_core_reset();
        reset_setup();
        start_traffic(90);
        wait_cycles(400);
      end
    endtask

    // a reset asserted in each cycle of a transfer between the clocks
    task test_reset_transfer();
      axi_req r;
      longint span;
      bucket_write(3, 7, 1000, 100, 1, stamp_now());
      span = 0;
      r = new(1, REG_QACC_CMD, 2);
      axi_do(r);
      span = r.t_resp - r.t_issue;
      $display("quadrant write takes %0d cycles from request to response", span);
      start_traffic(50);

      // core reset, once in every AXI cycle of the access, on either clk edge
      // of that cycle in turn
      for (int i = 0; 2 * i <= span + 2; i++) begin
        wr(REG_QACC_ADDR, qacc_address(3, 0, 7, 0));
        r = new(1, REG_QACC_CMD, 2);
        fork
          axi_do(r);
          begin
            while (!r.started) @(posedge vif.clk);
            wait_cycles(2 * i + i % 2);
            core_reset(32);
          end
        join
        wait_ready();
        wait_core_ok();
      end

      // AXI reset, once for every AXI cycle of the access
      for (int j = 0; j <= span / 2 + 2; j++) begin
        wr(REG_QACC_ADDR, qacc_address(3, 0, 7, 0));
        wr(REG_QACC_WDATA_LO, {14'd100, 18'(1000 + j)});
        r = new(1, REG_QACC_CMD, 2);
        fork
          axi_do(r);
          begin
            while (!r.started) @(posedge vif.clk);
            repeat (j) @(posedge vif.axi_aclk);
            axi_reset(16);
          end
        join
        wait_cycles(40);
        bucket_read(3, 7);
      end

      // a core-domain read cut by each kind of reset
      for (int j = 0; j < 6; j++) begin
        r = new(0, REG_PORT_RATE + 12, 0);
        fork
          axi_do(r);
          begin
            while (!r.started) @(posedge vif.clk);
            wait_cycles(j);
            if (j % 2) axi_reset(16);
            else begin
              fork
                core_reset(32);
                axi_reset(16);
              join
            end
          end
        join
        wait_ready();
        wait_core_ok();
      end
    endtask


    // sublink loss: IRQ_STATUS bit 7 beside bit 6

    // edge after which irq was first sampled at a level, at the AXI sample point
    task irq_wait(bit level, int limit, output longint at);
      int count;
      at = -1;
      count = 0;
      while (at < 0 && count < limit) begin
        @(negedge vif.axi_aclk);
        #(axi_sample_ns);
        if (vif.irq === level) at = vif.cycle;
        count++;
      end
    endtask

    // a change at the same point after an AXI edge, so latencies compare
    task link_after_edge(int sublink, bit value, output longint changed);
      @(negedge vif.axi_aclk);
      #(period_ns * 0.2);
      changed = vif.cycle;
      vif.link_up[sublink] = value;
      model.link_change(sublink, value, vif.cycle, 1);
    endtask

    task links_together(int first, bit first_value, int second, bit second_value);
      #($urandom_range(period_ns * 1000 - 1) / 1000.0);
      vif.link_up[first] = first_value;
      vif.link_up[second] = second_value;
      model.link_change(first, first_value, vif.cycle, 1);
      model.link_change(second, second_value, vif.cycle, 1);
    endtask

    task irq_settle();
      wait_cycles(IRQ_CROSSING_CYCLES + 8);
    endtask

    task test_sublink_loss();
      bit [31:0] enables[4] = '{32'h80, 32'h40, 32'hC0, 32'h0};
      longint rise[2];
      longint delay;
      axi_req r;

      rd_check(REG_ID);
      wr(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      rd_check(REG_IRQ_ENABLE);
      wr(REG_IRQ_ENABLE, 0);
      wr(REG_IRQ_STATUS, 32'hFF);
      rd_check(REG_IRQ_STATUS);

      // a loss sets bits 6 and 7, a recovery bit 6 alone, under each enable
      foreach (enables[i]) begin
        longint changed;
        longint seen;
        wr(REG_IRQ_ENABLE, enables[i]);
        fork
          link_after_edge(160 + i, 0, changed);
          if (enables[i] != 0) irq_wait(1, IRQ_CROSSING_CYCLES, seen);
        join
        if (i < 2) rise[i] = seen < 0 ? -1 : seen - changed;
        irq_settle();
        rd_check(REG_IRQ_STATUS);
        wr(REG_IRQ_STATUS, 32'hC0);
        rd_check(REG_IRQ_STATUS);
        link_after_edge(160 + i, 1, changed);
        irq_settle();
        rd_check(REG_IRQ_STATUS);
        wr(REG_IRQ_STATUS, 32'h40);
      end
      $display("sublink loss: irq rose %0d cycles after the change with bit 7 enabled, %0d with bit 6", rise[0], rise[1]);
      if (rise[0] < 0 || rise[0] != rise[1]) fail($sformatf("a loss raised irq after %0d cycles through bit 7 and %0d through bit 6", rise[0], rise[1]));
      rd_check(REG_LINK_STATUS + 20);

      // a loss and a recovery in one cycle, on one port (its live count
      // stays 3) and on two ports
      wr(REG_IRQ_ENABLE, 32'h80);
      link_set(169, 0);
      irq_settle();
      wr(REG_IRQ_STATUS, 32'hC0);
      links_together(168, 0, 169, 1);
      irq_settle();
      rd_check(REG_IRQ_STATUS);
      rd_check(REG_PORT_RATE + 4 * 42);
      wr(REG_IRQ_STATUS, 32'hC0);
      links_together(172, 0, 168, 1);
      irq_settle();
      rd_check(REG_IRQ_STATUS);
      rd_check(REG_LINK_STATUS + 20);
      rd_check(REG_PORT_RATE + 4 * 43);
      wr(REG_IRQ_STATUS, 32'hC0);

      // edges from IRQ_STATUS to irq, from a write of one to an enabled bit
      wr(REG_IRQ_ENABLE, 32'h40);
      link_set(172, 1);
      irq_settle();
      r = new(1, REG_IRQ_STATUS, 32'h40);
      fork
        axi_do(r);
        begin
          longint fall;
          irq_wait(0, IRQ_CROSSING_CYCLES, fall);
          delay = fall - r.t_taken;
        end
      join
      $display("sublink loss: irq follows IRQ_STATUS after %0d cycles", delay);

      // A loss against a write of one to bit 7, and then to bit 6. The other
      // bit, enabled alone, shows on irq the edge at which the loss arrived.
      for (int kind = 0; kind < 2; kind++) begin
        int cleared;
        int witness;
        int met[3];
        cleared = kind == 0 ? IRQ_LOSS : IRQ_LINK;
        witness = kind == 0 ? IRQ_LINK : IRQ_LOSS;
        met = '{0, 0, 0};
        wr(REG_IRQ_ENABLE, 1 << witness);
        for (int gap = -2; gap < 8; gap++) begin
          longint changed;
          longint seen;
          longint landed;
          link_set(176, 1);
          irq_settle();
          wr(REG_IRQ_STATUS, 1 << witness);
          r = new(1, REG_IRQ_STATUS, 1 << cleared);
          @(negedge vif.axi_aclk);
          fork
            irq_wait(1, IRQ_CROSSING_CYCLES, seen);
            begin
              if (gap < 0) wait_cycles(-gap);
              link_after_edge(176, 0, changed);
            end
            begin
              if (gap > 0) wait_cycles(gap);
              axi_do(r);
            end
          join
          if (seen < 0) begin
            fail($sformatf("a loss never raised irq through IRQ_STATUS bit %0d", witness));
            continue;
          end
          landed = seen - delay;
          model.irq_order(cleared, landed, r.t_taken);
          met[landed < r.t_taken ? 0 : landed == r.t_taken ? 1 : 2]++;
          irq_settle();
          rd_check(REG_IRQ_STATUS);
        end
        $display("sublink loss against a write of one to bit %0d: %0d before its edge, %0d at it, %0d after",
                 cleared, met[0], met[1], met[2]);
        if (met[0] == 0 || met[1] == 0 || met[2] == 0) fail($sformatf("the losses missed an order against the write to bit %0d", cleared));
      end

      // an AXI reset clears both bits, and a loss during it sets neither
      wr(REG_IRQ_ENABLE, 32'hC0);
      link_set(180, 0);
      irq_settle();
      rd_check(REG_IRQ_STATUS);
      fork
        axi_reset(60);
        begin
          wait_cycles(20);
          link_set(181, 0);
          wait_cycles(40);
          link_set(180, 1);
        end
      join
      rd_check(REG_IRQ_STATUS);
      rd_check(REG_IRQ_ENABLE);
      wr(REG_IRQ_ENABLE, 32'hC0);
      irq_settle();
      rd_check(REG_IRQ_STATUS);
      rd_check(REG_LINK_STATUS + 20);

      // a loss and a recovery during a core reset set neither bit, and
      // events go on after it
      fork
        core_reset(80);
        begin
          wait_cycles(24);
          link_set(184, 0);
          wait_cycles(20);
          link_set(181, 1);
        end
      join
      wait_ready();
      wait_core_ok();
      irq_settle();
      rd_check(REG_IRQ_STATUS);
      rd_check(REG_LINK_STATUS + 20);
      rd_check(REG_PORT_RATE + 4 * 46);
      link_set(185, 0);
      irq_settle();
      rd_check(REG_IRQ_STATUS);
      rd_check(REG_ID);
    endtask

    task run();
      boot();
      case (test)
        "workload": test_workload();
        "bypass": test_bypass();
        "refill": test_refill();
        "epoch": test_epoch();
        "throttle": test_throttle();
        "sublink": test_sublink();
        "config": test_config();
        "parity": test_parity();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_transfer": test_reset_transfer();
        "sublink_loss": test_sublink_loss();
        default: fail($sformatf("unknown test %s", test));
      endcase
      traffic_stop();
      wait_cycles(LATENCY + 4);
      finish_run();
    endtask

  endclass

endpackage
