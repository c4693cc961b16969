// Pointer range of the event queue, bound into slice_evq for the formal proof.
module slice_evq_check
  import cpe_pkg::*;
#(
  parameter int POINTER_BITS = 5
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic [POINTER_BITS-1:0] write_pointer,
  input logic [POINTER_BITS-1:0] read_pointer
);

  logic reset_done;

  formal_reset u_reset (.clk, .rst_n, .reset_done);

  // POINTER RANGE
  // The read of entries takes read_pointer as its index, so a value past
  // the last entry would read outside the array.
  always_comb begin
    if (reset_done) begin
      read_in_range: assert (read_pointer < POINTER_BITS'(EVQ_DEPTH));
      write_in_range: assert (write_pointer < POINTER_BITS'(EVQ_DEPTH));
    end
  end

endmodule

bind slice_evq slice_evq_check #(.POINTER_BITS(POINTER_BITS)) u_evq_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_pointer (write_pointer),
  .read_pointer  (read_pointer)
);
