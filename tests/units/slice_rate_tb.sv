// Events retired by one slice alone under bursts of steps and completions, at the ports of tinos_cpe.
`include "cpe_unit_bench.svh"

package slice_rate_pkg;
  import cpe_model_pkg::*;
  import cpe_bench_pkg::*;
  import cpe_unit_bench_pkg::*;

  localparam int PROGRAMS = 8;
  localparam int PROGRAM_STEPS = 16;
  localparam int WARM_CYCLES = 800;
  localparam int WINDOW_CYCLES = 3000;
  localparam int FEED_DEPTH = 8;           // events queued for the port, two beats

  class slice_rate_bench extends cpe_unit_bench;
    bit [31:0] backlog[$];                 // events of started runs not yet queued
    bit feeding;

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
    task run_seed(string shape, int seed_value, int wait_low, int wait_high, int count_low, int count_high,
                  output longint events, output longint cycles);
      longint first_cycle;
      longint first_events;
      longint beats;
      int active;
      random = new(seed_value);
      write_expect(WATERMARK, 2032, DONE);
      clear_programs();
      for (int p = 0; p < PROGRAMS; p++)
        add_program(0, PROGRAM_STEPS * p, PROGRAM_STEPS, wait_low, wait_high, count_low, count_high);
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

      $display("%s, seed %0d: %0d events in %0d cycles, %0.5f a cycle, %0d operations active at the end", shape,
               seed_value, events, cycles, real'(events) / real'(cycles), active);
      if (events != 4 * beats)
        unit_fail($sformatf("%s, seed %0d: %0d beats took %0d events, so the bench left lanes empty", shape,
                            seed_value, beats, events));
      if (events < cycles)
        unit_fail($sformatf("%s, seed %0d: %0d events in %0d cycles, below one a cycle", shape, seed_value,
                            events, cycles));
    endtask

    // ONE PROGRAM SHAPE
    // The worst window is the one with the fewest events a cycle, compared
    // by cross products to keep the count exact.
    task run_shape(int first_seed, int last_seed, int wait_low, int wait_high, int count_low, int count_high);
      string shape;
      longint events;
      longint cycles;
      longint worst_events;
      longint worst_cycles;
      int worst_seed;
      string worst;
      int slow;
      shape = $sformatf("waits %0d to %0d, counts %0d to %0d", wait_low, wait_high, count_low, count_high);
      worst_events = 0;
      worst_cycles = 0;
      worst_seed = 0;
      slow = 0;
      for (int seed_value = first_seed; seed_value <= last_seed; seed_value++) begin
        if (seed_value > first_seed) begin
          core_reset(10, 0);
          await_ready();
        end
        run_seed(shape, seed_value, wait_low, wait_high, count_low, count_high, events, cycles);
        if (events < cycles)
          slow++;
        if (worst_seed == 0 || events * worst_cycles < worst_events * cycles) begin
          worst_events = events;
          worst_cycles = cycles;
          worst_seed = seed_value;
        end
      end
      worst = $sformatf("%0d events in %0d cycles (%0.5f, seed %0d)", worst_events, worst_cycles,
                        real'(worst_events) / real'(worst_cycles), worst_seed);
      $display("SUMMARY %s, seeds %0d to %0d: %0d below one event a cycle, the worst %s", shape, first_seed, last_seed,
               slow, worst);
    endtask

    // One program shape over a range of seeds, from the plusargs. The bench
    // stops any run after CYCLE_LIMIT cycles, about 60 seeds of 6,500
    // cycles, so make splits the seeds over several runs.
    task run_slice_rate();
      int shape;
      int first_seed;
      int last_seed;
      shape = 0;
      first_seed = 1;
      last_seed = 40;
      void'($value$plusargs("shape=%d", shape));
      void'($value$plusargs("first_seed=%d", first_seed));
      void'($value$plusargs("last_seed=%d", last_seed));
      power_up();
      fork
        feeder();
      join_none
      case (shape)
        0: run_shape(first_seed, last_seed, 2, 3, 0, 4);
        1: run_shape(first_seed, last_seed, 0, 1, 0, 4);
        2: run_shape(first_seed, last_seed, 1, 2, 1, 4);
        default: unit_fail($sformatf("no program shape %0d", shape));
      endcase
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
