// Port register with one skid entry, so that the ready it returns comes from a flop.
// No port reaches a clock-gate enable, because a gate is clocked well ahead of its
// registers. The skid entry loads the input every cycle while it is empty.
// With LOAD_WHEN_FREE the main register loads whenever it is free, from the skid
// entry when that is full and from the input otherwise, behind a gate whose enable
// is the occupancy flop and the far side's ready, which is a flop beyond the wire.
// Without it the main register loads only a valid beat and holds by a select, as an
// output port must: its ready is a pin, and its payload is cleared in reset.
module rfu_top_port_reg #(
  parameter int WIDTH = 8,
  parameter bit RESET_PAYLOAD = 1'b0,
  parameter bit LOAD_WHEN_FREE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic             main_next;
  logic             skid_next;
  logic             ready_copy;
  logic             valid_copy;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_clk;

  assign main_free = !main_valid || out_ready;
  assign out_data = main_data;

  // Occupancy
  // Written so that the far side's valid, which comes over a long wire, meets one gate before the flops.
  // The ready and valid that leave the register have flops of their own, which can sit by the pins.
  assign main_next = !main_free || skid_valid || in_valid;
  assign skid_next = !main_free && (skid_valid || in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      valid_copy <= 1'b0;
      ready_copy <= 1'b1;
    end else begin
      main_valid <= main_next;
      skid_valid <= skid_next;
      valid_copy <= main_next;
      ready_copy <= !skid_next;
    end
  end

  assign in_ready = ready_copy;
  assign out_valid = valid_copy;

  // Payload
  assign main_load = main_free && (skid_valid || in_valid);
  assign skid_load = !skid_valid;

  rfu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  if (LOAD_WHEN_FREE) begin : g_main_gated
    logic main_clk;

    rfu_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_free),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    // Stored inverted: the flop's only output then drives the port without an inverter.
    logic [WIDTH-1:0] main_data_n;

    always_ff @(posedge main_clk) begin
      main_data_n <= ~(skid_valid ? skid_data : in_data);
    end

    assign main_data = ~main_data_n;
  end else begin : g_main_held
    // An output port's payload is cleared in reset, so that no control field
    // such as rsp_kind is unknown before the first result.
    always_ff @(posedge clk) begin
      if (RESET_PAYLOAD && rst) begin
        main_data <= '0;
      end else if (main_load) begin
        main_data <= skid_valid ? skid_data : in_data;
      end
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
