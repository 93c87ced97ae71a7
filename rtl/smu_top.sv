// BAGPIPE-SMU top level

module smu_top #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [1:0]   m_axis_tid,
  output logic [6:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         cfg_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_reset_n;
  logic         core_enable;
  logic         core_idle;
  logic         dispatcher_idle;
  logic         sequencer_idle;
  logic         egress_idle;
  logic         error_frame;
  logic         error_canonical;
  logic         error_order;

  logic [3:0]   update_available;
  logic         update_request;
  logic [1:0]   update_request_context;
  logic         update_valid;
  logic [1:0]   update_context;
  logic         update_flush;
  logic [63:0]  update_key;
  logic [255:0] update_value;

  logic         table_request;
  logic         table_write;
  logic [5:0]   table_row;
  logic [255:0] table_write_data;
  logic         table_grant;
  logic [255:0] table_read_data;

  logic         perm_start_valid;
  logic [1:0]   perm_start_context;
  logic [255:0] perm_start_left;
  logic [255:0] perm_start_right;
  logic [3:0]   perm_idle;
  logic         perm_done_valid;
  logic [1:0]   perm_done_context;
  logic [255:0] perm_done_digest;

  logic         egress_space;
  logic         egress_reserve;
  logic [6:0]   done_depth;

  // Scan chains are stitched after placement, so the RTL ties the outputs low
  // and leaves scan_en and scan_in unread.
  assign scan_out = '0;

  // core reset
  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  assign core_idle = dispatcher_idle & sequencer_idle & egress_idle;

  // configuration and crossings
  ahb_config u_config (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .cfg_irq          (cfg_irq),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .core_enable      (core_enable),
    .core_idle        (core_idle),
    .error_frame      (error_frame),
    .error_canonical  (error_canonical),
    .error_order      (error_order),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_row        (table_row),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data)
  );

  // ingress
  ingress_dispatcher u_ingress (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .test_mode              (test_mode),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tuser           (s_axis_tuser),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tready          (s_axis_tready),
    .core_enable            (core_enable),
    .error_frame            (error_frame),
    .error_canonical        (error_canonical),
    .error_order            (error_order),
    .update_available       (update_available),
    .update_request         (update_request),
    .update_request_context (update_request_context),
    .update_valid           (update_valid),
    .update_context         (update_context),
    .update_flush           (update_flush),
    .update_key             (update_key),
    .update_value           (update_value),
    .dispatcher_idle        (dispatcher_idle)
  );

  // stacks, defaults and walk control
  stack_sequencer u_stack (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_mode              (test_mode),
    .update_available       (update_available),
    .update_request         (update_request),
    .update_request_context (update_request_context),
    .update_valid           (update_valid),
    .update_context         (update_context),
    .update_flush           (update_flush),
    .update_key             (update_key),
    .update_value           (update_value),
    .perm_start_valid       (perm_start_valid),
    .perm_start_context     (perm_start_context),
    .perm_start_left        (perm_start_left),
    .perm_start_right       (perm_start_right),
    .perm_idle              (perm_idle),
    .perm_done_valid        (perm_done_valid),
    .perm_done_context      (perm_done_context),
    .perm_done_digest       (perm_done_digest),
    .table_request          (table_request),
    .table_write            (table_write),
    .table_row              (table_row),
    .table_write_data       (table_write_data),
    .table_grant            (table_grant),
    .table_read_data        (table_read_data),
    .egress_space           (egress_space),
    .egress_reserve         (egress_reserve),
    .done_depth             (done_depth),
    .sequencer_idle         (sequencer_idle)
  );

  // permutation engine
  logic [LANES-1:0]       lane_issue_valid;
  logic [LANES-1:0][30:0] lane_issue_operand;
  logic [LANES-1:0][30:0] lane_issue_constant;
  logic [LANES-1:0][1:0]  lane_issue_context;
  logic [LANES-1:0][3:0]  lane_issue_element;
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0][30:0] lane_result_value;
  logic [LANES-1:0][30:0] lane_result_next;
  logic [LANES-1:0][1:0]  lane_result_context;
  logic [LANES-1:0][3:0]  lane_result_element;

  logic [LANES-1:0][4:0]  constant_round;
  logic [LANES-1:0][3:0]  constant_element;
  logic [LANES-1:0][30:0] constant_value;

  logic [LANES-1:0][3:0][15:0] operand_select_state;
  logic [LANES-1:0]       operand_select_forward;

  logic                   matrix_first_valid;
  logic [1:0]             matrix_first_context;
  logic [15:0][3:0]       matrix_first_select;
  logic                   matrix_first_internal;
  logic [15:0]            matrix_first_bypass;
  logic                   matrix_first_on_time;
  logic                   matrix_first_final;

  round_sequencer #(
    .LANES(LANES)
  ) u_round_sequencer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .perm_start_valid  (perm_start_valid),
    .perm_start_context(perm_start_context),
    .perm_idle         (perm_idle),
    .perm_done_valid   (perm_done_valid),
    .perm_done_context (perm_done_context),
    .issue_valid       (lane_issue_valid),
    .issue_constant    (lane_issue_constant),
    .issue_context     (lane_issue_context),
    .issue_element     (lane_issue_element),
    .constant_round    (constant_round),
    .constant_element  (constant_element),
    .constant_value    (constant_value),
    .select_state      (operand_select_state),
    .select_forward    (operand_select_forward),
    .first_valid       (matrix_first_valid),
    .first_context     (matrix_first_context),
    .first_select      (matrix_first_select),
    .first_internal    (matrix_first_internal),
    .first_bypass      (matrix_first_bypass),
    .first_on_time     (matrix_first_on_time),
    .first_final       (matrix_first_final)
  );

  round_constants #(
    .LANES(LANES)
  ) u_round_constants (
    .round_index(constant_round),
    .element    (constant_element),
    .constant   (constant_value)
  );

  linear_layer #(
    .LANES(LANES)
  ) u_linear_layer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .perm_start_valid  (perm_start_valid),
    .perm_start_context(perm_start_context),
    .perm_start_left   (perm_start_left),
    .perm_start_right  (perm_start_right),
    .result_valid      (lane_result_valid),
    .result_value      (lane_result_value),
    .result_context    (lane_result_context),
    .result_element    (lane_result_element),
    .result_next       (lane_result_next),
    .select_state      (operand_select_state),
    .select_forward    (operand_select_forward),
    .issue_operand     (lane_issue_operand),
    .first_valid       (matrix_first_valid),
    .first_context     (matrix_first_context),
    .first_select      (matrix_first_select),
    .first_internal    (matrix_first_internal),
    .first_bypass      (matrix_first_bypass),
    .first_on_time     (matrix_first_on_time),
    .first_final       (matrix_first_final),
    .perm_done_digest  (perm_done_digest)
  );

  // Lane 0's result_next loads the linear layer's partial round register, so
  // lane 0 forms it from a copy of its last stage registers, and the logic in
  // front of its result register carries no load outside the lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    sbox_lane #(
      .FORWARD_COPY(lane == 0)
    ) u_lane (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .test_mode     (test_mode),
      .issue_valid   (lane_issue_valid[lane]),
      .issue_operand (lane_issue_operand[lane]),
      .issue_constant(lane_issue_constant[lane]),
      .issue_context (lane_issue_context[lane]),
      .issue_element (lane_issue_element[lane]),
      .result_valid  (lane_result_valid[lane]),
      .result_value  (lane_result_value[lane]),
      .result_next   (lane_result_next[lane]),
      .result_context(lane_result_context[lane]),
      .result_element(lane_result_element[lane])
    );
  end

  // egress
  egress_formatter u_egress (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .egress_reserve    (egress_reserve),
    .perm_done_valid   (perm_done_valid),
    .perm_done_context (perm_done_context),
    .perm_done_digest  (perm_done_digest),
    .done_depth        (done_depth),
    .egress_space      (egress_space),
    .egress_idle       (egress_idle),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tid        (m_axis_tid),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

endmodule
