diff --git a/tb/bwm_model.sv b/tb/bwm_model.sv
--- a/tb/bwm_model.sv
+++ b/tb/bwm_model.sv
@@ -17,6 +17,9 @@ package bwm_model_pkg;
   localparam int IRQ_CROSSING_CYCLES = 64;
   localparam int WEIGHT_SEND_CYCLES = 400;
   localparam int PASS_HOLD_CYCLES = 250;
+  localparam int RESET_EDGE_CYCLES = 16;
+
+  localparam bit [31:0] ID_VALUE = 32'h4C420101;
 
   // register map
   localparam bit [19:0] REG_ID = 20'h00000;
@@ -56,6 +59,7 @@ package bwm_model_pkg;
   localparam int IRQ_GROUP = 4;
   localparam int IRQ_PASS = 5;
   localparam int IRQ_LINK = 6;
+  localparam int IRQ_LOSS = 7;
 
   typedef enum int {
     R_UNMAPPED, R_ID, R_SCRATCH, R_IRQ_STATUS, R_IRQ_ENABLE, R_TICK_DIV, R_CORE_STATUS,
@@ -82,6 +86,11 @@ package bwm_model_pkg;
     bit must;
   } irq_entry_t;
 
+  typedef struct {
+    longint t;
+    bit loss;
+  } held_change_t;
+
   typedef struct {
     bit software;
     longint k;
@@ -303,6 +312,10 @@ package bwm_model_pkg;
     // link status
     bit [SUBLINKS-1:0] link_now;
     longint link_changed[SUBLINKS];
+    held_change_t held_changes[$];
+    bit axi_held;
+    longint axi_held_from;
+    longint axi_release_at;
 
     // top registers
     bit [31:0] scratch;
@@ -333,8 +346,8 @@ package bwm_model_pkg;
     longint pass_hold_to;
 
     // interrupt and error rail
-    bit [6:0] irq_must;
-    bit [6:0] irq_may;
+    bit [7:0] irq_must;
+    bit [7:0] irq_may;
     irq_entry_t irq_q[$];
     longint irq_quiet_to;
     bit err_possible;
@@ -368,6 +381,10 @@ package bwm_model_pkg;
       end
       link_now = '0;
       for (int s = 0; s < SUBLINKS; s++) link_changed[s] = 0;
+      axi_held = 0;
+      axi_held_from = 0;
+      axi_release_at = 0;
+      release_edge = 0;
       scratch = 0;
       irq_enable = 0;
       tick_div_reg = 16;
@@ -477,7 +494,7 @@ package bwm_model_pkg;
       irq_q = kept;
     endfunction
 
-    function void irq_clear(bit [6:0] bits, longint t0);
+    function void irq_clear(bit [7:0] bits, longint t0);
       irq_entry_t kept[$];
       irq_must = irq_must & ~bits;
       irq_may = irq_may & ~bits;
@@ -494,6 +511,17 @@ package bwm_model_pkg;
       irq_q = kept;
     endfunction
 
+    // An event that reaches IRQ_STATUS at the edge that takes a write of one
+    // to its bit, or later, leaves the bit set. The caller knows both edges
+    // and that no other event of the bit is on its way.
+    function void irq_order(int index, longint landed, longint written);
+      irq_entry_t kept[$];
+      foreach (irq_q[i]) if (irq_q[i].index != index) kept.push_back(irq_q[i]);
+      irq_q = kept;
+      irq_must[index] = landed >= written;
+      irq_may[index] = landed >= written;
+    endfunction
+
     // error rail: a failing check is certain to show from err_required on,
     // unless an ERR_CLEAR was on its way when the check failed
     function void err_event(longint required_from);
@@ -929,6 +957,7 @@ package bwm_model_pkg;
             state = 1;
             optional_from = e - LATENCY;
             core_ok_from = NEVER;
+            foreach (irq_q[i]) if ((irq_q[i].index == IRQ_LINK || irq_q[i].index == IRQ_LOSS) && irq_q[i].expiry > e) irq_q[i].must = 0;
             for (int l = 0; l < TOP_LANES; l++)
               foreach (fifo[l][i]) if (fifo[l][i].k >= optional_from) fifo[l][i].optional = 1;
             foreach (qacc_queue[i]) qacc_queue[i].aborted = 1;
@@ -956,7 +985,11 @@ package bwm_model_pkg;
             tick_div = tick_div_reg == 0 ? 256 : tick_div_reg;
             core_reset_state(e);
             core_busy_to = e + TOP_INIT_CYCLES;
-            irq_event(IRQ_LINK, e + RESET_TO_READY + IRQ_CROSSING_CYCLES, 0);
+            if (booting) begin
+              irq_event(IRQ_LINK, e + RESET_TO_READY + IRQ_CROSSING_CYCLES, 0);
+              irq_event(IRQ_LOSS, e + RESET_TO_READY + IRQ_CROSSING_CYCLES, 0);
+            end
+            held_release(e);
             missing_k.delete();
           end
         end
@@ -1233,7 +1266,31 @@ package bwm_model_pkg;
       count = popcount4(link_now[4*p +: 4]);
       live[p].change(count, t, t + LINK_UPDATE_BOUND);
       port_changed(p);
-      irq_event(IRQ_LINK, t + IRQ_CROSSING_CYCLES, clean);
+      link_irq(!value, t, clean);
+    endfunction
+
+    // A change inside a core or AXI reset sets neither bit. Near either end
+    // of a reset it may or may not, so such changes wait for the release.
+    function void link_irq(bit loss, longint t, bit clean);
+      bit sure;
+      if ((state == 1 && t >= assert_edge + RESET_EDGE_CYCLES) || axi_held) begin
+        held_changes.push_back('{t: t, loss: loss});
+        return;
+      end
+      sure = clean && state != 1 && t >= release_edge + RESET_EDGE_CYCLES && t >= axi_release_at + RESET_EDGE_CYCLES;
+      irq_event(IRQ_LINK, t + IRQ_CROSSING_CYCLES, sure);
+      if (loss) irq_event(IRQ_LOSS, t + IRQ_CROSSING_CYCLES, sure);
+    endfunction
+
+    function void held_release(longint at);
+      if (state == 1 || axi_held) return;
+      foreach (held_changes[i]) begin
+        if (held_changes[i].t >= at - RESET_EDGE_CYCLES) begin
+          irq_event(IRQ_LINK, at + IRQ_CROSSING_CYCLES, 0);
+          if (held_changes[i].loss) irq_event(IRQ_LOSS, at + IRQ_CROSSING_CYCLES, 0);
+        end
+      end
+      held_changes.delete();
     endfunction
 
     // an access cut short by an AXI reset: a write that was fully handed
@@ -1276,14 +1333,19 @@ package bwm_model_pkg;
       scratch = 0;
       irq_enable = 0;
       tick_div_reg = 16;
-      irq_clear(7'h7f, t);
+      irq_clear(8'hff, t);
       irq_quiet_to = NEVER;
+      axi_held = 1;
+      axi_held_from = t;
       foreach (qacc_queue[i]) if (!qacc_queue[i].responded) qacc_queue[i].aborted = 1;
       rdata_unknown = 1;
     endfunction
 
     function void axi_reset_done(longint t);
       irq_quiet_to = t + 8;
+      axi_held = 0;
+      axi_release_at = t;
+      held_release(t);
     endfunction
 
     function void prune();
@@ -1366,7 +1428,7 @@ package bwm_model_pkg;
 
     // end of an AXI access: response, read data and the remaining effects
     function void axi_end(bit write, bit [19:0] addr, bit [31:0] data, bit [1:0] resp, bit [31:0] rdata,
-                          longint t0, longint t1, bwm_qacc acc, bit [6:0] irq_must_at_issue);
+                          longint t0, longint t1, bwm_qacc acc, bit [7:0] irq_must_at_issue);
       reg_kind_t kind;
       int index, part, phase;
       bit [1:0] want;
@@ -1383,14 +1445,14 @@ package bwm_model_pkg;
       if (axi_domain(kind)) begin
         if (resp !== RESP_OKAY) mismatch($sformatf("%s: response %0d, expected OKAY", name, resp));
         case (kind)
-          R_ID: if (!write && rdata !== 32'h4C420100) mismatch($sformatf("ID read %h", rdata));
+          R_ID: if (!write && rdata !== ID_VALUE) mismatch($sformatf("ID read %h, expected %h", rdata, ID_VALUE));
           R_SCRATCH: begin
             if (write) scratch = data;
             else if (rdata !== scratch) mismatch($sformatf("SCRATCH read %h, expected %h", rdata, scratch));
           end
           R_IRQ_ENABLE: begin
             if (write) begin
-              irq_enable = data;
+              irq_enable = data & 32'hff;
               irq_quiet_to = t1 + 8;
             end else if (rdata !== irq_enable) mismatch($sformatf("IRQ_ENABLE read %h, expected %h", rdata, irq_enable));
           end
@@ -1400,10 +1462,10 @@ package bwm_model_pkg;
           end
           R_IRQ_STATUS: begin
             if (write) begin
-              irq_clear(data[6:0], t0);
+              irq_clear(data[7:0], t0);
               irq_quiet_to = t1 + 8;
             end else begin
-              if ((rdata[6:0] & irq_must_at_issue) !== irq_must_at_issue || (rdata[6:0] & ~(irq_may | irq_must)) !== 0 || rdata[31:7] !== 0)
+              if ((rdata[7:0] & irq_must_at_issue) !== irq_must_at_issue || (rdata[7:0] & ~(irq_may | irq_must)) !== 0 || rdata[31:8] !== 0)
                 mismatch($sformatf("IRQ_STATUS read %h, expected bits %b set and only %b possible", rdata, irq_must_at_issue, irq_may | irq_must));
             end
           end
diff --git a/tb/bwm_tb_if.sv b/tb/bwm_tb_if.sv
--- a/tb/bwm_tb_if.sv
+++ b/tb/bwm_tb_if.sv
@@ -5,4 +5,5 @@ interface bwm_tb_if;
   longint cycle;
   bit rst_req;
   bit axi_rst_req;
+  logic irq;
 endinterface
diff --git a/tb/bwm_tb_pkg.sv b/tb/bwm_tb_pkg.sv
--- a/tb/bwm_tb_pkg.sv
+++ b/tb/bwm_tb_pkg.sv
@@ -110,7 +110,8 @@ package bwm_tb_pkg;
     bit together;
     longint t_issue;
     longint t_resp;
-    bit [6:0] irq_must;
+    longint t_taken;
+    bit [7:0] irq_must;
     bwm_model_pkg::bwm_qacc acc;
 
     function new(bit write, bit [19:0] addr, bit [31:0] data);
@@ -1637,6 +1638,200 @@ package bwm_tb_pkg;
     endtask
 
 
+    // sublink loss: IRQ_STATUS bit 7 beside bit 6
+
+    // edge after which irq was first sampled at a level, at the AXI sample point
+    task irq_wait(bit level, int limit, output longint at);
+      int count;
+      at = -1;
+      count = 0;
+      while (at < 0 && count < limit) begin
+        @(negedge vif.axi_aclk);
+        #(axi_sample_ns);
+        if (vif.irq === level) at = vif.cycle;
+        count++;
+      end
+    endtask
+
+    // a change at the same point after an AXI edge, so latencies compare
+    task link_after_edge(int sublink, bit value, output longint changed);
+      @(negedge vif.axi_aclk);
+      #(period_ns * 0.2);
+      changed = vif.cycle;
+      vif.link_up[sublink] = value;
+      model.link_change(sublink, value, vif.cycle, 1);
+    endtask
+
+    task links_together(int first, bit first_value, int second, bit second_value);
+      #($urandom_range(period_ns * 1000 - 1) / 1000.0);
+      vif.link_up[first] = first_value;
+      vif.link_up[second] = second_value;
+      model.link_change(first, first_value, vif.cycle, 1);
+      model.link_change(second, second_value, vif.cycle, 1);
+    endtask
+
+    task irq_settle();
+      wait_cycles(IRQ_CROSSING_CYCLES + 8);
+    endtask
+
+    task test_sublink_loss();
+      bit [31:0] enables[4] = '{32'h80, 32'h40, 32'hC0, 32'h0};
+      longint rise[2];
+      longint delay;
+      axi_req r;
+
+      rd_check(REG_ID);
+      wr(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+      rd_check(REG_IRQ_ENABLE);
+      wr(REG_IRQ_ENABLE, 0);
+      wr(REG_IRQ_STATUS, 32'hFF);
+      rd_check(REG_IRQ_STATUS);
+
+      // a loss sets bits 6 and 7, a recovery bit 6 alone, under each enable
+      foreach (enables[i]) begin
+        longint changed;
+        longint seen;
+        wr(REG_IRQ_ENABLE, enables[i]);
+        fork
+          link_after_edge(160 + i, 0, changed);
+          if (enables[i] != 0) irq_wait(1, IRQ_CROSSING_CYCLES, seen);
+        join
+        if (i < 2) rise[i] = seen < 0 ? -1 : seen - changed;
+        irq_settle();
+        rd_check(REG_IRQ_STATUS);
+        wr(REG_IRQ_STATUS, 32'hC0);
+        rd_check(REG_IRQ_STATUS);
+        link_after_edge(160 + i, 1, changed);
+        irq_settle();
+        rd_check(REG_IRQ_STATUS);
+        wr(REG_IRQ_STATUS, 32'h40);
+      end
+      $display("sublink loss: irq rose %0d cycles after the change with bit 7 enabled, %0d with bit 6", rise[0], rise[1]);
+      if (rise[0] < 0 || rise[0] != rise[1]) fail($sformatf("a loss raised irq after %0d cycles through bit 7 and %0d through bit 6", rise[0], rise[1]));
+      rd_check(REG_LINK_STATUS + 20);
+
+      // a loss and a recovery in one cycle, on one port (its live count
+      // stays 3) and on two ports
+      wr(REG_IRQ_ENABLE, 32'h80);
+      link_set(169, 0);
+      irq_settle();
+      wr(REG_IRQ_STATUS, 32'hC0);
+      links_together(168, 0, 169, 1);
+      irq_settle();
+      rd_check(REG_IRQ_STATUS);
+      rd_check(REG_PORT_RATE + 4 * 42);
+      wr(REG_IRQ_STATUS, 32'hC0);
+      links_together(172, 0, 168, 1);
+      irq_settle();
+      rd_check(REG_IRQ_STATUS);
+      rd_check(REG_LINK_STATUS + 20);
+      rd_check(REG_PORT_RATE + 4 * 43);
+      wr(REG_IRQ_STATUS, 32'hC0);
+
+      // edges from IRQ_STATUS to irq, from a write of one to an enabled bit
+      wr(REG_IRQ_ENABLE, 32'h40);
+      link_set(172, 1);
+      irq_settle();
+      r = new(1, REG_IRQ_STATUS, 32'h40);
+      fork
+        axi_do(r);
+        begin
+          longint fall;
+          irq_wait(0, IRQ_CROSSING_CYCLES, fall);
+          delay = fall - r.t_taken;
+        end
+      join
+      $display("sublink loss: irq follows IRQ_STATUS after %0d cycles", delay);
+
+      // A loss against a write of one to bit 7, and then to bit 6. The other
+      // bit, enabled alone, shows on irq the edge at which the loss arrived.
+      for (int kind = 0; kind < 2; kind++) begin
+        int cleared;
+        int witness;
+        int met[3];
+        cleared = kind == 0 ? IRQ_LOSS : IRQ_LINK;
+        witness = kind == 0 ? IRQ_LINK : IRQ_LOSS;
+        met = '{0, 0, 0};
+        wr(REG_IRQ_ENABLE, 1 << witness);
+        for (int gap = -2; gap < 8; gap++) begin
+          longint changed;
+          longint seen;
+          longint landed;
+          link_set(176, 1);
+          irq_settle();
+          wr(REG_IRQ_STATUS, 1 << witness);
+          r = new(1, REG_IRQ_STATUS, 1 << cleared);
+          @(negedge vif.axi_aclk);
+          fork
+            irq_wait(1, IRQ_CROSSING_CYCLES, seen);
+            begin
+              if (gap < 0) wait_cycles(-gap);
+              link_after_edge(176, 0, changed);
+            end
+            begin
+              if (gap > 0) wait_cycles(gap);
+              axi_do(r);
+            end
+          join
+          if (seen < 0) begin
+            fail($sformatf("a loss never raised irq through IRQ_STATUS bit %0d", witness));
+            continue;
+          end
+          landed = seen - delay;
+          model.irq_order(cleared, landed, r.t_taken);
+          met[landed < r.t_taken ? 0 : landed == r.t_taken ? 1 : 2]++;
+          irq_settle();
+          rd_check(REG_IRQ_STATUS);
+        end
+        $display("sublink loss against a write of one to bit %0d: %0d before its edge, %0d at it, %0d after",
+                 cleared, met[0], met[1], met[2]);
+        if (met[0] == 0 || met[1] == 0 || met[2] == 0) fail($sformatf("the losses missed an order against the write to bit %0d", cleared));
+      end
+
+      // an AXI reset clears both bits, and a loss during it sets neither
+      wr(REG_IRQ_ENABLE, 32'hC0);
+      link_set(180, 0);
+      irq_settle();
+      rd_check(REG_IRQ_STATUS);
+      fork
+        axi_reset(60);
+        begin
+          wait_cycles(20);
+          link_set(181, 0);
+          wait_cycles(40);
+          link_set(180, 1);
+        end
+      join
+      rd_check(REG_IRQ_STATUS);
+      rd_check(REG_IRQ_ENABLE);
+      wr(REG_IRQ_ENABLE, 32'hC0);
+      irq_settle();
+      rd_check(REG_IRQ_STATUS);
+      rd_check(REG_LINK_STATUS + 20);
+
+      // a loss and a recovery during a core reset set neither bit, and
+      // events go on after it
+      fork
+        core_reset(80);
+        begin
+          wait_cycles(24);
+          link_set(184, 0);
+          wait_cycles(20);
+          link_set(181, 1);
+        end
+      join
+      wait_ready();
+      wait_core_ok();
+      irq_settle();
+      rd_check(REG_IRQ_STATUS);
+      rd_check(REG_LINK_STATUS + 20);
+      rd_check(REG_PORT_RATE + 4 * 46);
+      link_set(185, 0);
+      irq_settle();
+      rd_check(REG_IRQ_STATUS);
+      rd_check(REG_ID);
+    endtask
+
     task run();
       boot();
       case (test)
@@ -1651,6 +1846,7 @@ package bwm_tb_pkg;
         "reset_core": test_reset_core();
         "reset_axi": test_reset_axi();
         "reset_transfer": test_reset_transfer();
+        "sublink_loss": test_sublink_loss();
         default: fail($sformatf("unknown test %s", test));
       endcase
       traffic_stop();
diff --git a/tb/levin_bwm_tb.sv b/tb/levin_bwm_tb.sv
--- a/tb/levin_bwm_tb.sv
+++ b/tb/levin_bwm_tb.sv
@@ -95,6 +95,7 @@ module levin_bwm_tb;
 
   assign tbif.clk = clk;
   assign tbif.axi_aclk = axi_aclk;
+  assign tbif.irq = irq;
 
   always @(posedge clk) tbif.cycle <= tbif.cycle + 1;
 
@@ -193,6 +194,7 @@ module levin_bwm_tb;
       @(negedge axi_aclk);
       axi_cycle++;
       if (wcur != null) begin
+        if ((hs_aw || hs_w) && (wcur.aw_done || hs_aw) && (wcur.w_done || hs_w)) wcur.t_taken = tbif.cycle;
         if (hs_aw) wcur.aw_done = 1;
         if (hs_w) wcur.w_done = 1;
         if (hs_b) begin
@@ -286,8 +288,8 @@ module levin_bwm_tb;
           hs_r = 0;
         end
         if (tbif.cycle >= bench.model.irq_quiet_to) begin
-          bit [6:0] enable;
-          enable = bench.model.irq_enable[6:0];
+          bit [7:0] enable;
+          enable = bench.model.irq_enable[7:0];
           if (|(bench.model.irq_must & enable) && !irq)
             bench.model.mismatch($sformatf("irq low with IRQ_STATUS bits %b set and enabled by %b", bench.model.irq_must, enable));
           if (!(|((bench.model.irq_must | bench.model.irq_may) & enable)) && irq)
