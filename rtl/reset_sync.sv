// Core reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // Assertion passes through both flops as well as release, so every user
  // of reset_out_n sees a purely synchronous reset.
  always_ff @(posedge clk) begin
    stage_first <= reset_in_n;
    stage_second <= stage_first;
  end

  // bypass in test mode
  assign reset_out_n = test_mode ? reset_in_n : stage_second;

endmodule
