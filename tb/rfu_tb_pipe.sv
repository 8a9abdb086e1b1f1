`timescale 1ns/100fs
// Request driver, result monitor and scoreboard of one pipe
module rfu_tb_pipe #(
  parameter int LANES = 16,
  parameter int PIPE = 0
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  output logic                  req_valid,
  input  logic                  req_ready,
  output logic                  req_kind,
  output logic [7:0]            req_tag,
  output logic [LANES-1:0]      req_mask,
  output logic [LANES*48-1:0]   req_addr,
  output logic [LANES*8-1:0]    req_lod,
  input  logic                  rsp_valid,
  output logic                  rsp_ready,
  input  logic                  rsp_kind,
  input  logic [7:0]            rsp_tag,
  input  logic [LANES-1:0]      rsp_mask,
  input  logic [LANES*8-1:0]    rsp_lod,
  input  logic [LANES-1:0]      rsp_resident
);

  import rfu_model::*;
  import rfu_tb_pkg::*;

  localparam int RESULT_W = 1 + 8 + LANES + LANES*8 + LANES;

  stim_t current;
  int gap_left;
  bit held;
  logic [RESULT_W-1:0] held_result;
  int release_edges;
  int ready_latest;
  realtime core_rise;
  realtime rise_phase;
  realtime last_edge;
  longint last_progress;

  function automatic string beat_text(input beat_t beat);
    string text;
    text = $sformatf("kind %0d tag %02h mask %h", beat.kind, beat.tag, beat.mask[LANES-1:0]);
    for (int lane = 0; lane < LANES; lane++)
      if (beat.mask[lane] || (beat.kind && lane == 0))
        text = {text, $sformatf(" L%0d:%h/%02h", lane, beat.addr[lane], beat.lod[lane])};
    return text;
  endfunction

  task automatic drive_idle();
    req_valid = 1'b0;
  endtask

  task automatic drive_beat(input beat_t beat);
    req_valid = 1'b1;
    req_kind = beat.kind;
    req_tag = beat.tag;
    req_mask = beat.mask[LANES-1:0];
    for (int lane = 0; lane < LANES; lane++) begin
      req_addr[48*lane +: 48] = beat.addr[lane];
      req_lod[8*lane +: 8] = beat.lod[lane];
    end
  endtask

  // A request transfer: the model moves on and the result is expected
  task automatic take_request();
    expect_t entry;
    cost_t cost;
    entry.beat = current.beat;
    entry.min_lod = rfu_model::min_lod[PIPE];
    entry.cycle = core_cycle;
    entry.idle = (expect_q[PIPE].size() == 0);
    entry.t_low = window_low[PIPE];
    entry.ready_dropped = 1'b0;
    cost = rfu_model::accept(PIPE, current.beat, LANES);
    entry.qualifies = !current.beat.kind && current.beat.mask[LANES-1:0] != '0
                      && full_rate(cost, rfu_model::fb_enable[PIPE]);
    if (!current.beat.kind && rule_required[PIPE] && !entry.qualifies)
      fail($sformatf("pipe %0d: workload beat breaks the full-rate rule (c %0d u0 %0d u1 %0d hit %0d)",
                     PIPE, cost.c, cost.u0, cost.u1, cost.all_hit));
    if (current.beat.kind && current.beat.lod[0][3:0] == OP_INVALIDATE) begin
      window_low[PIPE] = $realtime;
      invalidates_open++;
      last_invalidate = $realtime;
    end
    expect_q[PIPE].push_back(entry);
    accepted[PIPE]++;
    if (log_accepts[PIPE])
      accept_log[PIPE].push_back(core_cycle);
  endtask

  // Every lane of one word must agree with one value that memory held in the window
  task automatic check_lookup(input expect_t entry);
    words_t words;
    logic [63:0] candidates [$];
    logic [63:0] value;
    logic [7:0] lod_expected;
    bit resident_expected;
    bit match;
    bit found;
    words = beat_words(entry.beat, LANES);
    for (int k = 0; k < words.count; k++) begin
      map_candidates(words.word[k], entry.t_low, $realtime, candidates);
      found = 1'b0;
      foreach (candidates[i]) begin
        value = candidates[i];
        match = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!entry.beat.mask[lane] || entry.beat.addr[lane][47:4] != words.word[k])
            continue;
          lane_result(value[4*entry.beat.addr[lane][3:0] +: 4], floor_lod(entry.beat.lod[lane], entry.min_lod),
                      1'b1, lod_expected, resident_expected);
          if (rsp_lod[8*lane +: 8] !== lod_expected || rsp_resident[lane] !== resident_expected)
            match = 1'b0;
        end
        if (match)
          found = 1'b1;
      end
      if (!found) begin
        value = candidates[candidates.size() - 1];
        for (int lane = 0; lane < LANES; lane++) begin
          if (!entry.beat.mask[lane] || entry.beat.addr[lane][47:4] != words.word[k])
            continue;
          lane_result(value[4*entry.beat.addr[lane][3:0] +: 4], floor_lod(entry.beat.lod[lane], entry.min_lod),
                      1'b1, lod_expected, resident_expected);
          if (rsp_lod[8*lane +: 8] !== lod_expected || rsp_resident[lane] !== resident_expected)
            fail($sformatf("pipe %0d tag %02h lane %0d word %h tile %0d lod %02h min_lod %02h: got lod %02h resident %0d, expected %02h %0d (map %h, %0d candidates; accepted at cycle %0d)",
                           PIPE, entry.beat.tag, lane, words.word[k], entry.beat.addr[lane][3:0],
                           entry.beat.lod[lane], entry.min_lod, rsp_lod[8*lane +: 8], rsp_resident[lane],
                           lod_expected, resident_expected, value, candidates.size(), entry.cycle));
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      if (!entry.beat.mask[lane] && (rsp_lod[8*lane +: 8] !== 8'h00 || rsp_resident[lane] !== 1'b0))
        fail($sformatf("pipe %0d tag %02h lane %0d off the mask: got lod %02h resident %0d",
                       PIPE, entry.beat.tag, lane, rsp_lod[8*lane +: 8], rsp_resident[lane]));
  endtask

  task automatic check_flush_result();
    logic [47:0] addresses [$];
    logic [15:0] initial_value;
    logic [15:0] value;
    int count;
    count = 0;
    if (rfu_model::flush_marks[PIPE].size() > 0)
      count = rfu_model::flush_marks[PIPE][0];
    for (int i = 0; i < count && i < rfu_model::flushing[PIPE].size(); i++)
      addresses.push_back(rfu_model::flushing[PIPE][i].addr);
    rfu_model::flush_done(PIPE);
    foreach (addresses[i]) begin
      initial_value = entry_initial(addresses[i]);
      value = fb_read(addresses[i]);
      if (!nibble_ge(rfu_model::high_bound(addresses[i], initial_value), value))
        fail($sformatf("pipe %0d FLUSH result: entry %h holds %h, a write-back of %h should be in memory",
                       PIPE, addresses[i], value, rfu_model::high_bound(addresses[i], initial_value)));
    end
  endtask

  task automatic take_result();
    expect_t entry;
    if (expect_q[PIPE].size() == 0) begin
      fail($sformatf("pipe %0d: result tag %02h with no request outstanding", PIPE, rsp_tag));
      return;
    end
    entry = expect_q[PIPE].pop_front();
    returned[PIPE]++;
    last_return_cycle[PIPE] = core_cycle;
    if (keep_results[PIPE] && !entry.beat.kind) begin
      kept[PIPE][rsp_tag] = 1'b1;
      kept_lod[PIPE][rsp_tag] = '0;
      kept_resident[PIPE][rsp_tag] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        kept_lod[PIPE][rsp_tag][lane] = rsp_lod[8*lane +: 8];
        kept_resident[PIPE][rsp_tag][lane] = rsp_resident[lane];
      end
    end
    if (rsp_kind !== entry.beat.kind || rsp_tag !== entry.beat.tag)
      fail($sformatf("pipe %0d: result kind %0d tag %02h, expected kind %0d tag %02h (%s)",
                     PIPE, rsp_kind, rsp_tag, entry.beat.kind, entry.beat.tag, beat_text(entry.beat)));
    if (entry.beat.kind) begin
      if (rsp_mask !== '0 || rsp_lod !== '0 || rsp_resident !== '0)
        fail($sformatf("pipe %0d: configuration result tag %02h has a nonzero mask, lod or status", PIPE, rsp_tag));
      if (entry.beat.lod[0][3:0] == OP_FLUSH)
        check_flush_result();
      if (entry.beat.lod[0][3:0] == OP_INVALIDATE) begin
        invalidates_open--;
        last_invalidate = $realtime;
      end
      if (entry.idle && !entry.ready_dropped && entry.beat.lod[0][3:0] != OP_FLUSH
          && entry.beat.lod[0][3:0] != OP_INVALIDATE) begin
        if (int'(core_cycle - entry.cycle) < config_latency_low)
          config_latency_low = int'(core_cycle - entry.cycle);
        if (int'(core_cycle - entry.cycle) > config_latency_high)
          config_latency_high = int'(core_cycle - entry.cycle);
      end
    end else begin
      if (rsp_mask !== entry.beat.mask[LANES-1:0])
        fail($sformatf("pipe %0d: result tag %02h mask %h, expected %h", PIPE, rsp_tag, rsp_mask,
                       entry.beat.mask[LANES-1:0]));
      check_lookup(entry);
      if (entry.idle && entry.qualifies && !entry.ready_dropped) begin
        hit_samples++;
        if (int'(core_cycle - entry.cycle) > worst_hit_latency)
          worst_hit_latency = int'(core_cycle - entry.cycle);
        if (core_cycle - entry.cycle > HIT_LATENCY_LIMIT)
          fail($sformatf("pipe %0d: hit into an idle pipe took %0d cycles (limit %0d), tag %02h",
                         PIPE, core_cycle - entry.cycle, HIT_LATENCY_LIMIT, entry.beat.tag));
        else if (core_cycle - entry.cycle != HIT_LATENCY)
          fail($sformatf("pipe %0d: hit into an idle pipe took %0d cycles, the specification gives %0d, tag %02h",
                         PIPE, core_cycle - entry.cycle, HIT_LATENCY, entry.beat.tag));
      end
    end
  endtask

  // Nothing transfers during a reset, and ready returns at its edge
  // A rise within a quarter period of an edge stands for one inside the synchronizer's
  // window, where the specification allows one more edge.
  task automatic check_reset_rules();
    realtime period;
    if (!rst_core_n) begin
      if (req_ready !== 1'b0)
        fail($sformatf("pipe %0d: req_ready high at an edge during rst_core_n", PIPE));
      if (rsp_valid !== 1'b0)
        fail($sformatf("pipe %0d: rsp_valid high at an edge during rst_core_n", PIPE));
      release_edges = 0;
      return;
    end
    if ($isunknown({req_ready, rsp_valid}))
      fail($sformatf("pipe %0d: req_ready or rsp_valid unknown out of reset", PIPE));
    if (rsp_valid === 1'b1 && $isunknown({rsp_kind, rsp_tag, rsp_mask, rsp_lod, rsp_resident}))
      fail($sformatf("pipe %0d: result payload unknown while rsp_valid is high", PIPE));
    if (release_edges < 0)
      return;

    release_edges++;
    if (release_edges == 1) begin
      period = $realtime - last_edge;
      rise_phase = core_rise - last_edge;
      ready_latest = (rise_phase >= period / 4 && period - rise_phase >= period / 4) ? READY_EDGE : READY_EDGE + 1;
    end
    if (req_ready === 1'b1 && release_edges < READY_EDGE)
      fail($sformatf("pipe %0d: req_ready high at edge %0d after rst_core_n rose, expected first at edge %0d",
                     PIPE, release_edges, READY_EDGE));
    if (req_ready !== 1'b1 && release_edges == ready_latest)
      fail($sformatf("pipe %0d: req_ready still low at edge %0d after rst_core_n rose %0.4f ns after an edge",
                     PIPE, release_edges, rise_phase));
    if (req_ready === 1'b1 || release_edges >= ready_latest)
      release_edges = -1;
  endtask

  initial begin
    void'($urandom(seed * 17 + PIPE + 1));
    req_valid = 1'b0;
    req_kind = 1'b0;
    req_tag = '0;
    req_mask = '0;
    req_addr = '0;
    req_lod = '0;
    rsp_ready = 1'b0;
    gap_left = 0;
    held = 1'b0;
    held_result = '0;
    release_edges = -1;
    ready_latest = READY_EDGE;
    core_rise = 0.0;
    rise_phase = 0.0;
    last_edge = 0.0;
    last_progress = 0;
    forever begin
      @(posedge clk_core);
      check_reset_rules();
      last_edge = $realtime;

      // Results hold steady until they are taken
      if (held && rst_core_n) begin
        if (rsp_valid !== 1'b1 || held_result !== {rsp_kind, rsp_tag, rsp_mask, rsp_lod, rsp_resident})
          fail($sformatf("pipe %0d: result changed or withdrew before it was taken", PIPE));
      end
      held = rst_core_n && rsp_valid === 1'b1 && rsp_ready !== 1'b1;
      held_result = {rsp_kind, rsp_tag, rsp_mask, rsp_lod, rsp_resident};

      if (rst_core_n && presenting[PIPE] && req_ready === 1'b1) begin
        take_request();
        presenting[PIPE] = 1'b0;
        last_progress = core_cycle;
      end
      if (rst_core_n && rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
        take_result();
        last_progress = core_cycle;
      end
      if (rsp_ready !== 1'b1)
        for (int i = 0; i < expect_q[PIPE].size(); i++)
          expect_q[PIPE][i].ready_dropped = 1'b1;

      if (expect_q[PIPE].size() == 0)
        last_progress = core_cycle;
      if (core_cycle - last_progress > 40000) begin
        fail($sformatf("pipe %0d: no result for 40000 cycles with %0d beats outstanding; oldest tag %02h (%s)",
                       PIPE, expect_q[PIPE].size(), expect_q[PIPE][0].beat.tag, beat_text(expect_q[PIPE][0].beat)));
        $display("BENCH FAIL");
        $finish;
      end

      // Next beat, driven just after the edge
      #(DRIVE_SKEW);
      if (!presenting[PIPE]) begin
        if (gap_left > 0) begin
          gap_left--;
          drive_idle();
        end else if (stim_q[PIPE].size() > 0) begin
          current = stim_q[PIPE].pop_front();
          if (current.gap > 0) begin
            gap_left = current.gap - 1;
            current.gap = 0;
            stim_q[PIPE].push_front(current);
            drive_idle();
          end else begin
            presenting[PIPE] = 1'b1;
            drive_beat(current.beat);
          end
        end else begin
          drive_idle();
        end
      end
      rsp_ready = chance(rsp_ready_pct[PIPE]);
    end
  end

  initial begin
    forever begin
      @(posedge rst_core_n);
      core_rise = $realtime;
    end
  end

  // Ready and valid fall with the reset pin, not at the next edge
  initial begin
    forever begin
      @(negedge rst_core_n);
      #0.001;
      if (!rst_core_n && (req_ready !== 1'b0 || rsp_valid !== 1'b0))
        fail($sformatf("pipe %0d: req_ready or rsp_valid still high 1 ps after rst_core_n fell", PIPE));
    end
  end

endmodule
