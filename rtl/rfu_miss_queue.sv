// Miss queue of the slice
//
// For the pass held at the bank stage, we send one line request per missing
// bank word, spending a credit each. A fill that answers one of them waits in
// its bank's fill slot until the merger has taken the eviction of the line
// that it replaces, and is then written into the bank: tag, both data halves
// and the valid flop, and also into the bank stage and the skid buffer.
module rfu_miss_queue (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           epoch,

  input  logic                 head_valid,
  input  logic                 head_kind,
  input  logic [3:0]           head_used,
  input  logic [3:0]           head_hit,
  input  logic [3:0][7:0]      head_index,
  input  logic [3:0][33:0]     head_line_tag,
  input  logic [3:0][33:0]     head_stored_tag,

  output logic                 miss_valid,
  output logic [43:0]          miss_addr,
  output logic [1:0]           miss_epoch,
  input  logic                 miss_credit,
  input  logic                 fill_valid,
  input  logic [43:0]          fill_addr,
  input  logic [1:0]           fill_epoch,
  input  logic [63:0]          fill_data,

  output logic [3:0]           evict_valid,
  output logic [7:0]           evict_index,
  output logic [3:0][33:0]     evict_tag,
  input  logic                 evict_ready,

  output logic                 side_busy,
  output logic                 write_valid,
  output logic [1:0]           write_bank,
  output logic [7:0]           write_index,
  output logic [33:0]          write_tag,
  output logic [63:0]          write_word
);

  import rfu_pkg::MISS_CREDITS;

  localparam int CREDIT_W = $clog2(MISS_CREDITS + 1);

  // Registered inputs from the top
  logic credit_in;
  logic fill_in;
  logic [43:0] fill_in_addr;
  logic [1:0] fill_in_epoch;
  logic [63:0] fill_in_data;
  logic fill_in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      fill_in <= 1'b0;
    end else begin
      credit_in <= miss_credit;
      fill_in <= fill_valid;
    end
  end

  rfu_clock_gate u_fill_in_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_in_clk)
  );

  always_ff @(posedge fill_in_clk) begin
    fill_in_addr <= fill_addr;
    fill_in_epoch <= fill_epoch;
    fill_in_data <= fill_data;
  end

  // Line requests
  logic [CREDIT_W-1:0] credit;
  logic [3:0] requested;
  logic [3:0] want;
  logic [1:0] send_bank;
  logic send;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      want[b] = head_valid & ~head_kind & head_used[b] & ~head_hit[b] & ~requested[b];
    end
    send_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (want[b]) begin
        send_bank = 2'(b);
      end
    end
  end

  assign send = (|want) & (credit != '0);

  // Fill slots
  logic [3:0] slot_valid;
  logic [3:0][63:0] slot_word;
  logic [1:0] fill_bank;
  logic fill_take;

  // The address is compared with every bank's line before the bank select,
  // which keeps the select off the compare.
  logic [3:0] fill_line_match;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill_line_match[b] = fill_in_addr[43:2] == {head_line_tag[b], head_index[b]};
    end
  end

  assign fill_bank = fill_in_addr[1:0];
  assign fill_take = fill_in & (fill_in_epoch == epoch) & requested[fill_bank] & ~slot_valid[fill_bank]
                   & fill_line_match[fill_bank];

  // Eviction, then the write two cycles later
  // The coalescer sees side_busy for the cycle before the write as well, so
  // that no lookup reads the line in the cycle that it is written.
  logic evicting;
  logic arm;
  logic [1:0] evict_bank;
  logic [1:0] next_bank;

  always_comb begin
    next_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (slot_valid[b]) begin
        next_bank = 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_W'(MISS_CREDITS);
      requested <= '0;
      miss_valid <= 1'b0;
      slot_valid <= '0;
      evicting <= 1'b0;
      evict_valid <= '0;
      arm <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      credit <= credit + CREDIT_W'(credit_in) - CREDIT_W'(send);
      miss_valid <= send;

      if (send) begin
        requested[send_bank] <= 1'b1;
      end
      if (write_valid) begin
        requested[write_bank] <= 1'b0;
      end

      if (fill_take) begin
        slot_valid[fill_bank] <= 1'b1;
      end
      if (write_valid) begin
        slot_valid[write_bank] <= 1'b0;
      end

      arm <= 1'b0;
      write_valid <= arm;
      if (!evicting && (|slot_valid)) begin
        evicting <= 1'b1;
        evict_valid <= 4'(1) << next_bank;
      end else if ((|evict_valid) && evict_ready) begin
        evict_valid <= '0;
        arm <= 1'b1;
      end else if (write_valid) begin
        evicting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      miss_addr <= {head_line_tag[send_bank], head_index[send_bank], send_bank};
      miss_epoch <= epoch;
    end
    // The word goes into any free slot of its bank, even a fill that is
    // dropped, to keep the address compare off the 64 enables. The slot is
    // only read once fill_take has marked it valid.
    if (fill_in && !slot_valid[fill_bank]) begin
      slot_word[fill_bank] <= fill_in_data;
    end
    if (!evicting && (|slot_valid)) begin
      evict_bank <= next_bank;
      evict_index <= head_index[next_bank];
      evict_tag <= '0;
      evict_tag[next_bank] <= head_stored_tag[next_bank];
    end
    if (arm) begin
      write_bank <= evict_bank;
      write_index <= head_index[evict_bank];
      write_tag <= head_line_tag[evict_bank];
      write_word <= slot_word[evict_bank];
    end
  end

  assign side_busy = arm | write_valid;

endmodule
