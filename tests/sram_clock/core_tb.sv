// SRAM clock testbench of the core units

`timescale 1ns/1ps

module core_tb;

  localparam int TIMEOUT = 200000;

  // Clocks, resets and test controls
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.37 hclk = ~hclk;

  // Ports of the units
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [1:0]   m_axis_tid;
  logic [6:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         cfg_irq;

  logic         core_reset_n;
  logic         core_enable;
  logic         core_idle;
  logic         dispatcher_idle;
  logic         sequencer_idle;
  logic         egress_idle;
  logic         error_frame;
  logic         error_canonical;
  logic         error_order;
  logic [3:0]   update_available;
  logic         update_request;
  logic [1:0]   update_request_context;
  logic         update_valid;
  logic [1:0]   update_context;
  logic         update_flush;
  logic [63:0]  update_key;
  logic [255:0] update_value;
  logic         table_request;
  logic         table_write;
  logic [5:0]   table_row;
  logic [255:0] table_write_data;
  logic         table_grant;
  logic [255:0] table_read_data;
  logic         perm_start_valid;
  logic [1:0]   perm_start_context;
  logic [255:0] perm_start_left;
  logic [255:0] perm_start_right;
  logic [3:0]   perm_idle;
  logic         perm_done_valid;
  logic [1:0]   perm_done_context;
  logic [255:0] perm_done_digest;
  logic         egress_space;
  logic         egress_reserve;
  logic [6:0]   done_depth;

  // Units as connected in smu_top, with the permutation engine replaced
  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  assign core_idle = dispatcher_idle & sequencer_idle & egress_idle;

  ahb_config u_config (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .cfg_irq          (cfg_irq),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .core_enable      (core_enable),
    .core_idle        (core_idle),
    .error_frame      (error_frame),
    .error_canonical  (error_canonical),
    .error_order      (error_order),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_row        (table_row),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data)
  );

  ingress_dispatcher u_ingress (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .test_mode              (test_mode),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tuser           (s_axis_tuser),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tready          (s_axis_tready),
    .core_enable            (core_enable),
    .error_frame            (error_frame),
    .error_canonical        (error_canonical),
    .error_order            (error_order),
    .update_available       (update_available),
    .update_request         (update_request),
    .update_request_context (update_request_context),
    .update_valid           (update_valid),
    .update_context         (update_context),
    .update_flush           (update_flush),
    .update_key             (update_key),
    .update_value           (update_value),
    .dispatcher_idle        (dispatcher_idle)
  );

  stack_sequencer u_stack (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_mode              (test_mode),
    .update_available       (update_available),
    .update_request         (update_request),
    .update_request_context (update_request_context),
    .update_valid           (update_valid),
    .update_context         (update_context),
    .update_flush           (update_flush),
    .update_key             (update_key),
    .update_value           (update_value),
    .perm_start_valid       (perm_start_valid),
    .perm_start_context     (perm_start_context),
    .perm_start_left        (perm_start_left),
    .perm_start_right       (perm_start_right),
    .perm_idle              (perm_idle),
    .perm_done_valid        (perm_done_valid),
    .perm_done_context      (perm_done_context),
    .perm_done_digest       (perm_done_digest),
    .table_request          (table_request),
    .table_write            (table_write),
    .table_row              (table_row),
    .table_write_data       (table_write_data),
    .table_grant            (table_grant),
    .table_read_data        (table_read_data),
    .egress_space           (egress_space),
    .egress_reserve         (egress_reserve),
    .done_depth             (done_depth),
    .sequencer_idle         (sequencer_idle)
  );

  egress_formatter u_egress (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .egress_reserve    (egress_reserve),
    .perm_done_valid   (perm_done_valid),
    .perm_done_context (perm_done_context),
    .perm_done_digest  (perm_done_digest),
    .done_depth        (done_depth),
    .egress_space      (egress_space),
    .egress_idle       (egress_idle),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tid        (m_axis_tid),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

  // Monitors on the eight wrappers
  logic armed = 1'b0;
  logic ungated = 1'b0;

  sram_monitor #(.NAME("IN0"), .ADDRESS_BITS(8), .WIDTH(128)) u_monitor_in0 (
    .clk (u_ingress.u_ingress_ram_lo.clk), .armed (armed), .ungated (ungated),
    .test_enable (u_ingress.u_ingress_ram_lo.test_enable), .chip_enable (u_ingress.u_ingress_ram_lo.chip_enable),
    .write_enable (u_ingress.u_ingress_ram_lo.write_enable), .address (u_ingress.u_ingress_ram_lo.address),
    .write_data (u_ingress.u_ingress_ram_lo.write_data), .read_data (u_ingress.u_ingress_ram_lo.read_data),
    .macro_clk (u_ingress.u_ingress_ram_lo.u_macro.clk), .macro_enable (u_ingress.u_ingress_ram_lo.u_macro.ce_in));

  sram_monitor #(.NAME("IN1"), .ADDRESS_BITS(8), .WIDTH(128)) u_monitor_in1 (
    .clk (u_ingress.u_ingress_ram_hi.clk), .armed (armed), .ungated (ungated),
    .test_enable (u_ingress.u_ingress_ram_hi.test_enable), .chip_enable (u_ingress.u_ingress_ram_hi.chip_enable),
    .write_enable (u_ingress.u_ingress_ram_hi.write_enable), .address (u_ingress.u_ingress_ram_hi.address),
    .write_data (u_ingress.u_ingress_ram_hi.write_data), .read_data (u_ingress.u_ingress_ram_hi.read_data),
    .macro_clk (u_ingress.u_ingress_ram_hi.u_macro.clk), .macro_enable (u_ingress.u_ingress_ram_hi.u_macro.ce_in));

  sram_monitor #(.NAME("ST0")) u_monitor_st0 (
    .clk (u_stack.u_stack_ram0.clk), .armed (armed), .ungated (ungated),
    .test_enable (u_stack.u_stack_ram0.test_enable), .chip_enable (u_stack.u_stack_ram0.chip_enable),
    .write_enable (u_stack.u_stack_ram0.write_enable), .address (u_stack.u_stack_ram0.address),
    .write_data (u_stack.u_stack_ram0.write_data), .read_data (u_stack.u_stack_ram0.read_data),
    .macro_clk (u_stack.u_stack_ram0.u_macro.clk), .macro_enable (u_stack.u_stack_ram0.u_macro.ce_in));

  sram_monitor #(.NAME("ST1")) u_monitor_st1 (
    .clk (u_stack.u_stack_ram1.clk), .armed (armed), .ungated (ungated),
    .test_enable (u_stack.u_stack_ram1.test_enable), .chip_enable (u_stack.u_stack_ram1.chip_enable),
    .write_enable (u_stack.u_stack_ram1.write_enable), .address (u_stack.u_stack_ram1.address),
    .write_data (u_stack.u_stack_ram1.write_data), .read_data (u_stack.u_stack_ram1.read_data),
    .macro_clk (u_stack.u_stack_ram1.u_macro.clk), .macro_enable (u_stack.u_stack_ram1.u_macro.ce_in));

  sram_monitor #(.NAME("ST2")) u_monitor_st2 (
    .clk (u_stack.u_stack_ram2.clk), .armed (armed), .ungated (ungated),
    .test_enable (u_stack.u_stack_ram2.test_enable), .chip_enable (u_stack.u_stack_ram2.chip_enable),
    .write_enable (u_stack.u_stack_ram2.write_enable), .address (u_stack.u_stack_ram2.address),
    .write_data (u_stack.u_stack_ram2.write_data), .read_data (u_stack.u_stack_ram2.read_data),
    .macro_clk (u_stack.u_stack_ram2.u_macro.clk), .macro_enable (u_stack.u_stack_ram2.u_macro.ce_in));

  sram_monitor #(.NAME("ST3")) u_monitor_st3 (
    .clk (u_stack.u_stack_ram3.clk), .armed (armed), .ungated (ungated),
    .test_enable (u_stack.u_stack_ram3.test_enable), .chip_enable (u_stack.u_stack_ram3.chip_enable),
    .write_enable (u_stack.u_stack_ram3.write_enable), .address (u_stack.u_stack_ram3.address),
    .write_data (u_stack.u_stack_ram3.write_data), .read_data (u_stack.u_stack_ram3.read_data),
    .macro_clk (u_stack.u_stack_ram3.u_macro.clk), .macro_enable (u_stack.u_stack_ram3.u_macro.ce_in));

  sram_monitor #(.NAME("DF")) u_monitor_df (
    .clk (u_stack.u_defaults_ram.clk), .armed (armed), .ungated (ungated),
    .test_enable (u_stack.u_defaults_ram.test_enable), .chip_enable (u_stack.u_defaults_ram.chip_enable),
    .write_enable (u_stack.u_defaults_ram.write_enable), .address (u_stack.u_defaults_ram.address),
    .write_data (u_stack.u_defaults_ram.write_data), .read_data (u_stack.u_defaults_ram.read_data),
    .macro_clk (u_stack.u_defaults_ram.u_macro.clk), .macro_enable (u_stack.u_defaults_ram.u_macro.ce_in));

  sram_monitor #(.NAME("EG")) u_monitor_eg (
    .clk (u_egress.u_egress_ram.clk), .armed (armed), .ungated (ungated),
    .test_enable (u_egress.u_egress_ram.test_enable), .chip_enable (u_egress.u_egress_ram.chip_enable),
    .write_enable (u_egress.u_egress_ram.write_enable), .address (u_egress.u_egress_ram.address),
    .write_data (u_egress.u_egress_ram.write_data), .read_data (u_egress.u_egress_ram.read_data),
    .macro_clk (u_egress.u_egress_ram.u_macro.clk), .macro_enable (u_egress.u_egress_ram.u_macro.ce_in));

  // Bench state
  integer seed = 1;
  integer errors = 0;
  integer cycle = 0;
  integer log_file = 0;
  integer beats_taken = 0;
  integer roots_taken = 0;
  integer table_writes = 0;
  integer table_reads = 0;
  string  case_name = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %t: %s", $realtime, message);
    end
  endtask

  function automatic logic [255:0] noise();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom(seed);
    end
    return word;
  endfunction

  // Default row d of a load: canonical elements, a pattern of the row and the load
  function automatic logic [31:0] default_word(input int load, input int row, input int word);
    return 32'h0100_0000 * (load % 64) + 32'h0001_0000 * row + 32'h0000_0100 * word + 32'h11;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Arm the monitors from the first edge after the core reset has acted
  logic reset_acted = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset_n === 1'b0) begin
      reset_acted <= 1'b1;
    end
    armed <= reset_acted;
  end

  // ---------------------------------------------------------------------
  // Permutation engine stand-in: a fixed mix of the operands after a random latency
  // ---------------------------------------------------------------------

  logic [3:0]   engine_busy;
  integer       engine_due [4];
  logic [255:0] engine_result [4];

  function automatic logic [255:0] mix(input logic [255:0] left, input logic [255:0] right);
    logic [255:0] word;
    word = left ^ {right[200:0], right[255:201]} ^ 256'h5A5A;
    for (int i = 0; i < 8; i++) begin
      word[32*i + 31] = 1'b0;
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    integer chosen;
    if (!core_reset_n) begin
      engine_busy = 4'b0000;
      perm_idle <= 4'b1111;
      perm_done_valid <= 1'b0;
      perm_done_context <= 2'd0;
      perm_done_digest <= '0;
    end else begin
      if (perm_done_valid) begin
        engine_busy[perm_done_context] = 1'b0;
      end
      if (perm_start_valid) begin
        if (engine_busy[perm_start_context]) begin
          fail($sformatf("start on busy context %0d", perm_start_context));
        end
        engine_busy[perm_start_context] = 1'b1;
        engine_due[perm_start_context] = cycle + 6 + ($urandom(seed) % 30);
        engine_result[perm_start_context] = mix(perm_start_left, perm_start_right);
      end
      chosen = -1;
      for (int c = 0; c < 4; c++) begin
        if (chosen < 0 && engine_busy[c] && engine_due[c] <= cycle + 1
            && !(perm_done_valid && perm_done_context == 2'(c))) begin
          chosen = c;
        end
      end
      if (chosen >= 0) begin
        perm_done_valid <= 1'b1;
        perm_done_context <= 2'(chosen);
        perm_done_digest <= engine_result[chosen];
      end else begin
        perm_done_valid <= 1'b0;
        perm_done_context <= 2'($urandom(seed));
        perm_done_digest <= noise();
      end
      perm_idle <= ~engine_busy;
    end
  end

  // ---------------------------------------------------------------------
  // Update stream source and result stream sink
  // ---------------------------------------------------------------------

  localparam int MAX_BEATS = 4096;
  logic [255:0] beat_data [MAX_BEATS];
  logic         beat_user [MAX_BEATS];
  logic         beat_last [MAX_BEATS];
  integer       beat_count = 0;
  integer       beat_index = 0;
  logic [61:0]  next_key [4];
  integer       ready_percent = 70;

  task automatic queue_beat(input logic [255:0] data, input logic user, input logic last);
    beat_data[beat_count] = data;
    beat_user[beat_count] = user;
    beat_last[beat_count] = last;
    beat_count++;
  endtask

  task automatic queue_updates(input int count);
    for (int i = 0; i < count; i++) begin
      logic [1:0]   context_number;
      logic [255:0] value;
      context_number = 2'($urandom(seed));
      next_key[context_number] = next_key[context_number] + 62'(1 + ($urandom(seed) % 5000)) * 62'h1_0000_0001;
      for (int e = 0; e < 8; e++) begin
        value[32*e +: 32] = $urandom(seed) % 32'h7F00_0001;
      end
      queue_beat({192'd0, context_number, next_key[context_number]}, 1'b0, 1'b0);
      queue_beat(value, 1'b0, 1'b1);
    end
  endtask

  task automatic queue_flush();
    queue_beat('0, 1'b1, 1'b1);
    for (int c = 0; c < 4; c++) begin
      next_key[c] = '0;
    end
  endtask

  // Offer queued beats in order, and keep offering through resets
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beat_index = beat_index + 1;
    end
    if (beat_index < beat_count) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_data[beat_index];
      s_axis_tuser <= beat_user[beat_index];
      s_axis_tlast <= beat_last[beat_index];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // Take result beats under random backpressure and log them by cycle
  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      beats_taken++;
      if (m_axis_tlast) begin
        roots_taken++;
      end
      if (log_file != 0) begin
        $fdisplay(log_file, "beat %0d %0d %0d %0d %h", cycle, m_axis_tid, m_axis_tuser, m_axis_tlast, m_axis_tdata);
      end
    end
    m_axis_tready <= ($urandom(seed) % 100) < ready_percent;
  end

  // ---------------------------------------------------------------------
  // AHB manager
  // ---------------------------------------------------------------------

  // Run one transfer, and give up when hresetn falls in it
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output logic done);
    integer waits;
    done = 1'b0;
    error = 1'b0;
    read_data = 'x;
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hBAD0_BAD0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        break;
      end
      if (hreadyout) begin
        done = 1'b1;
        error = hresp;
        read_data = hrdata;
        break;
      end
      waits++;
      if (waits > 40) begin
        fail($sformatf("AHB transfer to %h hangs", address));
        break;
      end
    end
    if (log_file != 0 && done && !write) begin
      $fdisplay(log_file, "read %h %0d %h", address, error, read_data);
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    logic done;
    ahb_transfer(address, 1'b1, data, read_data, error, done);
    if (!done || error) begin
      fail($sformatf("write of %h to %h %s", data, address, done ? "got ERROR" : "not completed"));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic done;
    ahb_transfer(address, 1'b0, 32'd0, data, error, done);
    if (!done || error) begin
      fail($sformatf("read of %h %s", address, done ? "got ERROR" : "not completed"));
    end
  endtask

  function automatic logic [11:0] window_address(input int row, input int word);
    return 12'h800 | 12'(row << 5) | 12'(word << 2);
  endfunction

  task automatic write_row(input int row, input int load);
    for (int word = 0; word < 8; word++) begin
      ahb_write(window_address(row, word), default_word(load, row, word));
    end
    table_writes++;
  endtask

  task automatic check_row(input int row, input int load);
    logic [31:0] data;
    integer word;
    word = $urandom(seed) % 8;
    ahb_read(window_address(row, word), data);
    table_reads++;
    if (data !== default_word(load, row, word)) begin
      fail($sformatf("row %0d word %0d reads %h, want %h", row, word, data, default_word(load, row, word)));
    end
  endtask

  task automatic load_table(input int load);
    for (int row = 0; row < 64; row++) begin
      write_row(row, load);
    end
  endtask

  task automatic wait_stopped();
    logic [31:0] status;
    for (int poll = 0; poll < 10000; poll++) begin
      ahb_read(12'h004, status);
      if (status[0] === 1'b1 && status[4] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("core never reports STOPPED (STATUS %h)", status));
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait for the root beat of the last flush, with the stream drained
  task automatic wait_root(input int roots);
    for (int i = 0; i < TIMEOUT; i++) begin
      @(posedge core_clk);
      if (roots_taken >= roots && beat_index >= beat_count) begin
        return;
      end
    end
    fail($sformatf("root beat %0d never taken (%0d beats taken)", roots, beats_taken));
  endtask

  // Expect the ingress buffer to take the beat offered since the release within some cycles
  task automatic expect_ingress_write(input int cycles);
    integer writes_before;
    writes_before = u_monitor_in0.writes;
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      if (u_monitor_in0.writes > writes_before) begin
        $display("  first ingress write %0d cycles after the release", i + 1);
        return;
      end
    end
    fail($sformatf("no ingress write within %0d cycles of the release", cycles));
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // core_rst_n at least 9 core and 3 hclk cycles: 12 core cycles of 1 ns
  task automatic pulse_core_reset();
    @(negedge core_clk);
    #0.13;
    core_rst_n = 1'b0;
    wait_core_cycles(12);
    #0.29;
    core_rst_n = 1'b1;
  endtask

  // hresetn at least ceil(12 Tc / Th) - 1 = 4 hclk cycles: 5 cycles
  task automatic pulse_fabric_reset();
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (5) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  // Preload the defaults macro and its reference, then come out of reset from X
  task automatic power_up(input int load);
    for (int row = 0; row < 64; row++) begin
      logic [255:0] data;
      for (int word = 0; word < 8; word++) begin
        data[32*word +: 32] = default_word(load, row, word);
      end
      u_stack.u_defaults_ram.u_macro.memory[row] = data;
      u_monitor_df.preload(row, data);
    end
    wait_core_cycles(12);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    #0.37;
    core_rst_n = 1'b1;
    if (!armed) begin
      fail("the core reset never reached the units");
    end
  endtask

  // ---------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------

  // Power-up from X: the preloaded table survives, and the first update is written
  task automatic case_power_up();
    integer writes_before;
    power_up(1);
    ahb_write(12'h000, 32'd1);
    queue_updates(1);
    writes_before = u_monitor_in0.writes;
    wait_core_cycles(20);
    if (u_monitor_in0.writes - writes_before < 2) begin
      fail("the first update after the release was not written into the ingress buffer");
    end
    ahb_write(12'h000, 32'd0);
    wait_stopped();
    for (int row = 0; row < 64; row++) begin
      check_row(row, 1);
    end
  endtask

  // Defaults loaded and read back across the crossing while stopped
  task automatic case_table();
    power_up(1);
    wait_stopped();
    load_table(2);
    for (int row = 0; row < 64; row++) begin
      check_row(row, 2);
    end
    write_row(17, 3);
    check_row(17, 3);
    check_row(18, 2);
  endtask

  // Traffic over the four contexts, two batches
  task automatic case_traffic();
    power_up(1);
    wait_stopped();
    load_table(4);
    ahb_write(12'h000, 32'd1);
    queue_updates(60);
    queue_flush();
    queue_updates(40);
    queue_flush();
    wait_root(2);
    ahb_write(12'h000, 32'd0);
    wait_stopped();
    check_row(5, 4);
  endtask

  // core_rst_n alone in mid-traffic, then a beat in the first cycle after the release
  task automatic case_core_reset();
    power_up(1);
    wait_stopped();
    load_table(5);
    ahb_write(12'h000, 32'd1);
    queue_updates(60);
    queue_flush();
    wait_core_cycles(300 + $urandom(seed) % 200);
    fork
      begin
        pulse_core_reset();
        expect_ingress_write(12);
      end
      begin
        wait_core_cycles(4);
        queue_updates(30);
        queue_flush();
      end
    join
    wait_root(1);
    ahb_write(12'h000, 32'd0);
    wait_stopped();
    for (int row = 0; row < 64; row++) begin
      check_row(row, 5);
    end
  endtask

  // hresetn alone in the handshake of a row write, then a row written from the first hclk cycle
  task automatic case_fabric_reset();
    logic [31:0] read_data;
    logic error;
    logic done;
    power_up(1);
    wait_stopped();
    load_table(6);
    for (int row = 0; row < 7; row++) begin
      ahb_write(window_address(row, 0), default_word(7, row, 0));
      for (int word = 1; word < 7; word++) begin
        ahb_write(window_address(row, word), default_word(7, row, word));
      end
      fork
        ahb_transfer(window_address(row, 7), 1'b1, default_word(7, row, 7), read_data, error, done);
        begin
          repeat (1 + row) @(posedge hclk);
          pulse_fabric_reset();
        end
      join
      write_row(row, 8);
      check_row(row, 8);
    end
    pulse_fabric_reset();
    check_row(40, 6);
    for (int row = 0; row < 64; row++) begin
      check_row(row, row < 7 ? 8 : 6);
    end
  endtask

  // Both resets in mid-traffic, released apart, with ENABLE written in the first hclk cycle and a
  // beat offered through the core reset
  task automatic case_both_resets();
    power_up(1);
    wait_stopped();
    load_table(9);
    ahb_write(12'h000, 32'd1);
    queue_updates(50);
    wait_core_cycles(250 + $urandom(seed) % 200);
    fork
      begin
        pulse_core_reset();
        expect_ingress_write(30);
      end
      begin
        wait_core_cycles(4);
        queue_flush();
        queue_updates(30);
        queue_flush();
      end
      begin
        pulse_fabric_reset();
        ahb_write(12'h000, 32'd1);
      end
    join
    wait_root(1);
    ahb_write(12'h000, 32'd0);
    wait_stopped();
    write_row(9, 10);
    check_row(9, 10);
    for (int row = 0; row < 64; row++) begin
      check_row(row, row == 9 ? 10 : 9);
    end
  endtask

  // Capture with test_mode high: every macro edge passes the gate
  task automatic case_capture();
    integer edges_before;
    integer clocks_before;
    power_up(1);
    wait_stopped();
    load_table(11);
    @(negedge core_clk);
    test_mode = 1'b1;
    edges_before = u_monitor_st0.macro_edges;
    clocks_before = u_monitor_st0.clock_edges;
    write_row(3, 12);
    check_row(3, 12);
    ahb_write(12'h000, 32'd1);
    queue_updates(40);
    queue_flush();
    wait_root(1);
    @(negedge core_clk);
    if (u_monitor_st0.macro_edges - edges_before != u_monitor_st0.clock_edges - clocks_before) begin
      fail("a macro missed an edge with test_mode high");
    end
    test_mode = 1'b0;
    ahb_write(12'h000, 32'd0);
    wait_stopped();
    check_row(3, 12);
  endtask

  function automatic int monitor_errors();
    return u_monitor_in0.errors + u_monitor_in1.errors + u_monitor_st0.errors + u_monitor_st1.errors
         + u_monitor_st2.errors + u_monitor_st3.errors + u_monitor_df.errors + u_monitor_eg.errors;
  endfunction

  task automatic finish_case();
    $display("  %0d core cycles, %0d result beats, %0d roots, %0d rows written and %0d read over AHB",
             cycle, beats_taken, roots_taken, table_writes, table_reads);
    $display("  macro edges: IN0 %0d, ST0 %0d, DF %0d, EG %0d of %0d clock edges",
             u_monitor_in0.macro_edges, u_monitor_st0.macro_edges, u_monitor_df.macro_edges,
             u_monitor_eg.macro_edges, u_monitor_eg.clock_edges);
    $display("  accesses: IN0 %0d, ST0 %0d, DF %0d, EG %0d; edges with an unknown enable before reset %0d",
             u_monitor_in0.reads + u_monitor_in0.writes, u_monitor_st0.reads + u_monitor_st0.writes,
             u_monitor_df.reads + u_monitor_df.writes, u_monitor_eg.reads + u_monitor_eg.writes,
             u_monitor_df.unknown_edges);
    if (log_file != 0) begin
      $fclose(log_file);
    end
    if (errors == 0 && monitor_errors() == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s: %0d bench and %0d monitor errors", case_name, errors, monitor_errors());
    end
    $finish;
  endtask

  initial begin
    string log_path;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "traffic";
    end
    if ($value$plusargs("log=%s", log_path)) begin
      log_file = $fopen(log_path, "w");
    end
    ungated = $test$plusargs("ungated");
    for (int c = 0; c < 4; c++) begin
      next_key[c] = '0;
    end
    $display("case %s%s", case_name, ungated ? " (ungated reference)" : "");

    if (case_name == "power_up") begin
      case_power_up();
    end else if (case_name == "table") begin
      case_table();
    end else if (case_name == "traffic") begin
      case_traffic();
    end else if (case_name == "core_reset") begin
      case_core_reset();
    end else if (case_name == "fabric_reset") begin
      case_fabric_reset();
    end else if (case_name == "both_resets") begin
      case_both_resets();
    end else if (case_name == "capture") begin
      case_capture();
    end else begin
      fail($sformatf("unknown case %s", case_name));
    end
    wait_core_cycles(4);
    finish_case();
  end

  // Stop a case early once it has failed clearly, or when it hangs
  always @(negedge core_clk) begin
    if (errors + monitor_errors() >= 20) begin
      $display("  stopped after 20 errors");
      finish_case();
    end
  end

  initial begin
    #2000000;
    fail("time-out");
    finish_case();
  end

endmodule
