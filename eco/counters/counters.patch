diff --git a/design.json b/design.json
index b28352b..9a9f5fb 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=apb_reset",
       "+test=cache_oldest",
       "+test=saturate",
-      "+test=fairness"
+      "+test=fairness",
+      "+test=counters"
     ]
   },
   "spec": "doc/interface.rst",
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
diff --git a/tb/vue_tb.sv b/tb/vue_tb.sv
index 1d0369c..99498b0 100644
--- a/tb/vue_tb.sv
+++ b/tb/vue_tb.sv
@@ -525,10 +525,15 @@ module vue_tb;
 
     for (int p = 0; p < 4; p++) begin
       if (free[p]) begin
-        if (port_queue[p].size() > 0)
-          item = port_queue[p].pop_front();
-        else
+        // Pop in a statement of its own. Verilator turns an if-else of two
+        // assignments into one conditional that evaluates both arms, and the
+        // pop then ran before the size test and lost each port's last item.
+        if (port_queue[p].size() > 0) begin
+          item = port_queue[p][0];
+          port_queue[p].delete(0);
+        end else begin
           item = generate_item(p, used_banks, chosen, chosen_valid);
+        end
         upd_valid[p] = item.valid;
         upd_data[p] = item.data;
       end
@@ -1508,13 +1513,15 @@ module vue_tb;
     write_reg(REG_CTRL, 32'h0);
     write_reg(REG_WINDOW, 32'h0);
 
-    // Read-only registers ignore writes without error
+    // ID ignores writes, the counters take them, neither with an error
     foreach (registers[i]) begin
       if (registers[i] == REG_ID || registers[i] >= REG_ACCEPTED) begin
-        write_reg(registers[i], $urandom | 32'h1);
-        expect_reg(registers[i], (registers[i] == REG_ID) ? ID_VALUE : 32'h0, "after a write to a read-only register");
+        data = $urandom | 32'h1;
+        write_reg(registers[i], data);
+        expect_reg(registers[i], (registers[i] == REG_ID) ? ID_VALUE : data, "after a write to ID or a counter");
       end
     end
+    expect_status(STATE_IDLE, 1'b0, "after writes to ID and the counters");
     write_reg(REG_STATUS, 32'hFFFF_FEFF);
     expect_reg(REG_STATUS, 32'h0, "STATUS after a write of its other bits");
 
@@ -2231,6 +2238,310 @@ module vue_tb;
     check_counters("after the drain", merged, stall);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Counters: saturation at the top, writes in every state, writes and
+  // CLEAR_COUNTERS meeting traffic
+
+  localparam logic [31:0] COUNTER_TOP = 32'hFFFF_FFFF;
+
+  logic [11:0] counter_regs [6] = '{REG_ACCEPTED, REG_DROPPED, REG_MERGED, REG_RMW, REG_STALL, REG_DRAINED};
+  string       counter_names [6] = '{"ACCEPTED", "DROPPED", "MERGED", "RMW", "STALL", "DRAINED"};
+  int          hot_locals [8][2];
+
+  // Long enough for every event in flight to reach its counter
+  task automatic settle();
+    repeat (40) @(posedge clk);
+  endtask
+
+  task automatic wait_idle_state(input string what);
+    logic [31:0] status;
+    status = 32'(STATE_INIT);
+    for (int n = 0; n < 60 && status[2:0] != 3'(STATE_IDLE); n++)
+      read_reg(REG_STATUS, status);
+    if (status !== 32'(STATE_IDLE))
+      fail($sformatf("%s: STATUS %08h, expected IDLE without ERR", what, status));
+  endtask
+
+  // One update on each port in one cycle, to four different banks
+  task automatic queue_step(input bit outside);
+    int first;
+    logic [13:0] offset;
+    first = $urandom % 8;
+    for (int p = 0; p < 4; p++) begin
+      offset = offset_of((first + p) % 8, $urandom % LOCAL_INDICES);
+      port_queue[p].push_back(outside ? outside_item(offset) : update_item(offset, new_value(1'b0)));
+    end
+  endtask
+
+  // Two vertices in each bank, four banks in each cycle
+  task automatic queue_hot_round();
+    for (int k = 0; k < 2; k++)
+      for (int half = 0; half < 2; half++)
+        for (int p = 0; p < 4; p++)
+          port_queue[p].push_back(update_item(offset_of(p + 4 * half, hot_locals[p + 4 * half][k]), new_value(1'b0)));
+  endtask
+
+  // ACCEPTED or DROPPED, which the bench counts exactly
+  task automatic saturate_port_counter(input int index, input bit outside);
+    logic [11:0] addr;
+    logic [31:0] gap;
+    logic [31:0] written;
+    string name;
+    addr = counter_regs[index];
+    name = counter_names[index];
+
+    // Preset, then steps of four, the second across the top
+    gap = 32'(5 + $urandom % 3);
+    write_reg(addr, COUNTER_TOP - gap);
+    expect_reg(addr, COUNTER_TOP - gap, {name, " preset below the top"});
+    queue_step(outside);
+    wait_traffic(1000);
+    settle();
+    expect_reg(addr, COUNTER_TOP - gap + 4, {name, " after one step of four"});
+    queue_step(outside);
+    wait_traffic(1000);
+    settle();
+    expect_reg(addr, COUNTER_TOP, {name, " after a step of four across the top"});
+    repeat (10)
+      queue_step(outside);
+    wait_traffic(1000);
+    settle();
+    expect_reg(addr, COUNTER_TOP, {name, " after more updates at the top"});
+
+    // Counting resumes from a written value
+    written = 32'h100 + ($urandom % 32'h1000);
+    write_reg(addr, written);
+    expect_reg(addr, written, {name, " written at the top"});
+    repeat (5)
+      queue_step(outside);
+    wait_traffic(1000);
+    settle();
+    expect_reg(addr, written + 32'd20, {name, " twenty updates after the write"});
+  endtask
+
+  task automatic test_counters();
+    logic [31:0] values [6];
+    logic [31:0] written, accepted, dropped, stall, merged, rmw, hits, writes;
+    logic [31:0] accepted_low, accepted_high, dropped_low, dropped_high;
+    logic [31:0] written_accepted, written_merged, written_rmw;
+    longint start;
+    int words;
+    power_up();
+    random_configure(1'b0, 1'b0);
+    clear_counters();
+
+    // A write sets its own counter alone
+    foreach (values[i])
+      values[i] = '0;
+    foreach (counter_regs[i]) begin
+      values[i] = $urandom | 32'h1;
+      write_reg(counter_regs[i], values[i]);
+      foreach (counter_regs[j])
+        expect_reg(counter_regs[j], values[j], {"after a write of ", counter_names[i]});
+    end
+    expect_status(STATE_IDLE, 1'b0, "after the counter writes in IDLE");
+
+    // A write during INIT
+    for (int i = 0; i < VERTICES; i++)
+      expected[i] = init_value;
+    write_reg(REG_CMD, CMD_INIT);
+    written = $urandom;
+    write_reg(REG_RMW, written);
+    expect_status(STATE_INIT, 1'b0, "after an RMW write in INIT");
+    wait_idle_state("INIT with an RMW write");
+    expect_reg(REG_RMW, written, "RMW written in INIT");
+
+    // ACCEPTED and DROPPED
+    clear_counters();
+    do_run();
+    saturate_port_counter(0, 1'b0);
+    saturate_port_counter(1, 1'b1);
+    if (count_accepted != 32'd68 || count_dropped != 32'd68)
+      fail($sformatf("bench sent %0d in-window and %0d outside updates, expected 68 each",
+                     count_accepted, count_dropped));
+
+    // STALL from four ports on one bank
+    write_reg(REG_STALL, COUNTER_TOP - 40);
+    expect_reg(REG_STALL, COUNTER_TOP - 40, "STALL preset below the top");
+    target_bank = $urandom % 8;
+    start_traffic(TRAFFIC_BANK, 60, 100);
+    repeat (100) @(posedge clk);
+    expect_reg(REG_STALL, COUNTER_TOP, "STALL during traffic on one bank");
+    wait_traffic(5000);
+    expect_reg(REG_STALL, COUNTER_TOP, "STALL after more traffic on one bank");
+
+    // The bank works off its queue before the write, so that no head waits for a credit after it
+    repeat (200) @(posedge clk);
+    written = 32'h200 + ($urandom % 32'h1000);
+    write_reg(REG_STALL, written);
+    expect_reg(REG_STALL, written, "STALL written at the top");
+    start_traffic(TRAFFIC_PEAK, 50, 100);
+    wait_traffic(5000);
+    settle();
+    expect_reg(REG_STALL, written, "STALL after traffic with every head on its own bank");
+    accepted_low = count_accepted;
+    start = cycle;
+    start_traffic(TRAFFIC_BANK, 30, 100);
+    wait_traffic(5000);
+    settle();
+    read_reg(REG_STALL, stall);
+    if (stall < written + (count_accepted - accepted_low) / 2 || stall > written + 32'(cycle - start))
+      fail($sformatf("STALL %0d after %0d updates to one bank in %0d cycles, written %0d",
+                     stall, count_accepted - accepted_low, cycle - start, written));
+    do_flush();
+
+    // MERGED from hits in four banks in one cycle
+    for (int b = 0; b < 8; b++) begin
+      hot_locals[b][0] = $urandom % LOCAL_INDICES;
+      hot_locals[b][1] = hot_locals[b][0] ^ (1 + $urandom % (LOCAL_INDICES - 1));
+    end
+    do_run();
+    queue_hot_round();
+    wait_traffic(1000);
+    settle();
+    write_reg(REG_MERGED, COUNTER_TOP - 3);
+    expect_reg(REG_MERGED, COUNTER_TOP - 3, "MERGED preset below the top");
+    queue_hot_round();
+    wait_traffic(1000);
+    settle();
+    expect_reg(REG_MERGED, COUNTER_TOP, "MERGED after hits in four banks at once");
+    repeat (4)
+      queue_hot_round();
+    wait_traffic(1000);
+    settle();
+    expect_reg(REG_MERGED, COUNTER_TOP, "MERGED after more hits at the top");
+
+    // RMW from the write-back of sixteen entries by the flush
+    write_reg(REG_RMW, COUNTER_TOP - 3);
+    expect_reg(REG_RMW, COUNTER_TOP - 3, "RMW preset below the top");
+    do_flush();
+    expect_reg(REG_RMW, COUNTER_TOP, "RMW after the flush of every bank");
+    do_run();
+    start_traffic(TRAFFIC_RANDOM, 100, 100);
+    wait_traffic(5000);
+    do_flush();
+    expect_reg(REG_RMW, COUNTER_TOP, "RMW after evictions at the top");
+    expect_reg(REG_MERGED, COUNTER_TOP, "MERGED after a pass at the top");
+
+    // Counting resumes from written values, by the exact hits of sparse streams
+    written_accepted = $urandom >> 4;
+    written_merged = $urandom >> 4;
+    written_rmw = $urandom >> 4;
+    write_reg(REG_ACCEPTED, written_accepted);
+    write_reg(REG_MERGED, written_merged);
+    write_reg(REG_RMW, written_rmw);
+    do_init();
+    accepted_low = count_accepted;
+    do_run();
+    queue_sparse_sequence(100, hits, writes);
+    wait_traffic(5000);
+    do_flush();
+    read_reg(REG_ACCEPTED, accepted);
+    read_reg(REG_MERGED, merged);
+    read_reg(REG_RMW, rmw);
+    if (accepted !== written_accepted + (count_accepted - accepted_low))
+      fail($sformatf("ACCEPTED %0d, written %0d, bench counted %0d since", accepted, written_accepted,
+                     count_accepted - accepted_low));
+    if (merged !== written_merged + hits)
+      fail($sformatf("MERGED %0d, written %0d, with %0d hits since", merged, written_merged, hits));
+    if (rmw !== written_rmw + writes)
+      fail($sformatf("RMW %0d, written %0d, with %0d writes since", rmw, written_rmw, writes));
+    if (accepted - written_accepted !== (merged - written_merged) + (rmw - written_rmw))
+      fail("ACCEPTED, MERGED and RMW moved apart from their written values");
+
+    // DRAINED to the top, then a write in DRAIN while the sink holds off
+    write_reg(REG_DRAINED, COUNTER_TOP - 300);
+    expect_reg(REG_DRAINED, COUNTER_TOP - 300, "DRAINED preset below the top");
+    start_drain(SINK_ALWAYS, 100);
+    while (drain_word < 600)
+      @(posedge clk);
+    sink_mode = SINK_LOW;
+    settle();
+    expect_reg(REG_DRAINED, COUNTER_TOP, "DRAINED after 600 words");
+    words = drain_word;
+    written = 32'h1000 + ($urandom % 32'h1000);
+    write_reg(REG_DRAINED, written);
+    expect_status(STATE_DRAIN, 1'b0, "after a DRAINED write in DRAIN");
+    expect_reg(REG_DRAINED, written, "DRAINED written in DRAIN");
+    if (drain_word != words)
+      fail("drain words taken with drn_ready low");
+    sink_mode = SINK_ALWAYS;
+    finish_drain();
+    expect_reg(REG_DRAINED, written + 32'(DRAIN_WORDS - words), "DRAINED at the end of the drain");
+
+    // Writes meeting steady traffic
+    outside_percent = 10;
+    start_traffic(TRAFFIC_RANDOM, 1000000, 100);
+    do_run();
+    repeat (100) @(posedge clk);
+    written_accepted = 32'h1000 + ($urandom % 32'h1000);
+    accepted_low = count_accepted;
+    write_reg(REG_ACCEPTED, written_accepted);
+    accepted_high = count_accepted;
+    written = 32'h1000 + ($urandom % 32'h1000);
+    dropped_low = count_dropped;
+    write_reg(REG_DROPPED, written);
+    dropped_high = count_dropped;
+    expect_status(STATE_RUN, 1'b0, "after counter writes in RUN");
+    repeat (100) @(posedge clk);
+    stop_traffic();
+    wait_traffic(2000);
+    settle();
+    read_reg(REG_ACCEPTED, accepted);
+    read_reg(REG_DROPPED, dropped);
+    if (accepted < written_accepted + (count_accepted - accepted_high) ||
+        accepted > written_accepted + (count_accepted - accepted_low))
+      fail($sformatf("ACCEPTED %0d after a write of %0d under traffic, bench bounds %0d to %0d", accepted,
+                     written_accepted, written_accepted + (count_accepted - accepted_high),
+                     written_accepted + (count_accepted - accepted_low)));
+    if (dropped < written + (count_dropped - dropped_high) || dropped > written + (count_dropped - dropped_low))
+      fail($sformatf("DROPPED %0d after a write of %0d under traffic, bench bounds %0d to %0d", dropped,
+                     written, written + (count_dropped - dropped_high), written + (count_dropped - dropped_low)));
+
+    // The top written under traffic, then CLEAR_COUNTERS
+    start_traffic(TRAFFIC_RANDOM, 1000000, 100);
+    repeat (50) @(posedge clk);
+    write_reg(REG_ACCEPTED, COUNTER_TOP);
+    write_reg(REG_DRAINED, COUNTER_TOP);
+    expect_reg(REG_ACCEPTED, COUNTER_TOP, "ACCEPTED written to the top under traffic");
+    expect_reg(REG_DRAINED, COUNTER_TOP, "DRAINED written to the top in RUN");
+    accepted_low = count_accepted;
+    dropped_low = count_dropped;
+    write_reg(REG_CMD, CMD_CLEAR_COUNTERS);
+    accepted_high = count_accepted;
+    dropped_high = count_dropped;
+    expect_status(STATE_RUN, 1'b0, "after CLEAR_COUNTERS in RUN");
+    repeat (100) @(posedge clk);
+    stop_traffic();
+    wait_traffic(2000);
+    settle();
+    read_reg(REG_ACCEPTED, accepted);
+    read_reg(REG_DROPPED, dropped);
+    if (accepted < count_accepted - accepted_high || accepted > count_accepted - accepted_low)
+      fail($sformatf("ACCEPTED %0d after CLEAR_COUNTERS at the top under traffic, bench bounds %0d to %0d",
+                     accepted, count_accepted - accepted_high, count_accepted - accepted_low));
+    if (dropped < count_dropped - dropped_high || dropped > count_dropped - dropped_low)
+      fail($sformatf("DROPPED %0d after CLEAR_COUNTERS under traffic, bench bounds %0d to %0d",
+                     dropped, count_dropped - dropped_high, count_dropped - dropped_low));
+    expect_reg(REG_DRAINED, 32'h0, "DRAINED after CLEAR_COUNTERS at the top");
+    do_flush();
+    outside_percent = 0;
+
+    // CLEAR_COUNTERS with all six at the top, then a pass from zero
+    foreach (counter_regs[i])
+      write_reg(counter_regs[i], COUNTER_TOP);
+    foreach (counter_regs[i])
+      expect_reg(counter_regs[i], COUNTER_TOP, "written to the top in IDLE");
+    clear_counters();
+    check_counters_zero("after CLEAR_COUNTERS at the top");
+    do_run();
+    start_traffic(TRAFFIC_RANDOM, 200, 100);
+    wait_traffic(5000);
+    do_flush();
+    check_counters("after a pass from cleared counters", merged, stall);
+    expect_status(STATE_IDLE, 1'b0, "at the end");
+  endtask
+
   // ---------------------------------------------------------------------------
 
   // Each test runs in its own process, which keeps each compiled function small
@@ -2267,6 +2578,7 @@ module vue_tb;
       "cache_oldest": begin max_cycles = 60000; selected = 9; end
       "saturate": begin max_cycles = 60000; selected = 10; end
       "fairness": begin max_cycles = 60000; selected = 11; end
+      "counters": begin max_cycles = 60000; selected = 12; end
       default: begin
         fail($sformatf("unknown test %s", test_name));
         test_done = 1'b1;
@@ -2294,5 +2606,6 @@ module vue_tb;
   initial begin wait (selected == 9); test_cache_oldest(); test_done = 1'b1; end
   initial begin wait (selected == 10); test_saturate(); test_done = 1'b1; end
   initial begin wait (selected == 11); test_fairness(); test_done = 1'b1; end
+  initial begin wait (selected == 12); test_counters(); test_done = 1'b1; end
 
 endmodule
