// S-box lane

module sbox_lane #(
  // Form result_next from a copy of the last stage registers (see field_mul)
  parameter bit FORWARD_COPY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        issue_valid,
  input  logic [30:0] issue_operand,
  input  logic [30:0] issue_constant,
  input  logic [1:0]  issue_context,
  input  logic [3:0]  issue_element,
  output logic        result_valid,
  output logic [30:0] result_value,
  output logic [30:0] result_next,
  output logic [1:0]  result_context,
  output logic [3:0]  result_element
);

  localparam int STAGES = 10;

  // Stage valid bits
  logic [STAGES:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue_valid};
    end
  end

  assign result_valid = stage_valid[STAGES];

  // Gate each stage on the valid bit of the data it captures
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clock;

  assign stage_enable = {stage_valid[STAGES-1:1], issue_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : gen_stage_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[k]),
      .test_enable(test_mode),
      .gated_clk  (stage_clock[k])
    );
  end

  // Carry tags alongside the data
  logic [5:0] tag [STAGES:0];

  assign tag[0] = {issue_context, issue_element};

  for (genvar k = 1; k <= STAGES; k++) begin : gen_tag
    logic [5:0] tag_q;

    always_ff @(posedge stage_clock[k]) begin
      tag_q <= tag[k-1];
    end

    assign tag[k] = tag_q;
  end

  assign {result_context, result_element} = tag[STAGES];

  // Add the round constant, and beside it the sum less p, then keep the
  // difference when it does not borrow. The difference adds 2^32 - p through
  // a carry-save row, so both adds are equally deep.
  localparam logic [31:0] OFFSET = 32'h80FF_FFFF;

  logic [30:0] operand_sum;
  logic [31:0] offset_sum;
  logic [31:0] offset_carry;
  // Bit 31 of the difference is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] operand_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [30:0] operand_q;

  assign operand_sum = issue_operand + issue_constant;
  assign offset_sum = {1'b0, issue_operand} ^ {1'b0, issue_constant} ^ OFFSET;
  assign offset_carry = (({1'b0, issue_operand} & {1'b0, issue_constant}) | ({1'b0, issue_operand} & OFFSET) | ({1'b0, issue_constant} & OFFSET)) << 1;
  assign operand_difference = {1'b0, offset_sum} + {1'b0, offset_carry};

  always_ff @(posedge stage_clock[1]) begin
    operand_q <= operand_difference[32] ? operand_difference[30:0] : operand_sum;
  end

  // Square in stages 2 to 5, below 2p
  logic [31:0] square;

  field_mul #(
    .MULTIPLICAND_WIDTH(31),
    .SQUARE            (1'b1),
    .CANONICAL         (1'b0)
  ) u_square (
    .stage_clock      (stage_clock[5:2]),
    .multiplicand     (operand_q),
    .multiplier       (operand_q),
    .multiplier_triple('0),
    .result           (square),
    /* verilator lint_off PINCONNECTEMPTY */
    .result_next      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Delay the operand for the second multiply
  logic [30:0] operand_delay [5:1];

  assign operand_delay[1] = operand_q;

  for (genvar k = 2; k <= 5; k++) begin : gen_operand_delay
    logic [30:0] delay_q;

    always_ff @(posedge stage_clock[k]) begin
      delay_q <= operand_delay[k-1];
    end

    assign operand_delay[k] = delay_q;
  end

  // Triple the operand beside its last delay stage
  logic [32:0] operand_triple;

  always_ff @(posedge stage_clock[5]) begin
    operand_triple <= {2'b0, operand_delay[4]} + {1'b0, operand_delay[4], 1'b0};
  end

  // Cube in stages 6 to 10, canonical
  field_mul #(
    .MULTIPLICAND_WIDTH(32),
    .SQUARE            (1'b0),
    .CANONICAL         (1'b1),
    .FORWARD_COPY      (FORWARD_COPY)
  ) u_cube (
    .stage_clock      (stage_clock[10:6]),
    .multiplicand     (square),
    .multiplier       (operand_delay[5]),
    .multiplier_triple(operand_triple),
    .result           (result_value),
    .result_next      (result_next)
  );

endmodule
