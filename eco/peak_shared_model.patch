--- a/model/cpe_model_pkg.sv
+++ b/model/cpe_model_pkg.sv
@@ -34,6 +34,7 @@
   localparam int INJECT = 'h203;
   localparam int SHARED_HELD = 'h204;
   localparam int BAD_EVENTS = 'h205;
+  localparam int PEAK_SHARED = 'h206;
   localparam int ALLOC_WAIT = 'h208;
   localparam int ALLOC_GRANTS = 'h209;
   localparam int FREE_WAIT = 'h20A;
@@ -284,6 +285,15 @@
     endfunction
   endclass
 
+  // THE LAST RESTART OF THE PEAK OF S
+  // A write of PEAK_SHARED, decided in a cycle between its entry and its
+  // reply, or a core reset, which restarts the peak from S = 0 at once.
+  class cpe_peak_start;
+    bit reset;
+    longint entered;
+    longint replied;                       // -1 until the reply of a write is seen
+  endclass
+
   // ONE CONFIGURATION ACCESS AND ITS REPLY
   class cpe_request;
     bit write;
@@ -299,6 +309,8 @@
     bit done;
     int status;
     bit [63:0] result;
+    cpe_peak_start peak_start;             // the restart that a PEAK_SHARED access follows
+    longint replied;                       // cycle its reply was taken
 
     function new(bit write, int address, int value);
       this.write = write;
@@ -321,6 +333,9 @@
   localparam int FLOOR_READ = 5;
   localparam int WATERMARK_READ = 6;
   localparam int LEDGER_READ = 7;
+  localparam int PEAK_WRITE = 8;
+  localparam int PEAK_READ = 9;
+  localparam int SHARED_READ = 10;
 
   // THE MODEL
   class cpe_model;
@@ -366,6 +381,17 @@
     int held_total;
     int longest_history;                   // most old values of one setting in a grant check
 
+    // S cycle by cycle, from the slice pins (section S AT THE SLICE PINS)
+    int shared_granted;                    // shared labels granted since reset
+    int shared_credited;                   // shared labels of frees whose credit came back
+    cpe_queue #(int) free_shared[SLICES];  // shared labels of each free whose credit is awaited
+    cpe_queue #(longint) free_left[SLICES];  // cycle each of them left the slice's pins
+    longint shared_base;                   // cycle of the first entry below
+    int shared_low_at[$];                  // S at least this in each cycle since shared_base
+    int shared_high_at[$];                 // S at most this
+    cpe_peak_start peak_start;             // restart of P that the next access follows
+    int peak_exact;                        // PEAK_SHARED reads checked
+
     // replies
     cpe_queue #(cpe_request) expected[SLICES + 1];
 
@@ -377,6 +403,11 @@
         ops[s][o] = new();
       foreach (expected[q])
         expected[q] = new();
+      foreach (free_shared[s]) begin
+        free_shared[s] = new();
+        free_left[s] = new();
+      end
+      peak_exact = 0;
       foreach (held_grants[c])
         held_grants[c] = new();
       foreach (step_known[s, i])
@@ -431,6 +462,23 @@
       held_total = 0;
       foreach (expected[q])
         expected[q].clear();
+
+      // S and P are 0 from the reset on
+      shared_granted = 0;
+      shared_credited = 0;
+      foreach (free_shared[s]) begin
+        free_shared[s].clear();
+        free_left[s].clear();
+      end
+      shared_base = cycle;
+      shared_low_at.delete();
+      shared_high_at.delete();
+      shared_low_at.push_back(0);
+      shared_high_at.push_back(0);
+      peak_start = new();
+      peak_start.reset = 1;
+      peak_start.entered = cycle;
+      peak_start.replied = cycle;
     endfunction
 
     // QUERIES FOR THE BENCH
@@ -604,6 +652,7 @@
       request.allowed = 1 << DONE;
       read_only = address == DROPPED || address == SHARED_HELD
                   || (address >= FLOOR_HELD_BASE && address < LEDGER_BASE + COMMS);
+      request.peak_start = peak_start;
       if (address < FLOOR_BASE) begin
         if (request.write) begin
           request.evaluate = STEER_WRITE;
@@ -636,11 +685,25 @@
           request.check_data = 1;
           request.data = bad_events;
         end
+      end else if (address == PEAK_SHARED) begin
+        // A write restarts P whatever its data, and its reply has data 0
+        if (request.write) begin
+          request.evaluate = PEAK_WRITE;
+          peak_start = new();
+          peak_start.reset = 0;
+          peak_start.entered = cycle;
+          peak_start.replied = -1;
+          request.peak_start = peak_start;
+        end else begin
+          request.evaluate = PEAK_READ;
+        end
       end else if (read_only) begin
         if (request.write)
           request.allowed = 1 << NO_REGISTER;
         else if (address >= LEDGER_BASE)
           request.evaluate = LEDGER_READ;
