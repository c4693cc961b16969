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

  // SLICE PINS
  // Only ports of the four cpe_slice instances are named, never a signal
  // inside one, so that the probes hold on the synthesized and routed
  // netlists, where each u_sliceN is a cpe_slice whose ports keep their names.
  assign port.slice_rst_n[0] = dut.u_slice0.rst_n;
  assign port.alloc_valid[0] = dut.u_slice0.alloc_valid;
  assign port.alloc_count[0] = dut.u_slice0.alloc_count;
  assign port.alloc_tag[0] = dut.u_slice0.alloc_tag;
  assign port.grant_valid[0] = dut.u_slice0.grant_valid;
  assign port.grant_tag[0] = dut.u_slice0.grant_tag;
  assign port.grant_status[0] = dut.u_slice0.grant_status;

  assign port.slice_rst_n[1] = dut.u_slice1.rst_n;
  assign port.alloc_valid[1] = dut.u_slice1.alloc_valid;
  assign port.alloc_count[1] = dut.u_slice1.alloc_count;
  assign port.alloc_tag[1] = dut.u_slice1.alloc_tag;
  assign port.grant_valid[1] = dut.u_slice1.grant_valid;
  assign port.grant_tag[1] = dut.u_slice1.grant_tag;
  assign port.grant_status[1] = dut.u_slice1.grant_status;

  assign port.slice_rst_n[2] = dut.u_slice2.rst_n;
  assign port.alloc_valid[2] = dut.u_slice2.alloc_valid;
  assign port.alloc_count[2] = dut.u_slice2.alloc_count;
  assign port.alloc_tag[2] = dut.u_slice2.alloc_tag;
  assign port.grant_valid[2] = dut.u_slice2.grant_valid;
  assign port.grant_tag[2] = dut.u_slice2.grant_tag;
  assign port.grant_status[2] = dut.u_slice2.grant_status;

  assign port.slice_rst_n[3] = dut.u_slice3.rst_n;
  assign port.alloc_valid[3] = dut.u_slice3.alloc_valid;
  assign port.alloc_count[3] = dut.u_slice3.alloc_count;
  assign port.alloc_tag[3] = dut.u_slice3.alloc_tag;
  assign port.grant_valid[3] = dut.u_slice3.grant_valid;
  assign port.grant_tag[3] = dut.u_slice3.grant_tag;
  assign port.grant_status[3] = dut.u_slice3.grant_status;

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
