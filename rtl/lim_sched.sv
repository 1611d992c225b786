// Schedule memory of one half and its op fetch.
module lim_sched (
  input  logic        clk,
  input  logic        reset,

  input  logic        fetch,          // from the issue port registers
  input  logic [7:0]  fetch_addr,

  input  logic        config_write_valid,
  input  logic [7:0]  config_write_addr,
  input  logic [31:0] config_write_data,

  output logic        op_valid,
  output logic [31:0] op
);

  logic        enable;
  logic [7:0]  addr;
  logic [31:0] read_data;
  logic        fetched;

  assign enable = fetch | config_write_valid;
  assign addr = config_write_valid ? config_write_addr : fetch_addr;

  lim_ram_256x32 u_ram (
    .clk         (clk),
    .enable      (enable),
    .write_enable(config_write_valid),
    .addr        (addr),
    .write_data  (config_write_data),
    .read_data   (read_data)
  );

  // OP REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      fetched <= 1'b0;
      op_valid <= 1'b0;
    end
    else begin
      fetched <= fetch & ~config_write_valid;
      op_valid <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    if (fetched) begin
      op <= read_data;
    end
  end

endmodule
