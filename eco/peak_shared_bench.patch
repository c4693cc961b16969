--- a/tb/cpe_bench_pkg.sv
+++ b/tb/cpe_bench_pkg.sv
@@ -40,6 +40,9 @@
   virtual class cpe_pins_watch;
     pure virtual function void clock_edge(cpe_bench bench);
     pure virtual function void report();
+    pure virtual function bit shared_moved(longint first, longint last);
+    pure virtual function bit shared_moves_throughout(longint first, longint last);
+    pure virtual function string shared_span(longint first, longint last);
   endclass
 
   cpe_pins_watch pins_watch;
@@ -579,6 +582,7 @@
         take_beat();
         take_word();
       end
+      model.track_shared();
       release_completions();
       release_arrivals();
       traffic_step();
@@ -1102,6 +1106,91 @@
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
+    // A read while the traffic moves S below P. With the slice pins watched,
+    // S must be seen to change in the cycles in which the pool can decide the
+    // read, and a read in a lull of the traffic is followed by another.
+    task peak_read_moving();
+      cpe_request read;
+      for (int attempt = 0; attempt < 20; attempt++) begin
+        read = peak_read();
+        await(read);
+        if (pins_watch == null) begin
+          note($sformatf("PEAK_SHARED read %0d, entered in cycle %0d and came back in %0d", read.result, read.entered,
+                         read.replied));
+          return;
+        end
+        if (pins_watch.shared_moved(read.entered + 1, read.replied - 1)) begin
+          note($sformatf("PEAK_SHARED read %0d, entered in cycle %0d and came back in %0d with S from %s at the slice pins",
+                         read.result, read.entered, read.replied,
+                         pins_watch.shared_span(read.entered + 1, read.replied - 1)));
+          return;
+        end
+        tick(random.range(5, 40));
+      end
+      bench_fail("bench: S did not move at the slice pins while any of 20 PEAK_SHARED reads could be decided");
+    endtask
+
+    // A write in mid-traffic. With the slice pins watched, S must be seen to
+    // change in the cycles in which the pool can decide the write, and a
+    // write in a lull of the traffic is followed by another.
+    task peak_write_moving(int data);
+      cpe_request write;
+      for (int attempt = 0; attempt < 20; attempt++) begin
+        write = issue(1, PEAK_SHARED, data);
+        await(write);
+        if (pins_watch == null) begin
+          note($sformatf("PEAK_SHARED written, entered in cycle %0d and came back in %0d", write.entered,
+                         write.replied));
+          return;
+        end
+        if (pins_watch.shared_moved(write.entered + 1, write.replied - 1)) begin
+          note($sformatf("PEAK_SHARED written, entered in cycle %0d and came back in %0d with S from %s at the slice pins",
+                         write.entered, write.replied, pins_watch.shared_span(write.entered + 1, write.replied - 1)));
+          return;
+        end
+        tick(random.range(5, 40));
+      end
+      bench_fail("bench: S did not move at the slice pins while any of 20 PEAK_SHARED writes could be decided");
+    endtask
+
+    // At a quiet point SHARED_HELD is read until every shared free has
+    // landed, after which S is known and must be the shared handles held.
+    task settle_shared(int shared, int limit);
+      cpe_request read;
+      wait_quiet(limit);
+      for (int attempt = 0; attempt < 20; attempt++) begin
+        read = issue(0, SHARED_HELD, 0);
+        await(read);
+        if (model.shared_at_rest(read.result))
+          break;
+        tick(20);
+      end
+      if (!model.shared_known_as(shared))
+        bench_fail($sformatf("S at rest is %s, expected %0d",
+                             model.shared_known ? $sformatf("%0d", model.shared_known_value) : "not known", shared));
+    endtask
+
+    // At a quiet point, hold steps of four shared buffers until S is
+    // 4 * steps, then write PEAK_SHARED and read it in the same beat: P
+    // restarts from that S.
+    task set_peak_at_rest(int comms[$], int steps, int data);
+      settle_shared(0, 10000);
+      for (int i = 0; i < steps; i++)
+        void'(start_held(comms[i % comms.size()], ONE_STEP + 4));
+      settle_shared(4 * steps, 5000);
+      void'(issue(1, PEAK_SHARED, data));
+      void'(peak_read());
+      await_all();
+    endtask
+
     // BIST
     // Cycles count from the bist_start edge to bist_done seen high, after it
     // has been seen low.
@@ -1160,6 +1249,7 @@
       cpe_request long_clears[4];
       cpe_request long_counters[4];
       longint long_cycles;
