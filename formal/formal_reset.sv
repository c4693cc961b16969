// Start of every proof: the registers power up unknown, so rst_n is held
// low up to the first rising edge of clk, and reset_done rises after it.
module formal_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_done
);

  initial reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

endmodule
