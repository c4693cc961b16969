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
  localparam int LATENCY_MARGIN = 4;       // a lost arbitration adds 7 to the uncontended 6
  localparam int WATCH_CYCLES = 3000;      // below the bench's watchdog
  localparam int REGAIN_LIMIT = 300;       // holder granted once it fits again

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

    // Floor part of the holder used up by floor-only steps of its own communicator
    task case_floor_used();
      int latency;
      open_case("holder's floor used by its own communicator");
      steer(HOLDER, 1);
      steer(OTHER, 2);
      steer(PROBE, 3);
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

      // three single buffers from the floor raise Hf[40] to 3
      for (int op = 1; op <= 3; op++)
        start_step(HOLDER, op, ONE_BUFFER, 1);
      for (int op = 1; op <= 3; op++)
        wait_issued(1, op, 2000, "floor-only step of the holder's communicator");
      read_expect(FLOOR_HELD_BASE + HOLDER, 3, "FLOOR_HELD[40]");
      void'(release_op(2, 0));
      void'(release_op(2, 1));
      await_frees();
      timed_step(PROBE, 0, latency);
      watch_step(PROBE, 0);
      holder_waits("with its floor used");
      for (int op = 1; op <= 3; op++)
        void'(release_op(1, op));
      holder_granted("the floor-only steps were freed");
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
      clear_programs();
      foreach (traffic_comms[s]) begin
        traffic_comms[s].clear();
        traffic_ops(s, 0);
      end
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
      case_floor_used();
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
