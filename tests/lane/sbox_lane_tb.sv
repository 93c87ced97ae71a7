// S-box lane testbench

module sbox_lane_tb #(
  // 1 runs the lane that forms result_next from its copy of the last stage registers
  parameter bit FORWARD_COPY = 1'b0
);

  localparam int LATENCY = 10;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        test_mode;
  logic        issue_valid;
  logic [30:0] issue_operand;
  logic [30:0] issue_constant;
  logic [1:0]  issue_context;
  logic [3:0]  issue_element;
  logic        result_valid;
  logic [30:0] result_value;
  logic [30:0] result_next;
  logic [1:0]  result_context;
  logic [3:0]  result_element;

  sbox_lane #(.FORWARD_COPY(FORWARD_COPY)) dut (.*);

  always #5 clk = ~clk;

  // Expected results in issue order
  int          expected_cycle [$];
  logic [30:0] expected_value [$];
  logic [5:0]  expected_tag [$];
  int cycle = 0;
  int passed = 0;
  int failed = 0;

  // Value that result_next showed in the cycle before
  logic [30:0] next_seen = '0;

  // Check the outputs in the middle of each cycle
  task automatic check_outputs();
    int          head_cycle;
    logic [30:0] head_value;
    logic [5:0]  head_tag;
    if (result_valid !== 1'b0 && result_valid !== 1'b1) begin
      $display("FAIL cycle %0d: result_valid is %b", cycle, result_valid);
      failed++;
    end else if (result_valid) begin
      if (expected_cycle.size() == 0) begin
        $display("FAIL cycle %0d: result with nothing issued", cycle);
        failed++;
      end else begin
        head_cycle = expected_cycle.pop_front();
        head_value = expected_value.pop_front();
        head_tag = expected_tag.pop_front();
        if (cycle - head_cycle != LATENCY || result_value !== head_value ||
            {result_context, result_element} !== head_tag) begin
          $display("FAIL cycle %0d: issued in %0d, got %08x ctx %0d el %0d, expected %08x ctx %0d el %0d after %0d",
                   cycle, head_cycle, result_value, result_context, result_element,
                   head_value, head_tag[5:4], head_tag[3:0], LATENCY);
          failed++;
        end else if (result_value !== next_seen) begin
          $display("FAIL cycle %0d: result %08x, but result_next showed %08x a cycle before",
                   cycle, result_value, next_seen);
          failed++;
        end else begin
          passed++;
        end
      end
    end
    next_seen = result_next;
    while (expected_cycle.size() > 0 && cycle - expected_cycle[0] > LATENCY) begin
      head_cycle = expected_cycle.pop_front();
      head_value = expected_value.pop_front();
      head_tag = expected_tag.pop_front();
      $display("FAIL cycle %0d: no result for the issue of cycle %0d", cycle, head_cycle);
      failed++;
    end
  endtask

  // Drive one case file, one line per cycle
  task automatic run_file(string path);
    int file;
    int fields;
    int lines;
    string text;
    logic [31:0] rst_value;
    logic [31:0] test_value;
    logic [31:0] valid_value;
    logic [31:0] operand_value;
    logic [31:0] constant_value;
    logic [31:0] context_value;
    logic [31:0] element_value;
    logic [31:0] result_expected;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
      return;
    end
    lines = 0;
    while (!$feof(file)) begin
      if ($fgets(text, file) == 0) begin
        break;
      end
      if (text.len() == 0 || text[0] == "#") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h", rst_value, test_value, valid_value,
                       operand_value, constant_value, context_value, element_value, result_expected);
      if (fields != 8) begin
        $display("FAIL %s: bad line: %s", path, text);
        failed++;
        continue;
      end

      rst_n = rst_value[0];
      test_mode = test_value[0];
      issue_valid = valid_value[0];
      issue_operand = operand_value[30:0];
      issue_constant = constant_value[30:0];
      issue_context = context_value[1:0];
      issue_element = element_value[3:0];

      @(negedge clk);
      check_outputs();
      if (!rst_n) begin
        expected_cycle.delete();
        expected_value.delete();
        expected_tag.delete();
      end else if (issue_valid) begin
        expected_cycle.push_back(cycle);
        expected_value.push_back(result_expected[30:0]);
        expected_tag.push_back({context_value[1:0], element_value[3:0]});
      end

      @(posedge clk);
      #1;
      cycle++;
      lines++;
      if (lines % 1000 == 0) begin
        $display("lane: %s: %0d cycles, %0d passed, %0d failed", path, lines, passed, failed);
      end
    end
    $fclose(file);
    $display("lane: %s: done after %0d cycles", path, lines);
  endtask

  initial begin
    string path;
    rst_n = 1'b0;
    test_mode = 1'b0;
    issue_valid = 1'b0;
    issue_operand = '0;
    issue_constant = '0;
    issue_context = '0;
    issue_element = '0;
    #1;

    for (int i = 0; $value$plusargs($sformatf("case%0d=%%s", i), path); i++) begin
      $display("lane: running %s", path);
      run_file(path);
    end

    // Drain the pipeline
    issue_valid = 1'b0;
    repeat (LATENCY + 2) begin
      @(negedge clk);
      check_outputs();
      @(posedge clk);
      #1;
      cycle++;
    end
    if (expected_cycle.size() != 0) begin
      $display("FAIL %0d results never came out", expected_cycle.size());
      failed += expected_cycle.size();
    end

    if (passed == 0) begin
      $display("FAIL no result was checked");
      failed++;
    end
    $display("lane: latency %0d cycles, issue to result_valid", LATENCY);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
