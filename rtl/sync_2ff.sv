// Two-flop synchronizer
module sync_2ff (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_second;

  // sample the asynchronous level twice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
