Deliberate fault: a write of PEAK_SHARED leaves the peak of S as it was, in place of restarting it from the S of the write's cycle. The config and workload runs of make eco-bench must fail on it.

--- a/rtl/cpe_pool.sv
+++ b/rtl/cpe_pool.sv
@@ -630,7 +630,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       peak_shared <= '0;
-    end else if (peak_clear || shared_held > peak_shared) begin
+    end else if (shared_held > peak_shared) begin
       peak_shared <= shared_held;
     end
   end
