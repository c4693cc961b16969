// Harness and bench extension for unit tests at the ports of tinos_cpe.
package cpe_unit_bench_pkg;
  import cpe_model_pkg::*;
  import cpe_bench_pkg::*;

  // The run goes on after a failed unit check, so that every case of a test
  // is reported. A failed check of the model still ends the run at once.
  class cpe_unit_bench extends cpe_bench;
    string unit_failures[$];
    bit completed;

    function new(virtual cpe_ports port);
      super.new(port);
      completed = 0;
    endfunction

    function void unit_fail(string message);
      unit_failures.push_back(message);
      $display("cycle %0d: check failed: %s", cycle, message);
    endfunction

    // POWER-UP
    task power_up();
      fork
        monitor();
      join_none
      tick(RESET_SETTLE + 2);
      judging = 1;
      repeat (3) @(negedge port.tck);
      port.tck_rst_n = 1;
      @(negedge port.clk);
      in_init = 1;
      port.rst_n = 1;
      await_ready();
    endtask

    // VERDICT
    function string verdict();
      if (model.failures.size() > 0)
        return $sformatf("UNIT FAIL: the bench stopped the run, %s", model.failures[0]);
      if (!completed)
        return "UNIT FAIL: the test stopped before its end";
      if (unit_failures.size() > 0)
        return $sformatf("UNIT FAIL: %0d checks failed, the first: %s", unit_failures.size(), unit_failures[0]);
      return "UNIT PASS";
    endfunction

    task finish();
      completed = 1;
      end_run();
    endtask
  endclass

endpackage

module cpe_unit_harness (
  cpe_ports port
);
  real period_ns;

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
  // The clock period comes from the design description (+period_ns), and
  // tck is offset from clk by a third of its own period.
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    port.clk = 0;
    forever #(period_ns / 2.0) port.clk = ~port.clk;
  end

  initial begin
    port.tck = 0;
    #(cpe_bench_pkg::TCK_PERIOD / 3.0);
    forever #(cpe_bench_pkg::TCK_PERIOD / 2.0) port.tck = ~port.tck;
  end

endmodule
