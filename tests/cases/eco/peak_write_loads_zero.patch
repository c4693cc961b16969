Deliberate fault: a write of PEAK_SHARED loads 0 in place of the S of the write's own cycle. The pool's assertion on the restart value must fail the config run of make eco-bench.

--- a/rtl/cpe_pool.sv
+++ b/rtl/cpe_pool.sv
@@ -630,7 +630,9 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       peak_shared <= '0;
-    end else if (peak_clear || shared_held > peak_shared) begin
+    end else if (peak_clear) begin
+      peak_shared <= '0;
+    end else if (shared_held > peak_shared) begin
       peak_shared <= shared_held;
     end
   end
