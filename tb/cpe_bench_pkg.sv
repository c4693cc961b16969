package cpe_bench_pkg;
  import cpe_model_pkg::*;

  localparam int SOURCES = SLICES + 1;     // four slice queues and the top queue
  localparam int RESET_SETTLE = 6;         // clk edges from the fall of rst_n to its action
  localparam int INIT_LIMIT = 2000;
  localparam int WATCHDOG = 5000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int BIST_LIMIT = 40000;
  localparam int BIST_MINIMUM = 10 * 256;  // ten accesses to each step-table word, one a cycle
  localparam int LONG_WINDOW = 34000;      // pool counters read across bit 15
  localparam real TCK_PERIOD = 20.0;

  // Grant bounds stated by the bench
  localparam int FLOOR_GRANT_LIMIT = 100;  // floor request with the shared part full
  localparam int DEFERRED_LIMIT = 3000;    // floor step behind refused steps
  localparam int STARVATION_LIMIT = 3000;  // four-buffer step against single buffers
  localparam int ARBITRATION_WINDOW = 1000;  // each step answered busy wins within it
  localparam int DEFERRED_STARVATION_LIMIT = 6000;   // twelve such steps, most of them deferred
  localparam int SINGLE_RELEASE_CYCLES = 40;  // one single-buffer step freed and replaced
  localparam int URGENT_CYCLES = 200;      // four refusals of one step among eight entries
  localparam int REENTRY_GAP = 10;         // between words while deferred steps re-enter one at a time
  localparam int HISTORY_MINIMUM = 9;      // old values of one setting in one grant check

  // Grant bound of the specification
  localparam int GRANT_LATENCY_LIMIT = 10; // cycles from a request on alloc_* to the slice's grant register

  // Entries that every slice gets in the directed runs
  localparam int ONE_STEP = 200;           // entries 200 to 204: count 0 to 4, wait 0, last
  localparam int ONE_WAIT = 210;           // count 1, wait 1, last
  localparam int TWO_STEPS = 212;          // two steps of count 2, wait 0

  // SLICE PINS
  // The bench sees the block's ports alone. tb/slice_pins_watch.sv, compiled
  // with it when BENCH_PINS=1, binds a watch of the slice pins into tb and
  // sets pins_watch at time 0, and the bench then calls the watch at every
  // judged clock edge and at the end of the run.
  typedef class cpe_bench;

  virtual class cpe_pins_watch;
    pure virtual function void clock_edge(cpe_bench bench);
    pure virtual function void report();
  endclass

  cpe_pins_watch pins_watch;

  class cpe_bench;
    virtual cpe_ports port;
    cpe_model model;
    cpe_random random;
    string test;
    int seed;
    real period_ns;
    longint cycle;
    bit judging;                           // outputs are judged once reset has acted
    bit finished;

    // event sources, in order per queue
    cpe_queue #(bit [31:0]) source_word[SOURCES];
    cpe_queue #(cpe_request) source_request[SOURCES];
    bit [31:0] raw_word[$];                // whole beats, four lanes each
    cpe_request raw_request[$];
    int next_source;
    int gap_percent;                       // lanes left empty while events wait

    // beat on evt_data
    bit beat_offered;
    bit [31:0] beat_word[4];
    cpe_request beat_request[4];
    longint events_taken;
    longint last_beat_cycle;
    longint last_progress;

    // descriptor stream
    int ready_percent;
    bit word_waiting;
    logic [127:0] waiting_word;
    longint descriptors_taken;
    longint last_step_cycle;               // edge that took the last step descriptor
    bit log_issues;
    int issue_order[$];                    // slice * OPS + op of each step descriptor taken

    // closure of the ports
    int reset_low_cycles;
    bit in_init;
    bit bist_requested;                    // a start withdraws any word on offer
    bit bist_closed;
    longint first_ready_cycle;
    bit first_beat_taken;

    // DMA block
    int completion_low;
    int completion_high;
    bit hold_all;
    bit hold_op[SLICES][OPS];
    longint dma_due[$];
    bit [31:0] dma_word[$];
    int held_slice[$];
    int held_op[$];
    int held_comm[$];

    // configuration requests
    cpe_request open_requests[$];
    int read_tag;

    // staging registers as written
    bit [15:0] stage_shadow[SLICES][4];
    bit stage_valid[SLICES][4];

    // traffic
    bit traffic_on;
    int traffic_depth;
    cpe_queue #(int) program_start[SLICES];
    int program_arrivals[SLICES][STEPS];
    cpe_queue #(int) traffic_comms[SLICES];
    bit traffic_comm[COMMS];
    cpe_queue #(int) free_ops[SLICES];     // traffic operations not running
    bit traffic_member[SLICES][OPS];
    bit op_owned[SLICES][OPS];
    int owned_count;
    int run_number[SLICES][OPS];
    int run_comm[SLICES][OPS];
    int early_percent;
    int delay_percent;
    int delay_high;
    int extra_start_percent;
    int stale_percent;
    int bad_percent;
    longint arrival_due[$];
    bit [31:0] arrival_word[$];
    int arrival_slice[$];
    longint traffic_runs;

    // handles seen since a parity drop
    bit handle_seen[HANDLES];
    bit track_handles;

    function new(virtual cpe_ports port);
      this.port = port;
      model = new();
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random = new(seed);
      if (!$value$plusargs("test=%s", test))
        test = "workload";
      period_ns = 1.176;
      void'($value$plusargs("period_ns=%f", period_ns));
      cycle = 0;
      judging = 0;
      finished = 0;
      next_source = 0;
      gap_percent = 0;
      beat_offered = 0;
      foreach (beat_word[lane]) begin
        beat_word[lane] = 0;
        beat_request[lane] = null;
      end
      events_taken = 0;
      last_beat_cycle = 0;
      last_progress = 0;
      ready_percent = 100;
      word_waiting = 0;
      waiting_word = '0;
      descriptors_taken = 0;
      last_step_cycle = 0;
      log_issues = 0;
      reset_low_cycles = 0;
      in_init = 0;
      bist_requested = 0;
      bist_closed = 0;
      first_ready_cycle = 0;
      first_beat_taken = 0;
      completion_low = 1;
      completion_high = 20;
      hold_all = 0;
      read_tag = 0;
      traffic_on = 0;
      traffic_depth = 8;
      early_percent = 0;
      delay_percent = 0;
      delay_high = 1;
      extra_start_percent = 0;
      stale_percent = 0;
      bad_percent = 0;
      traffic_runs = 0;
      track_handles = 0;
      foreach (hold_op[s, o]) begin
        hold_op[s][o] = 0;
        op_owned[s][o] = 0;
        traffic_member[s][o] = 0;
        run_number[s][o] = 0;
        run_comm[s][o] = 0;
      end
      foreach (traffic_comm[c])
        traffic_comm[c] = 0;
      foreach (stage_valid[s, q]) begin
        stage_valid[s][q] = 0;
        stage_shadow[s][q] = 0;
      end
      foreach (program_arrivals[s, i])
        program_arrivals[s][i] = 0;
      foreach (handle_seen[h])
        handle_seen[h] = 0;
      foreach (source_word[q]) begin
        source_word[q] = new();
        source_request[q] = new();
      end
      foreach (free_ops[s]) begin
        program_start[s] = new();
        traffic_comms[s] = new();
        free_ops[s] = new();
      end
      owned_count = 0;

      port.rst_n = 0;
      port.tck_rst_n = 0;
      port.evt_valid = 0;
      port.evt_data = '0;
      port.desc_ready = 0;
      port.scan_en = 0;
      port.scan_mode = 0;
      port.scan_in = '0;
      port.bist_start = 0;
    endfunction

    // FAILURE AND END
    function void bench_fail(string message);
      model.fail(message);
    endfunction

    function void end_run();
      if (finished)
        return;
      finished = 1;
      if (pins_watch != null)
        pins_watch.report();
      $display("FIGURE cycles %0d", cycle);
      if (model.failures.size() > 0) begin
        foreach (model.failures[i])
          if (i < 20)
            $display("check failed: %s", model.failures[i]);
        $display("BENCH FAIL");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endfunction

    function void note(string phase);
      $display("cycle %0d: %s", cycle, phase);
    endfunction

    // EVENT SOURCES
    function int source_of(int address);
      return (address < SLICE_BASE) ? TOP : ((address >> 9) & 3);
    endfunction

    function void push(int source, bit [31:0] word, cpe_request request);
      source_word[source].push_back(word);
      source_request[source].push_back(request);
    endfunction

    // Reserved bits and the step field of non-START events carry noise,
    // because the engine must ignore them.
    function bit [31:0] noisy_event(bit [3:0] kind, int comm, int op, int step);
      bit [31:0] word;
      word = data_event(kind, comm, op, step);
      word[12:8] = random.next();
      if (kind != START)
        word[7:0] = random.next();
      return word;
    endfunction

    function void push_data(bit [3:0] kind, int comm, int op, int step);
      push(model.route(comm), noisy_event(kind, comm, op, step), null);
    endfunction

    function void push_raw(bit [31:0] word0, bit [31:0] word1, bit [31:0] word2, bit [31:0] word3);
      raw_word.push_back(word0);
      raw_word.push_back(word1);
      raw_word.push_back(word2);
      raw_word.push_back(word3);
      repeat (4)
        raw_request.push_back(null);
    endfunction

    // One beat of four reads, tracked like any other request
    function void push_raw_reads(int address0, int address1, int address2, int address3);
      int address[4];
      cpe_request request;
      address = '{address0, address1, address2, address3};
      foreach (address[lane]) begin
        request = new(0, address[lane], read_tag);
        raw_word.push_back(cfg_event(CFG_READ, address[lane], read_tag));
        raw_request.push_back(request);
        open_requests.push_back(request);
        read_tag = (read_tag + 1) & 'hFFFF;
      end
    endfunction

    function bit sources_empty();
      foreach (source_word[s])
        if (source_word[s].size() > 0)
          return 0;
      return raw_word.size() == 0 && !beat_offered;
    endfunction

    function void flush_sources();
      foreach (source_word[s]) begin
        source_word[s].clear();
        source_request[s].clear();
      end
      raw_word.delete();
      raw_request.delete();
      beat_offered = 0;
      arrival_due.delete();
      arrival_word.delete();
      arrival_slice.delete();
      dma_due.delete();
      dma_word.delete();
      held_slice.delete();
      held_op.delete();
      held_comm.delete();
      open_requests.delete();
    endfunction

    // Lanes are filled from the queues in turn, so the slices share every beat.
    function void form_beat();
      bit any;
      int source;
      if (raw_word.size() >= 4) begin
        for (int lane = 0; lane < 4; lane++) begin
          beat_word[lane] = raw_word.pop_front();
          beat_request[lane] = raw_request.pop_front();
        end
        beat_offered = 1;
        return;
      end
      any = 0;
      for (int lane = 0; lane < 4; lane++) begin
        beat_word[lane] = {4'd0, 28'(random.next())};
        beat_request[lane] = null;
        if (gap_percent > 0 && random.chance(gap_percent))
          continue;
        for (int k = 0; k < SOURCES; k++) begin
          source = (next_source + k) % SOURCES;
          if (source_word[source].size() > 0) begin
            beat_word[lane] = source_word[source].pop_front();
            beat_request[lane] = source_request[source].pop_front();
            next_source = (source + 1) % SOURCES;
            any = 1;
            break;
          end
        end
      end
      beat_offered = any;
    endfunction

    // PORT MONITORS
    function void watch_ports();
      if (!port.rst_n)
        reset_low_cycles++;
      else
        reset_low_cycles = 0;
      if (reset_low_cycles > RESET_SETTLE || bist_closed) begin
        if (port.evt_ready !== 1'b0)
          bench_fail($sformatf("evt_ready is %b while the core is closed", port.evt_ready));
        if (port.desc_valid !== 1'b0)
          bench_fail($sformatf("desc_valid is %b while the core is closed", port.desc_valid));
      end
      if (in_init && port.rst_n) begin
        if (port.desc_valid !== 1'b0)
          bench_fail("desc_valid high during initialization");
        if (port.evt_ready === 1'b1) begin
          in_init = 0;
          first_ready_cycle = cycle;
          first_beat_taken = port.evt_valid;
        end
      end
      if (port.rst_n && !in_init && !bist_closed && (port.evt_ready === 1'bx || port.desc_valid === 1'bx))
        bench_fail("evt_ready or desc_valid unknown after reset");
    endfunction

    function void take_beat();
      if (!(port.evt_valid === 1'b1 && port.evt_ready === 1'b1))
        return;
      if (!beat_offered) begin
        bench_fail("beat taken that the bench did not offer");
        return;
      end
      for (int lane = 0; lane < 4; lane++)
        if (beat_word[lane][31:28] != NOP)
          events_taken++;

      // A beat taken after rst_n fell is lost with the reset
      if (port.rst_n)
        for (int lane = 0; lane < 4; lane++)
          model.take(beat_word[lane], beat_request[lane]);
      beat_offered = 0;
      last_beat_cycle = cycle;
      last_progress = cycle;
    endfunction

    function void take_word();
      bit [127:0] word;
      if (word_waiting && port.rst_n && reset_low_cycles == 0 && !bist_requested)
        if (port.desc_valid !== 1'b1 || port.desc_data !== waiting_word)
          bench_fail($sformatf("descriptor word changed or withdrawn before it was taken: %h", waiting_word));
      word_waiting = port.desc_valid === 1'b1 && port.desc_ready !== 1'b1;
      waiting_word = port.desc_data;
      if (!(port.desc_valid === 1'b1 && port.desc_ready === 1'b1))
        return;
      word = port.desc_data;
      if ($isunknown(port.desc_data)) begin
        bench_fail($sformatf("descriptor word with unknown bits: %h", port.desc_data));
        return;
      end
      last_progress = cycle;
      model.check_word(word);
      if (word[127:124] != KIND_REPLY) begin
        descriptors_taken++;
        last_step_cycle = cycle;
        if (log_issues)
          issue_order.push_back(word[123:122] * OPS + word[113:107]);
        dma_accept(word);
        if (track_handles)
          for (int i = 0; i < 4; i++)
            if (i < word[98:96])
              handle_seen[word[48 + 11 * i +: 11]] = 1;
      end
    endfunction

    // DMA BLOCK
    function void dma_accept(bit [127:0] word);
      int slice;
      int op;
      int comm;
      slice = word[123:122];
      op = word[113:107];
      comm = word[121:114];
      if (hold_all || hold_op[slice][op]) begin
        held_slice.push_back(slice);
        held_op.push_back(op);
        held_comm.push_back(comm);
      end else begin
        dma_due.push_back(cycle + random.range(completion_low, completion_high));
        dma_word.push_back(noisy_event(COMPLETION, comm, op, 0));
      end
    endfunction

    function void release_completions();
      int i;
      i = 0;
      while (i < dma_due.size()) begin
        if (dma_due[i] <= cycle) begin
          push(model.route(dma_word[i][27:20]), dma_word[i], null);
          dma_due.delete(i);
          dma_word.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    // Send the completion of a held descriptor
    function bit release_op(int slice, int op);
      hold_op[slice][op] = 0;
      foreach (held_op[i])
        if (held_slice[i] == slice && held_op[i] == op) begin
          push_data(COMPLETION, held_comm[i], op, 0);
          held_slice.delete(i);
          held_op.delete(i);
          held_comm.delete(i);
          return 1;
        end
      return 0;
    endfunction

    function void release_all();
      foreach (held_op[i])
        push_data(COMPLETION, held_comm[i], held_op[i], 0);
      held_slice.delete();
      held_op.delete();
      held_comm.delete();
      foreach (hold_op[s, o])
        hold_op[s][o] = 0;
      hold_all = 0;
    endfunction

    // TRAFFIC
    function void release_arrivals();
      int i;
      i = 0;
      while (i < arrival_due.size()) begin
        if (arrival_due[i] <= cycle) begin
          push(arrival_slice[i], arrival_word[i], null);
          arrival_due.delete(i);
          arrival_word.delete(i);
          arrival_slice.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    function void start_run(int slice, int op);
      int comm;
      int first;
      int arrivals;
      comm = traffic_comms[slice].item[random.range(0, traffic_comms[slice].size() - 1)];
      first = program_start[slice].item[random.range(0, program_start[slice].size() - 1)];
      arrivals = program_arrivals[slice][first];
      if (random.chance(early_percent)) begin
        repeat (arrivals)
          push_data(ARRIVAL, comm, op, 0);
        arrivals = 0;
      end
      push_data(START, comm, op, first);
      if (random.chance(extra_start_percent))
        push_data(START, comm, op, random.range(0, STEPS - 1));
      repeat (arrivals) begin
        if (random.chance(delay_percent)) begin
          arrival_due.push_back(cycle + random.range(1, delay_high));
          arrival_word.push_back(noisy_event(ARRIVAL, comm, op, 0));
          arrival_slice.push_back(slice);
        end else begin
          push_data(ARRIVAL, comm, op, 0);
        end
      end
      run_number[slice][op] = model.ops[slice][op].runs + 1;
      run_comm[slice][op] = comm;
      op_owned[slice][op] = 1;
      owned_count++;
      traffic_runs++;
    endfunction

    function void traffic_step();
      int slice;
      int op;
      while (model.finished.size() > 0) begin
        slice = model.finished[0] / OPS;
        op = model.finished[0] % OPS;
        void'(model.finished.pop_front());
        if (op_owned[slice][op] && model.ops[slice][op].runs == run_number[slice][op]) begin
          op_owned[slice][op] = 0;
          owned_count--;
          if (traffic_member[slice][op])
            free_ops[slice].push_back(op);
        end
      end
      if (!traffic_on)
        return;
      for (slice = 0; slice < SLICES; slice++) begin
        if (program_start[slice].size() == 0 || traffic_comms[slice].size() == 0)
          continue;
        while (source_word[slice].size() < traffic_depth && free_ops[slice].size() > 0) begin
          op = free_ops[slice].pop_front();
          if (random.chance(stale_percent))
            push_data(COMPLETION, traffic_comms[slice].item[0], op, 0);
          if (random.chance(bad_percent))
            push(TOP, reserved_event(random.range(6, 15)), null);
          start_run(slice, op);
        end
      end
    endfunction

    function bit traffic_idle();
      return owned_count == 0 && arrival_due.size() == 0;
    endfunction

    // MAIN LOOP
    function void clock_edge();
      cycle++;
      model.cycle = cycle;
      if (judging) begin
        watch_ports();
        if (pins_watch != null)
          pins_watch.clock_edge(this);
        take_beat();
        take_word();
      end
      release_completions();
      release_arrivals();
      traffic_step();
      if (!port.rst_n) begin
        beat_offered = 0;
        port.evt_valid <= 0;
      end else begin
        if (!beat_offered)
          form_beat();
        port.evt_valid <= beat_offered;
        port.evt_data <= {beat_word[3], beat_word[2], beat_word[1], beat_word[0]};
      end
      port.desc_ready <= random.range(0, 99) < ready_percent;
      if (!work_pending() || bist_closed || !port.rst_n || in_init)
        last_progress = cycle;
      if (judging && cycle - last_progress > WATCHDOG)
        bench_fail($sformatf("nothing moved for %0d cycles: %0d steps and %0d replies awaited", WATCHDOG,
                             model.steps_awaited(), model.replies_awaited()));
      if (cycle > CYCLE_LIMIT)
        bench_fail("run too long");
      if (model.failures.size() > 0)
        end_run();
    endfunction

    // Events on offer, or descriptors and replies owed
    function bit work_pending();
      return !sources_empty() || model.steps_awaited() > 0 || model.replies_awaited() > 0;
    endfunction

    task monitor();
      forever begin
        @(posedge port.clk);
        clock_edge();
      end
    endtask

    // TIME
    task tick(int count);
      repeat (count) @(negedge port.clk);
    endtask

    // Until a beat is taken at the clock edge just passed
    task tick_to_beat();
      do
        tick(1);
      while (last_beat_cycle != cycle);
    endtask

    // With the descriptor stream stopped, let the DMA block take one word
    task take_one_word();
      ready_percent = 100;
      tick(1);
      ready_percent = 0;
    endtask

    // CONFIGURATION ACCESS
    function cpe_request issue(bit write, int address, int value);
      cpe_request request;
      if (!write) begin
        value = read_tag;
        read_tag = (read_tag + 1) & 'hFFFF;
      end
      request = new(write, address, value & 'hFFFF);
      push(source_of(address), cfg_event(write ? CFG_WRITE : CFG_READ, address, value), request);
      open_requests.push_back(request);
      return request;
    endfunction

    task await(cpe_request request);
      int waited;
      waited = 0;
      while (!request.done) begin
        tick(1);
        waited++;
        if (waited > 20000) begin
          bench_fail($sformatf("no reply to %s 0x%03h", request.write ? "write" : "read", request.address));
          tick(1);
        end
      end
    endtask

    task await_all();
      while (open_requests.size() > 0) begin
        await(open_requests[0]);
        void'(open_requests.pop_front());
      end
    endtask

    task cfg_write(int address, int value, output int status);
      cpe_request request;
      request = issue(1, address, value);
      await(request);
      status = request.status;
    endtask

    // A write whose status the bench states itself
    task write_expect(int address, int value, int status);
      int got;
      cfg_write(address, value, got);
      if (got != status)
        bench_fail($sformatf("write 0x%03h = %0d: status %0d, expected %0d", address, value, got, status));
    endtask

    task cfg_read(int address, output bit [63:0] data);
      cpe_request request;
      request = issue(0, address, 0);
      await(request);
      data = request.result;
      if (request.status != DONE)
        bench_fail($sformatf("read 0x%03h: status %0d", address, request.status));
    endtask

    task read_expect(int address, bit [63:0] value, string name);
      bit [63:0] data;
      cfg_read(address, data);
      if (data != value)
        bench_fail($sformatf("%s reads 0x%0h, expected 0x%0h", name, data, value));
    endtask

    // STEP TABLES
    function void write_step(int slice, int index, bit [63:0] entry);
      for (int q = 0; q < 4; q++)
        if (!stage_valid[slice][q] || stage_shadow[slice][q] != entry[16 * q +: 16]) begin
          void'(issue(1, slice_address(slice, STAGE_BASE + q), entry[16 * q +: 16]));
          stage_shadow[slice][q] = entry[16 * q +: 16];
          stage_valid[slice][q] = 1;
        end
      void'(issue(1, slice_address(slice, STEP_BASE + index), 0));
    endfunction

    // Each draw is a statement of its own, because simulators evaluate the
    // arguments of one call in different orders.
    function bit [63:0] random_entry(int wait_count, int count, bit last);
      int tag;
      int peer;
      int kind;
      tag = random.next();
      peer = random.next();
      kind = random.range(0, 2);
      return step_entry(tag, peer, wait_count, count, last, kind);
    endfunction

    function bit [31:0] reserved_event(int kind);
      bit [31:0] word;
      word = random.next();
      word[31:28] = kind;
      return word;
    endfunction

    // A program of steps from first onward, the index wrapping at 256.
    // Counts of 5 to 7 are written now and then, since they stand for 4.
    function void add_program(int slice, int first, int length, int wait_low, int wait_high,
                              int count_low, int count_high);
      int index;
      int wait_count;
      int count;
      int arrivals;
      arrivals = 0;
      for (int i = 0; i < length; i++) begin
        index = (first + i) % STEPS;
        wait_count = random.range(wait_low, wait_high);
        count = random.range(count_low, count_high);
        if (count == 4 && random.chance(10))
          count = random.range(5, 7);
        arrivals += wait_count;
        write_step(slice, index, random_entry(wait_count, count, i == length - 1));
      end
      program_start[slice].push_back(first);
      program_arrivals[slice][first] = arrivals;
    endfunction

    function void clear_programs();
      foreach (program_start[s])
        program_start[s].clear();
    endfunction

    // RESETS
    task await_ready();
      int waited;
      waited = 0;
      while (in_init) begin
        tick(1);
        waited++;
        if (waited > INIT_LIMIT) begin
          bench_fail("evt_ready never rose after reset");
          tick(1);
        end
      end
    endtask

    task reset_assert();
      @(negedge port.clk);
      port.rst_n = 0;
      traffic_on = 0;
    endtask

    // Release the core reset with the bench brought back to match
    task reset_release(bit macros_lost);
      flush_sources();
      foreach (free_ops[s])
        free_ops[s].clear();
      owned_count = 0;
      foreach (op_owned[s, o]) begin
        op_owned[s][o] = 0;
        traffic_member[s][o] = 0;
        hold_op[s][o] = 0;
      end
      foreach (stage_valid[s, q])
        stage_valid[s][q] = 0;
      hold_all = 0;
      bist_requested = 0;
      bist_closed = 0;
      model.reset_core(macros_lost);
      word_waiting = 0;
      in_init = 1;
      @(negedge port.clk);
      port.rst_n = 1;
    endtask

    task core_reset(int low_cycles, bit macros_lost);
      reset_assert();
      tick(RESET_SETTLE + low_cycles);
      reset_release(macros_lost);
    endtask

    // Beats on offer before evt_ready rises must go in the first ready cycle
    task first_access_after_init(string what);
      await_ready();
      if (!first_beat_taken)
        bench_fail($sformatf("%s: evt_valid was not high in the first cycle evt_ready rose", what));
      if (last_beat_cycle != first_ready_cycle)
        bench_fail($sformatf("%s: the waiting beat was not taken in the first cycle evt_ready rose", what));
    endtask

    // SET-UP
    // Communicator first + stride * k goes to slice k % SLICES
    task steer_comms(int count, int first = 0, int stride = 1);
      int comm;
      for (int k = 0; k < count; k++) begin
        comm = first + stride * k;
        if (k % SLICES != model.route(comm))
          void'(issue(1, STEER_BASE + comm, k % SLICES));
      end
      await_all();
    endtask

    // Traffic runs on the first ops of each slice, with the comms steered there
    function void traffic_setup(int comms, int ops_per_slice, int first = 0, int stride = 1);
      int comm;
      foreach (traffic_comms[s])
        traffic_comms[s].clear();
      foreach (traffic_comm[c])
        traffic_comm[c] = 0;
      for (int k = 0; k < comms; k++) begin
        comm = first + stride * k;
        traffic_comms[model.route(comm)].push_back(comm);
        traffic_comm[comm] = 1;
      end
      for (int s = 0; s < SLICES; s++)
        traffic_ops(s, ops_per_slice);
    endfunction

    // Traffic runs still going on communicators outside the current set
    function int stray_runs();
      int count;
      count = 0;
      foreach (op_owned[s, o])
        if (op_owned[s][o] && !traffic_comm[run_comm[s][o]])
          count++;
      return count;
    endfunction

    task wait_runs_moved(int limit);
      int waited;
      waited = 0;
      while (stray_runs() > 0) begin
        tick(1);
        waited++;
        if (waited > limit) begin
          bench_fail($sformatf("%0d runs on earlier communicators still going after %0d cycles", stray_runs(),
                               limit));
          tick(1);
        end
      end
    endtask

    function void traffic_ops(int slice, int count);
      free_ops[slice].clear();
      for (int o = 0; o < OPS; o++) begin
        traffic_member[slice][o] = o < count;
        if (o < count && !op_owned[slice][o])
          free_ops[slice].push_back(o);
      end
    endfunction

    task load_simple_programs();
      for (int s = 0; s < SLICES; s++) begin
        for (int n = 0; n <= 4; n++)
          write_step(s, ONE_STEP + n, random_entry(0, n, 1));
        write_step(s, ONE_WAIT, random_entry(1, 1, 1));
        write_step(s, TWO_STEPS, random_entry(0, 2, 0));
        write_step(s, TWO_STEPS + 1, random_entry(0, 2, 1));
      end
      await_all();
    endtask

    task bring_up(int comms, int watermark_value);
      await_ready();
      steer_comms(comms);
      write_expect(WATERMARK, watermark_value, DONE);
      load_simple_programs();
    endtask

    // QUIET POINTS
    task wait_quiet(int limit);
      int waited;
      waited = 0;
      forever begin
        if (sources_empty() && dma_due.size() == 0 && traffic_idle()
            && model.steps_awaited() == 0 && model.replies_awaited() == 0)
          break;
        tick(1);
        waited++;
        if (waited > limit) begin
          bench_fail($sformatf("traffic did not drain: %0d steps and %0d replies awaited, %0d completions held, %0d due, %0d operations running, sources %s empty",
                               model.steps_awaited(), model.replies_awaited(), held_op.size(), dma_due.size(),
                               owned_count, sources_empty() ? "" : "not"));
          bench_fail($sformatf("first busy operation: %s", model.first_busy()));
          tick(1);
        end
      end
      await_all();
    endtask

    // Read the held counts until their sum matches the handles held, which
    // shows that every free has reached the pool.
    task settle_pool();
      int floor_held[COMMS];
      bit floor_read[COMMS];
      int total;
      cpe_request floor_request[COMMS];
      cpe_request shared_request;
      for (int attempt = 0; attempt < 50; attempt++) begin
        foreach (floor_read[c]) begin
          floor_read[c] = model.floor[c].peak > 0;
          floor_held[c] = 0;
          if (floor_read[c])
            floor_request[c] = issue(0, FLOOR_HELD_BASE + c, 0);
        end
        shared_request = issue(0, SHARED_HELD, 0);
        await_all();
        total = shared_request.result;
        foreach (floor_read[c])
          if (floor_read[c]) begin
            floor_held[c] = floor_request[c].result;
            total += floor_held[c];
          end
        if (total == model.held_now()) begin
          model.settle(floor_held, floor_read, shared_request.result);
          return;
        end
        tick(20);
      end
      bench_fail($sformatf("held counts never matched the %0d handles held", model.held_now()));
      tick(1);
    endtask

    // End state: every count back at zero once the traffic has drained
    task final_checks(int comms);
      cpe_request zero[$];
      cpe_request ledger[$];
      if (held_op.size() > 0)
        bench_fail($sformatf("%0d completions still held at the end", held_op.size()));
      wait_quiet(20000);
      settle_pool();
      if (model.held_now() != 0)
        bench_fail($sformatf("%0d handles still held at the end", model.held_now()));
      if (model.arrivals_left() != 0)
        bench_fail($sformatf("%0d arrivals left unconsumed at the end, first at %s", model.arrivals_left(),
                             model.first_busy()));
      for (int c = 0; c < COMMS; c++)
        zero.push_back(issue(0, FLOOR_HELD_BASE + c, 0));
      zero.push_back(issue(0, SHARED_HELD, 0));
      for (int s = 0; s < SLICES; s++) begin
        zero.push_back(issue(0, slice_address(s, DEFERRED), 0));
        void'(issue(0, slice_address(s, STALE_EVENTS), 0));
        void'(issue(0, slice_address(s, ERRORS), 0));
      end
      for (int c = 0; c < comms; c++)
        ledger.push_back(issue(0, LEDGER_BASE + c, 0));
      void'(issue(0, BAD_EVENTS, 0));
      await_all();
      foreach (zero[i])
        if (zero[i].result != 0)
          bench_fail($sformatf("register 0x%03h reads %0d at the end, expected 0", zero[i].address,
                               zero[i].result));
      foreach (ledger[c])
        if (ledger[c].result[39:16] != model.grants[c] % (1 << 24))
          bench_fail($sformatf("LEDGER[%0d] counts %0d grants, expected %0d", c, ledger[c].result[39:16],
                               model.grants[c]));
    endtask

    // OPERATIONS BY HAND
    function int idle_op(int slice, bit highest = 0);
      for (int k = 0; k < OPS; k++) begin
        int o;
        o = highest ? OPS - 1 - k : k;
        if (model.idle(slice, o) && !hold_op[slice][o] && !op_owned[slice][o])
          return o;
      end
      return -1;
    endfunction

    // Start a one-program operation whose completion the DMA block holds back
    function int start_held(int comm, int first, bit highest = 0);
      int slice;
      int op;
      slice = model.route(comm);
      op = idle_op(slice, highest);
      if (op < 0) begin
        bench_fail($sformatf("bench: no idle operation left on slice %0d", slice));
        return 0;
      end
      hold_op[slice][op] = 1;
      push_data(START, comm, op, first);
      return op;
    endfunction

    task wait_issued(int slice, int op, int limit, string what);
      int waited;
      waited = 0;
      while (!model.ops[slice][op].issued) begin
        tick(1);
        waited++;
        if (waited > limit) begin
          bench_fail($sformatf("%s: slice %0d op %0d not issued within %0d cycles", what, slice, op, limit));
          tick(1);
        end
      end
    endtask

    // Until the events queued for the slice are taken and the operation has ended
    task wait_idle(int slice, int op, int limit);
      int waited;
      waited = 0;
      while (source_word[slice].size() > 0 || raw_word.size() > 0 || beat_offered || !model.idle(slice, op)) begin
        tick(1);
        waited++;
        if (waited > limit) begin
          bench_fail($sformatf("slice %0d op %0d did not finish within %0d cycles", slice, op, limit));
          tick(1);
        end
      end
    endtask

    // A step that must stay refused for a while
    task expect_waiting(int slice, int op, int cycles, string what);
      tick(cycles);
      if (model.ops[slice][op].issued)
        bench_fail($sformatf("%s: slice %0d op %0d was granted", what, slice, op));
    endtask

    // One operation of two steps and one of a single step, to their end
    task one_operation(int comm, int op);
      int slice;
      slice = model.route(comm);
      push_data(START, comm, op, TWO_STEPS);
      wait_idle(slice, op, 2000);
      push_data(ARRIVAL, comm, op, 0);
      push_data(START, comm, op, ONE_WAIT);
      wait_idle(slice, op, 2000);
    endtask

    // GRANT LATENCY
    // Cycles from the beat that starts a one-step operation to the edge that
    // takes its descriptor, on an idle engine with the stream held ready
    task step_latency(int slice, int count, output longint cycles);
      int comm;
      int op;
      longint start;
      comm = 0;
      while (model.route(comm) != slice)
        comm++;
      op = idle_op(slice);
      push_data(START, comm, op, ONE_STEP + count);
      tick_to_beat();
      start = last_beat_cycle;
      wait_issued(slice, op, 200, "grant latency");
      cycles = last_step_cycle - start;
      wait_quiet(2000);
      tick(40);                            // its free reaches the pool
    endtask

    // The ports show neither alloc_* nor the grant register. A step of count
    // 1 and one of count 0 pass the same stages from the event port to their
    // admission entry and from the slice's descriptor register to desc_data.
    // From the entry, the first leaves as the request on alloc_* (cycle 0)
    // where the second leaves as its descriptor, and its descriptor leaves
    // from the grant register (the last cycle) as the second's left from the
    // entry. The difference of the two is the count of cycles from cycle 0 to
    // the last (specification, sections Grant latency and Bench figures).
    task measure_grant_latency();
      longint no_buffer;
      longint one_buffer;
      longint latency[SLICES];
      longint worst;
      worst = 0;
      ready_percent = 100;
      for (int s = 0; s < SLICES; s++) begin
        step_latency(s, 0, no_buffer);
        step_latency(s, 1, one_buffer);
        latency[s] = one_buffer - no_buffer;
        worst = latency[s] > worst ? latency[s] : worst;
        $display("grant latency: slice %0d, %0d cycles (descriptor %0d cycles after the beat, %0d without buffers)",
                 s, latency[s], one_buffer, no_buffer);
      end
      $display("FIGURE grant_latency_cycles %0d", worst);
      foreach (latency[s])
        if (latency[s] > GRANT_LATENCY_LIMIT)
          bench_fail($sformatf("grant latency of slice %0d is %0d cycles, more than %0d", s, latency[s],
                               GRANT_LATENCY_LIMIT));
    endtask

    // BIST
    // Cycles count from the bist_start edge to bist_done seen high, after it
    // has been seen low.
    task bist_run(output longint cycles, input bit on_tck_edge);
      bit seen_low;
      longint start;
      if (on_tck_edge)
        @(negedge port.tck);
      port.bist_start = 1;
      bist_requested = 1;
      start = cycle;
      seen_low = 0;
      forever begin
        @(negedge port.clk);
        if (port.bist_done === 1'b0)
          seen_low = 1;
        if (seen_low && port.bist_done === 1'b1)
          break;
        if (!seen_low && cycle - start > 10 * TCK_PERIOD / period_ns) begin
          bench_fail("bist_done did not fall after a start");
          @(negedge port.clk);
        end
        if (cycle - start > BIST_LIMIT) begin
          bench_fail("bist_done never rose");
          @(negedge port.clk);
        end
      end
      cycles = cycle - start;
      if (port.bist_pass !== 1'b1)
        bench_fail($sformatf("bist_pass is %b", port.bist_pass));
      if (port.bist_fail !== '0)
        bench_fail($sformatf("bist_fail is %b", port.bist_fail));
      @(negedge port.tck);
      port.bist_start = 0;
    endtask

    // The core is closed a few tck cycles after the start edge
    task close_after_start();
      repeat (3) @(posedge port.tck);
      @(negedge port.clk);
      bist_closed = 1;
    endtask

    // RUNS
    task run_workload();
      longint window_start;
      longint window_events;
      real events_rate;
      cpe_request counters[4];
      cpe_request even_counters[4];
      real even_allocs;
      real even_frees;
      string allocs_text;
      string frees_text;
      longint other_grants;
      cpe_request long_clears[4];
      cpe_request long_counters[4];
      longint long_cycles;
      bring_up(128, 1900);
      for (int c = 4; c < 12; c++)
        write_expect(FLOOR_BASE + c, 16, DONE);

      note("mixed programs, one of them wrapping past entry 255");
      clear_programs();
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < 12; p++)
          add_program(s, 4 + 8 * p, random.range(1, 4), 0, 7, 0, 4);
      add_program(1, 254, 3, 0, 7, 0, 4);
      await_all();
      traffic_setup(128, 128);
      completion_low = 1;
      completion_high = 40;
      early_percent = 20;
      delay_percent = 30;
      delay_high = 60;
      traffic_depth = 12;
      traffic_on = 1;

      note("event rate over a steady window, from beat to beat");
      tick(1500);
      tick_to_beat();
      window_start = cycle;
      window_events = events_taken;
      tick(4000);
      tick_to_beat();
      events_rate = real'(events_taken - window_events) / real'(cycle - window_start);

      note("pool saturation with steps of 3 and 4 buffers, then of 1 to 4");
      clear_programs();
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < 8; p++)
          add_program(s, 120 + 4 * p, 3, 0, 0, p < 4 ? 3 : 1, 4);
      tick(600);
      for (int i = 0; i < 4; i++)
        void'(issue(1, ALLOC_WAIT + i, 0));
      tick(3000);
      for (int i = 0; i < 4; i++)
        counters[i] = issue(0, ALLOC_WAIT + i, 0);
      await_all();

      // The even communicators are 128 to 190, which have not run yet, so
      // their steering can change while the first window's runs drain.
      note("pool saturation on 32 even communicators, every ledger access in one macro");
      steer_comms(32, 128, 2);
      traffic_setup(32, 128, 128, 2);
      wait_runs_moved(10000);

      // Frees of the last runs on the earlier communicators can still be on
      // their way to the pool, so they are given time to land first.
      tick(200);
      for (int i = 0; i < 4; i++)
        void'(issue(1, ALLOC_WAIT + i, 0));
      other_grants = 0;
      for (int c = 0; c < COMMS; c++)
        if (!traffic_comm[c])
          other_grants += model.grants[c];
      tick(3000);
      for (int i = 0; i < 4; i++)
        even_counters[i] = issue(0, ALLOC_WAIT + i, 0);
      await_all();
      for (int c = 0; c < COMMS; c++)
        if (!traffic_comm[c])
          other_grants -= model.grants[c];
      if (other_grants != 0)
        bench_fail($sformatf("%0d grants to other communicators in the even window", -other_grants));

      // The counters cannot be preset, so the window is long enough for the
      // low halves of the busier ones to pass bit 15.
      note("pool counters over a long window, past 32,768 frees");
      for (int i = 0; i < 4; i++)
        long_clears[i] = issue(1, ALLOC_WAIT + i, 0);
      tick(LONG_WINDOW);
      for (int i = 0; i < 4; i++)
        long_counters[i] = issue(0, ALLOC_WAIT + i, 0);
      await_all();
      long_cycles = cycle - long_clears[0].entered;
      $display("workload: %0d cycles, %0d grants in %0d waiting cycles, %0d frees in %0d", long_cycles,
               long_counters[1].result, long_counters[0].result, long_counters[3].result, long_counters[2].result);
      for (int i = 0; i < 4; i += 2)
        if (long_counters[i + 1].result > long_counters[i].result || long_counters[i].result > long_cycles)
          bench_fail($sformatf("pool counters 0x%03h and 0x%03h read %0d and %0d over %0d cycles", ALLOC_WAIT + i,
                               ALLOC_WAIT + i + 1, long_counters[i].result, long_counters[i + 1].result,
                               long_cycles));
      if (long_counters[3].result < 'h8000)
        bench_fail($sformatf("only %0d frees in the long window, too few to reach bit 15", long_counters[3].result));
      traffic_on = 0;
      final_checks(192);
      if (counters[0].result == 0 || counters[2].result == 0) begin
        bench_fail("the pool counters saw no requests or no frees in the saturation window");
      end else begin
        $display("FIGURE events_per_cycle %0.3f", events_rate);
        $display("FIGURE pool_allocs_per_cycle %0.3f", real'(counters[1].result) / real'(counters[0].result));
        $display("FIGURE pool_frees_per_cycle %0.3f", real'(counters[3].result) / real'(counters[2].result));
      end

      // Both rates are judged as printed, to three decimals
      if (even_counters[0].result == 0 || even_counters[2].result == 0) begin
        bench_fail("the pool counters saw no requests or no frees in the even window");
      end else begin
        even_allocs = real'(even_counters[1].result) / real'(even_counters[0].result);
        even_frees = real'(even_counters[3].result) / real'(even_counters[2].result);
        allocs_text = $sformatf("%0.3f", even_allocs);
        frees_text = $sformatf("%0.3f", even_frees);
        $display("workload: even communicators, %s allocations and %s frees a cycle", allocs_text, frees_text);
        if (allocs_text.atoreal() < 1.0 || frees_text.atoreal() < 1.0)
          bench_fail($sformatf("even communicators: %0d grants in %0d waiting cycles, %0d frees in %0d",
                               even_counters[1].result, even_counters[0].result, even_counters[3].result,
                               even_counters[2].result));
      end
      $display("workload: %0d operations, %0d descriptors, %0d events", traffic_runs, descriptors_taken,
               events_taken);

      // After the traffic, so that it runs as before
      note("grant latency of each slice, without contention");
      measure_grant_latency();
    endtask

    task run_slice_alone();
      longint window_start;
      longint window_events;
      real events_rate;
      bring_up(0, 2032);
      clear_programs();
      for (int p = 0; p < 16; p++)
        add_program(0, 8 * p, random.range(1, 4), 2, 5, 0, 2);
      await_all();
      traffic_setup(16, 128);
      completion_low = 1;
      completion_high = 30;
      early_percent = 10;
      traffic_depth = 16;
      traffic_on = 1;
      tick(800);
      tick_to_beat();
      window_start = cycle;
      window_events = events_taken;
      tick(3000);
      tick_to_beat();
      events_rate = real'(events_taken - window_events) / real'(cycle - window_start);
      traffic_on = 0;
      final_checks(16);
      $display("FIGURE slice_events_per_cycle %0.3f", events_rate);
    endtask

    task run_bist();
      longint cycles;
      longint again;
      bring_up(8, 64);
      one_operation(1, 3);
      wait_quiet(5000);

      note("one run, then the core stays closed with a beat on offer");
      fork
        bist_run(cycles, 1);
        close_after_start();
      join
      $display("FIGURE bist_cycles %0d", cycles);
      if (cycles < BIST_MINIMUM)
        bench_fail($sformatf("BIST took %0d cycles, fewer than March C- needs over the step table", cycles));
      push_data(ARRIVAL, 0, 1, 0);
      tick(600);

      note("a start edge in mid-run is ignored, so the run takes as long as the first");
      fork
        bist_run(again, 1);
        begin
          repeat (100) @(posedge port.tck);
          @(negedge port.tck);
          port.bist_start = 0;
          repeat (2) @(negedge port.tck);
          port.bist_start = 1;
        end
      join
      if (again > cycles + 4 * TCK_PERIOD / period_ns || again < cycles - 4 * TCK_PERIOD / period_ns)
        bench_fail($sformatf("BIST with a start edge in mid-run took %0d cycles against %0d", again, cycles));

      note("core reset, a beat taken in the first ready cycle, then a full operation");
      core_reset(10, 1);
      push_raw(noisy_event(ARRIVAL, 0, 7, 0), noisy_event(ARRIVAL, 0, 7, 0), 0, 0);
      first_access_after_init("after BIST");
      bring_up(8, 64);
      write_step(0, 20, random_entry(2, 3, 0));
      write_step(0, 21, random_entry(0, 4, 1));
      for (int i = 0; i < 8; i++)
        void'(issue(0, slice_address(i % SLICES, STEP_BASE + ONE_STEP + i % 5), 0));
      await_all();
      push_data(START, 0, 7, 20);
      wait_idle(0, 7, 2000);
      one_operation(2, 5);
      final_checks(8);
    endtask

    task run_core_reset();
      int stale[SLICES];
      int stale_op[$];
      int stale_comm[$];
      bring_up(16, 2000);
      for (int c = 0; c < 4; c++)
        write_expect(FLOOR_BASE + c, 8, DONE);
      clear_programs();
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < 6; p++)
          add_program(s, 8 * p, random.range(1, 3), 0, 2, 1, 4);
      await_all();
      traffic_setup(16, 96);
      completion_low = 5;
      completion_high = 60;
      early_percent = 10;
      delay_percent = 20;
      delay_high = 40;
      traffic_depth = 8;
      ready_percent = 80;
      for (int s = 0; s < SLICES; s++)
        for (int o = 0; o < 32; o++)
          hold_op[s][o] = 1;
      traffic_on = 1;
      tick(1500);
      if (held_op.size() < 40)
        bench_fail($sformatf("only %0d operations hold buffers before the reset", held_op.size()));

      note("reset with handles held, whose completions the DMA block still owes");
      reset_assert();
      tick(RESET_SETTLE + 12);
      foreach (model.ops[s, o])
        if (model.ops[s][o].issued) begin
          stale_op.push_back(o);
          stale_comm.push_back(model.ops[s][o].comm);
        end
      ready_percent = 100;
      reset_release(0);

      note("an access in the first cycle after initialization");
      push_raw_reads(SHARED_HELD, DROPPED, FLOOR_HELD_BASE + 1, STATUS);
      first_access_after_init("after the core reset");
      await_all();
      for (int c = 0; c < 4; c++) begin
        read_expect(FLOOR_HELD_BASE + c, 0, $sformatf("FLOOR_HELD[%0d] after reset", c));
        read_expect(FLOOR_BASE + c, 0, $sformatf("FLOOR[%0d] after reset", c));
      end
      read_expect(SHARED_HELD, 0, "SHARED_HELD after reset");
      read_expect(DROPPED, 0, "DROPPED after reset");
      read_expect(STATUS, 0, "STATUS after reset");
      read_expect(WATERMARK, 0, "WATERMARK after reset");

      note("stale completions, a third of them before the steering is rebuilt");
      foreach (stale[s])
        stale[s] = 0;
      foreach (stale_op[i])
        if (i % 3 == 0) begin
          push_data(COMPLETION, stale_comm[i], stale_op[i], 0);
          stale[0]++;
        end
      wait_quiet(5000);
      steer_comms(16);
      foreach (stale_op[i])
        if (i % 3 != 0) begin
          push_data(COMPLETION, stale_comm[i], stale_op[i], 0);
          stale[model.route(stale_comm[i])]++;
        end
      wait_quiet(5000);
      for (int s = 0; s < SLICES; s++)
        read_expect(slice_address(s, STALE_EVENTS), stale[s], $sformatf("STALE_EVENTS of slice %0d", s));
      read_expect(SHARED_HELD, 0, "SHARED_HELD after stale completions");

      note("restart and fill the pool to the bound, no handle granted twice");
      write_expect(WATERMARK, 2032, DONE);
      for (int i = 0; i < 508; i++)
        void'(start_held(i % 16, ONE_STEP + 4));
      wait_quiet(8000);
      settle_pool();
      if (model.held_now() != 2032)
        bench_fail($sformatf("%0d handles held after refilling, expected 2032", model.held_now()));
      release_all();
      final_checks(16);
    endtask

    task run_test_resets();
      longint cycles;
      note("bist_start at initialization cycle 60, a beat on offer throughout");
      core_reset(10, 0);
      push_raw(cfg_event(CFG_READ, DROPPED, 1), 0, 0, 0);
      bist_closed = 1;
      tick(60);
      bist_run(cycles, 0);
      if (!in_init)
        bench_fail("evt_ready rose although BIST was requested during initialization");
      tick(200);

      note("test-controller reset in mid-BIST, bist_start held high through it");
      fork
        bist_run(cycles, 1);
        begin
          repeat (60) @(posedge port.tck);
          @(negedge port.tck);
          port.tck_rst_n = 0;
          repeat (3) @(negedge port.tck);
          port.tck_rst_n = 1;
        end
      join
      repeat (20) begin
        @(negedge port.tck);
        if (port.bist_done !== 1'b1)
          bench_fail("bist_done fell after a test-controller reset with bist_start held high");
      end
      tick(100);

      note("core reset in mid-BIST, then an event in the first ready cycle");
      @(negedge port.tck);
      port.bist_start = 1;
      repeat (100) @(posedge port.tck);
      @(negedge port.tck);
      port.bist_start = 0;
      core_reset(20, 1);
      push_raw(noisy_event(ARRIVAL, 1, 9, 0), noisy_event(ARRIVAL, 1, 9, 0), 0, 0);
      first_access_after_init("after a core reset in mid-BIST");
      if (port.bist_done !== 1'b0 || port.bist_pass !== 1'b0 || port.bist_fail !== '0)
        bench_fail($sformatf("BIST result not cleared by a core reset: done %b pass %b fail %b", port.bist_done,
                             port.bist_pass, port.bist_fail));
      bring_up(8, 64);
      write_step(0, 30, random_entry(2, 4, 0));
      write_step(0, 31, random_entry(0, 2, 1));
      await_all();
      push_data(START, 4, 9, 30);
      wait_idle(0, 9, 2000);
      one_operation(5, 11);
      final_checks(8);
    endtask

    task run_pool_limits();
      int status;
      int comm_index;
      int total;
      int op[$];
      int comm[$];
      int floor_op;
      int over[5];
      int over_op[5];
      int last_op;
      int pair_op;
      int urgent_op;
      int single_op;
      int below_op;
      int waiting_floor[9] = '{6, 4, 2, 0, 1, 3, 5, 7, 8};
      bit [63:0] data;
      cpe_request ledger_before[32];
      cpe_request ledger_after[32];
      bring_up(16, 66);

      note("sixteen grants of four fit W = 66, eight more are refused until frees come");
      for (int i = 0; i < 24; i++) begin
        comm.push_back(i % 16);
        op.push_back(start_held(i % 16, ONE_STEP + 4));
      end
      tick(400);
      if (model.held_now() != 64)
        bench_fail($sformatf("%0d handles held at a watermark of 66", model.held_now()));
      settle_pool();
      total = 0;
      for (int c = 0; c < 16; c++) begin
        cfg_read(LEDGER_BASE + c, data);
        total += data[63:40];
      end
      if (total == 0)
        bench_fail("LEDGER shows no refusals with eight requests beyond the watermark");
      foreach (op[i])
        if (model.ops[model.route(comm[i])][op[i]].issued && i % 3 == 0)
          void'(release_op(model.route(comm[i]), op[i]));
      tick(300);
      release_all();
      wait_quiet(5000);
      settle_pool();
      write_expect(WATERMARK, 64, DONE);

      note("a floor is granted while others hold every shared handle");
      write_expect(FLOOR_BASE + 0, 8, DONE);
      for (int i = 0; i < 20; i++)
        void'(start_held(1 + i % 3, ONE_STEP + 4));
      tick(300);
      if (model.held_now() != 64)
        bench_fail($sformatf("%0d shared handles held, expected 64", model.held_now()));
      floor_op = start_held(0, ONE_STEP + 4);
      wait_issued(0, floor_op, FLOOR_GRANT_LIMIT, "floor request with the shared part full");

      // The waiting shared requests retry at a fixed period, so the second
      // floor request is started at each offset within it.
      for (int offset = 0; offset < 8; offset++) begin
        tick(offset);
        last_op = start_held(0, ONE_STEP + 4);
        wait_issued(0, last_op, FLOOR_GRANT_LIMIT, $sformatf("second floor request at offset %0d", offset));
        if (offset < 7) begin
          void'(release_op(0, last_op));
          wait_idle(0, last_op, 1000);
          settle_pool();
        end
      end
      last_op = start_held(0, ONE_STEP + 1);
      expect_waiting(0, last_op, 300, "request beyond the floor with the shared part full");
      settle_pool();

      // Floors of 8 or less give the step no floor part while communicator 0
      // holds 8 floor handles. Its grant check then takes ten old floors.
      note("nine floor writes while a step of communicator 0 waits, then a tenth that grants it");
      foreach (waiting_floor[i]) begin
        write_expect(FLOOR_BASE + 0, waiting_floor[i], DONE);
        expect_waiting(0, last_op, 30, $sformatf("request beyond a floor of %0d with the shared part full",
                                                 waiting_floor[i]));
      end
      write_expect(FLOOR_BASE + 0, 9, DONE);
      wait_issued(0, last_op, FLOOR_GRANT_LIMIT, "request within a floor raised to 9");
      note($sformatf("a grant check took %0d old values of one setting, the most so far",
                     model.longest_history));
      if (model.longest_history < HISTORY_MINIMUM)
        bench_fail($sformatf("no grant check took more than %0d old values of one setting, expected at least %0d",
                             model.longest_history, HISTORY_MINIMUM));
      void'(release_op(0, last_op));
      wait_idle(0, last_op, 1000);
      settle_pool();
      write_expect(FLOOR_BASE + 0, 8, DONE);

      // The next phase lowers the limits under a waiting step of communicator 0
      last_op = start_held(0, ONE_STEP + 1);

      // With S at 64 above W = 40, a request met wholly from its floor has
      // s = 0 and still fails S + s <= W_eff, so it waits like a shared one.
      note("floor and watermark lowered under load, then raised");
      write_expect(WATERMARK, 40, DONE);
      write_expect(FLOOR_BASE + 0, 2, DONE);
      write_expect(FLOOR_BASE + 4, 4, DONE);
      below_op = start_held(4, ONE_STEP + 4);
      expect_waiting(model.route(4), below_op, 200, "floor request while S is above a lowered watermark");
      void'(release_op(0, floor_op));
      for (int s = 1; s < SLICES; s++)
        for (int o = 0; o < 2; o++)
          void'(release_op(s, o));
      tick(200);
      settle_pool();
      write_expect(WATERMARK, 64, DONE);
      wait_issued(model.route(4), below_op, FLOOR_GRANT_LIMIT, "floor request once W is above S again");
      release_all();
      wait_quiet(5000);
      settle_pool();
      write_expect(FLOOR_BASE + 4, 0, DONE);

      note("random floor and watermark writes against traffic");
      clear_programs();
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < 4; p++)
          add_program(s, 8 * p, random.range(1, 3), 0, 1, 1, 4);
      await_all();
      traffic_setup(16, 40);
      completion_low = 2;
      completion_high = 30;
      traffic_depth = 6;
      ready_percent = 85;
      traffic_on = 1;
      for (int i = 0; i < 24; i++) begin
        tick(random.range(20, 120));
        if (random.chance(50)) begin
          comm_index = random.range(0, 7);
          cfg_write(FLOOR_BASE + comm_index, random.range(0, 24), status);
        end else begin
          cfg_write(WATERMARK, random.range(16, 96), status);
        end
      end
      traffic_on = 0;
      wait_quiet(10000);
      settle_pool();
      ready_percent = 100;
      for (int c = 0; c < 8; c++)
        write_expect(FLOOR_BASE + c, 0, DONE);

      note("W lowered to 0 under 2,000 shared handles, then floor writes against the bound");
      write_expect(WATERMARK, 2000, DONE);
      for (int i = 0; i < 500; i++)
        void'(start_held(i % 16, ONE_STEP + 4));
      wait_quiet(8000);
      settle_pool();
      if (model.held_now() != 2000)
        bench_fail($sformatf("%0d handles held, expected 2000", model.held_now()));
      write_expect(WATERMARK, 0, DONE);
      write_expect(FLOOR_BASE + 3, 1000, REFUSED);
      write_expect(FLOOR_BASE + 3, 32, DONE);
      write_expect(FLOOR_BASE + 4, 1, REFUSED);
      write_expect(WATERMARK, 2001, REFUSED);
      read_expect(FLOOR_BASE + 3, 32, "FLOOR[3] after a refused write");
      last_op = start_held(5, ONE_STEP + 1);
      expect_waiting(model.route(5), last_op, 200, "shared request at a watermark of 0");
      release_all();
      write_expect(WATERMARK, 64, DONE);
      wait_quiet(8000);
      write_expect(FLOOR_BASE + 3, 0, DONE);
      settle_pool();

      note("a fifth communicator held above its floor is answered busy until one of the four leaves");
      for (int i = 0; i < 5; i++) begin
        over[i] = 6 + i;
        write_expect(FLOOR_BASE + over[i], 4, DONE);
        over_op[i] = start_held(over[i], ONE_STEP + 4);
      end
      wait_quiet(3000);
      settle_pool();
      for (int i = 0; i < 4; i++)
        write_expect(FLOOR_BASE + over[i], 0, DONE);
      write_expect(FLOOR_BASE + over[4], 0, BUSY);
      read_expect(FLOOR_BASE + over[4], 4, "floor after a busy write");
      write_expect(FLOOR_BASE + over[3], 4, DONE);
      write_expect(FLOOR_BASE + over[4], 0, DONE);
      write_expect(FLOOR_BASE + over[3], 0, BUSY);
      void'(release_op(model.route(over[0]), over_op[0]));
      wait_quiet(3000);
      settle_pool();
      write_expect(FLOOR_BASE + over[3], 0, DONE);
      release_all();
      wait_quiet(3000);
      settle_pool();

      // Steps of four buffers stay refused at W = 3 and can never take the
      // reservation, so they hold the lower entries of slice 0 while a step
      // of two buffers is tried in each entry in turn. Once refused four
      // times it must hold the reservation, and a single buffer that would
      // fit beside the two held must wait for it.
      note("a step refused four times holds the reservation, in each entry of slice 0");
      write_expect(WATERMARK, 3, DONE);
      pair_op = start_held(1, ONE_STEP + 2);
      wait_issued(1, pair_op, FLOOR_GRANT_LIMIT, "two shared buffers at a watermark of 3");
      for (int entry = 0; entry < 8; entry++) begin
        if (entry > 0)
          void'(start_held(0, ONE_STEP + 4));
        urgent_op = start_held(0, ONE_STEP + 2);
        tick(URGENT_CYCLES);
        single_op = start_held(3, ONE_STEP + 1);
        expect_waiting(3, single_op, URGENT_CYCLES,
                       $sformatf("single buffer while the step in entry %0d of slice 0 holds the reservation", entry));
        void'(release_op(1, pair_op));
        wait_issued(0, urgent_op, FLOOR_GRANT_LIMIT, "reservation holder once its two buffers fit");
        wait_issued(3, single_op, FLOOR_GRANT_LIMIT, "single buffer after the reservation was released");
        void'(release_op(0, urgent_op));
        void'(release_op(3, single_op));
        pair_op = start_held(1, ONE_STEP + 2);
        wait_issued(1, pair_op, FLOOR_GRANT_LIMIT, "two shared buffers at a watermark of 3");
      end
      void'(release_op(1, pair_op));
      write_expect(WATERMARK, 64, DONE);
      release_all();
      wait_quiet(5000);
      settle_pool();

      // With W at 0 every step that wins arbitration is refused for
      // resources and counted in its LEDGER, so the counts show the wins of
      // each step. Each of the 32 steps has a communicator of its own and
      // keeps its admission entry.
      note("eight steps refused on every slice, each winning arbitration in turn");
      steer_comms(32);
      write_expect(WATERMARK, 0, DONE);
      for (int c = 0; c < 32; c++)
        void'(start_held(c, ONE_STEP + 1));
      tick(300);
      for (int c = 0; c < 32; c++)
        ledger_before[c] = issue(0, LEDGER_BASE + c, 0);
      await_all();
      tick(ARBITRATION_WINDOW);
      for (int c = 0; c < 32; c++)
        ledger_after[c] = issue(0, LEDGER_BASE + c, 0);
      await_all();
      for (int c = 0; c < 32; c++)
        if (ledger_after[c].result[63:40] == ledger_before[c].result[63:40])
          bench_fail($sformatf("step of communicator %0d on slice %0d never won arbitration in %0d cycles", c,
                               model.route(c), ARBITRATION_WINDOW));
      write_expect(WATERMARK, 64, DONE);
      release_all();
      wait_quiet(5000);
      settle_pool();

      note("two communicators alternating with frees, every count back at zero");
      write_expect(FLOOR_BASE + 1, 4, DONE);
      write_expect(FLOOR_BASE + 2, 4, DONE);
      write_expect(WATERMARK, 8, DONE);
      clear_programs();
      add_program(1, 100, 3, 0, 0, 1, 4);
      add_program(2, 100, 3, 0, 0, 1, 4);
      await_all();
      foreach (traffic_comms[s]) begin
        traffic_comms[s].clear();
        traffic_ops(s, 0);
      end
      traffic_comms[1].push_back(1);
      traffic_comms[2].push_back(2);
      traffic_ops(1, 6);
      traffic_ops(2, 6);
      completion_low = 1;
      completion_high = 6;
      early_percent = 0;
      traffic_on = 1;
      tick(2500);
      traffic_on = 0;
      final_checks(16);
    endtask

    // Communicator of each slice for the shared handles of the parity run
    function int parity_comm(int slice);
      return (slice == 1) ? 5 : slice;
    endfunction

    function int spare_slice();
      for (int s = 0; s < SLICES; s++)
        if (idle_op(s) >= 0)
          return s;
      return 0;
    endfunction

    // Hold count-4 steps spread over the slices with room
    function void hold_fours(int count);
      int slice;
      slice = 0;
      repeat (count) begin
        for (int k = 0; k < SLICES && idle_op(slice) < 0; k++)
          slice = (slice + 1) % SLICES;
        void'(start_held(parity_comm(slice), ONE_STEP + 4));
        slice = (slice + 1) % SLICES;
      end
    endfunction

    // Release count-4 holders of one communicator, or by default of any but
    // communicator 1
    function void release_fours(int count, int comm = -1);
      int released;
      released = 0;
      foreach (model.ops[s, o])
        if (released < count && hold_op[s][o] && model.ops[s][o].issued
            && (comm < 0 ? model.ops[s][o].comm != 1 : model.ops[s][o].comm == comm)
            && model.ops[s][o].grant != null && model.ops[s][o].grant.count == 4) begin
          void'(release_op(s, o));
          released++;
        end
    endfunction

    // A drop shows in DROPPED once the refill has read the poisoned word
    task await_dropped(int dropped);
      bit [63:0] data;
      cfg_read(DROPPED, data);
      for (int attempt = 0; attempt < 50 && data != dropped; attempt++) begin
        tick(20);
        cfg_read(DROPPED, data);
      end
      if (data != dropped)
        bench_fail($sformatf("DROPPED is %0d after the poisoned word was popped, expected %0d", data, dropped));
      model.confirm_dropped(dropped);
    endtask

    task run_parity();
      bit [63:0] data;
      int candidates[4];
      int missing;
      int missing_count;
      int poisoned_op;
      int last_slice;
      int last_op;
      int floor_op;
      int shared_op;
      int bound_floor[SLICES];
      bring_up(8, 2000);
      write_expect(FLOOR_BASE + 1, 32, DONE);
      write_expect(WATERMARK, 2001, REFUSED);

      note("every live handle but the reserve held, 32 on the floor and 2,000 shared");
      for (int i = 0; i < 8; i++)
        void'(start_held(1, ONE_STEP + 4));
      hold_fours(500);
      wait_quiet(8000);
      settle_pool();
      if (model.held_now() != 2032)
        bench_fail($sformatf("%0d handles held, expected 2032", model.held_now()));

      note("poison the next word written, free four handles into it, then pop it");
      write_expect(INJECT, 1, DONE);
      poisoned_op = -1;
      for (int o = 0; o < OPS && poisoned_op < 0; o++)
        if (hold_op[0][o] && model.ops[0][o].grant != null)
          poisoned_op = o;
      for (int i = 0; i < 4; i++)
        candidates[i] = model.ops[0][poisoned_op].grant.handle[i];
      void'(release_op(0, poisoned_op));
      wait_quiet(2000);
      settle_pool();
      model.expect_drop();
      release_fours(8);
      wait_quiet(2000);
      hold_fours(4);
      wait_quiet(2000);
      await_dropped(1);
      read_expect(STATUS, (1 << PARITY_DROP) | (1 << BOUND_SHRUNK), "STATUS after a drop at the bound");
      settle_pool();

      note("with W_eff at 1,999 and 1,980 shared, four grants of 4 and one of 3 fit");
      hold_fours(4);
      wait_quiet(2000);
      void'(start_held(parity_comm(spare_slice()), ONE_STEP + 3));
      wait_quiet(2000);
      settle_pool();
      last_slice = spare_slice();
      last_op = start_held(parity_comm(last_slice), ONE_STEP + 1);
      expect_waiting(last_slice, last_op, 300, "request above the shrunk watermark");
      release_fours(1);
      wait_issued(last_slice, last_op, 1000, "request once four handles came back");
      void'(release_op(last_slice, last_op));
      wait_quiet(2000);
      settle_pool();

      note("rotate the free handles until every live handle has been seen once");
      foreach (handle_seen[h])
        handle_seen[h] = model.held_by[h] >= 0;
      track_handles = 1;
      missing = -1;
      missing_count = 0;
      for (int round = 0; round < 16; round++) begin
        missing_count = 0;
        foreach (handle_seen[h])
          if (!handle_seen[h]) begin
            missing_count++;
            missing = h;
          end
        if (missing_count <= 1)
          break;
        release_fours(4);
        wait_quiet(2000);
        hold_fours(4);
        wait_quiet(2000);
      end
      track_handles = 0;
      if (missing_count != 1)
        bench_fail($sformatf("%0d handles never granted again after the drop", missing_count));
      else if (missing != candidates[0] && missing != candidates[1] && missing != candidates[2]
               && missing != candidates[3])
        bench_fail($sformatf("handle %0d lost, but the poisoned word held %0d %0d %0d %0d", missing,
                             candidates[0], candidates[1], candidates[2], candidates[3]));
      else
        model.mark_dropped(missing);

      note("drop bit cleared, and the dropped handle must not come back");
      write_expect(STATUS, 1, DONE);
      cfg_read(STATUS, data);
      if (data[PARITY_DROP])
        bench_fail("PARITY_DROP still set after it was cleared");
      release_all();
      wait_quiet(8000);
      write_expect(WATERMARK, 1900, DONE);
      for (int round = 0; round < 3; round++) begin
        hold_fours(400);
        wait_quiet(8000);
        release_all();
        wait_quiet(8000);
      end
      read_expect(DROPPED, 1, "DROPPED after the rounds");

      // Floors of 2,030 and W = 1 fill L - R = 2,031, and the floors are held
      // so that a poisoned word is read soon after it is written. Two more
      // drops put L - R at 2,029, one below the floors alone.
      note("floors fill the bound at W = 1, then two more drops put L - R below the floors");
      settle_pool();
      bound_floor = '{504, 476, 504, 508};
      write_expect(WATERMARK, 1, DONE);
      for (int s = 0; s < SLICES; s++)
        write_expect(FLOOR_BASE + parity_comm(s), bound_floor[s], DONE);
      write_expect(FLOOR_BASE + 4, 6, DONE);
      write_expect(FLOOR_BASE + 4, 7, REFUSED);
      for (int i = 0; i < 8; i++)
        void'(start_held(1, ONE_STEP + 4));
      for (int s = 0; s < SLICES; s++)
        repeat (bound_floor[s] / 4)
          void'(start_held(parity_comm(s), ONE_STEP + 4));
      wait_quiet(8000);
      settle_pool();
      if (model.held_now() != 2024)
        bench_fail($sformatf("%0d handles held on the floors, expected 2024", model.held_now()));
      for (int drop = 2; drop <= 3; drop++) begin
        write_expect(INJECT, 1, DONE);
        model.expect_drop();
        release_fours(8, 0);
        wait_quiet(2000);
        repeat (8)
          void'(start_held(0, ONE_STEP + 4));
        wait_quiet(2000);
        await_dropped(drop);
      end
      settle_pool();

      note("floors above L - R: W_eff is 0, a floor request is granted, writes that leave the sum above are refused");
      read_expect(STATUS, (1 << PARITY_DROP) | (1 << BOUND_SHRUNK), "STATUS after the third drop");
      write_expect(STATUS, 3, DONE);
      read_expect(STATUS, 1 << BOUND_SHRUNK, "STATUS cleared with the floors above L - R");
      shared_op = start_held(6, ONE_STEP + 1);
      expect_waiting(model.route(6), shared_op, 300, "shared request with the floors above L - R");
      floor_op = start_held(4, ONE_STEP + 4);
      wait_issued(model.route(4), floor_op, FLOOR_GRANT_LIMIT, "floor request with the floors above L - R");
      settle_pool();

      // Lowering W cannot help, since the floors alone are over. A floor
      // lowered by one still leaves the sum plus W one over.
      write_expect(FLOOR_BASE + 4, 7, REFUSED);
      write_expect(WATERMARK, 2, REFUSED);
      write_expect(WATERMARK, 0, REFUSED);
      write_expect(FLOOR_BASE + 4, 5, REFUSED);
      read_expect(FLOOR_BASE + 4, 6, "FLOOR[4] after refused writes");
      read_expect(WATERMARK, 1, "WATERMARK after refused writes");
      if (model.ops[model.route(6)][shared_op].issued)
        bench_fail("shared request granted with the floors above L - R");

      note("a floor lowered by two brings the sum back to L - R - W, and the shared request is granted");
      write_expect(FLOOR_BASE + 4, 4, DONE);
      wait_issued(model.route(6), shared_op, 1000, "shared request once the bound was restored");
      write_expect(STATUS, 2, DONE);
      read_expect(STATUS, 0, "STATUS once the bound was restored");
      release_all();
      wait_quiet(8000);
      read_expect(DROPPED, 3, "DROPPED at the end");
      final_checks(8);
    endtask

    // Beats of arrivals and completions on ops X, Y and Z of slice 0
    task run_forwarding();
      int ops[3];
      int needed[3];
      int step_count;
      bit [31:0] lane[4];
      string pattern;
      string patterns[8];
      int pick;
      bit sent;
      bring_up(4, 256);
      ops = '{5, 9, 13};
      patterns = '{"XYX.", "XYZX", "XXXX", "X.YX", "YXZX", "XY..", "ZXYX", "X..."};
      step_count = 12;
      for (int i = 0; i < step_count; i++)
        write_step(0, 40 + i, random_entry(2, random.range(0, 1), i == step_count - 1));
      await_all();
      for (int round = 0; round < 4; round++) begin
        for (int k = 0; k < 3; k++) begin
          push_data(START, 0, ops[k], 40);
          needed[k] = 2 * step_count;
        end
        wait_quiet(1000);
        hold_all = 1;
        while (needed[0] + needed[1] + needed[2] > 0 || held_op.size() > 0) begin
          pattern = patterns[random.range(0, 7)];
          for (int l = 0; l < 4; l++) begin
            pick = (pattern[l] == "X") ? 0 : (pattern[l] == "Y") ? 1 : (pattern[l] == "Z") ? 2 : -1;
            lane[l] = 0;
            if (pick < 0)
              continue;
            sent = 0;
            if (random.chance(60))
              foreach (held_op[i])
                if (held_op[i] == ops[pick]) begin
                  held_slice.delete(i);
                  held_op.delete(i);
                  held_comm.delete(i);
                  lane[l] = noisy_event(COMPLETION, 0, ops[pick], 0);
                  sent = 1;
                  break;
                end
            if (!sent && needed[pick] > 0) begin
              lane[l] = noisy_event(ARRIVAL, 0, ops[pick], 0);
              needed[pick]--;
            end
          end
          push_raw(lane[0], lane[1], lane[2], lane[3]);
          while (raw_word.size() > 0 || beat_offered)
            tick(1);
          if (random.chance(30))
            tick(6);
        end
        hold_all = 0;
        for (int k = 0; k < 3; k++)
          wait_idle(0, ops[k], 3000);
      end

      note("one event a beat: X, Y, Z, X in consecutive cycles");
      for (int k = 0; k < 3; k++)
        push_data(START, 0, ops[k], 40);
      wait_quiet(1000);
      for (int i = 0; i < 2 * step_count; i++) begin
        push_raw(noisy_event(ARRIVAL, 0, ops[0], 0), 0, 0, 0);
        push_raw(noisy_event(ARRIVAL, 0, ops[1], 0), 0, 0, 0);
        push_raw(noisy_event(ARRIVAL, 0, ops[2], 0), 0, 0, 0);
      end
      for (int k = 0; k < 3; k++)
        wait_idle(0, ops[k], 5000);

      note("START on an active operation, alone and twice in one beat");
      push_data(START, 0, 20, 40);
      push_data(START, 0, 20, 41);
      push_raw(noisy_event(START, 0, 21, 40), noisy_event(START, 0, 21, 40), 0, 0);
      wait_quiet(2000);
      read_expect(slice_address(0, ERRORS), 2, "ERRORS after two starts on active operations");
      repeat (2 * step_count) begin
        push_data(ARRIVAL, 0, 20, 0);
        push_data(ARRIVAL, 0, 21, 0);
      end
      wait_idle(0, 20, 5000);
      wait_idle(0, 21, 5000);
      final_checks(4);
    endtask

    // Two holders fill W = 8 on slice 0, then steps of comm 0 are refused
    task fill_admission(output int holder0, output int holder1, input int refused = 12);
      holder0 = start_held(0, ONE_STEP + 4);
      holder1 = start_held(0, ONE_STEP + 4);
      wait_quiet(1000);
      for (int i = 0; i < refused; i++)
        push_data(START, 0, 10 + i, ONE_STEP + random.range(1, 4));
    endtask

    // Fourteen steps without buffers fill the descriptor queues and the
    // eight entries while the stream is stopped, so every later step is
    // deferred. Op 126 re-enters alone, which leaves the search at op 127.
    // The stream then takes one word at a time, and each step that
    // re-enters is issued before the next one, so the descriptors leave in
    // re-entry order: op 127 first, then upward from op 0.
    task check_reentry_order(int first_filler, int low, int high);
      int expected[$];
      int seen[$];
      bit member[OPS];
      wait_quiet(5000);
      ready_percent = 0;
      tick(20);
      for (int i = 0; i < 14; i++)
        push_data(START, 0, first_filler + i, ONE_STEP);
      tick(100);
      push_data(START, 0, OPS - 2, ONE_STEP);
      tick(50);
      take_one_word();
      tick(50);

      foreach (member[o])
        member[o] = 0;
      expected.push_back(OPS - 1);
      for (int o = low; o <= high; o++)
        if (o < first_filler || o >= first_filler + 14)
          expected.push_back(o);
      foreach (expected[i]) begin
        member[expected[i]] = 1;
        push_data(START, 0, expected[i], ONE_STEP);
      end
      while (!sources_empty())
        tick(1);
      tick(50);

      issue_order.delete();
      log_issues = 1;
      while (model.steps_awaited() > 0) begin
        take_one_word();
        tick(REENTRY_GAP);
      end
      log_issues = 0;
      ready_percent = 100;
      foreach (issue_order[i])
        if (issue_order[i] / OPS == 0 && member[issue_order[i] % OPS])
          seen.push_back(issue_order[i] % OPS);
      foreach (expected[i])
        if (i >= seen.size() || seen[i] != expected[i]) begin
          bench_fail($sformatf("deferred step %0d of %0d to re-enter on slice 0 was op %0d, expected op %0d",
                               i + 1, expected.size(), i < seen.size() ? seen[i] : -1, expected[i]));
          break;
        end
      wait_quiet(5000);
    endtask

    task run_deferral();
      int holder0;
      int holder1;
      int floor_op;
      int waiting[$];
      int waited;
      int singles[$];
      int single_comm[3];
      cpe_request deferred_read;
      bit [63:0] data;
      single_comm = '{0, 1, 3};
      bring_up(4, 8);
      write_expect(FLOOR_BASE + 4, 4, DONE);

      // The floor steps take the highest operation index, which a deferred
      // vector searched from the bottom would serve last.
      note("freeing completions queued behind the refused steps");
      fill_admission(holder0, holder1);
      void'(release_op(0, holder0));
      void'(release_op(0, holder1));
      floor_op = start_held(4, ONE_STEP + 4, 1);
      wait_issued(0, floor_op, DEFERRED_LIMIT, "floor step behind refused steps and their freeing completions");
      release_all();
      wait_quiet(10000);
      settle_pool();

      note("with the holders kept, eight refused steps fill the entries and more are deferred");
      fill_admission(holder0, holder1, 8);
      tick(200);
      read_expect(slice_address(0, DEFERRED), 0, "DEFERRED with eight refused steps in the eight entries");
      for (int i = 8; i < 12; i++)
        push_data(START, 0, 10 + i, ONE_STEP + random.range(1, 4));
      tick(400);
      cfg_read(slice_address(0, DEFERRED), data);
      if (data == 0)
        bench_fail("DEFERRED is 0 with twelve refused steps on one slice");
      release_all();
      wait_quiet(10000);
      settle_pool();

      note("single buffers keep W full, and a four-buffer step must still get in");
      write_expect(WATERMARK, 16, DONE);
      clear_programs();
      for (int s = 1; s < SLICES; s++)
        add_program(s, 60, 8, 0, 0, 1, 1);
      await_all();
      traffic_setup(4, 24);
      completion_low = 5;
      completion_high = 30;
      traffic_depth = 6;
      traffic_on = 1;
      tick(600);
      floor_op = start_held(0, ONE_STEP + 4);
      wait_issued(0, floor_op, STARVATION_LIMIT, "four-buffer step against single-buffer steps");
      traffic_on = 0;
      release_all();
      wait_quiet(10000);
      settle_pool();

      // Twenty-four refused steps keep lower indices than the floor step's
      // in the deferred vector, so only the round-robin order brings it in.
      note("two-node case, where the holders' completions wait for the floor step itself");
      write_expect(WATERMARK, 8, DONE);
      fill_admission(holder0, holder1, 24);
      tick(200);
      floor_op = start_held(4, ONE_STEP + 4, 1);
      wait_issued(0, floor_op, DEFERRED_LIMIT,
                  "floor step while refused steps of another communicator fill the slice");
      release_all();
      wait_quiet(10000);
      settle_pool();

      // Twelve steps overflow the eight entries, so every refusal sends a
      // step back to the deferred vector, and its refusals must count on
      // toward urgency there. The single-buffer steps of the other slices
      // are freed one at a time and replaced, and each free is taken at once
      // by one of them unless a four-buffer step holds the reservation.
      note("four-buffer steps deferred on slice 2 against single buffers freed one at a time");
      write_expect(WATERMARK, 8, DONE);
      singles.delete();
      for (int i = 0; i < 24; i++)
        singles.push_back(start_held(single_comm[i % 3], ONE_STEP + 1));
      tick(300);
      waiting.delete();
      for (int i = 0; i < 12; i++)
        waiting.push_back(start_held(2, ONE_STEP + 4));
      waited = 0;
      while (waiting.size() > 0 && waited <= DEFERRED_STARVATION_LIMIT) begin
        tick(1);
        waited++;
        foreach (waiting[i])
          if (model.ops[2][waiting[i]].issued) begin
            void'(release_op(2, waiting[i]));
            waiting.delete(i);
            break;
          end
        if (waited % SINGLE_RELEASE_CYCLES == 0)
          foreach (singles[i])
            if (model.ops[model.route(single_comm[i % 3])][singles[i]].issued) begin
              void'(release_op(model.route(single_comm[i % 3]), singles[i]));
              singles[i] = start_held(single_comm[i % 3], ONE_STEP + 1);
              break;
            end
      end
      if (waiting.size() > 0)
        bench_fail($sformatf("%0d deferred four-buffer steps of slice 2 not issued within %0d cycles", waiting.size(),
                             DEFERRED_STARVATION_LIMIT));
      else
        note($sformatf("the twelve steps were issued within %0d cycles", waited));
      release_all();
      wait_quiet(10000);

      // With the descriptor stream stopped, slice 0 sends four words on its
      // credits and two more as the two-entry output buffer takes the first
      // two. Of sixteen steps without buffers, eight then fill the entries
      // and two are deferred. The read is the only one, because its reply
      // waits for a credit too.
      note("steps without buffers fill the eight entries while the descriptor stream is stopped");
      ready_percent = 0;
      tick(20);
      for (int i = 0; i < 16; i++)
        push_data(START, 0, 40 + i, ONE_STEP);
      tick(100);
      deferred_read = issue(0, slice_address(0, DEFERRED), 0);
      tick(100);
      ready_percent = 100;
      await_all();
      if (deferred_read.result != 2)
        bench_fail($sformatf("DEFERRED reads %0d with sixteen steps held by a stopped stream, expected 2",
                             deferred_read.result));

      // The second pass covers the operations that filled the entries in the first
      note("deferred steps re-enter in round-robin order from the last one in");
      check_reentry_order(100, 0, OPS - 3);
      check_reentry_order(0, 100, 113);
      final_checks(8);
    endtask

    task run_early_arrival();
      bring_up(8, 256);
      write_step(1, 50, random_entry(3, 2, 0));
      write_step(1, 51, random_entry(5, 0, 0));
      write_step(1, 52, random_entry(1, 4, 1));
      for (int i = 0; i < 17; i++)
        write_step(2, 60 + i, random_entry(15, random.range(0, 1), i == 16));
      await_all();

      note("arrivals before START count toward the first steps");
      for (int o = 0; o < 8; o++) begin
        repeat (3 + 5 * (o % 2))
          push_data(ARRIVAL, 1, o, 0);
        push_data(START, 1, o, 50);
        repeat (1 + 5 * (1 - o % 2))
          push_data(ARRIVAL, 1, o, 0);
      end
      for (int o = 0; o < 8; o++)
        wait_idle(1, o, 3000);

      note("the arrival count saturates at 255");
      repeat (260)
        push_data(ARRIVAL, 2, 3, 0);
      wait_quiet(2000);
      push_data(START, 2, 3, 60);
      wait_idle(2, 3, 5000);

      note("completions that change nothing, on inactive ops and on a step still waiting");
      for (int o = 0; o < 6; o++)
        push_data(COMPLETION, 1, 20 + o, 0);
      push_data(START, 1, 30, 50);
      push_data(COMPLETION, 1, 30, 0);
      wait_quiet(2000);
      read_expect(slice_address(1, STALE_EVENTS), 7, "STALE_EVENTS of slice 1");
      repeat (9)
        push_data(ARRIVAL, 1, 30, 0);
      wait_idle(1, 30, 3000);
      push_data(START, 1, 20, 50);
      repeat (9)
        push_data(ARRIVAL, 1, 20, 0);
      wait_idle(1, 20, 3000);
      write_expect(slice_address(1, STALE_EVENTS), 0, DONE);
      read_expect(slice_address(1, STALE_EVENTS), 0, "STALE_EVENTS after a clear");

      // The counters cannot be preset, so they are driven past 0xFFFF by
      // events. The three streams sit in different queues and share the
      // beats, which the top queue lets in at about three in five cycles.
      note("ERRORS, STALE_EVENTS and BAD_EVENTS stop at 0xFFFF, with 65,537 events each");
      push_data(START, 1, 40, 52);
      for (int i = 0; i < 'h10001; i++) begin
        push_data(START, 1, 40, 52);
        push_data(COMPLETION, 3, 40, 0);
        push(TOP, reserved_event(6 + i % 10), null);
      end
      wait_quiet(100000);
      read_expect(slice_address(1, ERRORS), 'hFFFF, "ERRORS after 65,537 starts on an active operation");
      read_expect(slice_address(3, STALE_EVENTS), 'hFFFF, "STALE_EVENTS after 65,537 stale completions");
      read_expect(BAD_EVENTS, 'hFFFF, "BAD_EVENTS after 65,537 reserved types");
      write_expect(slice_address(1, ERRORS), 0, DONE);
      write_expect(slice_address(3, STALE_EVENTS), 0, DONE);
      write_expect(BAD_EVENTS, 0, DONE);
      read_expect(slice_address(1, ERRORS), 0, "ERRORS after a clear");
      read_expect(slice_address(3, STALE_EVENTS), 0, "STALE_EVENTS of slice 3 after a clear");
      read_expect(BAD_EVENTS, 0, "BAD_EVENTS after a clear");
      push_data(ARRIVAL, 1, 40, 0);
      wait_idle(1, 40, 3000);
      final_checks(8);
    endtask

    // Core reset into or out of scan mode, the macros kept
    task scan_mode_reset(bit value);
      reset_assert();
      port.scan_mode = value;
      model.scan_mode = value;
      tick(RESET_SETTLE + 4);
      reset_release(0);
      await_ready();
    endtask

    // Scan mode is entered during a core reset, so that the initialization
    // writes the context bypass registers. Each slice runs one operation at
    // a time, with its pipeline drained before the next starts, which a
    // memory of one word serves as well as the macro. The steps need no
    // buffers, because the free list would give one word of handles again
    // and again.
    task check_scan_bypass();
      scan_mode_reset(1);
      steer_comms(SLICES);
      for (int s = 0; s < SLICES; s++)
        write_step(s, ONE_STEP, random_entry(0, 0, 1));
      for (int s = 0; s < SLICES; s++)
        void'(issue(0, slice_address(s, STEP_BASE + ONE_STEP + 1 + s), 0));
      await_all();
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < SLICES; s++)
          push_data(START, s, 5 + round, ONE_STEP);
        for (int s = 0; s < SLICES; s++)
          wait_idle(s, 5 + round, 1000);
        tick(20);
      end
      scan_mode_reset(0);
      for (int s = 0; s < SLICES; s++)
        void'(issue(0, slice_address(s, STEP_BASE + ONE_STEP), 0));
      await_all();

      // Functional writes leave the bypass registers alone, so the context
      // word that slice 0 reads in scan mode is still the last one written
      // in scan mode above, that of an ended operation with no arrivals.
      // The arrivals counted on op 9 since then must not reach op 12, whose
      // step has to wait for two arrivals of its own.
      note("scan mode entered with no reset, after arrivals in functional mode");
      repeat (3)
        push_data(ARRIVAL, 0, 9, 0);
      wait_quiet(1000);
      tick(20);
      port.scan_mode = 1;
      model.scan_mode = 1;
      write_step(0, ONE_WAIT, random_entry(2, 0, 1));
      await_all();
      push_data(START, 0, 12, ONE_WAIT);
      tick(50);
      repeat (2)
        push_data(ARRIVAL, 0, 12, 0);
      wait_idle(0, 12, 1000);
      scan_mode_reset(0);
    endtask

    task run_config();
      int reserved_top[$];
      int reserved_slice[$];
      int index;
      int wait_count;
      int count;
      bit last;
      note("scan mode: every macro reads back the word last written to it");
      check_scan_bypass();
      bring_up(8, 0);

      note("steering of every communicator");
      for (int c = 0; c < COMMS; c++)
        void'(issue(1, STEER_BASE + c, random.range(0, 3)));
      for (int c = 0; c < COMMS; c++)
        void'(issue(0, STEER_BASE + c, 0));
      await_all();
      steer_comms(COMMS);

      note("floors up to the handle bound");
      for (int c = 0; c < COMMS; c++)
        void'(issue(1, FLOOR_BASE + c, 7));
      for (int c = 0; c < COMMS; c++)
        void'(issue(0, FLOOR_BASE + c, 0));
      await_all();

      // With W at 0 the second step of a communicator waits for the free
      // of the first, since only three handles of its floor are left.
      note("every communicator served from its floor, one step and then two at once");
      for (int c = 0; c < COMMS; c++)
        push_data(START, c, 64 + c / SLICES, ONE_STEP + 1 + c % 4);
      wait_quiet(5000);
      for (int c = 0; c < COMMS; c++) begin
        push_data(START, c, c / SLICES, ONE_STEP + 4);
        push_data(START, c, 64 + c / SLICES, ONE_STEP + 4);
      end
      wait_quiet(20000);
      settle_pool();
      write_expect(FLOOR_BASE + 0, 300, REFUSED);
      write_expect(FLOOR_BASE + 0, 247, DONE);
      write_expect(WATERMARK, 1, REFUSED);
      read_expect(WATERMARK, 0, "WATERMARK after a refused write");
      for (int c = 0; c < COMMS; c += 17)
        void'(issue(0, LEDGER_BASE + c, 0));
      for (int c = 0; c < COMMS; c++)
        void'(issue(1, FLOOR_BASE + c, 0));
      await_all();
      write_expect(WATERMARK, 2032, DONE);
      write_expect(WATERMARK, 2033, REFUSED);
      read_expect(WATERMARK, 2032, "WATERMARK");

      note("the other top registers");
      read_expect(STATUS, 0, "STATUS");
      write_expect(STATUS, 3, DONE);
      read_expect(DROPPED, 0, "DROPPED");
      write_expect(DROPPED, 5, NO_REGISTER);
      write_expect(INJECT, 0, DONE);
      void'(issue(0, INJECT, 0));
      read_expect(SHARED_HELD, 0, "SHARED_HELD");
      write_expect(SHARED_HELD, 1, NO_REGISTER);
      for (int i = 0; i < 10; i++)
        push(TOP, {4'(6 + i), 28'(random.next())}, null);
      read_expect(BAD_EVENTS, 10, "BAD_EVENTS after ten reserved types");
      write_expect(BAD_EVENTS, 77, DONE);
      read_expect(BAD_EVENTS, 0, "BAD_EVENTS after a clear");
      for (int i = 0; i < 4; i++)
        write_expect(ALLOC_WAIT + i, 9, DONE);
      for (int i = 0; i < 4; i++)
        read_expect(ALLOC_WAIT + i, 0, $sformatf("pool counter 0x%03h with no traffic", ALLOC_WAIT + i));
      for (int c = 0; c < COMMS; c += 51) begin
        read_expect(FLOOR_HELD_BASE + c, 0, "FLOOR_HELD");
        write_expect(FLOOR_HELD_BASE + c, 1, NO_REGISTER);
        write_expect(LEDGER_BASE + c, 1, NO_REGISTER);
      end
      reserved_top = '{'h206, 'h207, 'h20C, 'h2FF, 'h500, 'h6AB, 'h7FF};
      foreach (reserved_top[i]) begin
        write_expect(reserved_top[i], 1, NO_REGISTER);
        void'(issue(0, reserved_top[i], 0));
      end

      note("the whole step table of slice 0 and part of the others");
      for (int i = 0; i < STEPS; i++) begin
        wait_count = random.range(0, 15);
        count = random.range(0, 7);
        last = random.range(0, 1);
        write_step(0, i, random_entry(wait_count, count, last));
      end
      for (int s = 1; s < SLICES; s++)
        for (int i = 0; i < 48; i++) begin
          index = random.range(0, STEPS - 1);
          wait_count = random.range(0, 15);
          count = random.range(0, 7);
          write_step(s, index, random_entry(wait_count, count, 1));
        end
      for (int i = 0; i < STEPS; i++)
        void'(issue(0, slice_address(0, STEP_BASE + i), 0));
      for (int s = 1; s < SLICES; s++)
        for (int i = 0; i < STEPS; i++)
          if (model.step_known[s][i])
            void'(issue(0, slice_address(s, STEP_BASE + i), 0));
      await_all();
      reserved_slice = '{'h104, 'h17F, 'h183, 'h1FF};
      for (int s = 0; s < SLICES; s++) begin
        void'(issue(0, slice_address(s, STAGE_BASE + s), 0));
        void'(issue(1, slice_address(s, DEFERRED), 0));
        void'(issue(0, slice_address(s, DEFERRED), 0));
        void'(issue(1, slice_address(s, ERRORS), 0));
        void'(issue(0, slice_address(s, ERRORS), 0));
        foreach (reserved_slice[i]) begin
          void'(issue(1, slice_address(s, reserved_slice[i]), 0));
          void'(issue(0, slice_address(s, reserved_slice[i]), 0));
        end
      end
      await_all();

      note("replies of all sources interleaved");
      for (int i = 0; i < 64; i++)
        void'(issue(0, (i % 2) ? slice_address(i % 4, STEP_BASE + ONE_STEP + i % 5) : STEER_BASE + i, 0));
      await_all();

      note("steering moved between operations");
      load_simple_programs();
      write_expect(STEER_BASE + 9, 1, DONE);
      one_operation(9, 4);
      write_expect(STEER_BASE + 9, 2, DONE);
      one_operation(9, 4);
      write_expect(STEER_BASE + 9, 3, DONE);
      one_operation(9, 4);
      write_expect(STEER_BASE + 9, 1, DONE);
      final_checks(16);
    endtask

    task run_stress();
      int status;
      int slice;
      int comm;
      bring_up(64, 600);
      for (int c = 0; c < 8; c++)
        write_expect(FLOOR_BASE + c, 12, DONE);
      clear_programs();
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < 10; p++)
          add_program(s, 10 * p + s, random.range(1, 5), 0, 4, 0, 4);
      add_program(3, 253, 5, 0, 3, 0, 4);
      await_all();
      traffic_setup(64, 128);
      completion_low = 1;
      completion_high = 80;
      early_percent = 25;
      delay_percent = 40;
      delay_high = 100;
      extra_start_percent = 5;
      stale_percent = 5;
      bad_percent = 3;
      traffic_depth = 10;
      gap_percent = 10;
      traffic_on = 1;
      for (int i = 0; i < 60; i++) begin
        tick(random.range(10, 150));
        slice = random.range(0, 3);
        comm = random.range(0, 11);
        case (random.range(0, 5))
          0: cfg_write(FLOOR_BASE + comm, random.range(0, 20), status);
          1: cfg_write(WATERMARK, random.range(32, 800), status);
          2: void'(issue(0, slice_address(slice, STEP_BASE + ONE_STEP + random.range(0, 4)), 0));
          3: void'(issue(0, slice_address(slice, STALE_EVENTS + random.range(0, 1)), 0));
          4: void'(issue(0, LEDGER_BASE + random.range(0, 63), 0));
          default: begin
            comm = random.range(0, 63);
            void'(issue(0, FLOOR_BASE + comm, 0));
            void'(issue(0, STEER_BASE + comm, 0));
            void'(issue(0, BAD_EVENTS, 0));
          end
        endcase
        ready_percent = random.range(40, 100);
        if (i == 30) begin
          traffic_on = 0;
          wait_quiet(20000);
          settle_pool();
          traffic_on = 1;
        end
      end
      traffic_on = 0;
      ready_percent = 100;
      gap_percent = 0;
      final_checks(64);
    endtask

    // TOP
    task run();
      fork
        monitor();
      join_none

      // both resets from power-up
      repeat (RESET_SETTLE + 2) @(negedge port.clk);
      judging = 1;
      repeat (3) @(negedge port.tck);
      port.tck_rst_n = 1;
      @(negedge port.clk);
      in_init = 1;
      port.rst_n = 1;

      case (test)
        "workload": run_workload();
        "slice_alone": run_slice_alone();
        "bist": run_bist();
        "core_reset": run_core_reset();
        "test_resets": run_test_resets();
        "pool_limits": run_pool_limits();
        "parity": run_parity();
        "forwarding": run_forwarding();
        "deferral": run_deferral();
        "early_arrival": run_early_arrival();
        "config": run_config();
        "stress": run_stress();
        default: bench_fail($sformatf("no run named %s", test));
      endcase
      tick(2);
      end_run();
    endtask
  endclass

endpackage
