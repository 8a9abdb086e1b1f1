// Read-modify-write pipeline of one feedback bank
//
// An entry taken from the update queue reads its word, folds its fields into
// the word's fields by nibble-wise minimum in the merge stage, and writes the
// result with a field mask from the write register at the next edge. The read
// misses the write register and the write that commits at the read's own edge,
// so both are forwarded field by field in the merge stage. An eviction entry
// writes its fields back as all 15 and hands the merged fields out instead.
module rfu_fb_rmw (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic [6:0]  sweep_word,
  input  logic        pop,
  input  logic        head_evict,
  input  logic [3:0]  head_mask,
  input  logic [6:0]  head_word,
  input  logic [63:0] head_data,
  output logic        read_enable,
  output logic [6:0]  read_word,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_word,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  output logic        evict_done,
  output logic [63:0] evict_field,
  output logic        busy
);

  logic merge_valid;
  logic merge_evict;
  logic [3:0] merge_mask;
  logic [6:0] merge_word;
  logic [63:0] merge_data;
  logic [3:0][15:0] current;
  logic [3:0][15:0] merged;
  logic write_valid;
  logic [3:0] write_fields;
  logic last_valid;
  logic [6:0] last_word;
  logic [3:0] last_fields;
  logic [63:0] last_data;
  logic [6:0] last_word_n;
  logic [3:0] last_fields_n;
  logic [63:0] last_data_n;
  logic merge_clk;
  logic write_clk;

  function automatic logic [15:0] field_min(input logic [15:0] a, input logic [15:0] b);
    for (int r = 0; r < 4; r++) begin
      field_min[4*r +: 4] = (a[4*r +: 4] < b[4*r +: 4]) ? a[4*r +: 4] : b[4*r +: 4];
    end
  endfunction

  // Read
  assign read_enable = pop;
  assign read_word = head_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= pop;
    end
  end

  rfu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge clk) begin
    if (pop) begin
      merge_evict <= head_evict;
      merge_mask <= head_mask;
      merge_word <= head_word;
    end
  end

  always_ff @(posedge merge_clk) begin
    merge_data <= head_data;
  end

  // Merge with forwarding, newest write first
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      current[f] = read_data[16*f +: 16];
      if (last_valid && last_word == merge_word && last_fields[f]) begin
        current[f] = last_data[16*f +: 16];
      end
      if (write_valid && write_word == merge_word && write_fields[f]) begin
        current[f] = write_data[16*f +: 16];
      end
      merged[f] = field_min(current[f], merge_data[16*f +: 16]);
    end
  end

  // Write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      write_valid <= sweep | merge_valid;
      last_valid <= write_valid;
    end
  end

  rfu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sweep | merge_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= (sweep | merge_evict) ? '1 : merged;
  end

  always_ff @(posedge clk) begin
    if (sweep) begin
      write_word <= sweep_word;
      write_fields <= 4'hf;
    end else if (merge_valid) begin
      write_word <= merge_word;
      write_fields <= merge_mask;
    end
  end

  // The last write is stored inverted: the flops then take the write
  // register's only output without an inverter, and the forwarding select
  // reads their true value from the flop as well.
  always_ff @(posedge clk) begin
    last_word_n <= ~write_word;
    last_fields_n <= ~write_fields;
    last_data_n <= ~write_data;
  end

  assign last_word = ~last_word_n;
  assign last_fields = ~last_fields_n;
  assign last_data = ~last_data_n;

  assign write_enable = write_valid;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      write_mask[16*f +: 16] = {16{write_fields[f]}};
      evict_field[16*f +: 16] = merge_mask[f] ? merged[f] : 16'hffff;
    end
  end

  assign evict_done = merge_valid & merge_evict;
  assign busy = merge_valid | write_valid;

endmodule