+        else if (address == SHARED_HELD)
+          request.evaluate = SHARED_READ;
       end else if (address != STATUS && !(address >= ALLOC_WAIT && address <= FREES)) begin
         request.allowed = 1 << NO_REGISTER;
       end
@@ -997,10 +1060,15 @@
           fail($sformatf("%s: data 0x%0h, expected 0x%0h", name, data, request.data));
         if (request.evaluate == LEDGER_READ && data[11:0] != floor[request.comm].value)
           fail($sformatf("%s: floor field %0d, expected %0d", name, data[11:0], floor[request.comm].value));
+        if (request.evaluate == PEAK_READ)
+          check_peak_read(request, data);
+        if (request.evaluate == SHARED_READ)
+          check_shared_read(request, data);
       end
       case (request.evaluate)
         FLOOR_WRITE: floor[request.comm].settle(status == DONE, cycle);
         WATERMARK_WRITE: watermark.settle(status == DONE, cycle);
+        PEAK_WRITE: request.peak_start.replied = cycle;
         STEER_WRITE: begin
           steer[request.comm] = request.value[1:0];
           steer_pending[request.comm] = 0;
@@ -1009,6 +1077,7 @@
       endcase
       request.status = status;
       request.result = data;
+      request.replied = cycle;
       request.done = 1;
     endfunction
 
@@ -1074,6 +1143,226 @@
       end
     endfunction
 
