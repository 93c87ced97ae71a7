// Ingress dispatcher
module ingress_dispatcher (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         core_enable,
  output logic         error_frame,
  output logic         error_canonical,
  output logic         error_order,

  output logic [3:0]   update_available,
  input  logic         update_request,
  input  logic [1:0]   update_request_context,
  output logic         update_valid,
  output logic [1:0]   update_context,
  output logic         update_flush,
  output logic [63:0]  update_key,
  output logic [255:0] update_value,
  output logic         dispatcher_idle
);

  // field modulus
  localparam logic [31:0] MODULUS = 32'h7F00_0001;

  // room kept free in every queue before a beat is taken
  localparam logic [6:0] ROOM_LIMIT = 7'd60;

  // bit of a queue word that marks a flush
  localparam int MARKER_BIT = 64;

  // frame states
  localparam logic [1:0] FRAME_FIRST = 2'd0;
  localparam logic [1:0] FRAME_VALUE = 2'd1;
  localparam logic [1:0] FRAME_DISCARD = 2'd2;

  // port
  logic         tready_q;
  logic         tready_next;
  logic         in_packet_next;
  logic         taking;
  logic         taking_flush;

  // beat register
  logic         beat_valid_q;
  logic [255:0] beat_data_q;
  logic         beat_key_q;
  logic         beat_value_q;
  logic         beat_flush_q;
  logic         beat_bad_q;

  // frame and checks
  logic [1:0]   frame_state;
  logic [1:0]   frame_state_next;
  logic         class_key;
  logic         class_value;
  logic         class_flush;
  logic         class_bad;
  logic [63:0]  pending_key_q;
  logic [1:0]   pending_context_q;
  logic         order_bad_q;
  logic         commit_q;
  logic [63:0]  previous_key [0:3];
  logic [3:0]   previous_valid;
  logic         error_frame_q;
  logic         error_canonical_q;
  logic         error_order_q;

  // queues
  logic [6:0]   head [0:3];
  logic [6:0]   tail [0:3];
  logic [6:0]   used [0:3];
  logic [3:0]   marker_mask_q;
  logic [3:0]   marker_mask_next;

  // read pipeline
  logic         request_accepted;
  logic         read_first_q;
  logic         read_second_q;
  logic         read_wait_q;
  logic [1:0]   read_wait_context_q;
  logic [1:0]   read_first_context_q;
  logic [1:0]   read_second_context_q;
  logic [3:0]   busy_q;
  logic         update_valid_q;
  logic [1:0]   update_context_q;
  logic         update_flush_q;
  logic [63:0]  update_key_q;

  // buffer port
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  // ---------------------------------------------------------------------
  // Port and beat register
  // ---------------------------------------------------------------------

  assign s_axis_tready = tready_q & reset_n;
  assign taking = s_axis_tvalid & s_axis_tready;
  assign taking_flush = taking & s_axis_tuser & s_axis_tlast;

  // classify each beat as it is taken
  always_comb begin
    frame_state_next = frame_state;
    class_key = 1'b0;
    class_value = 1'b0;
    class_flush = 1'b0;
    class_bad = 1'b0;
    if (taking) begin
      case (frame_state)
        FRAME_FIRST: begin
          if (!s_axis_tuser && !s_axis_tlast) begin
            class_key = 1'b1;
            frame_state_next = FRAME_VALUE;
          end else if (s_axis_tuser && s_axis_tlast) begin
            class_flush = 1'b1;
          end else if (s_axis_tuser) begin
            frame_state_next = FRAME_DISCARD;
          end else begin
            class_bad = 1'b1;
          end
        end
        FRAME_VALUE: begin
          if (!s_axis_tlast) begin
            frame_state_next = FRAME_DISCARD;
          end else begin
            frame_state_next = FRAME_FIRST;
            class_value = ~s_axis_tuser;
            class_bad = s_axis_tuser;
          end
        end
        default: begin
          if (s_axis_tlast) begin
            frame_state_next = FRAME_FIRST;
            class_bad = 1'b1;
          end
        end
      endcase
    end
  end

  assign in_packet_next = (frame_state_next != FRAME_FIRST);

  // find room in every queue
  logic room;

  always_comb begin
    room = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (used[c] > ROOM_LIMIT) begin
        room = 1'b0;
      end
    end
  end

  // A beat taken in this cycle is written in the next one, which must not be
  // a read slot. Reads fall two and three cycles after their request.
  assign tready_next = room
                     & (core_enable | in_packet_next)
                     & ~request_accepted
                     & ~read_wait_q
                     & ~taking_flush
                     & (marker_mask_next == 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tready_q <= 1'b0;
      frame_state <= FRAME_FIRST;
      beat_valid_q <= 1'b0;
      beat_key_q <= 1'b0;
      beat_value_q <= 1'b0;
      beat_flush_q <= 1'b0;
      beat_bad_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
      frame_state <= frame_state_next;
      beat_valid_q <= taking;
      beat_key_q <= class_key;
      beat_value_q <= class_value;
      beat_flush_q <= class_flush;
      beat_bad_q <= class_bad;
    end
  end

  // Load the beat data whenever tready is high, taken or not, so that
  // s_axis_tvalid does not drive the enables of 256 flops. The data is used
  // only in the cycle after a beat is taken, and marker words are written
  // while tready is low, so they still carry the flush beat.
  always_ff @(posedge clk) begin
    if (tready_q) begin
      beat_data_q <= s_axis_tdata;
    end
  end

  // ---------------------------------------------------------------------
  // Framing and checks
  // ---------------------------------------------------------------------

  logic         beat_key;
  logic         beat_value;
  logic         beat_flush;
  logic [1:0]   key_context;
  logic [63:0]  key_word;
  logic         key_in_order;
  logic         value_canonical;
  logic         commit;
  logic [63:0]  key_previous;

  assign key_word = beat_data_q[63:0];
  assign key_context = key_word[63:62];
  assign beat_key = beat_key_q;
  assign beat_value = beat_value_q;
  assign beat_flush = beat_flush_q;

  // compare the key with its context's previous key
  // The previous key is written a cycle after its commit to keep the commit
  // fanout small, so a key right behind it compares with the pending key.
  always_comb begin
    key_previous = previous_key[key_context];
    if (commit_q && pending_context_q == key_context) begin
      key_previous = pending_key_q;
    end
  end

  assign key_in_order = ~previous_valid[key_context] | (key_word > key_previous);

  // check every element of the value
  always_comb begin
    value_canonical = 1'b1;
    for (int e = 0; e < 8; e++) begin
      if (beat_data_q[32 * e +: 32] >= MODULUS) begin
        value_canonical = 1'b0;
      end
    end
  end

  assign commit = beat_value & value_canonical & ~order_bad_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 4'd0;
      commit_q <= 1'b0;
      error_frame_q <= 1'b0;
      error_canonical_q <= 1'b0;
      error_order_q <= 1'b0;
    end else begin
      commit_q <= commit;
      error_frame_q <= beat_bad_q;
      error_canonical_q <= beat_value & ~value_canonical;
      error_order_q <= beat_value & value_canonical & order_bad_q;
      if (commit) begin
        previous_valid[pending_context_q] <= 1'b1;
      end
      if (beat_flush) begin
        previous_valid <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_key) begin
      pending_key_q <= key_word;
      pending_context_q <= key_context;
      order_bad_q <= ~key_in_order;
    end
    if (commit_q) begin
      previous_key[pending_context_q] <= pending_key_q;
    end
  end

  // ---------------------------------------------------------------------
  // Buffer port
  // ---------------------------------------------------------------------

  logic         read_slot;
  logic         write_marker;
  logic [1:0]   marker_context;
  logic [1:0]   write_context;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         write_any;

  assign read_slot = read_first_q | read_second_q;

  // pick the lowest queue still owed a marker
  always_comb begin
    marker_context = 2'd3;
    for (int c = 3; c >= 0; c--) begin
      if (marker_mask_q[c]) begin
        marker_context = 2'(c);
      end
    end
  end

  // The flush beat writes the marker of queue 0 itself. The other three
  // follow in free cycles, and reads go first.
  assign write_marker = (marker_mask_q != 4'd0) & ~read_slot;

  always_comb begin
    marker_mask_next = marker_mask_q;
    if (beat_flush) begin
      marker_mask_next = 4'b1110;
    end else if (write_marker) begin
      marker_mask_next[marker_context] = 1'b0;
    end
  end

  always_comb begin
    write_context = marker_context;
    if (beat_key) begin
      write_context = key_context;
    end else if (beat_value) begin
      write_context = pending_context_q;
    end else if (beat_flush) begin
      write_context = 2'd0;
    end
  end

  assign write_pointer = tail[write_context][5:0] + {5'd0, beat_value};
  assign write_any = beat_key | beat_value | beat_flush | write_marker;

  always_comb begin
    read_pointer = head[read_first_context_q][5:0];
    if (read_second_q) begin
      read_pointer = head[read_second_context_q][5:0] + 6'd1;
    end
  end

  always_comb begin
    ram_enable = read_slot | write_any;
    ram_write = write_any & ~read_slot;
    ram_address = {write_context, write_pointer};
    if (read_first_q) begin
      ram_address = {read_first_context_q, read_pointer};
    end
    if (read_second_q) begin
      ram_address = {read_second_context_q, read_pointer};
    end
  end

  // mark key and flush words
  always_comb begin
    ram_write_data = beat_data_q;
    if (beat_key) begin
      ram_write_data[MARKER_BIT] = 1'b0;
    end
    if (beat_flush || write_marker) begin
      ram_write_data[MARKER_BIT] = 1'b1;
    end
  end

  sram_256x128 u_ingress_ram_lo (
    .clk          (clk),
    .test_enable  (test_mode),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data[127:0]),
    .read_data    (ram_read_data[127:0])
  );

  sram_256x128 u_ingress_ram_hi (
    .clk          (clk),
    .test_enable  (test_mode),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data[255:128]),
    .read_data    (ram_read_data[255:128])
  );

  // ---------------------------------------------------------------------
  // Queue pointers
  // ---------------------------------------------------------------------

  logic         head_flush;

  assign head_flush = ram_read_data[MARKER_BIT];

  for (genvar c = 0; c < 4; c++) begin : gen_queue
    logic tail_step_one;
    logic tail_step_two;

    assign tail_step_one = (beat_flush & (c == 0)) | (write_marker & (marker_context == 2'(c)));
    assign tail_step_two = commit & (pending_context_q == 2'(c));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head[c] <= 7'd0;
        tail[c] <= 7'd0;
        marker_mask_q[c] <= 1'b0;
      end else begin
        marker_mask_q[c] <= marker_mask_next[c];
        if (tail_step_two) begin
          tail[c] <= tail[c] + 7'd2;
        end else if (tail_step_one) begin
          tail[c] <= tail[c] + 7'd1;
        end
        if (read_second_q && read_second_context_q == 2'(c)) begin
          head[c] <= head[c] + (head_flush ? 7'd1 : 7'd2);
        end
      end
    end

    assign used[c] = tail[c] - head[c];
  end

  // ---------------------------------------------------------------------
  // Update interface
  // ---------------------------------------------------------------------

  // offer whole entries
  for (genvar c = 0; c < 4; c++) begin : gen_available
    assign update_available[c] = (used[c] != 7'd0) & ~busy_q[c] & ~read_wait_q;
  end

  assign request_accepted = update_request & update_available[update_request_context];

  // step the read pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_wait_q <= 1'b0;
      read_first_q <= 1'b0;
      read_second_q <= 1'b0;
      update_valid_q <= 1'b0;
      busy_q <= 4'd0;
    end else begin
      read_wait_q <= request_accepted;
      read_first_q <= read_wait_q;
      read_second_q <= read_first_q;
      update_valid_q <= read_second_q;
      if (request_accepted) begin
        busy_q[update_request_context] <= 1'b1;
      end
      if (update_valid_q) begin
        busy_q[update_context_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_wait_context_q <= update_request_context;
    read_first_context_q <= read_wait_context_q;
    read_second_context_q <= read_first_context_q;
    update_context_q <= read_second_context_q;
    if (read_second_q) begin
      update_key_q <= ram_read_data[63:0];
      update_flush_q <= head_flush;
    end
  end

  // The value comes straight from the macro outputs in the update cycle.
  assign update_valid = update_valid_q;
  assign update_context = update_context_q;
  assign update_flush = update_flush_q;
  assign update_key = update_key_q;
  assign update_value = ram_read_data;

  // report idle
  // Idle also needs tready low, so that no beat can be taken in the cycle in
  // which the core samples its stopped state.
  logic queues_empty;

  always_comb begin
    queues_empty = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (used[c] != 7'd0) begin
        queues_empty = 1'b0;
      end
    end
  end

  assign dispatcher_idle = ~tready_q
                         & ~beat_valid_q
                         & (frame_state == FRAME_FIRST)
                         & (marker_mask_q == 4'd0)
                         & queues_empty
                         & (busy_q == 4'd0);

  assign error_frame = error_frame_q;
  assign error_canonical = error_canonical_q;
  assign error_order = error_order_q;

endmodule
