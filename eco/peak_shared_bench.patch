--- a/tb/cpe_bench_pkg.sv
+++ b/tb/cpe_bench_pkg.sv
@@ -399,6 +399,8 @@
     // since the bound is on the answer to each request (the pool limits run
     // bounds how long a busy step waits to win). A core reset loses the
     // requests in flight, so they are dropped while a slice's rst_n is low.
+    // The grants, frees and free credits at the pins also give the model S
+    // cycle by cycle, for the peak of S.
     function void watch_slice_pins();
       int tag;
       int latency;
@@ -408,6 +410,7 @@
             pin_request_open[s][t] = 0;
           continue;
         end
+        watch_free_pins(s);
         if (port.grant_valid[s] === 1'b1) begin
           if ($isunknown(port.grant_tag[s]) || $isunknown(port.grant_status[s])) begin
             bench_fail($sformatf("slice %0d: answer at the grant pins with tag %b and status %b", s,
@@ -419,6 +422,8 @@
                                    s, tag, port.grant_status[s]));
             end else begin
               pin_request_open[s][tag] = 0;
+              if (port.grant_status[s] == 2'd1)
+                model.pin_grant(shared_labels(s, "grant", pin_request_count[s][tag], port.grant_floor[s]));
               latency = int'(cycle - pin_request_cycle[s][tag]) + PIN_LATENCY_EXTRA;
               if (latency > pin_latency_worst[s])
                 pin_latency_worst[s] = latency;
@@ -451,6 +456,32 @@
             pin_request_open[s][t] = 0;
           end
       end
+      model.track_shared();
+    endfunction
+
+    // Handles of a grant or free labelled shared, of count handles
+    function int shared_labels(int slice, string what, int count, logic [3:0] labels);
+      int shared;
+      shared = 0;
+      for (int i = 0; i < 4 && i < count; i++) begin
+        if ($isunknown(labels[i]))
+          bench_fail($sformatf("slice %0d: %s of %0d handles with labels %b at the slice pins", slice, what, count, labels));
+        else if (!labels[i])
+          shared++;
+      end
+      return shared;
+    endfunction
+
+    // A credit is for the oldest free of the slice, so it is taken first
+    function void watch_free_pins(int slice);
+      if (port.free_credit[slice] === 1'b1)
+        model.pin_free_credit(slice);
+      if (port.free_valid[slice] === 1'b1) begin
+        if ($isunknown(port.free_count[slice]))
+          bench_fail($sformatf("slice %0d: free with count %b at the slice pins", slice, port.free_count[slice]));
+        else
+          model.pin_free(slice, shared_labels(slice, "free", port.free_count[slice], port.free_floor[slice]));
+      end
     endfunction
 
     // The worst of every request of the run, in the units of
@@ -1190,6 +1221,64 @@
                                GRANT_LATENCY_LIMIT));
     endtask
 
+    // PEAK OF S
+    // The model judges each PEAK_SHARED read at its reply, and fails a read
+    // whose value it cannot tell exactly, so the reads are placed where P
+    // cannot change between the read's entry and its reply.
+    function cpe_request peak_read();
+      return issue(0, PEAK_SHARED, 0);
+    endfunction
+
+    // A read while the traffic moves S below P. The slice pins must show S
+    // change in the cycles in which the pool can decide the read; a read in
+    // a lull of the traffic is checked too, and another one follows it.
+    task peak_read_moving();
+      cpe_request read;
+      for (int attempt = 0; attempt < 20; attempt++) begin
+        read = peak_read();
+        await(read);
+        if (model.shared_moved(read.entered + 1, read.replied - 1)) begin
+          note($sformatf("PEAK_SHARED read %0d, entered in cycle %0d and came back in %0d with S from %0d to %0d",
+                         read.result, read.entered, read.replied,
+                         model.shared_low_least(read.entered + 1, read.replied - 1),
+                         model.shared_high_most(read.entered + 1, read.replied - 1)));
+          return;
+        end
+        tick(random.range(5, 40));
+      end
+      bench_fail("bench: S did not move while any of 20 PEAK_SHARED reads could be decided");
+    endtask
+
+    // At a quiet point the last frees reach the pool and their credits come
+    // back to the slices, after which S is known exactly from the slice pins
+    // and must be the shared handles still held.
+    task wait_shared_known(int shared, int limit);
+      int waited;
+      waited = 0;
+      while ((model.shared_low(cycle) != shared || model.shared_high(cycle) != shared) && waited <= limit) begin
+        tick(1);
+        waited++;
+      end
+      if (model.shared_low(cycle) != shared || model.shared_high(cycle) != shared)
+        bench_fail($sformatf("S is %0d to %0d at the slice pins %0d cycles after the traffic drained, expected %0d",
+                             model.shared_low(cycle), model.shared_high(cycle), limit, shared));
+    endtask
+
+    // At a quiet point, hold steps of four shared buffers until S is
+    // 4 * steps, then write PEAK_SHARED and read it in the same beat: P
+    // restarts from that S.
+    task set_peak_at_rest(int comms[$], int steps, int data);
+      wait_quiet(10000);
+      wait_shared_known(0, 200);
+      for (int i = 0; i < steps; i++)
+        void'(start_held(comms[i % comms.size()], ONE_STEP + 4));
+      wait_quiet(5000);
+      wait_shared_known(4 * steps, 200);
+      void'(issue(1, PEAK_SHARED, data));
+      void'(peak_read());
+      await_all();
+    endtask
+
     // BIST
     // Cycles count from the bist_start edge to bist_done seen high, after it
     // has been seen low.
@@ -1248,6 +1337,7 @@
       cpe_request long_clears[4];
       cpe_request long_counters[4];
       longint long_cycles;
+      int peak_comms[$];
       bring_up(128, 1900);
       for (int c = 4; c < 12; c++)
         write_expect(FLOOR_BASE + c, 16, DONE);
@@ -1335,6 +1425,35 @@
                                long_cycles));
       if (long_counters[3].result < 'h8000)
         bench_fail($sformatf("only %0d frees in the long window, too few to reach bit 15", long_counters[3].result));
+
+      // P restarts at a quiet point, where S is known exactly, and W is then
+      // set below that S, so that no grant takes S up to P while the traffic
+      // moves it. Each read then has one value, whichever cycle decides it.
+      note("peak of S set at rest to 96, then read while the traffic moves S below W = 48");
+      traffic_on = 0;
+      for (int c = 128; c < 192; c += 2)
+        peak_comms.push_back(c);
+      set_peak_at_rest(peak_comms, 24, 'h9C3);
+      write_expect(WATERMARK, 48, DONE);
+      release_all();
+      traffic_setup(32, 16, 128, 2);       // fewer runs, which drain sooner at a low W
+      traffic_on = 1;
+      repeat (3) begin
+        tick(400);
+        peak_read_moving();
+      end
+
+      note("peak of S set at rest to 40, below the last, then read while the traffic moves S below W = 40");
+      traffic_on = 0;
+      wait_quiet(20000);
+      write_expect(WATERMARK, 40, DONE);
+      set_peak_at_rest(peak_comms, 10, 'h0F1);
+      release_all();
+      traffic_on = 1;
+      repeat (2) begin
+        tick(400);
+        peak_read_moving();
+      end
       traffic_on = 0;
       final_checks(192);
       if (counters[0].result == 0 || counters[2].result == 0) begin
@@ -1365,6 +1484,11 @@
       // After the traffic, so that it runs as before
       note("grant latency of each slice, without contention");
       measure_grant_latency();
+
+      // S has stayed at or below 40 since P was set to 40
+      note("peak of S at the end of the run");
+      await(peak_read());
+      $display("workload: %0d PEAK_SHARED reads checked", model.peak_exact);
     endtask
 
     task run_slice_alone();
@@ -2556,7 +2680,9 @@
         write_expect(FLOOR_HELD_BASE + c, 1, NO_REGISTER);
         write_expect(LEDGER_BASE + c, 1, NO_REGISTER);
       end
-      reserved_top = '{'h206, 'h207, 'h20C, 'h2FF, 'h500, 'h6AB, 'h7FF};
+      write_expect(PEAK_SHARED, 'hABC, DONE);
+      void'(peak_read());
+      reserved_top = '{'h207, 'h20C, 'h2FF, 'h500, 'h6AB, 'h7FF};
       foreach (reserved_top[i]) begin
         write_expect(reserved_top[i], 1, NO_REGISTER);
         void'(issue(0, reserved_top[i], 0));
@@ -2611,7 +2737,116 @@
       write_expect(STEER_BASE + 9, 3, DONE);
       one_operation(9, 4);
       write_expect(STEER_BASE + 9, 1, DONE);
+      check_peak_config();
       final_checks(16);
+
+      // P is 64 from above, and the reset must bring it to 0
+      note("core reset, then PEAK_SHARED read in the first cycle after the initialization");
+      reset_assert();
+      tick(RESET_SETTLE + 10);
+      reset_release(0);
+      push_raw_reads(PEAK_SHARED, SHARED_HELD, PEAK_SHARED, DROPPED);
+      first_access_after_init("PEAK_SHARED after a core reset");
+      await_all();
+      $display("config: %0d PEAK_SHARED reads checked", model.peak_exact);
+    endtask
+
+    // The peak of S against its writes. Every read is placed where P has one
+    // value (section PEAK OF S), and the value before each write differs
+    // from the one expected after it, so a write that changes nothing fails.
+    task check_peak_config();
+      int comms[$];
+      cpe_request write;
+      longint granted;
+      int waited;
+      int released;
+      for (int c = 16; c < 80; c++)
+        comms.push_back(c);
+
+      // 60 steps of four lift S to 240 at rest, where P is written and read.
+      // Then 30 of them come back, and a write at S = 120 sets P to 120,
+      // which it keeps as S falls to 0.
+      note("peak of S: 240 at rest, written at 120, read as S falls");
+      set_peak_at_rest(comms, 60, 'h0FF);
+      released = 0;
+      foreach (hold_op[s, o])
+        if (released < 30 && hold_op[s][o] && model.ops[s][o].issued) begin
+          void'(release_op(s, o));
+          released++;
+        end
+      wait_quiet(5000);
+      wait_shared_known(120, 200);
+      void'(issue(1, PEAK_SHARED, 'h5A5));
+      void'(peak_read());
+      await_all();
+      release_all();
+      wait_quiet(5000);
+      wait_shared_known(0, 200);
+      await(peak_read());
+
+      // Single-buffer steps whose completions are held grant one shared
+      // handle a cycle with no free, so S changes in every cycle in which the
+      // write can be decided, which the model confirms from the slice pins.
+      // S ends at 100, below the 120 that P held before the write.
+      note("PEAK_SHARED written while S grows by one in every cycle, then read at S = 100");
+      granted = model.shared_granted;
+      for (int i = 0; i < 100; i++)
+        void'(start_held(comms[i % comms.size()], ONE_STEP + 1));
+      waited = 0;
+      while (model.shared_granted - granted < 30 && waited < 2000) begin
+        tick(1);
+        waited++;
+      end
+      write = issue(1, PEAK_SHARED, 'h3C5);
+      await(write);
+      wait_quiet(5000);
+      wait_shared_known(100, 200);
+      if (!model.shared_moves_throughout(write.entered + 1, write.replied - 1))
+        bench_fail($sformatf("bench: S did not change in every cycle from %0d to %0d, in which the PEAK_SHARED write could be decided",
+                             write.entered + 1, write.replied - 1));
+      note($sformatf("the write entered in cycle %0d and came back in %0d, S rising from %0d to %0d", write.entered,
+                     write.replied, model.shared_low(write.entered + 1), model.shared_low(write.replied - 1)));
+      await(peak_read());
+      release_all();
+      wait_quiet(5000);
+      wait_shared_known(0, 200);
+
+      // Traffic at W = 64, a write while it runs, then S filled to 64 at
+      // rest, which no S of the traffic can pass, so P reads 64 where it
+      // held 100 before the write.
+      note("PEAK_SHARED written in mid-traffic at W = 64, then S filled to 64 at rest");
+      write_expect(WATERMARK, 64, DONE);
+      clear_programs();
+      for (int s = 0; s < SLICES; s++)
+        for (int p = 0; p < 2; p++)
+          add_program(s, 100 + 8 * p, 3, 0, 1, 1, 4);
+      await_all();
+      traffic_setup(16, 24, 64);
+      completion_low = 1;
+      completion_high = 20;
+      traffic_on = 1;
+      tick(400);
+      write = issue(1, PEAK_SHARED, 'h0F0);
+      await(write);
+      note($sformatf("the write entered in cycle %0d and came back in %0d, S from %0d to %0d", write.entered,
+                     write.replied, model.shared_low_least(write.entered + 1, write.replied - 1),
+                     model.shared_high_most(write.entered + 1, write.replied - 1)));
+      if (!model.shared_moved(write.entered + 1, write.replied - 1))
+        bench_fail("bench: S did not move while the PEAK_SHARED write in mid-traffic could be decided");
+      tick(400);
+      traffic_on = 0;
+      comms.delete();
+      for (int c = 64; c < 80; c++)
+        comms.push_back(c);
+      wait_quiet(10000);
+      wait_shared_known(0, 200);
+      for (int i = 0; i < 16; i++)
+        void'(start_held(comms[i], ONE_STEP + 4));
+      wait_quiet(5000);
+      wait_shared_known(64, 200);
+      await(peak_read());
+      release_all();
+      wait_quiet(5000);
     endtask
 
     task run_stress();
--- a/tb/cpe_ports.sv
+++ b/tb/cpe_ports.sv
@@ -27,4 +27,9 @@
   logic [3:0] grant_valid;
   logic [3:0][2:0] grant_tag;
   logic [3:0][1:0] grant_status;
+  logic [3:0][3:0] grant_floor;
+  logic [3:0] free_valid;
+  logic [3:0][2:0] free_count;
+  logic [3:0][3:0] free_floor;
+  logic [3:0] free_credit;
 endinterface
--- a/tb/tinos_cpe_tb.sv
+++ b/tb/tinos_cpe_tb.sv
@@ -37,6 +37,11 @@
   assign port.grant_valid[0] = dut.u_slice0.grant_valid;
   assign port.grant_tag[0] = dut.u_slice0.grant_tag;
   assign port.grant_status[0] = dut.u_slice0.grant_status;
+  assign port.grant_floor[0] = dut.u_slice0.grant_floor;
+  assign port.free_valid[0] = dut.u_slice0.free_valid;
+  assign port.free_count[0] = dut.u_slice0.free_count;
+  assign port.free_floor[0] = dut.u_slice0.free_floor;
+  assign port.free_credit[0] = dut.u_slice0.free_credit;
 
   assign port.slice_rst_n[1] = dut.u_slice1.rst_n;
   assign port.alloc_valid[1] = dut.u_slice1.alloc_valid;
@@ -45,6 +50,11 @@
   assign port.grant_valid[1] = dut.u_slice1.grant_valid;
   assign port.grant_tag[1] = dut.u_slice1.grant_tag;
   assign port.grant_status[1] = dut.u_slice1.grant_status;
+  assign port.grant_floor[1] = dut.u_slice1.grant_floor;
+  assign port.free_valid[1] = dut.u_slice1.free_valid;
+  assign port.free_count[1] = dut.u_slice1.free_count;
+  assign port.free_floor[1] = dut.u_slice1.free_floor;
+  assign port.free_credit[1] = dut.u_slice1.free_credit;
 
   assign port.slice_rst_n[2] = dut.u_slice2.rst_n;
   assign port.alloc_valid[2] = dut.u_slice2.alloc_valid;
@@ -53,6 +63,11 @@
   assign port.grant_valid[2] = dut.u_slice2.grant_valid;
   assign port.grant_tag[2] = dut.u_slice2.grant_tag;
   assign port.grant_status[2] = dut.u_slice2.grant_status;
+  assign port.grant_floor[2] = dut.u_slice2.grant_floor;
+  assign port.free_valid[2] = dut.u_slice2.free_valid;
+  assign port.free_count[2] = dut.u_slice2.free_count;
+  assign port.free_floor[2] = dut.u_slice2.free_floor;
+  assign port.free_credit[2] = dut.u_slice2.free_credit;
 
   assign port.slice_rst_n[3] = dut.u_slice3.rst_n;
   assign port.alloc_valid[3] = dut.u_slice3.alloc_valid;
@@ -61,6 +76,11 @@
   assign port.grant_valid[3] = dut.u_slice3.grant_valid;
   assign port.grant_tag[3] = dut.u_slice3.grant_tag;
   assign port.grant_status[3] = dut.u_slice3.grant_status;
+  assign port.grant_floor[3] = dut.u_slice3.grant_floor;
+  assign port.free_valid[3] = dut.u_slice3.free_valid;
+  assign port.free_count[3] = dut.u_slice3.free_count;
+  assign port.free_floor[3] = dut.u_slice3.free_floor;
+  assign port.free_credit[3] = dut.u_slice3.free_credit;
 
   // CLOCKS
   initial begin
