// Stack context sequencer

module context_sequencer #(
  parameter logic [1:0] CONTEXT = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // updates from the dispatcher
  output logic        item_want,
  input  logic        item_grant,
  input  logic        item_arrive,
  input  logic        item_flush,
  input  logic [61:0] item_key,
  output logic        value_pending,
  input  logic        value_written,

  // next compression
  output logic        ready,
  output logic        operation_leaf,
  output logic        operation_right,
  output logic        operation_stacked,
  output logic [5:0]  operation_row,
  input  logic        start_grant,
  input  logic        merge_grant,
  input  logic [6:0]  merge_depth,
  output logic [61:0] key,

  // returning digest
  input  logic        done_arrive,
  output logic        done_store,
  output logic [5:0]  done_row,
  output logic        in_flight,
  output logic [6:0]  depth,

  // root merge
  output logic        merge_wait,
  output logic        top_empty,
  input  logic        merge_release,

  output logic        idle
);

  typedef enum logic [2:0] {
    ITEM_NONE,
    ITEM_WAIT,
    ITEM_KEY,
    ITEM_COMPARE,
    ITEM_READY
  } item_state_t;

  logic [61:0] next_key;
  logic        next_flush;
  item_state_t item_state;
  logic [6:0]  target;
  logic        closed;
  logic        path_valid;
  logic        running_held;
  logic [63:0] stack_valid;

  logic [63:0] path_bits;
  logic        running_right;
  logic [5:0]  depth_row;
  logic        update_ready;
  logic        fold_ready;
  logic        leaf_ready;
  logic        push_now;
  logic        top_reached;
  logic        empty_reached;
  logic        key_load;
  logic        above_target;
  logic        at_target;
  logic        next_key_clock;
  logic        key_clock;

  // Find the push depth from the top set bit of the key difference
  function automatic logic [6:0] split_depth(input logic [61:0] difference);
    split_depth = 7'd64;
    for (int i = 0; i < 62; i++) begin
      if (difference[i]) begin
        split_depth = 7'(64 - i);
      end
    end
  endfunction

  // Locate the running node: a right child waits in row 2, a left child in
  // its own row, which no stacked sibling can hold while it is on the path
  assign path_bits = {CONTEXT, key};
  assign depth_row = depth[5:0];
  assign done_row = running_right ? 6'd2 : depth_row;
  assign done_store = done_arrive && depth != 7'd0;

  // Choose the next step
  assign update_ready = item_state == ITEM_READY && !in_flight;
  assign fold_ready = update_ready && path_valid && running_held && above_target;
  assign push_now = update_ready && !next_flush && path_valid && running_held && at_target;
  assign leaf_ready = update_ready && !next_flush && !value_pending
                   && (!path_valid || (!running_held && at_target));
  assign top_reached = update_ready && next_flush && path_valid && running_held && depth == 7'd2;
  assign empty_reached = update_ready && next_flush && !path_valid;

  assign ready = fold_ready || leaf_ready;
  assign operation_leaf = !fold_ready;
  assign operation_right = running_right;
  assign operation_stacked = running_right && stack_valid[depth_row];
  assign operation_row = depth_row;

  // Track the update held for this context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_state <= ITEM_NONE;
      next_flush <= 1'b0;
      closed <= 1'b0;
      value_pending <= 1'b0;
    end else begin
      if (item_arrive) begin
        item_state <= ITEM_KEY;
        next_flush <= item_flush;
        value_pending <= !item_flush;
      end else if (item_grant) begin
        item_state <= ITEM_WAIT;
      end else if (item_state == ITEM_KEY) begin
        item_state <= ITEM_COMPARE;
      end else if (item_state == ITEM_COMPARE) begin
        item_state <= ITEM_READY;
      end else if (key_load || top_reached || empty_reached) begin
        item_state <= ITEM_NONE;
      end
      if (value_written) begin
        value_pending <= 1'b0;
      end
      if (item_arrive && item_flush) begin
        closed <= 1'b1;
      end else if (merge_release) begin
        closed <= 1'b0;
      end
    end
  end

  clock_gate u_next_key_gate (
    .clk         (clk),
    .enable      (item_arrive),
    .test_enable (test_mode),
    .gated_clk   (next_key_clock)
  );

  always_ff @(posedge next_key_clock) begin
    next_key <= item_key;
  end

  // Compute the push depth one cycle after the key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= 7'd64;
    end else if (item_state == ITEM_KEY) begin
      if (next_flush) begin
        target <= 7'd2;
      end else if (path_valid) begin
        target <= split_depth(next_key ^ key);
      end else begin
        target <= 7'd64;
      end
    end
  end

  // Compare the depth with the target a cycle ahead of their use. Both are
  // steady by then: the target one cycle after the key, the depth while the
  // engine runs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_target <= 1'b0;
      at_target <= 1'b0;
    end else begin
      above_target <= depth > target;
      at_target <= depth == target;
    end
  end

  // Take the new key as the path when its leaf starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_valid <= 1'b0;
    end else if (key_load) begin
      path_valid <= 1'b1;
    end else if (top_reached) begin
      path_valid <= 1'b0;
    end
  end

  assign key_load = leaf_ready && start_grant;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (test_mode),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key <= next_key;
  end

  // Follow the compression in the engine. The side of the node it produces
  // is looked up at the start to keep the path bit off the decision path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      running_held <= 1'b0;
      depth <= 7'd0;
      running_right <= 1'b0;
    end else begin
      if (start_grant) begin
        in_flight <= 1'b1;
        running_held <= 1'b0;
        depth <= fold_ready ? depth - 7'd1 : 7'd64;
        running_right <= fold_ready ? path_bits[6'(7'd65 - depth)] : next_key[0];
      end else if (merge_grant) begin
        in_flight <= 1'b1;
        running_held <= 1'b0;
        depth <= merge_depth;
        running_right <= merge_depth == 7'd1 && CONTEXT[1];
      end else if (done_arrive) begin
        in_flight <= 1'b0;
        running_held <= depth != 7'd0;
      end else if (push_now) begin
        running_held <= 1'b0;
      end
    end
  end

  // Push the left node in place and consume stacked siblings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_valid <= '0;
    end else if (push_now) begin
      stack_valid[depth_row] <= 1'b1;
    end else if (fold_ready && start_grant && operation_stacked) begin
      stack_valid[depth_row] <= 1'b0;
    end
  end

  // Wait for the merge at the flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_wait <= 1'b0;
      top_empty <= 1'b0;
    end else if (top_reached || empty_reached) begin
      merge_wait <= 1'b1;
      top_empty <= empty_reached;
    end else if (merge_release) begin
      merge_wait <= 1'b0;
      top_empty <= 1'b0;
    end
  end

  // Report state
  assign item_want = item_state == ITEM_NONE && !closed;
  assign idle = item_state == ITEM_NONE && !in_flight && !closed && !value_pending;

endmodule
