// Signed 16 x 32 multiplier with a radix-4 Booth coefficient, three stages.
module lim_mult (
  input  logic               clk,
  input  logic signed [15:0] coef,     // Booth-coded operand
  input  logic signed [31:0] operand,
  input  logic               negate,   // product is -coef * operand
  output logic signed [47:0] product
);

  localparam int ROWS = 9;

  // Sign extension of the eight rows folded into one constant,
  // -(2**32) * (1 + 4 + ... + 4**7) modulo 2**48.
  localparam logic [47:0] SIGN_CONSTANT = 48'hAAAB_0000_0000;

  logic [7:0]      digit_one;
  logic [7:0]      digit_two;
  logic [7:0]      digit_neg;
  logic [47:0]     row [ROWS];

  logic [47:0]     level1_sum [3];
  logic [47:0]     level1_carry [3];
  logic [47:0]     level2_sum [2];
  logic [47:0]     level2_carry [2];
  logic [47:0]     stage1_row [4];

  logic [47:0]     level3_sum;
  logic [47:0]     level3_carry;
  logic [47:0]     level4_sum;
  logic [47:0]     level4_carry;
  logic [16:0]     low_sum;
  logic [15:0]     stage2_low;
  logic            stage2_low_carry;
  logic [31:0]     stage2_sum;
  logic [31:0]     stage2_carry;
  logic [32:0]     high_sum;

  function automatic logic [47:0] csa_sum(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    csa_carry = {majority[46:0], 1'b0};
  endfunction

  // BOOTH DIGITS AND PARTIAL PRODUCTS
  // A digit of zero with its negate bit set gives all ones plus the
  // correction bit, which is zero again, so zero digits need no special case.
  // Each row carries the correction of the row below it in the two free bits
  // under its own offset.
  logic [16:0] coef_extended;

  assign coef_extended = {coef, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [2:0]  triplet;
    logic [32:0] magnitude;
    logic [32:0] selected;

    assign triplet = coef_extended[2*i +: 3];
    assign digit_one[i] = triplet[1] ^ triplet[0];
    assign digit_two[i] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign digit_neg[i] = triplet[2] ^ negate;
    assign magnitude = ({33{digit_one[i]}} & {operand[31], operand}) | ({33{digit_two[i]}} & {operand, 1'b0});
    assign selected = magnitude ^ {33{digit_neg[i]}};

    if (i == 0) begin : g_first
      assign row[i] = {15'd0, ~selected[32], selected[31:0]};
    end
    else begin : g_next
      assign row[i] = {13'd0, ~selected[32], selected[31:0], 1'b0, digit_neg[i-1]} << (2*i - 2);
    end
  end

  assign row[8] = SIGN_CONSTANT | {33'd0, digit_neg[7], 14'd0};

  // STAGE 1 TREE, NINE ROWS TO FOUR
  for (genvar g = 0; g < 3; g++) begin : g_level1
    assign level1_sum[g] = csa_sum(row[3*g], row[3*g+1], row[3*g+2]);
    assign level1_carry[g] = csa_carry(row[3*g], row[3*g+1], row[3*g+2]);
  end

  assign level2_sum[0] = csa_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = csa_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = csa_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = csa_carry(level1_carry[1], level1_sum[2], level1_carry[2]);

  always_ff @(posedge clk) begin
    stage1_row[0] <= level2_sum[0];
    stage1_row[1] <= level2_carry[0];
    stage1_row[2] <= level2_sum[1];
    stage1_row[3] <= level2_carry[1];
  end

  // STAGE 2 TREE, FOUR ROWS TO TWO, LOW ADDER
  assign level3_sum = csa_sum(stage1_row[0], stage1_row[1], stage1_row[2]);
  assign level3_carry = csa_carry(stage1_row[0], stage1_row[1], stage1_row[2]);
  assign level4_sum = csa_sum(level3_sum, level3_carry, stage1_row[3]);
  assign level4_carry = csa_carry(level3_sum, level3_carry, stage1_row[3]);

  // The final adder is split over stages 2 and 3. Stage 2 has only two
  // carry-save levels, so it takes the low 16 bits and passes their carry on.
  assign low_sum = {1'b0, level4_sum[15:0]} + {1'b0, level4_carry[15:0]};

  always_ff @(posedge clk) begin
    stage2_low <= low_sum[15:0];
    stage2_low_carry <= low_sum[16];
    stage2_sum <= level4_sum[47:16];
    stage2_carry <= level4_carry[47:16];
  end

  // STAGE 3 FINAL ADDER
  // The carry from the low half enters through bit 0 of a 33-bit add.
  assign high_sum = {stage2_sum, 1'b1} + {stage2_carry, stage2_low_carry};

  always_ff @(posedge clk) begin
    product <= {high_sum[32:1], stage2_low};
  end

endmodule
