// Ingress dispatcher testbench
`timescale 1ps/1ps

module ingress_dispatcher_tb;

  localparam logic [31:0] MODULUS = 32'h7F00_0001;
  localparam int LATENCY = 4;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_ENTRIES = 4096;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         core_enable = 1'b0;
  logic         error_frame;
  logic         error_canonical;
  logic         error_order;
  logic [3:0]   update_available;
  logic         update_request = 1'b0;
  logic [1:0]   update_request_context = 2'd0;
  logic         update_valid;
  logic [1:0]   update_context;
  logic         update_flush;
  logic [63:0]  update_key;
  logic [255:0] update_value;
  logic         dispatcher_idle;

  ingress_dispatcher dut (.*);

  always #454.5 clk = ~clk;

  // results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int seed = 1;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endtask

  // stop a hung run as a failure
  initial begin
    #(64'd200_000_000);
    $display("FAIL watchdog: simulation hung");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  task automatic finish_test(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // ---------------------------------------------------------------------
  // Stimulus list
  // ---------------------------------------------------------------------

  logic [255:0] beat_data [0:MAX_BEATS-1];
  logic         beat_user [0:MAX_BEATS-1];
  logic         beat_last [0:MAX_BEATS-1];
  int           beat_count = 0;
  int           beat_sent = 0;
  int           valid_percent = 100;

  task automatic add_beat(input logic [255:0] data, input logic user, input logic last);
    beat_data[beat_count] = data;
    beat_user[beat_count] = user;
    beat_last[beat_count] = last;
    beat_count++;
  endtask

  function automatic logic [255:0] make_value(input int base);
    logic [255:0] value;
    for (int e = 0; e < 8; e++) begin
      value[32 * e +: 32] = 32'((base * 8 + e) * 7919) % MODULUS;
    end
    return value;
  endfunction

  task automatic add_update(input logic [63:0] key, input logic [255:0] value);
    add_beat({{6{$urandom(seed)}}, key}, 1'b0, 1'b0);
    add_beat(value, 1'b0, 1'b1);
  endtask

  task automatic add_flush();
    add_beat({8{$urandom(seed)}}, 1'b1, 1'b1);
  endtask

  function automatic logic [63:0] context_key(input int context_index, input logic [61:0] low);
    return {2'(context_index), low};
  endfunction

  // drive beats in order, with random gaps
  logic offer;
  logic tready_sampled = 1'b0;

  always @(posedge clk) begin
    #1;
    if (s_axis_tvalid && tready_sampled) begin
      beat_sent++;
    end
    offer = (beat_sent < beat_count) && (($urandom(seed) % 100) < valid_percent);
    if (s_axis_tvalid && !tready_sampled) begin
      offer = 1'b1;
    end
    if (beat_sent >= beat_count) begin
      offer = 1'b0;
    end
    s_axis_tvalid = offer;
    if (offer) begin
      s_axis_tdata = beat_data[beat_sent];
      s_axis_tuser = beat_user[beat_sent];
      s_axis_tlast = beat_last[beat_sent];
    end else begin
      s_axis_tdata = {8{32'hFFFF_FFFF}};
      s_axis_tuser = 1'b1;
      s_axis_tlast = 1'b0;
    end
  end

  always @(posedge clk) begin
    tready_sampled <= s_axis_tready;
  end

  // ---------------------------------------------------------------------
  // Reference model of accepted beats
  // ---------------------------------------------------------------------

  logic [63:0]  expect_key [0:3][0:MAX_ENTRIES-1];
  logic [255:0] expect_value [0:3][0:MAX_ENTRIES-1];
  logic         expect_flush [0:3][0:MAX_ENTRIES-1];
  int           expect_tail [0:3];
  int           expect_head [0:3];
  logic [63:0]  model_previous [0:3];
  logic         model_previous_valid [0:3];
  int           model_frame = 0;
  int           model_canonical = 0;
  int           model_order = 0;
  int           packet_length = 0;
  logic [255:0] packet_data [0:1];
  logic         packet_user [0:1];
  int           dut_frame = 0;
  int           dut_canonical = 0;
  int           dut_order = 0;
  int           accepted_beats = 0;

  task automatic model_reset();
    for (int c = 0; c < 4; c++) begin
      expect_tail[c] = 0;
      expect_head[c] = 0;
      model_previous_valid[c] = 1'b0;
      model_previous[c] = '0;
    end
    packet_length = 0;
  endtask

  // classify a whole packet
  task automatic model_packet();
    logic [63:0]  key;
    logic         canonical;
    int           c;
    if (packet_length == 1 && packet_user[0]) begin
      for (c = 0; c < 4; c++) begin
        expect_flush[c][expect_tail[c]] = 1'b1;
        expect_tail[c]++;
        model_previous_valid[c] = 1'b0;
      end
    end else if (packet_length == 2 && !packet_user[0] && !packet_user[1]) begin
      key = packet_data[0][63:0];
      c = key[63:62];
      canonical = 1'b1;
      for (int e = 0; e < 8; e++) begin
        if (packet_data[1][32 * e +: 32] >= MODULUS) begin
          canonical = 1'b0;
        end
      end
      if (!canonical) begin
        model_canonical++;
      end else if (model_previous_valid[c] && key <= model_previous[c]) begin
        model_order++;
      end else begin
        expect_key[c][expect_tail[c]] = key;
        expect_value[c][expect_tail[c]] = packet_data[1];
        expect_flush[c][expect_tail[c]] = 1'b0;
        expect_tail[c]++;
        model_previous[c] = key;
        model_previous_valid[c] = 1'b1;
      end
    end else begin
      model_frame++;
    end
  endtask

  // follow the accepted beats
  always @(posedge clk) begin
    if (reset_n && s_axis_tvalid && s_axis_tready) begin
      accepted_beats++;
      if (packet_length < 2) begin
        packet_data[packet_length] = s_axis_tdata;
        packet_user[packet_length] = s_axis_tuser;
      end
      packet_length++;
      if (s_axis_tlast) begin
        model_packet();
        packet_length = 0;
      end
    end
    if (reset_n) begin
      dut_frame += error_frame;
      dut_canonical += error_canonical;
      dut_order += error_order;
    end
  end

  // ---------------------------------------------------------------------
  // Consumer
  // ---------------------------------------------------------------------

  int  request_percent = 50;
  logic manual_requests = 1'b0;
  int  request_cycle [0:3];
  logic [3:0] outstanding = 4'd0;
  int  updates_seen = 0;
  int  flushes_seen = 0;
  logic rule_checks = 1'b1;

  always @(posedge clk) begin
    #2;
    if (!manual_requests) begin
      update_request = 1'b0;
    end
    if (!manual_requests && reset_n && update_available != 4'd0 && ($urandom(seed) % 100) < request_percent) begin
      update_request_context = 2'($urandom(seed));
      while (!update_available[update_request_context]) begin
        update_request_context = update_request_context + 2'd1;
      end
      update_request = 1'b1;
    end
  end

  // check each update against the model
  always @(posedge clk) begin
    if (reset_n && update_request && update_available[update_request_context]) begin
      request_cycle[update_request_context] = cycle;
      if (outstanding[update_request_context]) begin
        fail("request accepted for a context still outstanding");
      end
      outstanding[update_request_context] = 1'b1;
    end
    if (reset_n && update_valid) begin
      int c;
      c = update_context;
      if (!outstanding[c]) begin
        fail("update_valid without a request");
      end else if (cycle - request_cycle[c] != LATENCY) begin
        fail($sformatf("update latency %0d", cycle - request_cycle[c]));
      end
      outstanding[c] = 1'b0;
      if (expect_head[c] >= expect_tail[c]) begin
        fail($sformatf("unexpected entry in context %0d", c));
      end else begin
        if (update_flush !== expect_flush[c][expect_head[c]]) begin
          fail($sformatf("context %0d entry %0d flush %b", c, expect_head[c], update_flush));
        end else if (!update_flush) begin
          if (update_key !== expect_key[c][expect_head[c]]) begin
            fail($sformatf("context %0d key %h, expected %h", c, update_key, expect_key[c][expect_head[c]]));
          end
          if (update_value !== expect_value[c][expect_head[c]]) begin
            fail($sformatf("context %0d value mismatch", c));
          end
        end
        if (update_flush) begin
          flushes_seen++;
        end else begin
          updates_seen++;
        end
        expect_head[c]++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Rule monitors
  // ---------------------------------------------------------------------

  logic [1:0] request_delay = 2'b00;

  always @(posedge clk) begin
    request_delay <= {request_delay[0], reset_n & update_request & update_available[update_request_context]};
  end

  // no beat reaches the buffer in a read slot, tready only with room
  always @(posedge clk) begin
    if (reset_n && rule_checks) begin
      if (dut.beat_valid_q && (dut.read_first_q || dut.read_second_q)) begin
        fail("beat and read meet on the buffer port");
      end
      if (dut.write_marker && (dut.read_first_q || dut.read_second_q)) begin
        fail("marker write in a read slot");
      end
      for (int c = 0; c < 4; c++) begin
        if (dut.used[c] > 64) begin
          fail("queue overflow");
        end
      end
      if (s_axis_tready && (update_available !== 4'd0) === 1'bx) begin
        fail("unknown update_available");
      end
    end
    if (reset_n && (request_delay[0] || request_delay[1]) && s_axis_tready) begin
      fail("tready high within two cycles of a request");
    end
    if (reset_n && request_delay[0] && update_available != 4'd0) begin
      fail("update_available high in the cycle after a request");
    end
    if (!reset_n && s_axis_tready) begin
      fail("tready high in reset");
    end
  end

  // ---------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------

  task automatic clear_counts();
    model_frame = 0;
    model_canonical = 0;
    model_order = 0;
    dut_frame = 0;
    dut_canonical = 0;
    dut_order = 0;
    updates_seen = 0;
    flushes_seen = 0;
    accepted_beats = 0;
  endtask

  task automatic restart(input int cycles);
    @(posedge clk);
    #3;
    reset_n = 1'b0;
    beat_count = 0;
    beat_sent = 0;
    outstanding = 4'd0;
    repeat (cycles) @(posedge clk);
    #3;
    model_reset();
    clear_counts();
    reset_n = 1'b1;
  endtask

  task automatic run_until_drained(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (beat_sent >= beat_count && dut.queues_empty && !dut.beat_valid_q && dut.marker_mask_q == 4'd0
          && outstanding == 4'd0 && !s_axis_tvalid) begin
        break;
      end
    end
    repeat (6) @(posedge clk);
    if (waited >= limit) begin
      fail("stream did not drain");
    end
  endtask

  task automatic check_counts(input int frame, input int canonical, input int order);
    if (model_frame != frame || model_canonical != canonical || model_order != order) begin
      fail($sformatf("model counts %0d %0d %0d, expected %0d %0d %0d",
                     model_frame, model_canonical, model_order, frame, canonical, order));
    end
    if (dut_frame != frame || dut_canonical != canonical || dut_order != order) begin
      fail($sformatf("dispatcher counts %0d %0d %0d, expected %0d %0d %0d",
                     dut_frame, dut_canonical, dut_order, frame, canonical, order));
    end
  endtask

  task automatic check_drained();
    for (int c = 0; c < 4; c++) begin
      if (expect_head[c] != expect_tail[c]) begin
        fail($sformatf("context %0d kept %0d entries", c, expect_tail[c] - expect_head[c]));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  `include "ingress_dispatcher_cases.svh"

endmodule
