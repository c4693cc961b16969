module tb;
  import cpe_bench_pkg::*;

  real period_ns;
  cpe_ports port ();
  cpe_bench bench;

  tinos_cpe dut (
    .clk        (port.clk),
    .rst_n      (port.rst_n),
    .tck        (port.tck),
    .tck_rst_n  (port.tck_rst_n),
    .evt_valid  (port.evt_valid),
    .evt_ready  (port.evt_ready),
    .evt_data   (port.evt_data),
    .desc_valid (port.desc_valid),
    .desc_ready (port.desc_ready),
    .desc_data  (port.desc_data),
    .scan_en    (port.scan_en),
    .scan_mode  (port.scan_mode),
    .scan_in    (port.scan_in),
    .scan_out   (port.scan_out),
    .bist_start (port.bist_start),
    .bist_done  (port.bist_done),
    .bist_pass  (port.bist_pass),
    .bist_fail  (port.bist_fail)
  );

  // CLOCKS
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    port.clk = 0;
    forever #(period_ns / 2.0) port.clk = ~port.clk;
  end

  // tck starts a third of a period late, so it has no fixed phase to clk
  initial begin
    port.tck = 0;
    #(TCK_PERIOD / 3.0);
    forever #(TCK_PERIOD / 2.0) port.tck = ~port.tck;
  end

  initial begin
    bench = new(port);
    bench.run();
  end

endmodule
