`timescale 1ns/100fs
// Top-level testbench of rfu_top
module rfu_tb;

  import rfu_model::*;
  import rfu_tb_pkg::*;

  localparam int LANES = rfu_pkg::LANES;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic scan_en;
  logic [53:0] scan_in;
  logic [53:0] scan_out;

  logic                req_valid [PIPES];
  logic                req_ready [PIPES];
  logic                req_kind [PIPES];
  logic [7:0]          req_tag [PIPES];
  logic [LANES-1:0]    req_mask [PIPES];
  logic [LANES*48-1:0] req_addr [PIPES];
  logic [LANES*8-1:0]  req_lod [PIPES];
  logic                rsp_valid [PIPES];
  logic                rsp_ready [PIPES];
  logic                rsp_kind [PIPES];
  logic [7:0]          rsp_tag [PIPES];
  logic [LANES-1:0]    rsp_mask [PIPES];
  logic [LANES*8-1:0]  rsp_lod [PIPES];
  logic [LANES-1:0]    rsp_resident [PIPES];

  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  rfu_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_kind(req_kind[0]),
    .req0_tag(req_tag[0]),
    .req0_mask(req_mask[0]),
    .req0_addr(req_addr[0]),
    .req0_lod(req_lod[0]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_kind(rsp_kind[0]),
    .rsp0_tag(rsp_tag[0]),
    .rsp0_mask(rsp_mask[0]),
    .rsp0_lod(rsp_lod[0]),
    .rsp0_resident(rsp_resident[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_kind(req_kind[1]),
    .req1_tag(req_tag[1]),
    .req1_mask(req_mask[1]),
    .req1_addr(req_addr[1]),
    .req1_lod(req_lod[1]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_kind(rsp_kind[1]),
    .rsp1_tag(rsp_tag[1]),
    .rsp1_mask(rsp_mask[1]),
    .rsp1_lod(rsp_lod[1]),
    .rsp1_resident(rsp_resident[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_kind(req_kind[2]),
    .req2_tag(req_tag[2]),
    .req2_mask(req_mask[2]),
    .req2_addr(req_addr[2]),
    .req2_lod(req_lod[2]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_ready(rsp_ready[2]),
    .rsp2_kind(rsp_kind[2]),
    .rsp2_tag(rsp_tag[2]),
    .rsp2_mask(rsp_mask[2]),
    .rsp2_lod(rsp_lod[2]),
    .rsp2_resident(rsp_resident[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_kind(req_kind[3]),
    .req3_tag(req_tag[3]),
    .req3_mask(req_mask[3]),
    .req3_addr(req_addr[3]),
    .req3_lod(req_lod[3]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_ready(rsp_ready[3]),
    .rsp3_kind(rsp_kind[3]),
    .rsp3_tag(rsp_tag[3]),
    .rsp3_mask(rsp_mask[3]),
    .rsp3_lod(rsp_lod[3]),
    .rsp3_resident(rsp_resident[3]),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    rfu_tb_pipe #(
      .LANES(LANES),
      .PIPE(p)
    ) u_pipe (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .req_valid(req_valid[p]),
      .req_ready(req_ready[p]),
      .req_kind(req_kind[p]),
      .req_tag(req_tag[p]),
      .req_mask(req_mask[p]),
      .req_addr(req_addr[p]),
      .req_lod(req_lod[p]),
      .rsp_valid(rsp_valid[p]),
      .rsp_ready(rsp_ready[p]),
      .rsp_kind(rsp_kind[p]),
      .rsp_tag(rsp_tag[p]),
      .rsp_mask(rsp_mask[p]),
      .rsp_lod(rsp_lod[p]),
      .rsp_resident(rsp_resident[p])
    );
  end

  rfu_tb_axi u_memory (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .rst_core_n(rst_core_n),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // Clocks
  real core_period_ns;
  real fabric_period_ns;
  realtime core_high;
  realtime core_low;
  realtime fabric_high;
  realtime fabric_low;
  realtime reset_min;
  int core_period_ps;

  initial begin
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.6896;
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period_ns))
      fabric_period_ns = 0.909;
    core_period_ps = int'(core_period_ns * 1000.0);
    core_high = real'(core_period_ps / 2) / 1000.0;
    core_low = real'(core_period_ps - core_period_ps / 2) / 1000.0;
    fabric_high = real'(int'(fabric_period_ns * 1000.0) / 2) / 1000.0;
    fabric_low = real'(int'(fabric_period_ns * 1000.0) - int'(fabric_period_ns * 1000.0) / 2) / 1000.0;
    reset_min = RESET_CYCLES * ((core_high + core_low > fabric_high + fabric_low)
                                ? core_high + core_low : fabric_high + fabric_low);
    #(0.5);
    forever begin
      core_cycle++;
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  initial begin
    #(0.5);
    #(0.001 * $urandom_range(900, 1));
    forever begin
      fabric_cycle++;
      fabric_edge_time = $realtime;
      clk_fabric = 1'b1;
      #(fabric_high);
      clk_fabric = 1'b0;
      #(fabric_low);
    end
  end

  // Running signature of the outputs at every edge, payloads only while valid, to
  // compare two runs of one seed
  logic [63:0] signature;
  logic [63:0] ready_signature;
  logic [63:0] result_signature;

  function automatic logic [63:0] fold(input logic [63:0] value);
    return $isunknown(value) ? 64'h0bad_0bad_0bad_0bad : value;
  endfunction

  initial begin
    signature = '0;
    ready_signature = '0;
    result_signature = '0;
    forever begin
      @(posedge clk_core);
      for (int p = 0; p < PIPES; p++) begin
        ready_signature = mix64(ready_signature ^ fold({63'h0, req_ready[p]}));
        result_signature = mix64(result_signature ^ fold({63'h0, rsp_valid[p]}));
        if (rsp_valid[p] === 1'b1)
          result_signature = mix64(result_signature
                                   ^ fold({rsp_kind[p], rsp_tag[p], 16'(rsp_mask[p]), 16'(rsp_resident[p])})
                                   ^ fold(64'(rsp_lod[p])) ^ fold(64'(rsp_lod[p] >> 64)));
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk_fabric);
      signature = mix64(signature ^ fold({59'h0, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}));
      if (axi_arvalid === 1'b1)
        signature = mix64(signature ^ fold({axi_arid, axi_arlock, axi_arsize, axi_araddr}));
      if (axi_awvalid === 1'b1)
        signature = mix64(signature ^ fold({axi_awid, axi_awlock, axi_awsize, axi_awaddr}));
      if (axi_wvalid === 1'b1)
        signature = mix64(signature ^ fold(axi_wdata[63:0]) ^ fold(axi_wdata[127:64]) ^ fold(64'(axi_wstrb)));
    end
  end

  // Stimulus helpers
  function automatic beat_t lookup_beat(input logic [43:0] words [$], input int lod_low, input int lod_high,
                                        input int mask_pct);
    return make_lookup(words, lod_low, lod_high, mask_pct, LANES);
  endfunction

  task automatic push(input int pipe, input beat_t beat, input int gap = 0);
    stim_t item;
    item.beat = beat;
    item.gap = gap;
    stim_q[pipe].push_back(item);
  endtask

  task automatic push_words(input int pipe, input logic [43:0] words [$], input int gap = 0);
    push(pipe, lookup_beat(words, 0, 255, 100), gap);
  endtask

  task automatic push_config(input int pipe, input logic [3:0] opcode, input logic [47:0] operand);
    push(pipe, config_beat(opcode, operand));
  endtask

  task automatic configure(input int pipe, input bit enable);
    push_config(pipe, OP_SET_FB_BASE, FB_BASE);
    push_config(pipe, OP_FB_ENABLE, {47'h0, enable});
  endtask

  function automatic bit pipe_done(input int pipe);
    return stim_q[pipe].size() == 0 && !presenting[pipe] && expect_q[pipe].size() == 0;
  endfunction

  task automatic wait_pipe(input int pipe);
    while (!pipe_done(pipe))
      @(posedge clk_core);
  endtask

  task automatic wait_all();
    for (int p = 0; p < PIPES; p++)
      wait_pipe(p);
    repeat (4) @(posedge clk_core);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Random words over a set of lines and tags

  logic [43:0] none_words [$];

  task automatic random_traffic(input int pipe, input int beats, input logic [43:0] base, input int tags,
                                input int lines, input int max_words, input int mask_pct,
                                input int config_pct, input int flush_pct, input int gap_max);
    logic [43:0] words [$];
    int count;
    for (int i = 0; i < beats; i++) begin
      if (chance(flush_pct)) begin
        push_config(pipe, OP_FLUSH, junk48());
        continue;
      end
      if (chance(config_pct)) begin
        case (pick(0, 5))
          0: push_config(pipe, OP_FB_ENABLE, {47'h0, 1'b1});
          1: push_config(pipe, OP_SET_FB_BASE, FB_BASE);
          2: push_config(pipe, 4'(pick(6, 15)), junk48());
          3: push_config(pipe, 4'h0, junk48());
          4: push_config(pipe, OP_SET_MIN_LOD, lod_operand(random_min_lod()));
          default: push(pipe, lookup_beat(none_words, 0, 255, 0));
        endcase
        continue;
      end
      words.delete();
      count = pick(1, max_words);
      for (int k = 0; k < count; k++)
        words.push_back(pool_word(base, tags, lines));
      push(pipe, lookup_beat(words, 0, 255, mask_pct), chance(30) ? pick(0, gap_max) : 0);
    end
  endtask

  // Resets
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    rfu_model::core_reset();
    invalidates_open = 0;
    last_core_reset = $realtime;
    for (int p = 0; p < PIPES; p++) begin
      expect_q[p].delete();
      window_low[p] = $realtime;
    end
  endtask

  // Both pins low for their lengths, the fabric one starting skew after the core one
  // (or the other way round for a negative skew), at a random phase of both clocks
  task automatic reset_pulse(input bit do_core, input bit do_fabric, input realtime core_length,
                             input realtime fabric_length, input realtime skew);
    @(posedge clk_core);
    #(0.001 * pick(1, core_period_ps - 1) + 0.0005);
    fork
      if (do_core) begin
        if (skew < 0)
          #(-skew);
        core_reset_assert();
        #(core_length);
        rst_core_n = 1'b1;
      end
      if (do_fabric) begin
        if (skew > 0)
          #(skew);
        rst_fabric_n = 1'b0;
        #(fabric_length);
        rst_fabric_n = 1'b1;
      end
    join
  endtask

  task automatic core_reset_min();
    reset_pulse(1'b1, 1'b0, reset_min, 0.0, 0.0);
  endtask

  task automatic fabric_reset_min();
    reset_pulse(1'b0, 1'b1, 0.0, reset_min, 0.0);
  endtask

  task automatic both_reset_random();
    realtime skew;
    realtime core_extra;
    realtime fabric_extra;
    skew = 0.001 * pick(-3000, 3000);
    core_extra = chance(50) ? 0.0 : 0.001 * pick(0, 3000);
    fabric_extra = chance(50) ? 0.0 : 0.001 * pick(0, 3000);
    reset_pulse(1'b1, 1'b1, reset_min + core_extra, reset_min + fabric_extra, skew);
  endtask

  // Rates of hitting streams
  task automatic measure_stream(input int pipe, input string name, input logic [43:0] base,
                                input int pattern [$], input int pattern_b [$], input bit enable,
                                input int beats, input int expected_pct);
    logic [43:0] words_a [$];
    logic [43:0] words_b [$];
    beat_t beat;
    longint first;
    longint last;
    int count;
    int rate;
    foreach (pattern[i])
      words_a.push_back(base + 44'(pattern[i]));
    foreach (pattern_b[i])
      words_b.push_back(base + 44'(pattern_b[i]));
    push_config(pipe, OP_FB_ENABLE, {47'h0, enable});
    for (int i = 0; i < 3; i++) begin
      push_words(pipe, words_a);
      if (words_b.size() > 0)
        push_words(pipe, words_b);
    end
    wait_pipe(pipe);
    accept_log[pipe].delete();
    log_accepts[pipe] = 1'b1;
    for (int i = 0; i < beats; i++)
      push_words(pipe, (words_b.size() > 0 && i % 2 == 1) ? words_b : words_a);
    wait_pipe(pipe);
    log_accepts[pipe] = 1'b0;
    // The first beats fill the pipe's buffers and are not counted
    count = accept_log[pipe].size() - 16;
    first = accept_log[pipe][16];
    last = accept_log[pipe][accept_log[pipe].size() - 1];
    rate = int'((100 * count) / (last - first + 1));
    $display("RATE pipe %0d %s, feedback %0d: %0d beats in %0d cycles, %0d%% (expected %0d%%)",
             pipe, name, enable, count, last - first + 1, rate, expected_pct);
    if (rate < expected_pct)
      fail($sformatf("pipe %0d stream %s with feedback %0d runs at %0d%%, expected %0d%%",
                     pipe, name, enable, rate, expected_pct));
    else if (rate > expected_pct)
      note($sformatf("pipe %0d stream %s with feedback %0d runs faster than the rule predicts (%0d%% against %0d%%)",
                     pipe, name, enable, rate, expected_pct));
  endtask

  // End of every run: flush each pipe, then hold memory to the model
  task automatic final_check();
    logic [47:0] addresses [$];
    logic [15:0] initial_value;
    logic [15:0] value;
    bit listed;
    for (int p = 0; p < PIPES; p++)
      push_config(p, OP_FLUSH, junk48());
    wait_all();
    foreach (rfu_model::low[addr])
      addresses.push_back(addr);
    foreach (written[line])
      for (int h = 0; h < 8; h++) begin
        listed = rfu_model::low.exists({line, 4'h0} + 48'(2 * h));
        if (!listed && fb_read({line, 4'h0} + 48'(2 * h)) !== entry_initial({line, 4'h0} + 48'(2 * h)))
          fail($sformatf("memory: entry %h changed with no write-back predicted", {line, 4'h0} + 48'(2 * h)));
      end
    foreach (addresses[i]) begin
      initial_value = entry_initial(addresses[i]);
      value = fb_read(addresses[i]);
      if (!nibble_ge(value, rfu_model::low_bound(addresses[i], initial_value))
          || !nibble_ge(rfu_model::high_bound(addresses[i], initial_value), value))
        fail($sformatf("memory: entry %h holds %h after the final FLUSH, expected between %h and %h",
                       addresses[i], value, rfu_model::low_bound(addresses[i], initial_value),
                       rfu_model::high_bound(addresses[i], initial_value)));
    end
    $display("SUMMARY configuration beats into an idle pipe returned in %0d to %0d cycles",
             config_latency_low, config_latency_high);
    $display("SUMMARY entries %0d, fill reads %0d, exclusive reads %0d, writes %0d, failed %0d, other manager %0d",
             addresses.size(), fill_reads, exclusive_reads, exclusive_writes, exclusive_failures, other_writes);
  endtask

  // Power-up: both pins fall before the first clock edge, so that every flop is reset
  // before any output is judged, and rise at random phases
  task automatic start_up();
    #(0.1);
    core_reset_assert();
    rst_fabric_n = 1'b0;
    #(0.4 + reset_min);
    fork
      begin
        // Core pin released mid-cycle, so that every run holds reqK_ready to its exact edge
        @(posedge clk_core);
        #(0.001 * pick(core_period_ps / 3, 2 * core_period_ps / 3) + 0.0005);
        rst_core_n = 1'b1;
      end
      begin
        #(0.001 * pick(0, 1000) + 0.0005);
        rst_fabric_n = 1'b1;
      end
    join
    for (int p = 0; p < PIPES; p++)
      configure(p, 1'b1);
    wait_all();
  endtask

  int none [$];

  task automatic clear_unsent();
    for (int p = 0; p < PIPES; p++)
      stim_q[p].delete();
  endtask

  task automatic wait_accepted(input int pipe, input longint count);
    while (accepted[pipe] < count)
      @(posedge clk_core);
  endtask

  // Sustained workload: aligned quads of one footprint, runs of groups on one quad
  localparam logic [43:0] WORKLOAD_BASE = 44'h0_0001_0000;
  localparam int WORKLOAD_QUADS = 64;
  banks_t gen_banks [PIPES];
  word_list_t gen_last [PIPES];
  int gen_quad [PIPES];

  function automatic word_list_t workload_words(input int pipe);
    word_list_t candidate;
    words_t words;
    banks_t after;
    cost_t cost;
    int option;
    int index;
    int first_bank;
    int skipped;
    for (int attempt = 0; attempt < 8; attempt++) begin
      candidate.delete();
      option = pick(0, 99);
      index = gen_quad[pipe];
      if (option < 35) begin
        candidate = gen_last[pipe];
      end else begin
        if (option < 70)
          index = (index + (chance(50) ? 1 : WORKLOAD_QUADS - 1)) % WORKLOAD_QUADS;
        else if (option < 80)
          index = pick(0, WORKLOAD_QUADS - 1);
        if (option >= 80 && option < 92) begin
          first_bank = 2 * pick(0, 1);
          candidate.push_back(WORKLOAD_BASE + 44'(4 * index + first_bank));
          candidate.push_back(WORKLOAD_BASE + 44'(4 * index + first_bank + 1));
        end else if (option >= 92) begin
          skipped = pick(0, 3);
          for (int b = 0; b < 4; b++)
            if (b != skipped)
              candidate.push_back(WORKLOAD_BASE + 44'(4 * index + b));
        end else begin
          candidate = quad(WORKLOAD_BASE, index);
        end
      end
      words = as_words(candidate);
      cost = rule_cost(gen_banks[pipe], 1'b1, words, after);
      if (cost.c <= 1 && cost.u0 <= 1 && cost.u1 <= 1) begin
        gen_banks[pipe] = after;
        gen_last[pipe] = candidate;
        gen_quad[pipe] = index;
        return candidate;
      end
    end
    words = as_words(gen_last[pipe]);
    cost = rule_cost(gen_banks[pipe], 1'b1, words, after);
    gen_banks[pipe] = after;
    return gen_last[pipe];
  endfunction

  task automatic workload_probes(input int pipe, input int count);
    for (int i = 0; i < count; i++) begin
      push(pipe, lookup_beat(workload_words(pipe), 8'h10, 8'h9f, 95));
      wait_pipe(pipe);
      wait_cycles(pick(0, 3));
    end
  endtask

  task automatic workload_stream(input int pipe, input int beats);
    for (int i = 0; i < beats; i++) begin
      while (stim_q[pipe].size() >= 3)
        @(negedge clk_core);
      push(pipe, lookup_beat(workload_words(pipe), 8'h10, 8'h9f, 95));
    end
  endtask

  task automatic test_workload();
    int beats;
    int rate;
    int lowest;
    longint first;
    longint last;
    if (!$value$plusargs("beats=%d", beats))
      beats = 3000;
    start_up();
    for (int p = 0; p < PIPES; p++)
      for (int q = 0; q < WORKLOAD_QUADS; q++)
        push_words(p, quad(WORKLOAD_BASE, q));
    wait_all();
    for (int p = 0; p < PIPES; p++) begin
      gen_banks[p] = rfu_model::banks[p];
      gen_last[p] = quad(WORKLOAD_BASE, WORKLOAD_QUADS - 1);
      gen_quad[p] = WORKLOAD_QUADS - 1;
      rule_required[p] = 1'b1;
    end
    fork
      workload_probes(0, 8);
      workload_probes(1, 8);
      workload_probes(2, 8);
      workload_probes(3, 8);
    join
    for (int p = 0; p < PIPES; p++) begin
      accept_log[p].delete();
      log_accepts[p] = 1'b1;
    end
    fork
      workload_stream(0, beats);
      workload_stream(1, beats);
      workload_stream(2, beats);
      workload_stream(3, beats);
    join
    wait_all();
    lowest = 100;
    for (int p = 0; p < PIPES; p++) begin
      log_accepts[p] = 1'b0;
      rule_required[p] = 1'b0;
      first = accept_log[p][0];
      last = accept_log[p][accept_log[p].size() - 1];
      rate = int'((100 * accept_log[p].size()) / (last - first + 1));
      $display("RATE pipe %0d workload: %0d beats in %0d cycles, %0d%%", p, accept_log[p].size(),
               last - first + 1, rate);
      if (rate < lowest)
        lowest = rate;
    end
    if (lowest < 100)
      fail($sformatf("workload beat rate %0d%%, the full-rate rule gives 100%%", lowest));
    if (hit_samples == 0)
      fail("workload measured no hit latency");
    $display("FIGURE beat_rate_pct %0d", lowest);
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
  endtask

  // Bank conflicts and two words of one L1 set
  localparam logic [43:0] CONFLICT_BASE = 44'h0_0002_0000;

  task automatic test_conflicts();
    logic [43:0] first_word;
    logic [43:0] second_word;
    start_up();
    fork
      measure_stream(0, "{0} repeated", CONFLICT_BASE, '{0}, none, 1'b0, 80, stream_pct(64, 1));
      measure_stream(1, "{0, 4} repeated", CONFLICT_BASE + 44'h400, '{0, 4}, none, 1'b0, 80, stream_pct(64, 2));
      measure_stream(2, "{0, 4, 8} repeated", CONFLICT_BASE + 44'h800, '{0, 4, 8}, none, 1'b0, 80, stream_pct(64, 3));
      measure_stream(3, "{0, 4, 8, 12} repeated", CONFLICT_BASE + 44'hc00, '{0, 4, 8, 12}, none, 1'b0, 80,
                     stream_pct(64, 4));
    join
    fork
      measure_stream(0, "{0, 4} repeated", CONFLICT_BASE, '{0, 4}, none, 1'b1, 80, stream_pct(64, 2));
      measure_stream(1, "{0, 4} repeated", CONFLICT_BASE + 44'h400, '{0, 4}, none, 1'b1, 80, stream_pct(64, 2));
      measure_stream(2, "{1, 5} repeated", CONFLICT_BASE + 44'h800, '{1, 5}, none, 1'b1, 80, stream_pct(64, 2));
      measure_stream(3, "{2, 6} repeated", CONFLICT_BASE + 44'hc00, '{2, 6}, none, 1'b1, 80, stream_pct(64, 2));
    join

    // Two words of one L1 line in one beat, cold and with one of them warm
    first_word = CONFLICT_BASE + 44'h1008;
    second_word = first_word + 44'h400;
    for (int i = 0; i < 4; i++)
      push_words(0, '{first_word, second_word});
    push_words(1, '{second_word});
    for (int i = 0; i < 4; i++)
      push_words(1, '{first_word, second_word});
    push_words(2, '{first_word});
    for (int i = 0; i < 4; i++)
      push_words(2, '{first_word, second_word});
    for (int i = 0; i < 3; i++)
      push_words(3, '{second_word, first_word});
    push_words(3, '{first_word});
    push_words(3, '{second_word});
    wait_all();

    // Hitting beats at full rate while results are held back at random
    for (int p = 0; p < PIPES; p++)
      for (int q = 0; q < 8; q++)
        push_words(p, quad(CONFLICT_BASE + 44'h3000, q));
    wait_all();
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PIPES; p++) begin
        rsp_ready_pct[p] = (round == 0) ? 50 : (round == 1) ? 15 : 90;
        for (int i = 0; i < 150; i++)
          push(p, lookup_beat(quad(CONFLICT_BASE + 44'h3000, pick(0, 7)), 0, 255, 90));
      end
      wait_all();
    end

    // Results held back while beats arrive a few cycles apart, so that each beat reaches
    // the slice's output register while the result port is full. A third of them are
    // configuration beats, whose result mask stays 0.
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PIPES; p++) begin
        rsp_ready_pct[p] = 0;
        for (int i = 0; i < 8; i++)
          if (i % 3 == 2)
            push(p, config_beat(4'(pick(6, 16)), junk48()), pick(4, 12));
          else
            push(p, lookup_beat(quad(CONFLICT_BASE + 44'h3000, pick(0, 7)), 0, 255, 50), pick(4, 12));
      end
      wait_cycles(150);
      for (int p = 0; p < PIPES; p++)
        rsp_ready_pct[p] = 100;
      wait_all();
    end
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 100;

    // Random beats over few lines: conflicts, shared words, empty masks
    read_latency_min = 2;
    read_latency_max = 30;
    ar_ready_pct = 70;
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 70;
    fork
      random_traffic(0, 160, CONFLICT_BASE + 44'h2000, 4, 16, 8, 80, 4, 1, 3);
      random_traffic(1, 160, CONFLICT_BASE + 44'h2000, 4, 16, 8, 80, 4, 1, 3);
      random_traffic(2, 160, CONFLICT_BASE + 44'h2000, 3, 32, 12, 60, 4, 1, 3);
      random_traffic(3, 160, CONFLICT_BASE + 44'h2000, 2, 64, 16, 95, 4, 1, 3);
    join
    wait_all();
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 100;
  endtask

  // Misses with a slow fabric, failing exclusives and error responses
  localparam logic [43:0] MISS_BASE = 44'h0_0010_0000;

  task automatic test_misses();
    logic [43:0] base;
    logic [43:0] wide [PIPES];
    start_up();
    read_latency_min = 20;
    read_latency_max = 150;
    write_latency_min = 10;
    write_latency_max = 80;
    ar_ready_pct = 60;
    aw_ready_pct = 60;
    w_ready_pct = 60;
    exclusive_fail_pct = 25;
    other_master_pct = 20;
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 80;
    fork
      random_traffic(0, 70, MISS_BASE, 8, 1024, 4, 90, 2, 1, 2);
      random_traffic(1, 70, MISS_BASE, 8, 1024, 4, 90, 2, 1, 2);
      random_traffic(2, 70, MISS_BASE, 2, 256, 4, 90, 2, 1, 2);
      random_traffic(3, 70, MISS_BASE, 16, 64, 4, 90, 2, 1, 2);
    join
    for (int p = 0; p < PIPES; p++)
      push_config(p, OP_FLUSH, junk48());
    wait_all();
    if (exclusive_failures == 0 || other_writes == 0)
      fail("misses: no exclusive write failed, so the retry was not exercised");

    // Error responses on fills and exclusives
    read_latency_min = 5;
    read_latency_max = 40;
    fill_error_pct = 5;
    exclusive_error_pct = 5;
    fork
      random_traffic(0, 40, MISS_BASE + 44'h4000, 4, 1024, 4, 90, 2, 2, 2);
      random_traffic(1, 40, MISS_BASE + 44'h4000, 4, 1024, 4, 90, 2, 2, 2);
      random_traffic(2, 40, MISS_BASE + 44'h4000, 4, 1024, 4, 90, 2, 2, 2);
      random_traffic(3, 40, MISS_BASE + 44'h4000, 4, 1024, 4, 90, 2, 2, 2);
    join
    for (int p = 0; p < PIPES; p++)
      push_config(p, OP_FLUSH, junk48());
    wait_all();
    fill_error_pct = 0;
    exclusive_error_pct = 0;

    // Words all over the map. A pipe's base takes bits 42 to 13 and 9 to 6 at random and
    // then their complement, so that every address bit of every lane takes both values.
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PIPES; p++) begin
        wide[p] = (round % 2 == 0) ? 44'({$urandom, $urandom}) : ~wide[p];
        base = {1'b0, wide[p][42:13], 3'b000, wide[p][9:6], 6'b000000};
        random_traffic(p, 12, base, 4, 64, 4, 90, 0, 0, 1);
      end
      wait_all();
    end

    // A subordinate without exclusive access, and so with no other manager writing.
    // Every write-back ends first: one whose exclusive read came before the switch
    // would otherwise write over another manager's value without failing.
    other_master_pct = 0;
    for (int p = 0; p < PIPES; p++)
      push_config(p, OP_FLUSH, junk48());
    wait_all();
    wait_cycles(40);
    exclusive_supported = 1'b0;
    fork
      random_traffic(0, 40, MISS_BASE + 44'h8000, 4, 1024, 4, 90, 2, 2, 2);
      random_traffic(1, 40, MISS_BASE + 44'h8000, 4, 1024, 4, 90, 2, 2, 2);
      random_traffic(2, 40, MISS_BASE + 44'h8000, 4, 1024, 4, 90, 2, 2, 2);
      random_traffic(3, 40, MISS_BASE + 44'h8000, 4, 1024, 4, 90, 2, 2, 2);
    join
    wait_all();
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 100;
  endtask

  // Invalidate across an outstanding read, and under traffic
  localparam logic [43:0] INVALIDATE_BASE = 44'h0_0020_0000;

  // Results that fill a held pipe's result path: the top's result register and its skid
  // entry, the slice's output register and its spare slot
  localparam int HELD_AHEAD = 4;

  task automatic test_invalidate();
    logic [43:0] word;
    logic [63:0] value;
    longint reads;
    int held;
    int other;
    start_up();
    word = INVALIDATE_BASE + 44'd12;
    slow_line = word[43:1];
    slow_line_latency = 300;
    slow_line_on = 1'b1;
    push_words(1, '{word});
    while (!line_reads.exists(word[43:1]))
      @(posedge clk_core);
    value = ~map_value(word);
    map_set(word, value);
    push_config(0, OP_INVALIDATE, junk48());
    wait_pipe(0);
    push_words(0, '{word});
    push_words(0, '{word, word + 44'd1});
    wait_pipe(0);
    if (expect_q[1].size() == 0)
      note("invalidate: the slow read finished before the new lookup; the stale case was not reached");
    push_words(2, '{word});
    push_config(3, OP_INVALIDATE, junk48());
    push_words(3, '{word});
    wait_all();
    if (line_reads[word[43:1]] < 2)
      fail("invalidate: a lookup after INVALIDATE was served by the read that was outstanding before it");

    // Map changes and INVALIDATE on every pipe while traffic runs
    read_latency_min = 5;
    read_latency_max = 80;
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 90;
    for (int round = 0; round < 4; round++) begin
      fork
        random_traffic(0, 40, INVALIDATE_BASE + 44'h1000, 2, 128, 4, 90, 0, 0, 2);
        random_traffic(1, 40, INVALIDATE_BASE + 44'h1000, 2, 128, 4, 90, 0, 0, 2);
        random_traffic(2, 40, INVALIDATE_BASE + 44'h1000, 2, 128, 4, 90, 0, 0, 2);
        random_traffic(3, 40, INVALIDATE_BASE + 44'h1000, 2, 128, 4, 90, 0, 0, 2);
      join
      wait_cycles(pick(40, 200));
      for (int i = 0; i < 24; i++) begin
        word = pool_word(INVALIDATE_BASE + 44'h1000, 2, 128);
        map_set(word, {$urandom, $urandom});
      end
      for (int p = 0; p < PIPES; p++)
        if (chance(85))
          push_config(p, OP_INVALIDATE, junk48());
    end
    wait_all();

    // All four pipes invalidating at once with fills in flight
    for (int p = 0; p < PIPES; p++) begin
      random_traffic(p, 8, INVALIDATE_BASE + 44'h3000, 4, 256, 4, 100, 0, 0, 0);
      push_config(p, OP_INVALIDATE, junk48());
      random_traffic(p, 8, INVALIDATE_BASE + 44'h3000, 4, 256, 4, 100, 0, 0, 0);
    end
    wait_all();
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 100;
    read_latency_min = 2;
    read_latency_max = 6;

    // Every L2 line filled, its words changed and every pipe invalidated, so that a valid
    // bit left set by INVALIDATE returns the old word
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        for (int w = 0; w < 2048; w++)
          map_set(INVALIDATE_BASE + 44'h8000 + 44'(w), {$urandom, $urandom});
        for (int p = 0; p < PIPES; p++)
          push_config(p, OP_INVALIDATE, junk48());
      end
      for (int p = 0; p < PIPES; p++)
        for (int q = 0; q < 128; q++)
          push_words(p, quad(INVALIDATE_BASE + 44'h8000 + 44'(512 * p), q));
      wait_all();
    end

    // One INVALIDATE held at the bank stage, behind results that are not taken, clears
    // the L2 once. Meanwhile another pipe keeps looking up one word, evicting it from its
    // own L1 in between, so memory sees that line read at most twice.
    for (int round = 0; round < PIPES; round++) begin
      held = round;
      other = (round + 1) % PIPES;
      word = INVALIDATE_BASE + 44'hc000 + 44'(16 * round);
      reads = line_reads.exists(word[43:1]) ? line_reads[word[43:1]] : 0;
      rsp_ready_pct[held] = 0;
      for (int i = 0; i < HELD_AHEAD; i++)
        push_words(held, '{INVALIDATE_BASE + 44'hd100 + 44'(i)});
      push_config(held, OP_INVALIDATE, junk48());
      for (int i = 0; i < 16; i++) begin
        push_words(other, '{word});
        push_words(other, '{word + 44'h400});
      end
      wait_pipe(other);
      if (line_reads[word[43:1]] - reads > 2)
        fail($sformatf("invalidate: line %h read %0d times around one INVALIDATE held on pipe %0d",
                       {word[43:1], 4'h0}, line_reads[word[43:1]] - reads, held));
      rsp_ready_pct[held] = 100;
      wait_all();
    end
  endtask

  // Feedback streams of the full-rate rule, and evictions with feedback held
  localparam logic [43:0] FEEDBACK_BASE = 44'h0_0030_0000;

  task automatic eviction_case(input int pipe, input logic [43:0] base);
    logic [43:0] first_word;
    logic [43:0] second_word;
    logic [43:0] neighbour;
    // Pick lines whose entries start empty, so a lost request shows in memory
    first_word = base + 44'd20;
    for (int j = 0; j < 64; j++) begin
      first_word = base + 44'(1024 * 2 * j) + 44'd20;
      if (fb_default(entry_addr(FB_BASE, first_word)) == 16'hffff
          && fb_default(entry_addr(FB_BASE, first_word + 44'h400)) == 16'hffff)
        break;
    end
    second_word = first_word + 44'h400;
    neighbour = first_word + 44'd4;
    case (pipe)
      0: begin
        push(pipe, lookup_beat('{first_word}, 8'h20, 8'h2f, 30));
        push(pipe, lookup_beat('{second_word}, 8'h70, 8'h7f, 30));
      end
      1: begin
        push(pipe, lookup_beat('{first_word}, 8'h30, 8'h3f, 30));
        push(pipe, lookup_beat('{neighbour}, 8'h90, 8'h9f, 30));
        push(pipe, lookup_beat('{second_word}, 8'h50, 8'h5f, 30));
      end
      2: begin
        for (int i = 0; i < 6; i++)
          push(pipe, lookup_beat((i % 2) ? '{second_word} : '{first_word}, 0, 255, 50));
      end
      default: begin
        push(pipe, lookup_beat('{first_word}, 8'h10, 8'h1f, 30));
        push(pipe, lookup_beat('{first_word + 44'd1}, 8'h40, 8'h4f, 30));
        push(pipe, lookup_beat('{neighbour}, 8'h60, 8'h6f, 30));
        push(pipe, lookup_beat('{second_word, neighbour}, 8'h20, 8'h8f, 60));
      end
    endcase
    push_config(pipe, OP_FLUSH, junk48());
  endtask

  task automatic test_feedback();
    start_up();
    fork
      begin
        measure_stream(0, "{0, 9} repeated", FEEDBACK_BASE, '{0, 9}, none, 1'b1, 80, 100);
        measure_stream(0, "{0, 9} / {32, 41}", FEEDBACK_BASE, '{0, 9}, '{32, 41}, 1'b1, 80, stream_pct(64, 2));
        measure_stream(0, "{0, 9} / {32, 41}", FEEDBACK_BASE, '{0, 9}, '{32, 41}, 1'b0, 80, 100);
      end
      begin
        measure_stream(1, "{0, 9, 18, 27} repeated", FEEDBACK_BASE, '{0, 9, 18, 27}, none, 1'b1, 80, 100);
        measure_stream(1, "{0, 9, 18, 27} / {32, 41, 50, 59}", FEEDBACK_BASE, '{0, 9, 18, 27}, '{32, 41, 50, 59},
                       1'b1, 80, stream_pct(64, 4));
        measure_stream(1, "{0, 9, 18, 27} / {32, 41, 50, 59}", FEEDBACK_BASE, '{0, 9, 18, 27}, '{32, 41, 50, 59},
                       1'b0, 80, 100);
      end
      begin
        measure_stream(2, "{0, 5} / {32, 37}", FEEDBACK_BASE, '{0, 5}, '{32, 37}, 1'b1, 80, 100);
        measure_stream(2, "{0, 1, 2, 3} / {32, 33, 34, 35}", FEEDBACK_BASE, '{0, 1, 2, 3}, '{32, 33, 34, 35},
                       1'b1, 80, 100);
        measure_stream(2, "{0, 9, 18, 27} repeated", FEEDBACK_BASE, '{0, 9, 18, 27}, none, 1'b0, 80, 100);
      end
      begin
        measure_stream(3, "{0, 4} repeated", FEEDBACK_BASE, '{0, 4}, none, 1'b1, 80, stream_pct(64, 2));
        measure_stream(3, "{0, 4} repeated", FEEDBACK_BASE, '{0, 4}, none, 1'b0, 80, stream_pct(64, 2));
        measure_stream(3, "{0, 5} / {32, 37}", FEEDBACK_BASE, '{0, 5}, '{32, 37}, 1'b0, 80, 100);
        measure_stream(3, "{0, 1, 2, 3} / {32, 33, 34, 35}", FEEDBACK_BASE, '{0, 1, 2, 3}, '{32, 33, 34, 35},
                       1'b0, 80, 100);
      end
    join
    for (int p = 0; p < PIPES; p++) begin
      push_config(p, OP_FB_ENABLE, 48'h1);
      push_config(p, OP_FLUSH, junk48());
    end
    wait_all();

    // Alternating streams back to back, many line changes, with results held back at times
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 85;
    for (int i = 0; i < 200; i++)
      for (int p = 0; p < PIPES; p++)
        push(p, lookup_beat((i % 2) ? '{FEEDBACK_BASE + 44'h1000 + 44'd32, FEEDBACK_BASE + 44'h1000 + 44'd41,
                                       FEEDBACK_BASE + 44'h1000 + 44'd50, FEEDBACK_BASE + 44'h1000 + 44'd59}
                                    : '{FEEDBACK_BASE + 44'h1000, FEEDBACK_BASE + 44'h1000 + 44'd9,
                                       FEEDBACK_BASE + 44'h1000 + 44'd18, FEEDBACK_BASE + 44'h1000 + 44'd27},
                             0, 255, 100));
    wait_all();
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 100;

    // Evictions of lines whose feedback is still in the accumulator or the update queue
    for (int p = 0; p < PIPES; p++)
      eviction_case(p, FEEDBACK_BASE + 44'h4000);
    wait_all();
    fork
      random_traffic(0, 200, FEEDBACK_BASE + 44'h8000, 4, 32, 4, 90, 0, 1, 1);
      random_traffic(1, 200, FEEDBACK_BASE + 44'h8000, 4, 32, 4, 90, 0, 1, 1);
      random_traffic(2, 200, FEEDBACK_BASE + 44'h8000, 4, 32, 4, 90, 0, 1, 1);
      random_traffic(3, 200, FEEDBACK_BASE + 44'h8000, 4, 32, 4, 90, 0, 1, 1);
    join
    wait_all();
  endtask

  // FLUSH during traffic
  localparam logic [43:0] FLUSH_BASE = 44'h0_0040_0000;
  localparam logic [47:0] FB_BASE_2 = 48'h4800_0000_0000;

  task automatic test_flush();
    longint earlier;
    start_up();
    read_latency_min = 5;
    read_latency_max = 40;
    exclusive_fail_pct = 10;
    other_master_pct = 5;
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 85;
    fork
      random_traffic(0, 110, FLUSH_BASE, 4, 512, 4, 90, 2, 4, 3);
      random_traffic(1, 110, FLUSH_BASE, 4, 512, 4, 90, 2, 4, 3);
      random_traffic(2, 110, FLUSH_BASE, 2, 64, 4, 90, 2, 8, 3);
      random_traffic(3, 110, FLUSH_BASE, 8, 1024, 4, 90, 2, 4, 3);
    join

    // Results held back for a long time while requests keep coming
    wait_cycles(200);
    rsp_ready_pct[0] = 0;
    earlier = accepted[0];
    random_traffic(0, 60, FLUSH_BASE, 2, 64, 4, 90, 0, 5, 0);
    wait_cycles(600);
    if (accepted[0] - earlier >= 60)
      fail("flush: pipe 0 took 60 beats while its results were held back");
    rsp_ready_pct[0] = 85;
    wait_all();

    // Flush, then move the feedback table
    for (int round = 0; round < 3; round++) begin
      push_config(2, OP_FLUSH, junk48());
      push_config(2, OP_SET_FB_BASE, (round % 2) ? FB_BASE : FB_BASE_2);
      random_traffic(2, 60, FLUSH_BASE + 44'h1000, 4, 256, 4, 90, 0, 0, 2);
      random_traffic(1, 60, FLUSH_BASE + 44'h1000, 4, 256, 4, 90, 0, 3, 2);
    end
    wait_all();
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 100;
  endtask

  // Resets
  localparam logic [43:0] RESET_BASE = 44'h0_0050_0000;
  localparam logic [43:0] LOW_TABLE_WORD = 44'h010_0000_0000;

  task automatic traffic_all(input int beats, input logic [43:0] base);
    for (int p = 0; p < PIPES; p++)
      random_traffic(p, beats, base, 4, 1024, 4, 90, 2, 3, 2);
  endtask

  task automatic after_core_reset();
    clear_unsent();
    for (int p = 0; p < PIPES; p++) begin
      configure(p, 1'b1);
      push_words(p, '{pool_word(RESET_BASE, 4, 1024), pool_word(RESET_BASE, 4, 1024)});
    end
  endtask

  // One reset per offset across a fill and a write-back: word A holds feedback in its
  // line, word B of the same line misses, and its fill replaces A and sends A's entry
  localparam int SWEEP_STEPS = 64;

  task automatic crossing_sweep(input bit do_core, input bit do_fabric);
    logic [43:0] first_word;
    logic [43:0] second_word;
    longint count;
    read_latency_min = 4;
    read_latency_max = 4;
    write_latency_min = 4;
    write_latency_max = 4;
    for (int k = 0; k < SWEEP_STEPS; k++) begin
      first_word = RESET_BASE + 44'h10000 + 44'(4 * k) + 44'(do_core ? 0 : 1) + 44'(do_fabric ? 0 : 2);
      second_word = first_word + 44'h400;
      push_words(0, '{first_word});
      wait_pipe(0);
      count = accepted[0] + 1;
      push_words(0, '{second_word});
      wait_accepted(0, count);
      if (do_core) begin
        wait_cycles(k);
        if (do_fabric)
          both_reset_random();
        else
          core_reset_min();
        after_core_reset();
      end else begin
        repeat (k) @(posedge clk_fabric);
        fabric_reset_min();
      end
      push_words(0, '{second_word, second_word + 44'd1});
      wait_all();
    end
    read_latency_min = 2;
    read_latency_max = 6;
    write_latency_min = 2;
    write_latency_max = 6;
  endtask

  task automatic test_reset_core();
    start_up();
    read_latency_min = 3;
    read_latency_max = 30;
    for (int i = 0; i < 4; i++) begin
      traffic_all(40, RESET_BASE);
      wait_cycles(pick(20, 300));
      core_reset_min();
      after_core_reset();
      traffic_all(10, RESET_BASE);
      wait_all();
    end
    crossing_sweep(1'b1, 1'b0);

    // Old reads held back by memory while new ones could overtake them
    read_latency_min = 30;
    read_latency_max = 60;
    hold_on_core_reset = 300;
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < PIPES; p++)
        push_words(p, '{pool_word(RESET_BASE + 44'h40000, 8, 1024), pool_word(RESET_BASE + 44'h40000, 8, 1024)});
      wait_cycles(20);
      core_reset_min();
      after_core_reset();
      wait_all();
    end
    hold_on_core_reset = 0;

    // State after reset: feedback off and the table at address 0, so the first
    // write-backs land at 2W, far from every map word looked up here
    core_reset_min();
    clear_unsent();
    for (int p = 0; p < PIPES; p++) begin
      push_words(p, '{RESET_BASE + 44'h100, RESET_BASE + 44'h101});
      push_config(p, OP_FB_ENABLE, 48'h1);
      push_words(p, '{LOW_TABLE_WORD + 44'(4 * p), LOW_TABLE_WORD + 44'(4 * p + 1)});
      push_config(p, OP_FLUSH, junk48());
      configure(p, 1'b1);
    end
    wait_all();
  endtask

  task automatic test_reset_fabric();
    longint earlier;
    start_up();
    read_latency_min = 3;
    read_latency_max = 30;
    for (int p = 2; p < PIPES; p++)
      for (int q = 0; q < 16; q++)
        push_words(p, quad(RESET_BASE + 44'h30000, q));
    wait_all();
    for (int i = 0; i < 4; i++) begin
      random_traffic(0, 30, RESET_BASE, 4, 1024, 4, 90, 2, 3, 2);
      random_traffic(1, 30, RESET_BASE, 4, 1024, 4, 90, 2, 3, 2);
      for (int p = 2; p < PIPES; p++)
        for (int j = 0; j < 100; j++)
          push_words(p, quad(RESET_BASE + 44'h30000, pick(0, 15)));
      wait_cycles(pick(30, 100));
      earlier = returned[2] + returned[3];
      fabric_reset_min();
      if (returned[2] + returned[3] == earlier)
        fail("reset_fabric: no hit returned on pipes 2 and 3 while rst_fabric_n was low");
      wait_all();
    end
    crossing_sweep(1'b0, 1'b1);
  endtask

  task automatic test_reset_both();
    start_up();
    read_latency_min = 3;
    read_latency_max = 30;
    for (int i = 0; i < 4; i++) begin
      traffic_all(40, RESET_BASE);
      wait_cycles(pick(20, 300));
      both_reset_random();
      after_core_reset();
      traffic_all(10, RESET_BASE);
      wait_all();
    end
    crossing_sweep(1'b1, 1'b1);
  endtask

  // Reset from a random start and no write-back. Every L1 and L2 line is filled before
  // the reset, the words change in memory, and each pipe looks up its words again after
  // the reset, so a valid bit that the reset leaves set returns the old word.
  task automatic test_reset_start();
    expect_no_writeback = 1'b1;
    start_up();
    for (int p = 0; p < PIPES; p++)
      for (int q = 0; q < 256; q++)
        push_words(p, quad(RESET_BASE + 44'h80000 + 44'(1024 * (p % 2)), q));
    wait_all();
    for (int w = 0; w < 2048; w++)
      map_set(RESET_BASE + 44'h80000 + 44'(w), {$urandom, $urandom});
    core_reset_min();
    clear_unsent();
    for (int p = 0; p < PIPES; p++) begin
      configure(p, 1'b1);
      for (int q = 0; q < 256; q++)
        push_words(p, quad(RESET_BASE + 44'h80000 + 44'(1024 * (p % 2)), q));
    end
    wait_all();
    expect_no_writeback = 1'b0;
  endtask

  // Share of the top between pipes that all ask for more than it can take
  localparam logic [43:0] SHARE_BASE = 44'h0_0060_0000;
  localparam int SHARE_BEATS = 24;
  localparam int SHARE_ENTRIES = 64;
  longint share_done [PIPES];

  // The top serves the slices round robin. With equal work on every pipe, the first pipe
  // to finish must take at least three quarters of the time of the last.
  task automatic share_wait(input string what, input longint started);
    int first;
    int last;
    while (!(share_done[0] > 0 && share_done[1] > 0 && share_done[2] > 0 && share_done[3] > 0)) begin
      @(posedge clk_core);
      for (int p = 0; p < PIPES; p++)
        if (share_done[p] == 0 && pipe_done(p))
          share_done[p] = core_cycle;
    end
    first = 0;
    last = 0;
    for (int p = 0; p < PIPES; p++) begin
      if (share_done[p] < share_done[first])
        first = p;
      if (share_done[p] > share_done[last])
        last = p;
    end
    $display("SHARE %s: pipes done after %0d %0d %0d %0d cycles", what, share_done[0] - started,
             share_done[1] - started, share_done[2] - started, share_done[3] - started);
    if (4 * (share_done[first] - started) < 3 * (share_done[last] - started))
      fail($sformatf("share: %s of pipe %0d took %0d cycles, those of pipe %0d only %0d", what, last,
                     share_done[last] - started, first, share_done[first] - started));
    for (int p = 0; p < PIPES; p++)
      share_done[p] = 0;
  endtask

  task automatic test_share();
    longint started;
    logic [43:0] word;
    start_up();
    for (int p = 0; p < PIPES; p++)
      share_done[p] = 0;

    // Line requests: each beat misses four words in four L2 lines, so the pipes together
    // ask for twice the miss registers of the L2, and the reads are slow
    read_latency_min = 80;
    read_latency_max = 120;
    started = core_cycle;
    for (int p = 0; p < PIPES; p++)
      for (int q = 0; q < SHARE_BEATS; q++) begin
        word = SHARE_BASE + 44'(4096 * p + 16 * q);
        push_words(p, '{word, word + 44'd5, word + 44'd10, word + 44'd15});
      end
    share_wait("line requests", started);
    read_latency_min = 2;
    read_latency_max = 6;
    for (int p = 0; p < PIPES; p++)
      push_config(p, OP_FLUSH, junk48());
    wait_all();

    // Write-backs: every pipe holds the same number of entries at distinct addresses, all
    // four flush at once, and the fabric is slow enough to keep the write-back table full
    for (int p = 0; p < PIPES; p++)
      for (int q = 0; q < SHARE_ENTRIES / 4; q++)
        push(p, lookup_beat(quad(SHARE_BASE + 44'h8000 + 44'(4096 * p), q), 8'h00, 8'h0f, 100));
    wait_all();
    read_latency_min = 40;
    read_latency_max = 60;
    write_latency_min = 40;
    write_latency_max = 60;
    started = core_cycle;
    for (int p = 0; p < PIPES; p++)
      push_config(p, OP_FLUSH, junk48());
    share_wait("write-backs", started);
    set_subordinate_defaults();
  endtask

  // Minimum LOD
  localparam logic [43:0] MIN_LOD_BASE = 44'h0_0070_0000;
  // Tile t of a ladder word holds mip t and tile 15 nothing, so a lane's tile sets its floor
  localparam logic [63:0] LADDER = 64'hfedc_ba98_7654_3210;
  localparam logic [63:0] LADDER_MOVED = 64'hfedc_ba98_7654_32e0;
  localparam int LADDER_WORDS = 20;

  logic [43:0] ladder [PIPES][LADDER_WORDS];

  // First word at or above start, stepping over tags, whose entries start empty under
  // both tables, so an entry read back shows exactly what was recorded
  function automatic logic [43:0] clean_word(input logic [43:0] start);
    logic [43:0] word;
    word = start;
    for (int j = 0; j < 64; j++) begin
      word = start + 44'(j) * 44'h100_0000;
      if (entry_initial(entry_addr(FB_BASE, word)) == 16'hffff
          && entry_initial(entry_addr(FB_BASE_2, word)) == 16'hffff)
        break;
    end
    return word;
  endfunction

  function automatic logic [47:0] place(input logic [43:0] word, input int tile);
    return {word, 4'(tile)};
  endfunction

  function automatic logic [7:0] higher(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // Lane i asks lods[i] at places[i], every other lane is off the mask
  function automatic beat_t probe(input logic [7:0] tag, input logic [47:0] places [$], input int lods [$]);
    beat_t beat;
    beat = lookup_beat(none_words, 0, 255, 0);
    beat.tag = tag;
    foreach (places[i]) begin
      beat.mask[i] = 1'b1;
      beat.addr[i] = places[i];
      beat.lod[i] = 8'(lods[i]);
    end
    return beat;
  endfunction

  // Random beats of this test keep clear of the probes' tags
  function automatic beat_t spare_tag(input beat_t beat);
    beat.tag = 8'hf0 | 8'(pick(0, 15));
    return beat;
  endfunction

  // Lane 0 asks {0, opcode}, so any minimum above the opcode would change it if applied
  task automatic push_plain(input int pipe, input logic [3:0] opcode, input logic [47:0] operand);
    beat_t beat;
    beat = config_beat(opcode, operand);
    beat.lod[0] = {4'h0, opcode};
    push(pipe, beat);
  endtask

  task automatic push_min_lod(input int pipe, input logic [7:0] value);
    push_plain(pipe, OP_SET_MIN_LOD, lod_operand(value));
  endtask

  task automatic clear_kept();
    for (int p = 0; p < PIPES; p++)
      for (int t = 0; t < 256; t++)
        kept[p][t] = 1'b0;
  endtask

  task automatic expect_lane(input int pipe, input logic [7:0] tag, input int lane, input logic [7:0] lod,
                             input bit resident);
    if (!kept[pipe][tag])
      fail($sformatf("min_lod: pipe %0d tag %02h returned no result", pipe, tag));
    else if (kept_lod[pipe][tag][lane] !== lod || kept_resident[pipe][tag][lane] !== resident)
      fail($sformatf("min_lod: pipe %0d tag %02h lane %0d got lod %02h resident %0d, expected %02h %0d", pipe,
                     tag, lane, kept_lod[pipe][tag][lane], kept_resident[pipe][tag][lane], lod, resident));
  endtask

  // A negative value stands for a lane that is not resident and returns 0
  task automatic expect_lanes(input int pipe, input logic [7:0] tag, input int lods [$]);
    foreach (lods[i])
      expect_lane(pipe, tag, i, (lods[i] < 0) ? 8'h00 : 8'(lods[i]), lods[i] >= 0);
  endtask

  // Entry of a clean word in memory, read after the FLUSH result that sent it
  task automatic expect_entry(input int pipe, input logic [47:0] base, input logic [43:0] word,
                              input logic [15:0] value);
    logic [47:0] addr;
    addr = entry_addr(base, word);
    if (fb_read(addr) !== nibble_min(entry_initial(addr), value))
      fail($sformatf("min_lod: pipe %0d entry %h of word %h holds %h, expected %h", pipe, addr, word,
                     fb_read(addr), nibble_min(entry_initial(addr), value)));
  endtask

  // SET_MIN_LOD 0x28 between two lookups of L = 0x13 on mip 1, then an empty
  // lookup, which records nothing, and back to 0
  task automatic min_lod_order(input int pipe, input int first);
    logic [43:0] leading;
    logic [43:0] trailing;
    logic [43:0] closing;
    logic [7:0] tag;
    leading = ladder[pipe][first];
    trailing = ladder[pipe][first + 1];
    closing = ladder[pipe][first + 2];
    tag = 8'h10 + 8'(4 * first);
    push(pipe, probe(tag, '{place(leading, 1)}, '{8'h13}));
    push_min_lod(pipe, 8'h28);
    push(pipe, probe(tag + 8'd1, '{place(trailing, 1), place(trailing, 1), place(trailing, 1), place(trailing, 3),
                                   place(trailing, 15), place(trailing, 7), place(trailing, 4), place(trailing, 2)},
                     '{8'h13, 8'h23, 8'h5a, 8'h23, 8'h13, 8'h28, 8'h27, 8'h27}));
    push(pipe, spare_tag(lookup_beat(none_words, 0, 255, 0)));
    push_min_lod(pipe, 8'h00);
    push(pipe, probe(tag + 8'd2, '{place(closing, 1)}, '{8'h13}));
    push_plain(pipe, OP_FLUSH, junk48());
    wait_pipe(pipe);
    expect_lanes(pipe, tag, '{8'h13});
    expect_lanes(pipe, tag + 8'd1, '{8'h28, 8'h28, 8'h5a, 8'h30, -1, 8'h70, 8'h40, 8'h28});
    expect_lanes(pipe, tag + 8'd2, '{8'h13});
    expect_entry(pipe, FB_BASE, leading, 16'hfff1);
    expect_entry(pipe, FB_BASE, trailing, 16'h2f22);
    expect_entry(pipe, FB_BASE, closing, 16'hfff1);
  endtask

  // Every other opcode sent with the minimum above it, and each shown to act
  task automatic min_lod_configs(input int pipe, input logic [7:0] value);
    logic [43:0] word;
    logic [15:0] recorded;
    word = ladder[pipe][8];
    recorded = {12'hfff, value[7:4]};

    // FLUSH
    push_min_lod(pipe, value);
    push(pipe, probe(8'h40, '{place(word, 1)}, '{8'h13}));
    push_plain(pipe, OP_FLUSH, junk48());
    wait_pipe(pipe);
    expect_lanes(pipe, 8'h40, '{higher(value, 8'h13)});
    expect_entry(pipe, FB_BASE, word, recorded);

    // FB_ENABLE off
    push_plain(pipe, OP_FB_ENABLE, 48'h0);
    push(pipe, probe(8'h41, '{place(word, 5)}, '{8'h13}));
    push_plain(pipe, OP_FLUSH, junk48());
    wait_pipe(pipe);
    expect_lanes(pipe, 8'h41, '{higher(value, 8'h50)});
    expect_entry(pipe, FB_BASE, word, recorded);
    push_plain(pipe, OP_FB_ENABLE, 48'h1);

    // SET_FB_BASE
    push_plain(pipe, OP_SET_FB_BASE, FB_BASE_2);
    push(pipe, probe(8'h42, '{place(word, 9)}, '{8'h13}));
    push_plain(pipe, OP_FLUSH, junk48());
    push_plain(pipe, OP_SET_FB_BASE, FB_BASE);
    wait_pipe(pipe);
    expect_entry(pipe, FB_BASE_2, word, {4'hf, value[7:4], 8'hff});
    expect_entry(pipe, FB_BASE, word, recorded);

    // INVALIDATE after a map change
    map_set(word, LADDER_MOVED);
    push_plain(pipe, OP_INVALIDATE, junk48());
    push(pipe, probe(8'h43, '{place(word, 1), place(word, 0)}, '{8'h13, 8'h13}));
    wait_pipe(pipe);
    expect_lanes(pipe, 8'h43, '{8'he0, higher(value, 8'h13)});
    push_min_lod(pipe, 8'h00);
  endtask

  // One value of the minimum against lanes just below, at and above it, and the tile floors
  task automatic min_lod_edges(input int pipe, input int slot, input logic [7:0] value);
    logic [43:0] word;
    logic [7:0] below;
    logic [7:0] above;
    word = ladder[pipe][9 + slot];
    below = (value == 8'h00) ? 8'h00 : value - 8'd1;
    above = (value == 8'hff) ? 8'hff : value + 8'd1;
    push_min_lod(pipe, value);
    push(pipe, probe(8'h50 + 8'(slot), '{place(word, 0), place(word, 0), place(word, 0), place(word, 0),
                                         place(word, 0), place(word, 15), place(word, 14), place(word, 4 + slot)},
                     '{below, value, above, 8'h00, 8'hff, below, 8'h00, value}));
    push(pipe, spare_tag(lookup_beat('{word}, 0, 255, 100)));
    push_plain(pipe, OP_FLUSH, junk48());
  endtask

  // A beat that hits in part and misses in part, with SET_MIN_LOD directly behind it,
  // then a missing beat with another SET_MIN_LOD behind that; lanes on mip 0 asking 0
  // return the minimum in force for their beat
  task automatic min_lod_replay(input int pipe, input logic [7:0] first, input logic [7:0] second,
                                input logic [7:0] third);
    logic [43:0] warm;
    logic [43:0] cold;
    logic [43:0] later;
    warm = ladder[pipe][12];
    cold = ladder[pipe][17];
    later = ladder[pipe][18];
    push(pipe, probe(8'h60, '{place(warm, 0)}, '{8'hff}));
    wait_pipe(pipe);
    push_min_lod(pipe, first);
    push(pipe, probe(8'h61, '{place(warm, 0), place(cold, 0), place(warm, 4), place(cold, 4)},
                     '{8'h00, 8'h00, 8'h13, 8'h13}));
    push_min_lod(pipe, second);
    push(pipe, probe(8'h62, '{place(later, 0), place(later, 1)}, '{8'h00, 8'h13}));
    push_min_lod(pipe, third);
    push(pipe, probe(8'h63, '{place(cold, 0), place(later, 8)}, '{8'h00, 8'h00}));
    push_plain(pipe, OP_FLUSH, junk48());
    wait_pipe(pipe);
    expect_lanes(pipe, 8'h61, '{first, first, higher(first, 8'h40), higher(first, 8'h40)});
    expect_lanes(pipe, 8'h62, '{second, higher(second, 8'h13)});
    expect_lanes(pipe, 8'h63, '{third, higher(third, 8'h80)});
  endtask

  // Hitting beats into an idle pipe. Lane j leads its bank when no lower lane is on
  // that bank, and every later lane on the leader's word must complete in the same pass,
  // so each beat returns in the hit latency, which take_result checks. Beat j of the
  // sweep starts at lane j and spreads words (1 + pipe) over the lanes above it.
  task automatic min_lod_scattered(input int pipe, input int random_beats);
    logic [43:0] words [$];
    logic [43:0] chosen [$];
    beat_t beat;
    int first;
    words = quad(MIN_LOD_BASE + 44'h4000 + 44'(64 * pipe), 0);
    push(pipe, lookup_beat(words, 0, 255, 100));
    wait_pipe(pipe);
    for (int j = 0; j < LANES + random_beats; j++) begin
      beat = spare_tag(lookup_beat(none_words, 0, 255, 0));
      chosen = words;
      if (j < LANES) begin
        first = j;
        chosen = words[0:pipe];
      end else begin
        first = pick(0, LANES - 1);
        while (chosen.size() > 1 && chance(50))
          chosen.delete(pick(0, chosen.size() - 1));
      end
      for (int lane = first; lane < LANES; lane++) begin
        if (j < LANES || lane == first || chance(60)) begin
          beat.mask[lane] = 1'b1;
          beat.addr[lane] = {(j < LANES) ? chosen[(lane - first) % chosen.size()]
                                         : chosen[pick(0, chosen.size() - 1)], 4'($urandom)};
        end
      end
      push(pipe, beat);
      wait_pipe(pipe);
      wait_cycles(pick(0, 2));
    end
  endtask

  task automatic test_min_lod();
    logic [7:0] spread [PIPES];
    logic [7:0] high [PIPES];
    longint risen;
    int samples;
    for (int p = 0; p < PIPES; p++)
      for (int k = 0; k < LADDER_WORDS; k++) begin
        ladder[p][k] = clean_word(MIN_LOD_BASE + 44'(64 * p + k));
        map_set(ladder[p][k], LADDER);
      end
    start_up();
    clear_kept();
    for (int p = 0; p < PIPES; p++)
      keep_results[p] = 1'b1;

    // Result of SET_MIN_LOD into an idle pipe
    config_latency_low = 1000;
    config_latency_high = 0;
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < PIPES; p++)
        push_min_lod(p, 8'(pick(0, 255)));
      wait_all();
    end
    $display("MIN_LOD SET_MIN_LOD into an idle pipe returned in %0d to %0d cycles", config_latency_low,
             config_latency_high);
    if (config_latency_high > HIT_LATENCY_LIMIT || config_latency_low > config_latency_high)
      fail($sformatf("min_lod: SET_MIN_LOD into an idle pipe returned in %0d to %0d cycles, limit %0d",
                     config_latency_low, config_latency_high, HIT_LATENCY_LIMIT));
    for (int p = 0; p < PIPES; p++)
      push_min_lod(p, 8'h00);

    // Order against the beats before and after it: cold words, so the beat before
    // replays behind the packet, then warm words, so the beat after follows at once
    fork
      min_lod_order(0, 0);
      min_lod_order(1, 0);
      min_lod_order(2, 0);
      min_lod_order(3, 0);
    join
    for (int p = 0; p < PIPES; p++)
      push(p, probe(8'h1f, '{place(ladder[p][4], 0), place(ladder[p][5], 0), place(ladder[p][6], 0)},
                    '{8'hff, 8'hff, 8'hff}));
    wait_all();
    fork
      min_lod_order(0, 4);
      min_lod_order(1, 4);
      min_lod_order(2, 4);
      min_lod_order(3, 4);
    join

    // Configuration beats behind a minimum above their opcode
    fork
      min_lod_configs(0, 8'h28);
      min_lod_configs(1, 8'h3c);
      min_lod_configs(2, 8'h15);
      min_lod_configs(3, 8'h51);
    join

    // Boundaries
    for (int p = 0; p < PIPES; p++) begin
      min_lod_edges(p, 0, (p == 0) ? 8'h00 : (p == 1) ? 8'h27 : (p == 2) ? 8'h7f : 8'hfe);
      min_lod_edges(p, 1, (p == 0) ? 8'hff : (p == 1) ? 8'h29 : (p == 2) ? 8'h80 : 8'h0f);
      min_lod_edges(p, 2, (p == 0) ? 8'h28 : (p == 1) ? 8'h01 : (p == 2) ? 8'hf0 : 8'h10);
      push_min_lod(p, 8'h00);
    end
    wait_all();
    expect_lanes(0, 8'h50, '{8'h00, 8'h00, 8'h01, 8'h00, 8'hff, -1, 8'he0, 8'h40});
    expect_lanes(0, 8'h51, '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, -1, 8'hff, 8'hff});
    expect_lanes(0, 8'h52, '{8'h28, 8'h28, 8'h29, 8'h28, 8'hff, -1, 8'he0, 8'h60});
    expect_lanes(1, 8'h50, '{8'h27, 8'h27, 8'h28, 8'h27, 8'hff, -1, 8'he0, 8'h40});
    expect_lanes(1, 8'h51, '{8'h29, 8'h29, 8'h2a, 8'h29, 8'hff, -1, 8'he0, 8'h50});
    expect_lanes(1, 8'h52, '{8'h01, 8'h01, 8'h02, 8'h01, 8'hff, -1, 8'he0, 8'h60});
    // Every lane of the 0xff word asked for mip 15, which records nothing
    expect_entry(0, FB_BASE, ladder[0][10], 16'hffff);

    // Replays after misses on a slow fabric
    read_latency_min = 30;
    read_latency_max = 60;
    fork
      min_lod_replay(0, 8'h48, 8'h90, 8'h21);
      min_lod_replay(1, 8'h90, 8'h21, 8'h48);
      min_lod_replay(2, 8'h21, 8'h48, 8'h90);
      min_lod_replay(3, 8'h00, 8'hff, 8'h5a);
    join
    read_latency_min = 2;
    read_latency_max = 6;

    // Hit latency with the lanes scattered, under a minimum
    samples = hit_samples;
    fork
      begin push_min_lod(0, 8'h3a); min_lod_scattered(0, 12); end
      begin push_min_lod(1, 8'h00); min_lod_scattered(1, 12); end
      begin push_min_lod(2, 8'hc4); min_lod_scattered(2, 12); end
      begin push_min_lod(3, 8'h71); min_lod_scattered(3, 12); end
    join
    if (hit_samples - samples < PIPES * (LANES + 12))
      fail($sformatf("min_lod: %0d of the %0d scattered hits were timed", hit_samples - samples,
                     PIPES * (LANES + 12)));

    // Beats held for their feedback updates. Above 0xf0 every lane asks for mip 15, no
    // bank holds a request and the alternating stream runs at full rate.
    for (int p = 0; p < PIPES; p++)
      push_min_lod(p, (p == 1) ? 8'hf0 : (p == 3) ? 8'h80 : 8'h30);
    fork
      measure_stream(0, "{0, 9, 18, 27} / {32, 41, 50, 59} over 0x30", MIN_LOD_BASE + 44'h8000, '{0, 9, 18, 27},
                     '{32, 41, 50, 59}, 1'b1, 80, stream_pct(64, 4));
      measure_stream(1, "{0, 9, 18, 27} / {32, 41, 50, 59} over 0xf0", MIN_LOD_BASE + 44'h8000, '{0, 9, 18, 27},
                     '{32, 41, 50, 59}, 1'b1, 80, 100);
      measure_stream(2, "{0, 9} / {32, 41} over 0x30", MIN_LOD_BASE + 44'h8000, '{0, 9}, '{32, 41}, 1'b1, 80,
                     stream_pct(64, 2));
      measure_stream(3, "{0, 9, 18, 27} repeated over 0x80", MIN_LOD_BASE + 44'h8000, '{0, 9, 18, 27}, none, 1'b1,
                     80, 100);
    join
    for (int p = 0; p < PIPES; p++)
      push_plain(p, OP_FLUSH, junk48());
    wait_all();

    // Four minimums at once over shared words, results held back at times; the last
    // round adds random configuration beats, SET_MIN_LOD among them
    spread = '{8'h00, 8'h37, 8'h9c, 8'hf8};
    read_latency_min = 4;
    read_latency_max = 24;
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 60;
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PIPES; p++) begin
        push_min_lod(p, spread[(p + round) % PIPES]);
        random_traffic(p, 40, MIN_LOD_BASE + 44'h10000, 4, 64, 4, 90, (round == 2) ? 8 : 0, 2, 2);
      end
      wait_all();
    end
    for (int p = 0; p < PIPES; p++)
      rsp_ready_pct[p] = 100;

    // rst_core_n during traffic under a high minimum. The first beat taken on each pipe
    // after the release is a lookup, and it must see the minimum cleared.
    read_latency_min = 3;
    read_latency_max = 30;
    high = '{8'ha0, 8'hb4, 8'hc8, 8'hff};
    for (int p = 0; p < PIPES; p++) begin
      push_min_lod(p, high[p]);
      for (int i = 0; i < 40; i++)
        push(p, spare_tag(lookup_beat('{pool_word(MIN_LOD_BASE + 44'h20000, 4, 256),
                                        pool_word(MIN_LOD_BASE + 44'h20000, 4, 256)}, 0, 8'h5f, 90)),
             chance(30) ? pick(0, 2) : 0);
    end
    wait_cycles(pick(60, 160));
    fork
      core_reset_min();
      begin
        wait (rst_core_n === 1'b0);
        clear_unsent();
        clear_kept();
        for (int p = 0; p < PIPES; p++)
          push(p, probe(8'hc0, '{place(ladder[p][15], 1), place(ladder[p][15], 0)}, '{8'h13, 8'h00}));
      end
    join
    risen = core_cycle;
    for (int p = 0; p < PIPES; p++) begin
      accept_log[p].delete();
      log_accepts[p] = 1'b1;
    end
    wait_all();
    for (int p = 0; p < PIPES; p++) begin
      log_accepts[p] = 1'b0;
      if (accept_log[p].size() == 0 || accept_log[p][0] - risen > READY_EDGE + 1)
        fail($sformatf("min_lod: pipe %0d took no lookup by edge %0d after rst_core_n rose", p, READY_EDGE + 1));
      expect_lanes(p, 8'hc0, '{8'h13, 8'h00});
      configure(p, 1'b1);
      push(p, probe(8'hc1, '{place(ladder[p][15], 1)}, '{8'h13}));
      push(p, spare_tag(lookup_beat('{pool_word(MIN_LOD_BASE + 44'h20000, 4, 256)}, 0, 8'h5f, 90)));
      push_plain(p, OP_FLUSH, junk48());
    end
    wait_all();
    for (int p = 0; p < PIPES; p++) begin
      expect_lanes(p, 8'hc1, '{8'h13});
      expect_entry(p, FB_BASE, ladder[p][15], 16'hfff1);
      keep_results[p] = 1'b0;
    end
  endtask

  // Run
  initial begin
    string name;
    int unsigned run_seed;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    void'($urandom(run_seed));
    rfu_tb_pkg::start(run_seed, LANES);
    test_name = name;
    $display("TEST %s seed %0d lanes %0d", name, run_seed, LANES);
    #(0.001);
    case (name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "misses": test_misses();
      "invalidate": test_invalidate();
      "feedback": test_feedback();
      "flush": test_flush();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "reset_start": test_reset_start();
      "share": test_share();
      "min_lod": test_min_lod();
      default: fail($sformatf("no test named %s", name));
    endcase
    final_check();
    errors += rfu_model::model_errors;
    $display("END %s: %0d cycles, %0d errors, signatures %h %h %h", name, core_cycle, errors, ready_signature,
             result_signature, signature);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit))
      limit = 400000;
    while (core_cycle <= limit)
      @(posedge clk_core);
    fail($sformatf("watchdog: run passed %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
