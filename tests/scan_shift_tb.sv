`timescale 1ns/1ps

// Scan shift through every chain of a stitched netlist
module scan_shift_tb;

  localparam real SHIFT_HALF = 5.0;
  localparam int PATTERN_BITS = 96;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b0;

  // Chain table and instance, written from the netlist
  `include "scan_chains.svh"

  always #(SHIFT_HALF) shift_clk = ~shift_clk;

  bit pattern [CHAINS][PATTERN_BITS];
  int errors = 0;
  int longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      longest = (DELAY[c] > longest) ? DELAY[c] : longest;
      for (int b = 0; b < PATTERN_BITS; b++) begin
        pattern[c][b] = $urandom;
      end
    end
    scan_in = 'x;

    // Shift
    // Pattern bit b is set while the clock is low in cycle b and must leave
    // chain c by the end of cycle b + DELAY[c]; DELAY is the chain length,
    // one less where falling-edge flops end it. The chain starts unknown, so
    // its output must still be unknown one cycle earlier.
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[CHAIN_BIT[c]] = (cycle < PATTERN_BITS) ? pattern[c][cycle] : 1'b0;
      end
      #(SHIFT_HALF - 0.5);
      for (int c = 0; c < CHAINS; c++) begin
        int b;
        b = cycle - DELAY[c];
        if (b >= 0 && b < PATTERN_BITS && scan_out[CHAIN_BIT[c]] !== (pattern[c][b] ^ INVERT[c])) begin
          errors++;
          if (errors <= 10) begin
            $error("chain %0d: bit %0d left as %b after %0d cycles, expected %b", CHAIN_BIT[c], b,
              scan_out[CHAIN_BIT[c]], cycle, pattern[c][b] ^ INVERT[c]);
          end
        end
        if (b == -1 && scan_out[CHAIN_BIT[c]] !== 1'bx) begin
          errors++;
          $error("chain %0d: output %b after %0d cycles, before the first bit can arrive",
            CHAIN_BIT[c], scan_out[CHAIN_BIT[c]], cycle);
        end
      end
    end

    if (errors) begin
      $fatal(1, "FAIL scan shift: %0d wrong bits at the scan outputs", errors);
    end
    $display("PASS scan shift: %0d chains, %0d bits each through chains of up to %0d flops",
      CHAINS, PATTERN_BITS, longest);
    $finish;
  end

endmodule
