// Clock-crossing FIFO with gray-coded pointers. Each side clears its own
// pointer only when told to by the reset hand-shake, so that the other side
// never samples a pointer in the middle of a jump.
module rfu_cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_W = DEPTH_LOG2 + 1;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH_LOG2-1:0]       write_address;
  logic [POINTER_W-1:0]        write_gray;
  logic [POINTER_W-1:0]        write_gray_seen;
  logic [DEPTH_LOG2-1:0]       read_address;
  logic [POINTER_W-1:0]        read_gray;
  logic [POINTER_W-1:0]        read_gray_seen;
  logic                        write_enable;
  logic                        read_enable;

  // Write side
  assign write_full = (write_gray == {~read_gray_seen[POINTER_W-1 -: 2], read_gray_seen[POINTER_W-3:0]});
  assign write_enable = write_push && !write_full;

  rfu_gray_pointer #(
    .WIDTH (POINTER_W)
  ) u_write_pointer (
    .clk       (write_clk),
    .clear     (write_clear),
    .increment (write_enable),
    .address   (write_address),
    .gray      (write_gray)
  );

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    rfu_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && (write_address == DEPTH_LOG2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[e] <= write_data;
    end
  end

  rfu_sync #(
    .WIDTH (POINTER_W)
  ) u_read_to_write (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Read side
  assign read_empty = (read_gray == write_gray_seen);
  assign read_enable = read_pop && !read_empty;
  assign read_data = entry[read_address];

  rfu_gray_pointer #(
    .WIDTH (POINTER_W)
  ) u_read_pointer (
    .clk       (read_clk),
    .clear     (read_clear),
    .increment (read_enable),
    .address   (read_address),
    .gray      (read_gray)
  );

  rfu_sync #(
    .WIDTH (POINTER_W)
  ) u_write_to_read (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

endmodule
