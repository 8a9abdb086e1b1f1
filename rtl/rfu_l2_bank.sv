// One L2 bank: tag and data macros read together, valid bits in flops
module rfu_l2_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear_valid,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   index,
  input  logic [32:0]  write_tag,
  input  logic [127:0] write_data,
  output logic [33:0]  read_tag,
  output logic [127:0] read_data,
  output logic         read_valid
);

  logic [255:0] valid;
  logic         enable;
  logic [33:0]  tag_word;

  assign enable = read || write;
  assign tag_word = {^write_tag, write_tag};

  rfu_sram_256x34 u_tag (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (index),
    .wdata (tag_word),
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

  // An invalidate in the cycle of a fill write wins over the write
  always_ff @(posedge clk) begin
    if (rst || clear_valid) begin
      valid <= '0;
    end else if (write) begin
      valid[index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (read) begin
      read_valid <= valid[index];
    end
  end

endmodule
