// fakeram_256x128 behavioural model
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // A write stores wd_in and leaves rd_out as it was. A read loads rd_out,
  // which then holds until the next enabled read. An unknown control or
  // address with ce_in set corrupts the output, to expose it in simulation.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
