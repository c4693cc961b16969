// Miter of the BIST engine against a mutated copy, for the formal proof.
module cpe_mbist_engine_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             run,
  input logic [1:0][63:0] rf_rd_data,
  input logic [0:0][63:0] ram_rd_data
);

  // OUTPUTS OF BOTH COPIES
  // Index 0 is the RTL, index 1 the mutant. The slice's engine tests two
  // register files and one RAM.
  logic        done [2];
  logic [2:0]  fail [2];
  logic        rf_rd_en [2];
  logic [6:0]  rf_rd_addr [2];
  logic        rf_wr_en [2];
  logic [6:0]  rf_wr_addr [2];
  logic [63:0] rf_wr_data [2];
  logic        ram_en [2];
  logic        ram_wr [2];
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_wr_data [2];

  cpe_mbist_engine #(
    .RF_MACROS  (2),
    .RAM_MACROS (1)
  ) rtl (
    .clk, .rst_n, .run,
    .done        (done[0]),
    .fail        (fail[0]),
    .rf_rd_en    (rf_rd_en[0]),
    .rf_rd_addr  (rf_rd_addr[0]),
    .rf_wr_en    (rf_wr_en[0]),
    .rf_wr_addr  (rf_wr_addr[0]),
    .rf_wr_data  (rf_wr_data[0]),
    .rf_rd_data,
    .ram_en      (ram_en[0]),
    .ram_wr      (ram_wr[0]),
    .ram_addr    (ram_addr[0]),
    .ram_wr_data (ram_wr_data[0]),
    .ram_rd_data
  );

  cpe_mbist_engine_mutant #(
    .RF_MACROS  (2),
    .RAM_MACROS (1)
  ) mutant (
    .clk, .rst_n, .run,
    .done        (done[1]),
    .fail        (fail[1]),
    .rf_rd_en    (rf_rd_en[1]),
    .rf_rd_addr  (rf_rd_addr[1]),
    .rf_wr_en    (rf_wr_en[1]),
    .rf_wr_addr  (rf_wr_addr[1]),
    .rf_wr_data  (rf_wr_data[1]),
    .rf_rd_data,
    .ram_en      (ram_en[1]),
    .ram_wr      (ram_wr[1]),
    .ram_addr    (ram_addr[1]),
    .ram_wr_data (ram_wr_data[1]),
    .ram_rd_data
  );

  // RESET
  // Both copies power up in the same unknown state, and rst_n is held low
  // up to the first rising edge of clk.
  logic reset_done;

  formal_reset u_reset (.clk, .rst_n, .reset_done);

  // SAME POWER-UP STATE
  always_comb begin
    if (!reset_done) begin
      assume (rtl.busy == mutant.busy);
      assume (rtl.element == mutant.element);
      assume (rtl.second == mutant.second);
      assume (rtl.count == mutant.count);
      assume (rtl.rf_read == mutant.rf_read);
      assume (rtl.rf_write == mutant.rf_write);
      assume (rtl.ram_access == mutant.ram_access);
      assume (rtl.ram_write == mutant.ram_write);
      assume (rtl.issued_address == mutant.issued_address);
      assume (rtl.issued_value == mutant.issued_value);
      assume (rtl.check_rf == mutant.check_rf);
      assume (rtl.check_ram == mutant.check_ram);
      assume (rtl.expect_value == mutant.expect_value);
      assume (rtl.finish_issued == mutant.finish_issued);
      assume (rtl.finish_checked == mutant.finish_checked);
      assume (rtl.fail == mutant.fail);
      assume (rtl.done == mutant.done);
    end
  end

  // RUN PROTOCOL
  // The BIST sequencer takes a start only while no run is going, and a run
  // goes on until the sequencer has seen every engine's done rise after
  // the run pulse. So an engine gets no run pulse between a run pulse and
  // the done that answers it. A reset of the engine ends the wait.
  // "armed" marks a run pulse since the last reset.
  logic waiting = 1'b0;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      armed <= 1'b0;
    end else if (run) begin
      waiting <= 1'b1;
      armed <= 1'b1;
    end else if (done[0]) begin
      waiting <= 1'b0;
    end
  end

  always_comb begin
    if (reset_done && rst_n && run) begin
      assume (!waiting);
    end
  end

  // EQUAL OUTPUTS
  // The sequencer reads an engine's done only after that engine's run
  // pulse, so done is compared from the first run pulse after a reset. A
  // reset of one cycle at the engine's last operation lets the mutant's
  // done rise with no run; the run pulse that follows clears it.
  always_comb begin
    if (reset_done) begin
      same_fail: assert (fail[0] == fail[1]);
      same_rf_rd_en: assert (rf_rd_en[0] == rf_rd_en[1]);
      same_rf_rd_addr: assert (rf_rd_addr[0] == rf_rd_addr[1]);
      same_rf_wr_en: assert (rf_wr_en[0] == rf_wr_en[1]);
      same_rf_wr_addr: assert (rf_wr_addr[0] == rf_wr_addr[1]);
      same_rf_wr_data: assert (rf_wr_data[0] == rf_wr_data[1]);
      same_ram_en: assert (ram_en[0] == ram_en[1]);
      same_ram_wr: assert (ram_wr[0] == ram_wr[1]);
      same_ram_addr: assert (ram_addr[0] == ram_addr[1]);
      same_ram_wr_data: assert (ram_wr_data[0] == ram_wr_data[1]);
      if (armed) begin
        same_done: assert (done[0] == done[1]);
      end
    end
  end

  // SAME STATE
  // These hold from reset and give the proof its induction. The copies may
  // differ only in the finish flags and done before the first run pulse.
  always_comb begin
    if (reset_done) begin
      same_sequencer: assert ({rtl.busy, rtl.element, rtl.second, rtl.count}
                              == {mutant.busy, mutant.element, mutant.second, mutant.count});
      same_issue: assert ({rtl.rf_read, rtl.rf_write, rtl.ram_access, rtl.ram_write,
                           rtl.issued_address, rtl.issued_value}
                          == {mutant.rf_read, mutant.rf_write, mutant.ram_access, mutant.ram_write,
                              mutant.issued_address, mutant.issued_value});
      same_check: assert ({rtl.check_rf, rtl.check_ram, rtl.expect_value}
                          == {mutant.check_rf, mutant.check_ram, mutant.expect_value});
      if (armed) begin
        same_finish: assert ({rtl.finish_issued, rtl.finish_checked}
                             == {mutant.finish_issued, mutant.finish_checked});
      end
      busy_waits: assert (!rtl.busy || waiting);
      waiting_armed: assert (!waiting || armed);
      busy_not_done: assert (!rtl.busy || !rtl.done);
      issued_idle: assert (!rtl.finish_issued || !rtl.busy);
      checked_idle: assert (!rtl.finish_checked || !rtl.busy);
    end
  end

endmodule
