// Send bound of the ingress lanes, bound into cpe_ingress for the formal proof.
module cpe_ingress_check
  import cpe_pkg::*;
#(
  parameter int CREDIT_BITS = $clog2(EVQ_DEPTH + 1)
) (
  input logic                               clk,
  input logic                               rst_n,
  input logic [SLICES-1:0][3:0]             count,
  input logic [SLICES-1:0][CREDIT_BITS-1:0] credits,
  input logic [SLICES-1:0][CREDIT_BITS-1:0] available
);

  // RESET
  // The registers start unknown, so rst_n is held low until the first
  // rising edge of clk and the checks wait for that edge.
  logic reset_done;

  formal_reset u_reset (.clk, .rst_n, .reset_done);

  // LANE BOUND
  // A lane never holds more than four events while it has more than four
  // credits, so the clamp of its send count to four is never taken.
  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    always_comb begin
      if (reset_done) begin
        events_or_credits: assert (count[s] <= 4'd4 || credits[s] <= CREDIT_BITS'(4));
        send_clamp: assert (available[s] <= CREDIT_BITS'(4));
      end
    end
  end

endmodule

bind cpe_ingress cpe_ingress_check u_ingress_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .count     ({g_lane[3].count, g_lane[2].count, g_lane[1].count, g_lane[0].count}),
  .credits   ({g_lane[3].credits, g_lane[2].credits, g_lane[1].credits, g_lane[0].credits}),
  .available ({g_lane[3].available, g_lane[2].available, g_lane[1].available, g_lane[0].available})
);