+      int peak_comms[$];
       bring_up(128, 1900);
       for (int c = 4; c < 12; c++)
         write_expect(FLOOR_BASE + c, 16, DONE);
@@ -1247,6 +1337,35 @@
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
@@ -1277,6 +1396,11 @@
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
@@ -2468,7 +2592,9 @@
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
@@ -2523,7 +2649,110 @@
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
+      longint issued;
+      longint issued_at_entry;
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
+      settle_shared(120, 5000);
+      void'(issue(1, PEAK_SHARED, 'h5A5));
+      void'(peak_read());
+      await_all();
+      release_all();
+      settle_shared(0, 5000);
+      await(peak_read());
+
+      // Single-buffer steps whose completions are held grant one shared
+      // handle a cycle with no free, so S changes in every cycle in which
+      // the write can be decided, which the slice pins confirm when watched.
+      // S ends at 100, below the 120 that P held before the write.
+      note("PEAK_SHARED written while S grows by one in every cycle, then read at S = 100");
+      issued = descriptors_taken;
+      for (int i = 0; i < 100; i++)
+        void'(start_held(comms[i % comms.size()], ONE_STEP + 1));
+      waited = 0;
+      while (descriptors_taken - issued < 30 && waited < 2000) begin
+        tick(1);
+        waited++;
+      end
+      write = issue(1, PEAK_SHARED, 'h3C5);
+      issued_at_entry = descriptors_taken - issued;
+      await(write);
+      note($sformatf("the write went in with %0d of the 100 steps issued, entered in cycle %0d and came back in %0d with %0d issued",
+                     issued_at_entry, write.entered, write.replied, descriptors_taken - issued));
+      settle_shared(100, 5000);
+      if (pins_watch != null) begin
+        if (!pins_watch.shared_moves_throughout(write.entered + 1, write.replied - 1))
+          bench_fail($sformatf("bench: S did not change at the slice pins in every cycle from %0d to %0d, in which the PEAK_SHARED write could be decided",
+                               write.entered + 1, write.replied - 1));
+        note($sformatf("S at the slice pins from %s while the write could be decided",
+                       pins_watch.shared_span(write.entered + 1, write.replied - 1)));
+      end
+      await(peak_read());
+      release_all();
+      settle_shared(0, 5000);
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
+      peak_write_moving('h0F0);
+      tick(400);
+      traffic_on = 0;
+      comms.delete();
+      for (int c = 64; c < 80; c++)
+        comms.push_back(c);
+      settle_shared(0, 10000);
+      for (int i = 0; i < 16; i++)
+        void'(start_held(comms[i], ONE_STEP + 4));
+      settle_shared(64, 5000);
+      await(peak_read());
+      release_all();
+      wait_quiet(5000);
     endtask
 
     task run_stress();
--- a/tb/slice_pins_watch.sv
+++ b/tb/slice_pins_watch.sv
@@ -6,6 +6,11 @@
   logic [3:0] grant_valid;
   logic [3:0][2:0] grant_tag;
   logic [3:0][1:0] grant_status;
+  logic [3:0][3:0] grant_floor;
+  logic [3:0] free_valid;
+  logic [3:0][2:0] free_count;
+  logic [3:0][3:0] free_floor;
+  logic [3:0] free_credit;
 endinterface
 
 class slice_pins_check extends cpe_bench_pkg::cpe_pins_watch;
@@ -26,6 +31,13 @@
   longint requests;
   int worst[SLICES];                       // counted as in section Grant latency
 
+  // S from the grants, frees and free credits at the pins
+  int granted;                             // shared labels granted since reset
+  int credited;                            // shared labels of frees whose credit came back
+  cpe_model_pkg::cpe_queue #(int) free_shared[SLICES];  // shared labels of each free awaiting its credit
+  cpe_model_pkg::cpe_queue #(longint) free_left[SLICES];  // cycle each of them left the pins
+  cpe_model_pkg::cpe_shared_history shared;
+
   function new(virtual slice_pins pins);
     this.pins = pins;
     foreach (open[s, t]) begin
@@ -36,6 +48,12 @@
     requests = 0;
     foreach (worst[s])
       worst[s] = 0;
+    foreach (free_shared[s]) begin
+      free_shared[s] = new();
+      free_left[s] = new();
+    end
+    shared = new();
+    restart_shared(0);
   endfunction
 
   // GRANT LATENCY
@@ -50,12 +68,15 @@
     int tag;
     int latency;
     cycle = bench.cycle;
+    if (pins.rst_n !== 4'hF)
+      restart_shared(cycle);
     for (int s = 0; s < SLICES; s++) begin
       if (pins.rst_n[s] !== 1'b1) begin
         for (int t = 0; t < TAGS; t++)
           open[s][t] = 0;
         continue;
       end
+      watch_frees(bench, s);
 
       if (pins.grant_valid[s] === 1'b1) begin
         if ($isunknown(pins.grant_tag[s]) || $isunknown(pins.grant_status[s])) begin
@@ -68,6 +89,8 @@
                                        s, tag, pins.grant_status[s]));
           end else begin
             open[s][tag] = 0;
+            if (pins.grant_status[s] == 2'd1)
+              granted += shared_labels(bench, s, "grant", count[s][tag], pins.grant_floor[s]);
             latency = int'(cycle - opened[s][tag]) + EXTRA;
             if (latency > worst[s])
               worst[s] = latency;
@@ -101,6 +124,113 @@
           open[s][t] = 0;
         end
     end
+    if (pins.rst_n === 4'hF) begin
+      track_shared(bench);
+      compare_shared(bench);
+    end
+  endfunction
+
+  // S AT THE SLICE PINS
+  // S(t) is S at the start of cycle t. A grant is decided in cycle 3 of
+  // section Grant latency and stands on the slice's grant pins in cycle 4,
+  // so S holds it from the cycle it stands on the pins. A free that leaves
+  // the slice's free pins in cycle u reaches the pool through the top's
+  // register, so it is taken in cycle u + 1 at the earliest and S drops in
+  // u + 2 at the earliest. Its free_credit comes from a register that the
+  // take sets, so S has dropped by the cycle the credit stands on the pins.
+  // Each free is bounded by those two cycles, and its labels are exact.
+  function void restart_shared(longint cycle);
+    granted = 0;
+    credited = 0;
+    foreach (free_shared[s]) begin
+      free_shared[s].clear();
+      free_left[s].clear();
+    end
+    shared.restart(cycle, 0);
+  endfunction
+
+  // Handles of a grant or free labelled shared, of count handles
+  function int shared_labels(cpe_bench_pkg::cpe_bench bench, int slice, string what, int count, logic [3:0] labels);
+    int result;
+    result = 0;
+    for (int i = 0; i < 4 && i < count; i++) begin
+      if ($isunknown(labels[i]))
+        bench.bench_fail($sformatf("slice %0d: %s of %0d handles with labels %b at the slice pins", slice, what, count,
+                                   labels));
+      else if (!labels[i])
+        result++;
+    end
+    return result;
+  endfunction
+
+  // A credit is for the oldest free of the slice, so it is taken first
+  function void watch_frees(cpe_bench_pkg::cpe_bench bench, int slice);
+    if (pins.free_credit[slice] === 1'b1) begin
+      if (free_shared[slice].size() == 0) begin
+        bench.bench_fail($sformatf("free credit to slice %0d with no free of it awaiting one", slice));
+      end else begin
+        credited += free_shared[slice].pop_front();
+        void'(free_left[slice].pop_front());
+      end
+    end
+    if (pins.free_valid[slice] === 1'b1) begin
+      if ($isunknown(pins.free_count[slice])) begin
+        bench.bench_fail($sformatf("slice %0d: free with count %b at the slice pins", slice, pins.free_count[slice]));
+      end else begin
+        free_shared[slice].push_back(shared_labels(bench, slice, "free", pins.free_count[slice], pins.free_floor[slice]));
+        free_left[slice].push_back(bench.cycle);
+      end
+    end
+  endfunction
+
+  // Every increase of S is a grant decided one cycle before it shows, with
+  // S + s <= W_eff <= W, so S(t) <= max(S(t - 1), W of cycle t - 1). That
+  // bound caps S where a free's cycle is unknown, and a lower bound above it
+  // breaks the grant rule.
+  function void track_shared(cpe_bench_pkg::cpe_bench bench);
+    int maybe;
+    int low;
+    int high;
+    int cap;
+    maybe = 0;
+    foreach (free_shared[s])
+      foreach (free_shared[s].item[i])
+        if (free_left[s].item[i] + 2 <= bench.cycle)
+          maybe += free_shared[s].item[i];
+    low = cpe_model_pkg::max_int(0, granted - credited - maybe);
+    high = granted - credited;
+    cap = cpe_model_pkg::max_int(shared.high(bench.cycle - 1), bench.model.watermark.high_since(bench.cycle - 1));
+    if (low > cap)
+      bench.bench_fail($sformatf("S is at least %0d at the slice pins, above the %0d that the grant rule allows", low,
+                                 cap));
+    shared.record(bench.cycle, low, cpe_model_pkg::min_int(high, cap));
+  endfunction
+
+  // The model's bounds from the ports must hold S as the pins show it. The
+  // model restarts at the end of a core reset, so the cycles from the fall
+  // of rst_n are left out.
+  function void compare_shared(cpe_bench_pkg::cpe_bench bench);
+    longint cycle;
+    cycle = bench.cycle;
+    if (bench.port.rst_n !== 1'b1 || cycle - 1 < shared.base || cycle - 1 < bench.model.shared.base)
+      return;
+    if (shared.low(cycle - 1) > bench.model.shared.high(cycle - 1)
+        || shared.high(cycle - 1) < bench.model.shared.low(cycle - 1))
+      bench.bench_fail($sformatf("S is %0d to %0d at the slice pins in cycle %0d, and %0d to %0d from the ports",
+                                 shared.low(cycle - 1), shared.high(cycle - 1), cycle - 1,
+                                 bench.model.shared.low(cycle - 1), bench.model.shared.high(cycle - 1)));
+  endfunction
+
+  virtual function bit shared_moved(longint first, longint last);
+    return shared.moved(first, last);
+  endfunction
+
+  virtual function bit shared_moves_throughout(longint first, longint last);
+    return shared.moves_throughout(first, last);
+  endfunction
+
+  virtual function string shared_span(longint first, longint last);
+    return $sformatf("%0d to %0d", shared.low_least(first, last), shared.high_most(first, last));
   endfunction
 
   // The worst of every request of the run, in the units of
@@ -135,6 +265,11 @@
   assign pins.grant_valid[0] = dut.u_slice0.grant_valid;
   assign pins.grant_tag[0] = dut.u_slice0.grant_tag;
   assign pins.grant_status[0] = dut.u_slice0.grant_status;
+  assign pins.grant_floor[0] = dut.u_slice0.grant_floor;
+  assign pins.free_valid[0] = dut.u_slice0.free_valid;
+  assign pins.free_count[0] = dut.u_slice0.free_count;
+  assign pins.free_floor[0] = dut.u_slice0.free_floor;
+  assign pins.free_credit[0] = dut.u_slice0.free_credit;
 
   assign pins.rst_n[1] = dut.u_slice1.rst_n;
   assign pins.alloc_valid[1] = dut.u_slice1.alloc_valid;
@@ -143,6 +278,11 @@
   assign pins.grant_valid[1] = dut.u_slice1.grant_valid;
   assign pins.grant_tag[1] = dut.u_slice1.grant_tag;
   assign pins.grant_status[1] = dut.u_slice1.grant_status;
+  assign pins.grant_floor[1] = dut.u_slice1.grant_floor;
+  assign pins.free_valid[1] = dut.u_slice1.free_valid;
+  assign pins.free_count[1] = dut.u_slice1.free_count;
+  assign pins.free_floor[1] = dut.u_slice1.free_floor;
+  assign pins.free_credit[1] = dut.u_slice1.free_credit;
 
   assign pins.rst_n[2] = dut.u_slice2.rst_n;
   assign pins.alloc_valid[2] = dut.u_slice2.alloc_valid;
@@ -151,6 +291,11 @@
   assign pins.grant_valid[2] = dut.u_slice2.grant_valid;
   assign pins.grant_tag[2] = dut.u_slice2.grant_tag;
   assign pins.grant_status[2] = dut.u_slice2.grant_status;
+  assign pins.grant_floor[2] = dut.u_slice2.grant_floor;
+  assign pins.free_valid[2] = dut.u_slice2.free_valid;
+  assign pins.free_count[2] = dut.u_slice2.free_count;
+  assign pins.free_floor[2] = dut.u_slice2.free_floor;
+  assign pins.free_credit[2] = dut.u_slice2.free_credit;
 
   assign pins.rst_n[3] = dut.u_slice3.rst_n;
   assign pins.alloc_valid[3] = dut.u_slice3.alloc_valid;
@@ -159,6 +304,11 @@
   assign pins.grant_valid[3] = dut.u_slice3.grant_valid;
   assign pins.grant_tag[3] = dut.u_slice3.grant_tag;
   assign pins.grant_status[3] = dut.u_slice3.grant_status;
+  assign pins.grant_floor[3] = dut.u_slice3.grant_floor;
+  assign pins.free_valid[3] = dut.u_slice3.free_valid;
+  assign pins.free_count[3] = dut.u_slice3.free_count;
+  assign pins.free_floor[3] = dut.u_slice3.free_floor;
+  assign pins.free_credit[3] = dut.u_slice3.free_credit;
 
   // Set at time 0, before the first clock edge calls it
   initial begin
