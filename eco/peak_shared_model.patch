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
@@ -284,6 +285,118 @@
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
+  // BOUNDS OF S CYCLE BY CYCLE
+  // S(t) is S at the start of cycle t. Each entry bounds S in one cycle from
+  // the restart on, and a cycle outside the history takes the nearest entry.
+  class cpe_shared_history;
+    longint base;
+    int low_at[$];
+    int high_at[$];
+
+    function void restart(longint cycle, int value);
+      base = cycle;
+      low_at.delete();
+      high_at.delete();
+      low_at.push_back(value);
+      high_at.push_back(value);
+    endfunction
+
+    // One entry a cycle, the next one due
+    function void record(longint cycle, int low, int high);
+      if (base + low_at.size() != cycle)
+        return;
+      low_at.push_back(low);
+      high_at.push_back(high);
+    endfunction
+
+    function int index(longint at);
+      longint result;
+      result = at - base;
+      if (result < 0)
+        result = 0;
+      if (result >= low_at.size())
+        result = low_at.size() - 1;
+      return int'(result);
+    endfunction
+
+    function int low(longint at);
+      return low_at[index(at)];
+    endfunction
+
+    function int high(longint at);
+      return high_at[index(at)];
+    endfunction
+
+    // Extremes over the cycles from first to last. Each starts from the
+    // first entry and compares entries directly: Verilator 5.046 put the
+    // constant first value of x in place of x after a loop of
+    // x = min_int(x, low(t)).
+    function int low_least(longint first, longint last);
+      int result;
+      result = low_at[index(first)];
+      for (int i = index(first) + 1; i <= index(last); i++)
+        if (low_at[i] < result)
+          result = low_at[i];
+      return result;
+    endfunction
+
+    function int low_most(longint first, longint last);
+      int result;
+      result = low_at[index(first)];
+      for (int i = index(first) + 1; i <= index(last); i++)
+        if (low_at[i] > result)
+          result = low_at[i];
+      return result;
+    endfunction
+
+    function int high_least(longint first, longint last);
+      int result;
+      result = high_at[index(first)];
+      for (int i = index(first) + 1; i <= index(last); i++)
+        if (high_at[i] < result)
+          result = high_at[i];
+      return result;
+    endfunction
+
+    function int high_most(longint first, longint last);
+      int result;
+      result = high_at[index(first)];
+      for (int i = index(first) + 1; i <= index(last); i++)
+        if (high_at[i] > result)
+          result = high_at[i];
+      return result;
+    endfunction
+
+    // Whether S surely took two values in the cycles from first to last
+    function bit moved(longint first, longint last);
+      return low_most(first, last) > high_least(first, last);
+    endfunction
+
+    // Whether S is known exactly and changes in every cycle from first to
+    // last, each of those cycles deciding a change that shows in the next
+    function bit moves_throughout(longint first, longint last);
+      int from;
+      int to;
+      from = index(first);
+      to = index(last + 1);
+      if (to - from != last + 1 - first)
+        return 0;
+      for (int i = from; i < to; i++)
+        if (low_at[i] != high_at[i] || low_at[i + 1] != high_at[i + 1] || low_at[i + 1] == low_at[i])
+          return 0;
+      return 1;
+    endfunction
+  endclass
+
   // ONE CONFIGURATION ACCESS AND ITS REPLY
   class cpe_request;
     bit write;
@@ -299,6 +412,8 @@
     bit done;
     int status;
     bit [63:0] result;
+    cpe_peak_start peak_start;             // the restart that a PEAK_SHARED access follows
+    longint replied;                       // cycle its reply was taken
 
     function new(bit write, int address, int value);
       this.write = write;
@@ -321,6 +436,9 @@
   localparam int FLOOR_READ = 5;
   localparam int WATERMARK_READ = 6;
   localparam int LEDGER_READ = 7;
+  localparam int PEAK_WRITE = 8;
+  localparam int PEAK_READ = 9;
+  localparam int SHARED_READ = 10;
 
   // THE MODEL
   class cpe_model;
@@ -366,6 +484,15 @@
     int held_total;
     int longest_history;                   // most old values of one setting in a grant check
 
+    // S cycle by cycle, from the ports (section S AT THE PORTS)
+    cpe_shared_history shared;
+    int shared_high_total;                 // shared labels that the held grants may carry
+    int pending_buffers;                   // buffers of ready steps whose descriptor is awaited
+    bit shared_known;                      // S read at rest, with nothing since that can move it
+    int shared_known_value;
+    cpe_peak_start peak_start;             // restart of P that the next access follows
+    int peak_exact;                        // PEAK_SHARED reads checked
+
     // replies
     cpe_queue #(cpe_request) expected[SLICES + 1];
 
@@ -377,6 +504,8 @@
         ops[s][o] = new();
       foreach (expected[q])
         expected[q] = new();
+      shared = new();
+      peak_exact = 0;
       foreach (held_grants[c])
         held_grants[c] = new();
       foreach (step_known[s, i])
@@ -431,6 +560,17 @@
       held_total = 0;
       foreach (expected[q])
         expected[q].clear();
