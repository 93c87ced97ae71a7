// SRAM clock monitor

module sram_monitor #(
  parameter string NAME = "sram",
  parameter int    ADDRESS_BITS = 6,
  parameter int    WIDTH = 256
) (
  input logic                    clk,
  input logic                    armed,
  input logic                    ungated,
  input logic                    test_enable,
  input logic                    chip_enable,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [WIDTH-1:0]        write_data,
  input logic [WIDTH-1:0]        read_data,
  input logic                    macro_clk,
  input logic                    macro_enable
);

  logic [WIDTH-1:0] memory [0:(1 << ADDRESS_BITS) - 1];
  logic [WIDTH-1:0] expected_data;
  logic             access_due = 1'b0;
  logic             edge_seen = 1'b0;
  logic             edge_enable;
  logic             edge_test;
  logic             due_write;
  logic [ADDRESS_BITS-1:0] due_address;
  realtime          clock_rise = 0.0;
  realtime          edge_time = 0.0;

  int errors = 0;
  int reads = 0;
  int writes = 0;
  int clock_edges = 0;
  int macro_edges = 0;
  int unknown_edges = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 5) begin
      $display("ERROR %t %s: %s", $realtime, NAME, message);
    end
  endtask

  // Clear the counters of a case
  task automatic clear();
    errors = 0;
    reads = 0;
    writes = 0;
    clock_edges = 0;
    macro_edges = 0;
    unknown_edges = 0;
  endtask

  // Load a row in the reference, as the bench loads it in the macro
  task automatic preload(input int row, input logic [WIDTH-1:0] data);
    memory[row] = data;
  endtask

  // Reference macro on the ungated clock, as the model behaves
  always @(posedge clk) begin
    clock_rise = $realtime;
    clock_edges++;
    access_due = chip_enable === 1'b1 || test_enable === 1'b1;
    edge_test = test_enable === 1'b1;
    due_write = write_enable;
    due_address = address;
    if (chip_enable !== 1'b0 && chip_enable !== 1'b1) begin
      unknown_edges++;
      if (armed) begin
        fail("chip enable unknown at a clock edge");
      end
    end
    if (chip_enable !== 1'b0) begin
      if (chip_enable !== 1'b1 || ^write_enable === 1'bx || ^address === 1'bx) begin
        expected_data <= 'x;
      end else if (write_enable) begin
        memory[address] <= write_data;
        writes++;
      end else begin
        expected_data <= memory[address];
        reads++;
      end
    end
  end

  // Record each macro edge and the enable that it sees
  always @(posedge macro_clk) begin
    macro_edges++;
    edge_seen = 1'b1;
    edge_time = $realtime;
    edge_enable = macro_enable;
  end

  // Judge the cycle in the low phase, after every update of the edge
  always @(negedge clk) begin
    if (armed) begin
      if (edge_seen && edge_time != clock_rise) begin
        fail($sformatf("macro clock rose at %t, away from the clock edge at %t", edge_time, clock_rise));
      end
      if (access_due && !edge_seen && due_write) begin
        fail($sformatf("write of row %0d without a macro clock edge", due_address));
      end else if (access_due && !edge_seen) begin
        fail($sformatf("read of row %0d without a macro clock edge", due_address));
      end
      if (!ungated && edge_seen && !access_due) begin
        fail("macro clock edge without chip enable");
      end
      if (!ungated && edge_seen && !edge_test && edge_enable !== 1'b1) begin
        fail("macro clock edge with ce_in low");
      end
      if (read_data !== expected_data) begin
        fail($sformatf("read data differ from the ungated reference\n  macro %h\n  want  %h", read_data, expected_data));
      end
    end
    edge_seen = 1'b0;
  end

endmodule
