// Free queue of the slice, sending the buffers of completed steps to the pool.
module slice_free
  import cpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_sel,
  input  logic        push_valid,
  input  logic [7:0]  push_comm,
  input  logic [2:0]  push_count,
  input  logic [43:0] push_handle,
  input  logic [3:0]  push_floor,
  output logic [2:0]  room,
  input  logic        credit,
  output logic        free_valid,
  output logic [7:0]  free_comm,
  output logic [2:0]  free_count,
  output logic [43:0] free_handle,
  output logic [3:0]  free_floor
);

  localparam int DEPTH = 4;

  logic [58:0] entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [3:0]  credits;
  logic        send;
  logic        out_clk;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gated_clk;
    logic [58:0] value;

    cpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid && write_pointer == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {push_comm, push_count, push_handle, push_floor};
    end

    assign entries[i] = value;
  end

  // POINTERS AND CREDITS
  assign send = count != 3'd0 && credits != 4'd0 && !bist_sel;
  assign room = 3'(DEPTH) - count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credits <= 4'(FREE_CREDITS);
      free_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push_valid} - {2'd0, send};
      credits <= credits + {3'd0, credit} - {3'd0, send};
      free_valid <= send;
    end
  end

  // OUTPUT REGISTER
  cpe_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (send || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      {free_comm, free_count, free_handle, free_floor} <= '0;
    end else begin
      {free_comm, free_count, free_handle, free_floor} <= entries[read_pointer];
    end
  end

  // CHECKS
  // The pipeline holds completions back while this queue could overflow.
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

  a_no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    push_valid |-> count != 3'(DEPTH) || send);
`endif

endmodule
