// Starvation reservation of the buffer pool, judged at the ports of tinos_cpe.
`include "cpe_unit_bench.svh"

package pool_reservation_pkg;
  import cpe_model_pkg::*;
  import cpe_bench_pkg::*;
  import cpe_unit_bench_pkg::*;

  localparam int HOLDER = 40;              // B, slice 1
  localparam int OTHER = 41;               // C, slice 2
  localparam int PROBE = 42;               // E, slice 3
  localparam int FOUR_BUFFERS = 4;         // step-table entries in every slice
  localparam int ONE_BUFFER = 5;
  localparam int GRANT_LATENCY_RTL = 6;    // uncontended, specification section Grant latency
  localparam int LATENCY_MARGIN = 4;       // a lost arbitration adds 7 to the uncontended 6
  localparam int WATCH_CYCLES = 3000;      // below the bench's watchdog
  localparam int REGAIN_LIMIT = 300;       // holder granted once it fits again
  localparam int HELD_BACK_CYCLES = 500;
  localparam int LONG_HOLD_CYCLES = 300;   // shared steps held beside the urgent holder
  localparam int HOLDER_GRANT_LIMIT = 2000;
  localparam int STREAM_STEP = 60;         // one buffer, slice 3
  localparam int STREAM_OPS = 2;
  localparam int FLOOR_OP = 1;             // single buffer of the holder's communicator, slice 1
  localparam int RETRY_CYCLES = 100;       // several retries of the urgent holder
  localparam int STREAM_FIRST = 16;        // entries 16 to 215 of slice 1
  localparam int STREAM_LENGTH = 200;
  localparam int STREAM_LEAD_CYCLES = 400;
  localparam int STREAM_COMPLETION_LOW = 28;
  localparam int STREAM_COMPLETION_HIGH = 34;
  localparam int TAKING_REFUSAL = 5;       // four make the step urgent
  localparam int OWN_STREAM_LIMIT = 122;   // derived at case_own_stream
  localparam int OWN_STREAM_WATCH = 5000;  // from the START

  class reservation_bench extends cpe_unit_bench;
    longint descriptor_cycles;             // beat to descriptor, step without buffers
    longint probe_beat;
    int worst_latency;
    string case_name;
    int case_first_failure;
    string results[$];

    function new(virtual cpe_ports port);
      super.new(port);
      worst_latency = 0;
    endfunction

    // SET-UP
    function void steer(int comm, int slice);
      void'(issue(1, STEER_BASE + comm, slice));
    endfunction

    task write_entries();
      for (int s = 0; s < SLICES; s++) begin
        write_step(s, FOUR_BUFFERS, random_entry(0, 4, 1));
        write_step(s, ONE_BUFFER, random_entry(0, 1, 1));
      end
      await_all();
    endtask

    // No program, communicator or operation left to the traffic
    function void clear_traffic();
      clear_programs();
      foreach (traffic_comms[s]) begin
        traffic_comms[s].clear();
        traffic_ops(s, 0);
      end
    endfunction

    // Every case starts from a core reset
    task open_case(string name);
      core_reset(10, 0);
      await_ready();
      case_name = name;
      case_first_failure = unit_failures.size();
      note($sformatf("case %s", name));
    endtask

    // A failed case can leave a step waiting, which the next core reset clears
    task close_case();
      if (unit_failures.size() == case_first_failure) begin
        release_all();
        wait_quiet(20000);
        settle_pool();
        results.push_back($sformatf("case %s: passed", case_name));
      end else begin
        results.push_back($sformatf("case %s: FAILED, %0d checks", case_name,
                                    unit_failures.size() - case_first_failure));
      end
    endtask

    // Frees land while a refused step still waits, so the bench's quiet point cannot be used
    task await_frees();
      while (!sources_empty() || dma_due.size() > 0)
        tick(1);
      settle_pool();
    endtask

    function void start_step(int comm, int op, int entry, bit hold);
      hold_op[model.route(comm)][op] = hold;
      push_data(START, comm, op, entry);
    endfunction

    function bit issued(int comm, int op);
      return model.ops[model.route(comm)][op].issued;
    endfunction

    // A started step that has gone inactive was granted and completed
    function bit granted(int comm, int op);
      return issued(comm, op) || !model.ops[model.route(comm)][op].active;
    endfunction

    task refusals(int comm, output int count);
      bit [63:0] data;
      cfg_read(LEDGER_BASE + comm, data);
      count = data[63:40];
    endtask

    // The holder must be urgent before its shared part is pushed past W_eff
    task await_urgent(int comm);
      int count;
      tick(URGENT_CYCLES);
      refusals(comm, count);
      note($sformatf("LEDGER[%0d] counts %0d refusals", comm, count));
      if (count < 4)
        unit_fail($sformatf("%s: communicator %0d refused %0d times, too few to be urgent", case_name, comm, count));
    endtask

    // GRANT LATENCY
    // As the bench takes it at the ports: from the beat that carries the
    // START of a one-buffer step to the edge that takes its descriptor,
    // less the same for a step without buffers on the idle engine.
    task calibrate();
      longint no_buffer;
      longint one_buffer;
      bring_up(SLICES, 64);
      step_latency(3, 0, no_buffer);
      step_latency(3, 1, one_buffer);
      descriptor_cycles = no_buffer;
      $display("grant latency without contention: slice 3, %0d cycles (descriptor %0d cycles after the beat, %0d without buffers)",
               one_buffer - no_buffer, one_buffer, no_buffer);
      if (one_buffer - no_buffer > GRANT_LATENCY_LIMIT)
        unit_fail($sformatf("uncontended grant latency of %0d cycles", one_buffer - no_buffer));

      // On the idle engine a grant finds its descriptor credit and leaves
      // from the grant register, so a longer figure means a grant held back.
      if (one_buffer - no_buffer != GRANT_LATENCY_RTL)
        unit_fail($sformatf("uncontended grant latency of %0d cycles, where the RTL takes %0d", one_buffer - no_buffer,
                            GRANT_LATENCY_RTL));
    endtask

    function int latency_bound();
      return GRANT_LATENCY_LIMIT + LATENCY_MARGIN;
    endfunction

    // Starts a one-buffer step whose completion comes back by itself, and
    // judges its grant against the bound. Returns the latency, or -1.
    task timed_step(int comm, int op, output int latency);
      int slice;
      longint beat;
      slice = model.route(comm);
      while (!sources_empty())
        tick(1);
      start_step(comm, op, ONE_BUFFER, 0);
      do
        tick_to_beat();
      while (!model.ops[slice][op].active);
      beat = last_beat_cycle;
      probe_beat = beat;
      while (!model.ops[slice][op].issued && cycle - beat <= descriptor_cycles + latency_bound())
        tick(1);
      if (model.ops[slice][op].issued) begin
        latency = last_step_cycle - beat - descriptor_cycles;
        worst_latency = latency > worst_latency ? latency : worst_latency;
        note($sformatf("%s: step of communicator %0d granted, latency %0d cycles (bound %0d)", case_name, comm,
                       latency, latency_bound()));
        if (latency > latency_bound())
          unit_fail($sformatf("%s: step of communicator %0d granted after %0d cycles, bound %0d", case_name, comm,
                              latency, latency_bound()));
      end else begin
        latency = -1;
        unit_fail($sformatf("%s: step of communicator %0d not granted within %0d cycles", case_name, comm,
                            latency_bound()));
      end
    endtask

    // A step that missed its bound is watched on, to tell a late grant from a hang
    task watch_step(int comm, int op);
      int earlier;
      int later;
      int waited;
      if (granted(comm, op))
        return;
      refusals(HOLDER, earlier);
      waited = 0;
      while (!granted(comm, op) && waited < WATCH_CYCLES) begin
        tick(1);
        waited++;
      end
      refusals(HOLDER, later);
      if (granted(comm, op))
        note($sformatf("%s: step of communicator %0d granted late, %0d cycles after the beat of its START", case_name,
                       comm, cycle - probe_beat));
      else
        note($sformatf("%s: step of communicator %0d still waits after %0d more cycles, holder refused %0d more times",
                       case_name, comm, WATCH_CYCLES, later - earlier));
    endtask

    function void holder_waits(string when);
      if (issued(HOLDER, 0))
        unit_fail($sformatf("%s: holder granted %s", case_name, when));
    endfunction

    task holder_granted(string change);
      int waited;
      waited = 0;
      while (!issued(HOLDER, 0) && waited < REGAIN_LIMIT) begin
        tick(1);
        waited++;
      end
      if (issued(HOLDER, 0))
        note($sformatf("%s: holder granted %0d cycles after %s", case_name, waited, change));
      else
        unit_fail($sformatf("%s: holder not granted within %0d cycles after %s", case_name, REGAIN_LIMIT, change));
    endtask

    // The holder stays on slice 1 while its communicator is steered elsewhere
    function bit holder_issued();
      return model.ops[1][0].issued;
    endfunction

    // Waits for the holder's grant. Steps first_op to last_op of the slice
    // that are still waiting must not be granted before it.
    task holder_first(int slice, int first_op, int last_op, string rival, int limit, string change);
      int waited;
      bit passed[OPS];
      waited = 0;
      for (int op = first_op; op <= last_op; op++)
        passed[op] = model.ops[slice][op].issued;
      while (!holder_issued() && waited < limit) begin
        tick(1);
        waited++;
        for (int op = first_op; op <= last_op; op++)
          if (!passed[op] && model.ops[slice][op].issued && !holder_issued()) begin
            unit_fail($sformatf("%s: %s op %0d granted while the holder waits", case_name, rival, op));
            passed[op] = 1;
          end
      end
      if (holder_issued())
        note($sformatf("%s: holder granted at cycle %0d, %0d cycles after %s", case_name, cycle, waited, change));
      else
        unit_fail($sformatf("%s: holder not granted within %0d cycles after %s", case_name, limit, change));
    endtask

    task step_follows(int slice, int op, string what);
      int waited;
      waited = 0;
      while (!model.ops[slice][op].issued && waited < REGAIN_LIMIT) begin
        tick(1);
        waited++;
      end
      if (model.ops[slice][op].issued)
        note($sformatf("%s: %s op %0d granted %0d cycles after the holder", case_name, what, op, waited));
      else
        unit_fail($sformatf("%s: %s op %0d not granted within %0d cycles after the holder", case_name, what, op,
                            REGAIN_LIMIT));
    endtask

    // CASES
    // A parity drop shrinks W_eff below the holder's shared part while it
    // holds the reservation. Floors fill the bound, so W cannot be raised.
    task case_parity_drop();
      int latency;
      open_case("parity drop");

      // steering and step tables
      for (int k = 0; k < 4; k++) begin
        steer(10 + k, k);
        steer(30 + k, k);
      end
      steer(20, 0);
      steer(HOLDER, 1);
      steer(OTHER, 2);
      steer(PROBE, 3);
      await_all();
      write_entries();

      // 2,004 shared handles held
      write_expect(WATERMARK, 2032, DONE);
      for (int op = 0; op <= 124; op++)
        for (int k = 0; k < 4; k++)
          start_step(10 + k, op, FOUR_BUFFERS, 1);
      wait_quiet(20000);
      start_step(20, 125, FOUR_BUFFERS, 1);
      wait_quiet(2000);
      settle_pool();
      read_expect(SHARED_HELD, 2004, "SHARED_HELD with every step held");

      // poisoned word behind 44 good handles
      write_expect(INJECT, 1, DONE);
      model.expect_drop();
      void'(release_op(0, 125));
      wait_quiet(2000);
      settle_pool();
      release_all();
      wait_quiet(20000);
      settle_pool();
      read_expect(SHARED_HELD, 0, "SHARED_HELD once every step was freed");

      // floors fill the bound
      write_expect(WATERMARK, 4, DONE);
      for (int k = 0; k < 4; k++)
        write_expect(FLOOR_BASE + 30 + k, 507, DONE);

      // C holds one shared handle, B takes the reservation
      start_step(OTHER, 0, ONE_BUFFER, 1);
      wait_issued(2, 0, FLOOR_GRANT_LIMIT, "C at S = 0");
      start_step(HOLDER, 0, FOUR_BUFFERS, 1);
      await_urgent(HOLDER);

      // floor-only steps pop the poisoned word
      for (int op = 10; op <= 12; op++)
        for (int k = 0; k < 4; k++)
          start_step(30 + k, op, FOUR_BUFFERS, 1);
      for (int op = 10; op <= 12; op++)
        for (int k = 0; k < 4; k++)
          wait_issued(k, op, 2000, "floor-only step while the reservation is held");
      await_dropped(1);
      read_expect(STATUS, (1 << PARITY_DROP) | (1 << BOUND_SHRUNK), "STATUS after the drop");

      // C freed, then E must be granted beside the stranded holder
      void'(release_op(2, 0));
      await_frees();
      timed_step(PROBE, 0, latency);
      write_expect(WATERMARK, 5, REFUSED);
      watch_step(PROBE, 0);
      holder_waits("at W_eff = 3");

      // FLOOR[30] = 0 lifts W_eff to 4
      write_expect(FLOOR_BASE + 30, 0, DONE);
      holder_granted("FLOOR[30] = 0");
      close_case();
    endtask

    // Holder of four shared buffers, W written down to 3 under it
    task case_watermark();
      int latency;
      open_case("watermark below the holder");
      steer(HOLDER, 1);
      steer(OTHER, 2);
      steer(PROBE, 3);
      await_all();
      write_entries();
      write_expect(WATERMARK, 8, DONE);
      start_step(OTHER, 0, FOUR_BUFFERS, 1);
      start_step(OTHER, 1, ONE_BUFFER, 1);
      wait_issued(2, 0, FLOOR_GRANT_LIMIT, "C, four buffers");
      wait_issued(2, 1, FLOOR_GRANT_LIMIT, "C, one buffer");
      start_step(HOLDER, 0, FOUR_BUFFERS, 1);
      await_urgent(HOLDER);

      // accepted, since S = 5 fits the bound
      write_expect(WATERMARK, 3, DONE);
      void'(release_op(2, 0));
      await_frees();
      timed_step(PROBE, 0, latency);
      watch_step(PROBE, 0);
      holder_waits("at W = 3");
      write_expect(WATERMARK, 8, DONE);
      holder_granted("WATERMARK = 8");
      close_case();
    endtask

    // Floor part of the holder taken away by a floor write
    task case_floor_lowered();
      int latency;
      open_case("holder's floor lowered");
      steer(HOLDER, 1);
      steer(OTHER, 2);
      steer(PROBE, 3);
      await_all();
      write_entries();
      write_expect(WATERMARK, 3, DONE);
      write_expect(FLOOR_BASE + HOLDER, 2, DONE);
      start_step(OTHER, 0, ONE_BUFFER, 1);
      start_step(OTHER, 1, ONE_BUFFER, 1);
      wait_issued(2, 0, FLOOR_GRANT_LIMIT, "C, first buffer");
      wait_issued(2, 1, FLOOR_GRANT_LIMIT, "C, second buffer");

      // f = 2 and s = 2 against S = 2 and W = 3
      start_step(HOLDER, 0, FOUR_BUFFERS, 1);
      await_urgent(HOLDER);

      // s grows to 4
      write_expect(FLOOR_BASE + HOLDER, 0, DONE);
      void'(release_op(2, 0));
      await_frees();
      timed_step(PROBE, 0, latency);
      watch_step(PROBE, 0);
      holder_waits("with no floor part");
      write_expect(FLOOR_BASE + HOLDER, 2, DONE);
      holder_granted("FLOOR[40] = 2");
      close_case();
    endtask

    // Floor-only steps of the holder's communicator while it holds
    task case_floor_held_back();
      bit [63:0] data;
      bit early[3];
      open_case("floor steps of the holder's communicator held back");
      steer(HOLDER, 1);
      steer(OTHER, 2);
      await_all();
      write_entries();
      write_expect(WATERMARK, 3, DONE);
      write_expect(FLOOR_BASE + HOLDER, 3, DONE);
      for (int op = 0; op < 3; op++)
        start_step(OTHER, op, ONE_BUFFER, 1);
      for (int op = 0; op < 3; op++)
        wait_issued(2, op, FLOOR_GRANT_LIMIT, "C, one buffer");

      // f = 3 and s = 1 against S = 3 and W = 3
      start_step(HOLDER, 0, FOUR_BUFFERS, 1);
      await_urgent(HOLDER);

      // two single buffers that the floor alone would meet
      for (int op = 1; op <= 2; op++)
        start_step(HOLDER, op, ONE_BUFFER, 1);
      tick(HELD_BACK_CYCLES);
      for (int op = 1; op <= 2; op++) begin
        early[op] = issued(HOLDER, op);
        if (early[op])
          unit_fail($sformatf("%s: floor-only step op %0d granted while the holder waits", case_name, op));
      end
      cfg_read(FLOOR_HELD_BASE + HOLDER, data);
      if (data != 0)
        unit_fail($sformatf("%s: FLOOR_HELD[40] reads %0d while the holder waits, expected 0", case_name, data));

      // S drains and the holder goes first
      for (int op = 0; op < 3; op++)
        void'(release_op(2, op));
      holder_first(1, 1, 2, "floor-only step", REGAIN_LIMIT, "the shared steps were freed");
      for (int op = 1; op <= 2; op++)
        if (!early[op])
          step_follows(1, op, "floor-only step");
      close_case();
    endtask

    // Four-buffer holder at F = 1 and W = 3 beside single buffers of its own
    // communicator. A single buffer of 40 holds the floor while the holder
    // becomes urgent. The holder's first urgent refusal takes the
    // reservation all the same, because 4 - min(4, F) = 3 fits W_eff with
    // nothing else held, so E and the stream start after the take. The
    // single buffer is freed before they start, since the holder can only be
    // granted with f = 1 and s = 3 once C's buffers are back. The
    // communicator is steered to slice 1 for the holder's events and to
    // slice 3 for the stream, and it is moved only while none of its events
    // is in flight.
    task case_own_floor_in_use();
      int stream_grants;
      int urgent_refusals;
      int later_refusals;
      bit [63:0] floor_held;
      open_case("holder's own floor in use");
      steer(HOLDER, 1);
      steer(OTHER, 2);
      steer(PROBE, 0);
      await_all();
      write_entries();
      write_expect(WATERMARK, 3, DONE);
      write_expect(FLOOR_BASE + HOLDER, 1, DONE);
      clear_traffic();
      add_program(3, STREAM_STEP, 1, 0, 0, 1, 1);
      traffic_comms[3].push_back(HOLDER);
      await_all();

      // C keeps S at 3
      for (int op = 0; op < 3; op++)
        start_step(OTHER, op, ONE_BUFFER, 1);
      for (int op = 0; op < 3; op++)
        wait_issued(2, op, FLOOR_GRANT_LIMIT, "C, one buffer");

      // H urgent with its floor in use, s = 4
      start_step(HOLDER, FLOOR_OP, ONE_BUFFER, 1);
      wait_issued(1, FLOOR_OP, FLOOR_GRANT_LIMIT, "single buffer from the floor of communicator 40");
      start_step(HOLDER, 0, FOUR_BUFFERS, 1);
      await_urgent(HOLDER);
      cfg_read(FLOOR_HELD_BASE + HOLDER, floor_held);
      if (floor_held != 1)
        unit_fail($sformatf("%s: FLOOR_HELD[40] reads %0d with its single buffer held, expected 1", case_name,
                            floor_held));

      // floor freed, H still refused
      void'(release_op(1, FLOOR_OP));
      wait_idle(1, FLOOR_OP, 1000);
      for (int attempt = 0; attempt < 50; attempt++) begin
        cfg_read(FLOOR_HELD_BASE + HOLDER, floor_held);
        if (floor_held == 0)
          break;
        tick(20);
      end
      refusals(HOLDER, urgent_refusals);
      tick(RETRY_CYCLES);
      refusals(HOLDER, later_refusals);
      if (floor_held != 0 || later_refusals == urgent_refusals || issued(HOLDER, 0)) begin
        unit_fail($sformatf("%s: holder not waiting with its floor free before E and the stream start: FLOOR_HELD[40] reads %0d after its single buffer was freed, holder refused %0d times in the next %0d cycles",
                            case_name, floor_held, later_refusals - urgent_refusals, RETRY_CYCLES));
        close_case();
        return;
      end
      note($sformatf("%s: holder refused %0d times with its floor free, before E and the stream start", case_name,
                     later_refusals - urgent_refusals));

      // neither E nor the stream passes the holder
      steer(HOLDER, 3);
      await_all();
      log_issues = 1;
      issue_order.delete();
      traffic_ops(3, STREAM_OPS);
      completion_low = 5;
      completion_high = 30;
      traffic_on = 1;
      start_step(PROBE, 0, ONE_BUFFER, 1);
      tick(LONG_HOLD_CYCLES);
      for (int op = 0; op < 3; op++)
        void'(release_op(2, op));
      holder_first(0, 0, 0, "shared step of communicator 42", HOLDER_GRANT_LIMIT, "the shared steps were freed");
      stream_grants = 0;
      foreach (issue_order[i])
        if (issue_order[i] / OPS == 3)
          stream_grants++;
      log_issues = 0;
      note($sformatf("%s: %0d single buffers of communicator 40 granted from the start of E to the holder's grant",
                     case_name, stream_grants));
      if (stream_grants > 0)
        unit_fail($sformatf("%s: %0d single buffers of communicator 40 granted while the holder waits", case_name,
                            stream_grants));

      // stream stopped, the holder freed on slice 1, then the last single buffer on slice 3
      traffic_on = 0;
      while (!sources_empty() || dma_due.size() > 0)
        tick(1);
      for (int op = 0; op < STREAM_OPS; op++)
        hold_op[3][op] = 1;
      steer(HOLDER, 1);
      await_all();
      void'(release_op(1, 0));
      wait_idle(1, 0, 1000);
      for (int op = 0; op < STREAM_OPS; op++)
        if (!model.idle(3, op))
          wait_issued(3, op, FLOOR_GRANT_LIMIT, "single buffer after the holder was freed");
      steer(HOLDER, 3);
      await_all();
      for (int op = 0; op < STREAM_OPS; op++)
        if (release_op(3, op))
          wait_idle(3, op, 1000);
      completion_low = 1;
      completion_high = 20;
      close_case();
    endtask

    // Four-buffer step of 40 beside a stream of single buffers of 40 that
    // never stops, at F = 3 and W = 1. The stream holds one or two floor
    // handles at nearly every decision, which leaves s at 2 or 3, so the step
    // fits only once the reservation has stopped the stream and those
    // handles have come back. Its completion is held until the last ledger
    // read.
    //
    // The bound counts as timed_step does, from the step's first request to
    // its grant, plus the 6-cycle grant path. A request is asked again 7
    // cycles after the last, or 9 behind the two stream entries. The take
    // needs four such rounds, and the ledger reads up to the take can answer
    // two of its requests busy, 54 cycles. The stream step granted last
    // before the take has its free taken by the pool at most 34 + 19 cycles
    // after its grant (its descriptor, the completion, the slice as for a
    // START, the free queue). One more round and the grant path add 9 and 6,
    // 122 in all.
    task case_own_stream();
      bit [63:0] data;
      cpe_request read;
      longint beat;
      int first_refusals;
      int first_grants;
      int refused;
      int grants;
      int grants_before_take;
      int grants_at_take;
      int passing;
      int latency;
      longint grant_cycle;
      bit take_seen;
      open_case("four buffers beside a stream of their own communicator");
      steer(HOLDER, 1);
      await_all();

      // one four-buffer entry and a program of 200 single buffers
      write_step(1, FOUR_BUFFERS, random_entry(0, 4, 1));
      clear_traffic();
      add_program(1, STREAM_FIRST, STREAM_LENGTH, 0, 0, 1, 1);
      traffic_comms[1].push_back(HOLDER);
      await_all();
      write_expect(WATERMARK, 1, DONE);
      write_expect(FLOOR_BASE + HOLDER, 3, DONE);

      // ops 1 and 2 start again at the end of each run
      for (int op = 1; op <= STREAM_OPS; op++) begin
        traffic_member[1][op] = 1;
        free_ops[1].push_back(op);
      end
      completion_low = STREAM_COMPLETION_LOW;
      completion_high = STREAM_COMPLETION_HIGH;
      traffic_on = 1;
      tick(STREAM_LEAD_CYCLES);
      cfg_read(LEDGER_BASE + HOLDER, data);
      first_refusals = data[63:40];
      first_grants = data[39:16];

      start_step(HOLDER, 0, FOUR_BUFFERS, 1);
      do
        tick_to_beat();
      while (!model.ops[1][0].active);
      beat = last_beat_cycle;

      // LEDGER[40] is read back to back until a read counts five refusals,
      // and once more after the grant. The stream is met from the floor
      // until the take, so the step's own refusals are the only ones of 40
      // and that read follows the take. From there to the last read only the
      // step's own grant may be added, because the stream is held back until
      // the grant and finds neither floor nor W free after it. The reads stop
      // at the take, since each one answers the requests of its cycle busy.
      take_seen = 0;
      grant_cycle = -1;
      grants_before_take = 0;
      grants_at_take = 0;
      read = issue(0, LEDGER_BASE + HOLDER, 0);
      forever begin
        tick(1);
        if (grant_cycle < 0 && issued(HOLDER, 0))
          grant_cycle = last_step_cycle;
        if (read != null && read.done) begin
          refused = read.result[63:40] - first_refusals;
          grants = read.result[39:16] - first_grants;
          if (refused < TAKING_REFUSAL) begin
            grants_before_take = grants;
          end else begin
            take_seen = 1;
            grants_at_take = grants;
          end
          read = (take_seen || grant_cycle >= 0) ? null : issue(0, LEDGER_BASE + HOLDER, 0);
        end
        if (read == null && (grant_cycle >= 0 || cycle - beat >= OWN_STREAM_WATCH))
          break;
      end
      cfg_read(LEDGER_BASE + HOLDER, data);
      refused = data[63:40] - first_refusals;
      grants = data[39:16] - first_grants;

      if (grant_cycle >= 0) begin
        latency = grant_cycle - beat - descriptor_cycles;
        note($sformatf("%s: four-buffer step granted, latency %0d cycles (bound %0d), LEDGER[40] counts %0d refusals and %0d grants since its START",
                       case_name, latency, OWN_STREAM_LIMIT, refused, grants));
        if (latency > OWN_STREAM_LIMIT)
          unit_fail($sformatf("%s: four-buffer step granted after %0d cycles, bound %0d", case_name, latency,
                              OWN_STREAM_LIMIT));
      end else begin
        unit_fail($sformatf("%s: four-buffer step not granted within %0d cycles, LEDGER[40] counts %0d refusals and %0d grants since its START",
                            case_name, OWN_STREAM_WATCH, refused, grants));
      end

      // stream held back from the take to the grant
      if (!take_seen) begin
        unit_fail($sformatf("%s: no ledger read counted a fifth refusal before the grant, so the stream was not judged",
                            case_name));
      end else begin
        passing = grants - grants_at_take - (grant_cycle >= 0 ? 1 : 0);
        note($sformatf("%s: %0d grants of communicator 40 between the last read before the take and the first after it, not judged",
                       case_name, grants_at_take - grants_before_take));
        if (passing > 0)
          unit_fail($sformatf("%s: %0d single buffers of communicator 40 granted after the fifth refusal of the four-buffer step",
                              case_name, passing));
      end

      // stream stopped, its runs left to end
      traffic_on = 0;
      completion_low = 1;
      completion_high = 20;
      void'(release_op(1, 0));
      close_case();
    endtask

    // Four buffers against single buffers that keep W full
    task case_single_buffers();
      longint started;
      open_case("four buffers against single-buffer traffic");
      steer(HOLDER, 1);
      for (int k = 0; k < 3; k++)
        steer(50 + k, k == 0 ? 0 : k + 1);
      await_all();
      write_entries();
      write_expect(WATERMARK, 12, DONE);
      clear_traffic();
      for (int k = 0; k < 3; k++) begin
        add_program(model.route(50 + k), 60, 8, 0, 0, 1, 1);
        traffic_comms[model.route(50 + k)].push_back(50 + k);
        traffic_ops(model.route(50 + k), 24);
      end
      await_all();
      completion_low = 5;
      completion_high = 30;
      traffic_depth = 6;
      traffic_on = 1;
      tick(600);
      start_step(HOLDER, 0, FOUR_BUFFERS, 1);
      started = cycle;
      while (!issued(HOLDER, 0) && cycle - started < STARVATION_LIMIT)
        tick(1);
      if (issued(HOLDER, 0))
        note($sformatf("%s: four-buffer step granted", case_name));
      else
        unit_fail($sformatf("%s: four-buffer step not granted within %0d cycles", case_name, STARVATION_LIMIT));
      traffic_on = 0;
      completion_low = 1;
      completion_high = 20;
      close_case();
    endtask

    // s > W_eff takes no reservation, so single buffers pass it at every offset of its retries
    task case_too_large();
      int latency;
      open_case("shared part above W_eff");
      steer(HOLDER, 1);
      steer(PROBE, 3);
      await_all();
      write_entries();
      write_expect(WATERMARK, 3, DONE);
      start_step(HOLDER, 0, FOUR_BUFFERS, 1);
      await_urgent(HOLDER);
      for (int offset = 0; offset < 8; offset++) begin
        tick(offset);
        timed_step(PROBE, offset, latency);
        if (latency < 0)
          break;
        wait_idle(3, offset, 1000);
      end
      holder_waits("at W = 3");
      write_expect(WATERMARK, 4, DONE);
      holder_granted("WATERMARK = 4");
      close_case();
    endtask

    task run_reservation();
      power_up();
      calibrate();
      case_parity_drop();
      case_watermark();
      case_floor_lowered();
      case_floor_held_back();
      case_own_floor_in_use();
      case_own_stream();
      case_single_buffers();
      case_too_large();
      $display("worst grant latency beside a refused request: %0d cycles (bound %0d)", worst_latency,
               latency_bound());
      foreach (results[i])
        $display("%s", results[i]);
      finish();
    endtask
  endclass

endpackage

module tb;
  import pool_reservation_pkg::*;

  cpe_ports port ();
  cpe_unit_harness harness (.port(port));
  reservation_bench bench;

  initial begin
    bench = new(port);
    bench.run_reservation();
  end

  // The verdict is printed after the simulator's notice of $finish, so it
  // is the last line of the log.
  final
    $display("%s", bench.verdict());

endmodule
