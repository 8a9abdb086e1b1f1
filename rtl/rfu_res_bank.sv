// One L1 residency bank: tag array, two data halves read together and the line valid flops
module rfu_res_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_index,
  input  logic [33:0] lookup_tag,

  input  logic        side_ce,
  input  logic        side_we,
  input  logic [7:0]  side_index,
  input  logic [33:0] side_tag,
  input  logic [63:0] side_word,
  input  logic        invalidate,

  output logic        read_used,
  output logic [7:0]  read_index,
  output logic [33:0] read_tag,
  output logic        read_hit,
  output logic [63:0] read_word,
  output logic [33:0] stored_tag
);

  logic ce;
  logic we;
  logic [7:0] address;
  logic [255:0] line_valid;
  logic [15:0] read_valid_group;
  logic [15:0] read_valid_select;
  logic read_clk;
  logic valid_clk;

  // Macro port
  // A side access (fill write or flush tag read) never meets a lookup, because
  // the coalescer issues nothing while one is scheduled.
  assign ce = lookup_valid | side_ce;
  assign we = side_ce & side_we;
  assign address = side_ce ? side_index : lookup_index;

  rfu_sram_256x34 u_tag (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (side_tag),
    .rdata (stored_tag)
  );

  rfu_sram_256x32 u_data_lo (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (side_word[31:0]),
    .rdata (read_word[31:0])
  );

  rfu_sram_256x32 u_data_hi (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (side_word[63:32]),
    .rdata (read_word[63:32])
  );

  // Line valid flops
  // The gate opens on every fill write, to any bank, which keeps the bank
  // decode off its enable. A write sets one flop of the 256, so each flop
  // keeps its own set term behind the gate.
  rfu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (rst | invalidate | side_we),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst || invalidate) begin
      line_valid <= '0;
    end else if (we) begin
      line_valid[side_index] <= 1'b1;
    end
  end

  // Lookup beside the macro address
  always_ff @(posedge clk) begin
    if (rst) begin
      read_used <= 1'b0;
    end else begin
      read_used <= lookup_valid;
    end
  end

  rfu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The valid flops are picked in two steps, 16 of them beside the macro
  // address and one of those after it, to keep the full 256-way select out of
  // the macro read cycle. The second step has its own one-hot copy of the
  // index, so that it needs no decode. No fill or invalidate lands on the
  // edge of a lookup, so the early pick sees the same flops as the read.
  always_ff @(posedge read_clk) begin
    read_index <= lookup_index;
    read_tag <= lookup_tag;
    read_valid_group <= line_valid[16*lookup_index[7:4] +: 16];
    read_valid_select <= 16'(1) << lookup_index[3:0];
  end

  // Hit
  assign read_hit = read_used & (|(read_valid_group & read_valid_select)) & (stored_tag == read_tag);

endmodule
