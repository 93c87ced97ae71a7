// Permutation engine testbench

`timescale 1ns / 1ps

module perm_tb #(
  parameter int LANES = 2,
  parameter int PER_CONTEXT = 10
);

  localparam int CASES = 64;
  localparam int WORDS = 24;
  localparam int RANDOM_RUNS = 20;
  localparam int TIMEOUT = 40000;
  localparam real GOAL = 112.0;

  logic core_clk;
  logic core_reset_n;
  logic test_mode;

  initial begin
    core_clk = 1'b0;
    forever begin
      #0.5 core_clk = ~core_clk;
    end
  end

  // Permutation engine
  logic                   perm_start_valid;
  logic [1:0]             perm_start_context;
  logic [255:0]           perm_start_left;
  logic [255:0]           perm_start_right;
  logic [3:0]             perm_idle;
  logic                   perm_done_valid;
  logic [1:0]             perm_done_context;
  logic [255:0]           perm_done_digest;

  logic [LANES-1:0]       lane_issue_valid;
  logic [LANES-1:0][30:0] lane_issue_operand;
  logic [LANES-1:0][30:0] lane_issue_constant;
  logic [LANES-1:0][1:0]  lane_issue_context;
  logic [LANES-1:0][3:0]  lane_issue_element;
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0][30:0] lane_result_value;
  logic [LANES-1:0][30:0] lane_result_next;
  logic [LANES-1:0][1:0]  lane_result_context;
  logic [LANES-1:0][3:0]  lane_result_element;

  logic [LANES-1:0][4:0]  constant_round;
  logic [LANES-1:0][3:0]  constant_element;
  logic [LANES-1:0][30:0] constant_value;

  logic [LANES-1:0][3:0][15:0] operand_select_state;
  logic [LANES-1:0]       operand_select_forward;

  logic                   matrix_first_valid;
  logic [1:0]             matrix_first_context;
  logic [15:0][3:0]       matrix_first_select;
  logic                   matrix_first_internal;
  logic [15:0]            matrix_first_bypass;
  logic                   matrix_first_on_time;
  logic                   matrix_first_final;

  round_sequencer #(
    .LANES(LANES)
  ) u_round_sequencer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .perm_start_valid  (perm_start_valid),
    .perm_start_context(perm_start_context),
    .perm_idle         (perm_idle),
    .perm_done_valid   (perm_done_valid),
    .perm_done_context (perm_done_context),
    .issue_valid       (lane_issue_valid),
    .issue_constant    (lane_issue_constant),
    .issue_context     (lane_issue_context),
    .issue_element     (lane_issue_element),
    .constant_round    (constant_round),
    .constant_element  (constant_element),
    .constant_value    (constant_value),
    .select_state      (operand_select_state),
    .select_forward    (operand_select_forward),
    .first_valid       (matrix_first_valid),
    .first_context     (matrix_first_context),
    .first_select      (matrix_first_select),
    .first_internal    (matrix_first_internal),
    .first_bypass      (matrix_first_bypass),
    .first_on_time     (matrix_first_on_time),
    .first_final       (matrix_first_final)
  );

  round_constants #(
    .LANES(LANES)
  ) u_round_constants (
    .round_index(constant_round),
    .element    (constant_element),
    .constant   (constant_value)
  );

  linear_layer #(
    .LANES(LANES)
  ) u_linear_layer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .perm_start_valid  (perm_start_valid),
    .perm_start_context(perm_start_context),
    .perm_start_left   (perm_start_left),
    .perm_start_right  (perm_start_right),
    .result_valid      (lane_result_valid),
    .result_value      (lane_result_value),
    .result_context    (lane_result_context),
    .result_element    (lane_result_element),
    .result_next       (lane_result_next),
    .select_state      (operand_select_state),
    .select_forward    (operand_select_forward),
    .issue_operand     (lane_issue_operand),
    .first_valid       (matrix_first_valid),
    .first_context     (matrix_first_context),
    .first_select      (matrix_first_select),
    .first_internal    (matrix_first_internal),
    .first_bypass      (matrix_first_bypass),
    .first_on_time     (matrix_first_on_time),
    .first_final       (matrix_first_final),
    .perm_done_digest  (perm_done_digest)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    sbox_lane #(
      .FORWARD_COPY(lane == 0)
    ) u_lane (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .test_mode     (test_mode),
      .issue_valid   (lane_issue_valid[lane]),
      .issue_operand (lane_issue_operand[lane]),
      .issue_constant(lane_issue_constant[lane]),
      .issue_context (lane_issue_context[lane]),
      .issue_element (lane_issue_element[lane]),
      .result_valid  (lane_result_valid[lane]),
      .result_value  (lane_result_value[lane]),
      .result_next   (lane_result_next[lane]),
      .result_context(lane_result_context[lane]),
      .result_element(lane_result_element[lane])
    );
  end

  // Load the cases
  logic [31:0] case_words [CASES * WORDS];
  string       case_file;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/perm_compressions.hex";
    end
    $readmemh(case_file, case_words);
  end

  // Test counters
  int passed;
  int failed;
  int protocol_errors;
  int cycle;
  int checked;

  // Work queues, one case list per context
  int queue [4][$];
  int release_cycle [4];
  int current_case [4];
  int start_cycle [4];
  int last_done [4];
  int done_count [4];
  int done_cycles [$];
  logic [3:0] model_idle;
  int start_pointer;

  // Count the matrix cases that the runs reach
  int late_internal;
  int late_external;
  int forwarded;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      late_internal <= 0;
      late_external <= 0;
      forwarded <= 0;
    end else begin
      if (matrix_first_valid && matrix_first_internal && !matrix_first_on_time) begin
        late_internal <= late_internal + 1;
      end
      if (matrix_first_valid && !matrix_first_internal && matrix_first_bypass == '0) begin
        late_external <= late_external + 1;
      end
      if (operand_select_forward != '0) begin
        forwarded <= forwarded + 1;
      end
    end
  end

  // Drive a start in the cycle after a decision
  always @(posedge core_clk) begin
    logic [3:0] idle_next;
    int         chosen;

    if (!core_reset_n) begin
      perm_start_valid <= 1'b0;
      model_idle <= 4'hF;
      start_pointer <= 0;
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;

      // Check the idle flags against the expected ones
      for (int c = 0; c < 4; c++) begin
        if (perm_idle[c] !== model_idle[c]) begin
          protocol_errors <= protocol_errors + 1;
          $display("[perm LANES=%0d] cycle %0d: perm_idle[%0d] is %b, expected %b", LANES, cycle, c, perm_idle[c], model_idle[c]);
        end
      end

      // Check a completion
      if (perm_done_valid) begin
        if (model_idle[perm_done_context]) begin
          protocol_errors <= protocol_errors + 1;
          $display("[perm LANES=%0d] cycle %0d: done for idle context %0d", LANES, cycle, perm_done_context);
        end else begin
          check_digest(perm_done_context);
        end
      end

      // Update the expected idle flags for the next cycle
      idle_next = model_idle;
      if (perm_start_valid) begin
        idle_next[perm_start_context] = 1'b0;
      end
      if (perm_done_valid) begin
        idle_next[perm_done_context] = 1'b1;
      end
      model_idle <= idle_next;

      // Choose the next start, rotating over the contexts
      chosen = -1;
      for (int offset = 0; offset < 4; offset++) begin
        int c;
        c = (start_pointer + offset) % 4;
        if (chosen < 0 && idle_next[c] && queue[c].size() != 0 && cycle + 1 >= release_cycle[c]) begin
          chosen = c;
        end
      end

      perm_start_valid <= 1'b0;
      if (chosen >= 0) begin
        int index;
        index = queue[chosen].pop_front();
        current_case[chosen] <= index;
        start_cycle[chosen] <= cycle + 1;
        start_pointer <= (chosen + 1) % 4;
        perm_start_valid <= 1'b1;
        perm_start_context <= 2'(chosen);
        for (int element = 0; element < 8; element++) begin
          perm_start_left[32*element +: 32] <= case_words[index*WORDS + element];
          perm_start_right[32*element +: 32] <= case_words[index*WORDS + 8 + element];
        end
      end
    end
  end

  // Compare a digest with the model
  task automatic check_digest(input logic [1:0] c);
    int          index;
    logic [31:0] expected;
    logic        match;

    index = current_case[c];
    match = 1'b1;
    for (int element = 0; element < 8; element++) begin
      expected = case_words[index*WORDS + 16 + element];
      if (perm_done_digest[32*element +: 32] !== expected) begin
        match = 1'b0;
        $display("[perm LANES=%0d] case %0d context %0d element %0d: got %08x, expected %08x", LANES, index, c, element, perm_done_digest[32*element +: 32], expected);
      end
    end
    if (match) begin
      passed <= passed + 1;
    end else begin
      failed <= failed + 1;
    end
    checked <= checked + 1;
    last_done[c] <= cycle;
    done_count[c] <= done_count[c] + 1;
    done_cycles.push_back(cycle);
  endtask

  // Wait until every queue is empty and every context idle
  task automatic drain(input int limit, output logic timed_out);
    int waited;

    waited = 0;
    timed_out = 1'b0;
    while (!(queue[0].size() == 0 && queue[1].size() == 0 && queue[2].size() == 0 && queue[3].size() == 0 && model_idle == 4'hF && !perm_start_valid)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        timed_out = 1'b1;
        break;
      end
    end
    repeat (2) @(posedge core_clk);
  endtask

  // Test sequence
  initial begin
    int  next_case;
    int  first_start;
    int  last_end;
    int  window_end;
    int  window_count;
    real equal_work;
    real window;
    logic timed_out;

    passed = 0;
    failed = 0;
    protocol_errors = 0;
    checked = 0;
    test_mode = 1'b0;
    perm_start_context = '0;
    perm_start_left = '0;
    perm_start_right = '0;
    for (int c = 0; c < 4; c++) begin
      release_cycle[c] = 0;
      done_count[c] = 0;
      last_done[c] = 0;
    end

    core_reset_n = 1'b0;
    repeat (4) @(posedge core_clk);
    core_reset_n = 1'b1;
    @(posedge core_clk);

    // Random contexts and gaps, edge states first
    $display("[perm LANES=%0d] random starts: %0d compressions", LANES, RANDOM_RUNS);
    next_case = 0;
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      int c;
      c = $urandom_range(3);
      queue[c].push_back(next_case);
      release_cycle[c] = cycle + $urandom_range(300);
      next_case++;
    end
    drain(TIMEOUT, timed_out);
    if (timed_out) begin
      $display("[perm LANES=%0d] random starts did not finish", LANES);
      failed = failed + 1;
    end
    $display("[perm LANES=%0d] random starts: %0d compressions checked", LANES, checked);

    // All four contexts from a synchronized start, each restarted on done
    $display("[perm LANES=%0d] synchronized: %0d compressions per context", LANES, PER_CONTEXT);
    for (int c = 0; c < 4; c++) begin
      done_count[c] = 0;
      release_cycle[c] = cycle + 2;
    end
    for (int run = 0; run < PER_CONTEXT; run++) begin
      for (int c = 0; c < 4; c++) begin
        queue[c].push_back(next_case);
        next_case++;
      end
    end
    first_start = cycle + 2;
    done_cycles.delete();
    drain(TIMEOUT, timed_out);
    if (timed_out) begin
      $display("[perm LANES=%0d] synchronized run did not finish", LANES);
      failed = failed + 1;
    end

    // Figures: all work done, and the window up to the first context to finish
    last_end = 0;
    window_end = TIMEOUT * 4;
    for (int c = 0; c < 4; c++) begin
      if (last_done[c] > last_end) begin
        last_end = last_done[c];
      end
      if (last_done[c] < window_end) begin
        window_end = last_done[c];
      end
    end
    window_count = 0;
    foreach (done_cycles[index]) begin
      if (done_cycles[index] <= window_end) begin
        window_count++;
      end
    end
    equal_work = real'(last_end - first_start + 1) / real'(4 * PER_CONTEXT);
    window = real'(window_end - first_start + 1) / real'(window_count);
    $display("[perm LANES=%0d] cycles per compression: %.2f with equal work, %.2f up to the first context done", LANES, equal_work, window);
    $display("[perm LANES=%0d] PERF lanes=%0d equal_work=%.2f window=%.2f", LANES, LANES, equal_work, window);

    if (LANES == 2) begin
      if (equal_work <= GOAL) begin
        passed = passed + 1;
        $display("[perm LANES=%0d] throughput goal met: %.2f <= %.0f", LANES, equal_work, GOAL);
      end else begin
        failed = failed + 1;
        $display("[perm LANES=%0d] throughput goal missed: %.2f > %.0f", LANES, equal_work, GOAL);
      end
    end

    // Every start must have finished, with the idle flags as expected
    if (checked != RANDOM_RUNS + 4 * PER_CONTEXT) begin
      failed = failed + 1;
      $display("[perm LANES=%0d] %0d compressions checked, expected %0d", LANES, checked, RANDOM_RUNS + 4 * PER_CONTEXT);
    end
    if (protocol_errors != 0) begin
      failed = failed + 1;
      $display("[perm LANES=%0d] %0d idle or done errors", LANES, protocol_errors);
    end else begin
      passed = passed + 1;
    end

    $display("[perm LANES=%0d] matrix cases: %0d late internal, %0d external without bypass, %0d forwarded issues", LANES, late_internal, late_external, forwarded);
    $display("[perm LANES=%0d] %0d passed, %0d failed", LANES, passed, failed);
    $finish;
  end

endmodule
