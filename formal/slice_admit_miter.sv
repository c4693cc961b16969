// Miter of the admission unit against a mutated copy, for the formal proof.
module slice_admit_miter
  import cpe_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         bist_sel,
  input logic         push_valid,
  input logic         push_internal,
  input logic [6:0]   push_op,
  input logic [7:0]   push_comm,
  input logic [7:0]   push_step,
  input logic [2:0]   push_count,
  input logic [3:0]   push_seq,
  input logic [1:0]   push_kind,
  input logic [15:0]  push_peer,
  input logic [31:0]  push_tag,
  input logic [2:0]   push_refusals,
  input logic         defer_valid,
  input logic [6:0]   defer_op,
  input logic         grant_valid,
  input logic [2:0]   grant_tag,
  input logic [1:0]   grant_status,
  input logic [43:0]  grant_handle,
  input logic [3:0]   grant_floor,
  input logic         reply_valid,
  input logic [127:0] reply_data,
  input logic         desc_credit
);

  localparam int ENTRIES = ADMIT_ENTRIES;
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_REQUESTED = 2'd2;
  localparam logic [2:0] URGENT_REFUSALS = 3'd4;

  // OUTPUTS OF BOTH COPIES
  // Index 0 is the RTL, index 1 the mutant.
  logic         open [2];
  logic [7:0]   deferred_count [2];
  logic         internal_valid [2];
  logic [6:0]   internal_op [2];
  logic [2:0]   internal_refusals [2];
  logic         alloc_valid [2];
  logic [7:0]   alloc_comm [2];
  logic [2:0]   alloc_count [2];
  logic [2:0]   alloc_tag [2];
  logic         alloc_urgent [2];
  logic         high_write_enable [2];
  logic [6:0]   high_write_address [2];
  logic [63:0]  high_write_data [2];
  logic         reply_taken [2];
  logic         desc_valid [2];
  logic [127:0] desc_data [2];

  slice_admit rtl (
    .clk, .rst_n, .scan_en, .bist_sel,
    .push_valid, .push_internal, .push_op, .push_comm, .push_step, .push_count,
    .push_seq, .push_kind, .push_peer, .push_tag, .push_refusals,
    .defer_valid, .defer_op,
    .open               (open[0]),
    .deferred_count     (deferred_count[0]),
    .internal_valid     (internal_valid[0]),
    .internal_op        (internal_op[0]),
    .internal_refusals  (internal_refusals[0]),
    .alloc_valid        (alloc_valid[0]),
    .alloc_comm         (alloc_comm[0]),
    .alloc_count        (alloc_count[0]),
    .alloc_tag          (alloc_tag[0]),
    .alloc_urgent       (alloc_urgent[0]),
    .grant_valid, .grant_tag, .grant_status, .grant_handle, .grant_floor,
    .high_write_enable  (high_write_enable[0]),
    .high_write_address (high_write_address[0]),
    .high_write_data    (high_write_data[0]),
    .reply_valid, .reply_data,
    .reply_taken        (reply_taken[0]),
    .desc_valid         (desc_valid[0]),
    .desc_data          (desc_data[0]),
    .desc_credit
  );

  slice_admit_mutant mutant (
    .clk, .rst_n, .scan_en, .bist_sel,
    .push_valid, .push_internal, .push_op, .push_comm, .push_step, .push_count,
    .push_seq, .push_kind, .push_peer, .push_tag, .push_refusals,
    .defer_valid, .defer_op,
    .open               (open[1]),
    .deferred_count     (deferred_count[1]),
    .internal_valid     (internal_valid[1]),
    .internal_op        (internal_op[1]),
    .internal_refusals  (internal_refusals[1]),
    .alloc_valid        (alloc_valid[1]),
    .alloc_comm         (alloc_comm[1]),
    .alloc_count        (alloc_count[1]),
    .alloc_tag          (alloc_tag[1]),
    .alloc_urgent       (alloc_urgent[1]),
    .grant_valid, .grant_tag, .grant_status, .grant_handle, .grant_floor,
    .high_write_enable  (high_write_enable[1]),
    .high_write_address (high_write_address[1]),
    .high_write_data    (high_write_data[1]),
    .reply_valid, .reply_data,
    .reply_taken        (reply_taken[1]),
    .desc_valid         (desc_valid[1]),
    .desc_data          (desc_data[1]),
    .desc_credit
  );

  // RESET
  // Both copies power up in the same unknown state, and rst_n is held low
  // up to the first rising edge of clk.
  logic reset_done;

  formal_reset u_reset (.clk, .rst_n, .reset_done);

  // SAME POWER-UP STATE
  always_comb begin
    if (!reset_done) begin
      for (int i = 0; i < ENTRIES; i++) begin
        assume (rtl.entry_state[i] == mutant.entry_state[i]);
        assume (rtl.entry_refusals[i] == mutant.entry_refusals[i]);
      end
      for (int k = 0; k < OPS; k++) begin
        assume (rtl.deferred_refusals[k] == mutant.deferred_refusals[k]);
      end
      assume (rtl.credits == mutant.credits);
      assume (rtl.request_pointer == mutant.request_pointer);
      assume (rtl.issue_pointer == mutant.issue_pointer);
      assume (rtl.deferred == mutant.deferred);
      assume (rtl.deferred_count == mutant.deferred_count);
      assume (rtl.deferred_pointer == mutant.deferred_pointer);
      assume (rtl.reserved == mutant.reserved);
      assume (rtl.internal_valid == mutant.internal_valid);
      assume (rtl.internal_op == mutant.internal_op);
      assume (rtl.internal_refusals == mutant.internal_refusals);
      assume (rtl.alloc_valid == mutant.alloc_valid);
      assume (rtl.alloc_comm == mutant.alloc_comm);
      assume (rtl.alloc_count == mutant.alloc_count);
      assume (rtl.alloc_tag == mutant.alloc_tag);
      assume (rtl.alloc_urgent == mutant.alloc_urgent);
      assume (rtl.desc_valid == mutant.desc_valid);
      assume (rtl.high_write_enable == mutant.high_write_enable);
      assume (rtl.high_write_address == mutant.high_write_address);
      assume (rtl.high_word == mutant.high_word);
      assume (rtl.desc_word == mutant.desc_word);
      assume (rtl.u_desc_gate.u_icg.enable_latch == mutant.u_desc_gate.u_icg.enable_latch);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_start
    always_comb begin
      if (!reset_done) begin
        assume (rtl.g_entry[i].op == mutant.g_entry[i].op);
        assume (rtl.g_entry[i].comm == mutant.g_entry[i].comm);
        assume (rtl.g_entry[i].step == mutant.g_entry[i].step);
        assume (rtl.g_entry[i].count == mutant.g_entry[i].count);
        assume (rtl.g_entry[i].seq == mutant.g_entry[i].seq);
        assume (rtl.g_entry[i].kind == mutant.g_entry[i].kind);
        assume (rtl.g_entry[i].peer == mutant.g_entry[i].peer);
        assume (rtl.g_entry[i].tag == mutant.g_entry[i].tag);
        assume (rtl.g_entry[i].u_gate.u_icg.enable_latch == mutant.g_entry[i].u_gate.u_icg.enable_latch);
        assume (rtl.g_entry[i].handle == mutant.g_entry[i].handle);
        assume (rtl.g_entry[i].floor == mutant.g_entry[i].floor);
        assume (rtl.g_entry[i].u_grant_gate.u_icg.enable_latch == mutant.g_entry[i].u_grant_gate.u_icg.enable_latch);
      end
    end
  end

  // GRANT FOR A REQUESTED ENTRY
  // The condition of a_grant_requested in the admission unit, taken in
  // reset cycles too. The slice clears its grant register with the same
  // reset, so a reset cycle sees at most the grant registered before it.
  always_comb begin
    if (reset_done && grant_valid) begin
      assume (rtl.entry_state[grant_tag] == ENTRY_REQUESTED);
    end
  end

  // REFUSAL COUNT OF A PUSH
  // The pipeline carries back the count that the unit sent with an internal
  // event, and zero with any other step.
  always_comb begin
    if (reset_done && push_valid) begin
      assume (push_refusals <= URGENT_REFUSALS);
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    same_open: assert (open[0] == open[1]);
    same_deferred_count: assert (deferred_count[0] == deferred_count[1]);
    same_internal_valid: assert (internal_valid[0] == internal_valid[1]);
    same_internal_op: assert (internal_op[0] == internal_op[1]);
    same_internal_refusals: assert (internal_refusals[0] == internal_refusals[1]);
    same_alloc_valid: assert (alloc_valid[0] == alloc_valid[1]);
    same_alloc_comm: assert (alloc_comm[0] == alloc_comm[1]);
    same_alloc_count: assert (alloc_count[0] == alloc_count[1]);
    same_alloc_tag: assert (alloc_tag[0] == alloc_tag[1]);
    same_alloc_urgent: assert (alloc_urgent[0] == alloc_urgent[1]);
    same_high_write_enable: assert (high_write_enable[0] == high_write_enable[1]);
    same_high_write_address: assert (high_write_address[0] == high_write_address[1]);
    same_high_write_data: assert (high_write_data[0] == high_write_data[1]);
    same_reply_taken: assert (reply_taken[0] == reply_taken[1]);
    same_desc_valid: assert (desc_valid[0] == desc_valid[1]);
    same_desc_data: assert (desc_data[0] == desc_data[1]);
  end

  // SAME STATE
  // These hold from reset and give the proof its induction. The two copies
  // differ only in the refusal counts of free entries, which are written
  // by a push before any read.
  always_comb begin
    same_credits: assert (rtl.credits == mutant.credits);
    same_request_pointer: assert (rtl.request_pointer == mutant.request_pointer);
    same_issue_pointer: assert (rtl.issue_pointer == mutant.issue_pointer);
    same_deferred: assert (rtl.deferred == mutant.deferred);
    same_deferred_pointer: assert (rtl.deferred_pointer == mutant.deferred_pointer);
    same_reserved: assert (rtl.reserved == mutant.reserved);
    same_high_word: assert (rtl.high_word == mutant.high_word);
    same_desc_word: assert (rtl.desc_word == mutant.desc_word);
    same_desc_latch: assert (rtl.u_desc_gate.u_icg.enable_latch == mutant.u_desc_gate.u_icg.enable_latch);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_same_entry
    always_comb begin
      same_entry_state: assert (rtl.entry_state[i] == mutant.entry_state[i]);
      if (rtl.entry_state[i] != ENTRY_FREE) begin
        same_entry_refusals: assert (rtl.entry_refusals[i] == mutant.entry_refusals[i]);
      end
      same_entry_data: assert ({rtl.g_entry[i].op, rtl.g_entry[i].comm, rtl.g_entry[i].step,
                                rtl.g_entry[i].count, rtl.g_entry[i].seq, rtl.g_entry[i].kind,
                                rtl.g_entry[i].peer, rtl.g_entry[i].tag}
                               == {mutant.g_entry[i].op, mutant.g_entry[i].comm, mutant.g_entry[i].step,
                                   mutant.g_entry[i].count, mutant.g_entry[i].seq, mutant.g_entry[i].kind,
                                   mutant.g_entry[i].peer, mutant.g_entry[i].tag});
      same_entry_latch: assert (rtl.g_entry[i].u_gate.u_icg.enable_latch == mutant.g_entry[i].u_gate.u_icg.enable_latch);
      same_entry_grant: assert ({rtl.g_entry[i].handle, rtl.g_entry[i].floor}
                                == {mutant.g_entry[i].handle, mutant.g_entry[i].floor});
      same_grant_latch: assert (rtl.g_entry[i].u_grant_gate.u_icg.enable_latch
                                == mutant.g_entry[i].u_grant_gate.u_icg.enable_latch);
    end
  end

  for (genvar k = 0; k < OPS; k++) begin : g_same_op
    always_comb begin
      same_deferred_refusals: assert (rtl.deferred_refusals[k] == mutant.deferred_refusals[k]);
    end
  end

  // REFUSAL COUNTS AT MOST URGENT
  // Stated for the RTL copy only, and only where a count is read. The counts
  // kept for operations that are not deferred are never reset, and a mutant
  // of the reset value gives free entries a count above the mark.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_bound
    always_comb begin
      if (reset_done && rtl.entry_state[i] != ENTRY_FREE) begin
        entry_refusals_bound: assert (rtl.entry_refusals[i] <= URGENT_REFUSALS);
      end
    end
  end

  for (genvar k = 0; k < OPS; k++) begin : g_deferred_bound
    always_comb begin
      if (reset_done && rtl.deferred[k]) begin
        deferred_refusals_bound: assert (rtl.deferred_refusals[k] <= URGENT_REFUSALS);
      end
    end
  end

  // An inject with an empty vector, which a step deferred twice would give,
  // sends operation 0 with whatever count it last kept. The block defers a
  // step only once, so the bound is asserted for an operation taken from
  // the vector.
  logic pick_in_vector;

  always_ff @(posedge clk) begin
    pick_in_vector <= rtl.deferred[rtl.deferred_pick];
  end

  always_comb begin
    if (reset_done && internal_valid[0] && pick_in_vector) begin
      internal_refusals_bound: assert (internal_refusals[0] <= URGENT_REFUSALS);
    end
  end

endmodule
