// Stand-in for the RAM macro in the formal proofs: the ports of its LEF and
// the read timing of its simulation model, with the array's contents left
// free. A read (ce_in without we_in) loads a free word, which the miter
// ties between its two copies where both read one address in one cycle.
// The miter asserts that both copies write the same words.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  (* anyseq *) wire [63:0] word;

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= word;
  end

endmodule
