// ICG cell simulation model

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // open the latch while the clock is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
