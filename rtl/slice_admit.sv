// Admission unit: steps waiting for buffers, pool requests, descriptors and the deferred vector.
module slice_admit
  import cpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_sel,

  // STEPS FROM THE PIPELINE
  input  logic         push_valid,
  input  logic         push_internal,
  input  logic [6:0]   push_op,
  input  logic [7:0]   push_comm,
  input  logic [7:0]   push_step,
  input  logic [2:0]   push_count,
  input  logic [3:0]   push_seq,
  input  logic [1:0]   push_kind,
  input  logic [15:0]  push_peer,
  input  logic [31:0]  push_tag,
  input  logic [2:0]   push_refusals,
  input  logic         defer_valid,
  input  logic [6:0]   defer_op,
  output logic         open,                  // a ready step may take an entry now
  output logic [7:0]   deferred_count,
  output logic         internal_valid,
  output logic [6:0]   internal_op,
  output logic [2:0]   internal_refusals,

  // POOL
  output logic         alloc_valid,
  output logic [7:0]   alloc_comm,
  output logic [2:0]   alloc_count,
  output logic [2:0]   alloc_tag,
  output logic         alloc_urgent,
  input  logic         grant_valid,
  input  logic [2:0]   grant_tag,
  input  logic [1:0]   grant_status,
  input  logic [43:0]  grant_handle,
  input  logic [3:0]   grant_floor,

  // CONTEXT HIGH WORD
  output logic         high_write_enable,
  output logic [6:0]   high_write_address,
  output logic [63:0]  high_write_data,

  // DESCRIPTORS AND REPLIES
  input  logic         reply_valid,
  input  logic [127:0] reply_data,
  output logic         reply_taken,
  output logic         desc_valid,
  output logic [127:0] desc_data,
  input  logic         desc_credit
);

  localparam int ENTRIES = ADMIT_ENTRIES;
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_WAIT = 2'd1;
  localparam logic [1:0] ENTRY_REQUESTED = 2'd2;
  localparam logic [1:0] ENTRY_GRANTED = 2'd3;
  localparam logic [2:0] URGENT_REFUSALS = 3'd4;
  localparam int HELD_LIMIT = 7;

  // ENTRIES
  logic [1:0]  entry_state [ENTRIES];
  logic [2:0]  entry_refusals [ENTRIES];
  logic [6:0]  entry_op [ENTRIES];
  logic [7:0]  entry_comm [ENTRIES];
  logic [7:0]  entry_step [ENTRIES];
  logic [2:0]  entry_count [ENTRIES];
  logic [3:0]  entry_seq [ENTRIES];
  logic [1:0]  entry_kind [ENTRIES];
  logic [15:0] entry_peer [ENTRIES];
  logic [31:0] entry_tag [ENTRIES];
  logic [43:0] entry_handle [ENTRIES];
  logic [3:0]  entry_floor [ENTRIES];

  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] wants_request;
  logic [ENTRIES-1:0] wants_issue;
  logic [3:0]         free_total;
  logic [3:0]         held_total;             // requested, or granted and waiting for a credit
  logic [2:0]         push_target;
  logic [3:0]         reserved;               // free entries promised to internal events in flight
  logic               room;

  // ENTRY SUMMARY
  always_comb begin
    free_total = 4'd0;
    push_target = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      entry_free[i] = entry_state[i] == ENTRY_FREE;
      wants_request[i] = entry_state[i] == ENTRY_WAIT && entry_count[i] != 3'd0;
      wants_issue[i] = (entry_state[i] == ENTRY_WAIT && entry_count[i] == 3'd0) || entry_state[i] == ENTRY_GRANTED;
      if (entry_free[i]) begin
        push_target = 3'(i);
      end
    end
    held_total = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_total = free_total + {3'd0, entry_free[i]};
      held_total = held_total + {3'd0, entry_state[i] == ENTRY_REQUESTED || entry_state[i] == ENTRY_GRANTED};
    end
  end

  // GRANT ANSWER
  logic               grant_ok;
  logic               grant_refused;
  logic [2:0]         refusals_after;
  logic               bounce;
  logic [6:0]         bounce_op;

  assign grant_ok = grant_valid && grant_status == GRANT_OK;
  assign grant_refused = grant_valid && (grant_status == GRANT_REFUSED || grant_status == GRANT_HOLDER);
  assign refusals_after = (entry_refusals[grant_tag] == URGENT_REFUSALS) ? URGENT_REFUSALS : entry_refusals[grant_tag] + 3'd1;

  // While a step is deferred, a refused step gives its entry up to the
  // deferred vector, so steps refused at the watermark do not hold out a
  // deferred step that its own floor would grant. Only the step that holds
  // the pool reservation stays, because the reservation names its tag.
  assign bounce = grant_refused && deferred_count != 8'd0 && grant_status != GRANT_HOLDER;
  assign bounce_op = entry_op[grant_tag];

  // REQUEST AND ISSUE SELECT
  logic       request_any;
  logic [2:0] request_pick;
  logic [2:0] request_pointer;
  logic       issue_any;
  logic [2:0] issue_pick;
  logic [2:0] issue_pointer;

  always_comb begin
    logic [ENTRIES-1:0] above;
    logic               above_any;
    logic [2:0]         above_pick;
    logic [2:0]         first_pick;

    above_pick = 3'd0;
    first_pick = 3'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      above[i] = wants_request[i] && 3'(i) >= request_pointer;
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (above[i]) begin
        above_pick = 3'(i);
      end
      if (wants_request[i]) begin
        first_pick = 3'(i);
      end
    end
    above_any = |above;
    request_any = |wants_request;
    request_pick = above_any ? above_pick : first_pick;
  end

  // Descriptors wait for credits, so the entries that are ready to send
  // take turns as the requests do, and none waits behind the others for ever.
  always_comb begin
    logic [ENTRIES-1:0] above;
    logic               above_any;
    logic [2:0]         above_pick;
    logic [2:0]         first_pick;

    above_pick = 3'd0;
    first_pick = 3'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      above[i] = wants_issue[i] && 3'(i) >= issue_pointer;
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (above[i]) begin
        above_pick = 3'(i);
      end
      if (wants_issue[i]) begin
        first_pick = 3'(i);
      end
    end
    above_any = |above;
    issue_any = |wants_issue;
    issue_pick = above_any ? above_pick : first_pick;
  end

  // DESCRIPTOR SLOT AND CREDITS
  // A descriptor takes its credit when it is sent. A grant that finds no
  // credit keeps its handles in the entry and is sent like a step with a
  // count of 0. At most seven entries are held between request and send:
  // six requests cover the grant loop at one a cycle, and more would only
  // hold pool buffers that the descriptor stream cannot carry yet.
  logic [2:0] credits;
  logic       credit_at_hand;
  logic       grant_send;
  logic       grant_park;
  logic       reply_send;
  logic       issue_send;
  logic       request_send;
  logic       slot_taken;

  assign credit_at_hand = credits != 3'd0 || desc_credit;
  assign grant_send = grant_ok && credit_at_hand && !bist_sel;
  assign grant_park = grant_ok && !grant_send;
  assign reply_send = reply_valid && !grant_ok && credit_at_hand && !bist_sel;
  assign issue_send = issue_any && !grant_ok && !reply_valid && credit_at_hand && !bist_sel;
  assign slot_taken = grant_send || reply_send || issue_send;
  assign request_send = request_any && !bist_sel && held_total < 4'(HELD_LIMIT);
  assign reply_taken = reply_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(DESC_CREDITS);
      request_pointer <= 3'd0;
      issue_pointer <= 3'd0;
    end else begin
      credits <= credits - {2'd0, slot_taken} + {2'd0, desc_credit};
      if (request_send) begin
        request_pointer <= request_pick + 3'd1;
      end
      if (issue_send) begin
        issue_pointer <= issue_pick + 3'd1;
      end
    end
  end

  // ROOM FOR A STEP
  // A normal push already in its register still needs an entry, so it is
  // counted against the free entries with the reservations. An entry that
  // frees in this cycle is free by the time the next push lands.
  logic       freeing_grant;
  logic [4:0] free_soon;

  assign freeing_grant = grant_valid && (grant_ok ? grant_send : bounce);
  assign free_soon = {1'b0, free_total} + {4'd0, freeing_grant} + {4'd0, issue_send};
  assign room = free_soon > {1'b0, reserved} + {4'd0, push_valid && !push_internal};
  assign open = room && deferred_count == 8'd0;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= ENTRY_FREE;
        entry_refusals[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (push_valid && push_target == 3'(i)) begin
          entry_state[i] <= ENTRY_WAIT;
          entry_refusals[i] <= push_refusals;
        end else if (request_send && request_pick == 3'(i)) begin
          entry_state[i] <= ENTRY_REQUESTED;
        end else if (grant_valid && grant_tag == 3'(i)) begin
          entry_state[i] <= grant_park ? ENTRY_GRANTED : (grant_send || bounce) ? ENTRY_FREE : ENTRY_WAIT;
          if (grant_refused) begin
            entry_refusals[i] <= refusals_after;
          end
        end else if (issue_send && issue_pick == 3'(i)) begin
          entry_state[i] <= ENTRY_FREE;
        end
      end
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        gated_clk;
    logic [6:0]  op;
    logic [7:0]  comm;
    logic [7:0]  step;
    logic [2:0]  count;
    logic [3:0]  seq;
    logic [1:0]  kind;
    logic [15:0] peer;
    logic [31:0] tag;

    cpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid && push_target == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      op <= push_op;
      comm <= push_comm;
      step <= push_step;
      count <= push_count;
      seq <= push_seq;
      kind <= push_kind;
      peer <= push_peer;
      tag <= push_tag;
    end

    assign entry_op[i] = op;
    assign entry_comm[i] = comm;
    assign entry_step[i] = step;
    assign entry_count[i] = count;
    assign entry_seq[i] = seq;
    assign entry_kind[i] = kind;
    assign entry_peer[i] = peer;
    assign entry_tag[i] = tag;

    logic        grant_clk;
    logic [43:0] handle;
    logic [3:0]  floor;

    cpe_clock_gate u_grant_gate (
      .clk       (clk),
      .enable    (grant_park && grant_tag == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      handle <= grant_handle;
      floor <= grant_floor;
    end

    assign entry_handle[i] = handle;
    assign entry_floor[i] = floor;
  end

  // DEFERRED VECTOR
  logic [OPS-1:0] deferred;
  logic [2:0]     deferred_refusals [OPS];
  logic [6:0]     deferred_pointer;
  logic [6:0]     deferred_pick;
  logic           inject;
  logic [OPS-1:0] deferred_set;
  logic [OPS-1:0] deferred_clear;

  // Round-robin pick in two levels of 16 groups of 8, to keep the 128-bit
  // search short.
  always_comb begin
    logic [OPS-1:0] above;
    logic [OPS-1:0] candidates;
    logic [15:0]    group_any;
    logic [2:0]     group_low [16];
    logic [3:0]     group_pick;

    for (int k = 0; k < OPS; k++) begin
      above[k] = deferred[k] && 7'(k) >= deferred_pointer;
    end
    candidates = (|above) ? above : deferred;
    group_pick = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      group_any[g] = |candidates[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (candidates[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
      if (group_any[g]) begin
        group_pick = 4'(g);
      end
    end
    deferred_pick = {group_pick, group_low[group_pick]};
  end

  // An internal event is sent only with a free entry set aside for it.
  assign inject = deferred_count != 8'd0 && room;

  always_comb begin
    for (int k = 0; k < OPS; k++) begin
      deferred_set[k] = (defer_valid && defer_op == 7'(k)) || (bounce && bounce_op == 7'(k));
      deferred_clear[k] = inject && deferred_pick == 7'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= '0;
      deferred_count <= 8'd0;
      deferred_pointer <= 7'd0;
      reserved <= 4'd0;
      internal_valid <= 1'b0;
    end else begin
      deferred <= (deferred & ~deferred_clear) | deferred_set;
      deferred_count <= deferred_count
                        + {7'd0, defer_valid}
                        + {7'd0, bounce}
                        - {7'd0, inject};
      if (inject) begin
        deferred_pointer <= deferred_pick + 7'd1;
      end
      reserved <= reserved + {3'd0, inject} - {3'd0, push_valid && push_internal};
      internal_valid <= inject;
    end
  end

  always_ff @(posedge clk) begin
    internal_op <= deferred_pick;
    internal_refusals <= deferred_refusals[deferred_pick];
  end

  // The refusal count of a step that leaves its entry is kept here until the
  // step comes back, so leaving does not delay its urgent mark.
  always_ff @(posedge clk) begin
    if (defer_valid) begin
      deferred_refusals[defer_op] <= 3'd0;
    end
    if (bounce) begin
      deferred_refusals[bounce_op] <= refusals_after;
    end
  end

  // POOL REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_comm <= 8'd0;
      alloc_count <= 3'd0;
      alloc_tag <= 3'd0;
      alloc_urgent <= 1'b0;
    end else begin
      alloc_valid <= request_send;
      if (request_send) begin
        alloc_comm <= entry_comm[request_pick];
        alloc_count <= entry_count[request_pick];
        alloc_tag <= request_pick;
        alloc_urgent <= entry_refusals[request_pick] == URGENT_REFUSALS;
      end
    end
  end

  // DESCRIPTOR AND CONTEXT HIGH WORD
  function automatic logic [43:0] handles_below(input logic [43:0] handle, input logic [2:0] count);
    logic [43:0] kept;
    for (int k = 0; k < 4; k++) begin
      kept[11*k +: 11] = handle[11*k +: 11] & {11{3'(k) < count}};
    end
    return kept;
  endfunction

  function automatic logic [3:0] labels_below(input logic [3:0] floor, input logic [2:0] count);
    logic [3:0] kept;
    for (int k = 0; k < 4; k++) begin
      kept[k] = (3'(k) < count) && floor[k];
    end
    return kept;
  endfunction

  // The slice field [123:122] is left out of the register and sent as zero.
  function automatic logic [125:0] descriptor(
    input logic [2:0]  entry,
    input logic [43:0] handle
  );
    return {2'b00, entry_kind[entry], entry_comm[entry], entry_op[entry], entry_step[entry],
            entry_count[entry], 4'b0000, handle, entry_peer[entry], entry_tag[entry]};
  endfunction

  logic [2:0]   send_entry;
  logic [43:0]  send_handle;
  logic [3:0]   send_floor;
  logic         desc_load;
  logic         desc_clk;
  logic [125:0] desc_word;
  logic [51:0]  high_word;

  // A step with a count of 0 sends no handles whatever its entry holds.
  assign send_entry = grant_send ? grant_tag : issue_pick;
  assign send_handle = handles_below(grant_send ? grant_handle : entry_handle[issue_pick], entry_count[send_entry]);
  assign send_floor = labels_below(grant_send ? grant_floor : entry_floor[issue_pick], entry_count[send_entry]);
  assign desc_load = !rst_n || slot_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      high_write_enable <= 1'b0;
      high_write_address <= 7'd0;
      high_word <= 52'd0;
    end else begin
      desc_valid <= slot_taken;
      high_write_enable <= grant_send || issue_send;
      if (grant_send || issue_send) begin
        high_write_address <= entry_op[send_entry];
        high_word <= {entry_seq[send_entry], send_floor, send_handle};
      end
    end
  end

  assign high_write_data = {12'd0, high_word};

  cpe_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (desc_load),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (!rst_n) begin
      desc_word <= '0;
    end else if (reply_send) begin
      desc_word <= {reply_data[127:124], reply_data[121:0]};
    end else begin
      desc_word <= descriptor(send_entry, send_handle);
    end
  end

  assign desc_data = {desc_word[125:122], 2'b00, desc_word[121:0]};

  // CHECKS
`ifndef SYNTHESIS
  // Simulation only. From a random start the reset staging of both levels
  // can pass short pulses that reach one unit and not another, so the checks
  // start after a reset longer than the staging, which every unit has taken.
  int unsigned reset_cycles = 0;
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    reset_cycles <= rst_n === 1'b0 ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8) reset_seen <= 1'b1;
  end

  // The grant check runs in reset cycles too: the slice clears its grant
  // register with this unit's reset, so the first reset cycle holds the
  // grant registered before it, and the later ones hold none.
  a_grant_requested : assert property (@(posedge clk) disable iff (!reset_seen)
    grant_valid |-> entry_state[grant_tag] == ENTRY_REQUESTED);
  a_push_has_entry : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    push_valid |-> free_total != 4'd0);
`endif

endmodule
