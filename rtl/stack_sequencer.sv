// Stack sequencer

module stack_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // ingress dispatcher
  input  logic [3:0]   update_available,
  output logic         update_request,
  output logic [1:0]   update_request_context,
  input  logic         update_valid,
  input  logic [1:0]   update_context,
  input  logic         update_flush,
  input  logic [63:0]  update_key,
  input  logic [255:0] update_value,

  // permutation engine
  output logic         perm_start_valid,
  output logic [1:0]   perm_start_context,
  output logic [255:0] perm_start_left,
  output logic [255:0] perm_start_right,
  input  logic [3:0]   perm_idle,
  input  logic         perm_done_valid,
  input  logic [1:0]   perm_done_context,
  input  logic [255:0] perm_done_digest,

  // defaults table port
  input  logic         table_request,
  input  logic         table_write,
  input  logic [5:0]   table_row,
  input  logic [255:0] table_write_data,
  output logic         table_grant,
  output logic [255:0] table_read_data,

  // egress formatter
  input  logic         egress_space,
  output logic         egress_reserve,
  output logic [6:0]   done_depth,

  output logic         sequencer_idle
);

  typedef enum logic [2:0] {
    MERGE_IDLE,
    MERGE_LOWER,
    MERGE_UPPER,
    MERGE_JOIN,
    MERGE_ROOT
  } merge_state_t;

  // Capture sources, one-hot: bits 0 to 3 are the stacks
  localparam int DEFAULTS = 4;
  localparam int KEY_WORDS = 5;

  logic [3:0]   item_want;
  logic [3:0]   item_grant;
  logic [3:0]   value_pending;
  logic [3:0]   value_written;
  logic [3:0]   ready;
  logic [3:0]   operation_leaf;
  logic [3:0]   operation_right;
  logic [3:0]   operation_stacked;
  logic [5:0]   operation_row [4];
  logic [3:0]   start_grant;
  logic [3:0]   merge_grant;
  logic [6:0]   merge_depth;
  logic [61:0]  key [4];
  logic [3:0]   done_store;
  logic [5:0]   done_row [4];
  logic [3:0]   in_flight;
  logic [6:0]   depth [4];
  logic [3:0]   merge_wait;
  logic [3:0]   top_empty;
  logic [3:0]   merge_release;
  logic [3:0]   context_idle;

  logic         update_outstanding;
  logic         value_clock;
  logic [255:0] value_register;

  logic [3:0]   stack_read;
  logic [5:0]   stack_read_row [4];
  logic [3:0]   stack_write;
  logic [255:0] stack_write_data;
  logic [255:0] stack_read_data [4];

  logic         defaults_read;
  logic         table_waited;
  logic [255:0] defaults_read_data;

  merge_state_t merge_state;
  logic         decide_allowed;
  logic         merge_issue;
  logic [3:0]   start_request;
  logic [1:0]   chosen;
  logic         decide;
  logic [3:0]   first_read;
  logic [5:0]   first_row;
  logic [4:0]   decide_left;
  logic [5:0]   decide_right;
  logic         decide_second;
  logic [1:0]   decide_context;
  logic [3:0]   decide_release;
  logic         decide_root;
  logic         decide_defaults;
  logic [5:0]   decide_defaults_row;

  logic         read_valid;
  logic [3:0]   read_stack;
  logic [5:0]   read_row;
  logic         read_root;
  logic         read_defaults;
  logic [5:0]   read_defaults_row;
  logic         read_second;
  logic [5:0]   read_second_row;
  logic [4:0]   read_left;
  logic [5:0]   read_right;
  logic [1:0]   read_context;
  logic [3:0]   read_release;

  logic         capture_valid;
  logic [4:0]   capture_left;
  logic [5:0]   capture_right;
  logic         capture_second;
  logic [5:0]   second_row;
  logic [1:0]   capture_context;
  logic [3:0]   capture_release;
  logic [3:0]   start_release;
  logic [255:0] left_data;
  logic [255:0] right_data;
  logic [255:0] key_words;
  logic         left_clock;
  logic         right_clock;
  logic         unused_key_bits;

  // Context bits of the key are implied by update_context
  assign unused_key_bits = ^update_key[63:62];

  // Contexts
  for (genvar c = 0; c < 4; c++) begin : gen_context
    context_sequencer #(
      .CONTEXT (2'(c))
    ) u_context (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .item_want         (item_want[c]),
      .item_grant        (item_grant[c]),
      .item_arrive       (update_valid && update_context == 2'(c)),
      .item_flush        (update_flush),
      .item_key          (update_key[61:0]),
      .value_pending     (value_pending[c]),
      .value_written     (value_written[c]),
      .ready             (ready[c]),
      .operation_leaf    (operation_leaf[c]),
      .operation_right   (operation_right[c]),
      .operation_stacked (operation_stacked[c]),
      .operation_row     (operation_row[c]),
      .start_grant       (start_grant[c]),
      .merge_grant       (merge_grant[c]),
      .merge_depth       (merge_depth),
      .key               (key[c]),
      .done_arrive       (perm_done_valid && perm_done_context == 2'(c)),
      .done_store        (done_store[c]),
      .done_row          (done_row[c]),
      .in_flight         (in_flight[c]),
      .depth             (depth[c]),
      .merge_wait        (merge_wait[c]),
      .top_empty         (top_empty[c]),
      .merge_release     (merge_release[c]),
      .idle              (context_idle[c])
    );
  end

  // Request one update at a time, so that the value register is free
  round_robin_arbiter #(
    .WIDTH (4)
  ) u_request_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ((update_outstanding || (|value_pending)) ? 4'b0000 : (item_want & update_available)),
    .grant   (item_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_request <= 1'b0;
      update_request_context <= 2'd0;
      update_outstanding <= 1'b0;
    end else begin
      update_request <= |item_grant;
      update_request_context <= {item_grant[3] || item_grant[2], item_grant[3] || item_grant[1]};
      if (|item_grant) begin
        update_outstanding <= 1'b1;
      end else if (update_valid) begin
        update_outstanding <= 1'b0;
      end
    end
  end

  // Hold the value until its stack write
  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (test_mode),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    value_register <= update_value;
  end

  // Write returning digests and values into the stacks over one shared bus.
  // A digest is written in its done cycle; a value waits for a free cycle.
  for (genvar c = 0; c < 4; c++) begin : gen_value
    assign value_written[c] = value_pending[c] && !perm_done_valid && !stack_read[c];
  end

  assign stack_write = done_store | value_written;
  assign stack_write_data = perm_done_valid ? perm_done_digest : value_register;

  sram_64x256 u_stack_ram0 (
    .clk          (clk),
    .test_enable  (test_mode),
    .chip_enable  (stack_read[0] || stack_write[0]),
    .write_enable (stack_write[0]),
    .address      (stack_read[0] ? stack_read_row[0] : (done_store[0] ? done_row[0] : 6'd1)),
    .write_data   (stack_write_data),
    .read_data    (stack_read_data[0])
  );

  sram_64x256 u_stack_ram1 (
    .clk          (clk),
    .test_enable  (test_mode),
    .chip_enable  (stack_read[1] || stack_write[1]),
    .write_enable (stack_write[1]),
    .address      (stack_read[1] ? stack_read_row[1] : (done_store[1] ? done_row[1] : 6'd1)),
    .write_data   (stack_write_data),
    .read_data    (stack_read_data[1])
  );

  sram_64x256 u_stack_ram2 (
    .clk          (clk),
    .test_enable  (test_mode),
    .chip_enable  (stack_read[2] || stack_write[2]),
    .write_enable (stack_write[2]),
    .address      (stack_read[2] ? stack_read_row[2] : (done_store[2] ? done_row[2] : 6'd1)),
    .write_data   (stack_write_data),
    .read_data    (stack_read_data[2])
  );

  sram_64x256 u_stack_ram3 (
    .clk          (clk),
    .test_enable  (test_mode),
    .chip_enable  (stack_read[3] || stack_write[3]),
    .write_enable (stack_write[3]),
    .address      (stack_read[3] ? stack_read_row[3] : (done_store[3] ? done_row[3] : 6'd1)),
    .write_data   (stack_write_data),
    .read_data    (stack_read_data[3])
  );

  // Merge the four quarters once every context holds its depth-2 node
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_state <= MERGE_IDLE;
    end else begin
      case (merge_state)
        MERGE_IDLE: begin
          if (&merge_wait && !(|in_flight)) begin
            merge_state <= MERGE_LOWER;
          end
        end
        MERGE_LOWER: begin
          if (merge_issue) begin
            merge_state <= MERGE_UPPER;
          end
        end
        MERGE_UPPER: begin
          if (merge_issue) begin
            merge_state <= MERGE_JOIN;
          end
        end
        MERGE_JOIN: begin
          if (!in_flight[0] && !in_flight[2]) begin
            merge_state <= MERGE_ROOT;
          end
        end
        MERGE_ROOT: begin
          if (merge_issue) begin
            merge_state <= MERGE_IDLE;
          end
        end
        default: begin
          merge_state <= MERGE_IDLE;
        end
      endcase
    end
  end

  // Decide one start a cycle, the merge first. The table window gets the
  // defaults port in any cycle that no decision reads it, and a refused
  // table request holds decisions back for a cycle.
  assign decide_allowed = egress_space && !read_second && !table_waited;
  assign start_request = (decide_allowed && (merge_state == MERGE_IDLE || merge_state == MERGE_JOIN))
                       ? (ready & perm_idle) : 4'b0000;

  round_robin_arbiter #(
    .WIDTH (4)
  ) u_start_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (start_request),
    .grant   (start_grant)
  );

  assign chosen = {start_grant[3] || start_grant[2], start_grant[3] || start_grant[1]};

  always_comb begin
    merge_issue = 1'b0;
    merge_grant = 4'b0000;
    merge_depth = 7'd1;
    decide = |start_grant;
    first_read = start_grant;
    first_row = 6'd1;
    decide_defaults = 1'b0;
    decide_defaults_row = operation_row[chosen];
    decide_left = 5'd0;
    decide_right = 6'd0;
    decide_second = 1'b0;
    decide_context = chosen;
    decide_release = 4'b0000;
    decide_root = 1'b0;

    // Place the operands of a fold or a leaf
    if (operation_leaf[chosen]) begin
      decide_left[{1'b0, chosen}] = 1'b1;
      decide_right[KEY_WORDS] = 1'b1;
    end else if (!operation_right[chosen]) begin
      first_row = operation_row[chosen];
      decide_defaults = decide;
      decide_left[{1'b0, chosen}] = 1'b1;
      decide_right[DEFAULTS] = 1'b1;
    end else if (!operation_stacked[chosen]) begin
      first_row = 6'd2;
      decide_defaults = decide;
      decide_left[DEFAULTS] = 1'b1;
      decide_right[{1'b0, chosen}] = 1'b1;
    end else begin
      first_row = 6'd2;
      decide_right[{1'b0, chosen}] = 1'b1;
      decide_second = 1'b1;
    end

    // Place the merge operands instead
    if (decide_allowed) begin
      case (merge_state)
        MERGE_LOWER: begin
          merge_issue = perm_idle[0];
        end
        MERGE_UPPER: begin
          merge_issue = perm_idle[2];
        end
        MERGE_ROOT: begin
          merge_issue = perm_idle[0];
        end
        default: begin
        end
      endcase
    end
    if (merge_issue) begin
      decide = 1'b1;
      decide_second = 1'b0;
      decide_left = 5'd0;
      decide_right = 6'd0;
      decide_defaults_row = 6'd2;
      first_row = 6'd2;
      case (merge_state)
        MERGE_LOWER: begin
          merge_grant = 4'b0001;
          first_read = {2'b00, !top_empty[1], !top_empty[0]};
          decide_defaults = top_empty[0] || top_empty[1];
          decide_left[top_empty[0] ? DEFAULTS : 0] = 1'b1;
          decide_right[top_empty[1] ? DEFAULTS : 1] = 1'b1;
          decide_context = 2'd0;
          decide_release = 4'b0010;
        end
        MERGE_UPPER: begin
          merge_grant = 4'b0100;
          first_read = {!top_empty[3], !top_empty[2], 2'b00};
          decide_defaults = top_empty[2] || top_empty[3];
          decide_left[top_empty[2] ? DEFAULTS : 2] = 1'b1;
          decide_right[top_empty[3] ? DEFAULTS : 3] = 1'b1;
          decide_context = 2'd2;
          decide_release = 4'b1000;
        end
        default: begin
          merge_grant = 4'b0001;
          merge_depth = 7'd0;
          decide_root = 1'b1;
          first_read = 4'b0101;
          decide_defaults = 1'b0;
          decide_left[0] = 1'b1;
          decide_right[2] = 1'b1;
          decide_context = 2'd0;
          decide_release = 4'b0101;
        end
      endcase
    end
  end

  // Register the decision, so that the macro pins and the reservation
  // come straight from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_stack <= 4'b0000;
      read_defaults <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_valid <= decide;
      read_stack <= decide ? first_read : 4'b0000;
      read_defaults <= decide && decide_defaults;
      read_second <= decide && decide_second;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      read_row <= first_row;
      read_root <= decide_root;
      read_defaults_row <= decide_defaults_row;
      read_left <= decide_left;
      read_right <= decide_right;
      read_context <= decide_context;
      read_release <= decide_release;
      read_second_row <= operation_row[chosen];
    end
  end

  assign egress_reserve = read_valid;

  // Issue the stack reads, a stacked sibling one cycle after the rest
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      stack_read[c] = read_stack[c];
      stack_read_row[c] = (read_root && c == 0) ? 6'd1 : read_row;
      if (capture_valid && capture_second && capture_context == 2'(c)) begin
        stack_read[c] = 1'b1;
        stack_read_row[c] = second_row;
      end
    end
  end

  // Share the defaults port with the table window
  assign defaults_read = read_defaults;
  assign table_grant = table_request && !defaults_read;
  assign table_read_data = defaults_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_waited <= 1'b0;
    end else begin
      table_waited <= table_request && !table_grant;
    end
  end

  sram_64x256 u_defaults_ram (
    .clk          (clk),
    .test_enable  (test_mode),
    .chip_enable  (defaults_read || table_grant),
    .write_enable (table_grant && table_write),
    .address      (defaults_read ? read_defaults_row : table_row),
    .write_data   (table_write_data),
    .read_data    (defaults_read_data)
  );

  // Capture the operands the cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_second <= 1'b0;
      capture_left <= 5'd0;
      capture_right <= 6'd0;
      capture_context <= 2'd0;
      capture_release <= 4'b0000;
    end else if (capture_valid && capture_second) begin
      capture_second <= 1'b0;
      capture_left <= 5'd1 << capture_context;
      capture_right <= 6'd0;
    end else begin
      capture_valid <= read_valid;
      capture_second <= read_second;
      capture_left <= read_left;
      capture_right <= read_right;
      capture_context <= read_context;
      capture_release <= read_release;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      second_row <= read_second_row;
    end
  end

  // Leaf right half: four 16-bit key chunks, three zeros and a one
  always_comb begin
    logic [63:0] leaf_key;
    leaf_key = {capture_context, key[capture_context]};
    key_words = {32'd1, 96'd0,
                 16'd0, leaf_key[63:48], 16'd0, leaf_key[47:32],
                 16'd0, leaf_key[31:16], 16'd0, leaf_key[15:0]};
  end

  always_comb begin
    left_data = {256{capture_left[DEFAULTS]}} & defaults_read_data;
    right_data = ({256{capture_right[DEFAULTS]}} & defaults_read_data)
               | ({256{capture_right[KEY_WORDS]}} & key_words);
    for (int c = 0; c < 4; c++) begin
      left_data = left_data | ({256{capture_left[c]}} & stack_read_data[c]);
      right_data = right_data | ({256{capture_right[c]}} & stack_read_data[c]);
    end
  end

  clock_gate u_left_gate (
    .clk         (clk),
    .enable      (capture_valid && (|capture_left)),
    .test_enable (test_mode),
    .gated_clk   (left_clock)
  );

  clock_gate u_right_gate (
    .clk         (clk),
    .enable      (capture_valid && (|capture_right)),
    .test_enable (test_mode),
    .gated_clk   (right_clock)
  );

  always_ff @(posedge left_clock) begin
    perm_start_left <= left_data;
  end

  always_ff @(posedge right_clock) begin
    perm_start_right <= right_data;
  end

  // Start once both halves are in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perm_start_valid <= 1'b0;
      perm_start_context <= 2'd0;
      start_release <= 4'b0000;
    end else begin
      perm_start_valid <= capture_valid && !capture_second;
      if (capture_valid && !capture_second) begin
        perm_start_context <= capture_context;
        start_release <= capture_release;
      end else begin
        start_release <= 4'b0000;
      end
    end
  end

  // Release merged contexts in the cycle their operands are taken
  assign merge_release = perm_start_valid ? start_release : 4'b0000;

  // Tag the returning digest with the depth it produced
  assign done_depth = depth[perm_done_context];

  assign sequencer_idle = (&context_idle) && merge_state == MERGE_IDLE
                       && !read_valid && !capture_valid && !perm_start_valid && !update_outstanding;

endmodule
