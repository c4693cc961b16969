interface slice_pins;
  logic [3:0] rst_n;
  logic [3:0] alloc_valid;
  logic [3:0][2:0] alloc_count;
  logic [3:0][2:0] alloc_tag;
  logic [3:0] grant_valid;
  logic [3:0][2:0] grant_tag;
  logic [3:0][1:0] grant_status;
endinterface

class slice_pins_check extends cpe_bench_pkg::cpe_pins_watch;
  localparam int SLICES = cpe_model_pkg::SLICES;
  localparam int LIMIT = cpe_bench_pkg::GRANT_LATENCY_LIMIT;
  localparam int TAGS = 8;                 // alloc_tag values, one an admission entry
  // An answer on grant_* in cycle k stands in the slice's grant input register
  // in cycle k + 1, and the count of section Grant latency takes in cycle 0,
  // so a request answered k cycles later at the pins counts k + 2 cycles there.
  localparam int EXTRA = 2;

  virtual slice_pins pins;

  // requests awaiting their answer
  bit open[SLICES][TAGS];
  longint opened[SLICES][TAGS];
  int count[SLICES][TAGS];
  longint requests;
  int worst[SLICES];                       // counted as in section Grant latency

  function new(virtual slice_pins pins);
    this.pins = pins;
    foreach (open[s, t]) begin
      open[s][t] = 0;
      opened[s][t] = 0;
      count[s][t] = 0;
    end
    requests = 0;
    foreach (worst[s])
      worst[s] = 0;
  endfunction

  // GRANT LATENCY
  // Each cycle with alloc_valid high is one request, and the one answer with
  // its tag closes it, whatever the status. A request answered busy or
  // refused is asked again later as a new request whose count starts afresh,
  // because the bound is on the answer to each request (the pool limits run
  // bounds how long a busy step waits to win). A core reset loses the
  // requests in flight, so they are dropped while a slice's rst_n is low.
  virtual function void clock_edge(cpe_bench_pkg::cpe_bench bench);
    longint cycle;
    int tag;
    int latency;
    cycle = bench.cycle;
    for (int s = 0; s < SLICES; s++) begin
      if (pins.rst_n[s] !== 1'b1) begin
        for (int t = 0; t < TAGS; t++)
          open[s][t] = 0;
        continue;
      end

      if (pins.grant_valid[s] === 1'b1) begin
        if ($isunknown(pins.grant_tag[s]) || $isunknown(pins.grant_status[s])) begin
          bench.bench_fail($sformatf("slice %0d: answer at the grant pins with tag %b and status %b", s,
                                     pins.grant_tag[s], pins.grant_status[s]));
        end else begin
          tag = pins.grant_tag[s];
          if (!open[s][tag]) begin
            bench.bench_fail($sformatf("slice %0d: answer with tag %0d and status %0d at the grant pins without a request",
                                       s, tag, pins.grant_status[s]));
          end else begin
            open[s][tag] = 0;
            latency = int'(cycle - opened[s][tag]) + EXTRA;
            if (latency > worst[s])
              worst[s] = latency;
            if (latency > LIMIT)
              bench.bench_fail($sformatf("slice %0d: request of %0d buffers with tag %0d left the alloc pins in cycle %0d and was answered (status %0d) at the grant pins in cycle %0d, %0d cycles as counted in Grant latency, more than %0d",
                                         s, count[s][tag], tag, opened[s][tag], pins.grant_status[s], cycle, latency,
                                         LIMIT));
          end
        end
      end

      if (pins.alloc_valid[s] === 1'b1) begin
        if ($isunknown(pins.alloc_tag[s])) begin
          bench.bench_fail($sformatf("slice %0d: request at the alloc pins with tag %b", s, pins.alloc_tag[s]));
        end else begin
          tag = pins.alloc_tag[s];
          if (open[s][tag])
            bench.bench_fail($sformatf("slice %0d: request with tag %0d at the alloc pins while the one of cycle %0d awaits its answer",
                                       s, tag, opened[s][tag]));
          open[s][tag] = 1;
          opened[s][tag] = cycle;
          count[s][tag] = pins.alloc_count[s];
          requests++;
        end
      end

      for (int t = 0; t < TAGS; t++)
        if (open[s][t] && int'(cycle - opened[s][t]) + EXTRA > LIMIT) begin
          bench.bench_fail($sformatf("slice %0d: request of %0d buffers with tag %0d left the alloc pins in cycle %0d and has no answer at the grant pins in cycle %0d, %0d cycles as counted in Grant latency, more than %0d",
                                     s, count[s][t], t, opened[s][t], cycle, int'(cycle - opened[s][t]) + EXTRA, LIMIT));
          open[s][t] = 0;
        end
    end
  endfunction

  // The worst of every request of the run, in the units of
  // grant_latency_cycles, which measures an uncontended request only
  virtual function void report();
    int highest;
    if (requests == 0) begin
      $display("grant latency at the slice pins: no allocation request in this run");
      return;
    end
    highest = 0;
    foreach (worst[s])
      if (worst[s] > highest)
        highest = worst[s];
    $display("grant latency at the slice pins: %0d requests, worst per slice %0d %0d %0d %0d cycles (0 for none)", requests,
             worst[0], worst[1], worst[2], worst[3]);
    $display("FIGURE grant_latency_pins_cycles %0d", highest);
  endfunction
endclass

module slice_pins_watch;
  slice_pins pins ();

  // SLICE PORTS
  // Only ports of the four cpe_slice instances are named, never a signal
  // inside one, so that the watch also holds on the synthesized and routed
  // netlists.
  assign pins.rst_n[0] = dut.u_slice0.rst_n;
  assign pins.alloc_valid[0] = dut.u_slice0.alloc_valid;
  assign pins.alloc_count[0] = dut.u_slice0.alloc_count;
  assign pins.alloc_tag[0] = dut.u_slice0.alloc_tag;
  assign pins.grant_valid[0] = dut.u_slice0.grant_valid;
  assign pins.grant_tag[0] = dut.u_slice0.grant_tag;
  assign pins.grant_status[0] = dut.u_slice0.grant_status;

  assign pins.rst_n[1] = dut.u_slice1.rst_n;
  assign pins.alloc_valid[1] = dut.u_slice1.alloc_valid;
  assign pins.alloc_count[1] = dut.u_slice1.alloc_count;
  assign pins.alloc_tag[1] = dut.u_slice1.alloc_tag;
  assign pins.grant_valid[1] = dut.u_slice1.grant_valid;
  assign pins.grant_tag[1] = dut.u_slice1.grant_tag;
  assign pins.grant_status[1] = dut.u_slice1.grant_status;

  assign pins.rst_n[2] = dut.u_slice2.rst_n;
  assign pins.alloc_valid[2] = dut.u_slice2.alloc_valid;
  assign pins.alloc_count[2] = dut.u_slice2.alloc_count;
  assign pins.alloc_tag[2] = dut.u_slice2.alloc_tag;
  assign pins.grant_valid[2] = dut.u_slice2.grant_valid;
  assign pins.grant_tag[2] = dut.u_slice2.grant_tag;
  assign pins.grant_status[2] = dut.u_slice2.grant_status;

  assign pins.rst_n[3] = dut.u_slice3.rst_n;
  assign pins.alloc_valid[3] = dut.u_slice3.alloc_valid;
  assign pins.alloc_count[3] = dut.u_slice3.alloc_count;
  assign pins.alloc_tag[3] = dut.u_slice3.alloc_tag;
  assign pins.grant_valid[3] = dut.u_slice3.grant_valid;
  assign pins.grant_tag[3] = dut.u_slice3.grant_tag;
  assign pins.grant_status[3] = dut.u_slice3.grant_status;

  // Set at time 0, before the first clock edge calls it
  initial begin
    slice_pins_check check;
    check = new(pins);
    cpe_bench_pkg::pins_watch = check;
  end
endmodule

// Sign-off's bench sees only the block's ports, so this file stays out of
// designs/tinos_cpe.json, and tb/run.sh adds it when BENCH_PINS=1.
bind tb slice_pins_watch u_pins_watch ();
