// Linear layer and state registers

module linear_layer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   perm_start_valid,
  input  logic [1:0]             perm_start_context,
  // Bit 31 of every element lane is zero and unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]           perm_start_left,
  input  logic [255:0]           perm_start_right,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][30:0] result_value,
  input  logic [LANES-1:0][1:0]  result_context,
  input  logic [LANES-1:0][3:0]  result_element,
  // Only lane 0 carries element 0, the partial round result
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][30:0] result_next,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [LANES-1:0][3:0][15:0] select_state,
  input  logic [LANES-1:0]       select_forward,
  output logic [LANES-1:0][30:0] issue_operand,

  input  logic                   first_valid,
  input  logic [1:0]             first_context,
  input  logic [15:0][3:0]       first_select,
  input  logic                   first_internal,
  input  logic [15:0]            first_bypass,
  input  logic                   first_on_time,
  input  logic                   first_final,

  output logic [255:0]           perm_done_digest
);

  localparam logic [63:0] MODULUS = 64'h7F00_0001;

  // Every row is non-negative and no wider than the sum it belongs to, so
  // the top bits of narrow rows are known zero and drop out in synthesis.
  typedef logic [36:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } pair_t;

  // Add three rows into a sum row and a carry row
  function automatic pair_t add3(input row_t a, input row_t b, input row_t c);
    pair_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  function automatic pair_t add4(input row_t a, input row_t b, input row_t c, input row_t d);
    pair_t first;
    first = add3(a, b, c);
    return add3(first.sum, first.carry, d);
  endfunction

  // Internal diagonal as rows: kind, shift and the offset that the rows carry
  localparam int KIND_NONE = 0;
  localparam int KIND_POWER = 1;
  localparam int KIND_TRIPLE = 2;
  localparam int KIND_NEGATIVE_POWER = 3;
  localparam int KIND_NEGATIVE_TRIPLE = 4;
  localparam int KIND_INVERSE = 5;
  localparam int KIND_NEGATIVE_INVERSE = 6;

  function automatic int diagonal_kind(input int element);
    case (element)
      1, 2, 5: return KIND_POWER;
      4: return KIND_TRIPLE;
      8: return KIND_NEGATIVE_POWER;
      7: return KIND_NEGATIVE_TRIPLE;
      3, 9, 10, 11: return KIND_INVERSE;
      6, 12, 13, 14, 15: return KIND_NEGATIVE_INVERSE;
      default: return KIND_NONE;
    endcase
  endfunction

  function automatic int diagonal_shift(input int element);
    case (element)
      2, 3, 6: return 1;
      5, 8: return 2;
      10, 13: return 3;
      14: return 4;
      9, 12: return 8;
      11, 15: return 24;
      default: return 0;
    endcase
  endfunction

  // Constant that cancels the offset of the diagonal rows, mod p
  function automatic logic [30:0] diagonal_constant(input int element);
    int          shift;
    logic [63:0] offset;
    shift = diagonal_shift(element);
    case (diagonal_kind(element))
      KIND_NEGATIVE_POWER: offset = (64'd1 << (31 + shift)) - 64'd1;
      KIND_NEGATIVE_TRIPLE: offset = (64'd1 << 32) + (64'd1 << 31) - 64'd2;
      KIND_INVERSE: offset = (64'd1 << 31) - (64'd1 << (31 - shift));
      KIND_NEGATIVE_INVERSE: offset = (64'd1 << (31 - shift)) + (64'd1 << 24) - 64'd2;
      default: offset = 64'd0;
    endcase
    offset = offset % MODULUS;
    return (offset == 64'd0) ? 31'd0 : 31'(MODULUS - offset);
  endfunction

  // Matrix pipeline tokens: stage k holds the first half of the token in
  // slot k and the second half of the token in slot k + 1.
  typedef struct packed {
    logic       valid;
    logic [1:0] context_index;
    logic       internal;
    logic       on_time;
    logic       final_round;
  } token_t;

  token_t token [1:5];

  assign token[1] = '{valid: first_valid, context_index: first_context, internal: first_internal,
                      on_time: first_on_time, final_round: first_final};

  for (genvar slot = 2; slot <= 5; slot++) begin : gen_token
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        token[slot] <= '0;
      end else begin
        token[slot] <= token[slot-1];
      end
    end
  end

  // Decode the stage controls a cycle ahead. Each select register that
  // steers a datapath is kept once per unit, so that it drives about 32
  // sinks and no decode sits in front of the wide muxes.
  logic       second_active;
  logic       third_active;
  logic       fifth_load;
  logic       digest_load;
  logic       partial_late_load;
  logic       partial_on_time_load;
  logic [3:0] partial_context;
  logic [7:0] second_upper;
  logic [7:0] second_internal;
  logic [1:0] block_upper;
  logic [1:0] block_internal;
  logic [7:0] lower_finished;
  logic [7:0] upper_finished;
  logic       subtract_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_active <= 1'b0;
      third_active <= 1'b0;
      fifth_load <= 1'b0;
      digest_load <= 1'b0;
      partial_late_load <= 1'b0;
      partial_on_time_load <= 1'b0;
    end else begin
      second_active <= token[1].valid || token[2].valid;
      third_active <= token[2].valid || token[3].valid;
      fifth_load <= token[3].valid ? token[3].internal : (token[4].valid && token[4].internal);
      digest_load <= token[3].valid && !token[3].internal && token[3].final_round;
      partial_late_load <= token[3].valid && token[3].internal && !token[3].on_time;
      partial_on_time_load <= token[3].valid && token[3].internal && token[3].on_time;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_partial_context
    always_ff @(posedge clk) begin
      partial_context[c] <= token[3].context_index == 2'(c);
    end
  end

  for (genvar unit = 0; unit < 8; unit++) begin : gen_unit_control
    (* keep *)
    always_ff @(posedge clk) begin
      second_upper[unit] <= !token[1].valid;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      second_internal[unit] <= token[1].valid ? token[1].internal : token[2].internal;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      lower_finished[unit] <= token[4].valid && token[4].internal;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      upper_finished[unit] <= token[5].valid && token[5].internal;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_block_control
    (* keep *)
    always_ff @(posedge clk) begin
      block_upper[slot] <= !token[1].valid;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      block_internal[slot] <= token[1].valid ? token[1].internal : token[2].internal;
    end
  end

  always_ff @(posedge clk) begin
    subtract_first <= token[4].valid && token[4].internal;
  end

  // Write-back buses: elements 0 to 7 and 8 to 15
  logic [30:0] reduced [8];
  logic [30:0] finished [8];
  logic [30:0] lower_data [8];
  logic [30:0] upper_data [8];

  for (genvar unit = 0; unit < 8; unit++) begin : gen_bus
    assign lower_data[unit] = lower_finished[unit] ? finished[unit] : reduced[unit];
    assign upper_data[unit] = upper_finished[unit] ? finished[unit] : reduced[unit];
  end

  // Unpack the start state
  logic [30:0] start_state [16];

  for (genvar element = 0; element < 8; element++) begin : gen_start
    assign start_state[element] = perm_start_left[32*element +: 31];
    assign start_state[element + 8] = perm_start_right[32*element +: 31];
  end

  // State registers
  logic [30:0] state [4][16];

  for (genvar c = 0; c < 4; c++) begin : gen_context
    logic start_write;

    assign start_write = perm_start_valid && (perm_start_context == 2'(c));

    for (genvar element = 0; element < 16; element++) begin : gen_element
      localparam int LANE = element % LANES;

      logic        lane_write;
      logic        matrix_write;
      logic        enable;
      logic        gated_clock;
      logic [30:0] matrix_value;
      logic [30:0] value;

      // Register the write of the matrix result for this element alone
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          matrix_write <= 1'b0;
        end else if (element < 8) begin
          matrix_write <= ((token[3].valid && !token[3].internal) && (token[3].context_index == 2'(c)))
                       || ((token[4].valid && token[4].internal) && (token[4].context_index == 2'(c)));
        end else begin
          matrix_write <= ((token[4].valid && !token[4].internal) && (token[4].context_index == 2'(c)))
                       || ((token[5].valid && token[5].internal) && (token[5].context_index == 2'(c)));
        end
      end

      assign lane_write = result_valid[LANE] && (result_context[LANE] == 2'(c)) && (result_element[LANE] == 4'(element));
      assign enable = lane_write || matrix_write || start_write;
      assign matrix_value = (element < 8) ? lower_data[element % 8] : upper_data[element % 8];

      clock_gate u_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(test_mode),
        .gated_clk  (gated_clock)
      );

      // Matrix results win over a lane result for the same element
      always_ff @(posedge gated_clock) begin
        if (matrix_write) begin
          value <= matrix_value;
        end else if (start_write) begin
          value <= start_state[element];
        end else begin
          value <= result_value[LANE];
        end
      end

      assign state[c][element] = value;
    end
  end

  // Operand registers of the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_operand
    logic [30:0] operand;
    logic [30:0] operand_q;

    // The state selects are one-hot and clear while the bus is forwarded
    always_comb begin
      operand = '0;
      for (int c = 0; c < 4; c++) begin
        for (int element = lane; element < 16; element += LANES) begin
          if (select_state[lane][c][element]) begin
            operand = operand | state[c][element];
          end
        end
      end
      if (select_forward[lane]) begin
        operand = operand | lower_data[lane];
      end
    end

    always_ff @(posedge clk) begin
      operand_q <= operand;
    end

    assign issue_operand[lane] = operand_q;
  end

  // Select the matrix inputs. Element 0 stays out of an internal round,
  // since it is in the lane, and a bypassed element takes the lane result.
  // The sequencer clears the state selects in both cases.
  logic [30:0] x [16];

  for (genvar element = 0; element < 16; element++) begin : gen_input
    localparam int LANE = element % LANES;

    logic [30:0] stored;

    always_comb begin
      stored = '0;
      for (int c = 0; c < 4; c++) begin
        if (first_select[element][c]) begin
          stored = stored | state[c][element];
        end
      end
    end

    assign x[element] = stored | (first_bypass[element] ? result_value[LANE] : '0);
  end

  // Column, block and total sums
  pair_t column [4];
  pair_t block [4];
  pair_t column_term [4];
  pair_t total;

  for (genvar index = 0; index < 4; index++) begin : gen_sums
    assign column[index] = add4(row_t'(x[index]), row_t'(x[index + 4]), row_t'(x[index + 8]), row_t'(x[index + 12]));
    assign block[index] = add4(row_t'(x[4*index]), row_t'(x[4*index + 1]), row_t'(x[4*index + 2]), row_t'(x[4*index + 3]));
  end

  for (genvar index = 0; index < 4; index++) begin : gen_column_term
    localparam int NEXT = (index + 1) % 4;

    assign column_term[index] = add4(column[index].sum, column[index].carry, column[NEXT].sum << 1, column[NEXT].carry << 1);
  end

  // Reduce the eight column rows as a balanced tree, four levels deep
  pair_t total_first [2];
  pair_t total_second [2];
  pair_t total_third;

  assign total_first[0] = add3(column[0].sum, column[0].carry, column[1].sum);
  assign total_first[1] = add3(column[1].carry, column[2].sum, column[2].carry);
  assign total_second[0] = add3(total_first[0].sum, total_first[0].carry, total_first[1].sum);
  assign total_second[1] = add3(total_first[1].carry, column[3].sum, column[3].carry);
  assign total_third = add3(total_second[0].sum, total_second[0].carry, total_second[1].sum);
  assign total = add3(total_third.sum, total_third.carry, total_second[1].carry);

  // First stage register, held for both halves
  logic        first_clock;
  logic [30:0] held_x [16];
  pair_t       held_block [4];
  pair_t       held_column_term [4];
  pair_t       held_total;

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_valid),
    .test_enable(test_mode),
    .gated_clk  (first_clock)
  );

  always_ff @(posedge first_clock) begin
    held_x <= x;
    held_block <= block;
    held_column_term <= column_term;
    held_total <= total;
  end

  // Second stage: per half, the block terms of its two blocks. An internal
  // round uses the total alone.
  pair_t block_term [2];

  for (genvar slot = 0; slot < 2; slot++) begin : gen_block_term
    row_t block_sum;
    row_t block_carry;

    assign block_sum = block_internal[slot] ? '0 : (block_upper[slot] ? held_block[slot + 2].sum : held_block[slot].sum);
    assign block_carry = block_internal[slot] ? '0 : (block_upper[slot] ? held_block[slot + 2].carry : held_block[slot].carry);
    assign block_term[slot] = add4(held_total.sum, held_total.carry, block_sum, block_carry);
  end

  // Second stage: reduce each element of the half to two rows
  logic [30:0] half_x [8];

  for (genvar unit = 0; unit < 8; unit++) begin : gen_half_x
    assign half_x[unit] = second_upper[unit] ? held_x[unit + 8] : held_x[unit];
  end

  pair_t compressed [8];

  for (genvar unit = 0; unit < 8; unit++) begin : gen_compress
    localparam int COLUMN = unit % 4;
    localparam int NEIGHBOUR = 4 * (unit / 4) + (COLUMN + 1) % 4;

    row_t diagonal_first [2];
    row_t diagonal_second [2];
    row_t diagonal_offset [2];
    row_t middle_first;
    row_t middle_second;
    row_t low_first;
    row_t low_second;
    pair_t left;
    pair_t right;
    pair_t merged;

    // Multiply by the diagonal entry with shifts and inversions. Division by
    // 2^k uses 2^-k = 2^(24-k) - 2^(31-k) mod p.
    for (genvar half = 0; half < 2; half++) begin : gen_diagonal
      localparam int ELEMENT = 8 * half + unit;
      localparam int KIND = diagonal_kind(ELEMENT);
      localparam int SHIFT = diagonal_shift(ELEMENT);

      assign diagonal_offset[half] = row_t'(diagonal_constant(ELEMENT));

      if (KIND == KIND_POWER) begin : gen_power
        assign diagonal_first[half] = row_t'(half_x[unit]) << SHIFT;
        assign diagonal_second[half] = '0;
      end else if (KIND == KIND_TRIPLE) begin : gen_triple
        assign diagonal_first[half] = row_t'(half_x[unit]) << 1;
        assign diagonal_second[half] = row_t'(half_x[unit]);
      end else if (KIND == KIND_NEGATIVE_POWER) begin : gen_negative_power
        logic [30+SHIFT:0] inverted;

        assign inverted = ~{half_x[unit], SHIFT'(0)};
        assign diagonal_first[half] = row_t'(inverted);
        assign diagonal_second[half] = '0;
      end else if (KIND == KIND_NEGATIVE_TRIPLE) begin : gen_negative_triple
        logic [31:0] doubled_inverted;
        logic [30:0] single_inverted;

        assign doubled_inverted = ~{half_x[unit], 1'b0};
        assign single_inverted = ~half_x[unit];
        assign diagonal_first[half] = row_t'(doubled_inverted);
        assign diagonal_second[half] = row_t'(single_inverted);
      end else if (KIND == KIND_INVERSE) begin : gen_inverse
        logic [SHIFT-1:0]  low;
        logic [30-SHIFT:0] high;
        logic [30:0]       rotated;

        assign low = half_x[unit][SHIFT-1:0];
        assign high = half_x[unit][30:SHIFT];
        assign rotated = {~low, high};
        assign diagonal_first[half] = row_t'(rotated);
        assign diagonal_second[half] = row_t'(low) << (24 - SHIFT);
      end else if (KIND == KIND_NEGATIVE_INVERSE) begin : gen_negative_inverse
        logic [SHIFT-1:0]  low;
        logic [30-SHIFT:0] high;
        logic [30:0]       rotated;
        logic [23:0]       low_inverted;

        assign low = half_x[unit][SHIFT-1:0];
        assign high = half_x[unit][30:SHIFT];
        assign rotated = {low, ~high};
        assign low_inverted = ~(24'(low) << (24 - SHIFT));
        assign diagonal_first[half] = row_t'(rotated);
        assign diagonal_second[half] = row_t'(low_inverted);
      end else begin : gen_none
        assign diagonal_first[half] = '0;
        assign diagonal_second[half] = '0;
      end
    end

    // External rows: column term, u[e] + 2 u[e+1]; internal rows: diagonal
    always_comb begin
      if (!second_internal[unit]) begin
        middle_first = held_column_term[COLUMN].sum;
        middle_second = held_column_term[COLUMN].carry;
        low_first = row_t'(half_x[unit]);
        low_second = row_t'(half_x[NEIGHBOUR]) << 1;
      end else begin
        middle_first = second_upper[unit] ? diagonal_first[1] : diagonal_first[0];
        middle_second = second_upper[unit] ? diagonal_second[1] : diagonal_second[0];
        low_first = second_upper[unit] ? diagonal_offset[1] : diagonal_offset[0];
        low_second = '0;
      end
    end

    assign left = add3(block_term[unit / 4].sum, block_term[unit / 4].carry, middle_first);
    assign right = add3(middle_second, low_first, low_second);
    assign merged = add3(left.sum, left.carry, right.sum);
    assign compressed[unit] = add3(merged.sum, merged.carry, right.carry);
  end

  // Second stage register
  logic  second_clock;
  pair_t third_rows [8];

  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_active),
    .test_enable(test_mode),
    .gated_clk  (second_clock)
  );

  always_ff @(posedge second_clock) begin
    third_rows <= compressed;
  end

  // Third stage: carry-propagate add. The sum is below 2^37.
  logic third_clock;
  row_t fourth_value [8];

  clock_gate u_third_gate (
    .clk        (clk),
    .enable     (third_active),
    .test_enable(test_mode),
    .gated_clk  (third_clock)
  );

  for (genvar unit = 0; unit < 8; unit++) begin : gen_third
    always_ff @(posedge third_clock) begin
      fourth_value[unit] <= third_rows[unit].sum + third_rows[unit].carry;
    end
  end

  // Fourth stage: fold bits 36 to 31 with 2^31 = 2^24 - 1 mod p, then
  // subtract p once. The fold row {h, 18 ones, ~h} is h (2^24 - 1) + 2^24 - 1,
  // and its excess goes into the constants.
  localparam logic [32:0] FOLD_LOW = 33'h1_FF00_0001;
  localparam logic [32:0] FOLD_HIGH = 33'(64'h1_FF00_0001 - MODULUS);

  for (genvar unit = 0; unit < 8; unit++) begin : gen_fourth
    // Bits above 30 only carry the sign of the upper candidate
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0]  high;
    logic [32:0] low;
    logic [32:0] fold;
    logic [32:0] lower;
    logic [32:0] sum;
    logic [32:0] carry;
    logic [32:0] upper;
    /* verilator lint_on UNUSEDSIGNAL */

    assign high = fourth_value[unit][36:31];
    assign low = 33'(fourth_value[unit][30:0]);
    assign fold = 33'({high, 18'h3FFFF, ~high});
    assign lower = low + fold + FOLD_LOW;
    assign sum = low ^ fold ^ FOLD_HIGH;
    assign carry = ((low & fold) | (low & FOLD_HIGH) | (fold & FOLD_HIGH)) << 1;
    assign upper = sum + carry;
    assign reduced[unit] = upper[32] ? lower[30:0] : upper[30:0];
  end

  // Hold an internal round for the fifth stage
  logic        fifth_clock;
  logic [30:0] fifth_value [8];

  clock_gate u_fourth_gate (
    .clk        (clk),
    .enable     (fifth_load),
    .test_enable(test_mode),
    .gated_clk  (fifth_clock)
  );

  always_ff @(posedge fifth_clock) begin
    fifth_value <= reduced;
  end

  // Keep the partial round result for the fifth stage, in both halves. A
  // round that runs late reads it from the state, and the lane may write it
  // in that cycle, so its result is taken directly then. A round on time
  // takes it from the lane a cycle before the lane's result register, so
  // that no select sits in front of the fifth stage adders.
  logic        partial_clock;
  logic [30:0] partial_stored;
  logic [30:0] partial_held;
  logic        partial_lane_write;

  always_comb begin
    partial_stored = '0;
    for (int c = 0; c < 4; c++) begin
      if (partial_context[c]) begin
        partial_stored = partial_stored | state[c][0];
      end
    end
  end

  assign partial_lane_write = result_valid[0] && partial_context[result_context[0]] && (result_element[0] == 4'd0);

  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (partial_late_load || partial_on_time_load),
    .test_enable(test_mode),
    .gated_clk  (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    if (partial_on_time_load) begin
      partial_held <= result_next[0];
    end else if (partial_lane_write) begin
      partial_held <= result_value[0];
    end else begin
      partial_held <= partial_stored;
    end
  end


  // Fifth stage: add the partial round result, or subtract it for element 0.
  // Subtraction adds ~r + 1, and the second candidate adds p as well.
  localparam logic [32:0] ADD_UPPER = 33'(64'h1_0000_0000 - MODULUS);
  localparam logic [32:0] SUBTRACT_UPPER = 33'(MODULUS + 64'd1 - 64'h8000_0000);

  function automatic logic [30:0] add_partial(input logic [30:0] value, input logic [30:0] partial, input logic subtract);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [30:0] addend;
    logic [32:0] left;
    logic [32:0] other;
    logic [32:0] upper_constant;
    logic [31:0] lower;
    logic [32:0] sum;
    logic [32:0] carry;
    logic [32:0] upper;
    logic        take_upper;
    /* verilator lint_on UNUSEDSIGNAL */
    addend = subtract ? ~partial : partial;
    left = 33'(value);
    other = 33'(addend);
    upper_constant = subtract ? SUBTRACT_UPPER : ADD_UPPER;
    lower = 32'(left) + 32'(other) + 32'(subtract);
    sum = left ^ other ^ upper_constant;
    carry = ((left & other) | (left & upper_constant) | (other & upper_constant)) << 1;
    upper = sum + carry;
    take_upper = subtract ? !lower[31] : upper[32];
    return take_upper ? upper[30:0] : lower[30:0];
  endfunction

  // Unit 0 forms the difference and the sum side by side and picks one
  // afterwards, so that the select of the subtraction does not lead its
  // adders.
  for (genvar unit = 0; unit < 8; unit++) begin : gen_fifth
    if (unit == 0) begin : gen_subtract
      assign finished[unit] = subtract_first ? add_partial(fifth_value[unit], partial_held, 1'b1) : add_partial(fifth_value[unit], partial_held, 1'b0);
    end else begin : gen_add
      assign finished[unit] = add_partial(fifth_value[unit], partial_held, 1'b0);
    end
  end

  // Digest register
  logic digest_clock;

  clock_gate u_digest_gate (
    .clk        (clk),
    .enable     (digest_load),
    .test_enable(test_mode),
    .gated_clk  (digest_clock)
  );

  for (genvar element = 0; element < 8; element++) begin : gen_digest
    logic [30:0] digest;

    always_ff @(posedge digest_clock) begin
      digest <= reduced[element];
    end

    assign perm_done_digest[32*element +: 32] = {1'b0, digest};
  end

endmodule
