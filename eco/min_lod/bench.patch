diff -ruN a/model/rfu_model.sv b/model/rfu_model.sv
--- a/model/rfu_model.sv
+++ b/model/rfu_model.sv
@@ -10,6 +10,7 @@
   localparam logic [3:0] OP_SET_FB_BASE = 4'h2;
   localparam logic [3:0] OP_FB_ENABLE = 4'h3;
   localparam logic [3:0] OP_FLUSH = 4'h4;
+  localparam logic [3:0] OP_SET_MIN_LOD = 4'h5;
 
   typedef struct {
     bit kind;
@@ -52,6 +53,7 @@
   bit fb_enable [PIPES];
   logic [47:0] fb_base [PIPES];
   logic [1:0] epoch [PIPES];
+  logic [7:0] min_lod [PIPES];
   banks_t banks [PIPES];
 
   // Write-backs predicted but not yet known to be in memory
@@ -81,6 +83,12 @@
     end
   endfunction
 
+  // Requested LOD raised to the slice's minimum
+  function automatic logic [7:0] floor_lod(input logic [7:0] lod, input logic [7:0] minimum);
+    /* verilator no_inline_task */
+    return (lod < minimum) ? minimum : lod;
+  endfunction
+
   function automatic logic [15:0] nibble_min(input logic [15:0] a, input logic [15:0] b);
     /* verilator no_inline_task */
     logic [15:0] result;
@@ -126,16 +134,19 @@
   endfunction
 
   // Requested mips of one word's lanes, per region
-  function automatic logic [15:0] word_requests(input beat_t beat, input int lanes, input logic [43:0] word);
+  function automatic logic [15:0] word_requests(input beat_t beat, input int lanes, input logic [43:0] word,
+                                                input logic [7:0] minimum);
     /* verilator no_inline_task */
     logic [15:0] requests;
     logic [1:0] region;
+    logic [7:0] lod;
     requests = 16'hffff;
     for (int lane = 0; lane < lanes; lane++) begin
       if (beat.mask[lane] && beat.addr[lane][47:4] == word) begin
         region = beat.addr[lane][3:2];
-        if (beat.lod[lane][7:4] < requests[4*region +: 4])
-          requests[4*region +: 4] = beat.lod[lane][7:4];
+        lod = floor_lod(beat.lod[lane], minimum);
+        if (lod[7:4] < requests[4*region +: 4])
+          requests[4*region +: 4] = lod[7:4];
       end
     end
     return requests;
@@ -236,6 +247,7 @@
       fb_enable[p] = 1'b0;
       fb_base[p] = '0;
       epoch[p] = '0;
+      min_lod[p] = '0;
       banks[p].index = '0;
       banks[p].holds = '0;
       pending[p].delete();
@@ -298,6 +310,7 @@
           flush_marks[pipe].push_back(pending[pipe].size());
           pending[pipe].delete();
         end
+        OP_SET_MIN_LOD: min_lod[pipe] = beat.addr[0][7:0];
         default: ;
       endcase
       return cost;
@@ -319,7 +332,7 @@
         line_valid[pipe][line] = 1'b1;
       end
       if (fb_enable[pipe]) begin
-        requests = word_requests(beat, lanes, word);
+        requests = word_requests(beat, lanes, word, min_lod[pipe]);
         entry[pipe][line] = nibble_min(entry[pipe][line], requests);
       end
     end
diff -ruN a/tb/rfu_tb.sv b/tb/rfu_tb.sv
--- a/tb/rfu_tb.sv
+++ b/tb/rfu_tb.sv
@@ -386,11 +386,12 @@
         continue;
       end
       if (chance(config_pct)) begin
-        case (pick(0, 4))
+        case (pick(0, 5))
           0: push_config(pipe, OP_FB_ENABLE, {47'h0, 1'b1});
           1: push_config(pipe, OP_SET_FB_BASE, FB_BASE);
-          2: push_config(pipe, 4'(pick(5, 15)), junk48());
+          2: push_config(pipe, 4'(pick(6, 15)), junk48());
           3: push_config(pipe, 4'h0, junk48());
+          4: push_config(pipe, OP_SET_MIN_LOD, lod_operand(random_min_lod()));
           default: push(pipe, lookup_beat(none_words, 0, 255, 0));
         endcase
         continue;
@@ -755,7 +756,7 @@
         rsp_ready_pct[p] = 0;
         for (int i = 0; i < 8; i++)
           if (i % 3 == 2)
-            push(p, config_beat(4'(pick(5, 16)), junk48()), pick(4, 12));
+            push(p, config_beat(4'(pick(6, 16)), junk48()), pick(4, 12));
           else
             push(p, lookup_beat(quad(CONFLICT_BASE + 44'h3000, pick(0, 7)), 0, 255, 50), pick(4, 12));
       end
@@ -842,9 +843,15 @@
       wait_all();
     end
 
-    // A subordinate without exclusive access, and so with no other manager writing
-    exclusive_supported = 1'b0;
+    // A subordinate without exclusive access, and so with no other manager writing.
+    // Every write-back ends first: one whose exclusive read came before the switch
+    // would otherwise write over another manager's value without failing.
     other_master_pct = 0;
+    for (int p = 0; p < PIPES; p++)
+      push_config(p, OP_FLUSH, junk48());
+    wait_all();
+    wait_cycles(40);
+    exclusive_supported = 1'b0;
     fork
       random_traffic(0, 40, MISS_BASE + 44'h8000, 4, 1024, 4, 90, 2, 2, 2);
       random_traffic(1, 40, MISS_BASE + 44'h8000, 4, 1024, 4, 90, 2, 2, 2);
@@ -1351,6 +1358,430 @@
     set_subordinate_defaults();
   endtask
 
+  // Minimum LOD
+  localparam logic [43:0] MIN_LOD_BASE = 44'h0_0070_0000;
+  // Tile t of a ladder word holds mip t and tile 15 nothing, so a lane's tile sets its floor
+  localparam logic [63:0] LADDER = 64'hfedc_ba98_7654_3210;
+  localparam logic [63:0] LADDER_MOVED = 64'hfedc_ba98_7654_32e0;
+  localparam int LADDER_WORDS = 20;
+
+  logic [43:0] ladder [PIPES][LADDER_WORDS];
+
+  // First word at or above start, stepping over tags, whose entries start empty under
+  // both tables, so an entry read back shows exactly what was recorded
+  function automatic logic [43:0] clean_word(input logic [43:0] start);
+    logic [43:0] word;
+    word = start;
+    for (int j = 0; j < 64; j++) begin
+      word = start + 44'(j) * 44'h100_0000;
+      if (entry_initial(entry_addr(FB_BASE, word)) == 16'hffff
+          && entry_initial(entry_addr(FB_BASE_2, word)) == 16'hffff)
+        break;
+    end
+    return word;
+  endfunction
+
+  function automatic logic [47:0] place(input logic [43:0] word, input int tile);
+    return {word, 4'(tile)};
+  endfunction
+
+  function automatic logic [7:0] higher(input logic [7:0] a, input logic [7:0] b);
+    return (a > b) ? a : b;
+  endfunction
+
+  // Lane i asks lods[i] at places[i], every other lane is off the mask
+  function automatic beat_t probe(input logic [7:0] tag, input logic [47:0] places [$], input int lods [$]);
+    beat_t beat;
+    beat = lookup_beat(none_words, 0, 255, 0);
+    beat.tag = tag;
+    foreach (places[i]) begin
+      beat.mask[i] = 1'b1;
+      beat.addr[i] = places[i];
+      beat.lod[i] = 8'(lods[i]);
+    end
+    return beat;
+  endfunction
+
+  // Random beats of this test keep clear of the probes' tags
+  function automatic beat_t spare_tag(input beat_t beat);
+    beat.tag = 8'hf0 | 8'(pick(0, 15));
+    return beat;
+  endfunction
+
+  // Lane 0 asks {0, opcode}, so any minimum above the opcode would change it if applied
+  task automatic push_plain(input int pipe, input logic [3:0] opcode, input logic [47:0] operand);
+    beat_t beat;
+    beat = config_beat(opcode, operand);
+    beat.lod[0] = {4'h0, opcode};
+    push(pipe, beat);
+  endtask
+
+  task automatic push_min_lod(input int pipe, input logic [7:0] value);
+    push_plain(pipe, OP_SET_MIN_LOD, lod_operand(value));
+  endtask
+
+  task automatic clear_kept();
+    for (int p = 0; p < PIPES; p++)
+      for (int t = 0; t < 256; t++)
+        kept[p][t] = 1'b0;
+  endtask
+
+  task automatic expect_lane(input int pipe, input logic [7:0] tag, input int lane, input logic [7:0] lod,
+                             input bit resident);
+    if (!kept[pipe][tag])
+      fail($sformatf("min_lod: pipe %0d tag %02h returned no result", pipe, tag));
+    else if (kept_lod[pipe][tag][lane] !== lod || kept_resident[pipe][tag][lane] !== resident)
+      fail($sformatf("min_lod: pipe %0d tag %02h lane %0d got lod %02h resident %0d, expected %02h %0d", pipe,
+                     tag, lane, kept_lod[pipe][tag][lane], kept_resident[pipe][tag][lane], lod, resident));
+  endtask
+
+  // A negative value stands for a lane that is not resident and returns 0
+  task automatic expect_lanes(input int pipe, input logic [7:0] tag, input int lods [$]);
+    foreach (lods[i])
+      expect_lane(pipe, tag, i, (lods[i] < 0) ? 8'h00 : 8'(lods[i]), lods[i] >= 0);
+  endtask
+
+  // Entry of a clean word in memory, read after the FLUSH result that sent it
+  task automatic expect_entry(input int pipe, input logic [47:0] base, input logic [43:0] word,
+                              input logic [15:0] value);
+    logic [47:0] addr;
+    addr = entry_addr(base, word);
+    if (fb_read(addr) !== nibble_min(entry_initial(addr), value))
+      fail($sformatf("min_lod: pipe %0d entry %h of word %h holds %h, expected %h", pipe, addr, word,
+                     fb_read(addr), nibble_min(entry_initial(addr), value)));
+  endtask
+
+  // SET_MIN_LOD 0x28 between two lookups of L = 0x13 on mip 1, then an empty
+  // lookup, which records nothing, and back to 0
+  task automatic min_lod_order(input int pipe, input int first);
+    logic [43:0] leading;
+    logic [43:0] trailing;
+    logic [43:0] closing;
+    logic [7:0] tag;
+    leading = ladder[pipe][first];
+    trailing = ladder[pipe][first + 1];
+    closing = ladder[pipe][first + 2];
+    tag = 8'h10 + 8'(4 * first);
+    push(pipe, probe(tag, '{place(leading, 1)}, '{8'h13}));
+    push_min_lod(pipe, 8'h28);
+    push(pipe, probe(tag + 8'd1, '{place(trailing, 1), place(trailing, 1), place(trailing, 1), place(trailing, 3),
+                                   place(trailing, 15), place(trailing, 7), place(trailing, 4), place(trailing, 2)},
+                     '{8'h13, 8'h23, 8'h5a, 8'h23, 8'h13, 8'h28, 8'h27, 8'h27}));
+    push(pipe, spare_tag(lookup_beat(none_words, 0, 255, 0)));
+    push_min_lod(pipe, 8'h00);
+    push(pipe, probe(tag + 8'd2, '{place(closing, 1)}, '{8'h13}));
+    push_plain(pipe, OP_FLUSH, junk48());
+    wait_pipe(pipe);
+    expect_lanes(pipe, tag, '{8'h13});
+    expect_lanes(pipe, tag + 8'd1, '{8'h28, 8'h28, 8'h5a, 8'h30, -1, 8'h70, 8'h40, 8'h28});
+    expect_lanes(pipe, tag + 8'd2, '{8'h13});
+    expect_entry(pipe, FB_BASE, leading, 16'hfff1);
+    expect_entry(pipe, FB_BASE, trailing, 16'h2f22);
+    expect_entry(pipe, FB_BASE, closing, 16'hfff1);
+  endtask
+
+  // Every other opcode sent with the minimum above it, and each shown to act
+  task automatic min_lod_configs(input int pipe, input logic [7:0] value);
+    logic [43:0] word;
+    logic [15:0] recorded;
+    word = ladder[pipe][8];
+    recorded = {12'hfff, value[7:4]};
+
+    // FLUSH
+    push_min_lod(pipe, value);
+    push(pipe, probe(8'h40, '{place(word, 1)}, '{8'h13}));
+    push_plain(pipe, OP_FLUSH, junk48());
+    wait_pipe(pipe);
+    expect_lanes(pipe, 8'h40, '{higher(value, 8'h13)});
+    expect_entry(pipe, FB_BASE, word, recorded);
+
+    // FB_ENABLE off
+    push_plain(pipe, OP_FB_ENABLE, 48'h0);
+    push(pipe, probe(8'h41, '{place(word, 5)}, '{8'h13}));
+    push_plain(pipe, OP_FLUSH, junk48());
+    wait_pipe(pipe);
+    expect_lanes(pipe, 8'h41, '{higher(value, 8'h50)});
+    expect_entry(pipe, FB_BASE, word, recorded);
+    push_plain(pipe, OP_FB_ENABLE, 48'h1);
+
+    // SET_FB_BASE
+    push_plain(pipe, OP_SET_FB_BASE, FB_BASE_2);
+    push(pipe, probe(8'h42, '{place(word, 9)}, '{8'h13}));
+    push_plain(pipe, OP_FLUSH, junk48());
+    push_plain(pipe, OP_SET_FB_BASE, FB_BASE);
+    wait_pipe(pipe);
+    expect_entry(pipe, FB_BASE_2, word, {4'hf, value[7:4], 8'hff});
+    expect_entry(pipe, FB_BASE, word, recorded);
+
+    // INVALIDATE after a map change
+    map_set(word, LADDER_MOVED);
+    push_plain(pipe, OP_INVALIDATE, junk48());
+    push(pipe, probe(8'h43, '{place(word, 1), place(word, 0)}, '{8'h13, 8'h13}));
+    wait_pipe(pipe);
+    expect_lanes(pipe, 8'h43, '{8'he0, higher(value, 8'h13)});
+    push_min_lod(pipe, 8'h00);
+  endtask
+
+  // One value of the minimum against lanes just below, at and above it, and the tile floors
+  task automatic min_lod_edges(input int pipe, input int slot, input logic [7:0] value);
+    logic [43:0] word;
+    logic [7:0] below;
+    logic [7:0] above;
+    word = ladder[pipe][9 + slot];
+    below = (value == 8'h00) ? 8'h00 : value - 8'd1;
+    above = (value == 8'hff) ? 8'hff : value + 8'd1;
+    push_min_lod(pipe, value);
+    push(pipe, probe(8'h50 + 8'(slot), '{place(word, 0), place(word, 0), place(word, 0), place(word, 0),
+                                         place(word, 0), place(word, 15), place(word, 14), place(word, 4 + slot)},
+                     '{below, value, above, 8'h00, 8'hff, below, 8'h00, value}));
+    push(pipe, spare_tag(lookup_beat('{word}, 0, 255, 100)));
+    push_plain(pipe, OP_FLUSH, junk48());
+  endtask
+
+  // A beat that hits in part and misses in part, with SET_MIN_LOD directly behind it,
+  // then a missing beat with another SET_MIN_LOD behind that; lanes on mip 0 asking 0
+  // return the minimum in force for their beat
+  task automatic min_lod_replay(input int pipe, input logic [7:0] first, input logic [7:0] second,
+                                input logic [7:0] third);
+    logic [43:0] warm;
+    logic [43:0] cold;
+    logic [43:0] later;
+    warm = ladder[pipe][12];
+    cold = ladder[pipe][17];
+    later = ladder[pipe][18];
+    push(pipe, probe(8'h60, '{place(warm, 0)}, '{8'hff}));
+    wait_pipe(pipe);
+    push_min_lod(pipe, first);
+    push(pipe, probe(8'h61, '{place(warm, 0), place(cold, 0), place(warm, 4), place(cold, 4)},
+                     '{8'h00, 8'h00, 8'h13, 8'h13}));
+    push_min_lod(pipe, second);
+    push(pipe, probe(8'h62, '{place(later, 0), place(later, 1)}, '{8'h00, 8'h13}));
+    push_min_lod(pipe, third);
+    push(pipe, probe(8'h63, '{place(cold, 0), place(later, 8)}, '{8'h00, 8'h00}));
+    push_plain(pipe, OP_FLUSH, junk48());
+    wait_pipe(pipe);
+    expect_lanes(pipe, 8'h61, '{first, first, higher(first, 8'h40), higher(first, 8'h40)});
+    expect_lanes(pipe, 8'h62, '{second, higher(second, 8'h13)});
+    expect_lanes(pipe, 8'h63, '{third, higher(third, 8'h80)});
+  endtask
+
+  // Hitting beats into an idle pipe. Lane j leads its bank when no lower lane is on
+  // that bank, and every later lane on the leader's word must complete in the same pass,
+  // so each beat returns in the hit latency, which take_result checks. Beat j of the
+  // sweep starts at lane j and spreads words (1 + pipe) over the lanes above it.
+  task automatic min_lod_scattered(input int pipe, input int random_beats);
+    logic [43:0] words [$];
+    logic [43:0] chosen [$];
+    beat_t beat;
+    int first;
+    words = quad(MIN_LOD_BASE + 44'h4000 + 44'(64 * pipe), 0);
+    push(pipe, lookup_beat(words, 0, 255, 100));
+    wait_pipe(pipe);
+    for (int j = 0; j < LANES + random_beats; j++) begin
+      beat = spare_tag(lookup_beat(none_words, 0, 255, 0));
+      chosen = words;
+      if (j < LANES) begin
+        first = j;
+        chosen = words[0:pipe];
+      end else begin
+        first = pick(0, LANES - 1);
+        while (chosen.size() > 1 && chance(50))
+          chosen.delete(pick(0, chosen.size() - 1));
+      end
+      for (int lane = first; lane < LANES; lane++) begin
+        if (j < LANES || lane == first || chance(60)) begin
+          beat.mask[lane] = 1'b1;
+          beat.addr[lane] = {(j < LANES) ? chosen[(lane - first) % chosen.size()]
+                                         : chosen[pick(0, chosen.size() - 1)], 4'($urandom)};
+        end
+      end
+      push(pipe, beat);
+      wait_pipe(pipe);
+      wait_cycles(pick(0, 2));
+    end
+  endtask
+
+  task automatic test_min_lod();
+    logic [7:0] spread [PIPES];
+    logic [7:0] high [PIPES];
+    longint risen;
+    int samples;
+    for (int p = 0; p < PIPES; p++)
+      for (int k = 0; k < LADDER_WORDS; k++) begin
+        ladder[p][k] = clean_word(MIN_LOD_BASE + 44'(64 * p + k));
+        map_set(ladder[p][k], LADDER);
+      end
+    start_up();
+    clear_kept();
+    for (int p = 0; p < PIPES; p++)
+      keep_results[p] = 1'b1;
+
+    // Result of SET_MIN_LOD into an idle pipe
+    config_latency_low = 1000;
+    config_latency_high = 0;
+    for (int i = 0; i < 3; i++) begin
+      for (int p = 0; p < PIPES; p++)
+        push_min_lod(p, 8'(pick(0, 255)));
+      wait_all();
+    end
+    $display("MIN_LOD SET_MIN_LOD into an idle pipe returned in %0d to %0d cycles", config_latency_low,
+             config_latency_high);
+    if (config_latency_high > HIT_LATENCY_LIMIT || config_latency_low > config_latency_high)
+      fail($sformatf("min_lod: SET_MIN_LOD into an idle pipe returned in %0d to %0d cycles, limit %0d",
+                     config_latency_low, config_latency_high, HIT_LATENCY_LIMIT));
+    for (int p = 0; p < PIPES; p++)
+      push_min_lod(p, 8'h00);
+
+    // Order against the beats before and after it: cold words, so the beat before
+    // replays behind the packet, then warm words, so the beat after follows at once
+    fork
+      min_lod_order(0, 0);
+      min_lod_order(1, 0);
+      min_lod_order(2, 0);
+      min_lod_order(3, 0);
+    join
+    for (int p = 0; p < PIPES; p++)
+      push(p, probe(8'h1f, '{place(ladder[p][4], 0), place(ladder[p][5], 0), place(ladder[p][6], 0)},
+                    '{8'hff, 8'hff, 8'hff}));
+    wait_all();
+    fork
+      min_lod_order(0, 4);
+      min_lod_order(1, 4);
+      min_lod_order(2, 4);
+      min_lod_order(3, 4);
+    join
+
+    // Configuration beats behind a minimum above their opcode
+    fork
+      min_lod_configs(0, 8'h28);
+      min_lod_configs(1, 8'h3c);
+      min_lod_configs(2, 8'h15);
+      min_lod_configs(3, 8'h51);
+    join
+
+    // Boundaries
+    for (int p = 0; p < PIPES; p++) begin
+      min_lod_edges(p, 0, (p == 0) ? 8'h00 : (p == 1) ? 8'h27 : (p == 2) ? 8'h7f : 8'hfe);
+      min_lod_edges(p, 1, (p == 0) ? 8'hff : (p == 1) ? 8'h29 : (p == 2) ? 8'h80 : 8'h0f);
+      min_lod_edges(p, 2, (p == 0) ? 8'h28 : (p == 1) ? 8'h01 : (p == 2) ? 8'hf0 : 8'h10);
+      push_min_lod(p, 8'h00);
+    end
+    wait_all();
+    expect_lanes(0, 8'h50, '{8'h00, 8'h00, 8'h01, 8'h00, 8'hff, -1, 8'he0, 8'h40});
+    expect_lanes(0, 8'h51, '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, -1, 8'hff, 8'hff});
+    expect_lanes(0, 8'h52, '{8'h28, 8'h28, 8'h29, 8'h28, 8'hff, -1, 8'he0, 8'h60});
+    expect_lanes(1, 8'h50, '{8'h27, 8'h27, 8'h28, 8'h27, 8'hff, -1, 8'he0, 8'h40});
+    expect_lanes(1, 8'h51, '{8'h29, 8'h29, 8'h2a, 8'h29, 8'hff, -1, 8'he0, 8'h50});
+    expect_lanes(1, 8'h52, '{8'h01, 8'h01, 8'h02, 8'h01, 8'hff, -1, 8'he0, 8'h60});
+    // Every lane of the 0xff word asked for mip 15, which records nothing
+    expect_entry(0, FB_BASE, ladder[0][10], 16'hffff);
+
+    // Replays after misses on a slow fabric
+    read_latency_min = 30;
+    read_latency_max = 60;
+    fork
+      min_lod_replay(0, 8'h48, 8'h90, 8'h21);
+      min_lod_replay(1, 8'h90, 8'h21, 8'h48);
+      min_lod_replay(2, 8'h21, 8'h48, 8'h90);
+      min_lod_replay(3, 8'h00, 8'hff, 8'h5a);
+    join
+    read_latency_min = 2;
+    read_latency_max = 6;
+
+    // Hit latency with the lanes scattered, under a minimum
+    samples = hit_samples;
+    fork
+      begin push_min_lod(0, 8'h3a); min_lod_scattered(0, 12); end
+      begin push_min_lod(1, 8'h00); min_lod_scattered(1, 12); end
+      begin push_min_lod(2, 8'hc4); min_lod_scattered(2, 12); end
+      begin push_min_lod(3, 8'h71); min_lod_scattered(3, 12); end
+    join
+    if (hit_samples - samples < PIPES * (LANES + 12))
+      fail($sformatf("min_lod: %0d of the %0d scattered hits were timed", hit_samples - samples,
+                     PIPES * (LANES + 12)));
+
+    // Beats held for their feedback updates. Above 0xf0 every lane asks for mip 15, no
+    // bank holds a request and the alternating stream runs at full rate.
+    for (int p = 0; p < PIPES; p++)
+      push_min_lod(p, (p == 1) ? 8'hf0 : (p == 3) ? 8'h80 : 8'h30);
+    fork
+      measure_stream(0, "{0, 9, 18, 27} / {32, 41, 50, 59} over 0x30", MIN_LOD_BASE + 44'h8000, '{0, 9, 18, 27},
+                     '{32, 41, 50, 59}, 1'b1, 80, stream_pct(64, 4));
+      measure_stream(1, "{0, 9, 18, 27} / {32, 41, 50, 59} over 0xf0", MIN_LOD_BASE + 44'h8000, '{0, 9, 18, 27},
+                     '{32, 41, 50, 59}, 1'b1, 80, 100);
+      measure_stream(2, "{0, 9} / {32, 41} over 0x30", MIN_LOD_BASE + 44'h8000, '{0, 9}, '{32, 41}, 1'b1, 80,
+                     stream_pct(64, 2));
+      measure_stream(3, "{0, 9, 18, 27} repeated over 0x80", MIN_LOD_BASE + 44'h8000, '{0, 9, 18, 27}, none, 1'b1,
+                     80, 100);
+    join
+    for (int p = 0; p < PIPES; p++)
+      push_plain(p, OP_FLUSH, junk48());
+    wait_all();
+
+    // Four minimums at once over shared words, results held back at times; the last
+    // round adds random configuration beats, SET_MIN_LOD among them
+    spread = '{8'h00, 8'h37, 8'h9c, 8'hf8};
+    read_latency_min = 4;
+    read_latency_max = 24;
+    for (int p = 0; p < PIPES; p++)
+      rsp_ready_pct[p] = 60;
+    for (int round = 0; round < 3; round++) begin
+      for (int p = 0; p < PIPES; p++) begin
+        push_min_lod(p, spread[(p + round) % PIPES]);
+        random_traffic(p, 40, MIN_LOD_BASE + 44'h10000, 4, 64, 4, 90, (round == 2) ? 8 : 0, 2, 2);
+      end
+      wait_all();
+    end
+    for (int p = 0; p < PIPES; p++)
+      rsp_ready_pct[p] = 100;
+
+    // rst_core_n during traffic under a high minimum. The first beat taken on each pipe
+    // after the release is a lookup, and it must see the minimum cleared.
+    read_latency_min = 3;
+    read_latency_max = 30;
+    high = '{8'ha0, 8'hb4, 8'hc8, 8'hff};
+    for (int p = 0; p < PIPES; p++) begin
+      push_min_lod(p, high[p]);
+      for (int i = 0; i < 40; i++)
+        push(p, spare_tag(lookup_beat('{pool_word(MIN_LOD_BASE + 44'h20000, 4, 256),
+                                        pool_word(MIN_LOD_BASE + 44'h20000, 4, 256)}, 0, 8'h5f, 90)),
+             chance(30) ? pick(0, 2) : 0);
+    end
+    wait_cycles(pick(60, 160));
+    fork
+      core_reset_min();
+      begin
+        wait (rst_core_n === 1'b0);
+        clear_unsent();
+        clear_kept();
+        for (int p = 0; p < PIPES; p++)
+          push(p, probe(8'hc0, '{place(ladder[p][15], 1), place(ladder[p][15], 0)}, '{8'h13, 8'h00}));
+      end
+    join
+    risen = core_cycle;
+    for (int p = 0; p < PIPES; p++) begin
+      accept_log[p].delete();
+      log_accepts[p] = 1'b1;
+    end
+    wait_all();
+    for (int p = 0; p < PIPES; p++) begin
+      log_accepts[p] = 1'b0;
+      if (accept_log[p].size() == 0 || accept_log[p][0] - risen > READY_EDGE + 1)
+        fail($sformatf("min_lod: pipe %0d took no lookup by edge %0d after rst_core_n rose", p, READY_EDGE + 1));
+      expect_lanes(p, 8'hc0, '{8'h13, 8'h00});
+      configure(p, 1'b1);
+      push(p, probe(8'hc1, '{place(ladder[p][15], 1)}, '{8'h13}));
+      push(p, spare_tag(lookup_beat('{pool_word(MIN_LOD_BASE + 44'h20000, 4, 256)}, 0, 8'h5f, 90)));
+      push_plain(p, OP_FLUSH, junk48());
+    end
+    wait_all();
+    for (int p = 0; p < PIPES; p++) begin
+      expect_lanes(p, 8'hc1, '{8'h13});
+      expect_entry(p, FB_BASE, ladder[p][15], 16'hfff1);
+      keep_results[p] = 1'b0;
+    end
+  endtask
+
   // Run
   initial begin
     string name;
@@ -1376,6 +1807,7 @@
       "reset_both": test_reset_both();
       "reset_start": test_reset_start();
       "share": test_share();
+      "min_lod": test_min_lod();
       default: fail($sformatf("no test named %s", name));
     endcase
     final_check();
diff -ruN a/tb/rfu_tb_pipe.sv b/tb/rfu_tb_pipe.sv
--- a/tb/rfu_tb_pipe.sv
+++ b/tb/rfu_tb_pipe.sv
@@ -67,6 +67,7 @@
     expect_t entry;
     cost_t cost;
     entry.beat = current.beat;
+    entry.min_lod = rfu_model::min_lod[PIPE];
     entry.cycle = core_cycle;
     entry.idle = (expect_q[PIPE].size() == 0);
     entry.t_low = window_low[PIPE];
@@ -107,8 +108,8 @@
         for (int lane = 0; lane < LANES; lane++) begin
           if (!entry.beat.mask[lane] || entry.beat.addr[lane][47:4] != words.word[k])
             continue;
-          lane_result(value[4*entry.beat.addr[lane][3:0] +: 4], entry.beat.lod[lane], 1'b1,
-                      lod_expected, resident_expected);
+          lane_result(value[4*entry.beat.addr[lane][3:0] +: 4], floor_lod(entry.beat.lod[lane], entry.min_lod),
+                      1'b1, lod_expected, resident_expected);
           if (rsp_lod[8*lane +: 8] !== lod_expected || rsp_resident[lane] !== resident_expected)
             match = 1'b0;
         end
@@ -120,12 +121,12 @@
         for (int lane = 0; lane < LANES; lane++) begin
           if (!entry.beat.mask[lane] || entry.beat.addr[lane][47:4] != words.word[k])
             continue;
-          lane_result(value[4*entry.beat.addr[lane][3:0] +: 4], entry.beat.lod[lane], 1'b1,
-                      lod_expected, resident_expected);
+          lane_result(value[4*entry.beat.addr[lane][3:0] +: 4], floor_lod(entry.beat.lod[lane], entry.min_lod),
+                      1'b1, lod_expected, resident_expected);
           if (rsp_lod[8*lane +: 8] !== lod_expected || rsp_resident[lane] !== resident_expected)
-            fail($sformatf("pipe %0d tag %02h lane %0d word %h tile %0d lod %02h: got lod %02h resident %0d, expected %02h %0d (map %h, %0d candidates; accepted at cycle %0d)",
+            fail($sformatf("pipe %0d tag %02h lane %0d word %h tile %0d lod %02h min_lod %02h: got lod %02h resident %0d, expected %02h %0d (map %h, %0d candidates; accepted at cycle %0d)",
                            PIPE, entry.beat.tag, lane, words.word[k], entry.beat.addr[lane][3:0],
-                           entry.beat.lod[lane], rsp_lod[8*lane +: 8], rsp_resident[lane],
+                           entry.beat.lod[lane], entry.min_lod, rsp_lod[8*lane +: 8], rsp_resident[lane],
                            lod_expected, resident_expected, value, candidates.size(), entry.cycle));
         end
       end
@@ -165,6 +166,15 @@
     entry = expect_q[PIPE].pop_front();
     returned[PIPE]++;
     last_return_cycle[PIPE] = core_cycle;
+    if (keep_results[PIPE] && !entry.beat.kind) begin
+      kept[PIPE][rsp_tag] = 1'b1;
+      kept_lod[PIPE][rsp_tag] = '0;
+      kept_resident[PIPE][rsp_tag] = '0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        kept_lod[PIPE][rsp_tag][lane] = rsp_lod[8*lane +: 8];
+        kept_resident[PIPE][rsp_tag][lane] = rsp_resident[lane];
+      end
+    end
     if (rsp_kind !== entry.beat.kind || rsp_tag !== entry.beat.tag)
       fail($sformatf("pipe %0d: result kind %0d tag %02h, expected kind %0d tag %02h (%s)",
                      PIPE, rsp_kind, rsp_tag, entry.beat.kind, entry.beat.tag, beat_text(entry.beat)));
diff -ruN a/tb/rfu_tb_pkg.sv b/tb/rfu_tb_pkg.sv
--- a/tb/rfu_tb_pkg.sv
+++ b/tb/rfu_tb_pkg.sv
@@ -26,6 +26,7 @@
 
   typedef struct {
     beat_t beat;
+    logic [7:0] min_lod;
     realtime t_low;
     longint cycle;
     bit idle;
@@ -59,6 +60,12 @@
   int rsp_ready_pct [PIPES];
   int lanes_used;
 
+  // Lookup results kept by tag, for checks against fixed values
+  bit keep_results [PIPES];
+  bit kept [PIPES][256];
+  logic [MAX_LANES-1:0][7:0] kept_lod [PIPES][256];
+  logic [MAX_LANES-1:0] kept_resident [PIPES][256];
+
   // Figures
   int worst_hit_latency;
   int hit_samples;
@@ -297,6 +304,27 @@
     return beat;
   endfunction
 
+  // Operand of SET_MIN_LOD: the value in bits 7 to 0, junk above
+  function automatic logic [47:0] lod_operand(input logic [7:0] value);
+    /* verilator no_inline_task */
+    logic [47:0] operand;
+    operand = junk48();
+    operand[7:0] = value;
+    return operand;
+  endfunction
+
+  // Mostly 0 or low, so that random traffic keeps a spread of results
+  function automatic logic [7:0] random_min_lod();
+    /* verilator no_inline_task */
+    int roll;
+    roll = pick(0, 99);
+    if (roll < 40)
+      return 8'h00;
+    if (roll < 85)
+      return 8'(pick(1, 8'h5f));
+    return 8'(pick(8'h60, 8'hff));
+  endfunction
+
   function automatic beat_t config_beat(input logic [3:0] opcode, input logic [47:0] operand);
     /* verilator no_inline_task */
     beat_t beat;
@@ -407,6 +435,9 @@
       accept_log[p].delete();
       rsp_ready_pct[p] = 100;
       rule_required[p] = 1'b0;
+      keep_results[p] = 1'b0;
+      for (int t = 0; t < 256; t++)
+        kept[p][t] = 1'b0;
     end
     set_subordinate_defaults();
     rfu_model::start();
