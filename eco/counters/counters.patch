diff --git a/rtl/vue.sv b/rtl/vue.sv
index dc6ee30..8e6c6d6 100644
--- a/rtl/vue.sv
+++ b/rtl/vue.sv
@@ -122,6 +122,8 @@ module vue import vue_pkg::*; (
   logic                       command_flush;
   logic                       command_drain;
   logic                       clear_counters;
+  logic [5:0]                 counter_write;
+  logic [31:0]                counter_value;
   logic                       cfg_op;
   logic                       cfg_clear;
   logic [WINDOW_BITS-1:0]     window;
@@ -857,6 +859,8 @@ module vue import vue_pkg::*; (
     .clk             (clk),
     .reset           (bank_aligned_reset),
     .clear           (clear_counters),
+    .counter_write   (counter_write),
+    .counter_value   (counter_value),
     .accepted_events (accepted_events),
     .dropped_events  (dropped_events),
     .merged_events   (merged_events),
@@ -899,7 +903,9 @@ module vue import vue_pkg::*; (
     .command_run    (command_run),
     .command_flush  (command_flush),
     .command_drain  (command_drain),
-    .clear_counters (clear_counters)
+    .clear_counters (clear_counters),
+    .counter_write  (counter_write),
+    .counter_value  (counter_value)
   );
 
   vue_apb_slave u_apb_slave (
diff --git a/rtl/vue_counters.sv b/rtl/vue_counters.sv
index b42a5ca..af34544 100644
--- a/rtl/vue_counters.sv
+++ b/rtl/vue_counters.sv
@@ -1,8 +1,10 @@
-// The six status counters
+// The six status counters, each set by a write of its register
 module vue_counters import vue_pkg::*; (
   input  logic             clk,
   input  logic             reset,
   input  logic             clear,
+  input  logic [5:0]       counter_write,
+  input  logic [31:0]      counter_value,
   input  logic [PORTS-1:0] accepted_events,
   input  logic [PORTS-1:0] dropped_events,
   input  logic [BANKS-1:0] merged_events,
@@ -20,61 +22,73 @@ module vue_counters import vue_pkg::*; (
   vue_event_counter #(
     .EVENTS (PORTS)
   ) u_accepted (
-    .clk    (clk),
-    .reset  (reset),
-    .clear  (clear),
-    .events (accepted_events),
-    .value  (accepted)
+    .clk        (clk),
+    .reset      (reset),
+    .clear      (clear),
+    .load       (counter_write[0]),
+    .load_value (counter_value),
+    .events     (accepted_events),
+    .value      (accepted)
   );
 
   vue_event_counter #(
     .EVENTS (PORTS)
   ) u_dropped (
-    .clk    (clk),
-    .reset  (reset),
-    .clear  (clear),
-    .events (dropped_events),
-    .value  (dropped)
+    .clk        (clk),
+    .reset      (reset),
+    .clear      (clear),
+    .load       (counter_write[1]),
+    .load_value (counter_value),
+    .events     (dropped_events),
+    .value      (dropped)
   );
 
   vue_event_counter #(
     .EVENTS (BANKS)
   ) u_merged (
-    .clk    (clk),
-    .reset  (reset),
-    .clear  (clear),
-    .events (merged_events),
-    .value  (merged)
+    .clk        (clk),
+    .reset      (reset),
+    .clear      (clear),
+    .load       (counter_write[2]),
+    .load_value (counter_value),
+    .events     (merged_events),
+    .value      (merged)
   );
 
   vue_event_counter #(
     .EVENTS (BANKS)
   ) u_rmw (
-    .clk    (clk),
-    .reset  (reset),
-    .clear  (clear),
-    .events (rmw_events),
-    .value  (rmw)
+    .clk        (clk),
+    .reset      (reset),
+    .clear      (clear),
+    .load       (counter_write[3]),
+    .load_value (counter_value),
+    .events     (rmw_events),
+    .value      (rmw)
   );
 
   vue_event_counter #(
     .EVENTS (1)
   ) u_stall (
-    .clk    (clk),
-    .reset  (reset),
-    .clear  (clear),
-    .events (stall_event),
-    .value  (stall)
+    .clk        (clk),
+    .reset      (reset),
+    .clear      (clear),
+    .load       (counter_write[4]),
+    .load_value (counter_value),
+    .events     (stall_event),
+    .value      (stall)
   );
 
   vue_event_counter #(
     .EVENTS (1)
   ) u_drained (
-    .clk    (clk),
-    .reset  (reset),
-    .clear  (clear),
-    .events (drained_event),
-    .value  (drained)
+    .clk        (clk),
+    .reset      (reset),
+    .clear      (clear),
+    .load       (counter_write[5]),
+    .load_value (counter_value),
+    .events     (drained_event),
+    .value      (drained)
   );
 
 endmodule
