// Miter of the slice's context pipeline and step table against a copy of
// the two with one unit mutated, for the formal proofs: MUTATE_PIPE gives
// the copy the mutated pipeline, MUTATE_RAM the mutated step-table wrapper.
module slice_pipe_miter
  import cpe_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         enable,
  input logic         head_valid,
  input logic [31:0]  head_data,
  input logic         internal_valid,
  input logic [6:0]   internal_op,
  input logic [2:0]   internal_refusals,
  input logic         ctx_hi_write_enable,
  input logic [6:0]   ctx_hi_write_address,
  input logic [63:0]  ctx_hi_write_data,
  input logic         admit_open,
  input logic [7:0]   deferred_count,
  input logic [2:0]   free_room,
  input logic         reply_taken,

  // CONTEXT READ WORDS
  // The word that each copy's read of a context register file returns
  // (see MACROS below).
  input logic [63:0]  ctx_lo_word [2],
  input logic [63:0]  ctx_hi_word [2]
);

  // OUTPUTS OF BOTH COPIES
  // Index 0 is the RTL, index 1 the copy with the mutant.
  logic         head_take [2];
  logic         ctx_read_enable [2];
  logic [6:0]   ctx_read_address [2];
  logic [63:0]  ctx_lo_read_data [2];
  logic [63:0]  ctx_hi_read_data [2];
  logic         ctx_lo_write_enable [2];
  logic [6:0]   ctx_lo_write_address [2];
  logic [63:0]  ctx_lo_write_data [2];
  logic         step_enable [2];
  logic         step_write [2];
  logic [7:0]   step_address [2];
  logic [63:0]  step_write_data [2];
  logic [63:0]  step_read_data [2];
  logic         push_valid [2];
  logic         push_internal [2];
  logic [6:0]   push_op [2];
  logic [7:0]   push_comm [2];
  logic [7:0]   push_step [2];
  logic [2:0]   push_count [2];
  logic [3:0]   push_seq [2];
  logic [1:0]   push_kind [2];
  logic [15:0]  push_peer [2];
  logic [31:0]  push_tag [2];
  logic [2:0]   push_refusals [2];
  logic         defer_valid [2];
  logic [6:0]   defer_op [2];
  logic         free_push [2];
  logic [7:0]   free_comm [2];
  logic [2:0]   free_count [2];
  logic [43:0]  free_handle [2];
  logic [3:0]   free_floor [2];
  logic         reply_valid [2];
  logic [127:0] reply_data [2];

  slice_ctx_pipe rtl (
    .clk, .rst_n, .scan_en, .enable, .head_valid, .head_data,
    .head_take            (head_take[0]),
    .internal_valid, .internal_op, .internal_refusals,
    .ctx_read_enable      (ctx_read_enable[0]),
    .ctx_read_address     (ctx_read_address[0]),
    .ctx_lo_read_data     (ctx_lo_read_data[0]),
    .ctx_hi_read_data     (ctx_hi_read_data[0]),
    .ctx_lo_write_enable  (ctx_lo_write_enable[0]),
    .ctx_lo_write_address (ctx_lo_write_address[0]),
    .ctx_lo_write_data    (ctx_lo_write_data[0]),
    .ctx_hi_write_enable, .ctx_hi_write_address, .ctx_hi_write_data,
    .step_enable          (step_enable[0]),
    .step_write           (step_write[0]),
    .step_address         (step_address[0]),
    .step_write_data      (step_write_data[0]),
    .step_read_data       (step_read_data[0]),
    .admit_open, .deferred_count,
    .push_valid           (push_valid[0]),
    .push_internal        (push_internal[0]),
    .push_op              (push_op[0]),
    .push_comm            (push_comm[0]),
    .push_step            (push_step[0]),
    .push_count           (push_count[0]),
    .push_seq             (push_seq[0]),
    .push_kind            (push_kind[0]),
    .push_peer            (push_peer[0]),
    .push_tag             (push_tag[0]),
    .push_refusals        (push_refusals[0]),
    .defer_valid          (defer_valid[0]),
    .defer_op             (defer_op[0]),
    .free_room,
    .free_push            (free_push[0]),
    .free_comm            (free_comm[0]),
    .free_count           (free_count[0]),
    .free_handle          (free_handle[0]),
    .free_floor           (free_floor[0]),
    .reply_valid          (reply_valid[0]),
    .reply_data           (reply_data[0]),
    .reply_taken
  );

