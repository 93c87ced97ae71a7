// Forward flag reset miter

module forward_reset_miter #(
  parameter int LANES = 2,
  parameter int MIN_RESET = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             kept,
  input  logic                   perm_start_valid,
  input  logic [1:0]             perm_start_context,
  input  logic [LANES-1:0][30:0] constant_value
);

  typedef struct packed {
    logic [3:0]                   perm_idle;
    logic                         perm_done_valid;
    logic [1:0]                   perm_done_context;
    logic [LANES-1:0]             issue_valid;
    logic [LANES-1:0][30:0]       issue_constant;
    logic [LANES-1:0][1:0]        issue_context;
    logic [LANES-1:0][3:0]        issue_element;
    logic [LANES-1:0][4:0]        constant_round;
    logic [LANES-1:0][3:0]        constant_element;
    logic [LANES-1:0][3:0][15:0]  select_state;
    logic [LANES-1:0]             select_forward;
    logic                         first_valid;
    logic [1:0]                   first_context;
    logic [15:0][3:0]             first_select;
    logic                         first_internal;
    logic [15:0]                  first_bypass;
    logic                         first_on_time;
    logic                         first_final;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  round_sequencer #(
    .LANES (LANES)
  ) u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .perm_start_valid   (perm_start_valid),
    .perm_start_context (perm_start_context),
    .perm_idle          (original.perm_idle),
    .perm_done_valid    (original.perm_done_valid),
    .perm_done_context  (original.perm_done_context),
    .issue_valid        (original.issue_valid),
    .issue_constant     (original.issue_constant),
    .issue_context      (original.issue_context),
    .issue_element      (original.issue_element),
    .constant_round     (original.constant_round),
    .constant_element   (original.constant_element),
    .constant_value     (constant_value),
    .select_state       (original.select_state),
    .select_forward     (original.select_forward),
    .first_valid        (original.first_valid),
    .first_context      (original.first_context),
    .first_select       (original.first_select),
    .first_internal     (original.first_internal),
    .first_bypass       (original.first_bypass),
    .first_on_time      (original.first_on_time),
    .first_final        (original.first_final)
  );

  round_sequencer_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .kept               (kept),
    .perm_start_valid   (perm_start_valid),
    .perm_start_context (perm_start_context),
    .perm_idle          (mutant.perm_idle),
    .perm_done_valid    (mutant.perm_done_valid),
    .perm_done_context  (mutant.perm_done_context),
    .issue_valid        (mutant.issue_valid),
    .issue_constant     (mutant.issue_constant),
    .issue_context      (mutant.issue_context),
    .issue_element      (mutant.issue_element),
    .constant_round     (mutant.constant_round),
    .constant_element   (mutant.constant_element),
    .constant_value     (constant_value),
    .select_state       (mutant.select_state),
    .select_forward     (mutant.select_forward),
    .first_valid        (mutant.first_valid),
    .first_context      (mutant.first_context),
    .first_select       (mutant.first_select),
    .first_internal     (mutant.first_internal),
    .first_bypass       (mutant.first_bypass),
    .first_on_time      (mutant.first_on_time),
    .first_final        (mutant.first_final)
  );

  // Count the cycles of the current reset
  logic [1:0] low_cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 2'd0;
    end else if (low_cycles != 2'd3) begin
      low_cycles <= low_cycles + 2'd1;
    end
  end

  // Hold every reset for MIN_RESET edges. The reset synchronizer passes the
  // port's width on, and the port's minimum is 9 cycles.
  always_comb begin
    if (low_cycles != 2'd0 && low_cycles < 2'(MIN_RESET)) begin
      assume (!rst_n);
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (original == mutant);
  end

endmodule
