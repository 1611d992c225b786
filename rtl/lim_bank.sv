// State bank: one 64 x 64 register file with its read and write muxes.
module lim_bank (
  input  logic        clk,
  input  logic        reset,

  input  logic        serve_valid,
  input  logic [5:0]  serve_word,
  input  logic        local_valid,
  input  logic [5:0]  local_word,
  input  logic        probe_valid,
  input  logic [5:0]  probe_word,

  input  logic        lane_write_valid,
  input  logic [5:0]  lane_write_word,
  input  logic [23:0] lane_write_data,
  input  logic        config_write_valid,
  input  logic [5:0]  config_write_word,
  input  logic [63:0] config_write_data,

  output logic [63:0] read_data,
  output logic        read_served     // read_data holds a serve read
);

  localparam logic [63:0] STATE_MASK = 64'h0000_0000_00FF_FFFF;

  logic        read_enable;
  logic [5:0]  read_addr;
  logic        write_enable;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // READ MUX
  // Probe before local before serve. The schedule keeps them apart, and the
  // serve word arrives late from the spine, so it takes the last mux input.
  assign read_enable = probe_valid | local_valid | serve_valid;
  assign read_addr = probe_valid ? probe_word : (local_valid ? local_word : serve_word);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_served <= 1'b0;
    end
    else begin
      read_served <= serve_valid & ~probe_valid & ~local_valid;
    end
  end

  // WRITE MUX
  // Lane write-back touches the state field alone, so the coefficients and
  // sources in the upper bits keep their values.
  assign write_enable = lane_write_valid | config_write_valid;
  assign write_addr = lane_write_valid ? lane_write_word : config_write_word;
  assign write_data = lane_write_valid ? {40'd0, lane_write_data} : config_write_data;
  assign write_mask = lane_write_valid ? STATE_MASK : '1;

  lim_ram_64x64_1r1w u_ram (
    .clk         (clk),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .write_enable(write_enable),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_mask  (write_mask)
  );

endmodule
