--- a/rtl/snn_cluster_access.sv
+++ b/rtl/snn_cluster_access.sv
@@ -11,7 +11,7 @@
   input  logic                      cmd_valid,
   input  logic                      cmd_write,
   input  logic [RING_ADDR_BITS-1:0] cmd_addr,
-  // Write data goes nowhere, as every write here is an address fault
+  // Write data goes nowhere, as a write here only clears a counter
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [RING_DATA_BITS-1:0] cmd_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -42,9 +42,9 @@
   logic [COUNT_BITS-1:0] snapshot;
   logic [COUNT_BITS-1:0] local_value;
 
-  // Only the counters are mapped here, and they are read-only
+  // Only the counters are mapped here, and a write clears one
   assign count_hit = (cmd_addr[23:20] == REGION_COUNTERS) & (cmd_addr[19:4] == '0)
-                   & (cmd_addr[3:0] <= CNT_TOP_HOLDS) & ~cmd_write;
+                   & (cmd_addr[3:0] <= CNT_TOP_HOLDS);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -85,6 +85,18 @@
   logic [COUNT_BITS-1:0] spikes_count;
   logic [COUNT_BITS-1:0] holds_count;
 
+  // A write to a counter clears it in the access's local cycle. That
+  // cycle's step is loaded, so no counted event is lost.
+  logic clear_step;
+  logic clear_events;
+  logic clear_spikes;
+  logic clear_holds;
+
+  assign clear_step   = local_step & cmd_write & (cmd_addr[23:20] == REGION_COUNTERS);
+  assign clear_events = clear_step & (cmd_addr[3:0] == CNT_TOP_EVENTS);
+  assign clear_spikes = clear_step & (cmd_addr[3:0] == CNT_TOP_SPIKES);
+  assign clear_holds  = clear_step & (cmd_addr[3:0] == CNT_TOP_HOLDS);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       event_step   <= 1'b0;
@@ -97,12 +109,23 @@
       event_step   <= event_inc;
       spike_step   <= spike_inc;
       hold_step    <= hold_inc;
-      events_count <= events_count + COUNT_BITS'(event_step);
-      spikes_count <= spikes_count + COUNT_BITS'(spike_step);
-      holds_count  <= holds_count + COUNT_BITS'(hold_step);
+      events_count <= clear_events ? COUNT_BITS'(event_step) : events_count + COUNT_BITS'(event_step);
+      spikes_count <= clear_spikes ? COUNT_BITS'(spike_step) : spikes_count + COUNT_BITS'(spike_step);
+      holds_count  <= clear_holds ? COUNT_BITS'(hold_step) : holds_count + COUNT_BITS'(hold_step);
     end
   end
 
+  // Clearing cycle keeps its step
+  clear_keeps_events: assert property (@(posedge clk) disable iff (!rst_n)
+    clear_events |=> events_count == COUNT_BITS'($past(event_step)))
+    else $error("top EVENTS clear lost its step");
+  clear_keeps_spikes: assert property (@(posedge clk) disable iff (!rst_n)
+    clear_spikes |=> spikes_count == COUNT_BITS'($past(spike_step)))
+    else $error("top SPIKES clear lost its step");
+  clear_keeps_holds: assert property (@(posedge clk) disable iff (!rst_n)
+    clear_holds |=> holds_count == COUNT_BITS'($past(hold_step)))
+    else $error("top HOLDS clear lost its step");
+
   always_comb begin
     case (cmd_addr[3:0])
       CNT_TOP_EVENTS: local_value = events_count;
--- a/rtl/snn_tile_access.sv
+++ b/rtl/snn_tile_access.sv
@@ -77,7 +77,7 @@
   assign ns_hit    = (region == REGION_NS) & (cmd_addr[19:8] == '0);
   assign reg_hit   = (region == REGION_REGS) & (cmd_addr[19:1] == '0);
   assign count_hit = (region == REGION_COUNTERS) & (cmd_addr[19:4] == '0)
-                   & (cmd_addr[3:0] <= CNT_SPIKES) & ~cmd_write;
+                   & (cmd_addr[3:0] <= CNT_SPIKES);
 
   // --------------------------------------------------------------------------
   // Access sequence
@@ -183,7 +183,7 @@
     if (!rst_n) begin
       threshold <= THRESHOLD_RESET;
       v_reset   <= V_RESET_RESET;
-    end else if (local_step && cmd_write) begin
+    end else if (local_step && cmd_write && region == REGION_REGS) begin
       if (cmd_addr[0] == REG_THRESHOLD[0]) begin
         threshold <= cmd_wdata[STATE_BITS-1:0];
       end else begin
@@ -228,6 +228,24 @@
     end
   end
 
+  // A write to a counter clears it in the cycle in which a register write
+  // would act. That cycle's step is loaded, so no counted event is lost.
+  logic clear_step;
+  logic clear_events;
+  logic clear_syn_events;
+  logic clear_dropped;
+  logic clear_rb_sat;
+  logic clear_ns_sat;
+  logic clear_spikes;
+
+  assign clear_step       = local_step & cmd_write & (region == REGION_COUNTERS);
+  assign clear_events     = clear_step & (cmd_addr[3:0] == CNT_EVENTS);
+  assign clear_syn_events = clear_step & (cmd_addr[3:0] == CNT_SYN_EVENTS);
+  assign clear_dropped    = clear_step & (cmd_addr[3:0] == CNT_DROPPED);
+  assign clear_rb_sat     = clear_step & (cmd_addr[3:0] == CNT_RB_SAT);
+  assign clear_ns_sat     = clear_step & (cmd_addr[3:0] == CNT_NS_SAT);
+  assign clear_spikes     = clear_step & (cmd_addr[3:0] == CNT_SPIKES);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       events_count     <= '0;
@@ -237,15 +255,35 @@
       ns_sat_count     <= '0;
       spikes_count     <= '0;
     end else begin
-      events_count     <= events_count + COUNT_BITS'(event_step);
-      syn_events_count <= syn_events_count + COUNT_BITS'(syn_step);
-      dropped_count    <= dropped_count + COUNT_BITS'(drop_step);
-      rb_sat_count     <= rb_sat_count + COUNT_BITS'(rb_sat_step);
-      ns_sat_count     <= ns_sat_count + COUNT_BITS'(ns_sat_step);
-      spikes_count     <= spikes_count + COUNT_BITS'(spike_step);
+      events_count     <= clear_events ? COUNT_BITS'(event_step) : events_count + COUNT_BITS'(event_step);
+      syn_events_count <= clear_syn_events ? COUNT_BITS'(syn_step) : syn_events_count + COUNT_BITS'(syn_step);
+      dropped_count    <= clear_dropped ? COUNT_BITS'(drop_step) : dropped_count + COUNT_BITS'(drop_step);
+      rb_sat_count     <= clear_rb_sat ? COUNT_BITS'(rb_sat_step) : rb_sat_count + COUNT_BITS'(rb_sat_step);
+      ns_sat_count     <= clear_ns_sat ? COUNT_BITS'(ns_sat_step) : ns_sat_count + COUNT_BITS'(ns_sat_step);
+      spikes_count     <= clear_spikes ? COUNT_BITS'(spike_step) : spikes_count + COUNT_BITS'(spike_step);
     end
   end
 
+  // Clearing cycle keeps its step
+  clear_keeps_events: assert property (@(posedge clk) disable iff (!rst_n)
+    clear_events |=> events_count == COUNT_BITS'($past(event_step)))
+    else $error("EVENTS clear lost its step");
+  clear_keeps_syn_events: assert property (@(posedge clk) disable iff (!rst_n)
+    clear_syn_events |=> syn_events_count == COUNT_BITS'($past(syn_step)))
+    else $error("SYN_EVENTS clear lost its step");
+  clear_keeps_dropped: assert property (@(posedge clk) disable iff (!rst_n)
+    clear_dropped |=> dropped_count == COUNT_BITS'($past(drop_step)))
+    else $error("DROPPED clear lost its step");
+  clear_keeps_rb_sat: assert property (@(posedge clk) disable iff (!rst_n)
+    clear_rb_sat |=> rb_sat_count == COUNT_BITS'($past(rb_sat_step)))
+    else $error("RB_SAT clear lost its step");
+  clear_keeps_ns_sat: assert property (@(posedge clk) disable iff (!rst_n)
+    clear_ns_sat |=> ns_sat_count == COUNT_BITS'($past(ns_sat_step)))
+    else $error("NS_SAT clear lost its step");
+  clear_keeps_spikes: assert property (@(posedge clk) disable iff (!rst_n)
+    clear_spikes |=> spikes_count == COUNT_BITS'($past(spike_step)))
+    else $error("SPIKES clear lost its step");
+
   // Snapshot of a register or counter
   always_comb begin
     local_value = '0;
