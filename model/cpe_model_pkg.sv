package cpe_model_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int OPS = 128;
  localparam int COMMS = 256;
  localparam int STEPS = 256;
  localparam int HANDLES = 2048;
  localparam int RESERVE = 16;
  localparam int OVER_FLOOR_LIMIT = 4;
  localparam int TOP = SLICES;             // reply queue of the top registers

  // EVENT TYPES
  localparam bit [3:0] NOP = 4'd0;
  localparam bit [3:0] ARRIVAL = 4'd1;
  localparam bit [3:0] COMPLETION = 4'd2;
  localparam bit [3:0] START = 4'd3;
  localparam bit [3:0] CFG_WRITE = 4'd4;
  localparam bit [3:0] CFG_READ = 4'd5;

  // REPLY STATUS
  localparam int DONE = 0;
  localparam int REFUSED = 1;
  localparam int NO_REGISTER = 2;
  localparam int BUSY = 3;
  localparam bit [3:0] KIND_REPLY = 4'd15;

  // TOP REGISTERS
  localparam int STEER_BASE = 'h000;
  localparam int FLOOR_BASE = 'h100;
  localparam int WATERMARK = 'h200;
  localparam int STATUS = 'h201;
  localparam int DROPPED = 'h202;
  localparam int INJECT = 'h203;
  localparam int SHARED_HELD = 'h204;
  localparam int BAD_EVENTS = 'h205;
  localparam int ALLOC_WAIT = 'h208;
  localparam int ALLOC_GRANTS = 'h209;
  localparam int FREE_WAIT = 'h20A;
  localparam int FREES = 'h20B;
  localparam int FLOOR_HELD_BASE = 'h300;
  localparam int LEDGER_BASE = 'h400;

  // SLICE REGISTERS
  localparam int SLICE_BASE = 'h800;
  localparam int SLICE_SPAN = 'h200;
  localparam int STEP_BASE = 'h000;
  localparam int STAGE_BASE = 'h100;
  localparam int STALE_EVENTS = 'h180;
  localparam int ERRORS = 'h181;
  localparam int DEFERRED = 'h182;

  // STATUS BITS
  localparam int PARITY_DROP = 0;
  localparam int BOUND_SHRUNK = 1;

  // WORD BUILDERS
  function automatic int slice_address(int slice, int offset);
    return SLICE_BASE + SLICE_SPAN * slice + offset;
  endfunction

  function automatic bit [31:0] data_event(bit [3:0] kind, int comm, int op, int step);
    bit [31:0] word;
    word = '0;
    word[31:28] = kind;
    word[27:20] = comm[7:0];
    word[19:13] = op[6:0];
    word[7:0] = step[7:0];
    return word;
  endfunction

  function automatic bit [31:0] cfg_event(bit [3:0] kind, int address, int value);
    bit [31:0] word;
    word[31:28] = kind;
    word[27:16] = address[11:0];
    word[15:0] = value[15:0];
    return word;
  endfunction

  function automatic bit [63:0] step_entry(int tag, int peer, int wait_count, int count, bit last, int kind);
    bit [63:0] entry;
    entry = '0;
    entry[63:32] = tag[31:0];
    entry[31:16] = peer[15:0];
    entry[15:12] = wait_count[3:0];
    entry[11:9] = count[2:0];
    entry[8] = last;
    entry[7:6] = kind[1:0];
    return entry;
  endfunction

  function automatic int entry_wait(bit [63:0] entry);
    return int'(entry[15:12]);
  endfunction

  function automatic int entry_count(bit [63:0] entry);
    return (entry[11:9] > 3'd4) ? 4 : int'(entry[11:9]);
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Floor part of a request for n buffers at floor F and floor-held Hf
  function automatic int floor_part(int n, int floor, int held);
    return min_int(n, max_int(0, floor - held));
  endfunction

  // RANDOM NUMBERS
  // The bench draws every number here, so Verilator and the four-state
  // simulator see the same stimulus for one seed.
  class cpe_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // QUEUE IN AN ARRAY
  // An array of queues is kept as an array of these, because a queue reached
  // through a variable array index is not updated in place by Verilator.
  class cpe_queue #(type T = int);
    T item[$];

    function void push_back(T value);
      item.push_back(value);
    endfunction

    function T pop_front();
      return item.pop_front();
    endfunction

    function int size();
      return item.size();
    endfunction

    function void remove(int index);
      item.delete(index);
    endfunction

    function void clear();
      item.delete();
    endfunction
  endclass

  // CONFIGURATION VALUE WITH HISTORY
  // A floor or watermark write takes effect at a decision somewhere between
  // its entry and its reply, so the old value stays possible until then.
  // Every old value is kept, since a step's decision window has no bound.
  class cpe_setting;
    int value;
    int pending;
    bit has_pending;
    int old_value[$];
    longint old_until[$];
    int peak;

    function new();
      clear();
    endfunction

    function void clear();
      value = 0;
      peak = 0;
      has_pending = 0;
      pending = 0;
      old_value.delete();
      old_until.delete();
    endfunction

    function void propose(int candidate);
      has_pending = 1;
      pending = candidate;
    endfunction

    function void settle(bit accepted, longint cycle);
      if (accepted && has_pending && pending != value) begin
        old_value.push_back(value);
        old_until.push_back(cycle);
        value = pending;
        peak = max_int(peak, value);
      end
      has_pending = 0;
    endfunction

    function int high_since(longint cycle);
      int result;
      result = value;
      if (has_pending)
        result = max_int(result, pending);
      foreach (old_value[i])
        if (old_until[i] >= cycle)
          result = max_int(result, old_value[i]);
      return result;
    endfunction

    function int low_since(longint cycle);
      int result;
      result = value;
      if (has_pending)
        result = min_int(result, pending);
      foreach (old_value[i])
        if (old_until[i] >= cycle)
          result = min_int(result, old_value[i]);
      return result;
    endfunction

    function bit settled();
      return !has_pending;
    endfunction

    function int old_since(longint cycle);
      int count;
      count = 0;
      foreach (old_until[i])
        if (old_until[i] >= cycle)
          count++;
      return count;
    endfunction
  endclass

  // ONE GRANT OF STAGING BUFFERS
  class cpe_grant;
    int slice;
    int op;
    int comm;
    int count;
    int handle[4];
    int floor_low;                         // floor labels, lower bound
    int floor_high;                        // floor labels, upper bound
    longint seen;
    bit freeing;
  endclass

  // ONE OPERATION CONTEXT
  class cpe_operation;
    bit active;
    int comm;
    int step;
    int arrivals;
    bit ready;                             // arrivals consumed, descriptor awaited
    bit issued;                            // descriptor seen, completion awaited
    longint ready_cycle;
    int ready_dropped;                     // dropped_low at readiness
    bit [63:0] entry;
    cpe_grant grant;
    int runs;

    function void clear();
      active = 0;
      comm = 0;
      step = 0;
      arrivals = 0;
      ready = 0;
      issued = 0;
      ready_cycle = 0;
      ready_dropped = 0;
      entry = '0;
      grant = null;
    endfunction
  endclass

  // ONE CONFIGURATION ACCESS AND ITS REPLY
  class cpe_request;
    bit write;
    int address;
    int value;
    int queue;                             // 0 to 3 for a slice, TOP for the top
    bit [3:0] allowed;                     // statuses the reply may carry
    bit check_data;
    bit [63:0] data;
    int evaluate;
    int comm;
    longint entered;
    bit done;
    int status;
    bit [63:0] result;

    function new(bit write, int address, int value);
      this.write = write;
      this.address = address;
      this.value = value;
      allowed = 1 << DONE;
      check_data = 0;
      data = '0;
      evaluate = 0;
      done = 0;
    endfunction
  endclass

  // How a reply is judged once it arrives
  localparam int AT_ENTRY = 0;
  localparam int FLOOR_WRITE = 1;
  localparam int WATERMARK_WRITE = 2;
  localparam int STEER_WRITE = 3;
  localparam int STEER_READ = 4;
  localparam int FLOOR_READ = 5;
  localparam int WATERMARK_READ = 6;
  localparam int LEDGER_READ = 7;

  // THE MODEL
  class cpe_model;
    longint cycle;
    string failures[$];

    // configuration
    bit [1:0] steer[COMMS];
    bit steer_pending[COMMS];
    cpe_setting floor[COMMS];
    cpe_setting watermark;
    bit [63:0] step_table[SLICES][STEPS];
    bit step_known[SLICES][STEPS];
    bit [15:0] stage[SLICES][4];
    bit stage_known[SLICES][4];

    // In scan mode a macro reads back the word last written to it in scan mode
    bit scan_mode;
    bit [63:0] step_bypass[SLICES];
    bit step_bypass_known[SLICES];

    // counters
    int stale_events[SLICES];
    int errors[SLICES];
    int bad_events;
    int grants[COMMS];                     // granted requests since reset

    // operations
    cpe_operation ops[SLICES][OPS];
    int finished[$];                       // slice * OPS + op, as each operation ends
    int steps_ready;                       // ready steps whose descriptor is awaited

    // pool
    cpe_queue #(cpe_grant) held_grants[COMMS];
    int freeing_floor_high[COMMS];         // floor labels of grants whose free may be in flight
    int freeing_shared_high;
    int pending_requests[COMMS];
    int held_by[HANDLES];                  // slice * OPS + op, or -1
    bit dropped_handle[HANDLES];
    int dropped_low;
    int dropped_high;
    int shared_low_total;
    int held_total;
    int longest_history;                   // most old values of one setting in a grant check

    // replies
    cpe_queue #(cpe_request) expected[SLICES + 1];

    function new();
      foreach (floor[c])
        floor[c] = new();
      watermark = new();
      foreach (ops[s, o])
        ops[s][o] = new();
      foreach (expected[q])
        expected[q] = new();
      foreach (held_grants[c])
        held_grants[c] = new();
      foreach (step_known[s, i])
        step_known[s][i] = 0;
      cycle = 0;
      longest_history = 0;
      scan_mode = 0;
      foreach (step_bypass_known[s])
        step_bypass_known[s] = 0;
      reset_core(1);
    endfunction

    function void fail(string message);
      failures.push_back($sformatf("cycle %0d: %s", cycle, message));
    endfunction

    // CORE RESET
    // The step table is a macro and keeps its contents unless BIST ran.
    function void reset_core(bit macros_lost);
      foreach (ops[s, o])
        ops[s][o].clear();
      finished.delete();
      steps_ready = 0;
      foreach (steer[c]) begin
        steer[c] = 0;
        steer_pending[c] = 0;
        floor[c].clear();
        grants[c] = 0;
        pending_requests[c] = 0;
        held_grants[c].clear();
        freeing_floor_high[c] = 0;
      end
      watermark.clear();
      foreach (stage_known[s, q])
        stage_known[s][q] = 0;
      if (macros_lost)
        foreach (step_known[s, i])
          step_known[s][i] = 0;
      foreach (stale_events[s]) begin
        stale_events[s] = 0;
        errors[s] = 0;
      end
      bad_events = 0;
      freeing_shared_high = 0;
      foreach (held_by[h]) begin
        held_by[h] = -1;
        dropped_handle[h] = 0;
      end
      dropped_low = 0;
      dropped_high = 0;
      shared_low_total = 0;
      held_total = 0;
      foreach (expected[q])
        expected[q].clear();
    endfunction

    // QUERIES FOR THE BENCH
    function int route(int comm);
      return steer[comm];
    endfunction

    function bit idle(int slice, int op);
      return !ops[slice][op].active;
    endfunction

    function int replies_awaited();
      int total;
      total = 0;
      foreach (expected[q])
        total += expected[q].size();
      return total;
    endfunction

    function int steps_awaited();
      return steps_ready;
    endfunction

    function int arrivals_left();
      int total;
      total = 0;
      foreach (ops[s, o])
        total += ops[s][o].arrivals;
      return total;
    endfunction

    // First operation with arrivals left, or not yet ended
    function string first_busy();
      foreach (ops[s, o])
        if (ops[s][o].arrivals > 0 || ops[s][o].active)
          return $sformatf("slice %0d op %0d (active %0d, step %0d, arrivals %0d)", s, o, ops[s][o].active,
                           ops[s][o].step, ops[s][o].arrivals);
      return "none";
    endfunction

    // EVENT ENTRY
    // Events are taken in the order they pass evt_data, lane 0 first.
    function void take(bit [31:0] word, cpe_request request);
      bit [3:0] kind;
      kind = word[31:28];
      case (kind)
        NOP: ;
        ARRIVAL, COMPLETION, START: take_data(kind, word[27:20], word[19:13], word[7:0]);
        CFG_WRITE, CFG_READ: take_config(kind == CFG_WRITE, word[27:16], word[15:0], request);
        default: bad_events = min_int('hFFFF, bad_events + 1);
      endcase
    endfunction

    function void take_data(bit [3:0] kind, int comm, int op, int step);
      int slice;
      cpe_operation operation;
      if (steer_pending[comm])
        fail($sformatf("bench: event for communicator %0d while its steering changes", comm));
      slice = steer[comm];
      operation = ops[slice][op];
      case (kind)
        ARRIVAL: begin
          operation.arrivals = min_int(255, operation.arrivals + 1);
          test_ready(slice, op);
        end
        START: begin
          if (operation.active) begin
            errors[slice] = min_int('hFFFF, errors[slice] + 1);
          end else begin
            operation.active = 1;
            operation.comm = comm;
            operation.step = step;
            operation.ready = 0;
            operation.issued = 0;
            operation.runs++;
            test_ready(slice, op);
          end
        end
        COMPLETION: begin
          if (operation.active && operation.issued) begin
            complete(slice, op);
          end else begin
            if (operation.active && operation.ready)
              fail($sformatf("bench: completion for slice %0d op %0d before its descriptor", slice, op));
            stale_events[slice] = min_int('hFFFF, stale_events[slice] + 1);
          end
        end
        default: ;
      endcase
    endfunction

    function void test_ready(int slice, int op);
      cpe_operation operation;
      bit [63:0] entry;
      operation = ops[slice][op];
      if (!operation.active || operation.ready || operation.issued)
        return;
      if (scan_mode ? !step_bypass_known[slice] : !step_known[slice][operation.step]) begin
        fail($sformatf("bench: slice %0d op %0d reached unwritten step %0d", slice, op, operation.step));
        return;
      end
      entry = scan_mode ? step_bypass[slice] : step_table[slice][operation.step];
      if (operation.arrivals < entry_wait(entry))
        return;
      operation.arrivals -= entry_wait(entry);
      operation.ready = 1;
      steps_ready++;
      operation.ready_cycle = cycle;
      operation.ready_dropped = dropped_low;
      operation.entry = entry;
      if (entry_count(entry) > 0)
        pending_requests[operation.comm]++;
    endfunction

    function void complete(int slice, int op);
      cpe_operation operation;
      cpe_grant grant;
      operation = ops[slice][op];
      grant = operation.grant;
      if (grant != null) begin
        grant.freeing = 1;
        for (int i = 0; i < grant.count; i++)
          if (held_by[grant.handle[i]] == slice * OPS + op)
            held_by[grant.handle[i]] = -1;
        foreach (held_grants[grant.comm].item[i])
          if (held_grants[grant.comm].item[i] == grant) begin
            held_grants[grant.comm].remove(i);
            break;
          end
        freeing_floor_high[grant.comm] += grant.floor_high;
        freeing_shared_high += grant.count - grant.floor_low;
        shared_low_total -= grant.count - grant.floor_high;
        held_total -= grant.count;
      end
      operation.grant = null;
      operation.ready = 0;
      operation.issued = 0;
      if (operation.entry[8]) begin
        operation.active = 0;
        finished.push_back(slice * OPS + op);
      end else begin
        operation.step = (operation.step + 1) % STEPS;
        test_ready(slice, op);
      end
    endfunction

    // CONFIGURATION ENTRY
    function void take_config(bit write, int address, int value, cpe_request request);
      if (request == null)
        request = new(write, address, value);
      request.entered = cycle;
      if (request.write != write || request.address != address || request.value != value)
        fail("bench: configuration request out of step with its event");
      if (address < SLICE_BASE)
        take_top(request);
      else
        take_slice(request);
    endfunction

    // STATUS and the pool counters are read and judged by the bench
    function void take_top(cpe_request request);
      int address;
      int value;
      int comm;
      bit read_only;
      address = request.address;
      value = request.value;
      comm = address & 'hFF;
      request.queue = TOP;
      request.comm = comm;
      request.allowed = 1 << DONE;
      read_only = address == DROPPED || address == SHARED_HELD
                  || (address >= FLOOR_HELD_BASE && address < LEDGER_BASE + COMMS);
      if (address < FLOOR_BASE) begin
        if (request.write) begin
          request.evaluate = STEER_WRITE;
          steer_pending[comm] = 1;
        end else begin
          request.evaluate = STEER_READ;
        end
      end else if (address < WATERMARK) begin
        if (request.write) begin
          request.evaluate = FLOOR_WRITE;
          floor[comm].propose(value & 'hFFF);
        end else begin
          request.evaluate = FLOOR_READ;
        end
      end else if (address == WATERMARK) begin
        if (request.write) begin
          request.evaluate = WATERMARK_WRITE;
          watermark.propose(value & 'hFFF);
        end else begin
          request.evaluate = WATERMARK_READ;
        end
      end else if (address == INJECT) begin
        // A read of this write-only register is not defined: done or no register
        if (!request.write)
          request.allowed = (1 << DONE) | (1 << NO_REGISTER);
      end else if (address == BAD_EVENTS) begin
        if (request.write) begin
          bad_events = 0;
        end else begin
          request.check_data = 1;
          request.data = bad_events;
        end
      end else if (read_only) begin
        if (request.write)
          request.allowed = 1 << NO_REGISTER;
        else if (address >= LEDGER_BASE)
          request.evaluate = LEDGER_READ;
      end else if (address != STATUS && !(address >= ALLOC_WAIT && address <= FREES)) begin
        request.allowed = 1 << NO_REGISTER;
      end
      expected[TOP].push_back(request);
    endfunction

    function void take_slice(cpe_request request);
      int slice;
      int offset;
      slice = (request.address >> 9) & 3;
      offset = request.address & 'h1FF;
      request.queue = slice;
      request.allowed = 1 << DONE;
      if (offset < STAGE_BASE) begin
        if (request.write) begin
          for (int q = 0; q < 4; q++)
            if (!stage_known[slice][q])
              fail($sformatf("bench: step %0d of slice %0d written before its staging register %0d", offset, slice, q));
          step_table[slice][offset] = {stage[slice][3], stage[slice][2], stage[slice][1], stage[slice][0]};
          step_known[slice][offset] = 1;
          if (scan_mode) begin
            step_bypass[slice] = step_table[slice][offset];
            step_bypass_known[slice] = 1;
          end
        end else if (scan_mode) begin
          request.check_data = step_bypass_known[slice];
          request.data = step_bypass[slice];
        end else if (step_known[slice][offset]) begin
          request.check_data = 1;
          request.data = step_table[slice][offset];
        end
      end else if (offset < STAGE_BASE + 4) begin
        if (request.write) begin
          stage[slice][offset - STAGE_BASE] = request.value;
          stage_known[slice][offset - STAGE_BASE] = 1;
        end else begin
          // A read of a write-only register is not defined: done or no register
          request.allowed = (1 << DONE) | (1 << NO_REGISTER);
        end
      end else if (offset == STALE_EVENTS) begin
        if (request.write) begin
          stale_events[slice] = 0;
        end else begin
          request.check_data = 1;
          request.data = stale_events[slice];
        end
      end else if (offset == ERRORS) begin
        if (request.write) begin
          errors[slice] = 0;
        end else begin
          request.check_data = 1;
          request.data = errors[slice];
        end
      end else if (offset == DEFERRED) begin
        if (request.write)
          request.allowed = 1 << NO_REGISTER;
      end else begin
        request.allowed = 1 << NO_REGISTER;
      end
      expected[slice].push_back(request);
    endfunction

    // OUTPUT WORDS
    function void check_word(bit [127:0] word);
      if (word[127:124] == KIND_REPLY)
        check_reply(word);
      else
        check_descriptor(word);
    endfunction

    function void check_descriptor(bit [127:0] word);
      int kind;
      int slice;
      int comm;
      int op;
      int step;
      int count;
      int handle;
      cpe_operation operation;
      cpe_grant grant;
      string name;
      kind = word[127:124];
      slice = word[123:122];
      comm = word[121:114];
      op = word[113:107];
      step = word[106:99];
      count = word[98:96];
      operation = ops[slice][op];
      name = $sformatf("descriptor slice %0d op %0d step %0d", slice, op, step);
      if (!operation.active || !operation.ready || operation.issued) begin
        fail($sformatf("%s not expected (active %0d, ready %0d, issued %0d)", name,
                       operation.active, operation.ready, operation.issued));
        return;
      end
      if (comm != operation.comm)
        fail($sformatf("%s: communicator %0d, expected %0d", name, comm, operation.comm));
      if (step != operation.step)
        fail($sformatf("%s: expected step %0d", name, operation.step));
      if (kind != operation.entry[7:6])
        fail($sformatf("%s: kind %0d, expected %0d", name, kind, operation.entry[7:6]));
      if (count != entry_count(operation.entry))
        fail($sformatf("%s: count %0d, expected %0d", name, count, entry_count(operation.entry)));
      if (word[95:92] != 0)
        fail($sformatf("%s: reserved bits %h", name, word[95:92]));
      if (word[47:32] != operation.entry[31:16])
        fail($sformatf("%s: peer %h, expected %h", name, word[47:32], operation.entry[31:16]));
      if (word[31:0] != operation.entry[63:32])
        fail($sformatf("%s: tag %h, expected %h", name, word[31:0], operation.entry[63:32]));
      operation.issued = 1;
      steps_ready--;
      if (count == 0 || count > 4) begin
        if (word[91:48] != 0)
          fail($sformatf("%s: handles %h with no buffers", name, word[91:48]));
        return;
      end
      grant = new();
      grant.slice = slice;
      grant.op = op;
      grant.comm = comm;
      grant.count = count;
      grant.seen = cycle;
      grant.freeing = 0;
      for (int i = 0; i < 4; i++) begin
        handle = word[48 + 11 * i +: 11];
        grant.handle[i] = handle;
        if (i >= count) begin
          if (handle != 0)
            fail($sformatf("%s: slot %0d above count holds handle %0d", name, i, handle));
          continue;
        end
        for (int j = 0; j < i; j++)
          if (grant.handle[j] == handle)
            fail($sformatf("%s: handle %0d twice in one grant", name, handle));
        if (held_by[handle] >= 0)
          fail($sformatf("%s: handle %0d still held by slice %0d op %0d", name, handle,
                         held_by[handle] / OPS, held_by[handle] % OPS));
        if (dropped_handle[handle])
          fail($sformatf("%s: dropped handle %0d granted", name, handle));
        held_by[handle] = slice * OPS + op;
      end
      account_grant(grant, operation.ready_cycle, operation.ready_dropped);
      operation.grant = grant;
    endfunction

    // GRANT RULE
    // The decision happened between the step's readiness and the descriptor,
    // so its floor part is bounded by the floor-held count at both ends.
    function void account_grant(cpe_grant grant, longint ready_cycle, int ready_dropped);
      int comm;
      int held_low;
      int held_high;
      int floor_low;
      int floor_high;
      int shared_low;
      int shared_before;
      int shared_unused;
      int live_high;
      int bound;
      comm = grant.comm;
      pending_requests[comm]--;
      floor_low = floor[comm].low_since(ready_cycle);
      floor_high = floor[comm].high_since(ready_cycle);
      longest_history = max_int(longest_history, floor[comm].old_since(ready_cycle));
      held_bounds(comm, ready_cycle, held_low, held_high);
      grant.floor_low = floor_part(grant.count, floor_low, held_high);
      grant.floor_high = floor_part(grant.count, floor_high, held_low);
      held_grants[comm].push_back(grant);
      grants[comm]++;
      shared_low = grant.count - grant.floor_high;
      shared_low_total += shared_low;
      held_total += grant.count;

      // W_eff at its highest since readiness, which bounds it at the decision
      longest_history = max_int(longest_history, watermark.old_since(ready_cycle));
      live_high = HANDLES - ready_dropped - RESERVE;
      bound = min_int(watermark.high_since(ready_cycle), max_int(0, live_high - floor_sum_low(ready_cycle)));

      // Every grant needs S + s <= W_eff at its decision, one met wholly from
      // a floor (s = 0) too, so no grant is made while S is above W_eff
      // (interface note, section Buffer pool). The grants seen before this
      // step was ready were decided before this grant, and those still held
      // were held at its decision, so their shared parts are part of its S.
      shared_bounds(ready_cycle, shared_before, shared_unused);
      if (shared_before + shared_low > bound)
        fail($sformatf("grant of %0d to communicator %0d (shared part at least %0d): at least %0d shared handles held at its decision against a W_eff of at most %0d",
                       grant.count, comm, shared_low, shared_before, bound));

      // A grant with a certain shared part is also checked against every
      // shared handle held now. The last decided of the held grants with a
      // shared part saw all of them, and it came after this step was ready.
      if (shared_low > 0 && shared_low_total > bound)
        fail($sformatf("grant to communicator %0d: at least %0d shared handles held against a W_eff of at most %0d",
                       comm, shared_low_total, bound));
    endfunction

    // Lower bound of the sum of max(F[c], Hf[c]) over the time since a given
    // cycle. Only grants seen before then are surely held throughout.
    function int floor_sum_low(longint since);
      int held_low;
      int held_high;
      int sum;
      sum = 0;
      foreach (floor[c]) begin
        held_bounds(c, since, held_low, held_high);
        sum += max_int(floor[c].low_since(since), held_low);
      end
      return sum;
    endfunction

    // Bounds of the floor-held count of one communicator and of the shared
    // count, over the time since a given cycle.
    function void held_bounds(int comm, longint since, output int low, output int high);
      cpe_grant grant;
      low = 0;
      high = freeing_floor_high[comm];
      foreach (held_grants[comm].item[i]) begin
        grant = held_grants[comm].item[i];
        high += grant.floor_high;
        if (grant.seen < since)
          low += grant.floor_low;
      end
      high += pending_requests[comm] * min_int(4, floor[comm].high_since(since));
      high = min_int(high, max_int(floor[comm].peak, floor[comm].high_since(since)));
      high = max_int(high, low);
    endfunction

    function void shared_bounds(longint since, output int low, output int high);
      cpe_grant grant;
      low = 0;
      high = freeing_shared_high;
      foreach (held_grants[c])
        foreach (held_grants[c].item[i]) begin
          grant = held_grants[c].item[i];
          high += grant.count - grant.floor_low;
          if (grant.seen < since)
            low += grant.count - grant.floor_high;
        end
      foreach (pending_requests[c])
        high += 4 * pending_requests[c];
    endfunction

    // Statuses that a floor or watermark write may get
    function bit [3:0] bound_statuses(cpe_request request);
      int floor_new[COMMS];
      int sum_low;
      int sum_high;
      int held_low;
      int held_high;
      int shared_low;
      int shared_high;
      int water_new;
      int live_low;
      int live_high;
      int over_certain;
      int over_possible;
      bit refuse_certain;
      bit refuse_possible;
      bit busy_certain;
      bit busy_possible;
      bit [3:0] allowed;
      sum_low = 0;
      sum_high = 0;
      over_certain = 0;
      over_possible = 0;
      busy_certain = 0;
      busy_possible = 0;
      foreach (floor_new[c])
        floor_new[c] = floor[c].value;
      water_new = watermark.value;
      if (request.evaluate == FLOOR_WRITE)
        floor_new[request.comm] = request.value & 'hFFF;
      else
        water_new = request.value & 'hFFF;
      foreach (floor_new[c]) begin
        held_bounds(c, request.entered, held_low, held_high);
        sum_low += max_int(floor_new[c], held_low);
        sum_high += max_int(floor_new[c], held_high);
        if (c == request.comm && request.evaluate == FLOOR_WRITE) begin
          busy_certain = held_low > floor_new[c] && held_high <= floor[c].value;
          busy_possible = held_high > floor_new[c] && held_low <= floor[c].value;
        end else begin
          if (held_low > floor[c].value)
            over_certain++;
          if (held_high > floor[c].value)
            over_possible++;
        end
      end
      busy_certain = busy_certain && over_certain >= OVER_FLOOR_LIMIT;
      busy_possible = busy_possible && over_possible >= OVER_FLOOR_LIMIT;
      shared_bounds(request.entered, shared_low, shared_high);
      live_low = HANDLES - dropped_high - RESERVE;
      live_high = HANDLES - dropped_low - RESERVE;
      refuse_certain = sum_low + max_int(water_new, shared_low) > live_high;
      refuse_possible = sum_high + max_int(water_new, shared_high) > live_low;
      allowed = '0;
      allowed[REFUSED] = refuse_possible;
      allowed[DONE] = !refuse_certain && !busy_certain;
      allowed[BUSY] = busy_possible;
      return allowed;
    endfunction

    function void check_reply(bit [127:0] word);
      int source;
      int queue;
      int status;
      int address;
      int tag;
      bit [63:0] data;
      cpe_request request;
      string name;
      source = word[123:122];
      queue = word[121] ? TOP : source;
      status = word[119:116];
      address = word[115:104];
      tag = word[103:88];
      data = word[63:0];
      if (word[121] && source != 0)
        fail($sformatf("top reply with source %0d", source));
      if (expected[queue].size() == 0) begin
        fail($sformatf("reply from %s not expected: %h", queue == TOP ? "top" : $sformatf("slice %0d", queue), word));
        return;
      end
      request = expected[queue].pop_front();
      name = $sformatf("reply to %s 0x%03h", request.write ? "write" : "read", request.address);
      if (word[120] != request.write || address != request.address || tag != request.value) begin
        fail($sformatf("%s: reply out of order or wrong (write %0d, address 0x%03h, tag 0x%04h)",
                       name, word[120], address, tag));
        return;
      end
      if (word[87:64] != 0)
        fail($sformatf("%s: reserved bits %h", name, word[87:64]));
      case (request.evaluate)
        FLOOR_WRITE, WATERMARK_WRITE: request.allowed = bound_statuses(request);
        STEER_READ: begin
          request.check_data = 1;
          request.data = steer[request.comm];
        end
        FLOOR_READ: begin
          request.check_data = 1;
          request.data = floor[request.comm].value;
        end
        WATERMARK_READ: begin
          request.check_data = 1;
          request.data = watermark.value;
        end
        default: ;
      endcase
      if (status > 3 || !request.allowed[status])
        fail($sformatf("%s: status %0d, allowed %b", name, status, request.allowed));
      if (request.write && data != 0)
        fail($sformatf("%s: data %h on a write reply", name, data));
      if (!request.write && status == DONE) begin
        if (request.check_data && data != request.data)
          fail($sformatf("%s: data 0x%0h, expected 0x%0h", name, data, request.data));
        if (request.evaluate == LEDGER_READ && data[11:0] != floor[request.comm].value)
          fail($sformatf("%s: floor field %0d, expected %0d", name, data[11:0], floor[request.comm].value));
      end
      case (request.evaluate)
        FLOOR_WRITE: floor[request.comm].settle(status == DONE, cycle);
        WATERMARK_WRITE: watermark.settle(status == DONE, cycle);
        STEER_WRITE: begin
          steer[request.comm] = request.value[1:0];
          steer_pending[request.comm] = 0;
        end
        default: ;
      endcase
      request.status = status;
      request.result = data;
      request.done = 1;
    endfunction

    // POOL COUNTS AT REST
    // Called when the bench has read the counts with nothing in flight.
    // Frees are then all taken, so the grants being freed are gone.
    function int held_now();
      return held_total;
    endfunction

    function void floor_expected(int comm, output int low, output int high);
      low = 0;
      high = 0;
      foreach (held_grants[comm].item[i]) begin
        low += held_grants[comm].item[i].floor_low;
        high += held_grants[comm].item[i].floor_high;
      end
    endfunction

    function void settle(int floor_held[COMMS], bit floor_read[COMMS], int shared_held);
      int low;
      int high;
      int shared_low;
      int shared_high;
      int total;
      cpe_grant grant;
      foreach (freeing_floor_high[c])
        freeing_floor_high[c] = 0;
      freeing_shared_high = 0;
      total = shared_held;
      foreach (floor_held[c]) begin
        if (!floor_read[c])
          continue;
        total += floor_held[c];
        floor_expected(c, low, high);
        if (floor_held[c] < low || floor_held[c] > high)
          fail($sformatf("FLOOR_HELD[%0d] is %0d, expected %0d to %0d", c, floor_held[c], low, high));
      end
      shared_low = 0;
      shared_high = 0;
      foreach (held_grants[c])
        foreach (held_grants[c].item[i]) begin
          grant = held_grants[c].item[i];
          shared_low += grant.count - grant.floor_high;
          shared_high += grant.count - grant.floor_low;
        end
      if (shared_held < shared_low || shared_held > shared_high)
        fail($sformatf("SHARED_HELD is %0d, expected %0d to %0d", shared_held, shared_low, shared_high));
      if (total != held_total)
        fail($sformatf("FLOOR_HELD and SHARED_HELD add up to %0d with %0d handles held", total, held_total));

      // A communicator with a single grant now has exact labels
      foreach (floor_held[c]) begin
        if (!floor_read[c] || held_grants[c].size() != 1)
          continue;
        grant = held_grants[c].item[0];
        if (floor_held[c] <= grant.count) begin
          shared_low_total -= grant.count - grant.floor_high;
          grant.floor_low = floor_held[c];
          grant.floor_high = floor_held[c];
          shared_low_total += grant.count - grant.floor_high;
        end
      end
    endfunction

    // PARITY DROPS
    function void expect_drop();
      dropped_high++;
    endfunction

    function void confirm_dropped(int count);
      dropped_low = count;
      dropped_high = count;
    endfunction

    function void mark_dropped(int handle);
      dropped_handle[handle] = 1;
    endfunction
  endclass

endpackage