`ifdef MUTATE_PIPE
  slice_ctx_pipe_mutant mutant (
`else
  slice_ctx_pipe mutant (
`endif
    .clk, .rst_n, .scan_en, .enable, .head_valid, .head_data,
    .head_take            (head_take[1]),
    .internal_valid, .internal_op, .internal_refusals,
    .ctx_read_enable      (ctx_read_enable[1]),
    .ctx_read_address     (ctx_read_address[1]),
    .ctx_lo_read_data     (ctx_lo_read_data[1]),
    .ctx_hi_read_data     (ctx_hi_read_data[1]),
    .ctx_lo_write_enable  (ctx_lo_write_enable[1]),
    .ctx_lo_write_address (ctx_lo_write_address[1]),
    .ctx_lo_write_data    (ctx_lo_write_data[1]),
    .ctx_hi_write_enable, .ctx_hi_write_address, .ctx_hi_write_data,
    .step_enable          (step_enable[1]),
    .step_write           (step_write[1]),
    .step_address         (step_address[1]),
    .step_write_data      (step_write_data[1]),
    .step_read_data       (step_read_data[1]),
    .admit_open, .deferred_count,
    .push_valid           (push_valid[1]),
    .push_internal        (push_internal[1]),
    .push_op              (push_op[1]),
    .push_comm            (push_comm[1]),
    .push_step            (push_step[1]),
    .push_count           (push_count[1]),
    .push_seq             (push_seq[1]),
    .push_kind            (push_kind[1]),
    .push_peer            (push_peer[1]),
    .push_tag             (push_tag[1]),
    .push_refusals        (push_refusals[1]),
    .defer_valid          (defer_valid[1]),
    .defer_op             (defer_op[1]),
    .free_room,
    .free_push            (free_push[1]),
    .free_comm            (free_comm[1]),
    .free_count           (free_count[1]),
    .free_handle          (free_handle[1]),
    .free_floor           (free_floor[1]),
    .reply_valid          (reply_valid[1]),
    .reply_data           (reply_data[1]),
    .reply_taken
  );

  // MACROS
  // Each macro keeps its read word from one read to the next, as its
  // simulation model does: the register files on a read enable, the step
  // table on an enable without a write. The arrays' contents are left
  // free, which covers every content the block can give them. Both copies
  // write the same words (asserted below), so their arrays are one: where
  // the copy reads the address that the RTL reads in the same cycle, it
  // gets the RTL's word, and any other read gets a free word of its own.
  // The step table is each copy's wrapper, in the functional mode, around
  // the stand-in for the RAM.
  logic [63:0] lo_read [2];
  logic [63:0] hi_read [2];
  logic        ctx_same;

  assign ctx_same = ctx_read_enable[0] && ctx_read_address[0] == ctx_read_address[1];

  always_ff @(posedge clk) begin
    if (ctx_read_enable[0]) begin
      lo_read[0] <= ctx_lo_word[0];
      hi_read[0] <= ctx_hi_word[0];
    end
    if (ctx_read_enable[1]) begin
      lo_read[1] <= ctx_same ? ctx_lo_word[0] : ctx_lo_word[1];
      hi_read[1] <= ctx_same ? ctx_hi_word[0] : ctx_hi_word[1];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_copy
    assign ctx_lo_read_data[k] = lo_read[k];
    assign ctx_hi_read_data[k] = hi_read[k];
  end

  cpe_ram_256x64 rtl_step (
    .clk, .scan_en,
    .scan_mode    (1'b0),
    .bist_sel     (1'b0),
    .en           (step_enable[0]),
    .wr           (step_write[0]),
    .addr         (step_address[0]),
    .wr_data      (step_write_data[0]),
    .rd_data      (step_read_data[0]),
    .bist_en      (1'b0),
    .bist_wr      (1'b0),
    .bist_addr    (8'd0),
    .bist_wr_data (64'd0)
  );

`ifdef MUTATE_RAM
  cpe_ram_256x64_mutant mutant_step (
`else
  cpe_ram_256x64 mutant_step (
`endif
    .clk, .scan_en,
    .scan_mode    (1'b0),
    .bist_sel     (1'b0),
    .en           (step_enable[1]),
    .wr           (step_write[1]),
    .addr         (step_address[1]),
    .wr_data      (step_write_data[1]),
    .rd_data      (step_read_data[1]),
    .bist_en      (1'b0),
    .bist_wr      (1'b0),
    .bist_addr    (8'd0),
    .bist_wr_data (64'd0)
  );

  // At the RAM's pins of each copy.
  logic       step_ce [2];
  logic       step_we [2];
  logic [7:0] step_pin_address [2];
  logic [63:0] step_pin_data [2];

  assign step_ce[0] = rtl_step.u_macro.ce_in;
  assign step_we[0] = rtl_step.u_macro.we_in;
  assign step_pin_address[0] = rtl_step.u_macro.addr_in;
  assign step_pin_data[0] = rtl_step.u_macro.wd_in;
  assign step_ce[1] = mutant_step.u_macro.ce_in;
  assign step_we[1] = mutant_step.u_macro.we_in;
  assign step_pin_address[1] = mutant_step.u_macro.addr_in;
  assign step_pin_data[1] = mutant_step.u_macro.wd_in;

  always_comb begin
    if (step_ce[0] && !step_we[0] && step_ce[1] && !step_we[1]
        && step_pin_address[0] == step_pin_address[1]) begin
      assume (rtl_step.u_macro.word == mutant_step.u_macro.word);
    end
  end

  // RESET
  // Both copies power up in the same unknown state, and rst_n is held low
  // up to the first rising edge of clk.
  logic reset_done;

  formal_reset u_reset (.clk, .rst_n, .reset_done);

  // SAME POWER-UP STATE
  always_comb begin
    if (!reset_done) begin
      assume ({lo_read[0], hi_read[0]} == {lo_read[1], hi_read[1]});
      assume ({rtl_step.u_macro.rd_out, rtl_step.bypass, rtl_step.u_bypass_gate.u_icg.enable_latch}
              == {mutant_step.u_macro.rd_out, mutant_step.bypass, mutant_step.u_bypass_gate.u_icg.enable_latch});
      assume ({rtl.p1_arrival, rtl.p1_completion, rtl.p1_start, rtl.p1_internal,
               rtl.p1_config_write, rtl.p1_config_read, rtl.p1_ahead_one, rtl.p1_ahead_two,
               rtl.p1_ahead_three, rtl.p1_event, rtl.p1_op, rtl.p1_refusals}
              == {mutant.p1_arrival, mutant.p1_completion, mutant.p1_start, mutant.p1_internal,
                  mutant.p1_config_write, mutant.p1_config_read, mutant.p1_ahead_one, mutant.p1_ahead_two,
                  mutant.p1_ahead_three, mutant.p1_event, mutant.p1_op, mutant.p1_refusals});
      assume ({rtl.p2_arrival, rtl.p2_completion, rtl.p2_start, rtl.p2_internal,
               rtl.p2_config_write, rtl.p2_config_read, rtl.p2_ahead_one, rtl.p2_event,
               rtl.p2_op, rtl.p2_refusals, rtl.p2_context, rtl.p2_high}
              == {mutant.p2_arrival, mutant.p2_completion, mutant.p2_start, mutant.p2_internal,
                  mutant.p2_config_write, mutant.p2_config_read, mutant.p2_ahead_one, mutant.p2_event,
                  mutant.p2_op, mutant.p2_refusals, mutant.p2_context, mutant.p2_high});
      assume ({rtl.write_valid, rtl.write_op, rtl.write_context, rtl.held_context,
               rtl.high_held_valid, rtl.high_held_op, rtl.high_held}
              == {mutant.write_valid, mutant.write_op, mutant.write_context, mutant.held_context,
                  mutant.high_held_valid, mutant.high_held_op, mutant.high_held});
      assume ({rtl.push_valid, rtl.push_internal, rtl.push_op, rtl.push_comm, rtl.push_step,
               rtl.push_count, rtl.push_seq, rtl.push_kind, rtl.push_peer, rtl.push_tag,
               rtl.push_refusals}
              == {mutant.push_valid, mutant.push_internal, mutant.push_op, mutant.push_comm, mutant.push_step,
                  mutant.push_count, mutant.push_seq, mutant.push_kind, mutant.push_peer, mutant.push_tag,
                  mutant.push_refusals});
      assume ({rtl.stale_events, rtl.errors, rtl.reply_valid, rtl.reply_write, rtl.reply_refused,
               rtl.reply_address, rtl.reply_tag, rtl.reply_word, rtl.u_reply_gate.u_icg.enable_latch}
              == {mutant.stale_events, mutant.errors, mutant.reply_valid, mutant.reply_write, mutant.reply_refused,
                  mutant.reply_address, mutant.reply_tag, mutant.reply_word, mutant.u_reply_gate.u_icg.enable_latch});
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_stage_start
    always_comb begin
      if (!reset_done) begin
        assume (rtl.g_stage[q].value == mutant.g_stage[q].value);
        assume (rtl.g_stage[q].u_gate.u_icg.enable_latch == mutant.g_stage[q].u_gate.u_icg.enable_latch);
      end
    end
  end

  // EQUAL OUTPUTS
  // A value output is compared in the cycles in which its valid or enable
  // says that it is read. The context read enable is the one output that
  // may differ: every read of the RTL is also made by the copy. The RAM's
  // pins write the same words in both copies.
  always_comb begin
    same_head_take: assert (head_take[0] == head_take[1]);
    rtl_read_made: assert (!ctx_read_enable[0] || (ctx_read_enable[1] && ctx_same));
    same_ctx_lo_write_enable: assert (ctx_lo_write_enable[0] == ctx_lo_write_enable[1]);
    if (ctx_lo_write_enable[0]) begin
      same_ctx_lo_write: assert ({ctx_lo_write_address[0], ctx_lo_write_data[0]}
                                 == {ctx_lo_write_address[1], ctx_lo_write_data[1]});
    end
    same_step_macro_write: assert ((step_ce[0] && step_we[0]) == (step_ce[1] && step_we[1]));
    if (step_ce[0] && step_we[0]) begin
      same_step_macro_word: assert ({step_pin_address[0], step_pin_data[0]}
                                    == {step_pin_address[1], step_pin_data[1]});
    end
    same_step_enable: assert (step_enable[0] == step_enable[1]);
    same_step_write: assert (step_write[0] == step_write[1]);
    if (step_enable[0]) begin
      same_step_address: assert (step_address[0] == step_address[1]);
    end
    if (step_enable[0] && step_write[0]) begin
      same_step_write_data: assert (step_write_data[0] == step_write_data[1]);
    end
    same_push_valid: assert (push_valid[0] == push_valid[1]);
    if (push_valid[0]) begin
      same_push: assert ({push_internal[0], push_op[0], push_comm[0], push_step[0], push_count[0],
                          push_seq[0], push_kind[0], push_peer[0], push_tag[0], push_refusals[0]}
                         == {push_internal[1], push_op[1], push_comm[1], push_step[1], push_count[1],
                             push_seq[1], push_kind[1], push_peer[1], push_tag[1], push_refusals[1]});
    end
    same_defer_valid: assert (defer_valid[0] == defer_valid[1]);
    if (defer_valid[0]) begin
      same_defer_op: assert (defer_op[0] == defer_op[1]);
    end
    same_free_push: assert (free_push[0] == free_push[1]);
    if (free_push[0]) begin
      same_free: assert ({free_comm[0], free_count[0], free_handle[0], free_floor[0]}
                         == {free_comm[1], free_count[1], free_handle[1], free_floor[1]});
    end
    same_reply_valid: assert (reply_valid[0] == reply_valid[1]);
    if (reply_valid[0]) begin
      same_reply_data: assert (reply_data[0] == reply_data[1]);
    end
  end

  // SAME STATE
  // These hold from reset and give the proof its induction. The copies
  // differ only where a stage holds no event that reads the context: in
  // its forwarding flags, its context words and the macros' read words.
  logic p2_reads;
  logic p2_step_read;

  // The event kind of each stage, at most one bit set.
  logic [5:0] p1_kind;
  logic [5:0] p2_kind;

  assign p1_kind = {rtl.p1_arrival, rtl.p1_completion, rtl.p1_start, rtl.p1_internal,
                    rtl.p1_config_write, rtl.p1_config_read};
  assign p2_kind = {rtl.p2_arrival, rtl.p2_completion, rtl.p2_start, rtl.p2_internal,
                    rtl.p2_config_write, rtl.p2_config_read};
  assign p2_reads = rtl.p2_arrival || rtl.p2_completion || rtl.p2_start || rtl.p2_internal;
  assign p2_step_read = p2_reads || (rtl.p2_config_read && rtl.p2_step_register);

  always_comb begin
    same_p1: assert ({rtl.p1_arrival, rtl.p1_completion, rtl.p1_start, rtl.p1_internal,
                      rtl.p1_config_write, rtl.p1_config_read, rtl.p1_event, rtl.p1_op, rtl.p1_refusals}
                     == {mutant.p1_arrival, mutant.p1_completion, mutant.p1_start, mutant.p1_internal,
                         mutant.p1_config_write, mutant.p1_config_read, mutant.p1_event, mutant.p1_op,
                         mutant.p1_refusals});
    if (reset_done) begin
      p1_one_event: assert ((p1_kind & (p1_kind - 6'd1)) == 6'd0);
      p2_one_event: assert ((p2_kind & (p2_kind - 6'd1)) == 6'd0);
    end
    if (rtl.p1_reads_context) begin
      same_p1_ahead: assert ({rtl.p1_ahead_one, rtl.p1_ahead_two, rtl.p1_ahead_three}
                             == {mutant.p1_ahead_one, mutant.p1_ahead_two, mutant.p1_ahead_three});
      same_p1_read: assert ({lo_read[0], hi_read[0]} == {lo_read[1], hi_read[1]});
      if (reset_done && rtl.p1_ahead_two) begin
        ahead_two_written: assert (rtl.write_valid);
      end
      if (rtl.p1_ahead_three) begin
        same_held_context: assert (rtl.held_context == mutant.held_context);
      end
    end
    same_p2: assert ({rtl.p2_arrival, rtl.p2_completion, rtl.p2_start, rtl.p2_internal,
                      rtl.p2_config_write, rtl.p2_config_read, rtl.p2_event, rtl.p2_op, rtl.p2_refusals}
                     == {mutant.p2_arrival, mutant.p2_completion, mutant.p2_start, mutant.p2_internal,
                         mutant.p2_config_write, mutant.p2_config_read, mutant.p2_event, mutant.p2_op,
                         mutant.p2_refusals});
    if (p2_reads) begin
      same_p2_context: assert ({rtl.p2_ahead_one, rtl.p2_context, rtl.p2_high}
                               == {mutant.p2_ahead_one, mutant.p2_context, mutant.p2_high});
    end
    if (p2_step_read) begin
      same_p2_step_read: assert (rtl_step.u_macro.rd_out == mutant_step.u_macro.rd_out);
    end
    same_write_valid: assert (rtl.write_valid == mutant.write_valid);
    same_write_op: assert (rtl.write_op == mutant.write_op);
    if (rtl.write_valid) begin
      same_write_context: assert (rtl.write_context == mutant.write_context);
    end
    same_high_held: assert ({rtl.high_held_valid, rtl.high_held_op, rtl.high_held}
                            == {mutant.high_held_valid, mutant.high_held_op, mutant.high_held});
    same_counters: assert ({rtl.stale_events, rtl.errors} == {mutant.stale_events, mutant.errors});
    same_reply: assert ({rtl.reply_valid, rtl.reply_write, rtl.reply_refused, rtl.reply_address,
                         rtl.reply_tag, rtl.reply_word, rtl.u_reply_gate.u_icg.enable_latch}
                        == {mutant.reply_valid, mutant.reply_write, mutant.reply_refused, mutant.reply_address,
                            mutant.reply_tag, mutant.reply_word, mutant.u_reply_gate.u_icg.enable_latch});
  end

  for (genvar q = 0; q < 4; q++) begin : g_same_stage
    always_comb begin
      same_stage: assert ({rtl.g_stage[q].value, rtl.g_stage[q].u_gate.u_icg.enable_latch}
                          == {mutant.g_stage[q].value, mutant.g_stage[q].u_gate.u_icg.enable_latch});
    end
  end

endmodule