+    // S AT THE SLICE PINS
+    // The bench reports each grant, free and free credit at the slice pins
+    // in the cycle it stands there, then calls track_shared once a cycle.
+    // S(t) is S at the start of cycle t. A grant is decided in cycle 3 of
+    // section Grant latency and stands on the slice's grant pins in cycle 4,
+    // so S holds it from the cycle it stands on the pins. A free that leaves
+    // the slice's free pins in cycle u reaches the pool through the top's
+    // register, so it is taken in cycle u + 1 at the earliest and S drops in
+    // u + 2 at the earliest. Its free_credit comes from a register that the
+    // take sets, so S has dropped by the cycle the credit stands on the pins.
+    // Each free is bounded by those two cycles, and its labels are exact.
+    function void pin_grant(int shared);
+      shared_granted += shared;
+    endfunction
+
+    function void pin_free(int slice, int shared);
+      free_shared[slice].push_back(shared);
+      free_left[slice].push_back(cycle);
+    endfunction
+
+    // Credits come back in the order of the slice's frees
+    function void pin_free_credit(int slice);
+      if (free_shared[slice].size() == 0) begin
+        fail($sformatf("free credit to slice %0d with no free of it awaiting one", slice));
+        return;
+      end
+      shared_credited += free_shared[slice].pop_front();
+      void'(free_left[slice].pop_front());
+    endfunction
+
+    // Every increase of S is a grant decided one cycle before it shows, with
+    // S + s <= W_eff <= W, so S(t) <= max(S(t - 1), W of cycle t - 1). That
+    // bound, with W at its highest in that cycle, caps S where a free's
+    // cycle is unknown. A lower bound above it breaks the grant rule.
+    function void track_shared();
+      int low;
+      int high;
+      int maybe;
+      int cap;
+      int last_high;
+      maybe = 0;
+      foreach (free_shared[s])
+        foreach (free_shared[s].item[i])
+          if (free_left[s].item[i] + 2 <= cycle)
+            maybe += free_shared[s].item[i];
+      low = max_int(0, shared_granted - shared_credited - maybe);
+      high = shared_granted - shared_credited;
+      while (shared_base + shared_high_at.size() <= cycle) begin
+        last_high = shared_high_at[shared_high_at.size() - 1];
+        cap = max_int(last_high, watermark.high_since(shared_base + shared_high_at.size() - 2));
+        if (shared_base + shared_high_at.size() == cycle) begin
+          if (low > min_int(high, cap))
+            fail($sformatf("S is at least %0d at the slice pins, above the %0d that the grant rule allows after %0d",
+                           low, cap, last_high));
+          shared_low_at.push_back(low);
+          shared_high_at.push_back(min_int(high, cap));
+        end else begin
+          shared_low_at.push_back(shared_low_at[shared_low_at.size() - 1]);
+          shared_high_at.push_back(min_int(last_high, cap));
+        end
+      end
+    endfunction
+
+    // Entry of the history for a cycle, those outside it taking the nearest
+    function int shared_index(longint at);
+      longint index;
+      index = at - shared_base;
+      if (index < 0)
+        index = 0;
+      if (index >= shared_low_at.size())
+        index = shared_low_at.size() - 1;
+      return int'(index);
+    endfunction
+
+    function int shared_low(longint at);
+      return shared_low_at[shared_index(at)];
+    endfunction
+
+    function int shared_high(longint at);
+      return shared_high_at[shared_index(at)];
+    endfunction
+
+    // Extremes over the cycles from first to last. Each starts from the
+    // first entry and compares entries directly: Verilator 5.046 put the
+    // constant first value of x in place of x after a loop of
+    // x = min_int(x, shared_low(t)).
+    function int shared_low_least(longint first, longint last);
+      int result;
+      int from;
+      int to;
+      from = shared_index(first);
+      to = shared_index(last);
+      result = shared_low_at[from];
+      for (int i = from + 1; i <= to; i++)
+        if (shared_low_at[i] < result)
+          result = shared_low_at[i];
+      return result;
+    endfunction
+
+    function int shared_low_most(longint first, longint last);
+      int result;
+      int from;
+      int to;
+      from = shared_index(first);
+      to = shared_index(last);
+      result = shared_low_at[from];
+      for (int i = from + 1; i <= to; i++)
+        if (shared_low_at[i] > result)
+          result = shared_low_at[i];
+      return result;
+    endfunction
+
+    function int shared_high_least(longint first, longint last);
+      int result;
+      int from;
+      int to;
+      from = shared_index(first);
+      to = shared_index(last);
+      result = shared_high_at[from];
+      for (int i = from + 1; i <= to; i++)
+        if (shared_high_at[i] < result)
+          result = shared_high_at[i];
+      return result;
+    endfunction
+
+    function int shared_high_most(longint first, longint last);
+      int result;
+      int from;
+      int to;
+      from = shared_index(first);
+      to = shared_index(last);
+      result = shared_high_at[from];
+      for (int i = from + 1; i <= to; i++)
+        if (shared_high_at[i] > result)
+          result = shared_high_at[i];
+      return result;
+    endfunction
+
+    // Whether S surely took two values in the cycles from first to last
+    function bit shared_moved(longint first, longint last);
+      return shared_low_most(first, last) > shared_high_least(first, last);
+    endfunction
+
+    // Whether S is known exactly and changes in every cycle from first to
+    // last, each of those cycles deciding a change that shows in the next
+    function bit shared_moves_throughout(longint first, longint last);
+      int from;
+      int to;
+      from = shared_index(first);
+      to = shared_index(last + 1);
+      if (to - from != last + 1 - first)
+        return 0;
+      for (int i = from; i < to; i++)
+        if (shared_low_at[i] != shared_high_at[i] || shared_low_at[i + 1] != shared_high_at[i + 1]
+            || shared_low_at[i + 1] == shared_low_at[i])
+          return 0;
+      return 1;
+    endfunction
+
+    // A SHARED_HELD read returns S of the cycle the pool decides it, some
+    // cycle after its entry and before its reply.
+    function void check_shared_read(cpe_request request, bit [63:0] data);
+      int low;
+      int high;
+      low = shared_low_least(request.entered + 1, cycle - 1);
+      high = shared_high_most(request.entered + 1, cycle - 1);
+      if (data < low || data > high)
+        fail($sformatf("SHARED_HELD reads %0d, and S at the slice pins was %0d to %0d while it was decided", data, low,
+                       high));
+    endfunction
+
+    // PEAK OF S
+    // A write decided in cycle w sets P to S(w), every later cycle t takes P
+    // to max(P, S(t)), and a read decided in cycle d returns P as it stands
+    // at the start of d, the highest S from w to d - 1 (interface note,
+    // section Buffer pool). A reset acts as a write with S = 0. The bench
+    // does not see the cycle in which the pool decides an access, only that
+    // it falls after the access entered and before its reply left, so the
+    // model takes the lowest and highest value over those cycles. The bench
+    // reads P only where the two meet, as SHARED_HELD is read only where S
+    // cannot move, so every read is compared with one exact value.
+    function void peak_bounds(cpe_request request, output int low, output int high);
+      cpe_peak_start start;
+      longint write_first;
+      longint write_last;
+      longint read_first;
+      longint read_last;
+      start = request.peak_start;
+      if (start.reset) begin
+        write_first = start.entered;
+        write_last = start.entered;
+      end else begin
+        write_first = start.entered + 1;
+        write_last = start.replied - 1;
+      end
+      read_first = request.entered + 1;
+      read_last = cycle - 1;
+      high = shared_high_most(write_first, read_last - 1);
+      low = start.reset ? 0 : shared_low_least(write_first, write_last);
+      if (read_first - 1 >= write_last)
+        low = max_int(low, shared_low_most(write_last, read_first - 1));
+    endfunction
+
+    function void check_peak_read(cpe_request request, bit [63:0] data);
+      int low;
+      int high;
+      if (request.peak_start.replied < 0) begin
+        fail("bench: PEAK_SHARED read answered before the write ahead of it");
+        return;
+      end
+      peak_bounds(request, low, high);
+      if (data < low || data > high)
+        fail($sformatf("PEAK_SHARED reads %0d, expected %0d%s (read entered in cycle %0d, restart at %0d)", data, low,
+                       low == high ? "" : $sformatf(" to %0d", high), request.entered, request.peak_start.entered));
+      else if (low != high)
+        fail($sformatf("bench: PEAK_SHARED read entered in cycle %0d while P could move, %0d to %0d", request.entered,
+                       low, high));
+      peak_exact++;
+    endfunction
+
     // PARITY DROPS
     function void expect_drop();
       dropped_high++;
