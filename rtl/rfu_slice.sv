// Residency slice: one texture pipe's coalescer, L1 banks, lane results, miss queue and feedback merger
//
// Beats pass s0 and s1 in the coalescer, read the four banks at s2, wait at
// the bank stage (s3) until every word of the pass has hit, and leave through
// the output register (s4). The bank stage is the only place that holds a
// pass: misses, configuration packets and a busy merger all stop it there,
// and the coalescer stops itself when its bank-stage credits run out.
module rfu_slice #(
  parameter int LANES = rfu_pkg::LANES
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]          scan_out,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic                 req_kind,
  input  logic [7:0]           req_tag,
  input  logic [LANES-1:0]     req_mask,
  input  logic [LANES*48-1:0]  req_addr,
  input  logic [LANES*8-1:0]   req_lod,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic                 rsp_kind,
  output logic [7:0]           rsp_tag,
  output logic [LANES-1:0]     rsp_mask,
  output logic [LANES*8-1:0]   rsp_lod,
  output logic [LANES-1:0]     rsp_resident,

  output logic                 miss_valid,
  output logic [43:0]          miss_addr,
  output logic [1:0]           miss_epoch,
  input  logic                 miss_credit,
  input  logic                 fill_valid,
  input  logic [43:0]          fill_addr,
  input  logic [1:0]           fill_epoch,
  input  logic [63:0]          fill_data,

  output logic                 wb_valid,
  output logic [47:0]          wb_addr,
  output logic [15:0]          wb_data,
  input  logic                 wb_credit,
  input  logic                 wb_ack,

  output logic                 ctl_inv_valid,
  input  logic                 ctl_inv_ack
);

  // Reset
  logic rst_n;
  logic rst;

  rfu_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_n)
  );

  assign rst = ~rst_n;

  // Coalescer
  logic ready_q;
  logic sweep_done;
  logic side_busy;
  logic retire;
  logic config_retire;
  logic [3:0] bank_valid;
  logic [3:0][7:0] bank_index;
  logic [3:0][33:0] bank_tag;
  logic config_issue;
  logic [3:0] config_opcode;
  logic [47:0] config_operand;
  logic pass_valid;
  logic pass_kind;
  logic [7:0] pass_tag;
  logic [LANES-1:0] pass_mask;
  logic pass_first;
  logic pass_last;
  logic [LANES-1:0] pass_served;
  logic [LANES-1:0][1:0] pass_lane_bank;
  logic [LANES-1:0][3:0] pass_lane_nibble;
  logic [LANES-1:0][7:0] pass_lane_lod;
  logic [7:0] min_lod;

  rfu_coalescer #(
    .LANES (LANES)
  ) u_coalescer (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done),
    .req_valid        (req_valid),
    .req_ready        (ready_q),
    .req_kind         (req_kind),
    .req_tag          (req_tag),
    .req_mask         (req_mask),
    .req_addr         (req_addr),
    .req_lod          (req_lod),
    .side_busy        (side_busy),
    .retire           (retire),
    .config_retire    (config_retire),
    .min_lod          (min_lod),
    .bank_valid       (bank_valid),
    .bank_index       (bank_index),
    .bank_tag         (bank_tag),
    .config_issue     (config_issue),
    .config_opcode    (config_opcode),
    .config_operand   (config_operand),
    .pass_valid       (pass_valid),
    .pass_kind        (pass_kind),
    .pass_tag         (pass_tag),
    .pass_mask        (pass_mask),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_served      (pass_served),
    .pass_lane_bank   (pass_lane_bank),
    .pass_lane_nibble (pass_lane_nibble),
    .pass_lane_lod    (pass_lane_lod)
  );

  // Side accesses to the banks
  logic write_valid;
  logic [1:0] write_bank;
  logic [7:0] write_index;
  logic [33:0] write_tag;
  logic [63:0] write_word;
  logic flush_read;
  logic [7:0] flush_index;
  logic invalidate;
  logic [3:0] side_ce;
  logic [7:0] side_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      side_ce[b] = (write_valid & (write_bank == 2'(b))) | flush_read;
    end
  end

  assign side_index = write_valid ? write_index : flush_index;

  // Banks
  logic [3:0] read_used;
  logic [3:0][7:0] read_index;
  logic [3:0][33:0] read_tag;
  logic [3:0] read_hit;
  logic [3:0][63:0] read_word;
  logic [3:0][33:0] stored_tag;

  rfu_res_bank u_bank0 (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (bank_valid[0]),
    .lookup_index (bank_index[0]),
    .lookup_tag   (bank_tag[0]),
    .side_ce      (side_ce[0]),
    .side_we      (write_valid),
    .side_index   (side_index),
    .side_tag     (write_tag),
    .side_word    (write_word),
    .invalidate   (invalidate),
    .read_used    (read_used[0]),
    .read_index   (read_index[0]),
    .read_tag     (read_tag[0]),
    .read_hit     (read_hit[0]),
    .read_word    (read_word[0]),
    .stored_tag   (stored_tag[0])
  );

  rfu_res_bank u_bank1 (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (bank_valid[1]),
    .lookup_index (bank_index[1]),
    .lookup_tag   (bank_tag[1]),
    .side_ce      (side_ce[1]),
    .side_we      (write_valid),
    .side_index   (side_index),
    .side_tag     (write_tag),
    .side_word    (write_word),
    .invalidate   (invalidate),
    .read_used    (read_used[1]),
    .read_index   (read_index[1]),
    .read_tag     (read_tag[1]),
    .read_hit     (read_hit[1]),
    .read_word    (read_word[1]),
    .stored_tag   (stored_tag[1])
  );

  rfu_res_bank u_bank2 (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (bank_valid[2]),
    .lookup_index (bank_index[2]),
    .lookup_tag   (bank_tag[2]),
    .side_ce      (side_ce[2]),
    .side_we      (write_valid),
    .side_index   (side_index),
    .side_tag     (write_tag),
    .side_word    (write_word),
    .invalidate   (invalidate),
    .read_used    (read_used[2]),
    .read_index   (read_index[2]),
    .read_tag     (read_tag[2]),
    .read_hit     (read_hit[2]),
    .read_word    (read_word[2]),
    .stored_tag   (stored_tag[2])
  );

  rfu_res_bank u_bank3 (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (bank_valid[3]),
    .lookup_index (bank_index[3]),
    .lookup_tag   (bank_tag[3]),
    .side_ce      (side_ce[3]),
    .side_we      (write_valid),
    .side_index   (side_index),
    .side_tag     (write_tag),
    .side_word    (write_word),
    .invalidate   (invalidate),
    .read_used    (read_used[3]),
    .read_index   (read_index[3]),
    .read_tag     (read_tag[3]),
    .read_hit     (read_hit[3]),
    .read_word    (read_word[3]),
    .stored_tag   (stored_tag[3])
  );

  // Bank stage and skid buffer
  logic advance;
  logic head_valid;
  logic head_kind;
  logic [7:0] head_tag;
  logic [LANES-1:0] head_mask;
  logic head_first;
  logic head_last;
  logic [LANES-1:0] head_served;
  logic [LANES-1:0][1:0] head_lane_bank;
  logic [LANES-1:0][3:0] head_lane_nibble;
  logic [LANES-1:0][7:0] head_lane_lod;
  logic [3:0] head_used;
  logic [3:0] head_hit;
  logic [3:0][7:0] head_index;
  logic [3:0][33:0] head_line_tag;
  logic [3:0][33:0] head_stored_tag;
  logic [3:0][63:0] head_word;

  rfu_skid_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (pass_valid),
    .in_kind          (pass_kind),
    .in_tag           (pass_tag),
    .in_mask          (pass_mask),
    .in_first         (pass_first),
    .in_last          (pass_last),
    .in_served        (pass_served),
    .in_lane_bank     (pass_lane_bank),
    .in_lane_nibble   (pass_lane_nibble),
    .in_lane_lod      (pass_lane_lod),
    .in_used          (read_used),
    .in_hit           (read_hit),
    .in_index         (read_index),
    .in_line_tag      (read_tag),
    .in_stored_tag    (stored_tag),
    .in_word          (read_word),
    .fill_valid       (write_valid),
    .fill_bank        (write_bank),
    .fill_tag         (write_tag),
    .fill_word        (write_word),
    .pop              (advance),
    .head_valid       (head_valid),
    .head_kind        (head_kind),
    .head_tag         (head_tag),
    .head_mask        (head_mask),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_served      (head_served),
    .head_lane_bank   (head_lane_bank),
    .head_lane_nibble (head_lane_nibble),
    .head_lane_lod    (head_lane_lod),
    .head_used        (head_used),
    .head_hit         (head_hit),
    .head_index       (head_index),
    .head_line_tag    (head_line_tag),
    .head_stored_tag  (head_stored_tag),
    .head_word        (head_word)
  );

  // Configuration
  logic config_done;
  logic fb_enable;
  logic [47:0] fb_base;
  logic [1:0] epoch;
  logic inv_valid_q;
  logic [3:0] config_evict_valid;
  logic [7:0] config_evict_index;
  logic [3:0][33:0] config_evict_tag;
  logic evict_ready;
  logic merger_idle;

  rfu_slice_config u_config (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .config_issue   (config_issue),
    .config_opcode  (config_opcode),
    .config_operand (config_operand),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .retire         (advance & head_kind),
    .done           (config_done),
    .fb_enable      (fb_enable),
    .fb_base        (fb_base),
    .min_lod        (min_lod),
    .epoch          (epoch),
    .invalidate     (invalidate),
    .ctl_inv_valid  (inv_valid_q),
    .ctl_inv_ack    (ctl_inv_ack),
    .flush_read     (flush_read),
    .flush_index    (flush_index),
    .stored_tag     (stored_tag),
    .evict_valid    (config_evict_valid),
    .evict_index    (config_evict_index),
    .evict_tag      (config_evict_tag),
    .evict_ready    (evict_ready),
    .merger_idle    (merger_idle)
  );

  // Misses and fills
  logic miss_valid_q;
  logic [3:0] miss_evict_valid;
  logic [7:0] miss_evict_index;
  logic [3:0][33:0] miss_evict_tag;

  rfu_miss_queue u_miss (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .head_used       (head_used),
    .head_hit        (head_hit),
    .head_index      (head_index),
    .head_line_tag   (head_line_tag),
    .head_stored_tag (head_stored_tag),
    .miss_valid      (miss_valid_q),
    .miss_addr       (miss_addr),
    .miss_epoch      (miss_epoch),
    .miss_credit     (miss_credit),
    .fill_valid      (fill_valid),
    .fill_addr       (fill_addr),
    .fill_epoch      (fill_epoch),
    .fill_data       (fill_data),
    .evict_valid     (miss_evict_valid),
    .evict_index     (miss_evict_index),
    .evict_tag       (miss_evict_tag),
    .evict_ready     (evict_ready),
    .side_busy       (side_busy),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_index     (write_index),
    .write_tag       (write_tag),
    .write_word      (write_word)
  );

  // Pass leaving the bank stage
  logic head_complete;
  logic room;
  logic look_ready;

  assign head_complete = head_kind ? config_done : &(head_hit | ~head_used);
  assign advance = head_valid & head_complete & room & (head_kind | ~fb_enable | look_ready);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      retire <= 1'b0;
      config_retire <= 1'b0;
    end else begin
      retire <= advance;
      config_retire <= advance & head_kind;
    end
  end

  // Feedback merger
  // Flush and miss evictions never overlap: a flush runs only when its
  // packet is alone at the bank stage.
  logic [3:0] evict_valid;
  logic [7:0] evict_index;
  logic [3:0][33:0] evict_tag;
  logic [LANES-1:0][1:0] look_lane_region;
  logic [LANES-1:0][3:0] look_lane_mip;
  logic wb_credit_q;
  logic wb_ack_q;
  logic merger_wb_valid;

  assign evict_valid = miss_evict_valid | config_evict_valid;
  assign evict_index = (|miss_evict_valid) ? miss_evict_index : config_evict_index;
  assign evict_tag = (|miss_evict_valid) ? miss_evict_tag : config_evict_tag;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      look_lane_region[i] = head_lane_nibble[i][3:2];
      look_lane_mip[i] = head_lane_lod[i][7:4];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      wb_credit_q <= 1'b0;
      wb_ack_q <= 1'b0;
    end else begin
      wb_credit_q <= wb_credit;
      wb_ack_q <= wb_ack;
    end
  end

  rfu_fb_merger #(
    .LANES (LANES)
  ) u_merger (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .fb_enable        (fb_enable),
    .fb_base          (fb_base),
    .look_valid       (head_valid & ~head_kind & head_complete & room),
    .look_lane_hit    (head_served),
    .look_lane_bank   (head_lane_bank),
    .look_lane_region (look_lane_region),
    .look_lane_mip    (look_lane_mip),
    .look_bank_index  (head_index),
    .look_ready       (look_ready),
    .evict_valid      (evict_valid),
    .evict_index      (evict_index),
    .evict_tag        (evict_tag),
    .evict_ready      (evict_ready),
    .wb_valid         (merger_wb_valid),
    .wb_addr          (wb_addr),
    .wb_data          (wb_data),
    .wb_credit        (wb_credit_q),
    .wb_ack           (wb_ack_q),
    .idle             (merger_idle),
    .sweep_done       (sweep_done)
  );

  // Lane results and output register
  logic rsp_valid_q;

  rfu_slice_result #(
    .LANES (LANES)
  ) u_result (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .head_kind        (head_kind),
    .head_tag         (head_tag),
    .head_mask        (head_mask),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_served      (head_served),
    .head_lane_bank   (head_lane_bank),
    .head_lane_nibble (head_lane_nibble),
    .head_lane_lod    (head_lane_lod),
    .head_word        (head_word),
    .room             (room),
    .rsp_valid        (rsp_valid_q),
    .rsp_ready        (rsp_ready),
    .rsp_kind         (rsp_kind),
    .rsp_tag          (rsp_tag),
    .rsp_mask         (rsp_mask),
    .rsp_lod          (rsp_lod),
    .rsp_resident     (rsp_resident)
  );

  // Valid and ready outputs fall with the reset pin
  // Each edge gets its own synchronizer copy that drives these gates alone,
  // so the gates need not wait for the tree of the logic's reset.
  logic west_rst_n;
  logic east_rst_n;

  rfu_reset_sync u_west_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (west_rst_n)
  );

  rfu_reset_sync u_east_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (east_rst_n)
  );

  assign req_ready = ready_q & west_rst_n;
  assign rsp_valid = rsp_valid_q & east_rst_n;
  assign miss_valid = miss_valid_q & east_rst_n;
  assign wb_valid = merger_wb_valid & east_rst_n;
  assign ctl_inv_valid = inv_valid_q & east_rst_n;

  assign scan_out = '0;

endmodule
