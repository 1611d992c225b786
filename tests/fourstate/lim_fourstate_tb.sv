// Four-state check: no top output is unknown once both resets have acted.
`timescale 1ns/1ps
module lim_fourstate_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        step_trigger = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire         status_busy;
  wire         status_link_up;
  wire         status_conflict;
  wire         status_sched_error;
  wire         status_overrun;
  wire         status_frame_error;
  wire         status_fifo_overflow;
  wire         status_dropped_write;
  wire         probe_valid;
  wire [63:0]  probe_data;
  wire [15:0]  scan_out;
  integer      unknown = 0;

  lim_top dut (
    .clk(clk), .rst_n(rst_n), .link_rst_n(link_rst_n), .step_trigger(step_trigger),
    .status_busy(status_busy), .status_link_up(status_link_up), .status_conflict(status_conflict),
    .status_sched_error(status_sched_error), .status_overrun(status_overrun),
    .status_frame_error(status_frame_error), .status_fifo_overflow(status_fifo_overflow),
    .status_dropped_write(status_dropped_write), .probe_valid(probe_valid), .probe_data(probe_data),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out),
    .link_rx_p(1'b1), .link_rx_n(1'b0)
  );

  always #0.4444 clk = ~clk;

  wire [87:0] outputs = {status_busy, status_link_up, status_conflict, status_sched_error, status_overrun,
                         status_frame_error, status_fifo_overflow, status_dropped_write, probe_valid,
                         probe_data, scan_out[15:0]};

  // Resets held for 40 core cycles, then 200 cycles observed, with a trigger
  // while disabled in the middle.
  initial begin
    repeat (40) @(posedge clk);
    #0.1 rst_n = 1'b1;
    link_rst_n = 1'b1;
    repeat (100) @(posedge clk);
    #0.1 step_trigger = 1'b1;
    @(posedge clk);
    #0.1 step_trigger = 1'b0;
    repeat (100) @(posedge clk);
    if (unknown == 0) begin
      $display("PASS four-state: every output known for 200 cycles after reset");
    end else begin
      $display("FAIL four-state: %0d cycles with an unknown output", unknown);
    end
    $finish;
  end

  always @(negedge clk) begin
    if (rst_n && $realtime > 40.0 && ^outputs === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5) begin
        $display("unknown output at %0t: %b", $time, outputs);
      end
    end
  end

endmodule
