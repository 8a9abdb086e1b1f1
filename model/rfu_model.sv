`timescale 1ns/100fs
// Reference model of the residency and feedback unit as seen at its ports
package rfu_model;

  localparam int PIPES = 4;
  localparam int MAX_LANES = 16;
  localparam int LINES = 1024;

  localparam logic [3:0] OP_INVALIDATE = 4'h1;
  localparam logic [3:0] OP_SET_FB_BASE = 4'h2;
  localparam logic [3:0] OP_FB_ENABLE = 4'h3;
  localparam logic [3:0] OP_FLUSH = 4'h4;
  localparam logic [3:0] OP_SET_MIN_LOD = 4'h5;

  typedef struct {
    bit kind;
    logic [7:0] tag;
    logic [MAX_LANES-1:0] mask;
    logic [MAX_LANES-1:0][47:0] addr;
    logic [MAX_LANES-1:0][7:0] lod;
  } beat_t;

  // Words of one beat in the order the banks serve them
  typedef struct {
    int count;
    logic [43:0] word [MAX_LANES];
    int first_lane [MAX_LANES];
  } words_t;

  // Cost of a beat under the full-rate rule
  typedef struct {
    int c;
    int u0;
    int u1;
    bit all_hit;
  } cost_t;

  // Bank state that the full-rate rule follows
  typedef struct {
    logic [3:0][7:0] index;
    logic [3:0] holds;
  } banks_t;

  typedef struct {
    logic [47:0] addr;
    logic [15:0] value;
  } writeback_t;

  // Slice state
  logic [43:0] line_word [PIPES][LINES];
  bit line_valid [PIPES][LINES];
  logic [15:0] entry [PIPES][LINES];
  bit fb_enable [PIPES];
  logic [47:0] fb_base [PIPES];
  logic [1:0] epoch [PIPES];
  logic [7:0] min_lod [PIPES];
  banks_t banks [PIPES];

  // Write-backs predicted but not yet known to be in memory
  writeback_t pending [PIPES][$];
  writeback_t flushing [PIPES][$];
  int flush_marks [PIPES][$];

  // Bounds on each feedback entry in memory, without its initial value
  logic [15:0] low [logic [47:0]];
  logic [15:0] must [logic [47:0]];
  int unsigned predicted [logic [47:0]];
  bit uncertain [logic [47:0]];
  int unsigned model_errors;

  // Lane result
  function automatic void lane_result(input logic [3:0] mip, input logic [7:0] lod, input bit on,
                                      output logic [7:0] lod_out, output bit resident);
    /* verilator no_inline_task */
    logic [7:0] floor_lod;
    floor_lod = {mip, 4'b0000};
    if (!on || mip == 4'hf) begin
      lod_out = 8'h00;
      resident = 1'b0;
    end else begin
      lod_out = (lod > floor_lod) ? lod : floor_lod;
      resident = 1'b1;
    end
  endfunction

  // Requested LOD raised to the slice's minimum
  function automatic logic [7:0] floor_lod(input logic [7:0] lod, input logic [7:0] minimum);
    /* verilator no_inline_task */
    return (lod < minimum) ? minimum : lod;
  endfunction

  function automatic logic [15:0] nibble_min(input logic [15:0] a, input logic [15:0] b);
    /* verilator no_inline_task */
    logic [15:0] result;
    for (int r = 0; r < 4; r++)
      result[4*r +: 4] = (a[4*r +: 4] < b[4*r +: 4]) ? a[4*r +: 4] : b[4*r +: 4];
    return result;
  endfunction

  // True when every nibble of a is at least the nibble of b
  function automatic bit nibble_ge(input logic [15:0] a, input logic [15:0] b);
    /* verilator no_inline_task */
    for (int r = 0; r < 4; r++)
      if (a[4*r +: 4] < b[4*r +: 4])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [47:0] entry_addr(input logic [47:0] base, input logic [43:0] word);
    /* verilator no_inline_task */
    return {base[47:1], 1'b0} + {3'b000, word, 1'b0};
  endfunction

  // Distinct words of a beat, ordered by their lowest lane
  function automatic words_t beat_words(input beat_t beat, input int lanes);
    /* verilator no_inline_task */
    words_t words;
    bit seen;
    words.count = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      if (!beat.mask[lane])
        continue;
      seen = 1'b0;
      for (int k = 0; k < words.count; k++)
        if (words.word[k] == beat.addr[lane][47:4])
          seen = 1'b1;
      if (!seen) begin
        words.word[words.count] = beat.addr[lane][47:4];
        words.first_lane[words.count] = lane;
        words.count++;
      end
    end
    return words;
  endfunction

  // Requested mips of one word's lanes, per region
  function automatic logic [15:0] word_requests(input beat_t beat, input int lanes, input logic [43:0] word,
                                                input logic [7:0] minimum);
    /* verilator no_inline_task */
    logic [15:0] requests;
    logic [1:0] region;
    logic [7:0] lod;
    requests = 16'hffff;
    for (int lane = 0; lane < lanes; lane++) begin
      if (beat.mask[lane] && beat.addr[lane][47:4] == word) begin
        region = beat.addr[lane][3:2];
        lod = floor_lod(beat.lod[lane], minimum);
        if (lod[7:4] < requests[4*region +: 4])
          requests[4*region +: 4] = lod[7:4];
      end
    end
    return requests;
  endfunction

  // Counts of the full-rate rule for one beat, and the banks' state after it
  function automatic cost_t rule_cost(input banks_t prior, input bit enable, input words_t words,
                                      output banks_t after);
    /* verilator no_inline_task */
    cost_t cost;
    int per_bank [4];
    logic [7:0] changed [2][$];
    logic [1:0] bank;
    logic [7:0] index;
    bit known;
    cost.c = 0;
    cost.u0 = 0;
    cost.u1 = 0;
    cost.all_hit = 1'b1;
    after = prior;
    for (int b = 0; b < 4; b++)
      per_bank[b] = 0;
    for (int k = 0; k < words.count; k++) begin
      bank = words.word[k][1:0];
      index = words.word[k][9:2];
      per_bank[bank]++;
      if (enable && after.holds[bank] && after.index[bank] != index) begin
        known = 1'b0;
        for (int j = 0; j < changed[after.index[bank][0]].size(); j++)
          if (changed[after.index[bank][0]][j] == after.index[bank])
            known = 1'b1;
        if (!known)
          changed[after.index[bank][0]].push_back(after.index[bank]);
      end
      after.index[bank] = index;
      after.holds[bank] = enable;
    end
    for (int b = 0; b < 4; b++)
      if (per_bank[b] > cost.c)
        cost.c = per_bank[b];
    // Changes into one feedback word (index[7:1]) count once
    for (int f = 0; f < 2; f++) begin
      logic [6:0] feedback_words [$];
      for (int j = 0; j < changed[f].size(); j++) begin
        known = 1'b0;
        foreach (feedback_words[i])
          if (feedback_words[i] == changed[f][j][7:1])
            known = 1'b1;
        if (!known)
          feedback_words.push_back(changed[f][j][7:1]);
      end
      if (f == 0)
        cost.u0 = feedback_words.size();
      else
        cost.u1 = feedback_words.size();
    end
    return cost;
  endfunction

  function automatic bit full_rate(input cost_t cost, input bit enable);
    /* verilator no_inline_task */
    return cost.all_hit && cost.c <= 1 && (!enable || (cost.u0 <= 1 && cost.u1 <= 1));
  endfunction

  // Hit test without changing state
  function automatic bit resident(input int pipe, input logic [43:0] word);
    int line;
    line = word[9:0];
    return line_valid[pipe][line] && line_word[pipe][line] == word;
  endfunction

  function automatic void predict_writeback(input int pipe, input int line);
    writeback_t writeback;
    if (entry[pipe][line] == 16'hffff)
      return;
    writeback.addr = entry_addr(fb_base[pipe], line_word[pipe][line]);
    writeback.value = entry[pipe][line];
    pending[pipe].push_back(writeback);
    if (low.exists(writeback.addr))
      low[writeback.addr] = nibble_min(low[writeback.addr], writeback.value);
    else
      low[writeback.addr] = writeback.value;
    if (predicted.exists(writeback.addr))
      predicted[writeback.addr]++;
    else
      predicted[writeback.addr] = 1;
    entry[pipe][line] = 16'hffff;
  endfunction

  // Reset of the core domain: every slice and the L2
  function automatic void core_reset();
    for (int p = 0; p < PIPES; p++) begin
      for (int line = 0; line < LINES; line++) begin
        line_valid[p][line] = 1'b0;
        entry[p][line] = 16'hffff;
        line_word[p][line] = '0;
      end
      fb_enable[p] = 1'b0;
      fb_base[p] = '0;
      epoch[p] = '0;
      min_lod[p] = '0;
      banks[p].index = '0;
      banks[p].holds = '0;
      pending[p].delete();
      flushing[p].delete();
      flush_marks[p].delete();
    end
  endfunction

  function automatic void start();
    core_reset();
    low.delete();
    must.delete();
    predicted.delete();
    uncertain.delete();
    model_errors = 0;
  endfunction

  // A beat transferred on pipe p: the slice's state moves as if the beat were
  // served alone, in order. Returns the beat's cost under the full-rate rule.
  function automatic cost_t accept(input int pipe, input beat_t beat, input int lanes);
    cost_t cost;
    words_t words;
    banks_t after;
    logic [3:0] opcode;
    logic [43:0] word;
    logic [15:0] requests;
    int line;
    cost.c = 0;
    cost.u0 = 0;
    cost.u1 = 0;
    cost.all_hit = 1'b0;
    if (beat.kind) begin
      opcode = beat.lod[0][3:0];
      case (opcode)
        OP_INVALIDATE: begin
          for (int l = 0; l < LINES; l++)
            line_valid[pipe][l] = 1'b0;
          epoch[pipe] = epoch[pipe] + 2'd1;
        end
        OP_SET_FB_BASE: begin
          for (int l = 0; l < LINES; l++)
            if (entry[pipe][l] != 16'hffff && beat.addr[0] != fb_base[pipe]) begin
              $display("MODEL t=%0.3f ns: pipe %0d moves fb_base while it holds feedback", $realtime, pipe);
              model_errors++;
              break;
            end
          fb_base[pipe] = beat.addr[0];
        end
        OP_FB_ENABLE: begin
          fb_enable[pipe] = beat.addr[0][0];
          if (!fb_enable[pipe])
            banks[pipe].holds = '0;
        end
        OP_FLUSH: begin
          for (int l = 0; l < LINES; l++)
            predict_writeback(pipe, l);
          banks[pipe].holds = '0;
          for (int i = 0; i < pending[pipe].size(); i++)
            flushing[pipe].push_back(pending[pipe][i]);
          flush_marks[pipe].push_back(pending[pipe].size());
          pending[pipe].delete();
        end
        OP_SET_MIN_LOD: min_lod[pipe] = beat.addr[0][7:0];
        default: ;
      endcase
      return cost;
    end

    words = beat_words(beat, lanes);
    cost = rule_cost(banks[pipe], fb_enable[pipe], words, after);
    for (int k = 0; k < words.count; k++)
      if (!resident(pipe, words.word[k]))
        cost.all_hit = 1'b0;

    // Serve the words in order of their lowest lane. Each fill replaces its line.
    for (int k = 0; k < words.count; k++) begin
      word = words.word[k];
      line = word[9:0];
      if (!resident(pipe, word)) begin
        predict_writeback(pipe, line);
        line_word[pipe][line] = word;
        line_valid[pipe][line] = 1'b1;
      end
      if (fb_enable[pipe]) begin
        requests = word_requests(beat, lanes, word, min_lod[pipe]);
        entry[pipe][line] = nibble_min(entry[pipe][line], requests);
      end
    end
    banks[pipe] = after;
    return cost;
  endfunction

  // After a FLUSH result on pipe p, its write-backs and every earlier one are in memory
  function automatic void flush_done(input int pipe);
    int count;
    writeback_t writeback;
    if (flush_marks[pipe].size() == 0) begin
      $display("MODEL t=%0.3f ns: FLUSH result on pipe %0d without a FLUSH", $realtime, pipe);
      model_errors++;
      return;
    end
    count = flush_marks[pipe].pop_front();
    for (int i = 0; i < count; i++) begin
      writeback = flushing[pipe].pop_front();
      if (must.exists(writeback.addr))
        must[writeback.addr] = nibble_min(must[writeback.addr], writeback.value);
      else
        must[writeback.addr] = writeback.value;
    end
  endfunction

  // Another manager lowered an entry in memory
  function automatic void other_write(input logic [47:0] addr, input logic [15:0] value);
    if (low.exists(addr))
      low[addr] = nibble_min(low[addr], value);
    else
      low[addr] = value;
    if (must.exists(addr))
      must[addr] = nibble_min(must[addr], value);
    else
      must[addr] = value;
  endfunction

  // After an error response, memory need hold no write-back of the entry
  function automatic void entry_uncertain(input logic [47:0] addr);
    uncertain[addr] = 1'b1;
  endfunction

  function automatic logic [15:0] low_bound(input logic [47:0] addr, input logic [15:0] initial_value);
    return low.exists(addr) ? nibble_min(low[addr], initial_value) : initial_value;
  endfunction

  function automatic logic [15:0] high_bound(input logic [47:0] addr, input logic [15:0] initial_value);
    if (uncertain.exists(addr))
      return initial_value;
    return must.exists(addr) ? nibble_min(must[addr], initial_value) : initial_value;
  endfunction

  function automatic bit writeback_expected(input logic [47:0] addr);
    return predicted.exists(addr);
  endfunction

endpackage
