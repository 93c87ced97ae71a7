// BAGPIPE-SMU top-level testbench
`timescale 1ns / 1ps

package smu_tb_reference;

  localparam logic [31:0] PRIME = 32'h7F00_0001;
  localparam int FRAME = 0;
  localparam int CANONICAL = 1;
  localparam int ORDER = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef logic [7:0][31:0] digest_t;
  typedef logic [15:0][31:0] state_t;

  // Constants are kept in one packed word so that the hash functions stay pure
  // and are compiled once: round constants of the initial full rounds (0 to 63),
  // the partial rounds (64 to 83) and the final full rounds (84 to 147), the
  // internal diagonal (148 to 163) and the 4x4 external block (164 to 179).
  typedef logic [179:0][31:0] constants_t;
  localparam int INTERNAL_BASE = 64;
  localparam int FINAL_BASE = 84;
  localparam int DIAGONAL_BASE = 148;
  localparam int BLOCK_BASE = 164;

  function automatic logic [31:0] field_add(logic [31:0] a, logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, PRIME})
      sum = sum - {1'b0, PRIME};
    return sum[31:0];
  endfunction

  function automatic logic [31:0] field_mul(logic [31:0] a, logic [31:0] b);
    logic [63:0] product;
    product = {32'b0, a} * {32'b0, b};
    return 32'(product % {32'b0, PRIME});
  endfunction

  function automatic logic [31:0] cube(logic [31:0] x);
    return field_mul(field_mul(x, x), x);
  endfunction

  function automatic state_t external_layer(state_t state, constants_t constants);
    /* verilator no_inline_task */
    state_t blocks;
    state_t result;
    logic [31:0] sums [4];
    for (int b = 0; b < 4; b++)
      for (int row = 0; row < 4; row++) begin
        logic [31:0] total;
        total = 0;
        for (int column = 0; column < 4; column++)
          total = field_add(total, field_mul(constants[BLOCK_BASE + 4 * row + column], state[4 * b + column]));
        blocks[4 * b + row] = total;
      end
    for (int k = 0; k < 4; k++) begin
      sums[k] = 0;
      for (int b = 0; b < 4; b++)
        sums[k] = field_add(sums[k], blocks[4 * b + k]);
    end
    for (int i = 0; i < 16; i++)
      result[i] = field_add(blocks[i], sums[i % 4]);
    return result;
  endfunction

  function automatic state_t internal_layer(state_t state, constants_t constants);
    /* verilator no_inline_task */
    state_t result;
    logic [31:0] total;
    total = 0;
    for (int i = 0; i < 16; i++)
      total = field_add(total, state[i]);
    for (int i = 0; i < 16; i++)
      result[i] = field_add(total, field_mul(constants[DIAGONAL_BASE + i], state[i]));
    return result;
  endfunction

  function automatic state_t full_round(state_t state, constants_t constants, int base);
    /* verilator no_inline_task */
    for (int i = 0; i < 16; i++)
      state[i] = cube(field_add(state[i], constants[base + i]));
    return external_layer(state, constants);
  endfunction

  function automatic state_t permute(state_t state, constants_t constants);
    /* verilator no_inline_task */
    state = external_layer(state, constants);
    for (int round = 0; round < 4; round++)
      state = full_round(state, constants, 16 * round);
    for (int round = 0; round < 20; round++) begin
      state[0] = cube(field_add(state[0], constants[INTERNAL_BASE + round]));
      state = internal_layer(state, constants);
    end
    for (int round = 0; round < 4; round++)
      state = full_round(state, constants, FINAL_BASE + 16 * round);
    return state;
  endfunction

  function automatic digest_t compress(digest_t left, digest_t right, constants_t constants);
    /* verilator no_inline_task */
    state_t state;
    state = permute({right, left}, constants);
    return state[7:0];
  endfunction

  function automatic digest_t leaf_hash(logic [63:0] key, digest_t value, constants_t constants);
    /* verilator no_inline_task */
    digest_t right;
    right = '0;
    right[0] = {16'b0, key[15:0]};
    right[1] = {16'b0, key[31:16]};
    right[2] = {16'b0, key[47:32]};
    right[3] = {16'b0, key[63:48]};
    right[7] = 32'd1;
    return compress(value, right, constants);
  endfunction

  typedef struct packed {
    logic [31:0] sequence_number;
    logic [6:0] depth;
    logic last;
    digest_t digest;
  } expected_t;

  typedef struct packed {
    logic flush;
    logic [63:0] key;
    digest_t value;
  } work_t;

  typedef struct packed {
    logic user;
    logic last;
    logic [255:0] data;
  } beat_t;

  // Reference of the tree walk, the dispatcher checks and the defaults table.
  // It is a class because Verilator compiles class methods once, where it would
  // inline a module function at every call.
  class tree_reference;

    constants_t constants;
    int failures = 0;

    function void fail(string message);
      failures++;
      if (failures <= 60)
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    endfunction

    digest_t defaults_table [64];
    bit defaults_unknown [64];
    digest_t defaults_candidate [64];
    int defaults_vote [64];

    bit walk_have_previous [4];
    logic [63:0] walk_previous_key [4];
    digest_t walk_running [4];
    digest_t walk_stack [4][65];
    bit walk_stack_valid [4][65];

    expected_t expected_beats [4][$];
    work_t pending_work [$];
    int unsigned expected_sequence = 0;

    bit dispatch_have_previous [4];
    logic [63:0] dispatch_previous_key [4];
    beat_t packet_beats [$];
    int error_count [3];
    bit error_sticky [3];
    int updates_accepted = 0;
    int flushes_accepted = 0;

    function digest_t default_digest(int depth);
      if (defaults_unknown[depth % 64])
        fail($sformatf("the walk reads D[%0d], whose row is not known", depth));
      return defaults_table[depth % 64];
    endfunction

    function void expect_beat(int context_id, int depth, digest_t digest, bit last);
      expected_t entry;
      entry.sequence_number = expected_sequence;
      entry.depth = 7'(depth);
      entry.last = last;
      entry.digest = digest;
      expected_sequence++;
      expected_beats[context_id].push_back(entry);
    endfunction

    // Fold the running node of a context from depth to depth - 1
    function void walk_fold(int context_id, int depth);
      digest_t sibling;
      if (walk_previous_key[context_id][64 - depth]) begin
        if (walk_stack_valid[context_id][depth])
          sibling = walk_stack[context_id][depth];
        else
          sibling = default_digest(depth);
        walk_stack_valid[context_id][depth] = 0;
        walk_running[context_id] = compress(sibling, walk_running[context_id], constants);
      end else begin
        if (walk_stack_valid[context_id][depth])
          fail($sformatf("reference walk: context %0d has a stacked entry at depth %0d beside a left child",
                         context_id, depth));
        walk_running[context_id] = compress(walk_running[context_id], default_digest(depth), constants);
      end
      expect_beat(context_id, depth - 1, walk_running[context_id], 0);
    endfunction

    function void walk_update(logic [63:0] key, digest_t value);
      int context_id;
      context_id = key[63:62];
      if (walk_have_previous[context_id]) begin
        int shared;
        shared = 0;
        while (shared < 64 && key[63 - shared] == walk_previous_key[context_id][63 - shared])
          shared++;
        if (shared < 2 || shared > 63)
          fail($sformatf("reference walk: shared prefix %0d for key %016h", shared, key));
        for (int depth = 64; depth > shared + 1; depth--)
          walk_fold(context_id, depth);
        walk_stack[context_id][shared + 1] = walk_running[context_id];
        walk_stack_valid[context_id][shared + 1] = 1;
      end
      walk_running[context_id] = leaf_hash(key, value, constants);
      expect_beat(context_id, 64, walk_running[context_id], 0);
      walk_previous_key[context_id] = key;
      walk_have_previous[context_id] = 1;
    endfunction

    function void walk_flush();
      digest_t node [4];
      digest_t left;
      digest_t right;
      for (int c = 0; c < 4; c++) begin
        if (walk_have_previous[c]) begin
          for (int depth = 64; depth > 2; depth--)
            walk_fold(c, depth);
          node[c] = walk_running[c];
        end else
          node[c] = default_digest(2);
        for (int depth = 0; depth <= 64; depth++)
          if (walk_stack_valid[c][depth])
            fail($sformatf("reference walk: context %0d keeps a stacked entry at depth %0d after the flush",
                           c, depth));
        walk_have_previous[c] = 0;
      end
      left = compress(node[0], node[1], constants);
      expect_beat(0, 1, left, 0);
      right = compress(node[2], node[3], constants);
      expect_beat(2, 1, right, 0);
      expect_beat(0, 0, compress(left, right, constants), 1);
    endfunction

    function void walk_step();
      work_t work;
      work = pending_work.pop_front();
      if (work.flush)
        walk_flush();
      else
        walk_update(work.key, work.value);
    endfunction

    function void walk_all();
      while (pending_work.size() > 0)
        walk_step();
    endfunction

    function int expected_total();
      return expected_beats[0].size() + expected_beats[1].size() + expected_beats[2].size() +
             expected_beats[3].size();
    endfunction

    function void count_error(int kind);
      if (error_count[kind] < 16'hFFFF)
        error_count[kind]++;
      error_sticky[kind] = 1;
    endfunction

    // Classify a whole packet as the dispatcher must
    function void packet_done();
      if (packet_beats.size() == 1 && packet_beats[0].user) begin
        for (int c = 0; c < 4; c++)
          dispatch_have_previous[c] = 0;
        pending_work.push_back('{flush: 1, key: '0, value: '0});
        flushes_accepted++;
      end else if (packet_beats.size() == 2 && !packet_beats[0].user && !packet_beats[0].last &&
                   !packet_beats[1].user) begin
        logic [63:0] key;
        digest_t value;
        bit canonical;
        int context_id;
        key = packet_beats[0].data[63:0];
        value = packet_beats[1].data;
        canonical = 1;
        for (int i = 0; i < 8; i++)
          if (value[i] >= PRIME)
            canonical = 0;
        context_id = key[63:62];
        if (!canonical)
          count_error(CANONICAL);
        else if (dispatch_have_previous[context_id] && key <= dispatch_previous_key[context_id])
          count_error(ORDER);
        else begin
          dispatch_have_previous[context_id] = 1;
          dispatch_previous_key[context_id] = key;
          pending_work.push_back('{flush: 0, key: key, value: value});
          updates_accepted++;
        end
      end else
        count_error(FRAME);
      packet_beats.delete();
    endfunction

    function void take(beat_t beat);
      packet_beats.push_back(beat);
      if (beat.last)
        packet_done();
    endfunction

    function void core_reset();
      for (int c = 0; c < 4; c++) begin
        walk_have_previous[c] = 0;
        dispatch_have_previous[c] = 0;
        expected_beats[c].delete();
        for (int depth = 0; depth <= 64; depth++)
          walk_stack_valid[c][depth] = 0;
      end
      pending_work.delete();
      packet_beats.delete();
      for (int kind = 0; kind < 3; kind++) begin
        error_count[kind] = 0;
        error_sticky[kind] = 0;
      end
    endfunction

    // Settle a row after a cut write from the words read since
    function void resolve_row(int row);
      if (!defaults_unknown[row])
        return;
      if (defaults_vote[row] == 0)
        fail($sformatf("defaults row %0d was not read back after a cut write", row));
      else if (defaults_vote[row] == 2)
        defaults_table[row] = defaults_candidate[row];
      defaults_unknown[row] = 0;
      defaults_vote[row] = 0;
    endfunction

  endclass

  typedef struct packed {
    logic select;
    logic write;
    logic [1:0] trans;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_request_t;

  // Beats and AHB transfers waiting to be driven
  class stimulus;

    beat_t beats [$];
    ahb_request_t requests [$];
    int next_id = 0;

    function digest_t random_value();
      digest_t value;
      for (int i = 0; i < 8; i++)
        value[i] = $urandom_range(PRIME - 1);
      return value;
    endfunction

    function logic [61:0] random_offset();
      return {30'($urandom), $urandom};
    endfunction

    function void send_beat(logic [255:0] data, bit user, bit last);
      beats.push_back('{user: user, last: last, data: data});
    endfunction

    // Fill the ignored upper bits of a key beat with noise
    function void send_update(logic [63:0] key, digest_t value);
      send_beat({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, key}, 0, 0);
      send_beat(value, 0, 1);
    endfunction

    function void send_flush();
      send_beat({8{$urandom}}, 1, 1);
    endfunction

    function int ahb_issue(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                           logic [1:0] trans = NONSEQ, bit select = 1);
      requests.push_back('{select: select, write: write, trans: trans, size: size, address: address, data: data});
      next_id++;
      return next_id - 1;
    endfunction

  endclass

endpackage

module smu_tb;

  import smu_tb_reference::*;

  tree_reference reference = new;
  stimulus traffic = new;
  constants_t model_constants;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 9;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam string MODEL_FILE = "model/poseidon2.py";
  localparam string PERMUTE_FILE = "tests/cases/poseidon2_permute.txt";
  localparam string COMPRESS_FILE = "tests/cases/poseidon2_compress.txt";
  localparam string WALK_FILE = "tests/cases/smt_walk.txt";

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR_CLEAR = 12'h008;
  localparam logic [11:0] FRAME_ERRORS = 12'h010;
  localparam logic [11:0] CANONICAL_ERRORS = 12'h014;
  localparam logic [11:0] ORDER_ERRORS = 12'h018;
  localparam logic [11:0] DEFAULTS = 12'h800;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 0.909;
  int failures = 0;
  int checks = 0;

  // ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tuser = 0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [1:0] m_axis_tid;
  wire [6:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 0;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire cfg_irq;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  smu_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .cfg_irq(cfg_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure reporting
  function automatic void fail(string message);
    failures++;
    if (failures <= 60)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic string digest_text(digest_t value);
    return $sformatf("%064h", value);
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  // Each sample event fires 5 ps before a rising edge, when every output of the
  // design is settled. Inputs change only at falling edges.
  event core_sample;
  event hclk_sample;

  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps - 5) / 1000.0);
      ->core_sample;
      #0.005;
      core_clk = 1;
      #(high_ps / 1000.0);
      core_clk = 0;
    end
  end

  initial begin : fabric_clock
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(((phase_seed * 7919) % 2500) / 1000.0);
    forever begin
      #(1.245);
      ->hclk_sample;
      #0.005;
      hclk = 1;
      #(1.25);
      hclk = 0;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(core_sample);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(hclk_sample);
  endtask

  //--------------------------------------------------------------------------
  // Text files
  //--------------------------------------------------------------------------

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  function automatic logic [255:0] parse_hex(string text);
    logic [255:0] value;
    value = '0;
    for (int i = 0; i < text.len(); i++) begin
      int digit;
      digit = hex_digit(text[i]);
      if (digit < 0) begin
        fail($sformatf("bad hexadecimal word '%s'", text));
        return '0;
      end
      value = {value[251:0], 4'(digit)};
    end
    return value;
  endfunction

  function automatic void split_words(string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line[i];
      if (character == " " || character == "," || character == "[" || character == "]" ||
          character == "\t" || character == "\n" || character == "\r" || character == ":") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else
        word = {word, string'(character)};
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic bit starts_with(string text, string prefix);
    if (text.len() < prefix.len())
      return 0;
    return text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // Read the constants from the reference model source
  task automatic load_model_constants();
    int file;
    string line;
    string words[$];
    string section;
    logic [31:0] values[$];
    int counts [string];
    file = $fopen(MODEL_FILE, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", MODEL_FILE));
      return;
    end
    section = "";
    while ($fgets(line, file) > 0) begin
      int comment;
      comment = -1;
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          comment = i;
          break;
        end
      if (comment == 0)
        continue;
      if (comment > 0)
        line = line.substr(0, comment - 1);
      if (starts_with(line, "EXTERNAL_INITIAL = ["))
        section = "EXTERNAL_INITIAL";
      else if (starts_with(line, "INTERNAL = ["))
        section = "INTERNAL";
      else if (starts_with(line, "EXTERNAL_FINAL = ["))
        section = "EXTERNAL_FINAL";
      else if (starts_with(line, "INTERNAL_DIAGONAL = ["))
        section = "INTERNAL_DIAGONAL";
      else if (starts_with(line, "EXTERNAL_BLOCK = ["))
        section = "EXTERNAL_BLOCK";
      else if (starts_with(line, "]"))
        section = "";
      else if (section != "") begin
        split_words(line, words);
        foreach (words[i]) begin
          logic [31:0] value;
          if (starts_with(words[i], "0x"))
            value = 32'(parse_hex(words[i].substr(2, words[i].len() - 1)));
          else
            value = 32'(words[i].atoi());
          case (section)
            "EXTERNAL_INITIAL": if (counts[section] < 64) model_constants[counts[section]] = value;
            "INTERNAL": if (counts[section] < 20) model_constants[INTERNAL_BASE + counts[section]] = value;
            "EXTERNAL_FINAL": if (counts[section] < 64) model_constants[FINAL_BASE + counts[section]] = value;
            "INTERNAL_DIAGONAL": if (counts[section] < 16) model_constants[DIAGONAL_BASE + counts[section]] = value;
            "EXTERNAL_BLOCK": if (counts[section] < 16) model_constants[BLOCK_BASE + counts[section]] = value;
            default: ;
          endcase
          counts[section] = counts[section] + 1;
        end
      end
    end
    $fclose(file);
    check(counts["EXTERNAL_INITIAL"] == 64 && counts["INTERNAL"] == 20 && counts["EXTERNAL_FINAL"] == 64 &&
          counts["INTERNAL_DIAGONAL"] == 16 && counts["EXTERNAL_BLOCK"] == 16,
          $sformatf("%s: constant counts %0d %0d %0d %0d %0d, expected 64 20 64 16 16", MODEL_FILE,
                    counts["EXTERNAL_INITIAL"], counts["INTERNAL"], counts["EXTERNAL_FINAL"],
                    counts["INTERNAL_DIAGONAL"], counts["EXTERNAL_BLOCK"]));
    for (int i = 0; i < DIAGONAL_BASE; i++)
      check(model_constants[i] < PRIME, $sformatf("model round constant %0d is not canonical", i));
  endtask

  // Compare the reference with the model's known answers
  task automatic check_known_answers();
    int file;
    string line;
    string words[$];
    int permutations;
    int compressions;
    int leaves;
    permutations = 0;
    compressions = 0;
    leaves = 0;

    file = $fopen(PERMUTE_FILE, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", PERMUTE_FILE));
    else begin
      while ($fgets(line, file) > 0) begin
        state_t input_state;
        state_t output_state;
        split_words(line, words);
        if (words.size() == 0 || words[0] != "permute")
          continue;
        if (words.size() != 33) begin
          fail($sformatf("%s: malformed line", PERMUTE_FILE));
          continue;
        end
        for (int i = 0; i < 16; i++) begin
          input_state[i] = 32'(parse_hex(words[1 + i]));
          output_state[i] = 32'(parse_hex(words[17 + i]));
        end
        check(permute(input_state, model_constants) == output_state,
              $sformatf("reference permutation differs from %s, case %0d", PERMUTE_FILE, permutations));
        permutations++;
      end
      $fclose(file);
    end

    file = $fopen(COMPRESS_FILE, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", COMPRESS_FILE));
    else begin
      while ($fgets(line, file) > 0) begin
        split_words(line, words);
        if (words.size() == 4 && words[0] == "compress") begin
          check(compress(parse_hex(words[1]), parse_hex(words[2]), model_constants) == digest_t'(parse_hex(words[3])),
                $sformatf("reference compression differs from %s, case %0d", COMPRESS_FILE, compressions));
          compressions++;
        end else if (words.size() == 4 && words[0] == "leaf") begin
          check(leaf_hash(64'(parse_hex(words[1])), parse_hex(words[2]), model_constants) == digest_t'(parse_hex(words[3])),
                $sformatf("reference leaf hash differs from %s, case %0d", COMPRESS_FILE, leaves));
          leaves++;
        end
      end
      $fclose(file);
    end

    check(permutations >= 8 && compressions >= 8 && leaves >= 4,
          $sformatf("too few known answers: %0d permutations, %0d compressions, %0d leaf hashes",
                    permutations, compressions, leaves));
    $display("bench: reference matches %0d permutations, %0d compressions and %0d leaf hashes of the model",
             permutations, compressions, leaves);
  endtask

  // Replay the model's walk vectors through the reference
  task automatic check_walk_vectors();
    int file;
    string line;
    string words[$];
    digest_t roots[$];
    int compare_count;
    int expected_errors [3];
    bit have_errors;
    file = $fopen(WALK_FILE, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", WALK_FILE));
      return;
    end
    reference.core_reset();
    compare_count = 0;
    have_errors = 0;
    while ($fgets(line, file) > 0) begin
      split_words(line, words);
      if (words.size() == 0)
        continue;
      if (words[0] == "default" && words.size() == 3)
        reference.defaults_table[words[1].atoi()] = parse_hex(words[2]);
      else if (words[0] == "beat" && words.size() == 4)
        reference.take('{user: 1'(words[1].atoi()), last: 1'(words[2].atoi()), data: parse_hex(words[3])});
      else if (words[0] == "compress" && words.size() == 6) begin
        int context_id;
        expected_t entry;
        reference.walk_all();
        context_id = words[1].atoi();
        if (reference.expected_beats[context_id].size() == 0) begin
          fail($sformatf("%s: reference walk has no compression for context %0d", WALK_FILE, context_id));
          continue;
        end
        entry = reference.expected_beats[context_id].pop_front();
        check(entry.depth == 7'(words[2].atoi()) && entry.digest == digest_t'(parse_hex(words[5])),
              $sformatf("%s: reference walk differs at context %0d depth %s (reference depth %0d)",
                        WALK_FILE, context_id, words[2], entry.depth));
        if (entry.last)
          roots.push_back(entry.digest);
        compare_count++;
      end else if (words[0] == "errors" && words.size() == 4) begin
        have_errors = 1;
        for (int kind = 0; kind < 3; kind++)
          expected_errors[kind] = words[1 + kind].atoi();
      end else if (words[0] == "root" && words.size() == 2) begin
        if (roots.size() == 0)
          fail($sformatf("%s: reference walk has no root left", WALK_FILE));
        else
          check(roots.pop_front() == digest_t'(parse_hex(words[1])), $sformatf("%s: root differs", WALK_FILE));
      end
    end
    $fclose(file);
    reference.walk_all();
    check(reference.expected_total() == 0, $sformatf("%s: reference walk has %0d extra compressions", WALK_FILE,
                                           reference.expected_total()));
    check(have_errors && expected_errors[FRAME] == reference.error_count[FRAME] &&
          expected_errors[CANONICAL] == reference.error_count[CANONICAL] && expected_errors[ORDER] == reference.error_count[ORDER],
          $sformatf("%s: reference error counts %0d %0d %0d", WALK_FILE, reference.error_count[FRAME],
                    reference.error_count[CANONICAL], reference.error_count[ORDER]));
    check(compare_count > 100, $sformatf("%s: only %0d compressions compared", WALK_FILE, compare_count));
    $display("bench: reference walk matches %0d compressions of %s", compare_count, WALK_FILE);
    reference.core_reset();
    reference.updates_accepted = 0;
    reference.flushes_accepted = 0;
  endtask

  //--------------------------------------------------------------------------
  // Update stream driver and result stream monitor
  //--------------------------------------------------------------------------

  bit ingress_offering = 0;
  int ingress_idle_percent = 0;
  longint unsigned ingress_taken = 0;
  int discarded_beats = 0;
  bit core_reset_active = 1;
  int core_low_samples = 0;
  int core_high_samples = 0;
  bit bench_started = 0;

  typedef enum {READY_ALWAYS, READY_RANDOM, READY_HOLD} ready_mode_t;
  ready_mode_t egress_mode = READY_HOLD;
  int egress_ready_percent = 50;
  longint unsigned egress_taken = 0;
  int context_results [4] = '{0, 0, 0, 0};
  bit egress_pending = 0;
  logic [265:0] egress_offer;

  bit measuring = 0;
  real beat_times [$];
  int beat_contexts [$];
  int beat_depths [$];
  bit beat_merge [$];

  // Drive the update stream and the reset at each falling edge
  always @(negedge core_clk) begin : core_driver
    core_rst_n <= !core_reset_active;
    if (!ingress_offering && traffic.beats.size() > 0 && $urandom_range(99) >= ingress_idle_percent)
      ingress_offering = 1;
    s_axis_tvalid <= ingress_offering;
    if (ingress_offering) begin
      s_axis_tuser <= traffic.beats[0].user;
      s_axis_tlast <= traffic.beats[0].last;
      s_axis_tdata <= traffic.beats[0].data;
    end
    case (egress_mode)
      READY_ALWAYS: m_axis_tready <= 1;
      READY_RANDOM: m_axis_tready <= $urandom_range(99) < egress_ready_percent;
      default: m_axis_tready <= 0;
    endcase
  end

  function automatic void egress_beat(digest_t data, int context_id, int depth, bit last);
    expected_t entry;
    for (int i = 0; i < 8; i++)
      check(data[i] < PRIME, $sformatf("result beat context %0d depth %0d: element %0d is %08h, not canonical",
                                       context_id, depth, i, data[i]));
    while (reference.expected_beats[context_id].size() == 0 && reference.pending_work.size() > 0)
      reference.walk_step();
    if (reference.expected_beats[context_id].size() == 0) begin
      fail($sformatf("unexpected result beat: context %0d depth %0d last %0d data %s", context_id, depth, last,
                     digest_text(data)));
      return;
    end
    entry = reference.expected_beats[context_id].pop_front();
    context_results[context_id]++;
    checks++;
    if (entry.depth != 7'(depth) || entry.last != last || entry.digest != data)
      fail($sformatf("result beat of context %0d: got depth %0d last %0d %s, expected depth %0d last %0d %s",
                     context_id, depth, last, digest_text(data), entry.depth, entry.last,
                     digest_text(entry.digest)));
    if (last)
      for (int c = 0; c < 4; c++)
        if (reference.expected_beats[c].size() > 0)
          check(reference.expected_beats[c][0].sequence_number > entry.sequence_number,
                $sformatf("root beat left before beat %0d of context %0d (depth %0d) of its batch",
                          reference.expected_beats[c][0].sequence_number, c, reference.expected_beats[c][0].depth));
    if (measuring) begin
      beat_times.push_back($realtime);
      beat_contexts.push_back(context_id);
      beat_depths.push_back(depth);
      beat_merge.push_back(depth <= 1);
    end
  endfunction

  // Sample both streams just before each rising edge
  always @(core_sample) begin : core_monitor
    bit reset_low;
    reset_low = !core_rst_n;
    if (reset_low) begin
      core_low_samples++;
      core_high_samples = 0;
    end else begin
      core_low_samples = 0;
      if (core_high_samples < 1000000)
        core_high_samples++;
    end

    // update stream
    if (s_axis_tvalid && s_axis_tready) begin
      beat_t beat;
      beat = traffic.beats.pop_front();
      ingress_offering = 0;
      ingress_taken++;
      if (reset_low) begin
        check(core_low_samples <= 3, $sformatf("beat taken %0d cycles into a core reset", core_low_samples));
        discarded_beats++;
      end else begin
        check(core_high_samples > 3 || !bench_started,
              $sformatf("beat taken %0d cycles after the core reset ended", core_high_samples));
        reference.take(beat);
      end
    end
    if (reset_low && core_low_samples >= 4)
      check(s_axis_tready === 1'b0, $sformatf("s_axis_tready is %b %0d cycles into a core reset", s_axis_tready,
                                              core_low_samples));
    if (!reset_low && core_high_samples <= 3 && bench_started)
      check(s_axis_tready === 1'b0, $sformatf("s_axis_tready is %b %0d cycles after the core reset ended",
                                              s_axis_tready, core_high_samples));

    // result stream
    if (bench_started && !(reset_low && core_low_samples >= 5)) begin
      if (egress_pending && !reset_low)
        check(m_axis_tvalid === 1'b1 && {m_axis_tlast, m_axis_tuser, m_axis_tid, m_axis_tdata} === egress_offer,
              "a result beat changed or was withdrawn before it was taken");
      if (m_axis_tvalid && m_axis_tready) begin
        egress_taken++;
        egress_beat(m_axis_tdata, m_axis_tid, m_axis_tuser, m_axis_tlast);
      end
      egress_pending = m_axis_tvalid && !m_axis_tready;
      egress_offer = {m_axis_tlast, m_axis_tuser, m_axis_tid, m_axis_tdata};
    end else begin
      egress_pending = 0;
      if (bench_started && reset_low)
        check(m_axis_tvalid === 1'b0, $sformatf("m_axis_tvalid is %b %0d cycles into a core reset", m_axis_tvalid,
                                                core_low_samples));
    end

    // clear the reference once the registered reset has acted
    if (reset_low && core_low_samples == 4) begin
      reference.core_reset();
      traffic.beats.delete();
      ingress_offering = 0;
    end
  end

  //--------------------------------------------------------------------------
  // AHB-Lite manager
  //--------------------------------------------------------------------------

  typedef struct packed {
    logic error;
    logic abandoned;
    logic core_reset_seen;
    logic [31:0] data;
  } ahb_response_t;

  ahb_response_t ahb_results [$];
  bit fabric_reset_active = 1;
  int fabric_low_samples = 0;

  bit address_busy = 0;
  ahb_request_t address_request;
  bit data_busy = 0;
  ahb_request_t data_request;
  bit data_core_reset = 0;
  realtime last_reset_time = 0;
  realtime data_core_reset_time;
  int data_wait_states = 0;
  int last_wait_states = 0;
  bit error_first_cycle = 0;
  bit other_phase = 0;
  logic other_ready = 1;
  int other_wait_percent = 0;

  logic [3:0] ctrl_reference = '0;
  realtime enable_time = 0;
  logic [31:0] staging [7];
  bit staging_known [7];

  assign hready = other_phase ? other_ready : hreadyout;

  function automatic bit is_defaults(logic [11:0] address);
    return address[11];
  endfunction

  function automatic bit handshake_access(ahb_request_t request);
    if (is_defaults(request.address))
      return !request.write || request.address[4:2] == 7;
    return request.address == ERROR_CLEAR || request.address == FRAME_ERRORS ||
           request.address == CANONICAL_ERRORS || request.address == ORDER_ERRORS;
  endfunction

  function automatic bit is_legal(ahb_request_t request);
    return request.size == 3'd2 && request.address[1:0] == 2'b00;
  endfunction

  // Apply the effect of a completed transfer to the reference and check what is known
  function automatic void ahb_complete(ahb_request_t request, ahb_response_t response);
    int row;
    int word;
    row = request.address[10:5];
    word = request.address[4:2];
    ahb_results.push_back(response);
    if (response.abandoned) begin
      if (request.write && is_defaults(request.address) && word == 7 && is_legal(request) &&
          !reference.defaults_unknown[row]) begin
        reference.defaults_unknown[row] = 1;
        reference.defaults_vote[row] = 0;
        reference.defaults_candidate[row] = {request.data, staging[6], staging[5], staging[4], staging[3], staging[2],
                                   staging[1], staging[0]};
      end
      return;
    end
    if (!request.select || request.trans == IDLE || request.trans == BUSY)
      return;
    if (!is_legal(request)) begin
      check(response.error, $sformatf("AHB %s %03h size %0d got OKAY, expected ERROR",
                                      request.write ? "write" : "read", request.address, request.size));
      return;
    end
    if (is_defaults(request.address)) begin
      if (response.error) begin
        if (request.write && word == 7 && response.core_reset_seen && !reference.defaults_unknown[row]) begin
          reference.defaults_unknown[row] = 1;
          reference.defaults_vote[row] = 0;
          reference.defaults_candidate[row] = {request.data, staging[6], staging[5], staging[4], staging[3], staging[2],
                                     staging[1], staging[0]};
        end
        return;
      end
      if (request.write && word < 7) begin
        staging[word] = request.data;
        staging_known[word] = 1;
      end else if (request.write) begin
        for (int w = 0; w < 7; w++)
          check(staging_known[w], $sformatf("bench error: row %0d committed with staging word %0d undefined", row,
                                            w));
        reference.defaults_table[row] = {request.data, staging[6], staging[5], staging[4], staging[3], staging[2],
                                         staging[1], staging[0]};
        reference.defaults_unknown[row] = 0;
      end else if (reference.defaults_unknown[row]) begin
        int vote;
        vote = 0;
        if (response.data == reference.defaults_table[row][word])
          vote = 1;
        if (response.data == reference.defaults_candidate[row][word])
          vote = vote | 2;
        if (vote == 0)
          fail($sformatf("defaults row %0d word %0d reads %08h after a cut write, expected %08h or %08h", row, word,
                         response.data, reference.defaults_table[row][word], reference.defaults_candidate[row][word]));
        else if (vote != 3 && reference.defaults_vote[row] != 0 && reference.defaults_vote[row] != vote)
          fail($sformatf("defaults row %0d holds old and new words after a cut write", row));
        else if (vote != 3)
          reference.defaults_vote[row] = vote;
      end else
        check(response.data == reference.defaults_table[row][word],
              $sformatf("defaults row %0d word %0d reads %08h, expected %08h", row, word, response.data,
                        reference.defaults_table[row][word]));
      return;
    end
    case (request.address)
      CTRL: begin
        check(!response.error, "CTRL access got ERROR");
        if (request.write && !response.error) begin
          if (request.data[0])
            enable_time = $realtime;
          ctrl_reference = request.data[3:0];
        end else if (!response.error)
          check(response.data == {28'b0, ctrl_reference},
                $sformatf("CTRL reads %08h, expected %08h", response.data, ctrl_reference));
      end
      STATUS: begin
        if (request.write)
          check(response.error, "write to STATUS got OKAY");
        else begin
          check(!response.error && response.data[31:5] == 0,
                $sformatf("STATUS read: error %0d data %08h", response.error, response.data));

          // STOPPED may only show an idle core unless it can still be stale from before an enable.
          if (response.data[0] && !ctrl_reference[0] && $realtime - enable_time > 30.0) begin
            reference.walk_all();
            check(reference.expected_total() == 0 && reference.packet_beats.size() == 0 && !egress_pending,
                  $sformatf("STATUS.STOPPED is 1 with %0d results still due and %0d beats of a packet taken",
                            reference.expected_total(), reference.packet_beats.size()));
          end
        end
      end
      ERROR_CLEAR: begin
        if (!request.write)
          check(!response.error && response.data == 0,
                $sformatf("ERROR_CLEAR read: error %0d data %08h", response.error, response.data));
        else if (!response.error)
          for (int kind = 0; kind < 3; kind++)
            if (request.data[kind + 1]) begin
              reference.error_count[kind] = 0;
              reference.error_sticky[kind] = 0;
            end
      end
      FRAME_ERRORS, CANONICAL_ERRORS, ORDER_ERRORS: begin
        if (request.write)
          check(response.error, $sformatf("write to counter %03h got OKAY", request.address));
        else if (!response.error)
          check(response.data[31:16] == 0, $sformatf("counter %03h reads %08h", request.address, response.data));
      end
      default:
        check(response.error, $sformatf("AHB access to unmapped %03h got OKAY", request.address));
    endcase
  endfunction

  // Drive the AHB manager and the fabric reset at each falling edge of hclk
  always @(negedge hclk) begin : ahb_driver
    hresetn <= !fabric_reset_active;
    if (fabric_reset_active) begin
      if (data_busy)
        ahb_complete(data_request, '{error: 0, abandoned: 1, core_reset_seen: 0, data: '0});
      if (address_busy)
        ahb_complete(address_request, '{error: 0, abandoned: 1, core_reset_seen: 0, data: '0});
      data_busy = 0;
      address_busy = 0;
      error_first_cycle = 0;
      hsel <= 0;
      htrans <= IDLE;
      other_phase <= 0;
      ctrl_reference = '0;
      for (int word = 0; word < 7; word++)
        staging_known[word] = 0;
    end else begin
      if (data_busy && data_request.write)
        hwdata <= data_request.data;
      else
        hwdata <= $urandom;
      if (!address_busy && traffic.requests.size() > 0) begin
        address_request = traffic.requests.pop_front();
        address_busy = 1;
        hsel <= address_request.select;
        hwrite <= address_request.write;
        htrans <= address_request.trans;
        hsize <= address_request.size;
        haddr <= address_request.address;
      end else if (!address_busy) begin
        hsel <= $urandom_range(1);
        htrans <= IDLE;
        hwrite <= $urandom_range(1);
        haddr <= 12'($urandom);
      end
      other_phase <= data_busy && !data_request.select;
      other_ready <= $urandom_range(99) >= other_wait_percent;
    end
  end

  // Sample the subordinate just before each rising edge of hclk
  always @(hclk_sample) begin : ahb_monitor
    if (!hresetn || !core_rst_n)
      last_reset_time = $realtime;
    if (!hresetn) begin
      fabric_low_samples++;
      if (fabric_low_samples >= 2)
        check(hreadyout === 1'b1 && hresp === 1'b0 && cfg_irq === 1'b0,
              $sformatf("during hresetn: hreadyout %b hresp %b cfg_irq %b", hreadyout, hresp, cfg_irq));
    end else begin
      fabric_low_samples = 0;
      if (data_busy && !core_rst_n && !data_core_reset) begin
        data_core_reset = 1;
        data_core_reset_time = $realtime;
      end
      if (data_busy && data_request.select) begin
        if (hresp && !hreadyout)
          error_first_cycle = 1;
        if (hreadyout) begin
          if (hresp)
            check(error_first_cycle, "ERROR response without its first cycle (hresp 1, hreadyout 0)");
          else
            check(!error_first_cycle, "ERROR response cut after its first cycle");
          if (data_request.trans == IDLE || data_request.trans == BUSY)
            check(!hresp && data_wait_states == 0, "IDLE or BUSY transfer did not get OKAY with no wait state");
          last_wait_states = data_wait_states;
          if (!data_core_reset && $realtime - last_reset_time > 60.0)
            check(data_wait_states <= 16, $sformatf("AHB access to %03h took %0d wait states", data_request.address,
                                                    data_wait_states));
          if (!hresp && data_core_reset && handshake_access(data_request))
            check($realtime - data_core_reset_time < 3 * core_period_ns + 4 * HCLK_PERIOD_NS,
                  $sformatf("handshake access to %03h ended OKAY %0.1f ns after core_rst_n cut it", data_request.address,
                            $realtime - data_core_reset_time));
          ahb_complete(data_request, '{error: hresp, abandoned: 0, core_reset_seen: data_core_reset || !core_rst_n,
                                       data: hrdata});
          data_busy = 0;
          error_first_cycle = 0;
        end else
          data_wait_states++;
      end else if (data_busy && other_ready) begin
        ahb_complete(data_request, '{error: 0, abandoned: 0, core_reset_seen: 0, data: '0});
        data_busy = 0;
      end
      if (address_busy && hready) begin
        data_request = address_request;
        data_busy = 1;
        data_wait_states = 0;
        data_core_reset = !core_rst_n;
        data_core_reset_time = $realtime;
        address_busy = 0;
      end
    end
  end

  task automatic ahb_wait(int id, output ahb_response_t response);
    int waited;
    waited = 0;
    while (ahb_results.size() <= id) begin
      int done;
      done = ahb_results.size();
      @(hclk_sample);
      waited = ahb_results.size() == done ? waited + 1 : 0;
      if (waited > 4000) begin
        fail($sformatf("AHB transfer %0d waits behind a transfer that took %0d hclk cycles", id, waited));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
    response = ahb_results[id];
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output ahb_response_t response);
    ahb_wait(traffic.ahb_issue(1, address, data), response);
  endtask

  task automatic ahb_read(logic [11:0] address, output ahb_response_t response);
    ahb_wait(traffic.ahb_issue(0, address, '0), response);
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, bit error, string what);
    ahb_response_t response;
    ahb_write(address, data, response);
    check(response.error == error && !response.abandoned,
          $sformatf("%s: write %03h got %s, expected %s", what, address, response.error ? "ERROR" : "OKAY",
                    error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, bit error, string what);
    ahb_response_t response;
    ahb_read(address, response);
    check(response.error == error && !response.abandoned,
          $sformatf("%s: read %03h got %s, expected %s", what, address, response.error ? "ERROR" : "OKAY",
                    error ? "ERROR" : "OKAY"));
    if (!error && !response.error)
      check((response.data & mask) == (value & mask),
            $sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, address, response.data,
                      value, mask));
  endtask

  task automatic read_data(logic [11:0] address, output logic [31:0] data, input string what);
    ahb_response_t response;
    ahb_read(address, response);
    check(!response.error && !response.abandoned, $sformatf("%s: read %03h got ERROR", what, address));
    data = response.data;
  endtask

  //--------------------------------------------------------------------------
  // Sequences
  //--------------------------------------------------------------------------

  task automatic wait_ingress_empty(int limit, string what);
    int waited;
    waited = 0;
    while (traffic.beats.size() > 0) begin
      @(core_sample);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d beats not taken after %0d cycles", what, traffic.beats.size(), waited));
        return;
      end
    end
  endtask

  // Wait until every expected result has left, then check that nothing else follows
  task automatic drain(string what, int limit = 400000);
    int waited;
    waited = 0;
    wait_ingress_empty(limit, what);
    core_cycles(8);
    reference.walk_all();
    while (reference.expected_total() > 0 || reference.pending_work.size() > 0) begin
      @(core_sample);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: results missing after %0d cycles: %0d %0d %0d %0d per context", what, waited,
                       reference.expected_beats[0].size(), reference.expected_beats[1].size(), reference.expected_beats[2].size(),
                       reference.expected_beats[3].size()));
        for (int c = 0; c < 4; c++)
          if (reference.expected_beats[c].size() > 0)
            $display("bench: context %0d waits for depth %0d", c, reference.expected_beats[c][0].depth);
        reference.core_reset();
        return;
      end
    end
    core_cycles(400);
    $display("bench: %s drained at %0.1f ns, %0d results so far", what, $realtime, egress_taken);
  endtask

  task automatic wait_status(logic [4:0] mask, logic [4:0] value, string what, int limit = 2000);
    ahb_response_t response;
    for (int attempt = 0; attempt < limit; attempt++) begin
      ahb_read(STATUS, response);
      if (!response.error && !response.abandoned && (response.data[4:0] & mask) == value)
        return;
      hclk_cycles(4);
    end
    fail($sformatf("%s: STATUS did not reach %02h under mask %02h", what, value, mask));
  endtask

  task automatic check_counters(string what);
    ahb_response_t response;
    logic [11:0] address [3];
    address = '{FRAME_ERRORS, CANONICAL_ERRORS, ORDER_ERRORS};
    for (int kind = 0; kind < 3; kind++) begin
      ahb_read(address[kind], response);
      check(!response.error && response.data == 32'(reference.error_count[kind]),
            $sformatf("%s: counter %03h reads %0d (error %0d), expected %0d", what, address[kind],
                      response.data, response.error, reference.error_count[kind]));
    end
    hclk_cycles(4);
    ahb_read(STATUS, response);
    check(!response.error && response.data[3:1] == {reference.error_sticky[ORDER], reference.error_sticky[CANONICAL], reference.error_sticky[FRAME]},
          $sformatf("%s: STATUS sticky bits %03b, expected %b%b%b", what, response.data[3:1], reference.error_sticky[ORDER],
                    reference.error_sticky[CANONICAL], reference.error_sticky[FRAME]));
  endtask

  task automatic check_irq(string what, int cycles = 6);
    bit expected;
    hclk_cycles(cycles);
    expected = (reference.error_sticky[FRAME] && ctrl_reference[1]) || (reference.error_sticky[CANONICAL] && ctrl_reference[2]) ||
               (reference.error_sticky[ORDER] && ctrl_reference[3]);
    check(cfg_irq === expected, $sformatf("%s: cfg_irq is %b, expected %b", what, cfg_irq, expected));
  endtask

  // Load every row of the defaults table with random digests
  task automatic load_defaults();
    ahb_response_t response;
    int last_id;
    for (int row = 0; row < 64; row++) begin
      digest_t value;
      value = traffic.random_value();
      for (int word = 0; word < 8; word++)
        last_id = traffic.ahb_issue(1, DEFAULTS | 12'(row << 5) | 12'(word << 2), value[word]);
    end
    ahb_wait(last_id, response);
    for (int id = last_id - 511; id <= last_id; id++)
      check(!ahb_results[id].error, $sformatf("defaults load: transfer %0d got ERROR", id - last_id + 511));
  endtask

  task automatic set_ctrl(logic [3:0] value);
    write_expect(CTRL, {28'b0, value}, 0, "CTRL");
  endtask

  // Count the rising edges that sample a reset low, so that each reset is held
  // for exactly its length and no race with the monitors can add a cycle
  task automatic wait_core_reset(int cycles);
    int low;
    low = 0;
    while (low < cycles) begin
      @(core_sample);
      if (!core_rst_n)
        low++;
    end
  endtask

  task automatic wait_fabric_reset(int cycles);
    int low;
    low = 0;
    while (low < cycles) begin
      @(hclk_sample);
      if (!hresetn)
        low++;
    end
  endtask

  task automatic apply_core_reset(int cycles = CORE_RESET_CYCLES);
    core_reset_active = 1;
    wait_core_reset(cycles);
    core_reset_active = 0;
  endtask

  task automatic apply_fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    fabric_reset_active = 1;
    wait_fabric_reset(cycles);
    fabric_reset_active = 0;
  endtask

  // Assert both resets together and hold both for the longer of the two
  // lengths, then release each after its own extra cycles
  task automatic hold_both_resets();
    core_reset_active = 1;
    fabric_reset_active = 1;
    fork
      wait_core_reset(CORE_RESET_CYCLES);
      wait_fabric_reset(FABRIC_RESET_CYCLES);
    join
  endtask

  task automatic apply_both_resets(int core_extra = 0, int fabric_extra = 0);
    hold_both_resets();
    fork
      begin
        core_cycles(core_extra);
        core_reset_active = 0;
      end
      begin
        hclk_cycles(fabric_extra);
        fabric_reset_active = 0;
      end
    join
  endtask

  // Both resets from time zero, then load the table and enable
  task automatic start_run();
    apply_both_resets();
    core_cycles(2);
    bench_started = 1;
    egress_mode = READY_ALWAYS;
    wait_status(5'h11, 5'h01, "start");
    load_defaults();
    $display("bench: defaults loaded at %0.1f ns", $realtime);
    set_ctrl(4'h1);
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained work in all four contexts with the same offsets in every quarter
  task automatic run_workload();
    logic [61:0] offsets [$];
    int first;
    int last;
    int started [4];
    int seen [4];
    int last_index [4];
    real cycles;
    for (int batch = 0; batch < 2; batch++) begin
      offsets.delete();
      for (int i = 0; i < 3 - batch; i++)
        offsets.push_back(traffic.random_offset());
      offsets.sort();
      for (int i = 0; i < offsets.size(); i++)
        for (int c = 0; c < 4; c++)
          traffic.send_update({2'(c), offsets[i]}, traffic.random_value());
      traffic.send_flush();
    end
    measuring = 1;
    drain("workload");
    measuring = 0;

    // The window opens when every context has sent two results and closes at the
    // last fold of the context that finishes first, so ramp-up and tail are excluded.
    first = -1;
    for (int c = 0; c < 4; c++) begin
      seen[c] = 0;
      last_index[c] = -1;
    end
    foreach (beat_times[i]) begin
      if (!beat_merge[i]) begin
        seen[beat_contexts[i]]++;
        last_index[beat_contexts[i]] = i;
      end
      if (first < 0 && seen[0] >= 2 && seen[1] >= 2 && seen[2] >= 2 && seen[3] >= 2)
        first = i;
    end
    last = last_index[0];
    for (int c = 1; c < 4; c++)
      if (last_index[c] < last)
        last = last_index[c];
    if (first < 0 || last <= first + 100)
      fail($sformatf("workload: no steady window (first %0d, last %0d)", first, last));
    else begin
      cycles = (beat_times[last] - beat_times[first]) / core_period_ns;
      $display("bench: steady window of %0d results over %0.0f cycles", last - first, cycles);
      $display("FIGURE cycles_per_compression %0.2f", cycles / (last - first));
    end
    check_counters("workload");
  endtask

  task automatic run_batches();

    // key 0 first after reset, 4, 5 and 8 in context 0, the extremes in context 3, none in context 1
    $display("bench: batch with key 0, keys 4 5 8, key 2^64-1 and an empty context");
    traffic.send_update(64'd0, traffic.random_value());
    traffic.send_update({2'd2, traffic.random_offset()}, traffic.random_value());
    traffic.send_update(64'hFFFF_FFFF_FFFF_FFFE, traffic.random_value());
    traffic.send_update(64'd4, traffic.random_value());
    traffic.send_update(64'd5, traffic.random_value());
    traffic.send_update(64'hFFFF_FFFF_FFFF_FFFF, traffic.random_value());
    traffic.send_update(64'd8, traffic.random_value());
    traffic.send_flush();

    // two flushes in a row, the second followed at once by a key beat
    traffic.send_flush();
    $display("bench: 20 updates queued in context 0 behind a flush, next batch starting lower");
    for (int i = 1; i <= 20; i++)
      traffic.send_update(64'(i), traffic.random_value());
    traffic.send_update({2'd2, 62'd77}, traffic.random_value());
    traffic.send_flush();
    traffic.send_update(64'd0, traffic.random_value());
    traffic.send_update({2'd2, 62'd3}, traffic.random_value());
    traffic.send_update(64'd3, traffic.random_value());
    traffic.send_update({2'd1, 62'd9}, traffic.random_value());
    drain("batches");
    check(reference.error_count[FRAME] == 0 && reference.error_count[CANONICAL] == 0 && reference.error_count[ORDER] == 0,
          "batches: the reference counted errors");
    check_counters("batches");
  endtask

  task automatic run_errors();
    logic [63:0] base;
    digest_t bad;
    base = {2'd1, 30'($urandom), 32'h8000_0000};
    ingress_idle_percent = 0;

    $display("bench: back-to-back frame errors");
    traffic.send_update(base, traffic.random_value());
    for (int i = 0; i < 6; i++)
      traffic.send_beat(traffic.random_value(), 0, 1);
    traffic.send_beat(base + 1, 1, 0);
    traffic.send_beat(traffic.random_value(), 0, 1);
    traffic.send_beat(base + 1, 0, 0);
    traffic.send_beat(base + 2, 0, 0);
    traffic.send_beat(traffic.random_value(), 0, 1);
    traffic.send_beat(base + 1, 1, 0);
    traffic.send_beat(traffic.random_value(), 0, 1);
    traffic.send_beat(base + 1, 0, 0);
    traffic.send_beat(traffic.random_value(), 1, 1);

    $display("bench: back-to-back canonical errors");
    for (int i = 0; i < 5; i++) begin
      bad = traffic.random_value();
      bad[$urandom_range(7)] = i == 0 ? PRIME : i == 1 ? 32'hFFFF_FFFF : i == 2 ? 32'h8000_0000 :
                               i == 3 ? 32'h7FFF_FFFF : PRIME + 32'($urandom_range(1000));
      traffic.send_update(base + 100 + i, bad);
    end
    bad = traffic.random_value();
    for (int i = 0; i < 8; i++)
      bad[i] = PRIME - 1;
    traffic.send_update(base + 2, bad);

    $display("bench: back-to-back order errors");
    traffic.send_update(base + 2, traffic.random_value());
    traffic.send_update(base + 1, traffic.random_value());
    traffic.send_update(base, traffic.random_value());
    traffic.send_update(base - 5, traffic.random_value());
    traffic.send_update({2'd0, 62'd1}, traffic.random_value());
    traffic.send_update({2'd0, 62'd1}, traffic.random_value());
    traffic.send_update({2'd0, 62'd0}, traffic.random_value());

    // mixed kinds, and a dropped key must not move the previous key
    bad = traffic.random_value();
    bad[3] = 32'hF000_0000;
    traffic.send_update(base + 50, bad);
    traffic.send_update(base + 40, traffic.random_value());
    traffic.send_beat(traffic.random_value(), 0, 1);
    traffic.send_update(base + 40, traffic.random_value());
    traffic.send_update(base + 41, traffic.random_value());
    wait_ingress_empty(4000, "errors");
    core_cycles(40);
    $display("bench: counts frame %0d canonical %0d order %0d", reference.error_count[FRAME], reference.error_count[CANONICAL],
             reference.error_count[ORDER]);
    check(reference.error_count[FRAME] == 11 && reference.error_count[CANONICAL] == 6 && reference.error_count[ORDER] == 7,
          "errors: the reference counts differ from the sequence");
    check_counters("errors");
    check_irq("errors, no enable");

    // each interrupt enable alone
    for (int kind = 0; kind < 3; kind++) begin
      set_ctrl(4'h1 | 4'(2 << kind));
      check_irq($sformatf("errors, enable %0d", kind), 2);
    end

    // clear one kind at a time
    for (int kind = 0; kind < 3; kind++) begin
      set_ctrl(4'h1 | 4'(2 << kind));
      write_expect(ERROR_CLEAR, 32'(2 << kind), 0, "ERROR_CLEAR");
      check_irq($sformatf("errors, cleared %0d", kind));
      check_counters($sformatf("errors, cleared %0d", kind));
    end
    set_ctrl(4'hF);
    check_irq("errors, all clear", 2);

    // one new error of each kind after the clear
    traffic.send_beat(traffic.random_value(), 0, 1);
    bad = traffic.random_value();
    bad[0] = PRIME;
    traffic.send_update(base + 200, bad);
    traffic.send_update(base + 41, traffic.random_value());
    wait_ingress_empty(4000, "errors");
    core_cycles(40);
    check_counters("errors, after clear");
    check_irq("errors, after clear");
    set_ctrl(4'h1);
    check_irq("errors, enables off", 2);

    // A frame error counts only once its last beat is taken
    traffic.send_beat(base + 300, 0, 0);
    traffic.send_beat(base + 301, 0, 0);
    wait_ingress_empty(200, "unfinished packet");
    core_cycles(100);
    check_counters("errors, packet without its last beat");
    traffic.send_beat(traffic.random_value(), 0, 1);
    wait_ingress_empty(200, "unfinished packet");
    core_cycles(40);
    check_counters("errors, packet ended");

    $display("bench: frame counter saturation");
    for (int i = 0; i < 65540; i++)
      traffic.send_beat({8{$urandom}}, 0, 1);
    wait_ingress_empty(140000, "saturation");
    core_cycles(40);
    check(reference.error_count[FRAME] == 16'hFFFF, "errors: the reference does not saturate");
    check_counters("errors, saturated");
    drain("errors");
  endtask

  // Every context fills the egress buffer with 63 results between them, 16
  // each and 15 in context 3, before context 0 pushes its running leaf and
  // waits for an entry for the leaf of key 0x4001.
  localparam int HELD_FILL_CYCLES = 8000;
  localparam int HELD_WAIT_CYCLES = 1500;

  int held_offsets [$];
  int held_tags [$];

  task automatic held_leaf_trial(int delay);
    longint unsigned taken_before;
    realtime release_time;
    int last;
    apply_core_reset();
    egress_mode = READY_HOLD;
    ingress_idle_percent = 0;
    taken_before = egress_taken;
    for (int c = 0; c < 4; c++) begin
      traffic.send_update({2'(c), 62'd0}, traffic.random_value());
      traffic.send_update({2'(c), 62'd1 << (c == 3 ? 13 : 14)}, traffic.random_value());
    end
    core_cycles(HELD_FILL_CYCLES);
    traffic.send_update({2'd0, 62'h4001}, traffic.random_value());
    core_cycles(HELD_WAIT_CYCLES + delay);
    check(egress_taken == taken_before && m_axis_tvalid === 1'b1,
          $sformatf("held leaf: %0d results taken while held, m_axis_tvalid %b", egress_taken - taken_before,
                    m_axis_tvalid));

    // Release the stream and time each result from here
    beat_times.delete();
    beat_contexts.delete();
    beat_depths.delete();
    beat_merge.delete();
    measuring = 1;
    release_time = $realtime;
    egress_mode = READY_ALWAYS;
    drain("held leaf");
    measuring = 0;
    held_offsets.delete();
    held_tags.delete();
    foreach (beat_times[i]) begin
      held_offsets.push_back($rtoi((beat_times[i] - release_time) / core_period_ns + 0.5));
      held_tags.push_back(beat_contexts[i] * 256 + beat_depths[i]);
    end

    // The leaf must have waited for the first entry that the release freed
    last = held_offsets.size() - 1;
    if (last < 1) begin
      fail($sformatf("held leaf: only %0d results after the release", held_offsets.size()));
      return;
    end
    check(held_offsets.size() == 64 && held_tags[last] == 64 && held_offsets[last] > held_offsets[last - 1] + 100,
          $sformatf("held leaf: %0d results, the last of context %0d depth %0d at cycle %0d after the release",
                    held_offsets.size(), held_tags[last] / 256, held_tags[last] % 256, held_offsets[last]));
    $display("bench: held leaf released %0d cycles after its key was sent, its result %0d cycles later",
             HELD_WAIT_CYCLES + delay, held_offsets[last]);
  endtask

  task automatic run_backpressure();
    int first_offsets [$];
    int first_tags [$];
    longint unsigned taken_before;
    longint unsigned taken_results;
    logic [63:0] flood_key;
    int low_run;
    egress_mode = READY_RANDOM;
    egress_ready_percent = 40;
    ingress_idle_percent = 20;
    $display("bench: random backpressure");
    for (int i = 0; i < 12; i++)
      for (int c = 0; c < 4; c++)
        traffic.send_update({2'(c), 54'd1000, 8'(i * 7)}, traffic.random_value());
    traffic.send_flush();
    core_cycles(3000);

    $display("bench: long backpressure with a context flooding its queue");
    egress_mode = READY_HOLD;
    ingress_idle_percent = 0;
    for (int i = 0; i < 36; i++)
      traffic.send_update({2'd1, 54'd2000, 8'(i)}, traffic.random_value());
    taken_before = ingress_taken;
    low_run = 0;
    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(core_sample);
      if (s_axis_tready)
        low_run = 0;
      else
        low_run++;
    end
    check(low_run >= 2000, $sformatf("backpressure: s_axis_tready still rises (%0d cycles low at the end)",
                                     low_run));
    check(traffic.beats.size() > 0, "backpressure: every beat was taken while results were held");
    $display("bench: %0d beats taken while results were held, tready low for the last %0d cycles",
             ingress_taken - taken_before, low_run);
    egress_mode = READY_RANDOM;
    egress_ready_percent = 30;
    core_cycles(4000);
    egress_mode = READY_ALWAYS;
    drain("backpressure");

    // Every context walks 19 folds, 84 results against 63 entries, before
    // context 1 floods its queue behind the stalled engine.
    $display("bench: core reset, then results held until the egress buffer, the engine and the ingress stall");
    apply_core_reset();
    egress_mode = READY_HOLD;
    taken_results = egress_taken;
    for (int c = 0; c < 4; c++) begin
      logic [61:0] offset;
      offset = traffic.random_offset();
      offset[7:0] = 0;
      traffic.send_update({2'(c), offset[61:20], 1'b0, offset[18:0]}, traffic.random_value());
      traffic.send_update({2'(c), offset[61:20], 1'b1, offset[18:0]}, traffic.random_value());
      if (c == 1)
        flood_key = {2'(c), offset[61:20], 1'b1, offset[18:0]};
    end
    core_cycles(9000);
    for (int i = 1; i <= 36; i++)
      traffic.send_update({2'd1, flood_key[61:8], 8'(i)}, traffic.random_value());
    low_run = 0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(core_sample);
      if (s_axis_tready)
        low_run = 0;
      else
        low_run++;
    end
    reference.walk_all();
    check(egress_taken == taken_results && m_axis_tvalid === 1'b1,
          $sformatf("egress full: %0d results taken while held, m_axis_tvalid %b", egress_taken - taken_results,
                    m_axis_tvalid));
    check(reference.expected_total() > 64, $sformatf("egress full: only %0d results due", reference.expected_total()));
    check(low_run >= 2000 && traffic.beats.size() > 0,
          $sformatf("egress full: s_axis_tready low for the last %0d cycles with %0d beats waiting", low_run,
                    traffic.beats.size()));
    $display("bench: %0d results due while held, tready low for the last %0d cycles with %0d beats waiting",
             reference.expected_total(), low_run, traffic.beats.size());
    egress_mode = READY_ALWAYS;
    drain("egress buffer full");

    // Release a cycle later in the second trial. A block at rest must give every
    // result in the same cycle counted from the release.
    $display("bench: a leaf held after its push by a full egress buffer, released in two successive cycles");
    held_leaf_trial(0);
    first_offsets = held_offsets;
    first_tags = held_tags;
    held_leaf_trial(1);
    check(first_offsets == held_offsets && first_tags == held_tags,
          "held leaf: the results after the release differ when it comes a cycle later");
    foreach (first_offsets[i])
      if (i < held_offsets.size() && (first_offsets[i] != held_offsets[i] || first_tags[i] != held_tags[i])) begin
        $display("bench: beat %0d after the release: context and depth %0h at cycle %0d, then %0h at cycle %0d", i,
                 first_tags[i], first_offsets[i], held_tags[i], held_offsets[i]);
        break;
      end
  endtask

  task automatic run_config();
    ahb_response_t response;
    logic [11:0] unmapped [6];
    digest_t row_value;
    int id;

    $display("bench: register map");
    set_ctrl(4'h0);
    wait_status(5'h01, 5'h01, "config, stopped");
    write_expect(CTRL, 32'hFFFF_FFF6, 0, "CTRL upper bits");
    read_expect(CTRL, 32'hFFFF_FFFF, 32'h0000_0006, 0, "CTRL upper bits");
    check_irq("config, enables without errors");
    write_expect(CTRL, 32'h0, 0, "CTRL");
    read_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0001, 0, "STATUS stopped");
    write_expect(STATUS, 32'hFFFF_FFFF, 1, "STATUS is read-only");
    read_expect(ERROR_CLEAR, 32'hFFFF_FFFF, 0, 0, "ERROR_CLEAR reads 0");
    write_expect(FRAME_ERRORS, 1, 1, "counter is read-only");
    write_expect(CANONICAL_ERRORS, 1, 1, "counter is read-only");
    write_expect(ORDER_ERRORS, 1, 1, "counter is read-only");
    check_counters("config");
    unmapped = '{12'h00C, 12'h01C, 12'h020, 12'h100, 12'h400, 12'h7FC};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'h1, 1, "unmapped");
      read_expect(unmapped[i], 0, 0, 1, "unmapped");
    end
    read_expect(CTRL, 32'hFFFF_FFFF, 0, 0, "CTRL after unmapped writes");

    $display("bench: word access rules");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_wait(traffic.ahb_issue(1, CTRL, 32'h1, 3'(size)), response);
        ahb_wait(traffic.ahb_issue(0, DEFAULTS | 12'h0A4, 0, 3'(size)), response);
        ahb_wait(traffic.ahb_issue(1, DEFAULTS | 12'h0BC, 32'h1234, 3'(size)), response);
      end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_wait(traffic.ahb_issue(1, CTRL | 12'(offset), 32'h1), response);
      ahb_wait(traffic.ahb_issue(0, STATUS | 12'(offset), 0), response);
      ahb_wait(traffic.ahb_issue(1, DEFAULTS | 12'h0FC | 12'(offset), 32'h55), response);
    end
    ahb_wait(traffic.ahb_issue(1, CTRL, 32'h1, 3'd2, IDLE), response);
    ahb_wait(traffic.ahb_issue(1, CTRL, 32'h1, 3'd2, BUSY), response);
    other_wait_percent = 60;
    ahb_wait(traffic.ahb_issue(1, CTRL, 32'h1, 3'd2, NONSEQ, 0), response);
    ahb_wait(traffic.ahb_issue(1, DEFAULTS | 12'h0FC, 32'h1, 3'd2, NONSEQ, 0), response);
    id = traffic.ahb_issue(1, CTRL, 32'h0, 3'd2, NONSEQ, 0);
    id = traffic.ahb_issue(0, CTRL, 0);
    ahb_wait(id, response);
    other_wait_percent = 0;
    read_expect(CTRL, 32'hFFFF_FFFF, 0, 0, "CTRL after rejected transfers");

    $display("bench: defaults table read back");
    for (int row = 0; row < 64; row++)
      id = traffic.ahb_issue(0, DEFAULTS | 12'(row << 5) | 12'(row % 8 << 2), 0);
    for (int word = 0; word < 8; word++) begin
      id = traffic.ahb_issue(0, DEFAULTS | 12'(word << 2), 0);
      id = traffic.ahb_issue(0, DEFAULTS | 12'(1 << 5) | 12'(word << 2), 0);
    end
    ahb_wait(id, response);

    // staged words stay after a commit and are indexed by word alone
    $display("bench: staging registers");
    row_value = traffic.random_value();
    for (int word = 0; word < 7; word++)
      write_expect(DEFAULTS | 12'(9 << 5) | 12'(word << 2), row_value[word], 0, "staging");
    write_expect(DEFAULTS | 12'(30 << 5) | 12'(7 << 2), row_value[7], 0, "commit");
    write_expect(DEFAULTS | 12'(31 << 5) | 12'(7 << 2), 32'h1234, 0, "commit of kept staging");
    for (int word = 0; word < 8; word++) begin
      read_expect(DEFAULTS | 12'(30 << 5) | 12'(word << 2), 32'hFFFF_FFFF, row_value[word], 0, "row 30");
      read_expect(DEFAULTS | 12'(31 << 5) | 12'(word << 2), 32'hFFFF_FFFF,
                  word == 7 ? 32'h1234 : row_value[word], 0, "row 31");
    end
    read_expect(DEFAULTS | 12'(9 << 5), 32'hFFFF_FFFF, reference.defaults_table[9][0], 0, "row 9 untouched by staging");

    // defaults window while running
    $display("bench: defaults window while running");
    set_ctrl(4'h1);
    wait_status(5'h01, 5'h00, "config, running");
    write_expect(DEFAULTS | 12'(12 << 5), 32'h77, 1, "staging while running");
    write_expect(DEFAULTS | 12'(12 << 5) | 12'h1C, 32'h77, 1, "commit while running");
    read_expect(DEFAULTS | 12'(12 << 5), 0, 0, 1, "read while running");

    // disable then defaults access at once with an update in flight
    $display("bench: disable with an update in flight, then a defaults access");
    traffic.send_update({2'd3, 62'h1000}, traffic.random_value());
    traffic.send_update({2'd3, 62'h2000_0000}, traffic.random_value());
    wait_ingress_empty(2000, "config");
    core_cycles(500);
    id = traffic.ahb_issue(1, CTRL, 32'h0);
    id = traffic.ahb_issue(0, DEFAULTS | 12'(40 << 5) | 12'h8, 0);
    id = traffic.ahb_issue(1, DEFAULTS | 12'(41 << 5) | 12'h1C, 32'h4141);
    ahb_wait(id, response);
    check(ahb_results[id - 1].error && response.error, "defaults access right after a disable got OKAY while busy");
    wait_status(5'h01, 5'h01, "config, stopped after disable");
    drain("disable with an update in flight");

    // The next key of context 3 folds depths 64 to 45 through left children, so it reads row 50.
    $display("bench: enable, then the last word of a defaults row");
    row_value = traffic.random_value();
    for (int word = 0; word < 7; word++)
      write_expect(DEFAULTS | 12'(50 << 5) | 12'(word << 2), row_value[word], 0, "staging");
    traffic.send_update({2'd3, 62'h2010_0000}, traffic.random_value());
    core_cycles(20);
    id = traffic.ahb_issue(1, CTRL, 32'h1);
    id = traffic.ahb_issue(1, DEFAULTS | 12'(50 << 5) | 12'h1C, row_value[7]);
    ahb_wait(id, response);
    $display("bench: the row write got %s", response.error ? "ERROR" : "OKAY");
    drain("enable then defaults write");

    // disable between the key and value beats
    $display("bench: disable between a key beat and its value beat");
    row_value = traffic.random_value();
    traffic.send_beat({192'b0, 2'd1, 62'h777}, 0, 0);
    wait_ingress_empty(2000, "config");
    set_ctrl(4'h0);
    core_cycles(20);
    traffic.send_beat(row_value, 0, 1);
    wait_ingress_empty(40, "value beat after a disable");
    traffic.send_update({2'd1, 62'h778}, traffic.random_value());
    begin
      longint unsigned taken_before;
      taken_before = ingress_taken;
      core_cycles(400);
      check(ingress_taken == taken_before, "config: a beat was taken while disabled");
    end
    wait_status(5'h01, 5'h01, "config, stopped between packets");
    set_ctrl(4'h1);
    drain("disable between beats");
    check_counters("config, end");
  endtask

  task automatic run_core_reset();
    ahb_response_t response;
    int id;
    longint unsigned taken_before;
    egress_mode = READY_RANDOM;
    egress_ready_percent = 70;

    $display("bench: core reset alone while idle, then an AXI and AHB access in its first cycle");
    traffic.send_beat(traffic.random_value(), 0, 1);
    traffic.send_update({2'd1, 52'h1, 10'h1}, traffic.random_value());
    wait_ingress_empty(200, "core reset");
    core_cycles(40);
    check_counters("before the idle core reset");
    while (!s_axis_tready) @(core_sample);
    traffic.send_update({2'd1, 52'h1, 10'h2}, traffic.random_value());
    apply_core_reset();
    $display("bench: %0d beats taken in the first edges of the idle reset and discarded", discarded_beats);
    traffic.send_update({2'd1, 52'h1, 10'h0}, traffic.random_value());
    wait (core_rst_n);
    id = traffic.ahb_issue(0, STATUS, 0);
    id = traffic.ahb_issue(0, FRAME_ERRORS, 0);
    ahb_wait(id, response);
    check(ahb_results[id - 1].data[4] === 1'b1, "core reset: STATUS.CORE_RESET not 1 right after the release");
    check(response.error || response.data == 0, "core reset: counter not cleared");
    wait_status(5'h10, 5'h00, "core reset idle");
    check_counters("after the idle core reset");

    $display("bench: core reset in mid-traffic with a beat offered at its first edge");
    for (int c = 0; c < 4; c++)
      traffic.send_update({2'(c), 52'h0, 10'h200}, traffic.random_value());
    for (int c = 0; c < 4; c++)
      traffic.send_update({2'(c), 52'h0, 10'h3FF}, traffic.random_value());
    traffic.send_beat(traffic.random_value(), 0, 1);
    wait_ingress_empty(4000, "core reset");
    core_cycles(1500);
    traffic.send_update({2'd0, 52'h7, 10'h0}, traffic.random_value());
    for (int i = 0; i < 6; i++)
      traffic.send_update({2'd1, 52'h1, 10'(i)}, traffic.random_value());
    id = traffic.ahb_issue(0, FRAME_ERRORS, 0);
    taken_before = ingress_taken;
    while (ingress_taken < taken_before + 8 || !s_axis_tready || traffic.beats.size() < 2) @(core_sample);
    apply_core_reset();
    check(traffic.beats.size() == 0, "core reset: the driver still holds beats");
    $display("bench: %0d beats taken in the first edges of the reset and discarded", discarded_beats);
    traffic.send_update({2'd1, 52'h1, 10'h3}, traffic.random_value());
    traffic.send_update({2'd0, 52'h1, 10'h3}, traffic.random_value());
    traffic.send_update({2'd0, 52'h2, 10'h0}, traffic.random_value());
    ahb_wait(id, response);
    read_expect(CTRL, 32'hF, 32'h1, 0, "CTRL kept over a core reset");
    drain("core reset");
    check_counters("core reset");

    $display("bench: core reset during a handshake and a long one");
    core_reset_active = 1;
    core_cycles(2);
    id = traffic.ahb_issue(0, ORDER_ERRORS, 0);
    ahb_wait(id, response);
    core_cycles(30);
    read_expect(STATUS, 32'h11, 32'h10, 0, "STATUS.CORE_RESET and STOPPED during a core reset");
    read_expect(CANONICAL_ERRORS, 0, 0, 1, "handshake access during a core reset");
    read_expect(DEFAULTS | 12'h84, 0, 0, 1, "defaults read during a core reset");
    write_expect(DEFAULTS | 12'h84, 32'h5, 1, "staging write during a core reset");
    core_reset_active = 0;
    wait_status(5'h10, 5'h00, "core reset long");
    traffic.send_update(64'd0, traffic.random_value());
    traffic.send_update(64'd1, traffic.random_value());
    drain("after the long core reset");
  endtask

  task automatic run_fabric_reset();
    ahb_response_t response;
    int id;
    digest_t row_value;
    egress_mode = READY_RANDOM;
    egress_ready_percent = 80;
    set_ctrl(4'h3);

    $display("bench: hresetn in mid-traffic");
    traffic.send_beat(traffic.random_value(), 0, 1);
    ingress_idle_percent = 90;
    for (int i = 0; i < 30; i++)
      traffic.send_update({2'(i % 4), 52'h3, 10'(i)}, traffic.random_value());
    core_cycles(300);
    apply_fabric_reset();
    core_cycles(400);
    check(traffic.beats.size() > 0, "hresetn: updates still taken after ENABLE was cleared");
    wait_status(5'h03, 5'h03, "hresetn stops the core");
    check_counters("hresetn keeps the counters");
    check_irq("hresetn clears the enables");

    // write and read in the first cycle after hresetn
    $display("bench: write and read in the first hclk cycle after hresetn");
    fabric_reset_active = 1;
    wait_fabric_reset(FABRIC_RESET_CYCLES);
    id = traffic.ahb_issue(1, CTRL, 32'h3);
    id = traffic.ahb_issue(0, CTRL, 0);
    fabric_reset_active = 0;
    ahb_wait(id, response);
    check(!ahb_results[id - 1].error && !response.error && response.data == 32'h3,
          $sformatf("hresetn: first write and read gave %0d %0d %08h", ahb_results[id - 1].error, response.error,
                    response.data));
    check_irq("irq after hresetn");
    ingress_idle_percent = 0;
    drain("after hresetn");

    // The staging registers are undefined after hresetn, so a row is written whole again.
    $display("bench: hresetn between staging writes, then a whole row");
    set_ctrl(4'h0);
    wait_status(5'h01, 5'h01, "stopped");
    row_value = traffic.random_value();
    for (int word = 0; word < 7; word++)
      write_expect(DEFAULTS | 12'(50 << 5) | 12'(word << 2), row_value[word], 0, "staging");
    apply_fabric_reset();
    row_value = traffic.random_value();
    for (int word = 0; word < 8; word++)
      write_expect(DEFAULTS | 12'(50 << 5) | 12'(word << 2), row_value[word], 0, "row 50 after hresetn");
    for (int word = 0; word < 8; word++)
      read_expect(DEFAULTS | 12'(50 << 5) | 12'(word << 2), 32'hFFFF_FFFF, row_value[word], 0, "row 50");

    // hresetn during a handshake
    $display("bench: hresetn during a handshake");
    id = traffic.ahb_issue(0, DEFAULTS | 12'h40, 0);
    hclk_cycles(2);
    apply_fabric_reset();
    read_expect(DEFAULTS | 12'h44, 32'hFFFF_FFFF, reference.defaults_table[2][1], 0, "read after a cut handshake");

    // both resets, then the first cycle
    $display("bench: hresetn with core_rst_n, then the first cycle");
    set_ctrl(4'h1);
    traffic.send_update({2'd2, 62'h1}, traffic.random_value());
    core_cycles(100);
    hold_both_resets();
    core_reset_active = 0;
    id = traffic.ahb_issue(1, CTRL, 32'h1);
    id = traffic.ahb_issue(0, CTRL, 0);
    fabric_reset_active = 0;
    ahb_wait(id, response);
    check(!ahb_results[id - 1].error && !response.error && response.data == 32'h1,
          "both resets: first write and read after the release");
    traffic.send_update({2'd2, 62'h0}, traffic.random_value());
    drain("after both resets");
    check_counters("after both resets");
  endtask

  // Cut a table write with a reset at a given offset, then resolve the row
  int cut_outcomes [3] = '{0, 0, 0};

  task automatic cut_handshake(bit core_domain, int offset, int row);
    ahb_response_t response;
    digest_t value;
    int id;
    value = traffic.random_value();
    for (int word = 0; word < 7; word++)
      id = traffic.ahb_issue(1, DEFAULTS | 12'(row << 5) | 12'(word << 2), value[word]);
    ahb_wait(id, response);
    id = traffic.ahb_issue(1, DEFAULTS | 12'(row << 5) | 12'h1C, value[7]);

    // Count core offsets from the issue, because the reset takes two or three edges to act.
    if (core_domain) begin
      core_cycles(offset);
      apply_core_reset();
    end else begin
      while (!(data_busy && data_request.address == (DEFAULTS | 12'(row << 5) | 12'h1C))) @(hclk_sample);
      hclk_cycles(offset);
      apply_fabric_reset();
    end
    ahb_wait(id, response);
    cut_outcomes[response.abandoned ? 2 : response.error ? 1 : 0]++;
    wait_status(5'h11, 5'h01, "after a cut handshake");
    for (int word = 0; word < 8; word++)
      id = traffic.ahb_issue(0, DEFAULTS | 12'(row << 5) | 12'(word << 2), 0);
    ahb_wait(id, response);
    reference.resolve_row(row);
  endtask

  task automatic run_both_resets();
    ahb_response_t response;
    int id;
    int handshake_hclk;
    int handshake_core;
    int rows [$];

    $display("bench: random traffic, then both resets at minimum length");
    egress_mode = READY_RANDOM;
    set_ctrl(4'hF);
    for (int i = 0; i < 12; i++) begin
      int c;
      c = $urandom_range(3);
      if ($urandom_range(5) == 0)
        traffic.send_beat(traffic.random_value(), 0, 1);
      else
        traffic.send_update({2'(c), 52'h5, 10'(i * 8)}, traffic.random_value());
    end
    core_cycles($urandom_range(3000, 500));
    if ($urandom_range(1))
      apply_both_resets($urandom_range(6), 0);
    else
      apply_both_resets(0, $urandom_range(3));
    check(traffic.beats.size() == 0, "both resets: driver not cleared");
    wait_status(5'h11, 5'h01, "both resets");
    read_expect(CTRL, 32'hFFFF_FFFF, 0, 0, "CTRL after both resets");
    check_counters("both resets");
    check_irq("both resets");

    $display("bench: resets cut a defaults write in each cycle of its handshake");
    for (int row = 2; row < 64; row++)
      rows.push_back(row);
    rows.shuffle();
    for (int word = 0; word < 8; word++)
      write_expect(DEFAULTS | 12'h20 | 12'(word << 2), 32'(word), 0, "row 1");
    handshake_hclk = last_wait_states + 2;
    handshake_core = $rtoi((handshake_hclk + 2) * HCLK_PERIOD_NS / core_period_ns) + 3;
    $display("bench: a commit takes %0d wait states, cuts at core offsets 0 to %0d and hclk offsets 0 to %0d",
             last_wait_states, handshake_core, handshake_hclk);
    for (int offset = 0; offset <= handshake_core; offset++) begin
      cut_handshake(1, offset, rows[0]);
      rows.push_back(rows.pop_front());
    end
    $display("bench: core_rst_n cuts ended OKAY %0d, ERROR %0d", cut_outcomes[0], cut_outcomes[1]);
    cut_outcomes = '{0, 0, 0};
    for (int offset = 0; offset <= handshake_hclk; offset++) begin
      cut_handshake(0, offset, rows[0]);
      rows.push_back(rows.pop_front());
    end
    $display("bench: hresetn cuts ended OKAY %0d, ERROR %0d, abandoned %0d", cut_outcomes[0], cut_outcomes[1],
             cut_outcomes[2]);

    $display("bench: table scan after the cuts");
    for (int row = 0; row < 64; row++)
      for (int word = 0; word < 8; word++)
        id = traffic.ahb_issue(0, DEFAULTS | 12'(row << 5) | 12'(word << 2), 0);
    ahb_wait(id, response);

    set_ctrl(4'h1);
    for (int c = 0; c < 4; c++)
      traffic.send_update({2'(c), traffic.random_offset()}, traffic.random_value());
    drain("both resets");
    check_counters("both resets, end");
  endtask

  // Wait until each context has sent the given number of results more
  task automatic wait_results(int counts [4], string what, int limit = 20000);
    int waited;
    waited = 0;
    while (context_results[0] < counts[0] || context_results[1] < counts[1] || context_results[2] < counts[2] ||
           context_results[3] < counts[3]) begin
      @(core_sample);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: results missing after %0d cycles: %0d %0d %0d %0d per context", what, waited,
                       counts[0] - context_results[0], counts[1] - context_results[1],
                       counts[2] - context_results[2], counts[3] - context_results[3]));
        return;
      end
    end
  endtask

  // Each core reset lands a step later in the engine's work, and fresh traffic
  // follows at once. A walk of 61 folds puts the reset in the third compression
  // of every context, and an empty batch puts it in the root merge.
  localparam int SWEEP_RESETS = 100;
  localparam int SWEEP_STEP = 4;
  localparam int SWEEP_SPAN = 400;

  task automatic run_reset_sweep();
    int offset;
    int counts [4];
    egress_mode = READY_RANDOM;
    egress_ready_percent = 80;
    $display("bench: %0d core resets swept over %0d cycles of a permutation", SWEEP_RESETS, SWEEP_SPAN);
    for (int i = 0; i < SWEEP_RESETS; i++) begin
      offset = (SWEEP_STEP * i + int'(seed)) % SWEEP_SPAN;
      counts = context_results;
      if (i % 4 == 3) begin
        traffic.send_flush();
        counts[0] += 1;
        counts[2] += 1;
      end else begin
        for (int c = 0; c < 4; c++) begin
          traffic.send_update({2'(c), 1'b0, 61'(traffic.random_offset())}, traffic.random_value());
          traffic.send_update({2'(c), 1'b1, 61'(traffic.random_offset())}, traffic.random_value());
          counts[c] += 2;
        end
      end
      wait_results(counts, $sformatf("sweep reset %0d", i));
      if (failures + reference.failures > 0)
        return;
      core_cycles(offset);
      apply_core_reset();
      if (i % 25 == 24)
        $display("bench: %0d resets done at %0.1f ns, %0d results checked", i + 1, $realtime, egress_taken);
    end

    $display("bench: a whole batch after the last reset");
    for (int c = 0; c < 4; c++) begin
      traffic.send_update({2'(c), 62'(c)}, traffic.random_value());
      traffic.send_update({2'(c), 62'(c) + 62'd9}, traffic.random_value());
    end
    traffic.send_flush();
    drain("reset sweep");
    check_counters("reset sweep");
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int word = 0; word < 7; word++)
      staging[word] = '0;
    $display("bench: test %s, seed %0d, core_clk %0.3f ns, hclk %0.3f ns", test_name, seed, core_period_ns,
             HCLK_PERIOD_NS);
    load_model_constants();
    reference.constants = model_constants;
    check_known_answers();
    check_walk_vectors();
    if (failures + reference.failures > 0) begin
      $display("BENCH FAIL reference self-check");
      $finish;
    end

    start_run();
    case (test_name)
      "workload": run_workload();
      "batches": run_batches();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "config": run_config();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "reset_sweep": run_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("bench: %0d updates and %0d flushes accepted, %0d results, %0d checks", reference.updates_accepted,
             reference.flushes_accepted, egress_taken, checks);
    failures += reference.failures;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin : watchdog
    #2000000;
    $display("BENCH FAIL watchdog: the run did not finish in 2 ms");
    $finish;
  end

endmodule
