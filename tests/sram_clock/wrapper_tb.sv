// SRAM wrapper clock testbench

`timescale 1ns/1ps

module wrapper_tb;

  localparam int CYCLES = 3000;

  logic         clk = 1'b0;
  logic         armed = 1'b0;
  logic         test_enable = 1'b0;
  logic         chip_enable = 1'b0;
  logic         write_enable = 1'b0;
  logic [7:0]   address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] wide_data;
  logic [127:0] narrow_data;

  always #0.5 clk = ~clk;

  sram_64x256 u_wide (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address[5:0]),
    .write_data   (write_data),
    .read_data    (wide_data)
  );

  sram_256x128 u_narrow (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:0]),
    .read_data    (narrow_data)
  );

  sram_monitor #(.NAME("64x256"), .ADDRESS_BITS(6), .WIDTH(256)) u_wide_monitor (
    .clk          (clk),
    .armed        (armed),
    .ungated      (1'b0),
    .test_enable  (test_enable),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address[5:0]),
    .write_data   (write_data),
    .read_data    (wide_data),
    .macro_clk    (u_wide.u_macro.clk),
    .macro_enable (u_wide.u_macro.ce_in)
  );

  sram_monitor #(.NAME("256x128"), .ADDRESS_BITS(8), .WIDTH(128)) u_narrow_monitor (
    .clk          (clk),
    .armed        (armed),
    .ungated      (1'b0),
    .test_enable  (test_enable),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:0]),
    .read_data    (narrow_data),
    .macro_clk    (u_narrow.u_macro.clk),
    .macro_enable (u_narrow.u_macro.ce_in)
  );

  integer seed = 1;
  integer passed = 0;
  integer failed = 0;

  function automatic logic [255:0] noise();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom(seed);
    end
    return word;
  endfunction

  // Drive the pins as a flop would, just after the rising edge
  task automatic drive(input logic enable, input logic write, input logic [7:0] row, input logic [255:0] data);
    chip_enable <= enable;
    write_enable <= write;
    address <= row;
    write_data <= data;
  endtask

  // Fill every row once, so that later reads compare known data
  task automatic fill();
    for (int row = 0; row < 256; row++) begin
      @(posedge clk);
      drive(1'b1, 1'b1, 8'(row), noise());
    end
    @(posedge clk);
    drive(1'b0, 1'b0, '0, '0);
  endtask

  task automatic start_case(input string name);
    $display("case %s", name);
    u_wide_monitor.clear();
    u_narrow_monitor.clear();
  endtask

  task automatic finish_case(input string name);
    integer errors;
    @(posedge clk);
    drive(1'b0, 1'b0, '0, '0);
    repeat (2) @(posedge clk);
    errors = u_wide_monitor.errors + u_narrow_monitor.errors;
    $display("  %0d clock edges, macro edges %0d and %0d, %0d writes and %0d reads",
             u_wide_monitor.clock_edges, u_wide_monitor.macro_edges, u_narrow_monitor.macro_edges,
             u_narrow_monitor.writes, u_narrow_monitor.reads);
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors", name, errors);
      failed++;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));

    // Settle the latch and fill both macros
    repeat (2) @(posedge clk);
    armed = 1'b1;
    fill();

    // Random reads, writes and idle cycles, enables from flops
    start_case("functional");
    for (int i = 0; i < CYCLES; i++) begin
      @(posedge clk);
      drive(($urandom(seed) % 3) == 0, $urandom(seed) % 2, 8'($urandom(seed)), noise());
    end
    finish_case("functional");

    // Enable pulses in the high phase must not reach the macro
    start_case("enable_glitch_high");
    for (int i = 0; i < CYCLES; i++) begin
      @(posedge clk);
      drive(($urandom(seed) % 4) == 0, $urandom(seed) % 2, 8'($urandom(seed)), noise());
      #0.1;
      if (!chip_enable) begin
        chip_enable = 1'b1;
        #0.2;
        chip_enable = 1'b0;
      end
    end
    finish_case("enable_glitch_high");

    // Enable pulses in the low phase count only by their value at the edge
    start_case("enable_glitch_low");
    for (int i = 0; i < CYCLES; i++) begin
      logic enable;
      @(posedge clk);
      enable = ($urandom(seed) % 3) == 0;
      drive(!enable, $urandom(seed) % 2, 8'($urandom(seed)), noise());
      #0.6;
      chip_enable = enable;
      #0.1;
      chip_enable = !enable;
      #0.1;
      chip_enable = enable;
    end
    finish_case("enable_glitch_low");

    // Shift: every pin changes each cycle with test_enable high, and the macro must see every
    // edge with the ce_in it saw before the gate
    start_case("shift");
    @(negedge clk);
    test_enable = 1'b1;
    for (int i = 0; i < CYCLES; i++) begin
      @(posedge clk);
      drive($urandom(seed) % 2, $urandom(seed) % 2, 8'($urandom(seed)), noise());
    end
    @(posedge clk);
    drive(1'b0, 1'b0, '0, '0);
    @(negedge clk);
    test_enable = 1'b0;
    finish_case("shift");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
