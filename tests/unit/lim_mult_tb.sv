module lim_mult_tb;

  localparam int LATENCY = 3;

  logic               clk = 1'b0;
  logic signed [15:0] coef;
  logic signed [31:0] operand;
  logic               negate;
  logic signed [47:0] product;

  logic signed [47:0] expected [$];
  longint             checked = 0;
  longint             errors = 0;

  lim_mult dut (
    .clk    (clk),
    .coef   (coef),
    .operand(operand),
    .negate (negate),
    .product(product)
  );

  always #1 clk = ~clk;

  // CHECKER
  // The product of the operands presented before edge n is valid after edge
  // n + LATENCY - 1, so the queue is primed with LATENCY unchecked entries.
  always @(posedge clk) begin
    logic signed [47:0] want;
    expected.push_back(negate ? -(48'(coef) * 48'(operand)) : 48'(coef) * 48'(operand));
    if (expected.size() > LATENCY) begin
      want = expected.pop_front();
      checked++;
      if (product !== want) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL product %0d, expected %0d", product, want);
        end
      end
    end
  end

  task automatic apply(input logic signed [15:0] c, input logic signed [31:0] x, input logic n);
    coef <= c;
    operand <= x;
    negate <= n;
    @(posedge clk);
  endtask

  localparam int CORNERS = 14;
  logic signed [31:0] corner_operand [CORNERS] = '{
    32'sh0000_0000, 32'sh0000_0001, 32'shFFFF_FFFF, 32'sh7FFF_FFFF,
    32'sh8000_0000, 32'sh8000_0001, 32'sh4000_0000, 32'shC000_0000,
    32'sh5555_5555, 32'shAAAA_AAAA, 32'sh007F_FFFF, 32'shFF80_0000,
    32'sh3FFF_FFFF, 32'shC000_0001
  };
  logic signed [15:0] corner_coef [10] = '{
    16'sh0000, 16'sh0001, 16'shFFFF, 16'sh7FFF, 16'sh8000,
    16'sh8001, 16'sh4000, 16'shC000, 16'sh5555, 16'shAAAA
  };

  initial begin
    coef = '0;
    operand = '0;
    negate = 1'b0;
    @(posedge clk);

    // Every coefficient against the corner operands, both signs.
    for (int c = 0; c < 65536; c++) begin
      for (int k = 0; k < CORNERS; k++) begin
        apply(16'(c), corner_operand[k], 1'b0);
        apply(16'(c), corner_operand[k], 1'b1);
      end
    end

    // Corner coefficients against random operands.
    for (int k = 0; k < 10; k++) begin
      for (int r = 0; r < 20000; r++) begin
        apply(corner_coef[k], 32'($urandom), 1'($urandom));
      end
    end

    // Random operands.
    for (int r = 0; r < 1000000; r++) begin
      apply(16'($urandom), 32'($urandom), 1'($urandom));
    end

    repeat (LATENCY + 1) @(posedge clk);
    if (errors == 0 && checked > 0) begin
      $display("PASS lim_mult: %0d products checked", checked);
    end
    else begin
      $display("FAIL lim_mult: %0d of %0d products wrong", errors, checked);
    end
    $finish;
  end

endmodule
