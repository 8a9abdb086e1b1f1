// One L2 bank: tag and data macros read together, valid bits in flops; the tag comes with its parity bit
module rfu_l2_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear_valid,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   index,
  input  logic [7:0]   read_index,
  input  logic [33:0]  write_tag,
  input  logic [127:0] write_data,
  output logic [33:0]  read_tag,
  output logic [127:0] read_data,
  output logic         read_valid
);

  logic [255:0] valid_n;
  logic         enable;

  assign enable = read || write;

  rfu_sram_256x34 u_tag (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (index),
    .wdata (write_tag),
    .rdata (read_tag)
  );

  rfu_sram_256x128 u_data (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (index),
    .wdata (write_data),
    .rdata (read_data)
  );

  // Valid bits, clock gated per bank
  // An invalidate in the cycle of a fill write wins over the write
  logic valid_clk;

  rfu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (rst || clear_valid || write),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // Stored inverted: the flop's only output then feeds the set and read selects without an inverter
  always_ff @(posedge valid_clk) begin
    if (rst || clear_valid) begin
      valid_n <= '1;
    end else begin
      valid_n <= valid_n & ~(256'd1 << index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (read) begin
      read_valid <= !valid_n[read_index];
    end
  end

endmodule
