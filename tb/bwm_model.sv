package bwm_model_pkg;

  import bwm_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint PENDING = NEVER - 1;
  localparam longint COUNT_MAX = (longint'(262144) << 8) - 1;
  localparam longint COUNT_MIN = -(longint'(262144) << 8);
  localparam int BROADCAST_TO_USE = 12;
  localparam int LINK_UPDATE_BOUND = 600;
  localparam int RESET_TO_READY = 140;
  localparam int TOP_INIT_CYCLES = 256;
  localparam int TABLE_REPAIR_CYCLES = 100;
  localparam int ERR_RAIL_CYCLES = 16;

  // bounds this testbench chooses where the specification gives none
  localparam int IRQ_CROSSING_CYCLES = 64;
  localparam int WEIGHT_SEND_CYCLES = 400;
  localparam int PASS_HOLD_CYCLES = 250;
  localparam int RESET_EDGE_CYCLES = 16;

  localparam bit [31:0] ID_VALUE = 32'h4C420101;

  // register map
  localparam bit [19:0] REG_ID = 20'h00000;
  localparam bit [19:0] REG_SCRATCH = 20'h00004;
  localparam bit [19:0] REG_IRQ_STATUS = 20'h00008;
  localparam bit [19:0] REG_IRQ_ENABLE = 20'h0000C;
  localparam bit [19:0] REG_TICK_DIV = 20'h00010;
  localparam bit [19:0] REG_CORE_STATUS = 20'h00014;
  localparam bit [19:0] REG_COMMAND = 20'h00100;
  localparam bit [19:0] REG_ENGINE_STATUS = 20'h00104;
  localparam bit [19:0] REG_ERR_INJECT = 20'h00108;
  localparam bit [19:0] REG_ERR_CLEAR = 20'h0010C;
  localparam bit [19:0] REG_TIME = 20'h00110;
  localparam bit [19:0] REG_LINK_STATUS = 20'h00200;
  localparam bit [19:0] REG_QACC_ADDR = 20'h00300;
  localparam bit [19:0] REG_QACC_WDATA_LO = 20'h00304;
  localparam bit [19:0] REG_QACC_WDATA_HI = 20'h00308;
  localparam bit [19:0] REG_QACC_CMD = 20'h0030C;
  localparam bit [19:0] REG_QACC_RDATA_LO = 20'h00310;
  localparam bit [19:0] REG_QACC_RDATA_HI = 20'h00314;
  localparam bit [19:0] REG_CAPV_STAGE = 20'h00320;
  localparam bit [19:0] REG_PORT_WEIGHT = 20'h01000;
  localparam bit [19:0] REG_PORT_RATE = 20'h01100;
  localparam bit [19:0] REG_GROUP_RATE = 20'h02000;
  localparam bit [19:0] REG_CAPV_SHADOW_WRITE = 20'h04000;
  localparam bit [19:0] REG_CAPV_SHADOW = 20'h08000;
  localparam bit [19:0] REG_CAPV_ACTIVE = 20'h0C000;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  localparam int IRQ_BUCKET = 0;
  localparam int IRQ_TABLE = 1;
  localparam int IRQ_BROADCAST = 2;
  localparam int IRQ_CAPV = 3;
  localparam int IRQ_GROUP = 4;
  localparam int IRQ_PASS = 5;
  localparam int IRQ_LINK = 6;
  localparam int IRQ_LOSS = 7;

  typedef enum int {
    R_UNMAPPED, R_ID, R_SCRATCH, R_IRQ_STATUS, R_IRQ_ENABLE, R_TICK_DIV, R_CORE_STATUS,
    R_COMMAND, R_ENGINE_STATUS, R_ERR_INJECT, R_ERR_CLEAR, R_TIME, R_LINK_STATUS,
    R_QACC_ADDR, R_QACC_WDATA_LO, R_QACC_WDATA_HI, R_QACC_CMD, R_QACC_RDATA_LO, R_QACC_RDATA_HI,
    R_CAPV_STAGE, R_PORT_WEIGHT, R_PORT_RATE, R_GROUP_RATE, R_CAPV_SHADOW_WRITE,
    R_CAPV_SHADOW, R_CAPV_ACTIVE
  } reg_kind_t;

  typedef struct {
    int value;
    longint from;
    longint expiry;
  } version_t;

  typedef struct {
    bit [63:0] entry;
    bit bad;
  } table_cand_t;

  typedef struct {
    int index;
    longint expiry;
    bit must;
  } irq_entry_t;

  typedef struct {
    longint t;
    bit loss;
  } held_change_t;

  typedef struct {
    bit software;
    longint k;
    bit [95:0] desc;
    bit optional;
  } lane_op_t;

  function automatic int popcount4(bit [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  function automatic longint min2(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic bit [63:0] table_entry(int live, int base, int weights);
    bit [63:0] entry;
    longint weight;
    longint recip;
    longint scaled;
    entry = '0;
    weight = weights & 'hfff;
    recip = (weights >> 12) & 'hffff;
    entry[11:0] = 12'((weight * live) / 4);
    if (live == 0) scaled = 0;
    else scaled = min2(65535, (recip * 4) / live);
    entry[27:12] = 16'(scaled);
    entry[43:28] = 16'((longint'(base) * live) / 4);
    entry[46:44] = 3'(live);
    entry[63] = ^entry[62:0];
    return entry;
  endfunction

  function automatic bit [63:0] bucket_word(int balance, int cap, int rate, int stamp, bit [3:0] flips);
    bit [63:0] word;
    word = '0;
    word[17:0] = 18'(balance);
    word[31:18] = 14'(cap);
    word[43:32] = 12'(rate);
    word[59:44] = 16'(stamp);
    word[60] = ^word[17:0] ^ flips[0];
    word[61] = ^word[31:18] ^ flips[1];
    word[62] = ^word[43:32] ^ flips[2];
    word[63] = ^word[59:44] ^ flips[3];
    return word;
  endfunction

  class bwm_versions;
    version_t list[$];

    function void reset(int value, longint now);
      list.delete();
      list.push_back('{value: value, from: now, expiry: NEVER});
    endfunction

    function int final_value();
      return list[list.size() - 1].value;
    endfunction

    // the newest value is the final one; every older value that is still
    // live, the one that was final included, may be used until the deadline
    function void change(int value, longint now, longint deadline);
      foreach (list[i]) begin
        if (list[i].expiry == NEVER) list[i].expiry = deadline;
        else if (list[i].expiry >= now) list[i].expiry = max2(list[i].expiry, deadline);
      end
      list.push_back('{value: value, from: now, expiry: NEVER});
    endfunction

    function void resolve(longint deadline);
      foreach (list[i]) if (list[i].expiry == PENDING) list[i].expiry = deadline;
    endfunction

    function void close(longint deadline);
      foreach (list[i]) if (list[i].expiry != NEVER && list[i].expiry > deadline) list[i].expiry = deadline;
    endfunction

    function void prune(longint now);
      version_t kept[$];
      foreach (list[i]) if (list[i].expiry >= now - 64) kept.push_back(list[i]);
      list = kept;
    endfunction

    function bit live_between(int i, longint t0, longint t1);
      return list[i].from <= t1 && list[i].expiry >= t0;
    endfunction

    function longint next_change();
      longint next;
      next = NEVER;
      foreach (list[i]) if (list[i].expiry != NEVER) next = min2(next, list[i].expiry + 1);
      return next;
    endfunction

    function bit settled();
      return list.size() == 1;
    endfunction
  endclass

  class bwm_bucket_lane;
    int bal_lo[FLOWS];
    int bal_hi[FLOWS];
    int cap[FLOWS];
    int rate[FLOWS];
    int stamp[FLOWS];
    longint written[FLOWS];
    bit [3:0] flips[FLOWS];
    bit error_valid;
    int error_flow;

    function void init();
      for (int f = 0; f < FLOWS; f++) begin
        bal_lo[f] = 0;
        bal_hi[f] = 0;
        cap[f] = 0;
        rate[f] = 0;
        stamp[f] = 0;
        written[f] = 0;
        flips[f] = 0;
      end
      error_valid = 0;
      error_flow = 0;
    endfunction

    function void write(int flow, bit [63:0] data, bit [3:0] mask, longint now);
      bal_lo[flow] = int'(data[17:0]);
      bal_hi[flow] = int'(data[17:0]);
      cap[flow] = int'(data[31:18]);
      rate[flow] = int'(data[43:32]);
      stamp[flow] = int'(data[59:44]);
      written[flow] = now;
      flips[flow] = mask;
    endfunction
  endclass

  class bwm_qacc;
    bit write;
    int quadrant;
    int lane;
    int index;
    int target;
    bit [3:0] mask;
    bit [63:0] data;
    longint t_issue;
    longint t_resp;
    bit responded;
    bit aborted;
    bit slot_seen;
    longint slot_k;
    bit processed;
    bit expect_slverr;
    bit [63:0] word;
    int bal_lo;
    int bal_hi;
    int cap;
    int rate;
    int stamp;
    bit [3:0] flips;
  endclass

  class bwm_model;

    // run state
    int mismatches;
    string first_mismatch;
    int max_reports;
    longint now;
    int state;
    bit booting;
    longint assert_edge;
    longint fall_edge;
    longint release_edge;
    longint k0;
    int tick_div;
    longint optional_from;
    longint missing_k[$];
    longint core_ok_from;
    longint core_busy_to;
    int max_latency;
    longint verdicts[TOP_LANES];
    longint ops_accepted;

    // lanes and quadrants
    lane_op_t fifo[TOP_LANES][$];
    bit lane_unsure[TOP_LANES];
    bwm_bucket_lane lanes[TOP_LANES];
    longint cnt_lo[QUADRANTS][PORTS][8];
    longint cnt_hi[QUADRANTS][PORTS][8];
    longint cnt_rlo[QUADRANTS][PORTS][8];
    longint cnt_rhi[QUADRANTS][PORTS][8];
    longint cnt_debit[QUADRANTS][PORTS][8];
    longint cnt_t[QUADRANTS][PORTS];
    longint cnt_done;
    longint debit_now[QUADRANTS][PORTS];
    bit watch_on;
    int watch_q;
    int watch_p;
    longint watch_lo;
    longint watch_hi;

    // port table at the top
    bwm_versions live[PORTS];
    bwm_versions weight[PORTS];
    bwm_versions base[PORTS];
    longint rate_lo[PORTS];
    longint rate_hi[PORTS];
    longint rate_valid_to[PORTS];
    table_cand_t cache_list[PORTS][$];
    longint cache_lo[PORTS];
    longint cache_hi[PORTS];
    int fault_state[TOP_LANES][PORTS];
    longint fault_until[TOP_LANES][PORTS];
    bit fault_armed[TOP_LANES];

    // link status
    bit [SUBLINKS-1:0] link_now;
    longint link_changed[SUBLINKS];
    held_change_t held_changes[$];
    bit axi_held;
    longint axi_held_from;
    longint axi_release_at;

    // top registers
    bit [31:0] scratch;
    bit [31:0] irq_enable;
    int tick_div_reg;
    bit [27:0] port_weight[PORTS];
    int group_rate[GROUPS];
    bit group_bad[GROUPS];
    bit [127:0] shadow[GROUPS];
    bit shadow_bad[GROUPS];
    bit [127:0] active[GROUPS];
    bit active_bad[GROUPS];
    bit active_unknown_bad;
    bit [31:0] stage[4];
    bit [1:0] inject_quadrant;
    bit [3:0] inject_bits;
    bit [3:0] inject_unsure;
    bit [31:0] qacc_addr;
    bit [31:0] wdata_lo;
    bit [31:0] wdata_hi;
    bwm_qacc qacc_queue[$];
    bwm_qacc last_read;
    bit rdata_unknown;
    bit unknown_addr[bit [19:0]];
    int base_now[PORTS];
    bit pass_open;
    longint pass_issue;
    longint pass_hold_to;

    // interrupt and error rail
    bit [7:0] irq_must;
    bit [7:0] irq_may;
    irq_entry_t irq_q[$];
    longint irq_quiet_to;
    bit err_possible;
    longint err_required;
    longint err_clear_to;
    longint err_last;

    function new();
      mismatches = 0;
      max_reports = 20;
      max_latency = 0;
      state = 0;
      booting = 1;
      now = 0;
      k0 = NEVER;
      tick_div = 16;
      optional_from = NEVER;
      core_ok_from = NEVER;
      core_busy_to = 0;
      ops_accepted = 0;
      for (int l = 0; l < TOP_LANES; l++) begin
        lanes[l] = new();
        lanes[l].init();
        verdicts[l] = 0;
        lane_unsure[l] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        live[p] = new();
        weight[p] = new();
        base[p] = new();
      end
      link_now = '0;
      for (int s = 0; s < SUBLINKS; s++) link_changed[s] = 0;
      axi_held = 0;
      axi_held_from = 0;
      axi_release_at = 0;
      release_edge = 0;
      scratch = 0;
      irq_enable = 0;
      tick_div_reg = 16;
      irq_must = 0;
      irq_may = 0;
      irq_quiet_to = 0;
      core_reset_state(0);
    endfunction

    function void mismatch(string text);
      mismatches++;
      if (mismatches == 1) first_mismatch = text;
      if (mismatches <= max_reports) $display("MISMATCH @%0d: %s", now, text);
    endfunction

    function longint time_of(longint k);
      return (k - k0) / tick_div;
    endfunction

    function bit core_running();
      return state == 3;
    endfunction

    // core-domain state after a core reset
    function void core_reset_state(longint at);
      for (int l = 0; l < TOP_LANES; l++) begin
        lanes[l].init();
        fifo[l].delete();
        lane_unsure[l] = 0;
        fault_armed[l] = 0;
        for (int p = 0; p < PORTS; p++) fault_state[l][p] = 0;
      end
      for (int q = 0; q < QUADRANTS; q++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int i = 0; i < 8; i++) begin
            cnt_lo[q][p][i] = 0;
            cnt_hi[q][p][i] = 0;
            cnt_rlo[q][p][i] = 0;
            cnt_rhi[q][p][i] = 0;
            cnt_debit[q][p][i] = 0;
          end
          cnt_t[q][p] = at;
          debit_now[q][p] = 0;
        end
      end
      cnt_done = at;
      for (int p = 0; p < PORTS; p++) begin
        live[p].reset(0, at);
        live[p].change(popcount4(link_now[4*p +: 4]), at, at + RESET_TO_READY + LINK_UPDATE_BOUND);
        weight[p].reset(0, at);
        base[p].reset(0, at);
        port_changed(p);
        port_weight[p] = 0;
        base_now[p] = 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        group_rate[g] = 0;
        group_bad[g] = 0;
        shadow[g] = 0;
        shadow_bad[g] = 0;
        active[g] = 0;
        active_bad[g] = 0;
      end
      active_unknown_bad = 0;
      for (int i = 0; i < 4; i++) stage[i] = 0;
      inject_quadrant = 0;
      inject_bits = 0;
      inject_unsure = 0;
      qacc_addr = 0;
      wdata_lo = 0;
      wdata_hi = 0;
      qacc_queue.delete();
      unknown_addr.delete();
      last_read = null;
      rdata_unknown = 0;
      pass_open = 0;
      pass_hold_to = 0;
      err_possible = 0;
      err_required = NEVER;
      err_clear_to = 0;
      err_last = 0;
      watch_on = 0;
    endfunction

    // interrupt sources: an entry stays expiry the latest time its event can
    // reach IRQ_STATUS, and sets the bit for certain if it must happen
    function void irq_event(int index, longint expiry, bit must);
      irq_entry_t entry;
      irq_may[index] = 1;
      entry.index = index;
      entry.expiry = expiry;
      entry.must = must;
      irq_q.push_back(entry);
    endfunction

    function void irq_resolve(int index, longint expiry);
      foreach (irq_q[i]) if (irq_q[i].index == index && irq_q[i].expiry == PENDING) irq_q[i].expiry = expiry;
    endfunction

    function void irq_promote();
      irq_entry_t kept[$];
      foreach (irq_q[i]) begin
        if (irq_q[i].expiry <= now) begin
          if (irq_q[i].must) irq_must[irq_q[i].index] = 1;
        end else kept.push_back(irq_q[i]);
      end
      irq_q = kept;
    endfunction

    function void irq_clear(bit [7:0] bits, longint t0);
      irq_entry_t kept[$];
      irq_must = irq_must & ~bits;
      irq_may = irq_may & ~bits;
      foreach (irq_q[i]) begin
        if (!bits[irq_q[i].index]) kept.push_back(irq_q[i]);
        else if (irq_q[i].expiry >= t0) begin
          irq_entry_t entry;
          entry = irq_q[i];
          entry.must = 0;
          irq_may[entry.index] = 1;
          kept.push_back(entry);
        end
      end
      irq_q = kept;
    endfunction

    // An event that reaches IRQ_STATUS at the edge that takes a write of one
    // to its bit, or later, leaves the bit set. The caller knows both edges
    // and that no other event of the bit is on its way.
    function void irq_order(int index, longint landed, longint written);
      irq_entry_t kept[$];
      foreach (irq_q[i]) if (irq_q[i].index != index) kept.push_back(irq_q[i]);
      irq_q = kept;
      irq_must[index] = landed >= written;
      irq_may[index] = landed >= written;
    endfunction

    // error rail: a failing check is certain to show from err_required on,
    // unless an ERR_CLEAR was on its way when the check failed
    function void err_event(longint required_from);
      err_possible = 1;
      err_last = max2(err_last, required_from == PENDING ? NEVER : now);
      if (err_clear_to == PENDING) return;
      if (required_from == PENDING) err_required = PENDING;
      else if (required_from > err_clear_to && err_required != PENDING) err_required = min2(err_required, required_from);
    endfunction

    function void err_resolve(longint required_from);
      if (err_required == PENDING) err_required = required_from;
      if (err_last == NEVER) err_last = now;
    endfunction

    // port table candidates
    function void recompute_rate(int p, longint t);
      longint blo, bhi, llo, lhi;
      blo = NEVER;
      bhi = -1;
      llo = NEVER;
      lhi = -1;
      foreach (base[p].list[i]) begin
        if (base[p].live_between(i, t, t)) begin
          blo = min2(blo, base[p].list[i].value);
          bhi = max2(bhi, base[p].list[i].value);
        end
      end
      foreach (live[p].list[i]) begin
        if (live[p].live_between(i, t, t)) begin
          llo = min2(llo, live[p].list[i].value);
          lhi = max2(lhi, live[p].list[i].value);
        end
      end
      rate_lo[p] = (blo * llo) / 4;
      rate_hi[p] = (bhi * lhi) / 4;
      rate_valid_to[p] = min2(base[p].next_change(), live[p].next_change()) - 1;
      foreach (base[p].list[i]) if (base[p].list[i].from > t) rate_valid_to[p] = min2(rate_valid_to[p], base[p].list[i].from - 1);
      foreach (live[p].list[i]) if (live[p].list[i].from > t) rate_valid_to[p] = min2(rate_valid_to[p], live[p].list[i].from - 1);
    endfunction

    function void port_changed(int p);
      rate_valid_to[p] = -1;
      cache_hi[p] = -NEVER;
    endfunction

    // window of edges over which a version list gives the same members at t
    function void list_window(bwm_versions v, longint t, inout longint lo, inout longint hi);
      foreach (v.list[i]) begin
        if (v.list[i].from <= t && v.list[i].expiry >= t) begin
          lo = max2(lo, v.list[i].from);
          hi = min2(hi, v.list[i].expiry);
        end else if (v.list[i].from > t) hi = min2(hi, v.list[i].from - 1);
        else lo = max2(lo, v.list[i].expiry + 1);
      end
    endfunction

    function void candidates(int lane, int p, longint t0, longint t1, output table_cand_t cands[$]);
      bit [63:0] final_entry;
      int fstate;
      bit cacheable;
      cands.delete();
      fstate = fault_state[lane][p];
      if (fstate == 2 && t0 > fault_until[lane][p]) begin
        fault_state[lane][p] = 0;
        fstate = 0;
      end
      cacheable = fstate == 0 && t0 == t1;
      if (cacheable && t0 >= cache_lo[p] && t0 <= cache_hi[p]) begin
        cands = cache_list[p];
        return;
      end
      final_entry = table_entry(live[p].final_value(), base[p].final_value(), weight[p].final_value());
      foreach (live[p].list[a]) begin
        if (!live[p].live_between(a, t0, t1)) continue;
        foreach (weight[p].list[b]) begin
          if (!weight[p].live_between(b, t0, t1)) continue;
          foreach (base[p].list[c]) begin
            table_cand_t cand;
            bit seen;
            if (!base[p].live_between(c, t0, t1)) continue;
            cand.entry = table_entry(live[p].list[a].value, base[p].list[c].value, weight[p].list[b].value);
            cand.bad = 0;
            if (fstate == 1 && cand.entry == final_entry) cand.bad = 1;
            seen = 0;
            foreach (cands[i]) if (cands[i].entry == cand.entry && cands[i].bad == cand.bad) seen = 1;
            if (!seen) cands.push_back(cand);
            if (fstate == 2 && cand.entry == final_entry) begin
              cand.bad = 1;
              seen = 0;
              foreach (cands[i]) if (cands[i].entry == cand.entry && cands[i].bad == cand.bad) seen = 1;
              if (!seen) cands.push_back(cand);
            end
          end
        end
      end
      if (cacheable) begin
        longint lo, hi;
        lo = -NEVER;
        hi = NEVER;
        list_window(live[p], t0, lo, hi);
        list_window(weight[p], t0, lo, hi);
        list_window(base[p], t0, lo, hi);
        cache_lo[p] = lo;
        cache_hi[p] = hi;
        cache_list[p] = cands;
      end
    endfunction

    // throttle counters, kept as a range where a broadcast's arrival is uncertain
    function void counter_at(int q, int p, longint t, output longint lo, output longint hi);
      longint last;
      last = cnt_t[q][p];
      if (t >= last) begin
        lo = cnt_lo[q][p][last & 7];
        hi = cnt_hi[q][p][last & 7];
      end else begin
        if (last - t >= 8) $fatal(1, "throttle history too short");
        lo = cnt_lo[q][p][t & 7];
        hi = cnt_hi[q][p][t & 7];
      end
    endfunction

    function longint saturate(longint value);
      if (value > COUNT_MAX) return COUNT_MAX;
      if (value < COUNT_MIN) return COUNT_MIN;
      return value;
    endfunction

    function void counter_fill(int q, int p, longint t);
      longint last, lo, hi;
      last = cnt_t[q][p];
      lo = cnt_lo[q][p][last & 7];
      hi = cnt_hi[q][p][last & 7];
      if (t - last > 8) last = t - 8;
      for (longint s = last + 1; s <= t; s++) begin
        cnt_lo[q][p][s & 7] = lo;
        cnt_hi[q][p][s & 7] = hi;
        cnt_rlo[q][p][s & 7] = 0;
        cnt_rhi[q][p][s & 7] = 0;
        cnt_debit[q][p][s & 7] = 0;
      end
      cnt_t[q][p] = t;
    endfunction

    function void counter_step(int q, int p, longint t, longint rlo, longint rhi, longint debit);
      longint lo, hi;
      lo = cnt_lo[q][p][cnt_t[q][p] & 7];
      hi = cnt_hi[q][p][cnt_t[q][p] & 7];
      if (debit == 0 && ((rlo == 0 && rhi == 0) || (lo == COUNT_MAX && hi == COUNT_MAX && rlo >= 0))) return;
      counter_fill(q, p, t - 1);
      cnt_lo[q][p][t & 7] = saturate(lo + rlo - debit);
      cnt_hi[q][p][t & 7] = saturate(hi + rhi - debit);
      cnt_rlo[q][p][t & 7] = rlo;
      cnt_rhi[q][p][t & 7] = rhi;
      cnt_debit[q][p][t & 7] = debit;
      cnt_t[q][p] = t;
    endfunction

    // narrow the range at edge t0 with what a verdict showed of the flag
    function void counter_narrow(int q, int p, longint t0, bit negative);
      longint lo, hi;
      if (t0 >= cnt_t[q][p]) counter_fill(q, p, t0);
      lo = cnt_lo[q][p][t0 & 7];
      hi = cnt_hi[q][p][t0 & 7];
      if (negative) hi = min2(hi, -1);
      else lo = max2(lo, 0);
      if (lo > hi) return;
      cnt_lo[q][p][t0 & 7] = lo;
      cnt_hi[q][p][t0 & 7] = hi;
      for (longint s = t0 + 1; s <= cnt_t[q][p]; s++) begin
        cnt_lo[q][p][s & 7] = saturate(cnt_lo[q][p][(s - 1) & 7] + cnt_rlo[q][p][s & 7] - cnt_debit[q][p][s & 7]);
        cnt_hi[q][p][s & 7] = saturate(cnt_hi[q][p][(s - 1) & 7] + cnt_rhi[q][p][s & 7] - cnt_debit[q][p][s & 7]);
      end
    endfunction

    function void counters_advance(longint t);
      for (int p = 0; p < PORTS; p++) begin
        if (t > rate_valid_to[p]) recompute_rate(p, t);
        for (int q = 0; q < QUADRANTS; q++) begin
          counter_step(q, p, t, rate_lo[p], rate_hi[p], debit_now[q][p]);
          debit_now[q][p] = 0;
        end
      end
      cnt_done = t;
      if (watch_on) begin
        longint lo, hi;
        counter_at(watch_q, watch_p, t, lo, hi);
        watch_lo = min2(watch_lo, lo);
        watch_hi = max2(watch_hi, hi);
      end
    endfunction

    // descriptor verdict against the model
    function void verdict(int lane, lane_op_t op, bit admit, bit [1:0] cause, bit [3:0] priority_seen);
      int q, flow, p, n;
      longint t, elapsed, flo, fhi, refill, cap16, llo, lhi, need;
      bit can_pos, can_neg, bucket_bad, capr_bad, matched, needs_neg, needs_pos, table_bad_used;
      int new_lo, new_hi;
      table_cand_t cands[$];
      string options;
      bit [3:0] options_bits;
      int option_prio;
      bwm_bucket_lane b;

      q = lane / LANES;
      flow = int'(op.desc[7:0]);
      p = int'(op.desc[13:8]);
      n = int'(op.desc[27:14]);
      t = time_of(op.k);
      b = lanes[lane];
      need = 4 * longint'(n);

      if ((t >> 14) - (b.written[flow] >> 14) >= 3) elapsed = 65535;
      else elapsed = (t - b.stamp[flow]) & 'hffff;
      bucket_bad = |b.flips[flow];
      capr_bad = b.flips[flow][1] | b.flips[flow][2];
      counter_at(q, p, op.k + 3, flo, fhi);
      can_pos = fhi >= 0;
      can_neg = flo < 0;
      candidates(lane, p, op.k, op.k, cands);
      cap16 = 16 * longint'(b.cap[flow]);

      matched = 0;
      needs_neg = 1;
      needs_pos = 1;
      table_bad_used = 0;
      new_lo = 1 << 30;
      new_hi = -1;
      options_bits = 0;
      option_prio = 0;
      foreach (cands[i]) begin
        int live_count, r, w, prio;
        live_count = int'(cands[i].entry[46:44]);
        r = int'(cands[i].entry[43:28]);
        w = int'(cands[i].entry[27:12]);
        if (bucket_bad || cands[i].bad) begin
          options_bits[3] = 1;
          if (!admit && cause == 3 && priority_seen == 0) begin
            matched = 1;
            needs_neg = 0;
            needs_pos = 0;
            if (!bucket_bad) table_bad_used = 1;
          end
          continue;
        end
        refill = elapsed * b.rate[flow] * live_count;
        llo = min2(b.bal_lo[flow] + refill, cap16);
        lhi = min2(b.bal_hi[flow] + refill, cap16);
        if (r == 0 || can_neg) begin
          options_bits[2] = 1;
          if (!admit && cause == 2 && priority_seen == 0) begin
            matched = 1;
            needs_pos = 0;
            if (r == 0) needs_neg = 0;
            new_lo = int'(min2(new_lo, llo));
            new_hi = int'(max2(new_hi, lhi));
          end
        end
        if (r != 0 && can_pos) begin
          prio = int'(min2(15, (longint'(n) * w) >> 16));
          if (lhi >= need) begin
            options_bits[0] = 1;
            option_prio = prio;
            if (admit && cause == 0 && priority_seen == prio) begin
              matched = 1;
              needs_neg = 0;
              new_lo = int'(min2(new_lo, max2(llo, need) - need));
              new_hi = int'(max2(new_hi, lhi - need));
            end
          end
          if (llo < need) begin
            options_bits[1] = 1;
            if (!admit && cause == 1 && priority_seen == 0) begin
              matched = 1;
              needs_neg = 0;
              new_lo = int'(min2(new_lo, llo));
              new_hi = int'(max2(new_hi, min2(lhi, need - 1)));
            end
          end
        end
      end

      if (!matched) begin
        options = "";
        if (options_bits[0]) options = {options, $sformatf(" 1/0/%0d", option_prio)};
        if (options_bits[1]) options = {options, " 0/1/0"};
        if (options_bits[2]) options = {options, " 0/2/0"};
        if (options_bits[3]) options = {options, " 0/3/0"};
        mismatch($sformatf("lane %0d verdict of edge %0d (flow %0d port %0d length %0d time %0d): seen admit %0d cause %0d priority %0d, expected one of%s (balance %0d..%0d cap %0d rate %0d elapsed %0d counter %0d..%0d)",
                           lane, op.k, flow, p, n, t, admit, cause, priority_seen, options,
                           b.bal_lo[flow], b.bal_hi[flow], b.cap[flow], b.rate[flow], elapsed, flo, fhi));
        lane_unsure[lane] = 1;
        b.bal_lo[flow] = 0;
        b.bal_hi[flow] = 262143;
        b.stamp[flow] = int'(t & 'hffff);
        b.written[flow] = t;
        return;
      end

      if (cause == 3) begin
        err_event(now + ERR_RAIL_CYCLES);
        if (bucket_bad) begin
          if (capr_bad) begin
            if (!b.error_valid) begin
              b.error_valid = 1;
              b.error_flow = flow;
            end
            irq_event(IRQ_BUCKET, now + IRQ_CROSSING_CYCLES, 1);
          end else begin
            b.bal_lo[flow] = int'(cap16);
            b.bal_hi[flow] = int'(cap16);
            b.stamp[flow] = int'(t & 'hffff);
            b.written[flow] = t;
            b.flips[flow] = 0;
          end
        end else if (table_bad_used) begin
          irq_event(IRQ_TABLE, now + IRQ_CROSSING_CYCLES, 1);
          if (fault_state[lane][p] == 1) begin
            fault_state[lane][p] = 2;
            fault_until[lane][p] = op.k + TABLE_REPAIR_CYCLES;
          end
        end
        return;
      end

      b.bal_lo[flow] = new_lo;
      b.bal_hi[flow] = new_hi;
      b.stamp[flow] = int'(t & 'hffff);
      b.written[flow] = t;
      if (needs_neg && !needs_pos) counter_narrow(q, p, op.k + 3, 1);
      if (needs_pos && !needs_neg) counter_narrow(q, p, op.k + 3, 0);
      if (admit) debit_now[q][p] += longint'(n) << 8;
    endfunction

    // software access in a lane slot
    function void software(int lane, longint k);
      bwm_qacc acc;
      int found;
      longint t;
      found = -1;
      foreach (qacc_queue[i]) begin
        if (found < 0 && !qacc_queue[i].slot_seen && takes_slot(qacc_queue[i]) && !qacc_queue[i].expect_slverr &&
            qacc_queue[i].quadrant * LANES + qacc_queue[i].lane == lane)
          found = i;
      end
      if (found < 0) begin
        mismatch($sformatf("lane %0d gave a slot at edge %0d with no bucket access outstanding", lane, k));
        return;
      end
      acc = qacc_queue[found];
      acc.slot_seen = 1;
      acc.slot_k = k;
    endfunction

    // bucket accesses and lane table reads take a lane slot
    function bit takes_slot(bwm_qacc acc);
      return acc.target == 0 || (acc.target == 1 && !acc.write);
    endfunction

    function void software_process(int lane, longint k);
      bwm_qacc acc;
      bwm_bucket_lane b;
      longint t;
      acc = null;
      foreach (qacc_queue[i]) if (qacc_queue[i].slot_seen && qacc_queue[i].slot_k == k && !qacc_queue[i].processed &&
                                  qacc_queue[i].quadrant * LANES + qacc_queue[i].lane == lane) acc = qacc_queue[i];
      if (acc == null) return;
      b = lanes[lane];
      t = time_of(k);
      if (acc.target == 1) begin
        if (fault_state[lane][acc.index & 63] != 0) err_event(NEVER);
        acc.processed = 1;
        qacc_retire();
        return;
      end
      if (acc.write) begin
        b.write(acc.index, acc.data, acc.mask, t);
      end else begin
        acc.word = bucket_word(b.bal_lo[acc.index], b.cap[acc.index], b.rate[acc.index], b.stamp[acc.index], b.flips[acc.index]);
        acc.bal_lo = b.bal_lo[acc.index];
        acc.bal_hi = b.bal_hi[acc.index];
        acc.cap = b.cap[acc.index];
        acc.rate = b.rate[acc.index];
        acc.stamp = b.stamp[acc.index];
        acc.flips = b.flips[acc.index];
        if (acc.flips != 0) err_event(now + ERR_RAIL_CYCLES);
      end
      acc.processed = 1;
      qacc_retire();
    endfunction

    function void qacc_retire();
      bwm_qacc kept[$];
      foreach (qacc_queue[i]) begin
        bwm_qacc a;
        a = qacc_queue[i];
        if ((a.responded || a.aborted) && (a.processed || !takes_slot(a) || a.expect_slverr)) continue;
        if (a.aborted && now - a.t_issue > 2000) continue;
        kept.push_back(a);
      end
      qacc_queue = kept;
    endfunction

    // a software read of a bucket narrows the balance to what it returned
    function void bucket_read_seen(bwm_qacc acc, int balance);
      bwm_bucket_lane b;
      b = lanes[acc.quadrant * LANES + acc.lane];
      if (b.bal_lo[acc.index] == acc.bal_lo && b.bal_hi[acc.index] == acc.bal_hi && b.stamp[acc.index] == acc.stamp) begin
        b.bal_lo[acc.index] = balance;
        b.bal_hi[acc.index] = balance;
      end
      acc.bal_lo = balance;
      acc.bal_hi = balance;
      acc.word = bucket_word(balance, acc.cap, acc.rate, acc.stamp, acc.flips);
    endfunction

    // per edge, with the outputs as sampled there
    function void step(longint e, bit rst_high, bit [TOP_LANES-1:0] ready, bit [TOP_LANES-1:0] accepted,
                       bit [DESC_WIDTH*TOP_LANES-1:0] desc, bit [TOP_LANES-1:0] vvalid, bit [TOP_LANES-1:0] vadmit,
                       bit [2*TOP_LANES-1:0] vcause, bit [4*TOP_LANES-1:0] vprio, bit [DESC_WIDTH*TOP_LANES-1:0] vdesc,
                       bit [1:0] err_rail);
      now = e;
      irq_promote();

      // reset sequence
      case (state)
        0, 3: begin
          if (!rst_high) begin
            assert_edge = e;
            fall_edge = NEVER;
            booting = state == 0;
            state = 1;
            optional_from = e - LATENCY;
            core_ok_from = NEVER;
            foreach (irq_q[i]) if ((irq_q[i].index == IRQ_LINK || irq_q[i].index == IRQ_LOSS) && irq_q[i].expiry > e) irq_q[i].must = 0;
            for (int l = 0; l < TOP_LANES; l++)
              foreach (fifo[l][i]) if (fifo[l][i].k >= optional_from) fifo[l][i].optional = 1;
            foreach (qacc_queue[i]) qacc_queue[i].aborted = 1;
          end
        end
        1: begin
          if (fall_edge == NEVER && ready == '0) begin
            fall_edge = e;
            foreach (missing_k[i]) if (missing_k[i] < fall_edge - 16)
              mismatch($sformatf("verdict of edge %0d missing although ing_ready fell only at edge %0d", missing_k[i], e));
            missing_k.delete();
            optional_from = max2(optional_from, e - 16);
          end
          if (!booting && e == assert_edge + 9 && ready != '0)
            mismatch($sformatf("ing_ready %h had not fallen 8 cycles after rst_n was sampled low at edge %0d", ready, assert_edge));
          if (fall_edge != NEVER && ready != '0) mismatch($sformatf("ing_ready %h rose during core reset", ready));
          if (rst_high) begin
            if (!booting && e - assert_edge < 32) $fatal(1, "testbench held rst_n for only %0d cycles", e - assert_edge);
            release_edge = e;
            state = 2;
            for (int l = 0; l < TOP_LANES; l++) begin
              foreach (fifo[l][i]) if (!fifo[l][i].optional && !fifo[l][i].software)
                mismatch($sformatf("lane %0d: verdict of edge %0d never came", l, fifo[l][i].k));
            end
            tick_div = tick_div_reg == 0 ? 256 : tick_div_reg;
            core_reset_state(e);
            core_busy_to = e + TOP_INIT_CYCLES;
            if (booting) begin
              irq_event(IRQ_LINK, e + RESET_TO_READY + IRQ_CROSSING_CYCLES, 0);
              irq_event(IRQ_LOSS, e + RESET_TO_READY + IRQ_CROSSING_CYCLES, 0);
            end
            held_release(e);
            missing_k.delete();
          end
        end
        2: begin
          if (!rst_high) begin
            assert_edge = e;
            fall_edge = e;
            booting = 0;
            state = 1;
          // ing_ready rises at edge k0 = release + 140, so it is first
          // sampled high at the edge after
          end else if (e <= release_edge + RESET_TO_READY) begin
            if (ready != '0) mismatch($sformatf("ing_ready %h sampled high at edge %0d, %0d cycles after reset release", ready, e, e - release_edge));
          end else if (ready != '1) begin
            if (e == release_edge + RESET_TO_READY + 1)
              mismatch($sformatf("ing_ready %h did not rise in every lane %0d cycles after reset release", ready, RESET_TO_READY));
            if (ready != '0) mismatch($sformatf("ing_ready %h rose in some lanes only", ready));
          end else begin
            if (e != release_edge + RESET_TO_READY + 1)
              mismatch($sformatf("ing_ready rose %0d cycles after reset release", e - 1 - release_edge));
            k0 = e - 1;
            state = 3;
            booting = 0;
            optional_from = NEVER;
            cnt_done = e - 1;
            for (int q = 0; q < QUADRANTS; q++)
              for (int p = 0; p < PORTS; p++) begin
                cnt_t[q][p] = e - 9;
                for (int i = 0; i < 8; i++) begin
                  cnt_lo[q][p][i] = 0;
                  cnt_hi[q][p][i] = 0;
                end
              end
          end
        end
      endcase

      // accepted descriptors and software slots
      for (int l = 0; l < TOP_LANES; l++) begin
        if (accepted[l] && !ready[l]) $fatal(1, "testbench accepted without ready");
        if (accepted[l]) begin
          lane_op_t op;
          op.software = 0;
          op.k = e;
          op.desc = desc[DESC_WIDTH*l +: DESC_WIDTH];
          op.optional = e >= optional_from;
          if (state == 2) mismatch($sformatf("lane %0d accepted a descriptor during core reset", l));
          fifo[l].push_back(op);
          ops_accepted++;
        end else if (state == 3 && !ready[l]) begin
          lane_op_t op;
          op.software = 1;
          op.k = e;
          op.desc = '0;
          op.optional = 0;
          fifo[l].push_back(op);
          software(l, e);
        end
      end

      // verdicts in acceptance order
      for (int l = 0; l < TOP_LANES; l++) begin
        while (fifo[l].size() > 0 && fifo[l][0].k <= e - LATENCY &&
               (fifo[l][0].software || (fifo[l][0].optional && fifo[l][0].k < e - LATENCY))) begin
          lane_op_t op;
          op = fifo[l].pop_front();
          if (op.software) software_process(l, op.k);
          else begin
            lane_unsure[l] = 1;
            if (fall_edge == NEVER) missing_k.push_back(op.k);
            else if (op.k < fall_edge - 16)
              mismatch($sformatf("lane %0d: verdict of edge %0d missing although ing_ready fell only at edge %0d", l, op.k, fall_edge));
          end
        end
        if (vvalid[l]) begin
          if (state == 0 || (state == 1 && booting) || (state == 2 && booting)) continue;
          if (fifo[l].size() == 0) begin
            mismatch($sformatf("lane %0d: verdict with no descriptor outstanding", l));
            continue;
          end else begin
            lane_op_t op;
            int latency;
            op = fifo[l].pop_front();
            latency = int'(e - op.k);
            if (latency > max_latency) max_latency = latency;
            verdicts[l]++;
            if (latency != LATENCY) mismatch($sformatf("lane %0d: verdict of edge %0d came after %0d cycles", l, op.k, latency));
            if (vdesc[DESC_WIDTH*l +: DESC_WIDTH] !== op.desc)
              mismatch($sformatf("lane %0d: verdict descriptor %h differs from accepted %h", l, vdesc[DESC_WIDTH*l +: DESC_WIDTH], op.desc));
            if (!(op.optional && lane_unsure[l]) && state == 3 && op.k >= k0)
              verdict(l, op, vadmit[l], vcause[2*l +: 2], vprio[4*l +: 4]);
          end
        end else if (fifo[l].size() > 0 && !fifo[l][0].software && !fifo[l][0].optional && fifo[l][0].k <= e - LATENCY) begin
          mismatch($sformatf("lane %0d: no verdict at edge %0d for the descriptor of edge %0d", l, e, fifo[l][0].k));
          void'(fifo[l].pop_front());
        end
      end

      // throttle counters up to the debit edge of this cycle's verdicts
      if (state == 3) counters_advance(e - 1);

      // error rail
      if (state == 3 && e > k0) begin
        bit code;
        code = err_rail == 2'b01 || err_rail == 2'b10;
        if (e >= err_clear_to) begin
          if (err_required != NEVER && err_required != PENDING && e >= err_required) begin
            if (code) begin
              mismatch($sformatf("err_rail %b still a code word after a failing check", err_rail));
              err_required = NEVER;
            end
          end else if (!err_possible && !code) begin
            mismatch($sformatf("err_rail %b without any failing check", err_rail));
            err_possible = 1;
          end
        end
      end
    endfunction

    // address decode
    function reg_kind_t decode(bit [19:0] addr, output int index, output int part);
      index = 0;
      part = 0;
      if (addr[1:0] != 0) return R_UNMAPPED;
      case (addr)
        REG_ID: return R_ID;
        REG_SCRATCH: return R_SCRATCH;
        REG_IRQ_STATUS: return R_IRQ_STATUS;
        REG_IRQ_ENABLE: return R_IRQ_ENABLE;
        REG_TICK_DIV: return R_TICK_DIV;
        REG_CORE_STATUS: return R_CORE_STATUS;
        REG_COMMAND: return R_COMMAND;
        REG_ENGINE_STATUS: return R_ENGINE_STATUS;
        REG_ERR_INJECT: return R_ERR_INJECT;
        REG_ERR_CLEAR: return R_ERR_CLEAR;
        REG_TIME: return R_TIME;
        REG_QACC_ADDR: return R_QACC_ADDR;
        REG_QACC_WDATA_LO: return R_QACC_WDATA_LO;
        REG_QACC_WDATA_HI: return R_QACC_WDATA_HI;
        REG_QACC_CMD: return R_QACC_CMD;
        REG_QACC_RDATA_LO: return R_QACC_RDATA_LO;
        REG_QACC_RDATA_HI: return R_QACC_RDATA_HI;
        default: ;
      endcase
      if (addr >= REG_LINK_STATUS && addr < REG_LINK_STATUS + 32) begin
        index = int'(addr - REG_LINK_STATUS) / 4;
        return R_LINK_STATUS;
      end
      if (addr >= REG_CAPV_STAGE && addr < REG_CAPV_STAGE + 16) begin
        index = int'(addr - REG_CAPV_STAGE) / 4;
        return R_CAPV_STAGE;
      end
      if (addr >= REG_PORT_WEIGHT && addr < REG_PORT_WEIGHT + 256) begin
        index = int'(addr - REG_PORT_WEIGHT) / 4;
        return R_PORT_WEIGHT;
      end
      if (addr >= REG_PORT_RATE && addr < REG_PORT_RATE + 256) begin
        index = int'(addr - REG_PORT_RATE) / 4;
        return R_PORT_RATE;
      end
      if (addr >= REG_GROUP_RATE && addr < REG_GROUP_RATE + 1024) begin
        index = int'(addr - REG_GROUP_RATE) / 4;
        return R_GROUP_RATE;
      end
      if (addr >= REG_CAPV_SHADOW_WRITE && addr < REG_CAPV_SHADOW_WRITE + 1024) begin
        index = int'(addr - REG_CAPV_SHADOW_WRITE) / 4;
        return R_CAPV_SHADOW_WRITE;
      end
      if (addr >= REG_CAPV_SHADOW && addr < REG_CAPV_SHADOW + 4096) begin
        index = int'(addr - REG_CAPV_SHADOW) / 16;
        part = int'(addr[3:2]);
        return R_CAPV_SHADOW;
      end
      if (addr >= REG_CAPV_ACTIVE && addr < REG_CAPV_ACTIVE + 4096) begin
        index = int'(addr - REG_CAPV_ACTIVE) / 16;
        part = int'(addr[3:2]);
        return R_CAPV_ACTIVE;
      end
      return R_UNMAPPED;
    endfunction

    function bit axi_domain(reg_kind_t kind);
      return kind inside {R_ID, R_SCRATCH, R_IRQ_STATUS, R_IRQ_ENABLE, R_TICK_DIV, R_CORE_STATUS};
    endfunction

    function bit held_by_pass(reg_kind_t kind, bit write);
      if (write) return kind inside {R_COMMAND, R_GROUP_RATE, R_CAPV_SHADOW_WRITE};
      return kind inside {R_GROUP_RATE, R_CAPV_SHADOW, R_CAPV_ACTIVE};
    endfunction

    // 0 core certainly out of reset, 1 certainly in reset, 2 either
    function int core_phase(longint t0, longint t1);
      if (t0 >= core_ok_from && core_ok_from != NEVER) return 0;
      if (state == 1 || state == 2 || (state == 3 && t1 < core_busy_to)) begin
        if (state == 1 && t0 < assert_edge + 10) return 2;
        if (t1 < core_busy_to || state != 3) return 1;
      end
      return 2;
    endfunction

    // pass over the capacity vectors
    function void pass(bit commit, longint t);
      bit capv_fail, group_fail;
      longint acc[PORTS];
      capv_fail = 0;
      group_fail = 0;
      for (int p = 0; p < PORTS; p++) acc[p] = 0;
      for (int g = 0; g < GROUPS; g++) begin
        bit [127:0] word;
        word = commit ? shadow[g] : active[g];
        if (commit ? shadow_bad[g] : active_bad[g]) capv_fail = 1;
        if (group_bad[g]) group_fail = 1;
        for (int p = 0; p < PORTS; p++) acc[p] += longint'(word[2*p +: 2]) * group_rate[g];
        if (commit) begin
          active[g] = shadow[g];
          active_bad[g] = shadow_bad[g];
        end
      end
      if (!commit && active_unknown_bad) capv_fail = 1;
      if (commit) begin
        active_unknown_bad = 0;
        if (inject_bits[2] && !inject_unsure[2]) begin
          active_bad[0] = !active_bad[0];
          inject_bits[2] = 0;
        end
      end
      pass_open = 1;
      pass_issue = t;
      pass_hold_to = t + PASS_HOLD_CYCLES;
      if (capv_fail || group_fail) begin
        if (capv_fail) irq_event(IRQ_CAPV, PENDING, 1);
        if (group_fail) irq_event(IRQ_GROUP, PENDING, 1);
        err_event(PENDING);
        return;
      end
      irq_event(IRQ_PASS, PENDING, 1);
      for (int p = 0; p < PORTS; p++) begin
        int value;
        value = int'(min2(65535, acc[p] / 4));
        base_now[p] = value;
        base[p].change(value, t, PENDING);
        port_changed(p);
      end
    endfunction

    // the engine was seen idle twice, so every send has left the top
    function void settled(longint t);
      for (int p = 0; p < PORTS; p++) begin
        base[p].resolve(t + BROADCAST_TO_USE + 2);
        weight[p].resolve(t + BROADCAST_TO_USE + 2);
        base[p].close(t + BROADCAST_TO_USE + 2);
        weight[p].close(t + BROADCAST_TO_USE + 2);
        port_changed(p);
      end
      irq_resolve(IRQ_CAPV, t + IRQ_CROSSING_CYCLES);
      irq_resolve(IRQ_GROUP, t + IRQ_CROSSING_CYCLES);
      irq_resolve(IRQ_PASS, t + IRQ_CROSSING_CYCLES);
      irq_resolve(IRQ_BROADCAST, t + IRQ_CROSSING_CYCLES);
      err_resolve(t + ERR_RAIL_CYCLES);
      pass_open = 0;
      if (inject_unsure[2]) begin
        inject_unsure[2] = 0;
        inject_bits[2] = 0;
      end
    endfunction

    function void link_change(int s, bit value, longint t, bit clean);
      int p;
      int count;
      if (link_now[s] == value) return;
      link_now[s] = value;
      link_changed[s] = t;
      p = s / 4;
      count = popcount4(link_now[4*p +: 4]);
      live[p].change(count, t, t + LINK_UPDATE_BOUND);
      port_changed(p);
      link_irq(!value, t, clean);
    endfunction

    // A change inside a core or AXI reset sets neither bit. Near either end
    // of a reset it may or may not, so such changes wait for the release.
    function void link_irq(bit loss, longint t, bit clean);
      bit sure;
      if ((state == 1 && t >= assert_edge + RESET_EDGE_CYCLES) || axi_held) begin
        held_changes.push_back('{t: t, loss: loss});
        return;
      end
      sure = clean && state != 1 && t >= release_edge + RESET_EDGE_CYCLES && t >= axi_release_at + RESET_EDGE_CYCLES;
      irq_event(IRQ_LINK, t + IRQ_CROSSING_CYCLES, sure);
      if (loss) irq_event(IRQ_LOSS, t + IRQ_CROSSING_CYCLES, sure);
    endfunction

    function void held_release(longint at);
      if (state == 1 || axi_held) return;
      foreach (held_changes[i]) begin
        if (held_changes[i].t >= at - RESET_EDGE_CYCLES) begin
          irq_event(IRQ_LINK, at + IRQ_CROSSING_CYCLES, 0);
          if (held_changes[i].loss) irq_event(IRQ_LOSS, at + IRQ_CROSSING_CYCLES, 0);
        end
      end
      held_changes.delete();
    endfunction

    // an access cut short by an AXI reset: a write that was fully handed
    // over completes in the core, one that was half handed over may or may not
    function void axi_abort(bit write, bit [19:0] addr, bit [31:0] data, bit sent, bit partial, bwm_qacc acc);
      reg_kind_t kind;
      int index, part;
      kind = decode(addr, index, part);
      if (kind == R_UNMAPPED || axi_domain(kind) || !write) return;
      if (acc != null && !(sent || partial)) begin
        bwm_qacc kept[$];
        foreach (qacc_queue[i]) if (qacc_queue[i] != acc) kept.push_back(qacc_queue[i]);
        qacc_queue = kept;
        return;
      end
      if (acc != null) begin
        acc.aborted = 1;
        if (!acc.write) rdata_unknown = 1;
        return;
      end
      case (kind)
        R_CAPV_STAGE: if (sent) stage[index] = data; else if (partial) unknown_addr[addr] = 1;
        R_QACC_ADDR: if (sent) qacc_addr = data; else if (partial) unknown_addr[addr] = 1;
        R_QACC_WDATA_LO: if (sent) wdata_lo = data; else if (partial) unknown_addr[addr] = 1;
        R_QACC_WDATA_HI: if (sent) wdata_hi = data; else if (partial) unknown_addr[addr] = 1;
        default: if (sent || partial) $fatal(1, "testbench cut a write to %h short", addr);
      endcase
    endfunction

    // the next broadcast word, a port update, fails parity in one quadrant
    function void broadcast_fault_on_update();
      inject_bits[0] = 0;
      inject_unsure[0] = 0;
      irq_event(IRQ_BROADCAST, PENDING, 1);
      err_event(PENDING);
    endfunction

    // AXI-domain registers return to their reset values
    function void axi_reset(longint t);
      scratch = 0;
      irq_enable = 0;
      tick_div_reg = 16;
      irq_clear(8'hff, t);
      irq_quiet_to = NEVER;
      axi_held = 1;
      axi_held_from = t;
      foreach (qacc_queue[i]) if (!qacc_queue[i].responded) qacc_queue[i].aborted = 1;
      rdata_unknown = 1;
    endfunction

    function void axi_reset_done(longint t);
      irq_quiet_to = t + 8;
      axi_held = 0;
      axi_release_at = t;
      held_release(t);
    endfunction

    function void prune();
      for (int p = 0; p < PORTS; p++) begin
        live[p].prune(now);
        weight[p].prune(now);
        base[p].prune(now);
        port_changed(p);
      end
    endfunction

    function bit ports_settled();
      for (int p = 0; p < PORTS; p++)
        if (!live[p].settled() || !weight[p].settled() || !base[p].settled()) return 0;
      return 1;
    endfunction

    // start of an AXI access, before any handshake
    function void axi_begin(bit write, bit [19:0] addr, bit [31:0] data, longint t, output bwm_qacc acc);
      reg_kind_t kind;
      int index, part;
      acc = null;
      kind = decode(addr, index, part);
      if (kind == R_UNMAPPED || axi_domain(kind)) begin
        if (write && kind == R_IRQ_ENABLE) irq_quiet_to = PENDING;
        if (write && kind == R_IRQ_STATUS) irq_quiet_to = PENDING;
        return;
      end
      if (core_phase(t, t) != 0) return;
      if (!write) return;
      case (kind)
        R_PORT_WEIGHT: begin
          port_weight[index] = data[27:0];
          weight[index].change(int'(data[27:0]), t, PENDING);
          port_changed(index);
          for (int l = 0; l < TOP_LANES; l++) begin
            if (fault_armed[l]) begin
              fault_armed[l] = 0;
              fault_state[l][index] = 1;
            end
          end
          if (inject_bits[0]) inject_unsure[0] = 1;
        end
        R_COMMAND: begin
          if (data == 1 || data == 2) pass(data == 1, t);
        end
        R_ERR_CLEAR: begin
          if (data[0]) err_clear_to = PENDING;
        end
        R_QACC_CMD: begin
          if (data == 1 || data == 2) begin
            acc = new();
            acc.write = data == 2;
            acc.quadrant = int'(qacc_addr[1:0]);
            acc.lane = int'(qacc_addr[3:2]);
            acc.index = int'(qacc_addr[11:4]);
            acc.target = int'(qacc_addr[14:12]);
            acc.mask = qacc_addr[19:16];
            acc.data = {wdata_hi, wdata_lo};
            acc.t_issue = t;
            if (inject_bits[0] && inject_quadrant == qacc_addr[1:0]) begin
              acc.expect_slverr = 1;
              inject_bits[0] = 0;
              inject_unsure[0] = 0;
              irq_event(IRQ_BROADCAST, PENDING, 1);
              err_event(PENDING);
            end
            if (acc.target == 2 && !acc.write) begin
              watch_on = 1;
              watch_q = acc.quadrant;
              watch_p = acc.index & 63;
              counter_at(watch_q, watch_p, cnt_done, watch_lo, watch_hi);
            end
            qacc_queue.push_back(acc);
          end
        end
        default: ;
      endcase
    endfunction

    // end of an AXI access: response, read data and the remaining effects
    function void axi_end(bit write, bit [19:0] addr, bit [31:0] data, bit [1:0] resp, bit [31:0] rdata,
                          longint t0, longint t1, bwm_qacc acc, bit [7:0] irq_must_at_issue);
      reg_kind_t kind;
      int index, part, phase;
      bit [1:0] want;
      string name;
      kind = decode(addr, index, part);
      name = $sformatf("%s %h", write ? "write" : "read", addr);

      if (kind == R_UNMAPPED) begin
        if (resp !== RESP_DECERR) mismatch($sformatf("%s: response %0d, expected DECERR", name, resp));
        if (!write && resp === RESP_DECERR && rdata !== 0) mismatch($sformatf("%s: DECERR read returned %h", name, rdata));
        return;
      end

      if (axi_domain(kind)) begin
        if (resp !== RESP_OKAY) mismatch($sformatf("%s: response %0d, expected OKAY", name, resp));
        case (kind)
          R_ID: if (!write && rdata !== ID_VALUE) mismatch($sformatf("ID read %h, expected %h", rdata, ID_VALUE));
          R_SCRATCH: begin
            if (write) scratch = data;
            else if (rdata !== scratch) mismatch($sformatf("SCRATCH read %h, expected %h", rdata, scratch));
          end
          R_IRQ_ENABLE: begin
            if (write) begin
              irq_enable = data & 32'hff;
              irq_quiet_to = t1 + 8;
            end else if (rdata !== irq_enable) mismatch($sformatf("IRQ_ENABLE read %h, expected %h", rdata, irq_enable));
          end
          R_TICK_DIV: begin
            if (write) tick_div_reg = int'(data[7:0]);
            else if (rdata !== tick_div_reg) mismatch($sformatf("TICK_DIV read %h, expected %h", rdata, tick_div_reg));
          end
          R_IRQ_STATUS: begin
            if (write) begin
              irq_clear(data[7:0], t0);
              irq_quiet_to = t1 + 8;
            end else begin
              if ((rdata[7:0] & irq_must_at_issue) !== irq_must_at_issue || (rdata[7:0] & ~(irq_may | irq_must)) !== 0 || rdata[31:8] !== 0)
                mismatch($sformatf("IRQ_STATUS read %h, expected bits %b set and only %b possible", rdata, irq_must_at_issue, irq_may | irq_must));
            end
          end
          R_CORE_STATUS: begin
            phase = core_phase(t0, t1);
            if (phase == 0 && rdata !== 0) mismatch($sformatf("CORE_STATUS read %h while the core is out of reset", rdata));
            if (phase == 1 && rdata !== 1) mismatch($sformatf("CORE_STATUS read %h during core reset", rdata));
            if (rdata[31:1] !== 0) mismatch($sformatf("CORE_STATUS read %h", rdata));
            if (rdata === 0 && state == 3 && core_ok_from == NEVER) core_ok_from = t1;
          end
          default: ;
        endcase
        return;
      end

      phase = core_phase(t0, t1);
      if (phase == 2) return;
      want = phase == 1 ? RESP_SLVERR : RESP_OKAY;
      if (acc != null) if (acc.expect_slverr) want = RESP_SLVERR;
      if (resp !== want) begin
        mismatch($sformatf("%s: response %0d, expected %0d", name, resp, want));
        return;
      end
      if (phase == 1) return;

      if (held_by_pass(kind, write) && pass_open && t0 > pass_issue && t1 < pass_hold_to)
        mismatch($sformatf("%s answered at %0d, while the pass accepted at %0d still reads", name, t1, pass_issue));

      if (write) begin
        if (unknown_addr.exists(addr)) unknown_addr.delete(addr);
        case (kind)
          R_PORT_WEIGHT: begin
            weight[index].resolve(t1 + WEIGHT_SEND_CYCLES);
            port_changed(index);
          end
          R_GROUP_RATE: begin
            group_rate[index] = int'(data[15:0]);
            group_bad[index] = inject_bits[3];
            inject_bits[3] = 0;
          end
          R_CAPV_STAGE: stage[index] = data;
          R_CAPV_SHADOW_WRITE: begin
            shadow[index] = {stage[3], stage[2], stage[1], stage[0]};
            shadow_bad[index] = inject_bits[1];
            inject_bits[1] = 0;
          end
          R_ERR_INJECT: begin
            inject_bits = data[3:0];
            inject_quadrant = data[9:8];
            inject_unsure = 0;
            if (data[2] && pass_open) begin
              inject_unsure[2] = 1;
              active_unknown_bad = 1;
            end
          end
          R_ERR_CLEAR: begin
            if (data[0]) begin
              err_clear_to = t1 + ERR_RAIL_CYCLES;
              err_possible = err_last >= t0;
              err_required = NEVER;
            end
          end
          R_QACC_ADDR: qacc_addr = data;
          R_QACC_WDATA_LO: wdata_lo = data;
          R_QACC_WDATA_HI: wdata_hi = data;
          R_QACC_CMD: begin
            if (acc != null) begin
              acc.responded = 1;
              acc.t_resp = t1;
              if (acc.expect_slverr) begin
                irq_resolve(IRQ_BROADCAST, t1 + IRQ_CROSSING_CYCLES);
                err_resolve(t1 + ERR_RAIL_CYCLES);
                if (acc.slot_seen) mismatch("bucket access took a slot although its broadcast word was discarded");
              end else if (takes_slot(acc)) begin
                if (!acc.slot_seen) mismatch($sformatf("access of target %0d to lane %0d answered before its slot", acc.target, acc.quadrant * LANES + acc.lane));
              end else if (acc.target == 4 && acc.write && acc.data[0]) begin
                fault_armed[acc.quadrant * LANES + acc.lane] = 1;
              end
              if (!acc.write && !acc.expect_slverr) begin
                last_read = acc;
                rdata_unknown = 0;
                if (acc.target != 0) qacc_read_done(acc);
              end
              if (acc.target == 2 && !acc.write) watch_on = 0;
              qacc_retire();
            end
          end
          default: ;
        endcase
        return;
      end

      if (unknown_addr.exists(addr)) begin
        unknown_addr.delete(addr);
        case (kind)
          R_CAPV_STAGE: stage[index] = rdata;
          R_QACC_ADDR: qacc_addr = rdata;
          R_QACC_WDATA_LO: wdata_lo = rdata;
          R_QACC_WDATA_HI: wdata_hi = rdata;
          default: ;
        endcase
        return;
      end

      case (kind)
        R_ENGINE_STATUS: if (rdata[31:2] !== 0) mismatch($sformatf("ENGINE_STATUS read %h", rdata));
        R_ERR_INJECT: begin
          bit [31:0] expected, care;
          expected = {22'b0, inject_quadrant, 4'b0, inject_bits};
          care = {22'h3fffff, 2'b11, 4'hf, ~inject_unsure};
          if ((rdata & care) !== (expected & care)) mismatch($sformatf("ERR_INJECT read %h, expected %h", rdata, expected));
        end
        R_TIME: begin
          longint lo_t, hi_t, v;
          lo_t = time_of(t0 - 4);
          hi_t = time_of(t1 + 2);
          v = rdata[15:0];
          if (rdata[31:16] !== 0 || ((v - lo_t) & 'hffff) > (hi_t - lo_t))
            mismatch($sformatf("TIME read %0d, expected %0d..%0d", v, lo_t & 'hffff, hi_t & 'hffff));
        end
        R_LINK_STATUS: begin
          for (int i = 0; i < 32; i++) begin
            int s;
            s = 32 * index + i;
            if (link_changed[s] < t0 - 32 && rdata[i] !== link_now[s])
              mismatch($sformatf("LINK_STATUS[%0d] bit %0d read %0d, link is %0d", index, i, rdata[i], link_now[s]));
          end
        end
        R_QACC_ADDR: if (rdata !== qacc_addr) mismatch($sformatf("QACC_ADDR read %h, expected %h", rdata, qacc_addr));
        R_QACC_WDATA_LO: if (rdata !== wdata_lo) mismatch($sformatf("QACC_WDATA_LO read %h, expected %h", rdata, wdata_lo));
        R_QACC_WDATA_HI: if (rdata !== wdata_hi) mismatch($sformatf("QACC_WDATA_HI read %h, expected %h", rdata, wdata_hi));
        R_QACC_RDATA_LO, R_QACC_RDATA_HI: check_rdata(kind == R_QACC_RDATA_HI, rdata);
        R_CAPV_STAGE: if (rdata !== stage[index]) mismatch($sformatf("CAPV_STAGE[%0d] read %h, expected %h", index, rdata, stage[index]));
        R_PORT_WEIGHT: if (rdata !== {4'b0, port_weight[index]}) mismatch($sformatf("PORT_WEIGHT[%0d] read %h, expected %h", index, rdata, port_weight[index]));
        R_PORT_RATE: begin
          bit ok_base, ok_live;
          ok_base = 0;
          ok_live = 0;
          foreach (base[index].list[i]) if (base[index].live_between(i, t0, t1) && rdata[15:0] == base[index].list[i].value) ok_base = 1;
          foreach (live[index].list[i]) if (live[index].live_between(i, t0, t1) && rdata[18:16] == live[index].list[i].value) ok_live = 1;
          if (!ok_base || !ok_live || rdata[31:19] !== 0)
            mismatch($sformatf("PORT_RATE[%0d] read %h, expected base %0d live %0d", index, rdata, base_now[index], live[index].final_value()));
        end
        R_GROUP_RATE: if (rdata !== group_rate[index]) mismatch($sformatf("GROUP_RATE[%0d] read %h, expected %h", index, rdata, group_rate[index]));
        R_CAPV_SHADOW: if (rdata !== shadow[index][32*part +: 32]) mismatch($sformatf("CAPV_SHADOW[%0d] part %0d read %h, expected %h", index, part, rdata, shadow[index][32*part +: 32]));
        R_CAPV_ACTIVE: if (rdata !== active[index][32*part +: 32]) mismatch($sformatf("CAPV_ACTIVE[%0d] part %0d read %h, expected %h", index, part, rdata, active[index][32*part +: 32]));
        default: ;
      endcase
    endfunction

    function void check_rdata(bit high, bit [31:0] rdata);
      bwm_qacc a;
      a = last_read;
      if (a == null || rdata_unknown) begin
        if (!rdata_unknown && rdata !== 0) mismatch($sformatf("QACC_RDATA read %h with no read done since reset", rdata));
        return;
      end
      case (a.target)
        0: begin
          if (!a.processed) $fatal(1, "bucket read checked before its slot was processed");
          if (high) begin
            bit [31:0] care;
            care = a.bal_lo == a.bal_hi ? 32'hffffffff : 32'hefffffff;
            if ((rdata & care) !== (a.word[63:32] & care))
              mismatch($sformatf("QACC_RDATA_HI of bucket %0d read %h, expected %h", a.index, rdata, a.word[63:32]));
          end else begin
            if (rdata[31:18] !== a.word[31:18] || int'(rdata[17:0]) < a.bal_lo || int'(rdata[17:0]) > a.bal_hi)
              mismatch($sformatf("QACC_RDATA_LO of bucket %0d read %h, expected cap %0d balance %0d..%0d",
                                 a.index, rdata, a.word[31:18], a.bal_lo, a.bal_hi));
            else bucket_read_seen(a, int'(rdata[17:0]));
          end
        end
        1: begin
          table_cand_t cands[$];
          bit ok;
          int l;
          l = a.quadrant * LANES + a.lane;
          candidates(l, a.index & 63, a.t_issue, a.t_resp, cands);
          ok = 0;
          foreach (cands[i]) begin
            bit [63:0] e;
            e = cands[i].entry;
            e[63] = e[63] ^ cands[i].bad;
            if ((high ? e[63:32] : e[31:0]) == rdata) ok = 1;
          end
          if (!ok) mismatch($sformatf("lane %0d table entry %0d read %s %h matches no entry the port can hold", l, a.index, high ? "high" : "low", rdata));
        end
        2: begin
          if (high) begin
            int p;
            p = a.index & 63;
            if (rdata[31:16] !== 0 || rdata[15:0] < rate_lo[p] || rdata[15:0] > rate_hi[p])
              mismatch($sformatf("throttle rate of quadrant %0d port %0d read %0d, expected %0d..%0d", a.quadrant, p, rdata[15:0], rate_lo[p], rate_hi[p]));
          end else begin
            longint v;
            v = longint'(signed'(rdata[26:0]));
            if (rdata[31:27] !== {5{rdata[26]}} && rdata[31:27] !== 0)
              mismatch($sformatf("throttle counter read %h has stray high bits", rdata));
            if (v < longint'(signed'(a.word[63:32])) || v > longint'(signed'(a.word[31:0])))
              mismatch($sformatf("throttle counter of quadrant %0d port %0d read %0d/256, expected %0d..%0d",
                                 a.quadrant, a.index & 63, v, longint'(signed'(a.word[63:32])), longint'(signed'(a.word[31:0]))));
          end
        end
        3: begin
          if (rdata !== {23'b0, a.word[8:0]} && !high) mismatch($sformatf("lane error register read %h, expected %h", rdata, a.word[8:0]));
          if (high && rdata !== 0) mismatch($sformatf("lane error register high word %h", rdata));
        end
        default: if (rdata !== 0) mismatch($sformatf("QACC_RDATA of target %0d read %h, expected 0", a.target, rdata));
      endcase
    endfunction

    // non-bucket quadrant reads resolve at the response
    function void qacc_read_done(bwm_qacc a);
      int l;
      l = a.quadrant * LANES + a.lane;
      if (a.target == 2) begin
        a.word[63:32] = 32'(watch_lo);
        a.word[31:0] = 32'(watch_hi);
        if (watch_lo < COUNT_MIN || watch_hi > COUNT_MAX) mismatch("throttle counter model out of range");
      end
      if (a.target == 3) begin
        a.word = {55'b0, lanes[l].error_valid, 8'(lanes[l].error_flow)};
        lanes[l].error_valid = 0;
        lanes[l].error_flow = 0;
      end
    endfunction
  endclass

endpackage
