// Reset synchronizers of both domains, lock qualification and the pipelined reset of the tiles.
module lim_reset (
  input  logic       clk,
  input  logic       link_clk,
  input  logic       rst_n,
  input  logic       link_rst_n,
  input  logic       rx_locked,
  output logic       core_reset_n,        // rst_n seen by clk
  output logic       core_link_reset_n,   // link reset or lock loss seen by clk
  output logic       core_phy_reset_n,    // link_rst_n alone seen by clk
  output logic       link_reset_n,        // link reset or lock loss seen by link_clk
  output logic       link_core_reset_n,   // rst_n seen by link_clk
  output logic [3:0] tile_reset_n
);

  // LINK DOMAIN
  logic link_port_n;
  logic lock_seen;

  lim_sync #(.WIDTH(1)) u_sync_link (
    .clk(link_clk),
    .d  (link_rst_n),
    .q  (link_port_n)
  );

  lim_sync #(.WIDTH(1)) u_sync_lock (
    .clk(link_clk),
    .d  (rx_locked),
    .q  (lock_seen)
  );

  lim_sync #(.WIDTH(1)) u_sync_link_core (
    .clk(link_clk),
    .d  (rst_n),
    .q  (link_core_reset_n)
  );

  // LOCK QUALIFICATION
  // The lock counts as lost once rx_locked is seen low at 4 link clock edges
  // in a row, and both domains take that one register's decision, so a
  // shorter dip resets neither.
  logic [1:0] lock_low_count;
  logic       lock_lost;

  always_ff @(posedge link_clk) begin
    if (!link_port_n) begin
      lock_low_count <= '0;
      lock_lost <= 1'b1;
    end else if (lock_seen) begin
      lock_low_count <= '0;
      lock_lost <= 1'b0;
    end else if (lock_low_count == 2'd3) begin
      lock_lost <= 1'b1;
    end else begin
      lock_low_count <= lock_low_count + 2'd1;
    end
  end

  assign link_reset_n = link_port_n && !lock_lost;

  // CORE DOMAIN
  lim_sync #(.WIDTH(1)) u_sync_core (
    .clk(clk),
    .d  (rst_n),
    .q  (core_reset_n)
  );

  lim_sync #(.WIDTH(1)) u_sync_core_link (
    .clk(clk),
    .d  (link_rst_n && !lock_lost),
    .q  (core_link_reset_n)
  );

  lim_sync #(.WIDTH(1)) u_sync_core_phy (
    .clk(clk),
    .d  (link_rst_n),
    .q  (core_phy_reset_n)
  );

  // TILE RESET PIPELINE
  logic tile_reset_common_n;

  always_ff @(posedge clk) begin
    tile_reset_common_n <= core_reset_n;
    tile_reset_n <= {4{tile_reset_common_n}};
  end

endmodule
