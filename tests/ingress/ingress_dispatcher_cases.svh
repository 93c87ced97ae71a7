// Ingress dispatcher test cases

  // bad element values and one good value at the boundary
  function automatic logic [31:0] bad_element(input int index);
    case (index % 4)
      0: return MODULUS;
      1: return 32'h8000_0000;
      2: return 32'hFFFF_FFFF;
      default: return 32'h7F00_0002;
    endcase
  endfunction

  int  marker_cycle [0:3];
  int  marker_order [0:3];
  int  marker_writes;
  logic watch_markers = 1'b0;

  // record marker writes by queue
  always @(posedge clk) begin
    if (watch_markers && dut.ram_write && dut.ram_write_data[64] && (dut.write_marker || dut.beat_flush)) begin
      if (marker_writes < 4) begin
        marker_cycle[marker_writes] = cycle;
        marker_order[marker_writes] = dut.ram_address[7:6];
      end
      marker_writes++;
    end
  end

  int tready_low_run;
  int tready_low_longest;
  int flush_taken_cycle;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("ingress_dispatcher testbench, seed %0d", seed);
    repeat (4) @(posedge clk);

    // basic updates in every context
    $display("test basic_updates");
    restart(3);
    core_enable = 1'b1;
    for (int i = 0; i < 40; i++) begin
      add_update(context_key(i % 4, 62'(i * 1000 + 17)), make_value(i));
    end
    run_until_drained(2000);
    check_counts(0, 0, 0);
    check_drained();
    if (updates_seen != 40) begin
      fail($sformatf("%0d updates delivered", updates_seen));
    end
    finish_test("basic_updates");

    // frame errors, back to back
    $display("test frame_errors");
    restart(3);
    add_beat(make_value(1), 1'b0, 1'b1);
    add_beat(make_value(2), 1'b0, 1'b1);
    add_beat(64'd5, 1'b0, 1'b0);
    add_beat(64'd6, 1'b0, 1'b0);
    add_beat(make_value(3), 1'b0, 1'b1);
    add_beat('0, 1'b1, 1'b0);
    add_beat('0, 1'b1, 1'b1);
    add_beat(64'd7, 1'b0, 1'b0);
    add_beat('0, 1'b1, 1'b1);
    add_beat('0, 1'b1, 1'b0);
    add_beat(make_value(4), 1'b0, 1'b1);
    add_beat(64'd8, 1'b0, 1'b0);
    add_beat(make_value(5), 1'b0, 1'b0);
    add_beat(make_value(6), 1'b0, 1'b1);
    add_update(64'd9, make_value(7));
    run_until_drained(500);
    check_counts(7, 0, 0);
    check_drained();
    if (updates_seen != 1) begin
      fail($sformatf("%0d updates delivered after frame errors", updates_seen));
    end
    finish_test("frame_errors");

    // canonical errors, back to back, with boundary values
    $display("test canonical_errors");
    restart(3);
    for (int i = 0; i < 24; i++) begin
      logic [255:0] value;
      value = make_value(i);
      value[32 * (i % 8) +: 32] = bad_element(i);
      add_update(context_key(i % 4, 62'(i + 100)), value);
    end
    begin
      logic [255:0] value;
      value = make_value(50);
      value[32 * 5 +: 32] = MODULUS - 32'd1;
      add_update(context_key(2, 62'd500), value);
    end
    run_until_drained(1000);
    check_counts(0, 24, 0);
    check_drained();
    if (updates_seen != 1) begin
      fail($sformatf("%0d updates delivered, expected the one at p - 1", updates_seen));
    end
    finish_test("canonical_errors");

    // order errors, back to back, and the previous key rules
    $display("test order_errors");
    restart(3);
    add_update(context_key(1, 62'd0), make_value(1));
    add_update(context_key(1, 62'd0), make_value(2));
    add_update(context_key(1, 62'd5), make_value(3));
    add_update(context_key(1, 62'd5), make_value(4));
    add_update(context_key(1, 62'd3), make_value(5));
    add_update(context_key(1, 62'd6), make_value(6));
    add_update(context_key(0, 62'd2), make_value(7));
    add_update(context_key(0, 62'd1), make_value(8));
    begin
      logic [255:0] value;
      value = make_value(9);
      value[0 +: 32] = MODULUS;
      add_update(context_key(1, 62'd10), value);
      add_update(context_key(1, 62'd1), value);
    end
    add_update(context_key(1, 62'd8), make_value(10));
    add_beat(context_key(1, 62'd9), 1'b0, 1'b0);
    add_beat(context_key(1, 62'd9), 1'b0, 1'b0);
    add_beat(make_value(11), 1'b0, 1'b1);
    add_update(context_key(1, 62'd9), make_value(12));
    add_flush();
    add_update(context_key(1, 62'd1), make_value(13));
    add_update(context_key(0, 62'd1), make_value(14));
    add_update(context_key(3, 62'h3FFF_FFFF_FFFF_FFFF), make_value(15));
    add_update(context_key(3, 62'h3FFF_FFFF_FFFF_FFFF), make_value(16));
    run_until_drained(1000);
    check_counts(1, 2, 5);
    check_drained();
    if (updates_seen != 9 || flushes_seen != 4) begin
      fail($sformatf("%0d updates and %0d flushes delivered", updates_seen, flushes_seen));
    end
    finish_test("order_errors");

    // tready with full queues and reads
    $display("test tready_rules");
    restart(3);
    request_percent = 0;
    for (int i = 0; i < 40; i++) begin
      add_update(context_key(2, 62'(i + 1)), make_value(i));
    end
    repeat (200) @(posedge clk);
    if (accepted_beats != 64) begin
      fail($sformatf("%0d beats taken with one queue filling, expected 64", accepted_beats));
    end
    if (s_axis_tready) begin
      fail("tready high with a full queue");
    end
    request_percent = 100;
    run_until_drained(2000);
    request_percent = 50;
    check_counts(0, 0, 0);
    check_drained();
    if (updates_seen != 40) begin
      fail($sformatf("%0d updates delivered", updates_seen));
    end
    finish_test("tready_rules");

    // flush markers over four cycles
    $display("test flush_markers");
    restart(3);
    request_percent = 0;
    marker_writes = 0;
    watch_markers = 1'b1;
    add_update(context_key(0, 62'd1), make_value(1));
    add_flush();
    add_update(context_key(2, 62'd7), make_value(2));
    add_flush();
    add_flush();
    add_update(context_key(3, 62'd7), make_value(3));
    tready_low_run = 0;
    tready_low_longest = 0;
    flush_taken_cycle = -1;
    fork
      begin
        while (accepted_beats < 8) begin
          @(posedge clk);
          if (s_axis_tvalid && s_axis_tready && s_axis_tuser && flush_taken_cycle < 0) begin
            flush_taken_cycle = cycle;
          end
        end
      end
      begin
        while (accepted_beats < 8) begin
          @(posedge clk);
          if (reset_n && !s_axis_tready && s_axis_tvalid) begin
            tready_low_run++;
          end else begin
            if (tready_low_run > tready_low_longest) begin
              tready_low_longest = tready_low_run;
            end
            tready_low_run = 0;
          end
        end
      end
    join
    repeat (10) @(posedge clk);
    watch_markers = 1'b0;
    if (marker_writes != 12) begin
      fail($sformatf("%0d marker writes, expected 12", marker_writes));
    end
    for (int i = 0; i < 4; i++) begin
      if (marker_order[i] != i || marker_cycle[i] != flush_taken_cycle + 1 + i) begin
        fail($sformatf("marker %0d to queue %0d at cycle %0d, flush taken at %0d",
                       i, marker_order[i], marker_cycle[i], flush_taken_cycle));
      end
    end
    if (tready_low_longest != 4) begin
      fail($sformatf("tready low for %0d cycles after a flush, expected 4", tready_low_longest));
    end
    request_percent = 50;
    run_until_drained(1000);
    check_counts(0, 0, 0);
    check_drained();
    if (flushes_seen != 12 || updates_seen != 3) begin
      fail($sformatf("%0d flushes and %0d updates delivered", flushes_seen, updates_seen));
    end
    finish_test("flush_markers");

    // markers wait for reads
    $display("test markers_yield_to_reads");
    restart(3);
    request_percent = 100;
    for (int i = 0; i < 12; i++) begin
      add_update(context_key(i % 4, 62'(i + 1)), make_value(i));
      if (i % 3 == 2) begin
        add_flush();
      end
    end
    run_until_drained(2000);
    request_percent = 50;
    check_counts(0, 0, 0);
    check_drained();
    if (flushes_seen != 16 || updates_seen != 12) begin
      fail($sformatf("%0d flushes and %0d updates delivered", flushes_seen, updates_seen));
    end
    finish_test("markers_yield_to_reads");

    // enable applies between updates only
    $display("test enable_between_updates");
    restart(3);
    core_enable = 1'b0;
    add_update(context_key(0, 62'd1), make_value(1));
    add_update(context_key(0, 62'd2), make_value(2));
    repeat (20) @(posedge clk);
    if (accepted_beats != 0) begin
      fail("beat taken while disabled");
    end
    if (!dispatcher_idle) begin
      fail("not idle while disabled and empty");
    end
    core_enable = 1'b1;
    @(posedge clk);
    #3;
    while (!(s_axis_tvalid && s_axis_tready)) begin
      @(posedge clk);
      #3;
    end
    core_enable = 1'b0;
    repeat (20) @(posedge clk);
    if (accepted_beats != 2) begin
      fail($sformatf("%0d beats taken after a disable between key and value, expected 2", accepted_beats));
    end
    core_enable = 1'b1;
    run_until_drained(500);
    check_counts(0, 0, 0);
    check_drained();
    if (updates_seen != 2) begin
      fail($sformatf("%0d updates delivered", updates_seen));
    end
    finish_test("enable_between_updates");

    // update interface timing and refused requests
    $display("test update_interface");
    restart(3);
    request_percent = 0;
    add_update(context_key(1, 62'd1), make_value(1));
    add_flush();
    repeat (30) @(posedge clk);
    #2;
    if (update_available !== 4'b1111) begin
      fail($sformatf("update_available %b, expected 1111", update_available));
    end
    manual_requests = 1'b1;
    update_request = 1'b1;
    update_request_context = 2'd1;
    @(posedge clk);
    #2;
    if (update_available !== 4'b0000) begin
      fail("update_available high in the cycle after a request");
    end
    update_request_context = 2'd0;
    @(posedge clk);
    #2;
    update_request = 1'b0;
    if (update_available !== 4'b1101) begin
      fail($sformatf("update_available %b with context 1 busy, expected 1101", update_available));
    end
    repeat (2) @(posedge clk);
    #2;
    if (update_available !== 4'b1101) begin
      fail($sformatf("update_available %b in the update cycle, expected 1101", update_available));
    end
    @(posedge clk);
    #2;
    if (update_available !== 4'b1111) begin
      fail($sformatf("update_available %b after the update, expected 1111", update_available));
    end
    manual_requests = 1'b0;
    repeat (12) @(posedge clk);
    if (updates_seen != 1 || flushes_seen != 0) begin
      fail($sformatf("%0d updates and %0d flushes after one request", updates_seen, flushes_seen));
    end
    request_percent = 50;
    run_until_drained(500);
    check_drained();
    finish_test("update_interface");

    // reset in mid traffic
    $display("test reset_mid_traffic");
    for (int round = 0; round < 20; round++) begin
      restart(1 + round % 3);
      valid_percent = 80;
      for (int i = 0; i < 30; i++) begin
        add_update(context_key(i % 4, 62'(i + 1)), make_value(i));
        if (i % 10 == 9) begin
          add_flush();
        end
      end
      repeat (5 + round * 3) @(posedge clk);
      restart(1 + round % 2);
      if (!dut.queues_empty || update_available !== 4'd0 || dut.marker_mask_q != 4'd0) begin
        fail("queues not empty after reset");
      end
      add_update(context_key(0, 62'd0), make_value(99));
      add_update(context_key(0, 62'd0), make_value(98));
      run_until_drained(500);
      check_counts(0, 0, 1);
      check_drained();
      if (updates_seen != 1) begin
        fail($sformatf("%0d updates after reset, expected key 0 alone", updates_seen));
      end
    end
    valid_percent = 100;
    finish_test("reset_mid_traffic");

    // random mixed stream
    $display("test random_stream");
    restart(3);
    valid_percent = 70;
    request_percent = 30;
    begin
      logic [61:0] next_key [0:3];
      int choice;
      for (int c = 0; c < 4; c++) begin
        next_key[c] = 62'($urandom(seed) % 100);
      end
      while (beat_count < MAX_BEATS - 8) begin
        choice = $urandom(seed) % 100;
        if (choice < 60) begin
          int c;
          c = $urandom(seed) % 4;
          next_key[c] = next_key[c] + 62'($urandom(seed) % 5 + 1);
          add_update(context_key(c, next_key[c]), make_value(beat_count));
        end else if (choice < 65) begin
          add_flush();
        end else if (choice < 75) begin
          int c;
          c = $urandom(seed) % 4;
          add_update(context_key(c, next_key[c] - 62'($urandom(seed) % 3)), make_value(beat_count));
        end else if (choice < 85) begin
          logic [255:0] value;
          value = make_value(beat_count);
          value[32 * ($urandom(seed) % 8) +: 32] = bad_element($urandom(seed));
          add_update(context_key($urandom(seed) % 4, next_key[0] + 62'd1000), value);
        end else begin
          add_beat({8{$urandom(seed)}}, 1'($urandom(seed)), 1'($urandom(seed)));
        end
      end
    end
    run_until_drained(40000);
    check_drained();
    if (model_frame + model_canonical + model_order == 0 || updates_seen == 0 || flushes_seen == 0) begin
      fail("random stream exercised too little");
    end
    check_counts(model_frame, model_canonical, model_order);
    $display("  %0d beats, %0d updates, %0d flushes, errors %0d frame %0d canonical %0d order",
             beat_count, updates_seen, flushes_seen, model_frame, model_canonical, model_order);
    valid_percent = 100;
    request_percent = 50;
    finish_test("random_stream");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
