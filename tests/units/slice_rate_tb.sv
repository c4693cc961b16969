// Events retired by one slice alone under bursts of completions, at the ports of tinos_cpe.
`include "cpe_unit_bench.svh"

package slice_rate_pkg;
  import cpe_model_pkg::*;
  import cpe_bench_pkg::*;
  import cpe_unit_bench_pkg::*;

  localparam int SEEDS = 40;
  localparam int PROGRAMS = 8;
  localparam int PROGRAM_STEPS = 16;
  localparam int WARM_CYCLES = 800;
  localparam int WINDOW_CYCLES = 3000;
  localparam int FEED_DEPTH = 8;           // events queued for the port, two beats

  class slice_rate_bench extends cpe_unit_bench;
    bit [31:0] backlog[$];                 // events of started runs not yet queued
    bit feeding;
    int slow_seeds[$];

    function new(virtual cpe_ports port);
      super.new(port);
      feeding = 0;
    endfunction

    // TRAFFIC
    // Every communicator stays on slice 0, its reset steering. A run's
    // arrivals go ahead of its START, so a started operation never waits
    // for one. Completions join the short queue of the port as they fall
    // due, 5 to 30 cycles after their descriptor, behind two beats at most.
    function void queue_run(int op);
      int comm;
      int first;
      comm = random.range(0, COMMS - 1);
      first = program_start[0].item[random.range(0, PROGRAMS - 1)];
      repeat (program_arrivals[0][first])
        backlog.push_back(noisy_event(ARRIVAL, comm, op, 0));
      backlog.push_back(noisy_event(START, comm, op, first));
      run_number[0][op] = model.ops[0][op].runs + 1;
      run_comm[0][op] = comm;
      op_owned[0][op] = 1;
      owned_count++;
    endfunction

    task feeder();
      forever begin
        @(negedge port.clk);
        if (!feeding)
          continue;
        while (free_ops[0].size() > 0)
          queue_run(free_ops[0].pop_front());
        while (source_word[0].size() < FEED_DEPTH && backlog.size() > 0)
          push(0, backlog.pop_front(), null);
      end
    endtask

    // ONE SEED
    task run_seed(int seed_value);
      longint first_cycle;
      longint first_events;
      longint events;
      longint cycles;
      longint beats;
      int active;
      random = new(seed_value);
      write_expect(WATERMARK, 2032, DONE);
      clear_programs();
      for (int p = 0; p < PROGRAMS; p++)
        add_program(0, PROGRAM_STEPS * p, PROGRAM_STEPS, 2, 3, 0, 4);
      await_all();
      traffic_ops(0, OPS);
      completion_low = 5;
      completion_high = 30;
      ready_percent = 100;
      feeding = 1;

      // window from beat to beat
      tick(WARM_CYCLES);
      tick_to_beat();
      first_cycle = cycle;
      first_events = events_taken;
      beats = 0;
      while (cycle - first_cycle < WINDOW_CYCLES || last_beat_cycle != cycle) begin
        tick(1);
        if (last_beat_cycle == cycle)
          beats++;
      end
      events = events_taken - first_events;
      cycles = cycle - first_cycle;
      active = 0;
      for (int op = 0; op < OPS; op++)
        active += model.ops[0][op].active;
      feeding = 0;
      backlog.delete();

      $display("seed %0d: %0d events in %0d cycles, %0.5f a cycle, %0d operations active at the end", seed_value,
               events, cycles, real'(events) / real'(cycles), active);
      if (events != 4 * beats)
        unit_fail($sformatf("seed %0d: %0d beats took %0d events, so the bench left lanes empty", seed_value, beats,
                            events));
      if (events < cycles) begin
        slow_seeds.push_back(seed_value);
        unit_fail($sformatf("seed %0d: %0d events in %0d cycles, below one a cycle", seed_value, events, cycles));
      end
    endtask

    task run_slice_rate();
      string list;
      power_up();
      fork
        feeder();
      join_none
      for (int seed_value = 1; seed_value <= SEEDS; seed_value++) begin
        if (seed_value > 1) begin
          core_reset(10, 0);
          await_ready();
        end
        run_seed(seed_value);
      end
      list = "";
      foreach (slow_seeds[i])
        list = {list, $sformatf(" %0d", slow_seeds[i])};
      $display("%0d of %0d seeds below one event a cycle%s%s", slow_seeds.size(), SEEDS,
               slow_seeds.size() > 0 ? ":" : "", list);
      finish();
    endtask
  endclass

endpackage

module tb;
  import slice_rate_pkg::*;

  cpe_ports port ();
  cpe_unit_harness harness (.port(port));
  slice_rate_bench bench;

  initial begin
    bench = new(port);
    bench.run_slice_rate();
  end

  // The verdict is printed after the simulator's notice of $finish, so it
  // is the last line of the log.
  final
    $display("%s", bench.verdict());

endmodule
