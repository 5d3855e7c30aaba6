// Scan shift through every chain of a stitched netlist, against the chains traced from it.
`timescale 1ns/1ps
module scan_tb;

  // CHAINS AND DESIGN
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [63:0] scan_in = '0;
  wire  [63:0] scan_out;

  `include "scan_design.svh"

  // Each chain is filled twice over, so that a whole load leaves it after the chain's own length.
  localparam int SHIFTS = 2 * LONGEST + 8;

  always #5ns clock = ~clock;

  // PATTERN
  bit pattern [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      for (int shift = 0; shift < SHIFTS; shift++)
        pattern[chain][shift] = $urandom_range(1);
  end

  // SHIFT
  // Bit n goes in ahead of edge n + 1. After edge n a chain of length L shows bit n - L, and
  // nothing known before its own length, because the flops start unknown.
  int errors [CHAINS];
  int checked [CHAINS];

  task automatic compare(int chain, int edges);
    logic expected;
    logic observed;
    observed = scan_out[chain];
    expected = edges < LENGTH[chain] ? 1'bx : pattern[chain][edges - LENGTH[chain]] ^ INVERTED[chain];
    if (observed !== expected) begin
      if (errors[chain] < 3)
        $display("chain %0d after %0d shifts: scan_out %b, expected %b", chain, edges, observed, expected);
      errors[chain]++;
    end
    checked[chain]++;
  endtask

  initial begin
    int failed;
    #1ns;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edges = 1; edges < SHIFTS; edges++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(chain, edges);
        scan_in[chain] = pattern[chain][edges];
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("chain %0d: %0d of %0d shifts wrong (length %0d)", chain, errors[chain], checked[chain],
                 LENGTH[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS scan: %0d chains of %0d to %0d flops shifted %0d times", CHAINS, SHORTEST, LONGEST,
               SHIFTS - 1);
    end else begin
      $display("FAIL scan: %0d of %0d chains wrong", failed, CHAINS);
      $error("scan check failed");
    end
    $finish;
  end

endmodule
