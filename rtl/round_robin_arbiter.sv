// Round-robin arbiter

module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // Prefer requesters above the last grant
  assign masked = request & above_last;
  assign candidates = (|masked) ? masked : request;

  // Grant the lowest candidate
  assign grant = candidates & (~candidates + 1'b1);

  // Move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (|grant) begin
      above_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
