// Buffer pool: all-or-nothing grants of staging-buffer handles against floors and a shared watermark.
module cpe_pool
  import cpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic                    bist_sel,
  input  logic                    bist_run,
  output logic                    bist_done,
  output logic [5:0]              bist_fail,
  output logic                    init_done,
  input  logic [SLICES-1:0]       alloc_valid,
  input  logic [SLICES-1:0][7:0]  alloc_comm,
  input  logic [SLICES-1:0][2:0]  alloc_count,
  input  logic [SLICES-1:0][2:0]  alloc_tag,
  input  logic [SLICES-1:0]       alloc_urgent,
  output logic [SLICES-1:0]       grant_valid,
  output logic [SLICES-1:0][2:0]  grant_tag,
  output logic [SLICES-1:0][1:0]  grant_status,
  output logic [SLICES-1:0][43:0] grant_handle,
  output logic [SLICES-1:0][3:0]  grant_floor,
  input  logic [SLICES-1:0]       free_valid,
  input  logic [SLICES-1:0][7:0]  free_comm,
  input  logic [SLICES-1:0][2:0]  free_count,
  input  logic [SLICES-1:0][43:0] free_handle,
  input  logic [SLICES-1:0][3:0]  free_floor,
  output logic [SLICES-1:0]       free_credit,
  input  logic                    cfg_valid,
  output logic                    cfg_ready,
  input  logic                    cfg_write,
  input  logic [11:0]             cfg_addr,
  input  logic [15:0]             cfg_data,
  output logic                    reply_valid,
  input  logic                    reply_ready,
  output logic [127:0]            reply_data
);

  localparam logic signed [13:0] LIVE_LIMIT = 14'(HANDLES - HANDLE_RESERVE);

  // INITIALIZATION
  logic                    init_write;
  logic [6:0]              init_row;
  logic                    refill_on;

  // ENTRY REGISTERS
  logic [SLICES-1:0]       entry_valid;
  logic [SLICES-1:0][7:0]  entry_comm;
  logic [SLICES-1:0][2:0]  entry_count;
  logic [SLICES-1:0][2:0]  entry_tag;
  logic [SLICES-1:0]       entry_urgent;

  // CONFIGURATION ACCESS
  logic                    cfg_busy;
  logic                    access_valid;
  logic                    access_write;
  logic [11:0]             access_addr;
  logic [15:0]             access_data;
  logic                    access_slot;          // needs the ledger or a held count
  logic                    access_floor_write;

  // ARBITRATION
  logic [SLICES-1:0]       win;
  logic [1:0]              win_slice;
  logic [7:0]              slot_comm;
  logic [2:0]              slot_count;
  logic [2:0]              slot_tag;
  logic                    slot_urgent;

  // LEDGER READ CYCLE
  logic                    read_alloc;
  logic                    read_slot;            // the slot reads the ledger
  logic [1:0]              read_slice;
  logic [7:0]              read_comm;
  logic [2:0]              read_count;
  logic [2:0]              read_tag;
  logic                    read_urgent;
  logic [SLICES-1:0]       read_answer;
  logic [SLICES-1:0]       read_win;
  logic [SLICES-1:0][2:0]  read_answer_tag;
  logic                    read_access;
  logic                    read_write;
  logic [11:0]             read_addr;
  logic [15:0]             read_data;
  logic                    read_floor_write;

  // DECISION CYCLE
  logic                    decide_alloc;
  logic [1:0]              decide_slice;
  logic [7:0]              decide_comm;
  logic [2:0]              decide_count;
  logic [2:0]              decide_tag;
  logic                    decide_urgent;
  logic [SLICES-1:0]       answer;
  logic [SLICES-1:0]       answer_win;
  logic [SLICES-1:0][2:0]  answer_tag;
  logic                    decide_access;
  logic                    decide_write;
  logic [11:0]             decide_addr;
  logic [15:0]             decide_data;

  // ACCOUNTS
  logic [11:0]             shared_held;          // S
  logic [11:0]             watermark;            // W
  logic [11:0]             dropped;              // D
  logic [11:0]             floor_sum;            // sum of max(F, Hf)
  logic                    watermark_pending;
  logic [11:0]             watermark_new;
  logic signed [13:0]      headroom;             // L - R - sum
  logic [11:0]             live_bound;           // max(0, L - R - sum)
  logic [11:0]             committed;            // max(W, S)
  logic [11:0]             shared_base;
  logic [MAX_BUFFERS:0][11:0] shared_plus;      // S after a grant with floor part f

  // ALLOCATION DECISION
  logic [63:0]             record;
  logic [11:0]             floor_value;
  logic [11:0]             held;
  logic [12:0]             room;                 // F - Hf
  logic [2:0]              floor_part;
  logic [7:0]              shared_fits;          // S + k within W and the live bound
  logic [7:0]              alone_fits;           // k within W and the live bound
  logic [MAX_BUFFERS:0]    fits_with_floor;      // shared part fits when the floor part is f
  logic                    whole_floor;
  logic                    at_hand;
  logic                    holder;
  logic                    granted;
  logic                    shared_short;
  logic [43:0]             grant_word;
  logic [3:0]              grant_label;
  logic [63:0]             alloc_record;

  // STARVATION RESERVATION
  logic                    reserve_valid;
  logic [1:0]              reserve_slice;
  logic [2:0]              reserve_tag;
  logic [7:0]              reserve_comm;
  logic                    reserve_take;
  logic                    reserve_release;
  logic [2:0]              full_floor_part;      // floor part with none of the floor held
  logic                    reserve_fits;         // shared part with the whole floor free fits alone
  logic                    holder_comm;

  // REGISTER ACCESS
  logic [11:0]             new_value;
  logic                    sel_floor;
  logic                    sel_held;
  logic                    sel_ledger;
  logic                    sel_watermark;
  logic                    sel_status;
  logic                    sel_dropped;
  logic                    sel_inject;
  logic                    sel_shared;
  logic                    sel_counter;
  logic [11:0]             old_max;
  logic [11:0]             new_max;
  logic signed [13:0]      floor_threshold;
  logic [13:0]             floor_sum_raised;
  logic                    floor_over;
  logic                    floor_keep;
  logic                    floor_busy;
  logic                    floor_accept;
  logic                    watermark_over;
  logic                    watermark_accept;
  logic                    status_clear;
  logic                    inject_write;
  logic [3:0]              reply_status;
  logic [63:0]             reply_value;
  logic                    reply_clk;
  logic                    reply_taken;

  // STATUS AND COUNTERS
  logic                    parity_drop;
  logic                    bound_shrunk;
  logic [3:0][31:0]        counter;
  logic [3:0]              count_event;
  logic [3:0]              count_clear;

  // FREE PATH
  logic                    queued;
  logic                    taking;
  logic                    taken_valid;
  logic [7:0]              taken_comm;
  logic [2:0]              taken_count;
  logic [43:0]             taken_handle;
  logic [2:0]              taken_floor;
  logic [2:0]              taken_shared;

  // FREE LIST AND LEDGER
  logic [4:0]              occupancy;
  logic [3:0][10:0]        head_handle;
  logic [2:0]              drop_count;
  logic                    excess_hit;
  logic                    excess_full;
  logic [2:0]              free_release;

  // BIST
  logic                    bist_rd_en;
  logic [6:0]              bist_rd_addr;
  logic                    bist_wr_en;
  logic [6:0]              bist_wr_addr;
  logic [63:0]             bist_wr_data;
  logic [5:0][63:0]        bist_rd_data;

  // INITIALIZATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_write <= 1'b1;
      init_row <= '0;
      refill_on <= 1'b0;
      init_done <= 1'b0;
    end else begin
      if (init_write) begin
        init_row <= init_row + 7'd1;
        if (init_row == 7'd127) begin
          init_write <= 1'b0;
          refill_on <= 1'b1;
        end
      end
      if (refill_on && (occupancy == 5'd16)) begin
        init_done <= 1'b1;
      end
    end
  end

  // ENTRY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_comm <= alloc_comm;
    entry_count <= alloc_count;
    entry_tag <= alloc_tag;
    entry_urgent <= alloc_urgent;
  end

  // CONFIGURATION ACCESS
  function automatic logic ledger_class(logic [3:0] page);
    return (page == 4'h1) || (page == 4'h3) || (page == 4'h4);
  endfunction

  assign cfg_ready = init_done && !cfg_busy;
  assign reply_taken = reply_valid && reply_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
      access_valid <= 1'b0;
      access_slot <= 1'b0;
      access_floor_write <= 1'b0;
    end else begin
      access_valid <= cfg_valid && cfg_ready;
      access_slot <= cfg_valid && cfg_ready && ledger_class(cfg_addr[11:8]);
      access_floor_write <= cfg_valid && cfg_ready && cfg_write && (cfg_addr[11:8] == 4'h1);
      if (cfg_valid && cfg_ready) begin
        cfg_busy <= 1'b1;
      end else if (reply_taken) begin
        cfg_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && cfg_ready) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_data <= cfg_data;
    end
  end

  // ARBITRATION
  cpe_pool_arbiter u_alloc_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (entry_valid),
    .tag           (entry_tag),
    .hold          (!init_done || access_slot),
    .grant         (win)
  );

  always_comb begin
    win_slice = '0;
    slot_comm = access_addr[7:0];
    slot_count = '0;
    slot_tag = '0;
    slot_urgent = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (win[s]) begin
        win_slice = 2'(s);
        slot_comm = entry_comm[s];
        slot_count = entry_count[s];
        slot_tag = entry_tag[s];
        slot_urgent = entry_urgent[s];
      end
    end
  end

  // LEDGER READ CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_alloc <= 1'b0;
      read_slot <= 1'b0;
      read_answer <= '0;
      read_win <= '0;
      read_access <= 1'b0;
      read_floor_write <= 1'b0;
    end else begin
      read_alloc <= |win;
      read_slot <= (|win) || access_slot;
      read_answer <= entry_valid;
      read_win <= win;
      read_access <= access_valid;
      read_floor_write <= access_floor_write;
    end
  end

  always_ff @(posedge clk) begin
    read_slice <= win_slice;
    read_comm <= slot_comm;
    read_count <= slot_count;
    read_tag <= slot_tag;
    read_urgent <= slot_urgent;
    read_answer_tag <= entry_tag;
    read_write <= access_write;
    read_addr <= access_addr;
    read_data <= access_data;
  end

  // DECISION CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_alloc <= 1'b0;
      answer <= '0;
      answer_win <= '0;
      decide_access <= 1'b0;
    end else begin
      decide_alloc <= read_alloc;
      answer <= read_answer;
      answer_win <= read_win;
      decide_access <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    decide_slice <= read_slice;
    decide_comm <= read_comm;
    decide_count <= read_count;
    decide_tag <= read_tag;
    decide_urgent <= read_urgent;
    answer_tag <= read_answer_tag;
    decide_write <= read_write;
    decide_addr <= read_addr;
    decide_data <= read_data;
  end

  // LEDGER
  cpe_pool_ledger u_ledger (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .bist_sel     (bist_sel),
    .init_write   (init_write),
    .init_row     (init_row),
    .read_valid   (read_slot),
    .read_comm    (read_comm),
    .record       (record),
    .write_valid  (decide_alloc || floor_accept),
    .write_record (decide_alloc ? alloc_record : {record[63:12], new_value}),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_data (bist_rd_data[5:4])
  );

  // HELD COUNTS
  cpe_pool_held u_held (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lookup_comm (read_comm),
    .alloc_held  (held),
    .alloc_valid (decide_alloc),
    .alloc_comm  (decide_comm),
    .alloc_add   (granted ? floor_part : 3'd0),
    .free_valid  (taken_valid),
    .free_comm   (taken_comm),
    .free_sub    (taken_floor)
  );

  // BOUND
  // All of this comes from registers. The decision below only selects.
  assign headroom = LIVE_LIMIT - signed'({2'b00, dropped}) - signed'({2'b00, floor_sum});
  assign live_bound = headroom[13] ? 12'd0 : headroom[11:0];
  assign committed = (watermark > shared_held) ? watermark : shared_held;

  always_comb begin
    shared_fits = '0;
    alone_fits = '0;
    for (int k = 0; k <= MAX_BUFFERS; k++) begin
      shared_fits[k] = ({1'b0, shared_held} + 13'(k) <= {1'b0, watermark})
                       && ({1'b0, shared_held} + 13'(k) <= {1'b0, live_bound});
      alone_fits[k] = (12'(k) <= watermark) && (12'(k) <= live_bound);
    end
  end

  always_comb begin
    for (int f = 0; f <= MAX_BUFFERS; f++) begin
      fits_with_floor[f] = shared_fits[3'(decide_count - 3'(f))];
    end
  end

  // ALLOCATION DECISION
  assign floor_value = record[11:0];
  assign room = {1'b0, floor_value} - {1'b0, held};

  always_comb begin
    floor_part = '0;
    for (int k = 1; k <= MAX_BUFFERS; k++) begin
      if (!room[12] && (room[11:0] >= 12'(k)) && (decide_count >= 3'(k))) begin
        floor_part = 3'(k);
      end
    end
  end

  assign whole_floor = floor_part == decide_count;
  assign at_hand = occupancy >= {2'b00, decide_count};
  assign holder = reserve_valid && (reserve_slice == decide_slice) && (reserve_tag == decide_tag);
  assign holder_comm = reserve_valid && (reserve_comm == decide_comm);
  assign granted = decide_alloc
                   && at_hand
                   && fits_with_floor[floor_part]
                   && (holder || !reserve_valid || (whole_floor && !holder_comm));
  assign shared_short = !whole_floor && !fits_with_floor[floor_part];

  always_comb begin
    for (int j = 0; j < MAX_BUFFERS; j++) begin
      grant_word[11*j +: 11] = (3'(j) < decide_count) ? head_handle[j] : 11'd0;
      grant_label[j] = 3'(j) < floor_part;
    end
  end

  always_comb begin
    alloc_record = record;
    if (granted) begin
      alloc_record[39:16] = record[39:16] + 24'd1;
    end else begin
      alloc_record[63:40] = record[63:40] + 24'd1;
    end
  end

  // GRANT REGISTERS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        grant_valid[s] <= 1'b0;
        grant_status[s] <= GRANT_REFUSED;
      end else begin
        grant_valid[s] <= answer[s];
        if (!answer_win[s]) begin
          grant_status[s] <= GRANT_BUSY;
        end else if (granted) begin
          grant_status[s] <= GRANT_OK;
        end else if ((holder && reserve_fits) || reserve_take) begin
          grant_status[s] <= GRANT_HOLDER;
        end else begin
          grant_status[s] <= GRANT_REFUSED;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      grant_tag[s] <= answer_tag[s];
      grant_handle[s] <= (answer_win[s] && granted) ? grant_word : 44'd0;
      grant_floor[s] <= (answer_win[s] && granted) ? grant_label : 4'd0;
    end
  end

  // STARVATION RESERVATION
  // While the reservation is held, S and the floor-held count of the
  // holder's communicator can only fall, since no other request of that
  // communicator is granted. Take and keep are both judged on the shared
  // part with the whole floor free, not on the decision's floor part, so
  // that floor held by the communicator's own steps cannot keep a request
  // from the reservation. The holder gives it up on a grant or when a
  // parity drop, a lowered watermark or a lowered floor leaves that part
  // over W_eff, which it could then never meet.
  assign full_floor_part = (floor_value >= 12'(decide_count)) ? decide_count : floor_value[2:0];
  assign reserve_fits = alone_fits[3'(decide_count - full_floor_part)];
  assign reserve_take = decide_alloc && decide_urgent && !reserve_valid && shared_short && reserve_fits;
  assign reserve_release = decide_alloc && holder && (granted || !reserve_fits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
      reserve_slice <= '0;
      reserve_tag <= '0;
      reserve_comm <= '0;
    end else if (reserve_take) begin
      reserve_valid <= 1'b1;
      reserve_slice <= decide_slice;
      reserve_tag <= decide_tag;
      reserve_comm <= decide_comm;
    end else if (reserve_release) begin
      reserve_valid <= 1'b0;
    end
  end

  // REGISTER DECODE
  assign new_value = decide_data[11:0];
  assign sel_floor = decide_addr[11:8] == 4'h1;
  assign sel_held = decide_addr[11:8] == 4'h3;
  assign sel_ledger = decide_addr[11:8] == 4'h4;
  assign sel_watermark = decide_addr == 12'h200;
  assign sel_status = decide_addr == 12'h201;
  assign sel_dropped = decide_addr == 12'h202;
  assign sel_inject = decide_addr == 12'h203;
  assign sel_shared = decide_addr == 12'h204;
  assign sel_counter = decide_addr[11:2] == 10'h082;

  // FLOOR WRITE
  // The bound test is turned around so that the floor read from the ledger
  // meets a threshold computed without it.
  assign old_max = (floor_value > held) ? floor_value : held;
  assign new_max = (new_value > held) ? new_value : held;
  assign floor_threshold = signed'({2'b00, new_max}) + signed'({2'b00, committed}) - headroom;
  assign floor_over = signed'({2'b00, old_max}) < floor_threshold;
  assign floor_keep = held > new_value;
  assign floor_busy = floor_keep && !excess_hit && excess_full;
  assign floor_accept = decide_access && decide_write && sel_floor && !floor_over && !floor_busy;
  assign floor_sum_raised = {2'b00, floor_sum} + {2'b00, new_max};

  cpe_pool_excess u_excess (
    .clk           (clk),
    .rst_n         (rst_n),
    .query_comm    (decide_comm),
    .query_hit     (excess_hit),
    .table_full    (excess_full),
    .update_valid  (floor_accept),
    .update_keep   (floor_keep),
    .update_excess (held - new_value),
    .free_valid    (taken_valid),
    .free_comm     (taken_comm),
    .free_floor    (taken_floor),
    .free_release  (free_release)
  );

  // WATERMARK WRITE
  assign watermark_over = signed'({2'b00, (new_value > shared_held) ? new_value : shared_held}) > headroom;
  assign watermark_accept = decide_access && decide_write && sel_watermark && !watermark_over;

  // ACCOUNTS
  assign shared_base = shared_held - (taken_valid ? {9'd0, taken_shared} : 12'd0);

  always_comb begin
    for (int f = 0; f <= MAX_BUFFERS; f++) begin
      shared_plus[f] = shared_base + {9'd0, 3'(decide_count - 3'(f))};
    end
  end

  // A new watermark is used from the cycle after its reply has been taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_held <= '0;
      floor_sum <= '0;
      dropped <= '0;
      watermark <= '0;
      watermark_pending <= 1'b0;
      watermark_new <= '0;
    end else begin
      shared_held <= granted ? shared_plus[floor_part] : shared_base;
      if (floor_accept) begin
        floor_sum <= 12'(floor_sum_raised - {2'b00, old_max});
      end else begin
        floor_sum <= floor_sum - {9'd0, free_release};
      end
      dropped <= dropped + {9'd0, drop_count};
      if (watermark_accept) begin
        watermark_pending <= 1'b1;
        watermark_new <= new_value;
      end else if (reply_taken && watermark_pending) begin
        watermark_pending <= 1'b0;
        watermark <= watermark_new;
      end
    end
  end

  // A free is never applied beside a floor write, and the sum takes one change a cycle.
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(floor_accept && taken_valid));
`endif

  // STATUS
  assign status_clear = decide_access && decide_write && sel_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_drop <= 1'b0;
      bound_shrunk <= 1'b0;
    end else begin
      if (drop_count != 3'd0) begin
        parity_drop <= 1'b1;
      end else if (status_clear && decide_data[0]) begin
        parity_drop <= 1'b0;
      end
      if (live_bound < watermark) begin
        bound_shrunk <= 1'b1;
      end else if (status_clear && decide_data[1]) begin
        bound_shrunk <= 1'b0;
      end
    end
  end

  // COUNTERS
  // Each ratio pair counts in one cycle: requests and grants at the decision,
  // queued frees and taken frees at the take.
  assign count_event = {taking, queued, granted, |answer};

  // The carry into the upper half comes from a flag registered one count
  // ahead, which keeps the increment to 16 bits.
  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;           // low half is all ones

    assign count_clear[i] = decide_access && decide_write && sel_counter && (decide_addr[1:0] == 2'(i));

    cpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || count_event[i] || count_clear[i]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || count_clear[i]) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else begin
        low <= low + 16'd1;
        high <= high + {15'd0, low_full};
        low_full <= low == 16'hFFFE;
      end
    end

    assign counter[i] = {high, low};
  end

  // REPLY
  assign inject_write = decide_access && decide_write && sel_inject;

  always_comb begin
    reply_status = REPLY_BAD_ADDRESS;
    reply_value = '0;
    if (sel_floor) begin
      if (!decide_write) begin
        reply_status = REPLY_DONE;
        reply_value = {52'd0, floor_value};
      end else if (floor_over) begin
        reply_status = REPLY_BOUND;
      end else if (floor_busy) begin
        reply_status = REPLY_BUSY;
      end else begin
        reply_status = REPLY_DONE;
      end
    end else if (sel_watermark) begin
      if (!decide_write) begin
        reply_status = REPLY_DONE;
        reply_value = {52'd0, watermark};
      end else if (watermark_over) begin
        reply_status = REPLY_BOUND;
      end else begin
        reply_status = REPLY_DONE;
      end
    end else if (sel_status) begin
      reply_status = REPLY_DONE;
      if (!decide_write) begin
        reply_value = {62'd0, bound_shrunk, parity_drop};
      end
    end else if (sel_inject) begin
      if (decide_write) begin
        reply_status = REPLY_DONE;
      end
    end else if (sel_counter) begin
      reply_status = REPLY_DONE;
      if (!decide_write) begin
        reply_value = {32'd0, counter[decide_addr[1:0]]};
      end
    end else if (!decide_write) begin
      if (sel_held) begin
        reply_status = REPLY_DONE;
        reply_value = {52'd0, held};
      end else if (sel_ledger) begin
        reply_status = REPLY_DONE;
        reply_value = record;
      end else if (sel_dropped) begin
        reply_status = REPLY_DONE;
        reply_value = {52'd0, dropped};
      end else if (sel_shared) begin
        reply_status = REPLY_DONE;
        reply_value = {52'd0, shared_held};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else if (decide_access) begin
      reply_valid <= 1'b1;
    end else if (reply_ready) begin
      reply_valid <= 1'b0;
    end
  end

  cpe_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (decide_access),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_data <= {KIND_REPLY, 2'b00, 1'b1, decide_write, reply_status, decide_addr, decide_data, 24'd0, reply_value};
  end

  // FREES
  // A floor write changes the excess table. No free is taken in its ledger
  // read cycle, and none is applied beside it in its decision cycle.
  cpe_pool_free_queue u_free_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .free_valid   (free_valid),
    .free_comm    (free_comm),
    .free_count   (free_count),
    .free_handle  (free_handle),
    .free_floor   (free_floor),
    .free_credit  (free_credit),
    .take_enable  (init_done && !read_floor_write),
    .taking       (taking),
    .queued       (queued),
    .taken_valid  (taken_valid),
    .taken_comm   (taken_comm),
    .taken_count  (taken_count),
    .taken_handle (taken_handle),
    .taken_floor  (taken_floor),
    .taken_shared (taken_shared)
  );

  // FREE LIST
  cpe_pool_freelist u_freelist (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .bist_sel      (bist_sel),
    .init_write    (init_write),
    .init_row      (init_row),
    .refill_enable (refill_on && !bist_sel),
    .occupancy     (occupancy),
    .head_handle   (head_handle),
    .pop_valid     (granted),
    .pop_count     (decide_count),
    .push_valid    (taken_valid),
    .push_count    (taken_count),
    .push_handle   (taken_handle),
    .inject_write  (inject_write),
    .inject_value  (decide_data[0]),
    .drop_count    (drop_count),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .bist_wr_en    (bist_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_data  (bist_wr_data),
    .bist_rd_data  (bist_rd_data[3:0])
  );

  // BIST
  cpe_mbist_engine #(
    .RF_MACROS  (6),
    .RAM_MACROS (0)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (bist_run),
    .done        (bist_done),
    .fail        (bist_fail),
    .rf_rd_en    (bist_rd_en),
    .rf_rd_addr  (bist_rd_addr),
    .rf_wr_en    (bist_wr_en),
    .rf_wr_addr  (bist_wr_addr),
    .rf_wr_data  (bist_wr_data),
    .rf_rd_data  (bist_rd_data),
    .ram_en      (),
    .ram_wr      (),
    .ram_addr    (),
    .ram_wr_data (),
    .ram_rd_data ('0)
  );

endmodule
