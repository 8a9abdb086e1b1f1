`timescale 1ns/1ps
// Flush of every scan chain at once with scan_en high
module scan_shift_tb;

  `include "scan_chains.svh"

  // Random bits checked at each scan_out once its chain is full
  localparam int WINDOW = 256;
  localparam int SHIFTS = LONGEST + WINDOW;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [SHIFTS];
  int   errors [CHAINS];
  int   checked [CHAINS];

  `include "scan_dut.svh"

  initial begin
    int failed;
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Shift: drive at the falling edge, compare before the next rising edge
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
      end
      sent[shift] = scan_in;
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = shift - LENGTH[chain] + 1;
        if (first < 0 || first >= WINDOW) continue;
        expected = sent[first][chain] ^ INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            $display("FAIL chain %0d (length %0d): scan_out %b after shift %0d, expected %b",
                     chain, LENGTH[chain], scan_out[chain], shift, expected);
          end
          errors[chain]++;
        end
      end
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] != WINDOW) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan_shift: PASS, %0d chains, %0d shifts, %0d bits checked at each scan_out",
               CHAINS, SHIFTS, WINDOW);
    end
    $finish;
  end

endmodule
