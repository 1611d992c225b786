`timescale 1ns / 1ps

module scan_tb;

`include "scan_dut.svh"

  localparam int BITS = MAX_LENGTH + 64;

  bit          sent [CHAINS][BITS];
  logic [31:0] random [CHAINS];
  int          wrong [CHAINS];
  int          wrong_inverted [CHAINS];
  int          first_wrong [CHAINS];
  int          checked [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    clock = 1'b0;
    scan_in = '0;
    for (int k = 0; k < CHAINS; k++) begin
      random[k] = 32'h2545_f491 + 32'h9e37_79b9 * k;
      wrong[k] = 0;
      wrong_inverted[k] = 0;
      first_wrong[k] = -1;
      checked[k] = 0;
    end

    // SHIFT
    // Each chain takes its length plus 64 bits and gives every one back, so
    // it shifts for twice its length plus 64 cycles. The output is sampled
    // just before each rising edge and the input changes right after that.
    for (int cycle = 0; cycle < 2 * MAX_LENGTH + 64; cycle++) begin
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (LENGTH[k] > 0 && cycle >= LENGTH[k] && cycle < 2 * LENGTH[k] + 64) begin
          automatic int index = cycle - LENGTH[k];
          automatic logic expected = sent[k][index] ^ INVERT[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (first_wrong[k] < 0) first_wrong[k] = index;
          end
          if (scan_out[k] !== !expected) wrong_inverted[k]++;
        end
      end

      for (int k = 0; k < CHAINS; k++) begin
        if (LENGTH[k] > 0 && cycle < LENGTH[k] + 64) begin
          random[k] = xorshift(random[k]);
          sent[k][cycle] = random[k][0];
          scan_in[k] = random[k][0];
        end else begin
          scan_in[k] = 1'b0;
        end
      end
      #1.5 clock = 1'b1;
      #2.5 clock = 1'b0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (LENGTH[k] > 0) begin
        $display("chain %0d: %0d bits, %0d wrong, first at %0d, %0d wrong inverted",
                 k, checked[k], wrong[k], first_wrong[k], wrong_inverted[k]);
      end
    end
    $finish;
  end

endmodule
