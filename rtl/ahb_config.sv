// AHB-Lite configuration
module ahb_config (
  input  logic         hclk,
  input  logic         hresetn,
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

  input  logic         core_clk,
  input  logic         core_reset_n,
  output logic         core_enable,
  input  logic         core_idle,
  input  logic         error_frame,
  input  logic         error_canonical,
  input  logic         error_order,
  output logic         table_request,
  output logic         table_write,
  output logic [5:0]   table_row,
  output logic [255:0] table_write_data,
  input  logic         table_grant,
  input  logic [255:0] table_read_data
);

  // handshake request kinds
  localparam logic [1:0] KIND_COUNT_READ = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_TABLE_READ = 2'd2;
  localparam logic [1:0] KIND_TABLE_WRITE = 2'd3;

  // fabric side states
  localparam logic [2:0] FABRIC_IDLE = 3'd0;
  localparam logic [2:0] FABRIC_ERROR_FIRST = 3'd1;
  localparam logic [2:0] FABRIC_ERROR_SECOND = 3'd2;
  localparam logic [2:0] FABRIC_START = 3'd3;
  localparam logic [2:0] FABRIC_WAIT = 3'd4;

  // core side states
  localparam logic [2:0] CORE_WAIT_LOW = 3'd0;
  localparam logic [2:0] CORE_IDLE = 3'd1;
  localparam logic [2:0] CORE_TABLE = 3'd2;
  localparam logic [2:0] CORE_READ_DATA = 3'd3;
  localparam logic [2:0] CORE_ACK = 3'd4;

  // ---------------------------------------------------------------------
  // Fabric side (hclk)
  // ---------------------------------------------------------------------

  logic [2:0]   fabric_state;
  logic [2:0]   fabric_state_next;
  logic         hreadyout_q;
  logic         hresp_q;
  logic [31:0]  hrdata_q;
  logic         hreadyout_next;
  logic         hresp_next;
  logic [31:0]  hrdata_next;
  logic [3:0]   control;
  logic         irq_q;
  logic         fabric_reset_q;
  logic         request_q;
  logic         request_next;
  logic [1:0]   request_kind;
  logic [5:0]   request_row;
  logic [2:0]   request_word;
  logic [2:0]   request_mask;
  logic [31:0]  staging [0:7];
  logic         write_control_q;
  logic         write_staging_q;
  logic [2:0]   write_word_q;

  // levels from the core
  logic         acknowledge;
  logic         response_refused;
  logic [31:0]  response_data;
  logic         stopped;
  logic [2:0]   sticky;
  logic         core_reset_flag;
  logic         acknowledge_sync;
  logic         stopped_sync;
  logic [2:0]   sticky_sync;
  logic         core_reset_sync;

  // synchronize core levels
  // These synchronizers track their source through a fabric reset, because
  // only the domain that drives a level may reset it.
  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_2ff u_stopped_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (stopped),
    .data_out (stopped_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (core_reset_flag),
    .data_out (core_reset_sync)
  );

  for (genvar i = 0; i < 3; i++) begin : gen_sticky_sync
    sync_2ff u_sync (
      .clk      (hclk),
      .reset_n  (1'b1),
      .data_in  (sticky[i]),
      .data_out (sticky_sync[i])
    );
  end

  // decode the address phase
  logic        access;
  logic        aligned;
  logic        window;
  logic [8:0]  register_index;
  logic        select_control;
  logic        select_status;
  logic        select_clear;
  logic        select_count;
  logic        access_error;
  logic        access_handshake;
  logic [1:0]  access_kind;
  logic [31:0] status_word;
  logic [3:0]  control_next;

  assign access = hsel & hready & ((htrans == 2'b10) | (htrans == 2'b11));
  assign aligned = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign window = haddr[11];
  assign register_index = haddr[10:2];
  assign select_control = ~window & (register_index == 9'd0);
  assign select_status = ~window & (register_index == 9'd1);
  assign select_clear = ~window & (register_index == 9'd2);
  assign select_count = ~window & (register_index >= 9'd4) & (register_index <= 9'd6);

  always_comb begin
    access_error = 1'b0;
    access_handshake = 1'b0;
    access_kind = KIND_COUNT_READ;
    if (!aligned) begin
      access_error = 1'b1;
    end else if (window) begin
      access_error = ~stopped_sync;
      access_handshake = ~hwrite | (haddr[4:2] == 3'd7);
      access_kind = hwrite ? KIND_TABLE_WRITE : KIND_TABLE_READ;
    end else if (select_control) begin
      access_error = 1'b0;
    end else if (select_status) begin
      access_error = hwrite;
    end else if (select_clear) begin
      access_handshake = hwrite;
      access_kind = KIND_CLEAR;
    end else if (select_count) begin
      access_error = hwrite;
      access_handshake = 1'b1;
      access_kind = KIND_COUNT_READ;
    end else begin
      access_error = 1'b1;
    end

    // refuse a handshake while the core is in reset
    if (access_handshake && core_reset_sync) begin
      access_error = 1'b1;
    end
  end

  // forward a control write still in its data phase
  assign control_next = write_control_q ? hwdata[3:0] : control;

  assign status_word = {27'd0, core_reset_sync, sticky_sync, stopped_sync};

  // sequence the data phase
  always_comb begin
    fabric_state_next = fabric_state;
    hreadyout_next = 1'b1;
    hresp_next = 1'b0;
    hrdata_next = hrdata_q;
    request_next = request_q;
    case (fabric_state)
      FABRIC_ERROR_FIRST: begin
        fabric_state_next = FABRIC_ERROR_SECOND;
        hresp_next = 1'b1;
      end
      // A request is raised only while the core is seen out of reset, so that
      // one cut by a core reset has reached the core before its release.
      FABRIC_START: begin
        hreadyout_next = 1'b0;
        if (core_reset_sync) begin
          fabric_state_next = FABRIC_ERROR_FIRST;
          hresp_next = 1'b1;
        end else if (!acknowledge_sync) begin
          fabric_state_next = FABRIC_WAIT;
          request_next = 1'b1;
        end
      end
      FABRIC_WAIT: begin
        hreadyout_next = 1'b0;
        if (acknowledge_sync) begin
          request_next = 1'b0;
          if (response_refused) begin
            fabric_state_next = FABRIC_ERROR_FIRST;
            hresp_next = 1'b1;
          end else begin
            fabric_state_next = FABRIC_IDLE;
            hreadyout_next = 1'b1;
            hrdata_next = response_data;
          end
        end else if (core_reset_sync) begin
          request_next = 1'b0;
          fabric_state_next = FABRIC_ERROR_FIRST;
          hresp_next = 1'b1;
        end
      end
      default: begin
        fabric_state_next = FABRIC_IDLE;
        if (access) begin
          if (access_error) begin
            fabric_state_next = FABRIC_ERROR_FIRST;
            hreadyout_next = 1'b0;
            hresp_next = 1'b1;
          end else if (access_handshake) begin
            fabric_state_next = FABRIC_START;
            hreadyout_next = 1'b0;
          end else if (!hwrite) begin
            hrdata_next = 32'd0;
            if (select_control) begin
              hrdata_next = {28'd0, control_next};
            end
            if (select_status) begin
              hrdata_next = status_word;
            end
          end
        end
      end
    endcase
  end

  // register the data phase outputs
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_state <= FABRIC_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      request_q <= 1'b0;
      write_control_q <= 1'b0;
      write_staging_q <= 1'b0;
    end else begin
      fabric_state <= fabric_state_next;
      hreadyout_q <= hreadyout_next;
      hresp_q <= hresp_next;
      request_q <= request_next;
      write_control_q <= 1'b0;
      write_staging_q <= 1'b0;
      if (fabric_state_next == FABRIC_IDLE && access && !access_error && !access_handshake && hwrite) begin
        write_control_q <= select_control;
        write_staging_q <= window;
      end
    end
  end

  // hold read data
  always_ff @(posedge hclk) begin
    hrdata_q <= hrdata_next;
  end

  // capture the request descriptor at the address phase
  // The descriptor and the staged row carry no reset: the core side may still
  // be using them while the fabric domain is in reset.
  always_ff @(posedge hclk) begin
    if (fabric_state_next == FABRIC_START && fabric_state != FABRIC_START) begin
      request_kind <= access_kind;
      request_row <= haddr[10:5];
      request_word <= haddr[4:2];
    end
    if (fabric_state_next == FABRIC_IDLE && access) begin
      write_word_q <= haddr[4:2];
    end
  end

  // take write data in the data phase
  always_ff @(posedge hclk) begin
    if (write_staging_q) begin
      staging[write_word_q] <= hwdata;
    end
    if (fabric_state == FABRIC_START && request_next) begin
      if (request_kind == KIND_TABLE_WRITE) begin
        staging[7] <= hwdata;
      end
      request_mask <= hwdata[3:1];
    end
  end

  // update the control register
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control <= 4'd0;
    end else if (write_control_q) begin
      control <= hwdata[3:0];
    end
  end

  // raise the interrupt from enabled sticky levels
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(sticky_sync & control[3:1]);
    end
  end

  // flag the fabric reset to the core
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_reset_q <= 1'b1;
    end else begin
      fabric_reset_q <= 1'b0;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign cfg_irq = irq_q;

  // ---------------------------------------------------------------------
  // Core side (core_clk)
  // ---------------------------------------------------------------------

  logic         request_sync;
  logic         fabric_reset_sync;
  logic         enable_sync;
  logic [2:0]   core_state;
  logic [2:0]   core_state_next;
  logic         core_enable_q;
  logic         stopped_now;
  logic         stopped_q;
  logic         acknowledge_q;
  logic         refused_q;
  logic [31:0]  response_q;
  logic         table_request_q;
  logic         table_write_q;
  logic [5:0]   table_row_q;
  logic [2:0]   table_word_q;
  logic         core_reset_flag_q;
  logic [1:0]   released_q;
  logic [15:0]  count [0:2];
  logic [2:0]   sticky_q;
  logic [2:0]   error_pulse;
  logic [2:0]   clear_now;
  logic         serve;

  // synchronize fabric levels
  sync_2ff u_request_sync (
    .clk      (core_clk),
    .reset_n  (1'b1),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  sync_2ff u_fabric_reset_sync (
    .clk      (core_clk),
    .reset_n  (1'b1),
    .data_in  (fabric_reset_q),
    .data_out (fabric_reset_sync)
  );

  sync_2ff u_enable_sync (
    .clk      (core_clk),
    .reset_n  (1'b1),
    .data_in  (control[0]),
    .data_out (enable_sync)
  );

  // form the stopped state
  assign stopped_now = ~core_enable_q & core_idle;
  assign serve = (core_state == CORE_IDLE) & request_sync & ~fabric_reset_sync;

  // sequence the core side of the handshake
  // After a core reset the request may still be high from the access that the
  // reset cut, so the core waits to see it low before serving again. It looks
  // from the third cycle after its release: with the minimum reset length, a
  // cut request raised as the reset began has crossed by then, and a request
  // raised after the release has not.
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_WAIT_LOW: begin
        if (released_q[1] && !request_sync) begin
          core_state_next = CORE_IDLE;
        end
      end
      CORE_IDLE: begin
        if (serve) begin
          core_state_next = CORE_ACK;
          if (request_kind[1] && stopped_now) begin
            core_state_next = CORE_TABLE;
          end
        end
      end
      CORE_TABLE: begin
        if (table_grant) begin
          core_state_next = table_write_q ? CORE_ACK : CORE_READ_DATA;
        end
      end
      CORE_READ_DATA: begin
        core_state_next = CORE_ACK;
      end
      default: begin
        if (!request_sync) begin
          core_state_next = CORE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state <= CORE_WAIT_LOW;
      acknowledge_q <= 1'b0;
      table_request_q <= 1'b0;
      core_enable_q <= 1'b0;
      stopped_q <= 1'b0;
      released_q <= 2'b00;
    end else begin
      core_state <= core_state_next;
      released_q <= {released_q[0], 1'b1};
      acknowledge_q <= (core_state_next == CORE_ACK);
      table_request_q <= (core_state_next == CORE_TABLE);
      core_enable_q <= enable_sync & (core_state_next != CORE_TABLE) & (core_state_next != CORE_READ_DATA);
      stopped_q <= stopped_now;
    end
  end

  // hold the refusal with the response
  // The refusal has no reset, like the response: the fabric side may still
  // take the acknowledge that a core reset has just cleared.
  always_ff @(posedge core_clk) begin
    if (serve) begin
      refused_q <= request_kind[1] & ~stopped_now;
    end
  end

  // flag the core reset to the fabric
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_flag_q <= 1'b1;
    end else begin
      core_reset_flag_q <= 1'b0;
    end
  end

  // capture the request and build the response
  // The response carries no reset, so that a core reset cannot change it
  // while the fabric side may be sampling it.
  always_ff @(posedge core_clk) begin
    if (serve) begin
      table_write_q <= request_kind[0];
      table_row_q <= request_row;
      table_word_q <= request_word;
      response_q <= 32'd0;
      if (request_kind == KIND_COUNT_READ && request_word[1:0] != 2'd3) begin
        response_q <= {16'd0, count[request_word[1:0]]};
      end
    end
    if (core_state == CORE_READ_DATA) begin
      response_q <= table_read_data[32 * table_word_q +: 32];
    end
  end

  // count errors and hold sticky bits
  // A clear and an error in the same cycle leave a count of one, so no
  // error is lost to the clear.
  assign error_pulse = {error_order, error_canonical, error_frame};
  assign clear_now = (serve && request_kind == KIND_CLEAR) ? request_mask : 3'd0;

  for (genvar i = 0; i < 3; i++) begin : gen_counter
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        count[i] <= 16'd0;
        sticky_q[i] <= 1'b0;
      end else if (clear_now[i]) begin
        count[i] <= {15'd0, error_pulse[i]};
        sticky_q[i] <= error_pulse[i];
      end else if (error_pulse[i]) begin
        if (count[i] != 16'hFFFF) begin
          count[i] <= count[i] + 16'd1;
        end
        sticky_q[i] <= 1'b1;
      end
    end
  end

  // crossing levels and held data
  assign acknowledge = acknowledge_q;
  assign response_refused = refused_q;
  assign response_data = response_q;
  assign stopped = stopped_q;
  assign sticky = sticky_q;
  assign core_reset_flag = core_reset_flag_q;

  // core outputs
  assign core_enable = core_enable_q;
  assign table_request = table_request_q;
  assign table_write = table_write_q;
  assign table_row = table_row_q;
  for (genvar w = 0; w < 8; w++) begin : gen_write_data
    assign table_write_data[32 * w +: 32] = staging[w];
  end

endmodule
