// Reset synchronizers of both domains and the pipelined reset of the tiles.
module lim_reset (
  input  logic       clk,
  input  logic       link_clk,
  input  logic       rst_n,
  input  logic       link_rst_n,
  input  logic       rx_locked,
  output logic       core_reset_n,        // rst_n seen by clk
  output logic       core_link_reset_n,   // link reset or lock loss seen by clk
  output logic       link_reset_n,        // link reset or lock loss seen by link_clk
  output logic       link_core_reset_n,   // rst_n seen by link_clk
  output logic [3:0] tile_reset_n
);

  logic link_ready;

  assign link_ready = link_rst_n & rx_locked;

  // CORE DOMAIN
  lim_sync #(.WIDTH(1)) u_sync_core (
    .clk(clk),
    .d  (rst_n),
    .q  (core_reset_n)
  );

  lim_sync #(.WIDTH(1)) u_sync_core_link (
    .clk(clk),
    .d  (link_ready),
    .q  (core_link_reset_n)
  );

  // LINK DOMAIN
  lim_sync #(.WIDTH(1)) u_sync_link (
    .clk(link_clk),
    .d  (link_ready),
    .q  (link_reset_n)
  );

  lim_sync #(.WIDTH(1)) u_sync_link_core (
    .clk(link_clk),
    .d  (rst_n),
    .q  (link_core_reset_n)
  );

  // TILE RESET PIPELINE
  logic tile_reset_common_n;

  always_ff @(posedge clk) begin
    tile_reset_common_n <= core_reset_n;
    tile_reset_n <= {4{tile_reset_common_n}};
  end

endmodule
