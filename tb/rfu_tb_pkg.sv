`timescale 1ns/100fs
// Shared state of the testbench: memory, queues, knobs and error count
package rfu_tb_pkg;

  import rfu_model::*;

  // Feedback table lives above this byte address, the map below it
  localparam logic [47:0] FB_REGION = 48'h4000_0000_0000;
  localparam logic [47:0] FB_BASE = 48'h4000_0000_0000;

  // Reset pins stay low at least 8 cycles of each clock
  localparam int RESET_CYCLES = 8;
  // reqK_ready is first high at this edge after rst_core_n rises well clear of a clk_core
  // edge, and at this edge or the next after a rise near one
  localparam int READY_EDGE = 133;
  localparam int HIT_LATENCY = 7;
  localparam int HIT_LATENCY_LIMIT = 8;
  // Bench outputs change this long after the edge that decides them. Resets are placed
  // at half picoseconds and clock edges at whole ones, so neither falls inside it.
  localparam realtime DRIVE_SKEW = 0.0002;

  typedef struct {
    beat_t beat;
    int gap;
  } stim_t;

  typedef struct {
    beat_t beat;
    logic [7:0] min_lod;
    realtime t_low;
    longint cycle;
    bit idle;
    bit qualifies;
    bit ready_dropped;
  } expect_t;

  typedef struct {
    logic [63:0] value;
    realtime t;
  } map_version_t;

  int unsigned seed;
  int unsigned errors;
  int unsigned error_limit = 30;
  string test_name;
  longint core_cycle;
  longint fabric_cycle;
  realtime fabric_edge_time;

  // Queues of each pipe
  stim_t stim_q [PIPES][$];
  expect_t expect_q [PIPES][$];
  bit presenting [PIPES];
  realtime window_low [PIPES];
  longint accepted [PIPES];
  longint returned [PIPES];
  longint last_return_cycle [PIPES];
  bit log_accepts [PIPES];
  longint accept_log [PIPES][$];
  int rsp_ready_pct [PIPES];
  int lanes_used;

  // Lookup results kept by tag, for checks against fixed values
  bit keep_results [PIPES];
  bit kept [PIPES][256];
  logic [MAX_LANES-1:0][7:0] kept_lod [PIPES][256];
  logic [MAX_LANES-1:0] kept_resident [PIPES][256];

  // Figures
  int worst_hit_latency;
  int hit_samples;
  int config_latency_low;
  int config_latency_high;

  // INVALIDATE and reset activity, for the L2 checks
  int invalidates_open;
  realtime last_invalidate;
  realtime last_core_reset;
  bit rule_required [PIPES];

  // Memory and the history of map words changed by the bench
  logic [127:0] memory [logic [43:0]];
  bit written [logic [43:0]];
  map_version_t map_history [logic [43:0]][$];
  realtime map_errors [logic [43:0]][$];
  logic [63:0] map_salt;
  logic [63:0] fb_salt;

  // Subordinate behaviour
  int ar_ready_pct;
  int aw_ready_pct;
  int w_ready_pct;
  int read_latency_min;
  int read_latency_max;
  int write_latency_min;
  int write_latency_max;
  bit out_of_order;
  bit exclusive_supported;
  int exclusive_fail_pct;
  int other_master_pct;
  int fill_error_pct;
  int exclusive_error_pct;
  bit slow_line_on;
  logic [43:0] slow_line;
  int slow_line_latency;
  int hold_on_core_reset;
  bit expect_no_writeback;

  // Subordinate counters
  longint fill_reads;
  longint exclusive_reads;
  longint exclusive_writes;
  longint exclusive_failures;
  longint other_writes;
  longint line_reads [logic [43:0]];

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR t=%0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE t=%0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] x);
    /* verilator no_inline_task */
    logic [63:0] z;
    z = x + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic int pick(input int low_value, input int high_value);
    /* verilator no_inline_task */
    if (high_value <= low_value)
      return low_value;
    return low_value + int'($urandom_range(high_value - low_value, 0));
  endfunction

  function automatic bit chance(input int pct);
    /* verilator no_inline_task */
    return int'($urandom_range(99, 0)) < pct;
  endfunction

  // Default memory contents
  function automatic logic [63:0] map_default(input logic [43:0] word);
    logic [63:0] hash;
    logic [63:0] select;
    logic [63:0] value;
    hash = mix64({20'h0, word} ^ map_salt);
    select = mix64(hash);
    for (int t = 0; t < 16; t++) begin
      if (select[4*t +: 2] == 2'b00)
        value[4*t +: 4] = 4'hf;
      else
        value[4*t +: 4] = 4'(hash[4*t +: 4] % 15);
    end
    return value;
  endfunction

  function automatic logic [15:0] fb_default(input logic [47:0] addr);
    logic [63:0] hash;
    logic [15:0] value;
    hash = mix64({16'h0, addr} ^ fb_salt);
    for (int r = 0; r < 4; r++) begin
      if (hash[32 + 4*r +: 3] != 3'b000)
        value[4*r +: 4] = 4'hf;
      else
        value[4*r +: 4] = 4'(hash[4*r +: 4] % 15);
    end
    return value;
  endfunction

  function automatic logic [127:0] line_default(input logic [43:0] line);
    logic [127:0] data;
    logic [47:0] base;
    if ({line, 4'b0000} >= FB_REGION) begin
      base = {line, 4'b0000};
      for (int h = 0; h < 8; h++)
        data[16*h +: 16] = fb_default(base + 48'(2*h));
    end else begin
      data[63:0] = map_default({line, 1'b0});
      data[127:64] = map_default({line, 1'b1});
    end
    return data;
  endfunction

  function automatic logic [15:0] entry_initial(input logic [47:0] addr);
    logic [127:0] data;
    data = line_default(addr[47:4]);
    return data[8*addr[3:0] +: 16];
  endfunction

  function automatic logic [127:0] read_line(input logic [43:0] line);
    if (memory.exists(line))
      return memory[line];
    return line_default(line);
  endfunction

  function automatic void write_bytes(input logic [43:0] line, input logic [127:0] data, input logic [15:0] strobe);
    logic [127:0] current;
    current = read_line(line);
    for (int b = 0; b < 16; b++)
      if (strobe[b])
        current[8*b +: 8] = data[8*b +: 8];
    memory[line] = current;
  endfunction

  function automatic logic [63:0] map_value(input logic [43:0] word);
    logic [127:0] data;
    data = read_line(word[43:1]);
    return word[0] ? data[127:64] : data[63:0];
  endfunction

  // A software write of a map word. Lookups may see the old value until an INVALIDATE.
  function automatic void map_set(input logic [43:0] word, input logic [63:0] value);
    map_version_t version;
    if (!map_history.exists(word) || map_history[word].size() == 0) begin
      version.value = map_value(word);
      version.t = 0.0;
      map_history[word].push_back(version);
    end
    version.value = value;
    version.t = $realtime;
    map_history[word].push_back(version);
    write_bytes(word[43:1], word[0] ? {value, 64'h0} : {64'h0, value},
                word[0] ? 16'hff00 : 16'h00ff);
  endfunction

  // Map values held by memory at some time in the window
  function automatic void map_candidates(input logic [43:0] word, input realtime t_low, input realtime t_high,
                                         ref logic [63:0] values [$]);
    int n;
    values.delete();
    if (!map_history.exists(word) || map_history[word].size() == 0) begin
      values.push_back(map_value(word));
    end else begin
      n = map_history[word].size();
      for (int i = 0; i < n; i++) begin
        if (map_history[word][i].t > t_high)
          continue;
        if (i + 1 < n && map_history[word][i + 1].t <= t_low)
          continue;
        values.push_back(map_history[word][i].value);
      end
    end
    if (map_errors.exists(word))
      for (int i = 0; i < map_errors[word].size(); i++)
        if (map_errors[word][i] >= t_low && map_errors[word][i] <= t_high)
          values.push_back(64'hffff_ffff_ffff_ffff);
  endfunction

  function automatic logic [15:0] fb_read(input logic [47:0] addr);
    logic [127:0] data;
    data = read_line(addr[47:4]);
    return data[8*addr[3:0] +: 16];
  endfunction

  function automatic void fb_write(input logic [47:0] addr, input logic [15:0] value);
    logic [127:0] data;
    written[addr[47:4]] = 1'b1;
    data = '0;
    data[8*addr[3:0] +: 16] = value;
    write_bytes(addr[47:4], data, 16'h0003 << addr[3:0]);
  endfunction

  // Beats and word lists. Verilator copies a function into every caller unless told
  // not to, which took the bench's C++ past 100 MB, so these stay out of line.
  typedef logic [43:0] word_list_t [$];

  function automatic logic [47:0] junk48();
    /* verilator no_inline_task */
    return {$urandom, $urandom};
  endfunction

  function automatic beat_t make_lookup(input logic [43:0] words [$], input int lod_low, input int lod_high,
                                        input int mask_pct, input int lanes);
    /* verilator no_inline_task */
    beat_t beat;
    logic [43:0] word;
    beat.kind = 1'b0;
    beat.tag = 8'($urandom);
    beat.mask = '0;
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      beat.addr[lane] = junk48();
      beat.lod[lane] = 8'($urandom);
    end
    if (words.size() == 0)
      return beat;
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane < words.size()) begin
        word = words[lane];
        beat.mask[lane] = 1'b1;
      end else begin
        word = words[pick(0, words.size() - 1)];
        beat.mask[lane] = chance(mask_pct);
      end
      beat.addr[lane] = {word, 4'($urandom)};
      beat.lod[lane] = 8'(pick(lod_low, lod_high));
    end
    return beat;
  endfunction

  // Operand of SET_MIN_LOD: the value in bits 7 to 0, junk above
  function automatic logic [47:0] lod_operand(input logic [7:0] value);
    /* verilator no_inline_task */
    logic [47:0] operand;
    operand = junk48();
    operand[7:0] = value;
    return operand;
  endfunction

  // Mostly 0 or low, so that random traffic keeps a spread of results
  function automatic logic [7:0] random_min_lod();
    /* verilator no_inline_task */
    int roll;
    roll = pick(0, 99);
    if (roll < 40)
      return 8'h00;
    if (roll < 85)
      return 8'(pick(1, 8'h5f));
    return 8'(pick(8'h60, 8'hff));
  endfunction

  function automatic beat_t config_beat(input logic [3:0] opcode, input logic [47:0] operand);
    /* verilator no_inline_task */
    beat_t beat;
    beat.kind = 1'b1;
    beat.tag = 8'($urandom);
    beat.mask = {$urandom, $urandom};
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      beat.addr[lane] = junk48();
      beat.lod[lane] = 8'($urandom);
    end
    beat.addr[0] = operand;
    beat.lod[0][3:0] = opcode;
    return beat;
  endfunction

  function automatic logic [43:0] pool_word(input logic [43:0] base, input int tags, input int lines);
    /* verilator no_inline_task */
    return base + 44'(1024 * pick(0, tags - 1)) + 44'(pick(0, lines - 1));
  endfunction

  function automatic int stream_pct(input int beats, input int cycles_per_beat);
    /* verilator no_inline_task */
    return (100 * beats) / ((beats - 1) * cycles_per_beat + 1);
  endfunction

  function automatic word_list_t quad(input logic [43:0] base, input int index);
    /* verilator no_inline_task */
    word_list_t words;
    for (int b = 0; b < 4; b++)
      words.push_back(base + 44'(4 * index + b));
    return words;
  endfunction

  function automatic words_t as_words(input word_list_t list);
    /* verilator no_inline_task */
    words_t words;
    bit seen;
    words.count = 0;
    foreach (list[i]) begin
      seen = 1'b0;
      for (int k = 0; k < words.count; k++)
        if (words.word[k] == list[i])
          seen = 1'b1;
      if (!seen) begin
        words.word[words.count] = list[i];
        words.first_lane[words.count] = i;
        words.count++;
      end
    end
    return words;
  endfunction

  function automatic void set_subordinate_defaults();
    ar_ready_pct = 100;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    read_latency_min = 2;
    read_latency_max = 6;
    write_latency_min = 2;
    write_latency_max = 6;
    out_of_order = 1'b1;
    exclusive_supported = 1'b1;
    exclusive_fail_pct = 0;
    other_master_pct = 0;
    fill_error_pct = 0;
    exclusive_error_pct = 0;
    slow_line_on = 1'b0;
    slow_line = '0;
    slow_line_latency = 0;
    hold_on_core_reset = 0;
    expect_no_writeback = 1'b0;
  endfunction

  function automatic void start(input int unsigned run_seed, input int lanes);
    seed = run_seed;
    errors = 0;
    lanes_used = lanes;
    core_cycle = 0;
    fabric_cycle = 0;
    map_salt = mix64(64'(run_seed) ^ 64'h5eed_0000_0000_0001);
    fb_salt = mix64(64'(run_seed) ^ 64'h5eed_0000_0000_0002);
    memory.delete();
    written.delete();
    map_history.delete();
    map_errors.delete();
    line_reads.delete();
    worst_hit_latency = 0;
    hit_samples = 0;
    config_latency_low = 1000;
    config_latency_high = 0;
    invalidates_open = 0;
    last_invalidate = 0.0;
    last_core_reset = 0.0;
    fill_reads = 0;
    exclusive_reads = 0;
    exclusive_writes = 0;
    exclusive_failures = 0;
    other_writes = 0;
    for (int p = 0; p < PIPES; p++) begin
      stim_q[p].delete();
      expect_q[p].delete();
      presenting[p] = 1'b0;
      window_low[p] = 0.0;
      accepted[p] = 0;
      returned[p] = 0;
      last_return_cycle[p] = 0;
      log_accepts[p] = 1'b0;
      accept_log[p].delete();
      rsp_ready_pct[p] = 100;
      rule_required[p] = 1'b0;
      keep_results[p] = 1'b0;
      for (int t = 0; t < 256; t++)
        kept[p][t] = 1'b0;
    end
    set_subordinate_defaults();
    rfu_model::start();
  endfunction

endpackage
