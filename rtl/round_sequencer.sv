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

  output logic [LANES-1:0][3:0][15:0] select_state,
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

  // Lowest pending element as a one-hot mask. Each bit looks at all lower
  // bits at once, so the mask does not ripple.
  function automatic logic [15:0] lowest_bit(input logic [15:0] mask);
    logic [15:0] result;
    for (int element = 0; element < 16; element++) begin
      result[element] = mask[element] && ((mask & ((16'd1 << element) - 16'd1)) == '0);
    end
    return result;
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

  // The same flags for the next cycle, and per lane whether a context keeps
  // a pending element after this cycle
  logic [3:0]              partial_next;
  logic [3:0]              forward_next;
  logic [3:0]              issuable_next;
  logic [LANES-1:0]        remaining [4];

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
    assign forward_next[c] = write_ahead_valid && !write_ahead_final && (write_ahead_context == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        forward[c] <= 1'b0;
      end else begin
        forward[c] <= forward_next[c];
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

  // Lane selection: partial round elements first, then full round elements.
  // Each lane grants one context as a one-hot vector, formed beside the lowest
  // pending element of every context, so that the operand select is a single
  // AND of the two and needs no decode. The contexts eligible for a lane are
  // registered a cycle ahead from the next phase, forward and pending state,
  // so that the grant is a short priority pick.
  logic [LANES-1:0][3:0]       grant;
  logic [LANES-1:0]            grant_valid;
  logic [LANES-1:0][1:0]       grant_context;
  logic [LANES-1:0][3:0]       grant_element;
  logic [LANES-1:0][3:0][15:0] lowest_mask;
  logic [LANES-1:0][3:0][3:0]  lowest_index;
  logic [15:0]                 taken [4];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_select
    localparam logic [15:0] ELEMENTS = lane_elements(lane);

    logic [3:0] candidate_next;
    logic [3:0] partial_candidate_next;
    logic [3:0] eligible;
    logic       offered;

    // A forwarded round refills the pending set, with element 0 alone for a
    // partial round
    for (genvar c = 0; c < 4; c++) begin : gen_candidate
      assign candidate_next[c] = issuable_next[c] && (forward_next[c] ? (!partial_next[c] || ELEMENTS[0]) : remaining[c][lane]);
      assign lowest_mask[lane][c] = lowest_bit(pending_now[c] & ELEMENTS);
      assign lowest_index[lane][c] = lowest(pending_now[c] & ELEMENTS);
    end

    assign partial_candidate_next = candidate_next & partial_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eligible <= '0;
        offered <= 1'b0;
      end else begin
        eligible <= (partial_candidate_next != '0) ? partial_candidate_next : candidate_next;
        offered <= candidate_next != '0;
      end
    end

    // Contexts 0 and 1 ahead of 2 and 3, the elder of each pair first
    assign grant[lane][0] = eligible[0] && (!elder[0] || !eligible[1]);
    assign grant[lane][1] = eligible[1] && (elder[0] || !eligible[0]);
    assign grant[lane][2] = eligible[2] && (!elder[1] || !eligible[3]) && !eligible[0] && !eligible[1];
    assign grant[lane][3] = eligible[3] && (elder[1] || !eligible[2]) && !eligible[0] && !eligible[1];

    assign grant_valid[lane] = offered;
    assign grant_context[lane] = {grant[lane][2] || grant[lane][3], grant[lane][1] || grant[lane][3]};

    always_comb begin
      grant_element[lane] = '0;
      constant_round[lane] = '0;
      for (int c = 0; c < 4; c++) begin
        if (grant[lane][c]) begin
          grant_element[lane] = grant_element[lane] | lowest_index[lane][c];
          constant_round[lane] = constant_round[lane] | round[c];
        end
      end
    end

    for (genvar c = 0; c < 4; c++) begin : gen_select
      assign select_state[lane][c] = (grant[lane][c] && !forward[c]) ? lowest_mask[lane][c] : '0;
    end

    assign select_forward[lane] = (grant[lane] & forward) != '0;
    assign constant_element[lane] = grant_element[lane];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      taken[c] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane][c]) begin
          taken[c] = taken[c] | lowest_mask[lane][c];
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

  // The first stage register is held for two cycles, one per half. The pick
  // is one-hot, and everything that it steers is formed per context beside
  // it.
  logic       pick_valid;
  logic [3:0] request_partial;
  logic [3:0] contender;
  logic [3:0] pick;

  assign pick_valid = (request != '0) && !first_valid;
  assign request_partial = request & partial;
  assign contender = (request_partial != '0) ? request_partial : request;

  // Contexts 0 and 1 ahead of 2 and 3, the elder of each pair first
  assign pick[0] = contender[0] && (!elder[0] || !contender[1]);
  assign pick[1] = contender[1] && (elder[0] || !contender[0]);
  assign pick[2] = contender[2] && (!elder[1] || !contender[3]) && !contender[0] && !contender[1];
  assign pick[3] = contender[3] && (elder[1] || !contender[2]) && !contender[0] && !contender[1];

  // Bypass the last lane results of a full round that enters on time
  logic [15:0] bypass_of [4];
  logic [3:0]  internal_of;
  logic [3:0]  final_of;
  logic [15:0] state_used [4];
  logic [15:0] bypass;

  for (genvar c = 0; c < 4; c++) begin : gen_pick_control
    always_comb begin
      bypass_of[c] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (last_valid[c][lane]) begin
          bypass_of[c] = bypass_of[c] | decode(last_element[c][lane]);
        end
      end
      if (partial[c] || requested[c] || start[c]) begin
        bypass_of[c] = '0;
      end
    end

    assign internal_of[c] = !start[c] && partial[c];
    assign final_of[c] = !start[c] && (round[c] == LAST_ROUND);

    // A bypassed element and element 0 of an internal round select no
    // state, so the first stage input mux is a single AND-OR
    assign state_used[c] = ~bypass_of[c] & ~{15'd0, internal_of[c]};
  end

  always_comb begin
    bypass = '0;
    for (int c = 0; c < 4; c++) begin
      if (pick[c]) begin
        bypass = bypass | bypass_of[c];
      end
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
        first_select[element][c] <= pick[c] && state_used[c][element];
      end
    end
  end

  always_ff @(posedge clk) begin
    first_context <= {pick[2] || pick[3], pick[1] || pick[3]};
    first_internal <= (pick & internal_of) != '0;
    first_bypass <= bypass;
    first_on_time <= (pick & requested) == '0;
    first_final <= (pick & final_of) != '0;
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
      assign lane_done[lane] = (mask == '0) || (single && grant[lane][c]);
      assign remaining[c][lane] = issuable[c] ? !lane_done[lane] : (mask != '0);
    end

    assign issue_done = &lane_done;

    phase_t phase_next;

    always_comb begin
      phase_next = phase[c];
      if (start[c]) begin
        phase_next = PHASE_WAIT;
      end else if (committing[c]) begin
        phase_next = PHASE_MATRIX;
      end else if (issuable[c] && issue_done) begin
        phase_next = PHASE_WAIT;
      end else if (forward[c]) begin
        phase_next = PHASE_ISSUE;
      end else if (write_valid && write_final && (write_context == 2'(c))) begin
        phase_next = PHASE_IDLE;
      end
    end

    assign issuable_next[c] = (phase_next == PHASE_ISSUE) || forward_next[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[c] <= PHASE_IDLE;
      end else begin
        phase[c] <= phase_next;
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

    assign partial_next[c] = (round_next >= FIRST_PARTIAL) && (round_next <= LAST_PARTIAL);

    always_ff @(posedge clk) begin
      round[c] <= round_next;
      partial[c] <= partial_next[c];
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
          last_valid[c][lane] <= grant[lane][c];
          last_element[c][lane] <= lowest_index[lane][c];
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
