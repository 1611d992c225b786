module lim_tile_pins_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         seq_start = 1'b0;
  logic         seq_issue = 1'b0;
  logic         seq_phase = 1'b0;
  logic [7:0]   seq_slot = '0;
  logic         seq_flush = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [3:0]   cfg_target = '0;
  logic [7:0]   cfg_addr = '0;
  logic [63:0]  cfg_data = '0;
  logic         prb_req_valid = 1'b0;
  logic [8:0]   prb_req_addr = '0;

  wire  [3:0]   gth_req_valid;
  wire  [39:0]  gth_req_addr;
  wire  [95:0]  srv_rsp_data;
  wire  [23:0]  prb_rsp_data;
  wire          sts_sched_error;
  wire  [7:0]   scan_out;

  // Every gather of these schedules has its valid bit clear, and the top
  // answers such a request with zero, so the gather data is tied to zero and
  // no serve request is sent.
  lim_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .seq_start      (seq_start),
    .seq_issue      (seq_issue),
    .seq_phase      (seq_phase),
    .seq_slot       (seq_slot),
    .seq_flush      (seq_flush),
    .gth_req_valid  (gth_req_valid),
    .gth_req_addr   (gth_req_addr),
    .gth_rsp_data   (96'd0),
    .srv_req_valid  (4'd0),
    .srv_req_word   (24'd0),
    .srv_rsp_data   (srv_rsp_data),
    .cfg_valid      (cfg_valid),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .gate_load      (1'b0),
    .gate_data      (128'd0),
    .prb_req_valid  (prb_req_valid),
    .prb_req_addr   (prb_req_addr),
    .prb_rsp_data   (prb_rsp_data),
    .sts_sched_error(sts_sched_error),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CLOCK AND WATCHDOG
  real   period_ns = 0.8888;
  string test;
  int    misses = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(period_ns * 4000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic miss(input string reason);
    $display("BENCH FAIL %s", reason);
    misses++;
  endtask

  // EDGE COUNT AND ERROR PULSES
  // Inputs change at falling edges, so an input set while edge_count is e is
  // sampled at edge e + 1.
  int edge_count = 0;
  int error_cycles = 0;
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (reset_done && sts_sched_error === 1'b1)
      error_cycles++;
    else if (reset_done && sts_sched_error !== 1'b0)
      miss("sts_sched_error unknown after reset");
  end

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic wait_for_edge(input int target);
    while (edge_count < target)
      tick();
  endtask

  // MEMORY WORDS AND OPS
  function automatic logic [63:0] node_word(input int voltage, input int alpha, input int beta);
    return {8'd0, 16'(beta), 16'(alpha), 24'(voltage)};
  endfunction

  // Both ports close a node with no branch (valid clear, last set).
  localparam logic [31:0] CLOSE_BOTH = 32'h0080_0400;
  localparam logic [31:0] NO_CLOSE = 32'h0000_0000;
  localparam int NODE_OPS = 128;

  task automatic config_write(input int target, input int addr, input logic [63:0] data);
    cfg_valid = 1'b1;
    cfg_target = 4'(target);
    cfg_addr = 8'(addr);
    cfg_data = data;
    tick();
    cfg_valid = 1'b0;
  endtask

  // TEST NODES
  // Node n stands in node bank n / 4, word n % 4. A node with no branch has
  // SumI = 0, so its new V is alpha * V rounded half up and saturated.
  localparam int NODES = 16;

  int voltage [NODES] = '{1000, -2000, 8388607, 77777,
                          -4096, 12345, -8388608, 500000,
                          3, -123456, 4000000, -99,
                          2222, -7777777, 65536, 31};
  int alpha [NODES] = '{8192, 12000, -16384, -16384,
                        12288, -8192, 8000, 4096,
                        20000, 10000, 20000, -32768,
                        15000, 24000, -12000, 30000};

  function automatic int updated(input int n);
    longint total;
    total = (longint'(alpha[n]) * voltage[n] + 8192) >>> 14;
    if (total > 8388607)
      total = 8388607;
    if (total < -8388608)
      total = -8388608;
    return int'(total);
  endfunction

  function automatic logic [8:0] node_address(input int n);
    return {1'b0, 2'(n / 4), 6'(n % 4)};
  endfunction

  task automatic load_nodes();
    for (int n = 0; n < NODES; n++)
      config_write(n / 4, n % 4, node_word(voltage[n], alpha[n], 16'h1234));
  endtask

  // STEP CONTROL
  task automatic capture();
    seq_start = 1'b1;
    tick();
    seq_start = 1'b0;
    repeat (3) tick();
    seq_phase = 1'b1;
    repeat (2) tick();
  endtask

  task automatic issue(input int slot);
    seq_issue = 1'b1;
    seq_slot = 8'(slot);
    tick();
    seq_issue = 1'b0;
  endtask

  // Returns the edge that samples the flush.
  task automatic flush(output int flush_edge);
    seq_flush = 1'b1;
    flush_edge = edge_count + 1;
    tick();
    seq_flush = 1'b0;
  endtask

  task automatic end_step();
    repeat (20) tick();
    seq_phase = 1'b0;
    repeat (2) tick();
  endtask

  // PROBES
  // A request sampled at edge p is on prb_rsp_data after edge p + 2, and it is
  // checked at the falling edge after that, one request a cycle.
  task automatic probe_nodes(input int expected [NODES], input string test);
    for (int i = 0; i < NODES + 2; i++) begin
      prb_req_valid = (i < NODES);
      prb_req_addr = node_address(i % NODES);
      tick();
      if (i >= 2 && prb_rsp_data !== 24'(expected[i - 2]))
        miss($sformatf("%s: node %0d reads %0d, expected %0d", test, i - 2,
                       $signed(prb_rsp_data), expected[i - 2]));
    end
    prb_req_valid = 1'b0;
  endtask

  // GAP BETWEEN NODE SLOTS
  // A held close waits for the next slot or the flush, also across cycles
  // without a slot, so a double close in the slot after a gap still finds the
  // register full. Each lane then drops its port 1 close once, that node keeps
  // its V, and sts_sched_error pulses once a lane, in different cycles. A gap
  // cycle stands before slots 1 and 2.
  //   slot   lane 0 (banks 0, 1)                lane 1 (banks 2, 3)
  //   0      0 and 4 close, 4 held              none
  //   1      4 finishes, 1 held, 5 dropped      8 and 12 close, 12 held
  //   2      1 finishes                         12 finishes, 9 held, 13 dropped
  //   flush  none                               9 finishes
  task automatic test_gap();
    int expected [NODES];
    int flush_edge;
    config_write(10, NODE_OPS + 0, 64'(CLOSE_BOTH));
    config_write(10, NODE_OPS + 1, 64'(CLOSE_BOTH));
    config_write(10, NODE_OPS + 2, 64'(NO_CLOSE));
    config_write(11, NODE_OPS + 0, 64'(NO_CLOSE));
    config_write(11, NODE_OPS + 1, 64'(CLOSE_BOTH));
    config_write(11, NODE_OPS + 2, 64'(CLOSE_BOTH));
    load_nodes();
    repeat (2) tick();

    error_cycles = 0;
    capture();
    issue(0);
    tick();
    issue(1);
    tick();
    issue(2);
    flush(flush_edge);
    end_step();

    if (error_cycles != 2)
      miss($sformatf("gap: sts_sched_error high for %0d cycles, expected two one-cycle pulses", error_cycles));
    for (int n = 0; n < NODES; n++)
      expected[n] = (n % 4 <= 1 && n != 5 && n != 13) ? updated(n) : voltage[n];
    probe_nodes(expected, "gap");
  endtask

  // FLUSH WRITE-BACK
  // Slot 0 closes nodes 0 and 4 in lane 0 and nodes 8 and 12 in lane 1,
  // holding 4 and 12, and the flush in the next cycle finishes them. With the
  // flush sampled at edge m, slot 0's own closes write back at edge m + 15 and
  // the held ones at m + 16, like a slot issued with the flush. A probe
  // sampled at edge p reads its bank after edge p, so nodes 0 and 4 are
  // probed at the first edges that must see their new V.
  task automatic test_flush();
    int expected [NODES];
    int flush_edge;
    int order [4] = '{0, 4, 12, 8};
    config_write(10, NODE_OPS + 0, 64'(CLOSE_BOTH));
    config_write(11, NODE_OPS + 0, 64'(CLOSE_BOTH));
    load_nodes();
    repeat (2) tick();

    error_cycles = 0;
    capture();
    issue(0);
    flush(flush_edge);

    wait_for_edge(flush_edge + 14);
    for (int i = 0; i < 6; i++) begin
      prb_req_valid = (i < 4);
      prb_req_addr = node_address(order[i % 4]);
      tick();
      if (i >= 2 && prb_rsp_data !== 24'(updated(order[i - 2])))
        miss($sformatf("flush: node %0d sampled at flush + %0d reads %0d, expected %0d",
                       order[i - 2], 13 + i, $signed(prb_rsp_data), updated(order[i - 2])));
    end
    prb_req_valid = 1'b0;
    end_step();

    if (error_cycles != 0)
      miss($sformatf("flush: sts_sched_error high for %0d cycles, expected none", error_cycles));
    for (int n = 0; n < NODES; n++)
      expected[n] = (n % 4 == 0) ? updated(n) : voltage[n];
    probe_nodes(expected, "flush");
  endtask

  // MAIN SEQUENCE
  // The tile reset is the top's pipelined copy of rst_n, held for 24 cycles.
  initial begin
    repeat (24) tick();
    rst_n = 1'b1;
    repeat (2) tick();
    reset_done = 1'b1;

    if (!$value$plusargs("test=%s", test))
      test = "";
    case (test)
      "gap": test_gap();
      "flush": test_flush();
      default: miss($sformatf("unknown test '%s'", test));
    endcase

    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d misses", misses);
    $finish;
  end

endmodule
