// Stack sequencer testbench

`timescale 1ns/1ps

module stack_tb;

  localparam int MAX_ITEMS = 512;
  localparam int MAX_COMPRESSIONS = 8192;
  localparam int TIMEOUT = 3000000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Device ports
  logic [3:0]   update_available;
  logic         update_request;
  logic [1:0]   update_request_context;
  logic         update_valid;
  logic [1:0]   update_context;
  logic         update_flush;
  logic [63:0]  update_key;
  logic [255:0] update_value;
  logic         perm_start_valid;
  logic [1:0]   perm_start_context;
  logic [255:0] perm_start_left;
  logic [255:0] perm_start_right;
  logic [3:0]   perm_idle;
  logic         perm_done_valid;
  logic [1:0]   perm_done_context;
  logic [255:0] perm_done_digest;
  logic         table_request;
  logic         table_write;
  logic [5:0]   table_row;
  logic [255:0] table_write_data;
  logic         table_grant;
  logic [255:0] table_read_data;
  logic         egress_space;
  logic         egress_reserve;
  logic [6:0]   done_depth;
  logic         sequencer_idle;
  logic         egress_idle;
  logic [255:0] m_axis_tdata;
  logic [1:0]   m_axis_tid;
  logic [6:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  stack_sequencer u_stack (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (1'b0),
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

  egress_formatter u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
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

  // Case settings and expectations
  integer engine_min;
  integer engine_max;
  integer ready_percent;
  integer dispatch_latency;
  integer arrival_gap;
  integer table_reads;
  logic [255:0] rows [64];

  logic         queue_flush   [4][MAX_ITEMS];
  logic [63:0]  queue_key     [4][MAX_ITEMS];
  logic [255:0] queue_value   [4][MAX_ITEMS];
  integer       queue_arrival [4][MAX_ITEMS];
  integer       queue_count   [4];
  integer       queue_head    [4];

  integer       compress_depth  [4][MAX_COMPRESSIONS];
  logic [255:0] compress_left   [4][MAX_COMPRESSIONS];
  logic [255:0] compress_right  [4][MAX_COMPRESSIONS];
  logic [255:0] compress_result [4][MAX_COMPRESSIONS];
  integer       compress_count  [4];
  integer       compress_head   [4];

  integer       beat_depth  [4][MAX_COMPRESSIONS];
  logic         beat_last   [4][MAX_COMPRESSIONS];
  logic [255:0] beat_digest [4][MAX_COMPRESSIONS];
  integer       beat_count  [4];
  integer       beat_head   [4];

  integer errors = 0;
  integer cycle = 0;
  integer seed;
  integer verbose = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Read the vector file written by the runner
  task automatic read_vectors(input string path);
    integer fd;
    integer status;
    integer row_count;
    integer arrival;
    integer context_number;
    integer depth_number;
    integer last_number;
    logic [127:0] word;
    logic [63:0] key;
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] third;
    string header;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    status = $fgets(header, fd);
    row_count = 0;
    arrival = 0;
    for (int c = 0; c < 4; c++) begin
      queue_count[c] = 0;
      queue_head[c] = 0;
      compress_count[c] = 0;
      compress_head[c] = 0;
      beat_count[c] = 0;
      beat_head[c] = 0;
    end
    forever begin
      word = '0;
      status = $fscanf(fd, "%s", word);
      if (status != 1 || word == "end") begin
        break;
      end
      if (word == "engine_min") begin
        status = $fscanf(fd, "%d", engine_min);
      end else if (word == "engine_max") begin
        status = $fscanf(fd, "%d", engine_max);
      end else if (word == "ready_percent") begin
        status = $fscanf(fd, "%d", ready_percent);
      end else if (word == "dispatch_latency") begin
        status = $fscanf(fd, "%d", dispatch_latency);
      end else if (word == "arrival_gap") begin
        status = $fscanf(fd, "%d", arrival_gap);
      end else if (word == "table_reads") begin
        status = $fscanf(fd, "%d", table_reads);
      end else if (word == "row") begin
        status = $fscanf(fd, "%h", first);
        rows[row_count] = first;
        row_count = row_count + 1;
      end else if (word == "items" || word == "compressions" || word == "beats") begin
        status = $fscanf(fd, "%d", context_number);
      end else if (word == "update") begin
        status = $fscanf(fd, "%d %h %h", context_number, key, first);
        arrival = arrival + ($urandom(seed) % (arrival_gap + 1));
        queue_flush[context_number][queue_count[context_number]] = 1'b0;
        queue_key[context_number][queue_count[context_number]] = key;
        queue_value[context_number][queue_count[context_number]] = first;
        queue_arrival[context_number][queue_count[context_number]] = arrival;
        queue_count[context_number] = queue_count[context_number] + 1;
      end else if (word == "flush") begin
        status = $fscanf(fd, "%d %d %d", context_number, depth_number, last_number);
        arrival = arrival + ($urandom(seed) % (arrival_gap + 1));
        for (int c = 0; c < 4; c++) begin
          queue_flush[c][queue_count[c]] = 1'b1;
          queue_key[c][queue_count[c]] = '0;
          queue_value[c][queue_count[c]] = '0;
          queue_arrival[c][queue_count[c]] = arrival;
          queue_count[c] = queue_count[c] + 1;
        end
      end else if (word == "compress") begin
        status = $fscanf(fd, "%d %d %h %h %h", context_number, depth_number, first, second, third);
        compress_depth[context_number][compress_count[context_number]] = depth_number;
        compress_left[context_number][compress_count[context_number]] = first;
        compress_right[context_number][compress_count[context_number]] = second;
        compress_result[context_number][compress_count[context_number]] = third;
        compress_count[context_number] = compress_count[context_number] + 1;
      end else if (word == "beat") begin
        status = $fscanf(fd, "%d %d %d %h", context_number, depth_number, last_number, first);
        beat_depth[context_number][beat_count[context_number]] = depth_number;
        beat_last[context_number][beat_count[context_number]] = last_number[0];
        beat_digest[context_number][beat_count[context_number]] = first;
        beat_count[context_number] = beat_count[context_number] + 1;
      end else begin
        $display("FAIL unknown word in %s", path);
        $finish;
      end
    end
    $fclose(fd);
    if (row_count != 64) begin
      $display("FAIL %s has %0d default rows", path, row_count);
      $finish;
    end
  endtask

  // Dispatcher stub: per-context queues, fixed latency from request to update
  logic         pipe_valid   [16];
  integer       pipe_context [16];
  integer       pipe_index   [16];
  logic [3:0]   request_open;
  integer       delivered;

  // Engine stub: checks every start against the model's list
  logic [3:0]   engine_busy;
  integer       engine_due    [4];
  logic [255:0] engine_result [4];
  integer       engine_depth  [4];
  integer       started;
  integer       finished;
  integer       first_start;
  integer       last_done;

  // Egress checker
  integer       beats_seen;
  logic         held_valid;
  logic [255:0] held_data;
  logic [10:0]  held_tags;
  integer       stalled_starts;

  // Table port stub
  integer       table_phase;
  integer       table_wait;
  integer       table_reads_done;
  integer       table_next;
  logic [5:0]   table_read_row;

  function automatic logic [255:0] noise();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom(seed);
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // Dispatcher stub
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        pipe_valid[i] = 1'b0;
      end
      request_open = 4'b0000;
      update_valid <= 1'b0;
      update_available <= 4'b0000;
      delivered = 0;
    end else begin
      if (update_request) begin
        if (!update_available[update_request_context]) begin
          fail($sformatf("request for context %0d with nothing available", update_request_context));
        end
        if (request_open[update_request_context]) begin
          fail($sformatf("second request for context %0d before its update", update_request_context));
        end
        request_open[update_request_context] = 1'b1;
        pipe_valid[dispatch_latency - 1] = 1'b1;
        pipe_context[dispatch_latency - 1] = update_request_context;
        pipe_index[dispatch_latency - 1] = queue_head[update_request_context];
        queue_head[update_request_context] = queue_head[update_request_context] + 1;
      end
      if (pipe_valid[0]) begin
        update_valid <= 1'b1;
        update_context <= 2'(pipe_context[0]);
        update_flush <= queue_flush[pipe_context[0]][pipe_index[0]];
        update_key <= queue_key[pipe_context[0]][pipe_index[0]];
        update_value <= queue_value[pipe_context[0]][pipe_index[0]];
        request_open[pipe_context[0]] = 1'b0;
        delivered = delivered + 1;
      end else begin
        update_valid <= 1'b0;
        update_context <= 2'($urandom(seed));
        update_flush <= 1'($urandom(seed));
        update_key <= {$urandom(seed), $urandom(seed)};
        update_value <= noise();
      end
      for (int i = 0; i < 15; i++) begin
        pipe_valid[i] = pipe_valid[i + 1];
        pipe_context[i] = pipe_context[i + 1];
        pipe_index[i] = pipe_index[i + 1];
      end
      pipe_valid[15] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        update_available[c] <= table_phase >= 2
                            && queue_head[c] < queue_count[c]
                            && queue_arrival[c][queue_head[c]] <= cycle
                            && !(update_request && update_request_context == 2'(c));
      end
    end
  end

  // Engine stub
  always @(posedge clk) begin
    integer chosen;
    integer context_number;
    if (!rst_n) begin
      engine_busy = 4'b0000;
      perm_idle <= 4'b1111;
      perm_done_valid <= 1'b0;
      started = 0;
      finished = 0;
      first_start = -1;
      last_done = 0;
      stalled_starts = 0;
    end else begin
      // finish the done of the last cycle
      if (perm_done_valid) begin
        engine_busy[perm_done_context] = 1'b0;
        finished = finished + 1;
        last_done = cycle;
      end

      // check the start of the last cycle
      if (perm_start_valid) begin
        context_number = perm_start_context;
        if (first_start < 0) begin
          first_start = cycle;
        end
        if (!perm_idle[context_number] || engine_busy[context_number]) begin
          fail($sformatf("start on busy context %0d", context_number));
        end else if (compress_head[context_number] >= compress_count[context_number]) begin
          fail($sformatf("unexpected start on context %0d", context_number));
        end else begin
          if (perm_start_left !== compress_left[context_number][compress_head[context_number]]
              || perm_start_right !== compress_right[context_number][compress_head[context_number]]) begin
            fail($sformatf("context %0d compression %0d (depth %0d): operands differ\n  left  %h\n  want  %h\n  right %h\n  want  %h",
                           context_number, compress_head[context_number],
                           compress_depth[context_number][compress_head[context_number]],
                           perm_start_left, compress_left[context_number][compress_head[context_number]],
                           perm_start_right, compress_right[context_number][compress_head[context_number]]));
          end
          engine_busy[context_number] = 1'b1;
          engine_due[context_number] = cycle + engine_min + ($urandom(seed) % (engine_max - engine_min + 1));
          engine_result[context_number] = compress_result[context_number][compress_head[context_number]];
          engine_depth[context_number] = compress_depth[context_number][compress_head[context_number]];
          compress_head[context_number] = compress_head[context_number] + 1;
          started = started + 1;
        end
      end

      // pick one due context for a done in the next cycle
      chosen = -1;
      for (int c = 0; c < 4; c++) begin
        if (chosen < 0 && engine_busy[c] && engine_due[c] <= cycle + 1
            && !(perm_done_valid && perm_done_context == 2'(c))) begin
          chosen = c;
        end
      end
      if (chosen >= 0) begin
        perm_done_valid <= 1'b1;
        perm_done_context <= 2'(chosen);
        perm_done_digest <= engine_result[chosen];
      end else begin
        perm_done_valid <= 1'b0;
        perm_done_context <= 2'($urandom(seed));
        perm_done_digest <= noise();
      end
      perm_idle <= ~engine_busy;
      if (!egress_space) begin
        stalled_starts = stalled_starts + 1;
      end
    end
  end

  // Egress checker with random backpressure
  always @(posedge clk) begin
    integer tid;
    if (!rst_n) begin
      m_axis_tready <= 1'b0;
      beats_seen = 0;
      held_valid = 1'b0;
    end else begin
      if (held_valid) begin
        if (!m_axis_tvalid || m_axis_tdata !== held_data || {m_axis_tid, m_axis_tuser, m_axis_tlast, 1'b1} !== held_tags) begin
          fail("egress beat changed under backpressure");
        end
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_tags = {m_axis_tid, m_axis_tuser, m_axis_tlast, 1'b1};
      if (m_axis_tvalid && m_axis_tready) begin
        tid = m_axis_tid;
        beats_seen = beats_seen + 1;
        if (beat_head[tid] >= beat_count[tid]) begin
          fail($sformatf("unexpected beat on context %0d", tid));
        end else begin
          if (m_axis_tdata !== beat_digest[tid][beat_head[tid]]
              || m_axis_tuser !== 7'(beat_depth[tid][beat_head[tid]])
              || m_axis_tlast !== beat_last[tid][beat_head[tid]]) begin
            fail($sformatf("context %0d beat %0d: depth %0d last %0d digest %h, want depth %0d last %0d digest %h",
                           tid, beat_head[tid], m_axis_tuser, m_axis_tlast, m_axis_tdata,
                           beat_depth[tid][beat_head[tid]], beat_last[tid][beat_head[tid]],
                           beat_digest[tid][beat_head[tid]]));
          end
          beat_head[tid] = beat_head[tid] + 1;
        end
      end
      m_axis_tready <= ($urandom(seed) % 100) < ready_percent;
    end
  end

  // Table port: load the defaults, then read rows back during traffic
  always @(posedge clk) begin
    if (!rst_n) begin
      table_phase = 0;
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_row <= 6'd0;
      table_reads_done = 0;
      table_next = 0;
      table_wait = 0;
    end else begin
      case (table_phase)
        0: begin
          table_request <= 1'b1;
          table_write <= 1'b1;
          table_row <= 6'd0;
          table_write_data <= rows[0];
          table_phase = 1;
        end
        1: begin
          if (table_grant) begin
            if (table_row == 6'd63) begin
              table_request <= 1'b0;
              table_write <= 1'b0;
              table_phase = 2;
              table_next = cycle + 20 + ($urandom(seed) % 200);
            end else begin
              table_row <= table_row + 6'd1;
              table_write_data <= rows[table_row + 6'd1];
            end
          end
        end
        2: begin
          if (table_reads_done < table_reads && cycle >= table_next) begin
            table_read_row = 6'($urandom(seed));
            table_request <= 1'b1;
            table_write <= 1'b0;
            table_row <= table_read_row;
            table_write_data <= noise();
            table_wait = 0;
            table_phase = 3;
          end
        end
        3: begin
          table_wait = table_wait + 1;
          if (table_wait > 8) begin
            fail("table request not granted within 8 cycles");
          end
          if (table_grant) begin
            table_request <= 1'b0;
            table_phase = 4;
          end
        end
        4: begin
          if (table_read_data !== rows[table_read_row]) begin
            fail($sformatf("table read of row %0d returned %h", table_read_row, table_read_data));
          end
          table_reads_done = table_reads_done + 1;
          table_next = cycle + 50 + ($urandom(seed) % 1500);
          table_phase = 2;
        end
        default: begin
        end
      endcase
    end
  end

  // Run one case
  initial begin
    string path;
    string name;
    integer expected_compressions;
    integer expected_beats;
    integer items;
    logic complete;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors");
      $finish;
    end
    if (!$value$plusargs("name=%s", name)) begin
      name = path;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_vectors(path);
    expected_compressions = 0;
    expected_beats = 0;
    items = 0;
    for (int c = 0; c < 4; c++) begin
      expected_compressions = expected_compressions + compress_count[c];
      expected_beats = expected_beats + beat_count[c];
      items = items + queue_count[c];
    end
    $display("case %s: %0d queue entries, %0d compressions, %0d beats", name, items, expected_compressions, expected_beats);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    complete = 1'b0;
    while (!complete && cycle < TIMEOUT && errors < 10) begin
      @(posedge clk);
      if (cycle % 100000 == 0 && cycle > 0) begin
        $display("  cycle %0d: %0d of %0d compressions, %0d beats", cycle, finished, expected_compressions, beats_seen);
      end
      complete = table_phase == 2
              && table_reads_done >= table_reads
              && delivered == items
              && finished == expected_compressions
              && beats_seen == expected_beats
              && sequencer_idle
              && egress_idle
              && perm_idle == 4'b1111
              && !perm_done_valid;
    end
    repeat (4) @(posedge clk);

    if (!complete) begin
      fail($sformatf("stopped with %0d of %0d updates delivered, %0d of %0d compressions, %0d of %0d beats, idle %0d %0d",
                     delivered, items, finished, expected_compressions, beats_seen, expected_beats,
                     sequencer_idle, egress_idle));
    end

    // Every stack and previous key must be clear after the last flush
    if (u_stack.gen_context[0].u_context.stack_valid != '0
        || u_stack.gen_context[1].u_context.stack_valid != '0
        || u_stack.gen_context[2].u_context.stack_valid != '0
        || u_stack.gen_context[3].u_context.stack_valid != '0) begin
      fail("a stack entry is left after the flush");
    end
    if (u_stack.gen_context[0].u_context.path_valid || u_stack.gen_context[1].u_context.path_valid
        || u_stack.gen_context[2].u_context.path_valid || u_stack.gen_context[3].u_context.path_valid) begin
      fail("a previous key is left after the flush");
    end

    if (finished > 0) begin
      $display("  %0d cycles from first start to last done, %0d.%02d cycles per compression, %0d cycles with the egress buffer full",
               last_done - first_start, (last_done - first_start) / finished,
               ((last_done - first_start) * 100 / finished) % 100, stalled_starts);
    end
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d errors)", name, errors);
    end
    $finish;
  end

endmodule
