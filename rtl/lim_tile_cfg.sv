// Configuration port of the tile: writes into its twelve memories.
module lim_tile_cfg (
  input  logic        clk,
  input  logic        reset,

  input  logic        cfg_valid,        // tile pins
  input  logic [3:0]  cfg_target,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_data,

  output logic [3:0]  node_write,
  output logic [3:0]  branch_write,
  output logic [1:0]  coef_write,
  output logic [1:0]  sched_write,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);

  logic       valid_q;
  logic [3:0] target_q;
  logic       bank_range;
  logic       coef_range;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end
    else begin
      valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    target_q <= cfg_target;
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  // TARGET DECODE
  // Targets 12 to 15 and addresses past a memory's depth match nothing.
  assign bank_range = (write_addr[7:6] == 2'd0);
  assign coef_range = ~write_addr[7];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      node_write[b] = valid_q & bank_range & (target_q == 4'(b));
      branch_write[b] = valid_q & bank_range & (target_q == 4'(4 + b));
    end
    for (int h = 0; h < 2; h++) begin
      coef_write[h] = valid_q & coef_range & (target_q == 4'(8 + h));
      sched_write[h] = valid_q & (target_q == 4'(10 + h));
    end
  end

endmodule
