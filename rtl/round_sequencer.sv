// Round sequencer

module round_sequencer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   perm_start_valid,
  input  logic [1:0]             perm_start_context,
  output logic [3:0]             perm_idle,
  output logic                   perm_done_valid,
  output logic [1:0]             perm_done_context,

  output logic [LANES-1:0]       issue_valid,
  output logic [LANES-1:0][30:0] issue_constant,
  output logic [LANES-1:0][1:0]  issue_context,
  output logic [LANES-1:0][3:0]  issue_element,

  output logic [LANES-1:0][4:0]  constant_round,
  output logic [LANES-1:0][3:0]  constant_element,
  input  logic [LANES-1:0][30:0] constant_value,

  output logic [LANES-1:0]       select_valid,
  output logic [LANES-1:0][1:0]  select_context,
  output logic [LANES-1:0][3:0]  select_element,
  output logic [LANES-1:0]       select_forward,

  output logic                   first_valid,
  output logic [1:0]             first_context,
  output logic [15:0][3:0]       first_select,
  output logic                   first_internal,
  output logic [15:0]            first_bypass,
  output logic                   first_on_time,
  output logic                   first_final
);

  localparam logic [4:0] FIRST_PARTIAL = 5'd4;
  localparam logic [4:0] LAST_PARTIAL = 5'd23;
  localparam logic [4:0] LAST_ROUND = 5'd27;

  // The initial layer counts as round 31, so that its commit wraps to 0
  localparam logic [4:0] INITIAL_ROUND = 5'd31;

  // Lane latency from the select cycle: the select registers add one cycle
  // ahead of the ten lane cycles. A full round enters the first matrix stage
  // in the cycle its last result arrives; a partial round four cycles
  // earlier, so that the fifth stage meets the result.
  localparam logic [3:0] FULL_WAIT = 4'd9;
  localparam logic [3:0] PARTIAL_WAIT = 4'd5;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ISSUE,
    PHASE_WAIT,
    PHASE_MATRIX
  } phase_t;

  // Elements that each lane carries
  function automatic logic [15:0] lane_elements(input int lane);
    logic [15:0] mask;
    mask = '0;
    for (int element = 0; element < 16; element++) begin
      if (element % LANES == lane) begin
        mask[element] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Lowest pending element
  function automatic logic [3:0] lowest(input logic [15:0] mask);
    logic [3:0] index;
    index = '0;
    for (int element = 15; element >= 0; element--) begin
      if (mask[element]) begin
        index = 4'(element);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] decode(input logic [3:0] index);
    return 16'd1 << index;
  endfunction

  // Context registers
  phase_t                  phase [4];
  logic [4:0]              round [4];
  logic [15:0]             pending [4];
  logic [3:0]              count [4];
  logic [3:0]              requested;
  logic [LANES-1:0]        last_valid [4];
  logic [LANES-1:0][3:0]   last_element [4];
  logic [1:0]              elder;

  logic [3:0]              start;
  logic [3:0]              partial;
  logic [3:0]              forward;
  logic [3:0]              issuable;
  logic [15:0]             pending_now [4];

  // Follow each matrix pass to the write of its first half: three cycles
  // after the first stage for a full round, four for a partial round. The
  // write is decoded a cycle ahead into registers.
  typedef struct packed {
    logic       valid;
    logic [1:0] context_index;
    logic       internal;
    logic       final_round;
  } pass_t;

  pass_t      pass [2:4];
  logic       write_valid;
  logic [1:0] write_context;
  logic       write_final;
  logic       write_ahead_valid;
  logic [1:0] write_ahead_context;
  logic       write_ahead_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass[2] <= '0;
      pass[3] <= '0;
      pass[4] <= '0;
    end else begin
      pass[2] <= '{valid: first_valid, context_index: first_context, internal: first_internal, final_round: first_final};
      pass[3] <= pass[2];
      pass[4] <= pass[3];
    end
  end

  assign write_ahead_valid = (pass[3].valid && !pass[3].internal) || (pass[4].valid && pass[4].internal);
  assign write_ahead_context = (pass[4].valid && pass[4].internal) ? pass[4].context_index : pass[3].context_index;
  assign write_ahead_final = pass[3].valid && !pass[3].internal && pass[3].final_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_ahead_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_context <= write_ahead_context;
    write_final <= write_ahead_final;
  end

  for (genvar c = 0; c < 4; c++) begin : gen_status
    assign start[c] = perm_start_valid && (perm_start_context == 2'(c));

    // The first half of the matrix result of this c is written this cycle,
    // and its first elements can go to the lanes straight from the bus.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        forward[c] <= 1'b0;
      end else begin
        forward[c] <= write_ahead_valid && !write_ahead_final && (write_ahead_context == 2'(c));
      end
    end

    assign issuable[c] = (phase[c] == PHASE_ISSUE) || forward[c];

    always_comb begin
      if (forward[c]) begin
        pending_now[c] = partial[c] ? 16'h0001 : 16'hFFFF;
      end else begin
        pending_now[c] = pending[c];
      end
    end
  end

  // Priority order: contexts 0 and 1 ahead of 2 and 3, the elder of each pair first
  logic [1:0] order [4];

  assign order[0] = {1'b0, elder[0]};
  assign order[1] = {1'b0, !elder[0]};
  assign order[2] = {1'b1, elder[1]};
  assign order[3] = {1'b1, !elder[1]};

  // Lane selection: partial round elements first, then full round elements
  logic [LANES-1:0]      grant_valid;
  logic [LANES-1:0][1:0] grant_context;
  logic [LANES-1:0][3:0] grant_element;
  logic [15:0]           taken [4];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_select
    localparam logic [15:0] ELEMENTS = lane_elements(lane);

    logic [3:0] candidate;

    for (genvar c = 0; c < 4; c++) begin : gen_candidate
      assign candidate[c] = issuable[c] && ((pending_now[c] & ELEMENTS) != '0);
    end

    always_comb begin
      grant_valid[lane] = 1'b0;
      grant_context[lane] = '0;
      for (int rank = 3; rank >= 0; rank--) begin
        if (candidate[order[rank]]) begin
          grant_valid[lane] = 1'b1;
          grant_context[lane] = order[rank];
        end
      end
      for (int rank = 3; rank >= 0; rank--) begin
        if (candidate[order[rank]] && partial[order[rank]]) begin
          grant_context[lane] = order[rank];
        end
      end
    end

    assign grant_element[lane] = lowest(pending_now[grant_context[lane]] & ELEMENTS);

    assign select_valid[lane] = grant_valid[lane];
    assign select_context[lane] = grant_context[lane];
    assign select_element[lane] = grant_element[lane];
    assign select_forward[lane] = grant_valid[lane] && forward[grant_context[lane]];

    assign constant_round[lane] = round[grant_context[lane]];
    assign constant_element[lane] = grant_element[lane];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      taken[c] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant_valid[lane] && (grant_context[lane] == 2'(c))) begin
          taken[c] = taken[c] | decode(grant_element[lane]);
        end
      end
    end
  end

  // Issue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_context <= grant_context;
    issue_element <= grant_element;
    issue_constant <= constant_value;
  end

  // Matrix requests. A start asks for its initial layer at once, since its
  // state is written in the start cycle.
  logic [3:0] committing;
  logic [3:0] request;

  for (genvar c = 0; c < 4; c++) begin : gen_request
    assign committing[c] = first_valid && (first_context == 2'(c));
    assign request[c] = ((phase[c] == PHASE_WAIT) && (count[c] == '0) && !committing[c]) || start[c];
  end

  logic       pick_valid;
  logic [1:0] pick;

  // The first stage register is held for two cycles, one per half
  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int rank = 3; rank >= 0; rank--) begin
      if (request[order[rank]] && !first_valid) begin
        pick_valid = 1'b1;
        pick = order[rank];
      end
    end
    for (int rank = 3; rank >= 0; rank--) begin
      if (request[order[rank]] && partial[order[rank]]) begin
        pick = order[rank];
      end
    end
  end

  // Bypass the last lane results of a full round that enters on time
  logic [15:0] bypass;

  always_comb begin
    bypass = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (last_valid[pick][lane]) begin
        bypass = bypass | decode(last_element[pick][lane]);
      end
    end
    if (partial[pick] || requested[pick] || start[pick]) begin
      bypass = '0;
    end
  end

  // First stage control, registered a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= pick_valid;
    end
  end

  // Keep one context select per state element, so that no register steers
  // the whole first stage input mux
  for (genvar element = 0; element < 16; element++) begin : gen_first_select
    (* keep *)
    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++) begin
        first_select[element][c] <= pick == 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    first_context <= pick;
    first_internal <= !start[pick] && partial[pick];
    first_bypass <= bypass;
    first_on_time <= !requested[pick];
    first_final <= !start[pick] && (round[pick] == LAST_ROUND);
  end

  // Context state
  for (genvar c = 0; c < 4; c++) begin : gen_context
    logic [15:0]      pending_next;
    logic [LANES-1:0] lane_done;
    logic             issue_done;

    assign pending_next = pending_now[c] & ~taken[c];

    // Find the last select cycle of a round from the pending count of each
    // lane alongside the grant, rather than from pending_next, which waits
    // for the granted element.
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_done
      localparam logic [15:0] ELEMENTS = lane_elements(lane);

      logic [15:0] mask;
      logic        single;

      assign mask = pending_now[c] & ELEMENTS;
      assign single = (mask & (mask - 16'd1)) == '0;
      assign lane_done[lane] = (mask == '0) || (single && grant_valid[lane] && (grant_context[lane] == 2'(c)));
    end

    assign issue_done = &lane_done;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[c] <= PHASE_IDLE;
      end else if (start[c]) begin
        phase[c] <= PHASE_WAIT;
      end else if (committing[c]) begin
        phase[c] <= PHASE_MATRIX;
      end else if (issuable[c] && issue_done) begin
        phase[c] <= PHASE_WAIT;
      end else if (forward[c]) begin
        phase[c] <= PHASE_ISSUE;
      end else if (write_valid && write_final && (write_context == 2'(c))) begin
        phase[c] <= PHASE_IDLE;
      end
    end

    logic [4:0] round_next;

    always_comb begin
      round_next = round[c];
      if (start[c]) begin
        round_next = INITIAL_ROUND;
      end else if (committing[c] && (round[c] != LAST_ROUND)) begin
        round_next = round[c] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      round[c] <= round_next;
      partial[c] <= (round_next >= FIRST_PARTIAL) && (round_next <= LAST_PARTIAL);
    end

    always_ff @(posedge clk) begin
      if (issuable[c]) begin
        pending[c] <= pending_next;
      end
    end

    always_ff @(posedge clk) begin
      if (start[c]) begin
        count[c] <= '0;
      end else if (issuable[c] && issue_done) begin
        count[c] <= partial[c] ? PARTIAL_WAIT : FULL_WAIT;
      end else if (count[c] != '0) begin
        count[c] <= count[c] - 4'd1;
      end
    end

    // Note whether the request has waited, which rules out the bypass
    always_ff @(posedge clk) begin
      if (issuable[c] && issue_done) begin
        requested[c] <= 1'b0;
      end else if (request[c]) begin
        requested[c] <= 1'b1;
      end
    end

    // Record the elements of the latest select cycle
    always_ff @(posedge clk) begin
      if (taken[c] != '0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          last_valid[c][lane] <= grant_valid[lane] && (grant_context[lane] == 2'(c));
          last_element[c][lane] <= grant_element[lane];
        end
      end
    end
  end

  // The c that most recently began a round yields within its pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elder <= '0;
    end else if (first_valid) begin
      elder[first_context[1]] <= !first_context[0];
    end
  end

  // Completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perm_done_valid <= 1'b0;
    end else begin
      perm_done_valid <= write_valid && write_final;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_final) begin
      perm_done_context <= write_context;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_idle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        perm_idle[c] <= 1'b1;
      end else if (start[c]) begin
        perm_idle[c] <= 1'b0;
      end else if (perm_done_valid && (perm_done_context == 2'(c))) begin
        perm_idle[c] <= 1'b1;
      end
    end
  end

endmodule