diff --git a/rtl/vue_event_counter.sv b/rtl/vue_event_counter.sv
index cdecc4e..9b4201c 100644
--- a/rtl/vue_event_counter.sv
+++ b/rtl/vue_event_counter.sv
@@ -1,10 +1,12 @@
-// 32-bit wrapping event counter, cleared on command
+// 32-bit saturating event counter, cleared on command and set by a write
 module vue_event_counter #(
   parameter int EVENTS = 1
 ) (
   input  logic              clk,
   input  logic              reset,
   input  logic              clear,
+  input  logic              load,
+  input  logic [31:0]       load_value,
   input  logic [EVENTS-1:0] events,
   output logic [31:0]       value
 );
@@ -14,6 +16,8 @@ module vue_event_counter #(
   logic [EVENTS-1:0]    events_seen;
   logic [STEP_BITS-1:0] step_sum;
   logic [STEP_BITS-1:0] step;
+  logic [32:0]          value_sum;
+  logic [31:0]          value_next;
 
   always_comb begin
     step_sum = '0;
@@ -22,16 +26,25 @@ module vue_event_counter #(
     end
   end
 
-  // A clear also drops the events still in the pipeline
+  // The count stops at the top instead of wrapping
+  assign value_sum = {1'b0, value} + 33'(step);
+  assign value_next = value_sum[32] ? '1 : value_sum[31:0];
+
+  // A clear or a write also drops the events still in the pipeline, and a
+  // clear wins over a write
   always_ff @(posedge clk) begin
     if (reset || clear) begin
       events_seen <= '0;
       step <= '0;
       value <= '0;
+    end else if (load) begin
+      events_seen <= '0;
+      step <= '0;
+      value <= load_value;
     end else begin
       events_seen <= events;
       step <= step_sum;
-      value <= value + 32'(step);
+      value <= value_next;
     end
   end
 
diff --git a/rtl/vue_reg_core.sv b/rtl/vue_reg_core.sv
index 100f5aa..ad9dc07 100644
--- a/rtl/vue_reg_core.sv
+++ b/rtl/vue_reg_core.sv
@@ -4,7 +4,8 @@
 // own registers. We serve it in one cycle, load the read data register and
 // raise the acknowledge, which stays up until the request falls. After a
 // reset a request is served only once it has been seen low, so an access
-// started before the reset is never performed after it.
+// started before the reset is never performed after it. A write to a counter
+// sets it in the cycle that serves the access, in any state.
 module vue_reg_core import vue_pkg::*; (
   input  logic                   clk,
   input  logic                   reset,
@@ -35,7 +36,9 @@ module vue_reg_core import vue_pkg::*; (
   output logic                   command_run,
   output logic                   command_flush,
   output logic                   command_drain,
-  output logic                   clear_counters
+  output logic                   clear_counters,
+  output logic [5:0]             counter_write,
+  output logic [31:0]            counter_value
 );
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -153,6 +156,15 @@ module vue_reg_core import vue_pkg::*; (
     end
   end
 
+  // Counter writes, in the order of vue_counters
+  assign counter_value = write_data;
+  assign counter_write[0] = serve && write && address == ADDRESS_ACCEPTED;
+  assign counter_write[1] = serve && write && address == ADDRESS_DROPPED;
+  assign counter_write[2] = serve && write && address == ADDRESS_MERGED;
+  assign counter_write[3] = serve && write && address == ADDRESS_RMW;
+  assign counter_write[4] = serve && write && address == ADDRESS_STALL;
+  assign counter_write[5] = serve && write && address == ADDRESS_DRAINED;
+
   // Status error, sticky and cleared by writing one
   always_ff @(posedge clk) begin
     if (reset) begin
