// Four-state reset testbench
`timescale 1ns / 1ps

module reset_state_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 9;
  localparam int IDLE_CYCLES = 200;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire         s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [1:0]   m_axis_tid;
  wire [6:0]   m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire         cfg_irq;
  wire [15:0]  scan_out;

  // Hold every input idle, scan off
  smu_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(256'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .cfg_irq(cfg_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Start the fabric clock at an offset to the core clock
  real fabric_offset;
  initial begin
    if (!$value$plusargs("fabric_offset_ns=%f", fabric_offset)) fabric_offset = 0.0;
    #(fabric_offset);
    forever #(FABRIC_PERIOD / 2) hclk = ~hclk;
  end
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Check the control outputs once the resets are over
  bit checking = 1'b0;
  int core_faults = 0;
  int fabric_faults = 0;

  always @(negedge core_clk) begin
    if (checking && ^{s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out[14:0]} === 1'bx) begin
      if (core_faults < 5) begin
        $display("reset state: %.3f ns core outputs unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out[14:0] %b",
                 $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out[14:0]);
      end
      core_faults++;
    end
  end

  always @(negedge hclk) begin
    if (checking && ^{hreadyout, hresp, cfg_irq, scan_out[15]} === 1'bx) begin
      if (fabric_faults < 5) begin
        $display("reset state: %.3f ns fabric outputs unknown: hreadyout %b hresp %b cfg_irq %b scan_out[15] %b",
                 $realtime, hreadyout, hresp, cfg_irq, scan_out[15]);
      end
      fabric_faults++;
    end
  end

  // Assert both resets at once for the longer minimum, nine core cycles. The core reset
  // is released asynchronously; hresetn is an AHB input and is released after an hclk edge.
  realtime core_release;
  initial begin
    $display("reset state: fabric clock offset %.3f ns, all flops and memories start unknown", fabric_offset);
    core_release = CORE_RESET_CYCLES * CORE_PERIOD;
    #(core_release);
    core_rst_n = 1'b1;
    $display("reset state: core_rst_n released at %.3f ns after %0d core cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    int edges;
    edges = 0;
    while (edges < 2 || $realtime < CORE_RESET_CYCLES * CORE_PERIOD) begin
      @(posedge hclk);
      edges++;
    end
    #0.1;
    hresetn = 1'b1;
    $display("reset state: hresetn released at %.3f ns after %0d hclk edges", $realtime, edges);
  end

  initial begin
    wait (core_rst_n && hresetn);
    checking = 1'b1;
    $display("reset state: checking control outputs for %0d core cycles with idle inputs", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("reset state: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b hreadyout %b hresp %b cfg_irq %b scan_out %h",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp, cfg_irq, scan_out);
    $display("reset state: %0d core and %0d fabric samples unknown", core_faults, fabric_faults);
    if (core_faults == 0 && fabric_faults == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish(0);
  end

endmodule
