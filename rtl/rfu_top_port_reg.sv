// Port register with one skid entry, so that the ready it returns comes from a flop.
// Both payload registers are clock gated. The skid entry loads every beat offered
// while it is empty, whether or not the main register takes it too, so the far
// side's ready reaches only the main register's gate.
module rfu_top_port_reg #(
  parameter int WIDTH = 8,
  parameter bit RESET_PAYLOAD = 1'b0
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
  logic             main_clk;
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
  assign skid_load = !skid_valid && in_valid;

  // An output port's payload is cleared in reset, so that no control field
  // such as rsp_kind is unknown before the first result.
  rfu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || (RESET_PAYLOAD && rst)),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  rfu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (RESET_PAYLOAD && rst) begin
      main_data <= '0;
    end else begin
      main_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
