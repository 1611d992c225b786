// Staged and active gate bits of the tile's switch branches.
module lim_gate (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         gate_load,      // tile pin
  input  logic [127:0] gate_data,      // tile pin
  input  logic         capture,        // seq_start port register

  output logic [127:0] active
);

  logic         load_q;
  logic [127:0] data_q;
  logic [127:0] staged;
  logic         staged_clk;
  logic         active_clk;
  logic         staged_enable;
  logic         active_enable;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      load_q <= 1'b0;
    end
    else begin
      load_q <= gate_load;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= gate_data;
  end

  // STAGED AND ACTIVE BITS
  // Both gates open through reset so that the synchronous clear lands.
  assign staged_enable = load_q | reset;
  assign active_enable = capture | reset;

  lim_clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (staged_enable),
    .test_enable(scan_enable),
    .gated_clk  (staged_clk)
  );

  lim_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (active_enable),
    .test_enable(scan_enable),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (reset) begin
      staged <= '0;
    end
    else begin
      staged <= data_q;
    end
  end

  always_ff @(posedge active_clk) begin
    if (reset) begin
      active <= '0;
    end
    else begin
      active <= staged;
    end
  end

endmodule