+
+      // S and P are 0 from the reset on
+      shared_high_total = 0;
+      pending_buffers = 0;
+      shared_known = 1;
+      shared_known_value = 0;
+      shared.restart(cycle, 0);
+      peak_start = new();
+      peak_start.reset = 1;
+      peak_start.entered = cycle;
+      peak_start.replied = cycle;
     endfunction
 
     // QUERIES FOR THE BENCH
@@ -541,8 +681,11 @@
       operation.ready_cycle = cycle;
       operation.ready_dropped = dropped_low;
       operation.entry = entry;
-      if (entry_count(entry) > 0)
+      if (entry_count(entry) > 0) begin
         pending_requests[operation.comm]++;
+        pending_buffers += entry_count(entry);
+        shared_known = 0;
+      end
     endfunction
 
     function void complete(int slice, int op);
@@ -563,6 +706,8 @@
         freeing_floor_high[grant.comm] += grant.floor_high;
         freeing_shared_high += grant.count - grant.floor_low;
         shared_low_total -= grant.count - grant.floor_high;
+        shared_high_total -= grant.count - grant.floor_low;
+        shared_known = 0;
         held_total -= grant.count;
       end
       operation.grant = null;
@@ -604,6 +749,7 @@
       request.allowed = 1 << DONE;
       read_only = address == DROPPED || address == SHARED_HELD
                   || (address >= FLOOR_HELD_BASE && address < LEDGER_BASE + COMMS);
+      request.peak_start = peak_start;
       if (address < FLOOR_BASE) begin
         if (request.write) begin
           request.evaluate = STEER_WRITE;
@@ -636,11 +782,25 @@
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
@@ -811,6 +971,8 @@
       grants[comm]++;
       shared_low = grant.count - grant.floor_high;
       shared_low_total += shared_low;
+      shared_high_total += grant.count - grant.floor_low;
+      pending_buffers -= grant.count;
       held_total += grant.count;
 
       // W_eff at its highest since readiness, which bounds it at the decision
@@ -997,10 +1159,15 @@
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
@@ -1009,6 +1176,7 @@
       endcase
       request.status = status;
       request.result = data;
+      request.replied = cycle;
       request.done = 1;
     endfunction
 
@@ -1067,11 +1235,119 @@
         grant = held_grants[c].item[0];
         if (floor_held[c] <= grant.count) begin
           shared_low_total -= grant.count - grant.floor_high;
+          shared_high_total -= grant.count - grant.floor_low;
           grant.floor_low = floor_held[c];
           grant.floor_high = floor_held[c];
           shared_low_total += grant.count - grant.floor_high;
+          shared_high_total += grant.count - grant.floor_low;
         end
       end
+
+      // Every free has landed, so with no step waiting S stays as read
+      shared_known = pending_buffers == 0;
+      shared_known_value = shared_held;
+    endfunction
+
+    // S AT THE PORTS
+    // Called once a cycle, after the cycle's beat and word. S holds a grant
+    // at the latest once its descriptor is taken, and a free at the earliest
+    // once its completion is taken, so the certain shared labels of the
+    // grants seen and not yet freed are a lower bound. The upper bound adds
+    // every label that may be shared, the frees that may still be on their
+    // way and the buffers of the ready steps. A grant needs S + s <= W_eff
+    // <= W, so S(t) <= max(S(t - 1), W of cycle t - 1), which caps that
+    // bound while the traffic runs below W.
+    function void track_shared();
+      int low;
+      int high;
+      int cap;
+      if (shared_known) begin
+        low = shared_known_value;
+        high = shared_known_value;
+      end else begin
+        low = shared_low_total;
+        cap = max_int(shared.high(cycle - 1), watermark.high_since(cycle - 1));
+        high = min_int(freeing_shared_high + shared_high_total + pending_buffers, cap);
+        if (low > high)
+          fail($sformatf("at least %0d shared handles held, above the %0d that the grant rule allows", low, cap));
+      end
+      shared.record(cycle, low, high);
+    endfunction
+
+    function bit shared_known_as(int value);
+      return shared_known && shared_known_value == value;
+    endfunction
+
+    // S is never below the certain shared labels of the grants held, so a
+    // SHARED_HELD read at rest that meets them shows that no shared free is
+    // still on its way, and S stays as read.
+    function bit shared_at_rest(int shared_held);
+      if (pending_buffers == 0 && shared_held == shared_low_total) begin
+        freeing_shared_high = 0;
+        shared_known = 1;
+        shared_known_value = shared_held;
+      end
+      return shared_known;
+    endfunction
+
+    // A SHARED_HELD read returns S of the cycle the pool decides it, some
+    // cycle after its entry and before its reply.
+    function void check_shared_read(cpe_request request, bit [63:0] data);
+      int low;
+      int high;
+      low = shared.low_least(request.entered + 1, cycle - 1);
+      high = shared.high_most(request.entered + 1, cycle - 1);
+      if (data < low || data > high)
+        fail($sformatf("SHARED_HELD reads %0d, and S was %0d to %0d while it was decided", data, low, high));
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
+    // reads P only where the two meet: a write at rest, or S kept at or
+    // below P by W while it moves, so every read has one exact value.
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
+      high = shared.high_most(write_first, read_last - 1);
+      low = start.reset ? 0 : shared.low_least(write_first, write_last);
+      if (read_first - 1 >= write_last)
+        low = max_int(low, shared.low_most(write_last, read_first - 1));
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
     endfunction
 
     // PARITY DROPS
