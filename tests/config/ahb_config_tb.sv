// AHB configuration testbench
`timescale 1ps/1ps

module ahb_config_tb;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CLEAR = 12'h008;
  localparam logic [11:0] ADDRESS_FRAME = 12'h010;
  localparam logic [11:0] ADDRESS_CANONICAL = 12'h014;
  localparam logic [11:0] ADDRESS_ORDER = 12'h018;
  localparam int GRANT_DELAY_MAX = 5;

  // clocks
  int hclk_half = 1250;
  int core_half = 455;
  logic hclk = 1'b0;
  logic core_clk = 1'b0;

  always begin
    #(hclk_half);
    hclk = ~hclk;
  end

  always begin
    #(core_half);
    core_clk = ~core_clk;
  end

  // fabric side
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         cfg_irq;

  // core side
  logic         core_rst_n = 1'b0;
  logic         core_reset_n;
  logic         core_enable;
  logic         core_idle = 1'b1;
  logic         error_frame = 1'b0;
  logic         error_canonical = 1'b0;
  logic         error_order = 1'b0;
  logic         table_request;
  logic         table_write;
  logic [5:0]   table_row;
  logic [255:0] table_write_data;
  logic         table_grant = 1'b0;
  logic [255:0] table_read_data = '0;

  assign hready = hreadyout;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  ahb_config dut (.*);

  // results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at %0t: %s", $time, message);
    end
  endtask

  // stop a hung run as a failure
  initial begin
    #(64'd2_000_000_000);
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
  // Minimum reset lengths, from the clock periods
  // ---------------------------------------------------------------------

  // Take the longest of 9 core cycles, 3 hclk cycles and 3 + ceil((2 Th + 50 ps) / Tc)
  // core cycles. The last term lets a request raised just before CORE_RESET
  // reaches the hclk side cross into the core before the core looks for it.
  function automatic int core_reset_cycles();
    int core_period;
    int hclk_period;
    int cycles;
    core_period = 2 * core_half;
    hclk_period = 2 * hclk_half;
    cycles = 3 + (2 * hclk_period + 50 + core_period - 1) / core_period;
    if (cycles < 9) begin
      cycles = 9;
    end
    if (cycles * core_period < 3 * hclk_period) begin
      cycles = (3 * hclk_period + core_period - 1) / core_period;
    end
    return cycles;
  endfunction

  function automatic int fabric_reset_cycles();
    int core_period;
    int hclk_period;
    int cycles;
    core_period = 2 * core_half;
    hclk_period = 2 * hclk_half;
    cycles = (12 * core_period + hclk_period - 1) / hclk_period - 1;
    if ($test$plusargs("short_fabric_reset")) begin
      return 1;
    end
    return (cycles < 2) ? 2 : cycles;
  endfunction

  // ---------------------------------------------------------------------
  // AHB manager
  // ---------------------------------------------------------------------

  logic [11:0] transfer_address [0:15];
  logic        transfer_write [0:15];
  logic [2:0]  transfer_size [0:15];
  logic [31:0] transfer_data [0:15];
  logic        transfer_error [0:15];
  logic [31:0] transfer_read [0:15];
  int          transfer_cycles [0:15];
  logic        transfer_done [0:15];
  int          transfer_count = 0;
  logic        skip_align = 1'b0;

  task automatic queue_transfer(input logic [11:0] address, input logic write, input logic [31:0] data);
    transfer_address[transfer_count] = address;
    transfer_write[transfer_count] = write;
    transfer_size[transfer_count] = 3'd2;
    transfer_data[transfer_count] = data;
    transfer_done[transfer_count] = 1'b0;
    transfer_count++;
  endtask

  // issue the queued transfers back to back
  // A fabric reset abandons whatever is still in flight.
  task automatic run_transfers();
    int address_index;
    int data_index;
    int cycles;
    address_index = 0;
    data_index = -1;
    cycles = 0;
    if (!skip_align) begin
      @(posedge hclk);
      #1;
    end
    forever begin
      if (address_index < transfer_count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = transfer_address[address_index];
        hwrite = transfer_write[address_index];
        hsize = transfer_size[address_index];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 12'hFFC;
        hwrite = 1'b0;
      end
      if (data_index >= 0) begin
        hwdata = transfer_data[data_index];
      end else begin
        hwdata = 32'hBAD0_BAD0;
      end
      @(posedge hclk);
      if (!hresetn) begin
        break;
      end
      cycles++;
      if (hreadyout) begin
        if (data_index >= 0) begin
          transfer_error[data_index] = hresp;
          transfer_read[data_index] = hrdata;
          transfer_cycles[data_index] = cycles;
          transfer_done[data_index] = 1'b1;
        end
        cycles = 0;
        data_index = -1;
        if (address_index < transfer_count) begin
          data_index = address_index;
          address_index++;
        end
        if (data_index < 0) begin
          break;
        end
      end
      #1;
    end
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    transfer_count = 0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    queue_transfer(address, 1'b1, data);
    run_transfers();
    if (!transfer_done[0]) begin
      fail($sformatf("write to %h not completed", address));
    end else if (transfer_error[0] !== expect_error) begin
      fail($sformatf("write to %h answered %s", address, transfer_error[0] ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic expect_error);
    queue_transfer(address, 1'b0, 32'd0);
    run_transfers();
    data = transfer_read[0];
    if (!transfer_done[0]) begin
      fail($sformatf("read of %h not completed", address));
    end else if (transfer_error[0] !== expect_error) begin
      fail($sformatf("read of %h answered %s", address, transfer_error[0] ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data, 1'b0);
    if (data !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
    end
  endtask

  // ---------------------------------------------------------------------
  // Defaults table and error sources
  // ---------------------------------------------------------------------

  logic [255:0] defaults_table [0:63];
  logic         hold_grant = 1'b0;
  int           grant_wait = 0;
  logic         read_pending = 1'b0;
  logic [5:0]   read_row;
  int           table_writes = 0;
  int           table_reads = 0;

  // grant within a few cycles, as the round-robin port would
  always @(posedge core_clk) begin
    #1;
    table_grant = 1'b0;
    table_read_data = {8{$urandom(seed)}};
    if (read_pending) begin
      table_read_data = defaults_table[read_row];
      read_pending = 1'b0;
    end
    if (table_request && core_reset_n && !hold_grant) begin
      if (grant_wait == 0) begin
        table_grant = 1'b1;
        grant_wait = $urandom(seed) % GRANT_DELAY_MAX;
      end else begin
        grant_wait--;
      end
    end
  end

  always @(posedge core_clk) begin
    if (table_grant && table_request && core_reset_n) begin
      if (table_write) begin
        defaults_table[table_row] = table_write_data;
        table_writes++;
      end else begin
        read_pending = 1'b1;
        read_row = table_row;
        table_reads++;
      end
    end
  end

  task automatic pulse_errors(input logic [2:0] kinds, input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      #2;
      error_frame = kinds[0];
      error_canonical = kinds[1];
      error_order = kinds[2];
      @(posedge core_clk);
      #2;
      error_frame = 1'b0;
      error_canonical = 1'b0;
      error_order = 1'b0;
      repeat (gap) @(posedge core_clk);
    end
  endtask

  // ---------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------

  logic hresp_previous = 1'b0;
  logic hreadyout_previous = 1'b1;
  logic hresetn_previous = 1'b0;
  logic monitor_on = 1'b1;

  // two-cycle error response, hreadyout set by reset
  always @(posedge hclk) begin
    if (monitor_on && hresetn && hresetn_previous) begin
      if (hresp && hreadyout && !(hresp_previous && !hreadyout_previous)) begin
        fail("ERROR response without its first cycle");
      end
      if (hresp_previous && !hreadyout_previous && !(hresp && hreadyout)) begin
        fail("first ERROR cycle not followed by the second");
      end
    end
    if (monitor_on && !hresetn_previous && !hreadyout) begin
      fail("hreadyout low after a fabric reset edge");
    end
    hresp_previous <= hresp;
    hreadyout_previous <= hreadyout;
    hresetn_previous <= hresetn;
  end

  logic         request_previous = 1'b0;
  logic [5:0]   row_previous;
  logic         write_previous;
  logic [255:0] data_previous;
  logic         grant_previous = 1'b0;
  logic         enable_previous = 1'b0;
  logic         idle_previous = 1'b1;

  // table requests only while stopped, held until granted
  always @(posedge core_clk) begin
    if (monitor_on && core_reset_n) begin
      if (table_request && !request_previous && (enable_previous || !idle_previous)) begin
        fail("table request while the core was not stopped");
      end
      if (table_request && request_previous && !grant_previous) begin
        if (table_row !== row_previous || table_write !== write_previous) begin
          fail("table request changed before its grant");
        end
        if (table_write && table_write_data !== data_previous) begin
          fail("table write data changed before its grant");
        end
      end
      if (request_previous && !grant_previous && !table_request) begin
        fail("table request dropped before its grant");
      end
      if (table_request && core_enable) begin
        fail("core_enable high during a table access");
      end
    end
    request_previous <= table_request & core_reset_n;
    row_previous <= table_row;
    write_previous <= table_write;
    data_previous <= table_write_data;
    grant_previous <= table_grant;
    enable_previous <= core_enable;
    idle_previous <= core_idle;
  end

  // ---------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------

  task automatic reset_both();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    repeat (core_reset_cycles() + 2) @(posedge core_clk);
    repeat (fabric_reset_cycles() + 2) @(posedge hclk);
    #3;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #3;
    hresetn = 1'b1;
    wait_core_ready();
  endtask

  // wait until the fabric side sees the core out of reset
  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (dut.core_reset_sync !== 1'b0 && waited < 200) begin
      @(posedge hclk);
      waited++;
    end
    repeat (2) @(posedge hclk);
  endtask

  task automatic wait_stopped(input logic expected);
    int waited;
    waited = 0;
    while (dut.stopped_sync !== expected && waited < 100) begin
      @(posedge hclk);
      waited++;
    end
    if (dut.stopped_sync !== expected) begin
      fail($sformatf("STOPPED did not reach %b", expected));
    end
    @(posedge hclk);
  endtask

  task automatic wait_hclk_levels();
    repeat (6) @(posedge core_clk);
    repeat (4) @(posedge hclk);
  endtask

  // poll STATUS until CORE_RESET reads 0 and STOPPED reads 1
  task automatic wait_core_stopped();
    logic [31:0] status;
    int polls;
    status = 32'd0;
    polls = 0;
    while (polls < 200 && !(status[4] === 1'b0 && status[0] === 1'b1)) begin
      ahb_read(ADDRESS_STATUS, status, 1'b0);
      polls++;
    end
    if (!(status[4] === 1'b0 && status[0] === 1'b1)) begin
      fail($sformatf("STATUS stuck at %h, core not out of reset and stopped", status));
    end
  endtask

  // time of the last core_clk edge, for phase alignment
  time core_edge_time = 0;

  always @(posedge core_clk) begin
    core_edge_time = $time;
  end

  // wait for an hclk edge in one bin of the core_clk phase
  task automatic align_core_phase(input int phase, input int phases);
    int since;
    for (int k = 0; k < 400; k++) begin
      @(posedge hclk);
      since = int'($time - core_edge_time) % (2 * core_half);
      if (since * phases / (2 * core_half) == phase) begin
        return;
      end
    end
    fail($sformatf("no hclk edge found in core phase bin %0d of %0d", phase, phases));
  endtask

  function automatic logic [255:0] row_pattern(input int row, input int version);
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32 * w +: 32] = {8'(version), 8'(row), 8'(w), 8'hA5};
    end
    return data;
  endfunction

  task automatic write_row(input int row, input logic [255:0] data, input logic expect_error);
    for (int w = 0; w < 8; w++) begin
      ahb_write(12'h800 | 12'(row << 5) | 12'(w << 2), data[32 * w +: 32], expect_error);
    end
  endtask

  task automatic check_row(input int row, input logic [255:0] data);
    for (int w = 0; w < 8; w++) begin
      ahb_check(12'h800 | 12'(row << 5) | 12'(w << 2), data[32 * w +: 32]);
    end
  endtask

  task automatic check_sides_idle(input string where);
    if (dut.fabric_state !== 3'd0 || dut.request_q !== 1'b0) begin
      fail($sformatf("%s: fabric side not idle", where));
    end
    if (dut.core_state !== 3'd1 || dut.acknowledge_q !== 1'b0 || table_request !== 1'b0) begin
      fail($sformatf("%s: core side not idle", where));
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  `include "ahb_config_cases.svh"

endmodule
