// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 256;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold every functional input idle, resets released, scan selected
  smu_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .s_axis_tdata(256'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tid(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(),
    .hrdata(),
    .hresp(),
    .cfg_irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in phase at the shift period
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) hclk = ~hclk;

  int longest;
  int cycles;
  int seed;
  logic [CHAINS-1:0] history [$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    cycles = longest + PATTERN_BITS;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("scan shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Compare each scan_out with the bit driven chain_length cycles before, then drive the next bit
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          logic [CHAINS-1:0] sent;
          logic expected;
          sent = history[cycle - chain_length[chain]];
          expected = sent[chain] ^ chain_inverts[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            if (unknown[chain] == 0) $display("scan shift: chain %0d is unknown at cycle %0d", chain, cycle);
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) $display("scan shift: chain %0d gives %b at cycle %0d, expected %b", chain, scan_out[chain], cycle, expected);
            mismatches[chain]++;
          end
        end
      end
      history.push_back(CHAINS'($urandom));
      scan_in = history[cycle];
      if (cycle % 200 == 0) $display("scan shift: cycle %0d of %0d", cycle, cycles);
      @(negedge core_clk);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] >= PATTERN_BITS) begin
        $display("scan shift: chain %0d passed, %0d flops, %0d bits compared", chain, chain_length[chain], compared[chain]);
      end else begin
        $display("scan shift: chain %0d FAILED, %0d flops, %0d of %0d bits wrong, %0d unknown", chain,
                 chain_length[chain], mismatches[chain], compared[chain], unknown[chain]);
        failures++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    $finish(0);
  end

endmodule
