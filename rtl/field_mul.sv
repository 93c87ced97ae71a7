// KoalaBear modular multiply

module field_mul #(
  parameter int MULTIPLICAND_WIDTH = 31,
  parameter bit SQUARE = 1'b0,
  parameter bit CANONICAL = 1'b0,
  // A canonical multiply can form result_next from a copy of its last stage
  // registers, so that a load on result_next outside the unit does not share
  // the logic in front of the result register.
  parameter bit FORWARD_COPY = 1'b0,
  localparam int STAGES = CANONICAL ? 5 : 4,
  localparam int RESULT_WIDTH = CANONICAL ? 31 : 32
) (
  input  logic [STAGES-1:0]             stage_clock,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [30:0]                   multiplier,
  // Three times the multiplier, for the radix-4 rows of a multiply. A square
  // leaves it unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32:0]                   multiplier_triple,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [RESULT_WIDTH-1:0]       result,
  // The value that the result register takes at the next enabled edge
  output logic [RESULT_WIDTH-1:0]       result_next
);

  localparam int PRODUCT_WIDTH = MULTIPLICAND_WIDTH + 31;
  localparam int HIGH_WIDTH = MULTIPLICAND_WIDTH;
  // Fold sums stay below 2^35 for multiplicands of 31 or 32 bits
  localparam int FOLD_WIDTH = 35;
  localparam logic [63:0] MODULUS = 64'h7F00_0001;
  // A square packs the rows of x_i and x_(i+16), which never overlap, and a
  // multiply takes two multiplicand bits a row
  localparam int PARTIAL_ROWS = 16;
  localparam int FOLD_ROWS = 17;

  typedef logic [PRODUCT_WIDTH-1:0] product_row_t;
  typedef logic [FOLD_WIDTH-1:0] fold_row_t;

  // Rows left after some levels of 3:2 compression
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(int rows);
    int levels;
    levels = 0;
    for (int l = 0; l < 16; l++) begin
      if (rows_after(rows, l) > 2) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  localparam int PRODUCT_LEVELS = levels_to_two(PARTIAL_ROWS);
  localparam int FOLD_LEVELS = levels_to_two(FOLD_ROWS);

  // Fold constant: a multiple of the modulus at least as large as the ten
  // subtracted terms, plus the two's complement corrections of those terms.
  function automatic fold_row_t fold_offset();
    logic [63:0] largest;
    logic [63:0] multiple;
    logic [63:0] offset;
    largest = '0;
    for (int j = 0; j < 5; j++) begin
      largest = largest + 2 * ((64'd1 << (HIGH_WIDTH - 7 * j)) - 64'd1);
    end
    multiple = (largest + MODULUS - 64'd1) / MODULUS;
    offset = multiple * MODULUS;
    for (int j = 0; j < 5; j++) begin
      offset = offset + 2 * ((64'd1 << FOLD_WIDTH) - (64'd1 << (HIGH_WIDTH - 7 * j)) + 64'd1);
    end
    return fold_row_t'(offset);
  endfunction

  localparam fold_row_t FOLD_OFFSET = fold_offset();

  function automatic logic [2*PRODUCT_WIDTH-1:0] compress_product(
    product_row_t a,
    product_row_t b,
    product_row_t c
  );
    product_row_t sum;
    product_row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [2*FOLD_WIDTH-1:0] compress_fold(
    fold_row_t a,
    fold_row_t b,
    fold_row_t c
  );
    fold_row_t sum;
    fold_row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Partial products
  product_row_t partial [PARTIAL_ROWS];

  if (SQUARE) begin : gen_square_partial
    // Form x_i x_j once for i < j at weight 2^(i+j+1), and x_i alone at
    // 2^(2i). The multiplier carries the same value as the multiplicand.
    product_row_t square_term [31];

    for (genvar i = 0; i < 31; i++) begin : gen_term
      logic [30:0] pairs;
      logic        diagonal;

      assign pairs = multiplier[i] ? multiplicand[30:0] >> (i + 1) : '0;
      assign diagonal = multiplier[i] & multiplicand[i];
      assign square_term[i] = (product_row_t'(pairs) << (2 * i + 2)) | (product_row_t'(diagonal) << (2 * i));
    end

    for (genvar i = 0; i < 15; i++) begin : gen_pack
      assign partial[i] = square_term[i] | square_term[i + 16];
    end
    assign partial[15] = square_term[15];
  end else begin : gen_multiply_partial
    // Pick 0, 1, 2 or 3 times the multiplier for each pair of multiplicand
    // bits. The multiplicand arrives late, and the multiples are ready a
    // stage ahead, so the rows cost one select instead of an extra level of
    // compression.
    for (genvar i = 0; i < 16; i++) begin : gen_row
      logic [1:0]  digit;
      logic [32:0] multiple;

      if (2 * i + 1 < MULTIPLICAND_WIDTH) begin : gen_pair
        assign digit = multiplicand[2*i +: 2];
      end else begin : gen_single
        assign digit = {1'b0, multiplicand[2*i]};
      end

      always_comb begin
        case (digit)
          2'd1: multiple = 33'(multiplier);
          2'd2: multiple = {1'b0, multiplier, 1'b0};
          2'd3: multiple = multiplier_triple;
          default: multiple = '0;
        endcase
      end

      assign partial[i] = product_row_t'(multiple) << (2 * i);
    end
  end

  // Compress the partial products to two rows. Every row stays below the
  // product, so no carry is lost at the top bit and the two rows add up to the
  // product exactly.
  product_row_t product_tree [PRODUCT_LEVELS+1][PARTIAL_ROWS] /* verilator split_var */;

  for (genvar r = 0; r < PARTIAL_ROWS; r++) begin : gen_product_input
    assign product_tree[0][r] = partial[r];
  end

  for (genvar l = 0; l < PRODUCT_LEVELS; l++) begin : gen_product_level
    localparam int COUNT = rows_after(PARTIAL_ROWS, l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      assign {product_tree[l+1][2*g+1], product_tree[l+1][2*g]} =
        compress_product(product_tree[l][3*g], product_tree[l][3*g+1], product_tree[l][3*g+2]);
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : gen_pass
      assign product_tree[l+1][r-GROUPS] = product_tree[l][r];
    end

    for (genvar r = COUNT - GROUPS; r < PARTIAL_ROWS; r++) begin : gen_idle
      assign product_tree[l+1][r] = '0;
    end
  end

  // Stage 1 register
  product_row_t product_q [2];

  always_ff @(posedge stage_clock[0]) begin
    product_q[0] <= product_tree[PRODUCT_LEVELS][0];
    product_q[1] <= product_tree[PRODUCT_LEVELS][1];
  end

  // Fold the high part of both rows with 2^31 = 2^24 - 1 (mod p): each 7-bit
  // chunk of a high part is added at bit 24, and the high part shifted right
  // by 0, 7, 14, 21 and 28 bits is subtracted. Chunks and the shorter shifted
  // terms share rows where their bits do not overlap.
  fold_row_t fold_tree [FOLD_LEVELS+1][FOLD_ROWS] /* verilator split_var */;

  for (genvar r = 0; r < 2; r++) begin : gen_fold_terms
    logic [HIGH_WIDTH-1:0] high;

    assign high = product_q[r][PRODUCT_WIDTH-1:31];

    assign fold_tree[0][8*r] = fold_row_t'(product_q[r][30:0]);
    assign fold_tree[0][8*r+1] = (fold_row_t'(high[6:0]) << 24) | fold_row_t'({~high[HIGH_WIDTH-1:14]});
    assign fold_tree[0][8*r+2] = (fold_row_t'(high[13:7]) << 24) | fold_row_t'({~high[HIGH_WIDTH-1:21]});
    assign fold_tree[0][8*r+3] = (fold_row_t'(high[20:14]) << 24) | fold_row_t'({~high[HIGH_WIDTH-1:28]});
    assign fold_tree[0][8*r+4] = fold_row_t'(high[27:21]) << 24;
    assign fold_tree[0][8*r+5] = fold_row_t'(high[HIGH_WIDTH-1:28]) << 24;
    assign fold_tree[0][8*r+6] = fold_row_t'({~high});
    assign fold_tree[0][8*r+7] = fold_row_t'({~high[HIGH_WIDTH-1:7]});
  end
  assign fold_tree[0][16] = FOLD_OFFSET;

  // Compress the fold rows to two
  for (genvar l = 0; l < FOLD_LEVELS; l++) begin : gen_fold_level
    localparam int COUNT = rows_after(FOLD_ROWS, l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      assign {fold_tree[l+1][2*g+1], fold_tree[l+1][2*g]} =
        compress_fold(fold_tree[l][3*g], fold_tree[l][3*g+1], fold_tree[l][3*g+2]);
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : gen_pass
      assign fold_tree[l+1][r-GROUPS] = fold_tree[l][r];
    end

    for (genvar r = COUNT - GROUPS; r < FOLD_ROWS; r++) begin : gen_idle
      assign fold_tree[l+1][r] = '0;
    end
  end

  // Stage 2 register
  fold_row_t fold_q [2];

  always_ff @(posedge stage_clock[1]) begin
    fold_q[0] <= fold_tree[FOLD_LEVELS][0];
    fold_q[1] <= fold_tree[FOLD_LEVELS][1];
  end

  // Stage 3 register
  fold_row_t folded_q;

  always_ff @(posedge stage_clock[2]) begin
    folded_q <= fold_q[0] + fold_q[1];
  end

  // Fold the top four bits once more as top * 2^24 - top. The low 24 bits
  // lose top with a borrow, and bits 30 to 24 gain it. Both sides are formed
  // with and without the borrow and picked afterwards.
  logic [3:0]  top;
  logic [4:0]  low_nibble;
  logic [19:0] low_rest;
  logic [19:0] low_rest_less;
  logic        borrow;
  logic [23:0] low_difference;
  logic [7:0]  high_sum;
  logic [7:0]  high_sum_less;

  assign top = folded_q[34:31];
  assign low_nibble = {1'b0, folded_q[3:0]} - {1'b0, top};
  assign low_rest = folded_q[23:4];
  assign low_rest_less = low_rest - 20'd1;
  assign borrow = low_nibble[4] & ~|low_rest;
  assign low_difference = {low_nibble[4] ? low_rest_less : low_rest, low_nibble[3:0]};
  assign high_sum = {1'b0, folded_q[30:24]} + {4'd0, top};
  assign high_sum_less = high_sum - 8'd1;

  if (CANONICAL) begin : gen_canonical
    // Subtract p once, since the value is below 2p. A value in [p, 2p) has
    // bit 31 set or bits 30 to 24 all ones above a nonzero low part, and
    // subtracting p from it is adding 2^24 - 1 modulo 2^31.
    function automatic logic [30:0] canonical(input logic [23:0] low, input logic low_nonzero,
                                              input logic [7:0] high_plain, input logic [7:0] high_less,
                                              input logic low_borrow);
      logic [7:0] high;
      logic       over;
      high = low_borrow ? high_less : high_plain;
      over = high[7] | (&high[6:0] & low_nonzero);
      return over ? {high[6:0] + 7'(low_nonzero), low - 24'd1} : {high[6:0], low};
    endfunction

    // Stage 4 register
    logic [23:0] low_q;
    logic [7:0]  high_q;
    logic [7:0]  high_less_q;
    logic        borrow_q;
    // The low part's test for zero is formed ahead of the stage 4 register
    // rather than behind it, since stage 4 is the shorter of the two.
    logic        low_nonzero_q;

    always_ff @(posedge stage_clock[3]) begin
      low_q <= low_difference;
      high_q <= high_sum;
      high_less_q <= high_sum_less;
      borrow_q <= borrow;
      low_nonzero_q <= |low_difference;
    end

    // Stage 5 register
    logic [30:0] result_own;

    assign result_own = canonical(low_q, low_nonzero_q, high_q, high_less_q, borrow_q);

    always_ff @(posedge stage_clock[4]) begin
      result <= result_own;
    end

    if (FORWARD_COPY) begin : gen_forward
      // A second stage 4 register and reduction for result_next. The copy
      // holds the complement, so that synthesis does not merge it with the
      // stage 4 register above.
      // {low part, its test for zero, high sum, high sum less one, borrow}
      logic [41:0] copy_n;

      always_ff @(posedge stage_clock[3]) begin
        copy_n <= ~{low_difference, |low_difference, high_sum, high_sum_less, borrow};
      end

      assign result_next = canonical(~copy_n[41:18], ~copy_n[17], ~copy_n[16:9], ~copy_n[8:1], ~copy_n[0]);
    end else begin : gen_own
      assign result_next = result_own;
    end
  end else begin : gen_partial_result
    // Stage 4 register. The result stays below 2p and is not canonical.
    assign result_next = {borrow ? high_sum_less : high_sum, low_difference};

    always_ff @(posedge stage_clock[3]) begin
      result <= result_next;
    end
  end

endmodule
