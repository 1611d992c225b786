// Idle receive PHY for the four-state check: clock and lock, no words.
`timescale 1ns/1ps
module serdes_rx_phy (
  output logic         rx_clk,
  output logic         rx_valid,
  output logic [127:0] rx_data,
  output logic         rx_locked,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,
  input  logic         rst_n,
  input  logic         rx_p,
  input  logic         rx_n
);

  initial begin
    rx_clk = 1'b0;
    forever #1.6 rx_clk = ~rx_clk;
  end

  assign rx_valid = 1'b0;
  assign rx_data = '0;
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;

  always @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_locked <= 1'b0;
    end else begin
      rx_locked <= 1'b1;
    end
  end

endmodule
