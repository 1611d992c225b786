module lim_tile_tb #(
  parameter int LANES = 2
);

  logic         clk = 1'b0;
  logic         rst_n;
  logic         seq_start;
  logic         seq_issue;
  logic         seq_phase;
  logic [7:0]   seq_slot;
  logic         seq_flush;
  logic [3:0]   gth_req_valid;
  logic [39:0]  gth_req_addr;
  logic [95:0]  gth_rsp_data;
  logic [3:0]   srv_req_valid;
  logic [23:0]  srv_req_word;
  logic [95:0]  srv_rsp_data;
  logic         cfg_valid;
  logic [3:0]   cfg_target;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_data;
  logic         gate_load;
  logic [127:0] gate_data;
  logic         prb_req_valid;
  logic [8:0]   prb_req_addr;
  logic [23:0]  prb_rsp_data;
  logic         sts_sched_error;
  logic [7:0]   scan_out;

  int errors = 0;

  lim_tile #(
    .LANES(LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .seq_start      (seq_start),
    .seq_issue      (seq_issue),
    .seq_phase      (seq_phase),
    .seq_slot       (seq_slot),
    .seq_flush      (seq_flush),
    .gth_req_valid  (gth_req_valid),
    .gth_req_addr   (gth_req_addr),
    .gth_rsp_data   (gth_rsp_data),
    .srv_req_valid  (srv_req_valid),
    .srv_req_word   (srv_req_word),
    .srv_rsp_data   (srv_rsp_data),
    .cfg_valid      (cfg_valid),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .gate_load      (gate_load),
    .gate_data      (gate_data),
    .prb_req_valid  (prb_req_valid),
    .prb_req_addr   (prb_req_addr),
    .prb_rsp_data   (prb_rsp_data),
    .sts_sched_error(sts_sched_error),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #1 clk = ~clk;

  // LOOPBACK CROSSBAR
  // Request input and output registers, the tile's serve path, then response
  // input and output registers: data of a request launched at edge n is on
  // gth_rsp_data after edge n + 6. The lowest port wins a bank.
  logic [3:0]       xbar_in_valid;
  logic [39:0]      xbar_in_addr;
  logic [3:0]       winner;
  logic [3:0][1:0]  winner_bank;
  logic [3:0]       winner_d1;
  logic [3:0][1:0]  winner_bank_d1;
  logic [3:0]       winner_d2;
  logic [3:0][1:0]  winner_bank_d2;
  logic [95:0]      response_in;
  int               conflicts = 0;

  always @(posedge clk) begin
    logic [3:0]      next_valid;
    logic [23:0]     next_word;
    logic [3:0]      next_winner;
    logic [3:0][1:0] next_bank;
    xbar_in_valid <= gth_req_valid;
    xbar_in_addr <= gth_req_addr;
    next_valid = '0;
    next_word = '0;
    next_winner = '0;
    next_bank = '0;
    for (int p = 0; p < 4; p++) begin
      logic [1:0] bank;
      bank = xbar_in_addr[10*p+6 +: 2];
      if (xbar_in_valid[p]) begin
        if (xbar_in_addr[10*p+8 +: 2] != 2'd0) begin
          $display("FAIL port %0d requested tile %0d", p, xbar_in_addr[10*p+8 +: 2]);
          errors++;
        end
        if (next_valid[bank]) begin
          conflicts++;
        end
        else begin
          next_valid[bank] = 1'b1;
          next_word[6*bank +: 6] = xbar_in_addr[10*p +: 6];
          next_winner[p] = 1'b1;
          next_bank[p] = bank;
        end
      end
    end
    srv_req_valid <= next_valid;
    srv_req_word <= next_word;
    winner <= next_winner;
    winner_bank <= next_bank;
    winner_d1 <= winner;
    winner_bank_d1 <= winner_bank;
    winner_d2 <= winner_d1;
    winner_bank_d2 <= winner_bank_d1;
    for (int p = 0; p < 4; p++) begin
      response_in[24*p +: 24] <= winner_d2[p] ? srv_rsp_data[24*winner_bank_d2[p] +: 24] : 24'd0;
    end
    gth_rsp_data <= response_in;
  end

  // LATENCY MONITORS
  // Edges are counted from the first issue port register load. A register
  // loaded at edge e is seen at the posedge after it.
  int cycle = 0;
  int issue_edge = -1;
  int request_edge = -1;
  int write_edge = -1;
  int error_pulses = 0;
  int error_edge = -1;
  int drop_issue_edge = -1;
  logic branch_write_seen;

  assign branch_write_seen = dut.g_bank[0].u_branch.u_ram.u_macro.wen_in
                           | dut.g_bank[1].u_branch.u_ram.u_macro.wen_in
                           | dut.g_bank[2].u_branch.u_ram.u_macro.wen_in
                           | dut.g_bank[3].u_branch.u_ram.u_macro.wen_in;

  always @(posedge clk) begin
    cycle++;
    if (issue_edge < 0 && dut.issue_q) begin
      issue_edge = cycle - 1;
    end
    if (request_edge < 0 && gth_req_valid != '0) begin
      request_edge = cycle - 1;
    end
    if (write_edge < 0 && branch_write_seen && !dut.u_cfg.valid_q) begin
      write_edge = cycle;
    end
    if (dut.issue_q && dut.phase_q && dut.slot_q == 8'd6) begin
      drop_issue_edge = cycle - 1;
    end
    if (sts_sched_error) begin
      error_pulses++;
      error_edge = cycle - 1;
    end
  end

  // DRIVERS
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic config_write(input int target, input int addr, input logic [63:0] data);
    cfg_valid = 1'b1;
    cfg_target = 4'(target);
    cfg_addr = 8'(addr);
    cfg_data = data;
    tick();
    cfg_valid = 1'b0;
  endtask

  function automatic logic [63:0] node_word(input int voltage, input int alpha, input int beta);
    return {8'd0, 16'(beta), 16'(alpha), 24'(voltage)};
  endfunction

  function automatic logic [63:0] branch_word(input int current, input int source);
    return {16'd0, 24'(source), 24'(current)};
  endfunction

  function automatic logic [63:0] coef_word(input int gamma0, input int delta0, input int gamma1, input int delta1);
    return {16'(delta1), 16'(gamma1), 16'(delta0), 16'(gamma0)};
  endfunction

  function automatic logic [31:0] branch_op(input int index, input int from_node, input int to_node);
    logic [31:0] op;
    op = '0;
    op[29] = 1'b1;
    op[28:22] = 7'(index);
    op[21] = (from_node >= 0);
    op[20:11] = (from_node >= 0) ? 10'(from_node) : 10'd0;
    op[10] = (to_node >= 0);
    op[9:0] = (to_node >= 0) ? 10'(to_node) : 10'd0;
    return op;
  endfunction

  // A gather is {valid, sign, last, address}.
  function automatic logic [12:0] gather(input bit valid, input bit sign, input bit last, input int address);
    return {valid, sign, last, 10'(address)};
  endfunction

  function automatic logic [31:0] node_op(input logic [12:0] port0, input logic [12:0] port1);
    return {6'd0, port1, port0};
  endfunction

  // TEST CIRCUIT
  // Global addresses {tile, bank, word}. Half 0 holds nodes N0, N1, N5, N6,
  // N8 in node bank 0 and N2, N3, N4 in node bank 1, and branches B0, B1 in
  // branch bank 0 and B2, B3, B4 in branch bank 1. Half 1 holds M0, M1 and
  // C0, C1. B0 and C0 are switch branches whose gate bits are set.
  localparam int N0 = 0;
  localparam int N1 = 1;
  localparam int N5 = 2;
  localparam int N6 = 3;
  localparam int N8 = 4;
  localparam int N2 = 64;
  localparam int N3 = 65;
  localparam int N4 = 66;
  localparam int M0 = 128;
  localparam int M1 = 192;
  localparam int B0 = 0;
  localparam int B1 = 1;
  localparam int B2 = 64;
  localparam int B3 = 65;
  localparam int B4 = 66;
  localparam int C0 = 128;
  localparam int C1 = 192;
  localparam int NONE = -1;

  localparam logic [127:0] GATES = (128'd1 << 0) | (128'd1 << 64) | (128'd1 << 5) | (128'd1 << 127);

  task automatic load_circuit();
    // Node banks 0 to 3: V, alpha, beta.
    config_write(0, 0, node_word(1000, 16384, 8192));
    config_write(0, 1, node_word(-2000, 15000, -3000));
    config_write(0, 2, node_word(8388607, 32767, 100));
    config_write(0, 3, node_word(-8000000, -32768, 7));
    config_write(0, 4, node_word(12345, 12288, 5000));
    config_write(1, 0, node_word(500000, 16000, 4000));
    config_write(1, 1, node_word(-123456, 16384, 20000));
    config_write(1, 2, node_word(77777, 10000, 1000));
    config_write(2, 0, node_word(-4096, 16384, 16384));
    config_write(3, 0, node_word(3, 8192, 0));

    // Branch banks 0 to 3: I, E.
    config_write(4, 0, branch_word(1000, 0));
    config_write(4, 1, branch_word(-5000, 300));
    config_write(5, 0, branch_word(8000000, 8000000));
    config_write(5, 1, branch_word(-8000000, -8388608));
    config_write(5, 2, branch_word(42, 7));
    config_write(6, 0, branch_word(-700, 50));
    config_write(7, 0, branch_word(-3, 0));

    // Coefficients by local branch index.
    config_write(8, 0, coef_word(16384, 100, 8000, 2000));
    config_write(8, 1, coef_word(15000, -1200, 1, 1));
    config_write(8, 64, coef_word(32767, 32767, 0, 0));
    config_write(8, 65, coef_word(32767, 32767, 0, 0));
    config_write(8, 66, coef_word(16384, 1, 0, 0));
    config_write(9, 0, coef_word(100, 100, 16384, 16384));
    config_write(9, 64, coef_word(8192, 0, 0, 0));

    // Writes past a memory's depth and to targets 12 to 15 are ignored.
    config_write(0, 64, 64'hDEAD_BEEF_DEAD_BEEF);
    config_write(4, 128, 64'hDEAD_BEEF_DEAD_BEEF);
    config_write(8, 128, 64'hDEAD_BEEF_DEAD_BEEF);
    config_write(12, 0, 64'hDEAD_BEEF_DEAD_BEEF);
    config_write(15, 1, 64'hDEAD_BEEF_DEAD_BEEF);

    // Schedule of half 0: five branch slots, seven node slots.
    config_write(10, 0, 64'(branch_op(B0 % 128, N0, N2)));
    config_write(10, 1, 64'(branch_op(B1 % 128, N1, N2)));
    config_write(10, 2, 64'(branch_op(B2 % 128, N2, NONE)));
    config_write(10, 3, 64'(branch_op(B3 % 128, NONE, N3)));
    config_write(10, 4, 64'(branch_op(B4 % 128, N3, N5)));
    config_write(10, 128, 64'(node_op(gather(1, 0, 0, B0), gather(1, 0, 0, B2))));
    config_write(10, 129, 64'(node_op(gather(1, 1, 1, C0), gather(1, 1, 0, B0))));
    config_write(10, 130, 64'(node_op(gather(0, 0, 0, 0), gather(1, 1, 1, B1))));
    config_write(10, 131, 64'(node_op(gather(1, 0, 1, B1), gather(1, 1, 0, B3))));
    config_write(10, 132, 64'(node_op(gather(1, 1, 1, B4), gather(0, 0, 0, 0))));
    // N6 closes and N3 is held.
    config_write(10, 133, 64'(node_op(gather(0, 0, 1, 0), gather(1, 0, 1, B4))));
    // N3 finishes, N8 is held and N4 is dropped. The flush finishes N8.
    config_write(10, 134, 64'(node_op(gather(0, 0, 1, 0), gather(0, 0, 1, 0))));

    // Schedule of half 1.
    config_write(11, 0, 64'(branch_op(C1 % 128, M1, M0)));
    config_write(11, 1, 64'd0);
    config_write(11, 2, 64'(branch_op(C0 % 128, M0, N0)));
    config_write(11, 3, 64'd0);
    config_write(11, 4, 64'd0);
    config_write(11, 128, 64'(node_op(gather(1, 1, 0, C1), gather(0, 0, 0, 0))));
    config_write(11, 129, 64'(node_op(gather(0, 0, 0, 0), gather(1, 0, 1, C1))));
    config_write(11, 130, 64'(node_op(gather(1, 0, 1, C0), gather(0, 0, 0, 0))));
    for (int s = 131; s <= 134; s++) begin
      config_write(11, s, 64'd0);
    end
  endtask

  task automatic load_gates(input logic [127:0] gates);
    gate_load = 1'b1;
    gate_data = gates;
    tick();
    gate_load = 1'b0;
    gate_data = ~gates;
  endtask

  // STEP SEQUENCE
  // Capture, three idle cycles, branch slots, a 16-cycle drain, node slots,
  // the flush cycle and another drain. One lane runs half 0 then half 1.
  localparam int SLOTS_BRANCH = 5;
  localparam int SLOTS_NODE = 7;

  task automatic issue(input bit phase, input int slot);
    seq_issue = 1'b1;
    seq_phase = phase;
    seq_slot = 8'(slot);
    tick();
    seq_issue = 1'b0;
  endtask

  task automatic run_step(input bit disturb_gates);
    seq_start = 1'b1;
    tick();
    seq_start = 1'b0;
    if (disturb_gates) begin
      load_gates('1);
    end
    else begin
      tick();
    end
    repeat (2) tick();
    seq_phase = 1'b0;
    for (int h = 0; h < 3 - LANES; h++) begin
      for (int s = 0; s < SLOTS_BRANCH; s++) begin
        issue(1'b0, 128 * h + s);
      end
    end
    repeat (16) tick();
    seq_phase = 1'b1;
    for (int h = 0; h < 3 - LANES; h++) begin
      for (int s = 0; s < SLOTS_NODE; s++) begin
        issue(1'b1, 128 * h + s);
      end
    end
    seq_flush = 1'b1;
    tick();
    seq_flush = 1'b0;
    repeat (16) tick();
  endtask

  // PROBES
  // A probe sampled at edge m is checked after edge m + 2, one a cycle.
  localparam int NODES = 10;
  localparam int BRANCHES = 7;

  int node_address [NODES] = '{N0, N1, N2, N3, N4, N5, N6, N8, M0, M1};
  string node_name [NODES] = '{"N0", "N1", "N2", "N3", "N4", "N5", "N6", "N8", "M0", "M1"};
  int branch_address [BRANCHES] = '{B0, B1, B2, B3, B4, C0, C1};
  string branch_name [BRANCHES] = '{"B0", "B1", "B2", "B3", "B4", "C0", "C1"};

  int node_step1 [NODES] = '{28340, 4059, -1566617, -8388608, 77777, 8388607, 8388607, 9259, 1649, 2};
  int branch_step1 [BRANCHES] = '{-60425, 32168, 8388607, -8388608, -478, -5746, -1};
  int node_step2 [NODES] = '{-70450, -11960, -3558470, -8388608, 77777, 8388607, -8388608, 6944, 34036, 1};
  int branch_step2 [BRANCHES] = '{165193, -85611, 8388607, -8388608, -1502, -32387, 0};

  task automatic probe_all(input int step);
    logic [8:0] address [NODES + BRANCHES];
    int         expected [NODES + BRANCHES];
    string      name [NODES + BRANCHES];
    int         total;
    total = NODES + BRANCHES;
    for (int i = 0; i < NODES; i++) begin
      address[i] = {1'b0, 8'(node_address[i])};
      expected[i] = (step == 1) ? node_step1[i] : node_step2[i];
      name[i] = node_name[i];
    end
    for (int i = 0; i < BRANCHES; i++) begin
      address[NODES + i] = {1'b1, 8'(branch_address[i])};
      expected[NODES + i] = (step == 1) ? branch_step1[i] : branch_step2[i];
      name[NODES + i] = branch_name[i];
    end
    for (int i = 0; i < total + 2; i++) begin
      if (i < total) begin
        prb_req_valid = 1'b1;
        prb_req_addr = address[i];
      end
      else begin
        prb_req_valid = 1'b0;
      end
      tick();
      // Just after edge m + 2 for the request sampled at edge m = this tick - 2.
      if (i >= 2) begin
        if (prb_rsp_data !== 24'(expected[i - 2])) begin
          $display("FAIL step %0d %s: read %0d, expected %0d", step, name[i - 2], $signed(prb_rsp_data), expected[i - 2]);
          errors++;
        end
      end
    end
    prb_req_valid = 1'b0;
  endtask

  // MAIN SEQUENCE
  initial begin
    rst_n = 1'b0;
    seq_start = 1'b0;
    seq_issue = 1'b0;
    seq_phase = 1'b0;
    seq_slot = '0;
    seq_flush = 1'b0;
    cfg_valid = 1'b0;
    cfg_target = '0;
    cfg_addr = '0;
    cfg_data = '0;
    gate_load = 1'b0;
    gate_data = '0;
    prb_req_valid = 1'b0;
    prb_req_addr = '0;
    repeat (4) tick();
    if ((^{gth_req_valid, sts_sched_error, scan_out}) === 1'bx) begin
      $display("FAIL control outputs unknown in reset: %b %b %b", gth_req_valid, sts_sched_error, scan_out);
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) tick();

    load_circuit();
    load_gates(GATES);
    repeat (4) tick();

    // Gate bits loaded during a step wait for the next capture.
    run_step(1'b1);
    if (error_pulses != 1) begin
      $display("FAIL step 1: %0d schedule error pulses, expected 1", error_pulses);
      errors++;
    end
    probe_all(1);
    load_gates(GATES);
    repeat (4) tick();

    run_step(1'b0);
    if (error_pulses != 2) begin
      $display("FAIL step 2: %0d schedule error pulses in all, expected 2", error_pulses);
      errors++;
    end
    probe_all(2);

    if (conflicts != 0) begin
      $display("FAIL %0d bank conflicts in the loopback crossbar", conflicts);
      errors++;
    end
    if (request_edge - issue_edge != 3) begin
      $display("FAIL gather request at edge %0d after issue, expected 3", request_edge - issue_edge);
      errors++;
    end
    if (write_edge - issue_edge != 16) begin
      $display("FAIL write-back at edge %0d after issue, expected 16", write_edge - issue_edge);
      errors++;
    end
    $display("LANES %0d: gather request at issue + %0d, write-back latch at issue + %0d, schedule error pulse at issue + %0d",
             LANES, request_edge - issue_edge, write_edge - issue_edge, error_edge - drop_issue_edge);
    if (errors == 0) begin
      $display("PASS lim_tile LANES=%0d", LANES);
    end
    else begin
      $display("FAIL lim_tile LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
