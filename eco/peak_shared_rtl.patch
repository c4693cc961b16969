--- a/rtl/cpe_pool.sv
+++ b/rtl/cpe_pool.sv
@@ -102,6 +102,7 @@
 
   // ACCOUNTS
   logic [11:0]             shared_held;          // S
+  logic [11:0]             peak_shared;          // P, highest S since reset or the last write
   logic [11:0]             watermark;            // W
   logic [11:0]             dropped;              // D
   logic [11:0]             floor_sum;            // sum of max(F, Hf)
@@ -149,6 +150,7 @@
   logic                    sel_dropped;
   logic                    sel_inject;
   logic                    sel_shared;
+  logic                    sel_peak;
   logic                    sel_counter;
   logic [11:0]             old_max;
   logic [11:0]             new_max;
@@ -161,8 +163,11 @@
   logic                    watermark_over;
   logic                    watermark_accept;
   logic                    status_clear;
+  logic                    peak_clear;
   logic                    inject_write;
   logic [3:0]              reply_status;
+  logic [3:0]              reply_status_out;
+  logic [63:0]             reply_value_out;
   logic [63:0]             reply_value;
   logic                    reply_clk;
   logic                    reply_taken;
@@ -511,6 +516,7 @@
   assign sel_dropped = decide_addr == 12'h202;
   assign sel_inject = decide_addr == 12'h203;
   assign sel_shared = decide_addr == 12'h204;
+  assign sel_peak = decide_addr == 12'h206;
   assign sel_counter = decide_addr[11:2] == 10'h082;
 
   // FLOOR WRITE
@@ -616,6 +622,26 @@
     end
   end
 
+  // PEAK OF S
+  // S is taken as it stands in each cycle, before that cycle's grants and
+  // frees. A write restarts the peak from the S of its own cycle.
+  assign peak_clear = decide_access && decide_write && sel_peak;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      peak_shared <= '0;
+    end else if (peak_clear || shared_held > peak_shared) begin
+      peak_shared <= shared_held;
+    end
+  end
+
+`ifndef SYNTHESIS
+  // Ports show neither the decision cycle of a write nor S in it, so the
+  // restart value is checked here.
+  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
+    peak_clear |=> peak_shared == $past(shared_held));
+`endif
+
   // COUNTERS
   // Each ratio pair counts in one cycle: requests and grants at the decision,
   // queued frees and taken frees at the take.
@@ -710,6 +736,11 @@
     end
   end
 
+  // No other register answers at the peak's address, so its reply is laid
+  // over the others' rather than joining their selection.
+  assign reply_status_out = sel_peak ? REPLY_DONE : reply_status;
+  assign reply_value_out = (sel_peak && !decide_write) ? {52'd0, peak_shared} : reply_value;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       reply_valid <= 1'b0;
@@ -728,7 +759,7 @@
   );
 
   always_ff @(posedge reply_clk) begin
-    reply_data <= {KIND_REPLY, 2'b00, 1'b1, decide_write, reply_status, decide_addr, decide_data, 24'd0, reply_value};
+    reply_data <= {KIND_REPLY, 2'b00, 1'b1, decide_write, reply_status_out, decide_addr, decide_data, 24'd0, reply_value_out};
   end
 
   // FREES
