// Synchronizers with late resolution
`timescale 1ps/1ps

// late resolution modes from +sync_late
package sync_late;

  localparam int WINDOW = 50;
  localparam int MODE_ALWAYS = 0;
  localparam int MODE_ASSERT = 1;
  localparam int MODE_RANDOM = 2;

  function automatic int read_mode();
    string name;
    if (!$value$plusargs("sync_late=%s", name)) begin
      return MODE_ALWAYS;
    end
    if (name == "always") begin
      return MODE_ALWAYS;
    end
    if (name == "assert") begin
      return MODE_ASSERT;
    end
    if (name == "random") begin
      return MODE_RANDOM;
    end
    $display("FAIL unknown +sync_late=%s", name);
    $finish;
    return MODE_ALWAYS;
  endfunction

  // seed each instance apart
  function automatic int read_seed(input string instance_name);
    int seed;
    if (!$value$plusargs("sync_seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < instance_name.len(); i++) begin
      seed = seed * 31 + instance_name[i];
    end
    return seed;
  endfunction

endpackage

// Two-flop synchronizer
module sync_2ff (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  import sync_late::*;

  logic stage_first;
  logic stage_second;
  time  change_time = 0;
  int   mode;
  int   random_state;
  int   late_count = 0;
  logic late;

  initial begin
    mode = read_mode();
    random_state = read_seed($sformatf("%m"));
  end

  // note each input change
  always @(data_in) begin
    change_time = $time;
  end

  // sample twice
  // A first flop whose input changed less than WINDOW ps before the edge
  // keeps its old value, so the change is taken one edge later.
  always @(posedge clk) begin
    if (!reset_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      late = (data_in !== stage_first) && ($time - change_time < WINDOW);
      if (late && mode == MODE_ASSERT) begin
        late = (data_in === 1'b1);
      end
      if (late && mode == MODE_RANDOM) begin
        late = $urandom(random_state) % 2;
      end
      if (late) begin
        late_count++;
      end else begin
        stage_first <= data_in;
      end
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule

// Core reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  import sync_late::*;

  logic stage_first;
  logic stage_second;
  time  change_time = 0;
  int   mode;
  int   random_state;
  int   late_count = 0;
  logic late;

  initial begin
    mode = read_mode();
    random_state = read_seed($sformatf("%m"));
  end

  // note each input change
  always @(reset_in_n) begin
    change_time = $time;
  end

  // sample twice
  // A first flop whose input changed less than WINDOW ps before the edge
  // keeps its old value, so the change is taken one edge later.
  always @(posedge clk) begin
    late = (reset_in_n !== stage_first) && ($time - change_time < WINDOW);
    if (late && mode == MODE_ASSERT) begin
      late = (reset_in_n === 1'b0);
    end
    if (late && mode == MODE_RANDOM) begin
      late = $urandom(random_state) % 2;
    end
    if (late) begin
      late_count++;
    end else begin
      stage_first <= reset_in_n;
    end
    stage_second <= stage_first;
  end

  // bypass in test mode
  assign reset_out_n = test_mode ? reset_in_n : stage_second;

endmodule
