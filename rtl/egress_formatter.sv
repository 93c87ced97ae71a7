// Egress formatter

module egress_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // permutation engine and stack sequencer
  input  logic         egress_reserve,
  input  logic         perm_done_valid,
  input  logic [1:0]   perm_done_context,
  input  logic [255:0] perm_done_digest,
  input  logic [6:0]   done_depth,
  output logic         egress_space,
  output logic         egress_idle,

  // AXI4-Stream master
  output logic [255:0] m_axis_tdata,
  output logic [1:0]   m_axis_tid,
  output logic [6:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic [6:0]   claimed;
  logic [6:0]   claimed_next;
  logic [6:0]   stored;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         read_pending;
  logic         buffer_write;
  logic         buffer_read;
  logic         beat_taken;
  logic [7:0]   write_tag;
  logic [255:0] buffer_write_data;
  logic [255:0] buffer_read_data;
  logic [7:0]   read_tag;
  logic         output_clock;

  assign beat_taken = m_axis_tvalid && m_axis_tready;

  // Count entries from reservation until the beat leaves. The space flag
  // keeps one entry in hand because a start decided while the flag is
  // sampled is reserved one cycle later. Both are formed for each outcome
  // of the cycle and picked last, since m_axis_tready arrives late.
  logic [6:0] claimed_up;
  logic [6:0] claimed_down;
  logic       space_next;

  assign claimed_up = claimed + 7'd1;
  assign claimed_down = claimed - 7'd1;

  always_comb begin
    case ({egress_reserve, beat_taken})
      2'b10: begin
        claimed_next = claimed_up;
        space_next = claimed_up <= 7'd62;
      end
      2'b01: begin
        claimed_next = claimed_down;
        space_next = claimed_down <= 7'd62;
      end
      default: begin
        claimed_next = claimed;
        space_next = claimed <= 7'd62;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 7'd0;
      egress_space <= 1'b1;
    end else begin
      claimed <= claimed_next;
      egress_space <= space_next;
    end
  end

  // Code context and depth into the eight spare bits of the digest (bit 31
  // of every element, zero in a canonical element). Depths 2 to 64 take
  // codes {context, depth - 2}; the code with the low six bits all one is
  // the depth-1 node of context 0 or 2, or the root when its context is 1.
  always_comb begin
    if (done_depth >= 7'd2) begin
      write_tag = {perm_done_context, 6'(done_depth - 7'd2)};
    end else if (done_depth == 7'd1) begin
      write_tag = {perm_done_context, 6'd63};
    end else begin
      write_tag = {2'd1, 6'd63};
    end
    buffer_write_data = perm_done_digest;
    for (int i = 0; i < 8; i++) begin
      buffer_write_data[32*i + 31] = write_tag[i];
    end
  end

  // Write every result in arrival order; a read waits for a free port
  assign buffer_write = perm_done_valid;
  assign buffer_read = !buffer_write && stored != 7'd0 && !m_axis_tvalid && !read_pending;

  sram_64x256 u_egress_ram (
    .clk          (clk),
    .test_enable  (test_mode),
    .chip_enable  (buffer_write || buffer_read),
    .write_enable (buffer_write),
    .address      (buffer_write ? write_pointer : read_pointer),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + {6'd0, buffer_write} - {6'd0, buffer_read};
      read_pending <= buffer_read;
    end
  end

  // Load the output register straight from the macro
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_tag[i] = buffer_read_data[32*i + 31];
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int i = 0; i < 8; i++) begin
      m_axis_tdata[32*i +: 32] <= {1'b0, buffer_read_data[32*i +: 31]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tid <= 2'd0;
      m_axis_tuser <= 7'd0;
      m_axis_tlast <= 1'b0;
    end else if (read_pending) begin
      m_axis_tvalid <= 1'b1;
      if (read_tag[5:0] != 6'd63) begin
        m_axis_tid <= read_tag[7:6];
        m_axis_tuser <= {1'b0, read_tag[5:0]} + 7'd2;
        m_axis_tlast <= 1'b0;
      end else if (read_tag[7:6] == 2'd1) begin
        m_axis_tid <= 2'd0;
        m_axis_tuser <= 7'd0;
        m_axis_tlast <= 1'b1;
      end else begin
        m_axis_tid <= read_tag[7:6];
        m_axis_tuser <= 7'd1;
        m_axis_tlast <= 1'b0;
      end
    end else if (beat_taken) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  assign egress_idle = claimed == 7'd0;

endmodule
