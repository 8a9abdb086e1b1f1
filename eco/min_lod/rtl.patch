diff -ru a/rtl/rfu_coalescer.sv b/rtl/rfu_coalescer.sv
--- a/rtl/rfu_coalescer.sv
+++ b/rtl/rfu_coalescer.sv
@@ -25,6 +25,7 @@
   input  logic                   side_busy,
   input  logic                   retire,
   input  logic                   config_retire,
+  input  logic [7:0]             min_lod,
 
   output logic [3:0]             bank_valid,
   output logic [3:0][7:0]        bank_index,
@@ -337,6 +338,19 @@
   assign config_opcode = s1_beat.lod[0][3:0];
   assign config_operand = s1_beat.addr[0];
 
+  // Minimum LOD clamp
+  // The clamp sits at issue, where min_lod is settled: nothing issues while a
+  // packet is in flight, and every pass of a beat issues behind the packet
+  // that set it. A packet's own lanes are clamped too, but no result or
+  // feedback reads them, and its opcode is taken from s1 above.
+  logic [LANES-1:0][7:0] clamped_lod;
+
+  always_comb begin
+    for (int i = 0; i < LANES; i++) begin
+      clamped_lod[i] = (s1_beat.lod[i] < min_lod) ? min_lod : s1_beat.lod[i];
+    end
+  end
+
   // s2 pass register
   logic pass_clk;
 
@@ -365,7 +379,7 @@
     for (int i = 0; i < LANES; i++) begin
       pass_lane_bank[i] <= s1_beat.addr[i][5:4];
       pass_lane_nibble[i] <= s1_beat.addr[i][3:0];
-      pass_lane_lod[i] <= s1_beat.lod[i];
+      pass_lane_lod[i] <= clamped_lod[i];
     end
   end
 
diff -ru a/rtl/rfu_pkg.sv b/rtl/rfu_pkg.sv
--- a/rtl/rfu_pkg.sv
+++ b/rtl/rfu_pkg.sv
@@ -26,6 +26,7 @@
   localparam logic [3:0] OP_SET_FB_BASE = 4'h2;
   localparam logic [3:0] OP_FB_ENABLE = 4'h3;
   localparam logic [3:0] OP_FLUSH = 4'h4;
+  localparam logic [3:0] OP_SET_MIN_LOD = 4'h5;
 
   // Residency entry meaning nothing is resident
   localparam logic [3:0] MIP_NONE = 4'hf;
diff -ru a/rtl/rfu_slice.sv b/rtl/rfu_slice.sv
--- a/rtl/rfu_slice.sv
+++ b/rtl/rfu_slice.sv
@@ -85,6 +85,7 @@
   logic [LANES-1:0][1:0] pass_lane_bank;
   logic [LANES-1:0][3:0] pass_lane_nibble;
   logic [LANES-1:0][7:0] pass_lane_lod;
+  logic [7:0] min_lod;
 
   rfu_coalescer #(
     .LANES (LANES)
@@ -103,6 +104,7 @@
     .side_busy        (side_busy),
     .retire           (retire),
     .config_retire    (config_retire),
+    .min_lod          (min_lod),
     .bank_valid       (bank_valid),
     .bank_index       (bank_index),
     .bank_tag         (bank_tag),
@@ -321,6 +323,7 @@
     .done           (config_done),
     .fb_enable      (fb_enable),
     .fb_base        (fb_base),
+    .min_lod        (min_lod),
     .epoch          (epoch),
     .invalidate     (invalidate),
     .ctl_inv_valid  (inv_valid_q),
diff -ru a/rtl/rfu_slice_config.sv b/rtl/rfu_slice_config.sv
--- a/rtl/rfu_slice_config.sv
+++ b/rtl/rfu_slice_config.sv
@@ -19,6 +19,7 @@
 
   output logic             fb_enable,
   output logic [47:0]      fb_base,
+  output logic [7:0]       min_lod,
   output logic [1:0]       epoch,
   output logic             invalidate,
   output logic             ctl_inv_valid,
@@ -38,6 +39,7 @@
   import rfu_pkg::OP_SET_FB_BASE;
   import rfu_pkg::OP_FB_ENABLE;
   import rfu_pkg::OP_FLUSH;
+  import rfu_pkg::OP_SET_MIN_LOD;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -53,6 +55,7 @@
   logic ack_in;
   logic start;
   logic set_base;
+  logic set_min_lod;
 
   always_ff @(posedge clk) begin
     if (config_issue) begin
@@ -92,6 +95,8 @@
       fb_enable <= 1'b0;
       fb_base <= '0;
       set_base <= 1'b0;
+      min_lod <= '0;
+      set_min_lod <= 1'b0;
       epoch <= '0;
       invalidate <= 1'b0;
       ctl_inv_valid <= 1'b0;
@@ -112,6 +117,12 @@
         fb_base <= operand;
       end
 
+      // min_lod loads a cycle after the start too, for the same reason
+      set_min_lod <= start & (opcode == OP_SET_MIN_LOD);
+      if (set_min_lod) begin
+        min_lod <= operand[7:0];
+      end
+
       if (flush_read) begin
         flush_index <= flush_index + 8'd1;
         reads_left <= flush_index != 8'd255;
