diff --git a/rtl/bwm_axi_slave.sv b/rtl/bwm_axi_slave.sv
--- a/rtl/bwm_axi_slave.sv
+++ b/rtl/bwm_axi_slave.sv
@@ -23,7 +23,7 @@ module bwm_axi_slave (
 
   // AXI-domain registers seen by the core
   output logic [7:0]  tick_div,
-  input  logic [6:0]  irq_events,
+  input  logic [7:0]  irq_events,
   input  logic        core_not_ready,
 
   // core-domain access
@@ -40,7 +40,7 @@ module bwm_axi_slave (
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
-  localparam logic [31:0] ID_VALUE = 32'h4C42_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C42_0101;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -145,8 +145,8 @@ module bwm_axi_slave (
 
   // local registers
   logic [31:0] scratch;
-  logic [6:0]  irq_status;
-  logic [6:0]  irq_enable;
+  logic [7:0]  irq_status;
+  logic [7:0]  irq_enable;
   logic        local_write;
   logic [2:0]  local_word;
   logic [31:0] local_rdata;
@@ -166,12 +166,12 @@ module bwm_axi_slave (
         scratch <= w_data;
       end
       if (local_write && local_word == 3'd2) begin
-        irq_status <= (irq_status & ~w_data[6:0]) | irq_events;
+        irq_status <= (irq_status & ~w_data[7:0]) | irq_events;
       end else begin
         irq_status <= irq_status | irq_events;
       end
       if (local_write && local_word == 3'd3) begin
-        irq_enable <= w_data[6:0];
+        irq_enable <= w_data[7:0];
       end
       if (local_write && local_word == 3'd4) begin
         tick_div <= w_data[7:0];
@@ -184,8 +184,8 @@ module bwm_axi_slave (
     case (local_word)
       3'd0: local_rdata = ID_VALUE;
       3'd1: local_rdata = scratch;
-      3'd2: local_rdata = {25'd0, irq_status};
-      3'd3: local_rdata = {25'd0, irq_enable};
+      3'd2: local_rdata = {24'd0, irq_status};
+      3'd3: local_rdata = {24'd0, irq_enable};
       3'd4: local_rdata = {24'd0, tick_div};
       default: local_rdata = {31'd0, core_not_ready};
     endcase
diff --git a/rtl/bwm_core_registers.sv b/rtl/bwm_core_registers.sv
--- a/rtl/bwm_core_registers.sv
+++ b/rtl/bwm_core_registers.sv
@@ -20,8 +20,8 @@ module bwm_core_registers (
   // AXI-domain registers
   input  logic [7:0]        tick_div_setting,
   output logic [7:0]        tick_div,
-  input  logic [6:0]        events,
-  output logic [6:0]        irq_pending,
+  input  logic [7:0]        events,
+  output logic [7:0]        irq_pending,
 
   // recompute engine
   input  logic              engine_idle,
diff --git a/rtl/bwm_link_status.sv b/rtl/bwm_link_status.sv
--- a/rtl/bwm_link_status.sv
+++ b/rtl/bwm_link_status.sv
@@ -5,7 +5,8 @@ module bwm_link_status (
   output logic [255:0]     link_sync,
   output logic [63:0][2:0] live_count,
   output logic [63:0]      live_changed,
-  output logic             link_event
+  output logic             link_event,
+  output logic             link_loss
 );
 
   // synchronizers
@@ -53,4 +54,13 @@ module bwm_link_status (
     end
   end
 
+  // loss of any sublink
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      link_loss <= 1'b0;
+    end else begin
+      link_loss <= |(link_previous & ~link_sync);
+    end
+  end
+
 endmodule
diff --git a/rtl/levin_bwm.sv b/rtl/levin_bwm.sv
--- a/rtl/levin_bwm.sv
+++ b/rtl/levin_bwm.sv
@@ -81,7 +81,7 @@ module levin_bwm (
 
   // AXI slave
   logic [7:0]  tick_div_setting;
-  logic [6:0]  irq_pending;
+  logic [7:0]  irq_pending;
   logic        core_not_ready;
   logic        request;
   logic        request_write;
@@ -145,6 +145,7 @@ module levin_bwm (
   logic [63:0][2:0] live_count;
   logic [63:0]      live_changed;
   logic             link_event;
+  logic             link_loss;
 
   bwm_link_status u_link_status (
     .clk(clk),
@@ -153,12 +154,13 @@ module levin_bwm (
     .link_sync(link_sync),
     .live_count(live_count),
     .live_changed(live_changed),
-    .link_event(link_event)
+    .link_event(link_event),
+    .link_loss(link_loss)
   );
 
   // core registers
   logic [7:0]        tick_div;
-  logic [6:0]        events;
+  logic [7:0]        events;
   logic              engine_idle;
   logic              pass_active;
   logic              command_start;
@@ -367,7 +369,7 @@ module levin_bwm (
     .bc_error_event(bc_error_event)
   );
 
-  assign events = {link_event, pass_done, group_error, capv_error, bc_error_event, table_error_event, flow_error_event};
+  assign events = {link_loss, link_event, pass_done, group_error, capv_error, bc_error_event, table_error_event, flow_error_event};
 
   // error collector
   bwm_error_collector u_error_collector (
