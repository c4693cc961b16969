// Per-slice queues of frees, taken one a cycle in round-robin order.
module cpe_pool_free_queue
  import cpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // SLICE LINKS
  input  logic [SLICES-1:0]       free_valid,
  input  logic [SLICES-1:0][7:0]  free_comm,
  input  logic [SLICES-1:0][2:0]  free_count,
  input  logic [SLICES-1:0][43:0] free_handle,
  input  logic [SLICES-1:0][3:0]  free_floor,
  output logic [SLICES-1:0]       free_credit,

  // TAKEN FREE
  input  logic                    take_enable,
  output logic                    queued,
  output logic                    taking,
  output logic                    taken_valid,
  output logic [7:0]              taken_comm,
  output logic [2:0]              taken_count,
  output logic [43:0]             taken_handle,
  output logic [2:0]              taken_floor,      // handles labelled floor
  output logic [2:0]              taken_shared      // handles labelled shared
);

  typedef struct packed {
    logic [7:0]  comm;
    logic [2:0]  count;
    logic [43:0] handle;
    logic [3:0]  floor;
  } free_entry_t;

  localparam int DEPTH = FREE_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [SLICES-1:0]              entry_valid;
  free_entry_t [SLICES-1:0]       entry;
  logic [SLICES-1:0][INDEX_BITS:0] write_pointer;
  logic [SLICES-1:0][INDEX_BITS:0] read_pointer;
  logic [SLICES-1:0]              waiting;
  logic [SLICES-1:0]              take;
  logic [1:0]                     first;            // round-robin start
  logic [1:0]                     index;
  logic [1:0]                     winner;
  logic                           found;
  free_entry_t [SLICES-1:0]       oldest;
  free_entry_t                    chosen;
  logic [2:0]                     chosen_floor;

  // ENTRY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      entry[s].comm <= free_comm[s];
      entry[s].count <= free_count[s];
      entry[s].handle <= free_handle[s];
      entry[s].floor <= free_floor[s];
    end
  end

  // QUEUES
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    free_entry_t [DEPTH-1:0] slot;

    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      logic        slot_clk;
      free_entry_t stored;

      cpe_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (entry_valid[s] & (write_pointer[s][INDEX_BITS-1:0] == INDEX_BITS'(i))),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= entry[s];
      end

      assign slot[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
      end else begin
        if (entry_valid[s]) begin
          write_pointer[s] <= write_pointer[s] + 1'b1;
        end
        if (take[s]) begin
          read_pointer[s] <= read_pointer[s] + 1'b1;
        end
      end
    end

    assign waiting[s] = write_pointer[s] != read_pointer[s];
    assign oldest[s] = slot[read_pointer[s][INDEX_BITS-1:0]];
  end

  assign queued = |waiting;
  assign taking = |take;

  // TAKE
  always_comb begin
    take = '0;
    found = 1'b0;
    winner = first;
    index = first;
    for (int k = 0; k < SLICES; k++) begin
      index = first + 2'(k);
      if (take_enable && !found && waiting[index]) begin
        take[index] = 1'b1;
        winner = index;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (found) begin
      first <= winner + 2'd1;
    end
  end

  always_comb begin
    chosen = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (take[s]) begin
        chosen = oldest[s];
      end
    end
  end

  always_comb begin
    chosen_floor = '0;
    for (int j = 0; j < MAX_BUFFERS; j++) begin
      chosen_floor = chosen_floor + 3'(chosen.floor[j] && (3'(j) < chosen.count));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      free_credit <= '0;
    end else begin
      taken_valid <= taking;
      free_credit <= take;
    end
  end

  always_ff @(posedge clk) begin
    taken_comm <= chosen.comm;
    taken_count <= chosen.count;
    taken_handle <= chosen.handle;
    taken_floor <= chosen_floor;
    taken_shared <= chosen.count - chosen_floor;
  end

endmodule
