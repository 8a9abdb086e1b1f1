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

  // The fill payload loads on every cycle with a line request out, since
  // a fill answers only those, so that fill_valid stays off the clock gate.
  logic [3:0] requested;

  rfu_clock_gate u_fill_in_gate (
    .clk         (clk),
    .enable      (|requested),
    .test_enable (scan_en),
    .gated_clk   (fill_in_clk)
  );

  always_ff @(posedge fill_in_clk) begin
    fill_in_addr <= fill_addr;
    fill_in_epoch <= fill_epoch;
    fill_in_data <= fill_data;
  end

  // Line requests
  // The line select looks at the bank words alone. Whether the pass may
  // send at all only enables the request register, since that is decided
  // by a separate and shorter path.
  logic [CREDIT_W-1:0] credit;
  logic [3:0] missing;
  logic [3:0] pick;
  logic [43:0] send_line;
  logic send;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      missing[b] = head_used[b] & ~head_hit[b] & ~requested[b];
    end
    send_line = '0;
    for (int b = 0; b < 4; b++) begin
      pick[b] = missing[b] & ~(|(missing & ((4'(1) << b) - 4'(1))));
      send_line = send_line | ({44{pick[b]}} & {head_line_tag[b], head_index[b], 2'(b)});
    end
  end

  assign send = head_valid & ~head_kind & (|missing) & (credit != '0);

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
  logic evict_start;

  always_comb begin
    next_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (slot_valid[b]) begin
        next_bank = 2'(b);
      end
    end
  end

  assign evict_start = ~evicting & (|slot_valid);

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

      for (int b = 0; b < 4; b++) begin
        if (send && pick[b]) begin
          requested[b] <= 1'b1;
        end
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
      if (evict_start) begin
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

  logic miss_clk;
  logic evict_clk;
  logic write_clk;

  rfu_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  rfu_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (evict_start),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  rfu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (arm),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The request port flops are stored inverted, so that their only output
  // drives the pins without an inverter.
  logic [43:0] miss_addr_n;
  logic [1:0] miss_epoch_n;

  always_ff @(posedge clk) begin
    if (send) begin
      miss_epoch_n <= ~epoch;
    end
    if (evict_start) begin
      evict_bank <= next_bank;
    end
    if (arm) begin
      write_bank <= evict_bank;
    end
  end

  always_ff @(posedge miss_clk) begin
    miss_addr_n <= ~send_line;
  end

  assign miss_addr = ~miss_addr_n;
  assign miss_epoch = ~miss_epoch_n;

  always_ff @(posedge evict_clk) begin
    evict_index <= head_index[next_bank];
    for (int b = 0; b < 4; b++) begin
      evict_tag[b] <= (next_bank == 2'(b)) ? head_stored_tag[b] : '0;
    end
  end

  always_ff @(posedge write_clk) begin
    write_index <= head_index[evict_bank];
    write_tag <= head_line_tag[evict_bank];
    write_word <= slot_word[evict_bank];
  end

  // Fill words, one clock gate per bank
  // The word goes into any free slot of its bank, even a fill that is
  // dropped, to keep the address compare off the gate. The slot is only read
  // once fill_take has marked it valid. The word is stored inverted: the
  // input register's only output then feeds the four slots without an
  // inverter.
  for (genvar b = 0; b < 4; b++) begin : g_slot
    logic slot_clk;
    logic [63:0] word_n;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_in & ~slot_valid[b] & (fill_bank == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_n <= ~fill_in_data;
    end

    assign slot_word[b] = ~word_n;
  end

  assign side_busy = arm | write_valid;

endmodule
