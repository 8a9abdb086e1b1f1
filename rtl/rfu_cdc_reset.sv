// Reset of one clock domain and its hand-shake with the other domain. The
// domain's own reset is asserted with the pin and released after two edges.
// The other domain learns of it through a request level that stays low until
// the other side has echoed it, so a reset of any length is seen in full. The
// crossing FIFO pointers on this side are cleared only once the other side
// has seen the reset (or while the other side is in reset), and the domain
// runs again only when both sides have seen each other leave reset.
module rfu_cdc_reset (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic peer_request_n,
  input  logic peer_seen_n,
  output logic rst_n,
  output logic request_n,
  output logic seen_n,
  output logic peer_reset,
  output logic fifo_clear,
  output logic run
);

  logic peer_n;
  logic echo_n;
  logic cleared;
  logic settled;
  logic run_q;

  rfu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .rst_out_n (rst_n)
  );

  // Full synchronizers, so both edges of the peer's levels are synchronous here
  rfu_sync #(
    .WIDTH (2)
  ) u_peer_sync (
    .clk (clk),
    .d   ({peer_request_n, peer_seen_n}),
    .q   ({peer_n, echo_n})
  );

  assign seen_n = peer_n;
  assign peer_reset = !peer_n;
  assign fifo_clear = !echo_n || !peer_n;
  assign run = run_q && peer_n;

  // Request held low until the peer has echoed it, then released a cycle
  // after the clear so that the cleared pointers cross ahead of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b0;
      settled <= 1'b0;
      request_n <= 1'b0;
      run_q <= 1'b0;
    end else begin
      if (!echo_n) begin
        cleared <= 1'b1;
      end
      settled <= cleared;
      if (settled) begin
        request_n <= 1'b1;
      end
      run_q <= request_n && echo_n && peer_n;
    end
  end

endmodule
