// AHB configuration test cases

  logic [31:0] read_value;

  // model counts for the reset sweep
  int frame_count = 0;
  int accesses_at_release = 0;

  // ---------------------------------------------------------------------
  // Reset inside a handshake
  // ---------------------------------------------------------------------

  // kind 0 fabric reset, 1 core reset, 2 both
  // access 0 table write, 1 counter read, 2 table read
  task automatic reset_in_handshake(input int kind, input int access, input int delay, input int offset,
                                    input int row);
    logic [255:0] old_row;
    logic [255:0] new_row;
    logic         cut;
    logic         answered_error;
    logic [31:0]  answer;
    int           fabric_cycles;
    int           core_cycles;
    fabric_cycles = fabric_reset_cycles();
    core_cycles = core_reset_cycles();
    old_row = defaults_table[row];
    new_row = row_pattern(row, delay + 16 * kind + 64 * access);

    // stage words 0 to 6
    if (access == 0) begin
      for (int w = 0; w < 7; w++) begin
        ahb_write(12'h800 | 12'(row << 5) | 12'(w << 2), new_row[32 * w +: 32], 1'b0);
      end
    end

    cut = 1'b1;
    answered_error = 1'b0;
    answer = 32'd0;
    fork
      begin
        case (access)
          0: queue_transfer(12'h800 | 12'(row << 5) | 12'h01C, 1'b1, new_row[255:224]);
          1: queue_transfer(ADDRESS_FRAME, 1'b0, 32'd0);
          default: queue_transfer(12'h800 | 12'(row << 5) | 12'h008, 1'b0, 32'd0);
        endcase
        run_transfers();
        cut = ~transfer_done[0];
        answered_error = transfer_error[0];
        answer = transfer_read[0];
      end
      begin
        @(posedge hclk);
        repeat (delay) @(posedge core_clk);
        #(offset);
        if (kind != 1) begin
          hresetn = 1'b0;
        end
        if (kind != 0) begin
          core_rst_n = 1'b0;
        end
        fork
          begin
            if (kind != 1) begin
              repeat (fabric_cycles) @(posedge hclk);
              #3;
              hresetn = 1'b1;
            end
          end
          begin
            if (kind != 0) begin
              #(2 * core_half * core_cycles);
              core_rst_n = 1'b1;
              accesses_at_release = table_writes + table_reads;
            end
          end
        join
      end
    join

    // read another counter in the first cycle after a fabric reset
    if (kind == 0) begin
      queue_transfer(ADDRESS_ORDER, 1'b0, 32'd0);
      skip_align = 1'b1;
      run_transfers();
      skip_align = 1'b0;
      if (transfer_error[0] || transfer_read[0] !== 32'd0) begin
        fail($sformatf("ORDER_ERRORS read right after hresetn gave %0d, delay %0d", transfer_read[0], delay));
      end
    end

    // let both sides settle
    wait_core_ready();
    repeat (8) @(posedge core_clk);
    repeat (4) @(posedge hclk);
    check_sides_idle($sformatf("reset %0d access %0d delay %0d", kind, access, delay));

    // a cut access is never served after the core reset ends
    if (kind != 0 && table_writes + table_reads != accesses_at_release) begin
      fail($sformatf("table access served after the core reset, access %0d delay %0d", access, delay));
    end

    // the table holds the old or the new row, whole
    if (access == 0) begin
      if (defaults_table[row] !== old_row && defaults_table[row] !== new_row) begin
        fail($sformatf("row %0d torn by a reset at delay %0d", row, delay));
      end
      if (!cut && !answered_error && defaults_table[row] !== new_row) begin
        fail("table write answered OKAY but not performed");
      end
    end
    if (access == 1 && !cut && !answered_error && answer !== frame_count && answer !== 32'd0) begin
      fail($sformatf("counter read %0d, expected %0d or 0", answer, frame_count));
    end
    if (access == 2 && !cut && !answered_error && answer !== old_row[95:64]) begin
      fail("table read returned wrong data");
    end
    if (kind != 0) begin
      frame_count = 0;
    end

    // the next accesses work
    wait_stopped(1'b1);
    ahb_write(ADDRESS_CONTROL, 32'h0000_000E, 1'b0);
    ahb_check(ADDRESS_CONTROL, 32'h0000_000E);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000, 1'b0);
    ahb_check(ADDRESS_FRAME, frame_count);
    write_row(row ^ 1, row_pattern(row ^ 1, delay), 1'b0);
    check_row(row ^ 1, row_pattern(row ^ 1, delay));
    if (defaults_table[row ^ 1] !== row_pattern(row ^ 1, delay)) begin
      fail("table write after a reset not performed");
    end
  endtask

  task automatic reset_sweep(input int step, input string label);
    int offset;
    int limit;
    limit = (12 * hclk_half + 24 * core_half) / (2 * core_half) + 4;
    for (int kind = 0; kind < 3; kind++) begin
      for (int access = 0; access < 3; access++) begin
        for (int delay = 0; delay <= limit; delay += step) begin
          offset = $urandom(seed) % (2 * core_half);
          if (kind == 1 || access == 1) begin
            pulse_errors(3'b001, 3, 0);
            frame_count += 3;
            wait_hclk_levels();
          end
          reset_in_handshake(kind, access, delay, offset, 2 * ($urandom(seed) % 32));
        end
      end
    end
    finish_test(label);
  endtask

  // ---------------------------------------------------------------------
  // Minimum core reset against single handshake accesses
  // ---------------------------------------------------------------------

  int pattern_version = 128;
  int sweep_accesses = 0;
  int sweep_okay = 0;
  int sweep_wrong = 0;

  // FRAME_ERRORS model, cleared by the core reset only
  int   frame_model = 0;
  logic window_open = 1'b0;
  int   window_low = 0;
  int   window_high = 0;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_model = 0;
    end else if (error_frame && frame_model < 16'hFFFF) begin
      frame_model++;
    end
    if (window_open) begin
      if (frame_model < window_low) begin
        window_low = frame_model;
      end
      window_high = frame_model;
    end
  end

  // pick new contents that differ from the row
  function automatic logic [255:0] fresh_row(input int row);
    logic [255:0] data;
    do begin
      pattern_version = (pattern_version + 1) % 256;
      data = row_pattern(row, pattern_version);
    end while (data === defaults_table[row]);
    return data;
  endfunction

  task automatic stage_row(input int row, input logic [255:0] data);
    for (int w = 0; w < 7; w++) begin
      ahb_write(12'h800 | 12'(row << 5) | 12'(w << 2), data[32 * w +: 32], 1'b0);
    end
  endtask

  // count one access of a sweep
  task automatic note_access(input int errors_before, input logic error_response);
    sweep_accesses++;
    if (!error_response) begin
      sweep_okay++;
    end
    if (errors != errors_before) begin
      sweep_wrong++;
    end
  endtask

  // print the tally and clear it
  // A sweep that never saw the outcome it was built to reach has not run.
  task automatic report_sweep(input string label, input logic need_okay, input logic need_error);
    $display("  %s: %0d accesses, %0d OKAY, %0d ERROR, %0d wrong", label, sweep_accesses, sweep_okay,
             sweep_accesses - sweep_okay, sweep_wrong);
    if (need_okay && sweep_okay == 0) begin
      fail($sformatf("%s: no access answered OKAY", label));
    end
    if (need_error && sweep_okay == sweep_accesses) begin
      fail($sformatf("%s: no access answered ERROR", label));
    end
    sweep_accesses = 0;
    sweep_okay = 0;
    sweep_wrong = 0;
  endtask

  // ENABLE then, in the next transfer, a table access that the core refuses.
  // The core reset falls offset ps after the access's address phase.
  task automatic refusal_meets_core_reset(input logic write, input int offset, input int phase, input int phases,
                                          input logic with_reset);
    logic [255:0] old_row;
    logic [255:0] new_row;
    logic [11:0]  address;
    int           row;
    int           word;
    int           writes_before;
    int           errors_before;
    errors_before = errors;
    row = 2 + $urandom(seed) % 62;
    word = write ? 7 : $urandom(seed) % 8;
    address = 12'h800 | 12'(row << 5) | 12'(word << 2);
    old_row = defaults_table[row];
    new_row = fresh_row(row);
    if (write) begin
      stage_row(row, new_row);
    end
    writes_before = table_writes;

    // run the pair with the reset beside it
    align_core_phase(phase, phases);
    #1;
    queue_transfer(ADDRESS_CONTROL, 1'b1, 32'h0000_0001);
    queue_transfer(address, write, new_row[32 * word +: 32]);
    fork
      begin
        skip_align = 1'b1;
        run_transfers();
        skip_align = 1'b0;
      end
      begin
        if (with_reset) begin
          #(4 * hclk_half - 1 + offset);
          core_rst_n = 1'b0;
          #(2 * core_half * core_reset_cycles());
          core_rst_n = 1'b1;
        end
      end
    join

    // check the response
    if (!transfer_done[1]) begin
      fail($sformatf("row %0d %s not answered, reset at %0d ps", row, write ? "write" : "read", offset));
    end else if (!transfer_error[1] && write) begin
      fail($sformatf("refused write of row %0d answered OKAY, reset at %0d ps", row, offset));
    end else if (!transfer_error[1] && transfer_read[1] !== old_row[32 * word +: 32]) begin
      fail($sformatf("refused read of row %0d word %0d answered OKAY with %h, row holds %h, reset at %0d ps",
                     row, word, transfer_read[1], old_row[32 * word +: 32], offset));
    end else if (!transfer_error[1]) begin
      fail($sformatf("refused read of row %0d answered OKAY, reset at %0d ps", row, offset));
    end
    if (!with_reset && transfer_cycles[1] < 4) begin
      fail($sformatf("access after ENABLE answered after %0d cycles, not refused by the core", transfer_cycles[1]));
    end

    // stop the core again and check the row
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000, 1'b0);
    wait_core_stopped();
    if (table_writes != writes_before || defaults_table[row] !== old_row) begin
      fail($sformatf("refused write changed row %0d, reset at %0d ps", row, offset));
    end
    if (write) begin
      check_row(row, old_row);
    end
    note_access(errors_before, transfer_error[1]);
  endtask

  // Sweep the reset's fall over ten hclk cycles from the address phase, which
  // spans the core's serve and the fabric response, at three core phases.
  task automatic refusal_sweep(input logic write, input string name);
    int span;
    int step;
    span = 20 * hclk_half;
    step = core_half;
    $display("test %s (reset %0d core cycles, fall 0 to %0d ps in %0d ps steps)", name, core_reset_cycles(),
             span, step);
    refusal_meets_core_reset(write, 0, 0, 1, 1'b0);
    $display("  without reset: ERROR after %0d hclk cycles", transfer_cycles[1]);
    report_sweep("reference", 1'b0, 1'b1);
    for (int phase = 0; phase < 3; phase++) begin
      for (int offset = 0; offset <= span; offset += step) begin
        refusal_meets_core_reset(write, offset, phase, 3, 1'b1);
      end
      report_sweep($sformatf("phase %0d of 3", phase), 1'b0, 1'b1);
    end
    finish_test(name);
  endtask

  // an ERROR left no trace, an OKAY did the whole access
  task automatic judge_across_reset(input int kind, input int row, input logic [255:0] old_row,
                                    input logic [255:0] new_row, input int delay, input int errors_before);
    logic [31:0] value;
    logic        answered_error;
    answered_error = transfer_error[0];
    value = transfer_read[0];
    if (!transfer_done[0]) begin
      fail($sformatf("access kind %0d at %0d ps not answered", kind, delay));
    end
    wait_core_stopped();

    // check the effect
    case (kind)
      0: begin
        if (defaults_table[row] !== (answered_error ? old_row : new_row)) begin
          fail($sformatf("row %0d write answered %s holds %s, address phase %0d ps into the reset", row,
                         answered_error ? "ERROR" : "OKAY",
                         (defaults_table[row] === new_row) ? "the new row" :
                         (defaults_table[row] === old_row) ? "the old row" : "a torn row", delay));
        end
        check_row(row, answered_error ? old_row : new_row);
      end
      1: begin
        if (!answered_error && (value < window_low || value > window_high)) begin
          fail($sformatf("FRAME_ERRORS read %0d, count was %0d to %0d, address phase %0d ps into the reset",
                         value, window_low, window_high, delay));
        end
        ahb_check(ADDRESS_FRAME, 32'd3);
      end
      default: begin
        ahb_read(ADDRESS_FRAME, value, 1'b0);
        if (value !== (answered_error ? 32'd1 : 32'd0)) begin
          fail($sformatf("ERROR_CLEAR answered %s left FRAME_ERRORS at %0d, address phase %0d ps into the reset",
                         answered_error ? "ERROR" : "OKAY", value, delay));
        end
        ahb_check(ADDRESS_ORDER, 32'd1);
        ahb_check(ADDRESS_STATUS, answered_error ? 32'h0000_000B : 32'h0000_0009);
      end
    endcase
    note_access(errors_before, answered_error);
  endtask

  // kind 0 word 7 write, 1 FRAME_ERRORS read, 2 ERROR_CLEAR of FRAME
  // The address phase falls delay ps after core_rst_n falls.
  task automatic access_across_core_reset(input int kind, input int delay);
    logic [255:0] old_row;
    logic [255:0] new_row;
    int           row;
    int           hclk_period;
    int           edges;
    int           errors_before;
    errors_before = errors;
    hclk_period = 2 * hclk_half;
    row = 2 + $urandom(seed) % 62;
    old_row = defaults_table[row];
    new_row = fresh_row(row);

    // stage the row, or count errors that the reset must clear
    if (kind == 0) begin
      stage_row(row, new_row);
    end else begin
      pulse_errors(3'b101, 5, 0);
    end

    // reset, errors after its release, and the access
    @(posedge hclk);
    edges = (delay + hclk_period - 1) / hclk_period;
    if (edges < 1) begin
      edges = 1;
    end
    fork
      begin
        #(edges * hclk_period - delay);
        core_rst_n = 1'b0;
        #(2 * core_half * core_reset_cycles());
        core_rst_n = 1'b1;
      end
      begin
        if (kind != 0) begin
          @(posedge core_rst_n);
          @(posedge core_reset_n);
          #2;
          error_frame = 1'b1;
          error_order = 1'b1;
          repeat ((kind == 1) ? 3 : 1) @(posedge core_clk);
          #2;
          error_frame = 1'b0;
          error_order = 1'b0;
        end
      end
      begin
        repeat (edges - 1) @(posedge hclk);
        #1;
        case (kind)
          0: queue_transfer(12'h800 | 12'(row << 5) | 12'h01C, 1'b1, new_row[255:224]);
          1: queue_transfer(ADDRESS_FRAME, 1'b0, 32'd0);
          default: queue_transfer(ADDRESS_CLEAR, 1'b1, 32'h0000_0002);
        endcase
        window_low = frame_model;
        window_high = frame_model;
        window_open = 1'b1;
        skip_align = 1'b1;
        run_transfers();
        skip_align = 1'b0;
        window_open = 1'b0;
      end
    join
    judge_across_reset(kind, row, old_row, new_row, delay, errors_before);
  endtask

  // Sweep the address phase from the fall of a minimum core reset to five
  // hclk cycles after CORE_RESET is due to clear, in steps of at most one
  // core cycle and at least eight per hclk cycle.
  task automatic core_reset_sweep(input int kind, input string name);
    int span;
    int step;
    span = 2 * core_half * (core_reset_cycles() + 3) + 10 * hclk_half;
    step = hclk_half / 4;
    if (step > 2 * core_half) begin
      step = 2 * core_half;
    end
    $display("test %s (hclk %0d ps, core %0d ps, reset %0d core cycles, address phase 0 to %0d ps in %0d ps steps)",
             name, 2 * hclk_half, 2 * core_half, core_reset_cycles(), span, step);
    for (int delay = 0; delay <= span; delay += step) begin
      access_across_core_reset(kind, delay);
    end
    report_sweep(name, 1'b1, 1'b1);
    finish_test(name);
  endtask

`ifdef SYNC_MODEL
  // ---------------------------------------------------------------------
  // Cut request against late first flops
  // ---------------------------------------------------------------------

  int since_release = -1;
  logic request_seen = 1'b0;
  int arrivals_in_reset = 0;
  int arrivals_after [0:4];

  // Count where each request reaches the core side, in reset or in the first
  // five cycles after its release. The core serves one that arrives after it
  // looked, so its wait must cover every late arrival.
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      since_release = 0;
      if (dut.request_sync && !request_seen) begin
        arrivals_in_reset++;
      end
    end else if (since_release >= 0) begin
      if (dut.request_sync && !request_seen) begin
        arrivals_after[since_release]++;
      end
      since_release = (since_release < 4) ? since_release + 1 : -1;
    end
    request_seen = dut.request_sync;
  end

  // kind 0 word 7 write, 2 ERROR_CLEAR of FRAME
  // core_rst_n falls lead ps before a core_clk edge and the address phase
  // comes delay ps after the fall. The clocks run free, so the task waits for
  // the hclk edge whose core phase fits, to within 5 ps.
  task automatic access_at_reset_phase(input int kind, input int lead, input int delay);
    logic [255:0] old_row;
    logic [255:0] new_row;
    int           row;
    int           errors_before;
    int           hclk_period;
    int           core_period;
    time          hclk_edge;
    time          address_edge;
    time          core_edge;
    time          fall;
    time          residue;
    errors_before = errors;
    hclk_period = 2 * hclk_half;
    core_period = 2 * core_half;
    row = 2 + $urandom(seed) % 62;
    old_row = defaults_table[row];
    new_row = fresh_row(row);

    // stage the row, or count errors that the reset must clear
    if (kind == 0) begin
      stage_row(row, new_row);
    end else begin
      pulse_errors(3'b101, 5, 0);
    end

    // find the address phase edge
    @(posedge hclk);
    #2;
    hclk_edge = $time - 2;
    address_edge = 0;
    for (int steps = 2 + delay / hclk_period; steps < 2000 && address_edge == 0; steps++) begin
      core_edge = hclk_edge + steps * hclk_period - delay + lead;
      residue = (core_edge - core_edge_time) % core_period;
      if (residue <= 5 || residue >= core_period - 5) begin
        address_edge = hclk_edge + steps * hclk_period;
        core_edge = core_edge_time + (core_edge - core_edge_time + core_period / 2) / core_period * core_period;
      end
    end
    if (address_edge == 0) begin
      fail($sformatf("no hclk edge %0d ps after a fall %0d ps before a core edge", delay, lead));
      return;
    end
    fall = core_edge - lead;

    // reset, errors after its release, and the access
    fork
      begin
        #(fall - $time);
        core_rst_n = 1'b0;
        #(core_period * core_reset_cycles());
        core_rst_n = 1'b1;
      end
      begin
        if (kind != 0) begin
          @(posedge core_rst_n);
          @(posedge core_reset_n);
          #2;
          error_frame = 1'b1;
          error_order = 1'b1;
          @(posedge core_clk);
          #2;
          error_frame = 1'b0;
          error_order = 1'b0;
        end
      end
      begin
        #(address_edge - hclk_period + 1 - $time);
        if (kind == 0) begin
          queue_transfer(12'h800 | 12'(row << 5) | 12'h01C, 1'b1, new_row[255:224]);
        end else begin
          queue_transfer(ADDRESS_CLEAR, 1'b1, 32'h0000_0002);
        end
        skip_align = 1'b1;
        run_transfers();
        skip_align = 1'b0;
      end
    join
    judge_across_reset(kind, row, old_row, new_row, int'(address_edge - fall), errors_before);
  endtask

  // Sweep the address phase in 20 ps steps over the hclk cycles in which the
  // fabric side can raise the request just before it sees CORE_RESET.
  task automatic late_window_sweep(input int kind, input int lead, input logic need_late_arrival,
                                   input string name);
    int first;
    int last;
    int reset_late;
    int flag_late;
    int request_late;
    int late_mode;
    late_mode = u_core_reset.mode;
    first = lead + 4 * core_half;
    last = lead + 6 * core_half + 2 * hclk_half + 100;
    $display("test %s (hclk %0d ps, core %0d ps, reset %0d core cycles falling %0d ps before an edge, address phase %0d to %0d ps in 20 ps steps)",
             name, 2 * hclk_half, 2 * core_half, core_reset_cycles(), lead, first, last);
    reset_late = u_core_reset.late_count;
    flag_late = dut.u_core_reset_sync.late_count;
    request_late = dut.u_request_sync.late_count;
    arrivals_in_reset = 0;
    for (int k = 0; k < 5; k++) begin
      arrivals_after[k] = 0;
    end

    for (int delay = first; delay <= last; delay += 20) begin
      access_at_reset_phase(kind, lead, delay);
    end

    // report where the cut requests arrived
    reset_late = u_core_reset.late_count - reset_late;
    flag_late = dut.u_core_reset_sync.late_count - flag_late;
    request_late = dut.u_request_sync.late_count - request_late;
    $display("  late first flops: reset %0d, CORE_RESET %0d, request %0d", reset_late, flag_late, request_late);
    $display("  requests reaching the core: %0d in reset, %0d %0d %0d %0d %0d at 0 to 4 cycles after release",
             arrivals_in_reset, arrivals_after[0], arrivals_after[1], arrivals_after[2], arrivals_after[3],
             arrivals_after[4]);
    report_sweep(name, 1'b0, 1'b1);
    if (reset_late == 0) begin
      fail($sformatf("%s: the reset synchronizer never resolved late", name));
    end
    if (need_late_arrival && late_mode == sync_late::MODE_ASSERT
        && arrivals_after[1] + arrivals_after[2] + arrivals_after[3] + arrivals_after[4] == 0) begin
      fail($sformatf("%s: no cut request reached the core after its first cycle out of reset", name));
    end
    finish_test(name);
  endtask

  // late first flops at the functional clocks and near Th = 3 Tc
  // A cut request can reach the core after its first cycle out of reset only
  // when the fall, CORE_RESET and the request all resolve late and the
  // release does not, which the assert mode gives. With 2 Th just under a
  // multiple of Tc (hclk 2700 ps) that happens at two address phases, while at
  // the functional clocks the request arrives by the first cycle at the latest.
  task automatic run_late_window_cases();
    hclk_half = 1250;
    core_half = 455;
    reset_both();
    wait_core_stopped();
    late_window_sweep(0, 20, 1'b0, "table_write_late_synchronizers");
    late_window_sweep(2, 20, 1'b0, "clear_late_synchronizers");
    hclk_half = 1350;
    reset_both();
    wait_core_stopped();
    late_window_sweep(0, 20, 1'b1, "table_write_late_synchronizers_hclk_2700");
    late_window_sweep(2, 20, 1'b1, "clear_late_synchronizers_hclk_2700");
  endtask
`endif

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("ahb_config testbench, seed %0d", seed);
    for (int r = 0; r < 64; r++) begin
      defaults_table[r] = {8{32'h0BAD_0000 | r}};
    end
    reset_both();
    wait_stopped(1'b1);
`ifdef SYNC_MODEL
    if ($test$plusargs("late_only")) begin
      run_late_window_cases();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
`endif

    // every register and its reset value
    $display("test register_map");
    ahb_check(ADDRESS_CONTROL, 32'd0);
    ahb_check(ADDRESS_STATUS, 32'h0000_0001);
    ahb_check(ADDRESS_CLEAR, 32'd0);
    ahb_check(ADDRESS_FRAME, 32'd0);
    ahb_check(ADDRESS_CANONICAL, 32'd0);
    ahb_check(ADDRESS_ORDER, 32'd0);
    ahb_write(ADDRESS_CONTROL, 32'hFFFF_FFFE, 1'b0);
    ahb_check(ADDRESS_CONTROL, 32'h0000_000E);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000, 1'b0);
    ahb_write(ADDRESS_CLEAR, 32'h0000_000E, 1'b0);
    ahb_check(ADDRESS_CLEAR, 32'd0);
    finish_test("register_map");

    // wait states of each kind of access
    $display("test wait_states");
    ahb_read(ADDRESS_CONTROL, read_value, 1'b0);
    if (transfer_cycles[0] != 1) begin
      fail($sformatf("CTRL read took %0d cycles", transfer_cycles[0]));
    end
    ahb_write(12'h804, 32'h1234_5678, 1'b0);
    if (transfer_cycles[0] != 1) begin
      fail($sformatf("staging write took %0d cycles", transfer_cycles[0]));
    end
    ahb_read(ADDRESS_ORDER, read_value, 1'b0);
    if (transfer_cycles[0] < 3) begin
      fail($sformatf("counter read took %0d cycles, expected a handshake", transfer_cycles[0]));
    end
    ahb_read(12'h3F0, read_value, 1'b1);
    if (transfer_cycles[0] != 2) begin
      fail($sformatf("ERROR response took %0d cycles", transfer_cycles[0]));
    end
    finish_test("wait_states");

    // ERROR responses
    $display("test error_responses");
    ahb_read(12'h00C, read_value, 1'b1);
    ahb_read(12'h01C, read_value, 1'b1);
    ahb_read(12'h020, read_value, 1'b1);
    ahb_read(12'h7FC, read_value, 1'b1);
    ahb_write(12'h100, 32'd1, 1'b1);
    ahb_write(ADDRESS_STATUS, 32'd1, 1'b1);
    ahb_write(ADDRESS_FRAME, 32'd1, 1'b1);
    ahb_write(ADDRESS_CANONICAL, 32'd1, 1'b1);
    ahb_write(ADDRESS_ORDER, 32'd1, 1'b1);
    ahb_read(12'h002, read_value, 1'b1);
    ahb_write(12'h001, 32'd1, 1'b1);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        queue_transfer(ADDRESS_CONTROL, 1'b1, 32'd1);
        transfer_size[0] = 3'(size);
        run_transfers();
        if (transfer_error[0] !== 1'b1) begin
          fail($sformatf("hsize %0d accepted", size));
        end
      end
    end
    ahb_check(ADDRESS_CONTROL, 32'd0);
    ahb_read(12'h802, read_value, 1'b1);
    finish_test("error_responses");

    // back to back accesses, including after an ERROR
    $display("test pipelined_access");
    pulse_errors(3'b100, 3, 0);
    wait_hclk_levels();
    queue_transfer(ADDRESS_CONTROL, 1'b1, 32'h0000_0006);
    queue_transfer(ADDRESS_CONTROL, 1'b0, 32'd0);
    queue_transfer(12'h00C, 1'b0, 32'd0);
    queue_transfer(ADDRESS_CONTROL, 1'b1, 32'h0000_0008);
    queue_transfer(ADDRESS_CONTROL, 1'b0, 32'd0);
    queue_transfer(ADDRESS_ORDER, 1'b0, 32'd0);
    queue_transfer(ADDRESS_CONTROL, 1'b0, 32'd0);
    run_transfers();
    if (transfer_read[1] !== 32'h6 || transfer_error[1]) begin
      fail($sformatf("read right after a CTRL write gave %h", transfer_read[1]));
    end
    if (!transfer_error[2]) begin
      fail("unmapped read between accesses answered OKAY");
    end
    if (transfer_read[4] !== 32'h8 || transfer_read[6] !== 32'h8 || transfer_error[5]) begin
      fail("accesses after an ERROR went wrong");
    end
    if (transfer_read[5] !== 32'd3) begin
      fail($sformatf("ORDER_ERRORS read with a pipelined access gave %0d", transfer_read[5]));
    end
    ahb_write(ADDRESS_CONTROL, 32'd0, 1'b0);
    ahb_write(ADDRESS_CLEAR, 32'h0000_000E, 1'b0);
    wait_hclk_levels();
    finish_test("pipelined_access");

    // error counters, sticky bits and the interrupt
    $display("test error_counters");
    pulse_errors(3'b001, 37, 0);
    pulse_errors(3'b010, 5, 1);
    pulse_errors(3'b111, 11, 0);
    wait_hclk_levels();
    ahb_check(ADDRESS_FRAME, 48);
    ahb_check(ADDRESS_CANONICAL, 16);
    ahb_check(ADDRESS_ORDER, 11);
    ahb_check(ADDRESS_STATUS, 32'h0000_000F);
    if (cfg_irq) begin
      fail("cfg_irq with every interrupt disabled");
    end
    for (int k = 0; k < 3; k++) begin
      ahb_write(ADDRESS_CONTROL, 32'(2 << k), 1'b0);
      repeat (3) @(posedge hclk);
      if (!cfg_irq) begin
        fail($sformatf("cfg_irq low with enable %0d", k));
      end
    end
    ahb_write(ADDRESS_CLEAR, 32'h0000_0004, 1'b0);
    wait_hclk_levels();
    ahb_check(ADDRESS_CANONICAL, 0);
    ahb_check(ADDRESS_FRAME, 48);
    ahb_check(ADDRESS_STATUS, 32'h0000_000B);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0004, 1'b0);
    repeat (3) @(posedge hclk);
    if (cfg_irq) begin
      fail("cfg_irq from a cleared sticky bit");
    end

    // an error in the cycle of the clear is kept
    fork
      ahb_write(ADDRESS_CLEAR, 32'h0000_0002, 1'b0);
      begin
        while (!(dut.serve && dut.request_kind == 2'd1)) begin
          @(negedge core_clk);
        end
        error_frame = 1'b1;
        @(posedge core_clk);
        #2;
        error_frame = 1'b0;
      end
    join
    wait_hclk_levels();
    ahb_check(ADDRESS_FRAME, 1);
    ahb_check(ADDRESS_STATUS, 32'h0000_000B);
    ahb_write(ADDRESS_CLEAR, 32'h0000_000E, 1'b0);
    wait_hclk_levels();
    ahb_check(ADDRESS_STATUS, 32'h0000_0001);
    ahb_write(ADDRESS_CONTROL, 32'd0, 1'b0);

    // saturate at 0xFFFF
    @(posedge core_clk);
    #2;
    error_order = 1'b1;
    repeat (65540) @(posedge core_clk);
    #2;
    error_order = 1'b0;
    wait_hclk_levels();
    ahb_check(ADDRESS_ORDER, 32'h0000_FFFF);
    ahb_write(ADDRESS_CLEAR, 32'h0000_0008, 1'b0);
    ahb_check(ADDRESS_ORDER, 0);
    finish_test("error_counters");

    // defaults window while stopped
    $display("test defaults_window");
    wait_stopped(1'b1);
    write_row(0, row_pattern(0, 1), 1'b0);
    write_row(1, row_pattern(1, 1), 1'b0);
    write_row(63, row_pattern(63, 1), 1'b0);
    check_row(0, row_pattern(0, 1));
    check_row(63, row_pattern(63, 1));
    check_row(1, row_pattern(1, 1));
    if (defaults_table[0] !== row_pattern(0, 1) || defaults_table[63] !== row_pattern(63, 1)) begin
      fail("table rows not written");
    end
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001, 1'b0);
    wait_stopped(1'b0);
    write_row(5, row_pattern(5, 2), 1'b1);
    ahb_read(12'h8A0, read_value, 1'b1);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000, 1'b0);
    wait_stopped(1'b1);
    core_idle = 1'b0;
    wait_stopped(1'b0);
    ahb_read(12'h800, read_value, 1'b1);
    core_idle = 1'b1;
    wait_stopped(1'b1);
    if (defaults_table[5] !== {8{32'h0BAD_0005}}) begin
      fail("table changed by refused accesses");
    end
    check_row(5, {8{32'h0BAD_0005}});
    finish_test("defaults_window");

    // the core refuses a table access that meets a stale STOPPED
    $display("test stale_stopped_refused");
    for (int w = 0; w < 7; w++) begin
      ahb_write(12'h8C0 | 12'(w << 2), 32'hCAFE_0000 | w, 1'b0);
    end
    fork
      ahb_write(12'h8DC, 32'hCAFE_0007, 1'b1);
      begin
        @(posedge hclk);
        #2;
        core_idle = 1'b0;
      end
    join
    if (transfer_cycles[0] < 4) begin
      fail("stale STOPPED refused on the fabric side, not by the core");
    end
    ahb_read(12'h8C0, read_value, 1'b1);
    core_idle = 1'b1;
    wait_stopped(1'b1);
    if (defaults_table[6] !== {8{32'h0BAD_0006}}) begin
      fail("refused write changed the table");
    end
    queue_transfer(ADDRESS_CONTROL, 1'b1, 32'h0000_0001);
    queue_transfer(12'h8C0, 1'b0, 32'd0);
    run_transfers();
    if (!transfer_error[1] || transfer_cycles[1] < 4) begin
      fail("table read right after ENABLE was not refused by the core");
    end
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000, 1'b0);
    wait_stopped(1'b1);
    finish_test("stale_stopped_refused");

    // ENABLE reaches the core, the fabric reset clears it
    $display("test enable_crossing");
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001, 1'b0);
    repeat (5) @(posedge core_clk);
    if (!core_enable) begin
      fail("core_enable low after ENABLE was set");
    end
    hresetn = 1'b0;
    repeat (fabric_reset_cycles()) @(posedge hclk);
    #3;
    hresetn = 1'b1;
    repeat (5) @(posedge core_clk);
    if (core_enable) begin
      fail("core_enable high after a fabric reset");
    end
    ahb_check(ADDRESS_CONTROL, 32'd0);
    finish_test("enable_crossing");

    // access in the first cycle after each reset
    $display("test first_cycle_after_reset");
    pulse_errors(3'b100, 4, 0);
    wait_hclk_levels();
    @(posedge hclk);
    #3;
    hresetn = 1'b0;
    repeat (fabric_reset_cycles()) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    queue_transfer(ADDRESS_CONTROL, 1'b1, 32'h0000_0009);
    queue_transfer(ADDRESS_CONTROL, 1'b0, 32'd0);
    queue_transfer(ADDRESS_ORDER, 1'b0, 32'd0);
    skip_align = 1'b1;
    run_transfers();
    skip_align = 1'b0;
    if (transfer_error[0] || transfer_error[1] || transfer_read[1] !== 32'h9) begin
      fail("CTRL access in the first cycle after hresetn failed");
    end
    if (transfer_error[2] || transfer_read[2] !== 32'd4) begin
      fail("counter read right after hresetn failed");
    end
    repeat (5) @(posedge core_clk);
    if (!core_enable) begin
      fail("ENABLE written in the first cycle did not reach the core");
    end
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000, 1'b0);

    // core reset alone
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b0;
    repeat (core_reset_cycles()) @(posedge core_clk);
    @(posedge hclk);
    #1;
    core_rst_n = 1'b1;
    queue_transfer(ADDRESS_STATUS, 1'b0, 32'd0);
    queue_transfer(ADDRESS_ORDER, 1'b0, 32'd0);
    queue_transfer(ADDRESS_CONTROL, 1'b1, 32'h0000_0002);
    queue_transfer(ADDRESS_CONTROL, 1'b0, 32'd0);
    skip_align = 1'b1;
    run_transfers();
    skip_align = 1'b0;
    if (transfer_error[0] || transfer_read[0][4] !== 1'b1) begin
      fail("STATUS.CORE_RESET not set in the first cycle after a core reset");
    end
    if (!transfer_error[1]) begin
      fail("counter read answered OKAY while STATUS.CORE_RESET is set");
    end
    if (transfer_error[2] || transfer_read[3] !== 32'h2) begin
      fail("CTRL access right after core_rst_n failed");
    end
    wait_core_ready();
    ahb_check(ADDRESS_ORDER, 32'd0);
    ahb_check(ADDRESS_STATUS, 32'h0000_0001);

    // both resets together
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    repeat (core_reset_cycles()) @(posedge core_clk);
    repeat (fabric_reset_cycles()) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    queue_transfer(ADDRESS_STATUS, 1'b0, 32'd0);
    queue_transfer(ADDRESS_CONTROL, 1'b1, 32'h0000_0004);
    queue_transfer(ADDRESS_CONTROL, 1'b0, 32'd0);
    skip_align = 1'b1;
    run_transfers();
    skip_align = 1'b0;
    if (transfer_error[1] || transfer_read[2] !== 32'h4 || transfer_read[0][4] !== 1'b1) begin
      fail("access in the first cycle after both resets failed");
    end
    wait_core_ready();
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000, 1'b0);
    wait_stopped(1'b1);
    finish_test("first_cycle_after_reset");

    // each reset alone and together in each cycle of a handshake
    $display("test reset_in_handshake (fabric %0d hclk cycles, core %0d core cycles)",
             fabric_reset_cycles(), core_reset_cycles());
    frame_count = 0;
    ahb_write(ADDRESS_CLEAR, 32'h0000_000E, 1'b0);
    reset_sweep(1, "reset_in_handshake");

    // clock ratios
    for (int ratio = 0; ratio < 5; ratio++) begin
      case (ratio)
        0: begin hclk_half = 455; core_half = 455; end
        1: begin hclk_half = 350; core_half = 455; end
        2: begin hclk_half = 4000; core_half = 455; end
        3: begin hclk_half = 1250; core_half = 1600; end
        default: begin hclk_half = 1311; core_half = 449; end
      endcase
      $display("test clock_ratio hclk %0d ps core %0d ps (fabric %0d, core %0d reset cycles)",
               2 * hclk_half, 2 * core_half, fabric_reset_cycles(), core_reset_cycles());
      reset_both();
      frame_count = 0;
      wait_stopped(1'b1);
      pulse_errors(3'b001, 9, 0);
      frame_count = 9;
      wait_hclk_levels();
      ahb_check(ADDRESS_FRAME, 9);
      write_row(7, row_pattern(7, ratio), 1'b0);
      check_row(7, row_pattern(7, ratio));

      // ENABLE and a table access back to back
      for (int k = 0; k < 20; k++) begin
        queue_transfer(ADDRESS_CONTROL, 1'b1, 32'h0000_0001);
        queue_transfer(12'h8E0 | 12'((k % 8) << 2), 1'b0, 32'd0);
        run_transfers();
        if (!transfer_error[1] && transfer_read[1] !== defaults_table[7][32 * (k % 8) +: 32]) begin
          fail("table read next to ENABLE returned wrong data");
        end
        ahb_write(ADDRESS_CONTROL, 32'h0000_0000, 1'b0);
        wait_stopped(1'b1);
        repeat ($urandom(seed) % 3) @(posedge core_clk);
      end
      reset_sweep(3, $sformatf("clock_ratio_%0d", ratio));
    end

    // minimum core reset at the functional clocks
    hclk_half = 1250;
    core_half = 455;
    reset_both();
    wait_core_stopped();
    refusal_sweep(1'b1, "refused_write_meets_core_reset");
    refusal_sweep(1'b0, "refused_read_meets_core_reset");
    core_reset_sweep(0, "table_write_across_core_reset");
    core_reset_sweep(1, "count_read_across_core_reset");
    core_reset_sweep(2, "clear_across_core_reset");

    // and with hclk eight times slower and more
    hclk_half = 10000;
    reset_both();
    wait_core_stopped();
    core_reset_sweep(0, "table_write_across_core_reset_slow_hclk");
    core_reset_sweep(1, "count_read_across_core_reset_slow_hclk");
    core_reset_sweep(2, "clear_across_core_reset_slow_hclk");

`ifdef SYNC_MODEL
    run_late_window_cases();
`endif

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
