// Receive PHY of the SerDes team, ports only: the macro is a black box.
(* blackbox *)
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
endmodule
