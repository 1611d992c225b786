// Solver tile: a quarter of the network, its lanes and its memories.
module lim_tile #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          seq_start,
  input  logic          seq_issue,
  input  logic          seq_phase,
  input  logic [7:0]    seq_slot,
  input  logic          seq_flush,

  output logic [3:0]    gth_req_valid,
  output logic [39:0]   gth_req_addr,
  input  logic [95:0]   gth_rsp_data,

  input  logic [3:0]    srv_req_valid,
  input  logic [23:0]   srv_req_word,
  output logic [95:0]   srv_rsp_data,

  input  logic          cfg_valid,
  input  logic [3:0]    cfg_target,
  input  logic [7:0]    cfg_addr,
  input  logic [63:0]   cfg_data,

  input  logic          gate_load,
  input  logic [127:0]  gate_data,

  input  logic          prb_req_valid,
  input  logic [8:0]    prb_req_addr,
  output logic [23:0]   prb_rsp_data,

  output logic          sts_sched_error,

  input  logic          scan_en,
  input  logic          scan_mode,      // no clock muxes inside the tile
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET AND SEQUENCER PORT REGISTERS
  logic       reset;
  logic       issue_q;
  logic       phase_q;
  logic [7:0] slot_q;
  logic       flush_q;
  logic       start_q;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_q <= 1'b0;
      phase_q <= 1'b0;
      flush_q <= 1'b0;
      start_q <= 1'b0;
    end
    else begin
      issue_q <= seq_issue;
      phase_q <= seq_phase;
      flush_q <= seq_flush;
      start_q <= seq_start;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= seq_slot;
  end

  // SLOT CONTROL, STAGES 1 AND 2
  // The serve phase is the issue phase five edges on, when the gathers of
  // that slot reach the bank read muxes of every tile.
  logic       flush_s1;
  logic       start_s1;
  logic       half_s1;
  logic       phase_s1;
  logic       flush_s2;
  logic       start_s2;
  logic       half_s2;
  logic       phase_s2;
  logic [5:3] phase_delay;
  logic       serve_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_s1 <= 1'b0;
      start_s1 <= 1'b0;
      phase_s1 <= 1'b0;
      flush_s2 <= 1'b0;
      start_s2 <= 1'b0;
      phase_s2 <= 1'b0;
      phase_delay <= '0;
    end
    else begin
      flush_s1 <= flush_q;
      start_s1 <= start_q;
      phase_s1 <= phase_q;
      flush_s2 <= flush_s1;
      start_s2 <= start_s1;
      phase_s2 <= phase_s1;
      phase_delay <= {phase_delay[4:3], phase_s2};
    end
  end

  assign serve_phase = phase_delay[5];

  always_ff @(posedge clk) begin
    half_s1 <= slot_q[7];
    half_s2 <= half_s1;
  end

  // LANE CLOCK ENABLE
  // The lanes stay clocked for 16 edges after the last issue, flush or start
  // so that the last write-back leaves, and through reset so that it lands.
  logic       activity;
  logic [4:0] activity_hold;
  logic       lane_enable;

  assign activity = issue_q | flush_q | start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      activity_hold <= '0;
    end
    else if (activity) begin
      activity_hold <= 5'd16;
    end
    else if (activity_hold != '0) begin
      activity_hold <= activity_hold - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    lane_enable <= reset | activity | (activity_hold > 5'd1);
  end

  // CONFIGURATION
  logic [3:0]  cfg_node_write;
  logic [3:0]  cfg_branch_write;
  logic [1:0]  cfg_coef_write;
  logic [1:0]  cfg_sched_write;
  logic [7:0]  cfg_write_addr;
  logic [63:0] cfg_write_data;

  lim_tile_cfg u_cfg (
    .clk         (clk),
    .reset       (reset),
    .cfg_valid   (cfg_valid),
    .cfg_target  (cfg_target),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .node_write  (cfg_node_write),
    .branch_write(cfg_branch_write),
    .coef_write  (cfg_coef_write),
    .sched_write (cfg_sched_write),
    .write_addr  (cfg_write_addr),
    .write_data  (cfg_write_data)
  );

  // GATE BITS
  logic [127:0] gate_active;

  lim_gate u_gate (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_en),
    .gate_load  (gate_load),
    .gate_data  (gate_data),
    .capture    (start_q),
    .active     (gate_active)
  );

  // SCHEDULE FETCH
  // With one lane, slot bit 7 picks the half and the lane runs both
  // schedules in turn.
  logic [1:0]  sched_op_valid;
  logic [63:0] sched_op;

  for (genvar h = 0; h < 2; h++) begin : g_sched
    logic fetch;

    assign fetch = issue_q & ((LANES == 2) | (slot_q[7] == 1'(h)));

    lim_sched u_sched (
      .clk               (clk),
      .reset             (reset),
      .fetch             (fetch),
      .fetch_addr        ({phase_q, slot_q[6:0]}),
      .config_write_valid(cfg_sched_write[h]),
      .config_write_addr (cfg_write_addr),
      .config_write_data (cfg_write_data[31:0]),
      .op_valid          (sched_op_valid[h]),
      .op                (sched_op[32*h +: 32])
    );
  end

  // BANK AND COEFFICIENT READ DATA
  logic [255:0] node_data;
  logic [255:0] branch_data;
  logic [127:0] coef_data;
  logic [3:0]   node_served;
  logic [3:0]   branch_served;

  // LANES
  logic [4*LANES-1:0]  lane_node_read;
  logic [12*LANES-1:0] lane_node_read_word;
  logic [4*LANES-1:0]  lane_branch_read;
  logic [6*LANES-1:0]  lane_branch_read_word;
  logic [2*LANES-1:0]  lane_coef_read;
  logic [7*LANES-1:0]  lane_coef_read_addr;
  logic [4*LANES-1:0]  lane_node_write;
  logic [4*LANES-1:0]  lane_branch_write;
  logic [6*LANES-1:0]  lane_write_word;
  logic [24*LANES-1:0] lane_write_data;
  logic [LANES-1:0]    lane_sched_error;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        lane_clk;
    logic        op_valid;
    logic [31:0] op;

    lim_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (lane_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    if (LANES == 1) begin : g_both_halves
      assign op_valid = sched_op_valid[0] | sched_op_valid[1];
      assign op = half_s2 ? sched_op[63:32] : sched_op[31:0];
    end
    else begin : g_own_half
      assign op_valid = sched_op_valid[k];
      assign op = sched_op[32*k +: 32];
    end

    lim_lane #(
      .LANE (k),
      .LANES(LANES)
    ) u_lane (
      .clk             (lane_clk),
      .reset           (reset),
      .op_valid        (op_valid),
      .op              (op),
      .op_phase        (phase_s2),
      .op_flush        (flush_s2),
      .op_start        (start_s2),
      .op_half         (half_s2),
      .gate_active     (gate_active),
      .gather_valid    (gth_req_valid[2*k +: 2]),
      .gather_addr     (gth_req_addr[20*k +: 20]),
      .gather_data     (gth_rsp_data[48*k +: 48]),
      .node_read       (lane_node_read[4*k +: 4]),
      .node_read_word  (lane_node_read_word[12*k +: 12]),
      .branch_read     (lane_branch_read[4*k +: 4]),
      .branch_read_word(lane_branch_read_word[6*k +: 6]),
      .coef_read       (lane_coef_read[2*k +: 2]),
      .coef_read_addr  (lane_coef_read_addr[7*k +: 7]),
      .node_data       (node_data),
      .branch_data     (branch_data),
      .coef_data       (coef_data),
      .node_write      (lane_node_write[4*k +: 4]),
      .branch_write    (lane_branch_write[4*k +: 4]),
      .write_word      (lane_write_word[6*k +: 6]),
      .write_data      (lane_write_data[24*k +: 24]),
      .sched_error     (lane_sched_error[k])
    );
  end

  if (LANES == 1) begin : g_unused_ports
    assign gth_req_valid[3:2] = '0;
    assign gth_req_addr[39:20] = '0;
  end

  // LANE REQUESTS BY BANK
  // Lane k owns the banks of half k. A single lane owns all of them.
  logic [3:0]  node_local;
  logic [23:0] node_local_word;
  logic [3:0]  node_lane_write;
  logic [3:0]  branch_local;
  logic [23:0] branch_local_word;
  logic [3:0]  branch_lane_write;
  logic [23:0] bank_write_word;
  logic [95:0] bank_write_data;
  logic [1:0]  coef_local;
  logic [13:0] coef_local_addr;

  for (genvar b = 0; b < 4; b++) begin : g_owner
    localparam int OWNER = (LANES == 2) ? b / 2 : 0;

    assign node_local[b] = lane_node_read[4*OWNER + b];
    assign node_local_word[6*b +: 6] = lane_node_read_word[12*OWNER + 6*(b % 2) +: 6];
    assign node_lane_write[b] = lane_node_write[4*OWNER + b];
    assign branch_local[b] = lane_branch_read[4*OWNER + b];
    assign branch_local_word[6*b +: 6] = lane_branch_read_word[6*OWNER +: 6];
    assign branch_lane_write[b] = lane_branch_write[4*OWNER + b];
    assign bank_write_word[6*b +: 6] = lane_write_word[6*OWNER +: 6];
    assign bank_write_data[24*b +: 24] = lane_write_data[24*OWNER +: 24];
  end

  for (genvar h = 0; h < 2; h++) begin : g_coef_owner
    localparam int OWNER = (LANES == 2) ? h : 0;

    assign coef_local[h] = lane_coef_read[2*OWNER + h];
    assign coef_local_addr[7*h +: 7] = lane_coef_read_addr[7*OWNER +: 7];
  end

  // PROBE PORT REGISTERS
  logic       probe_q;
  logic [8:0] probe_addr_q;
  logic       probe_read;
  logic [2:0] probe_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_q <= 1'b0;
      probe_read <= 1'b0;
    end
    else begin
      probe_q <= prb_req_valid;
      probe_read <= probe_q;
    end
  end

  always_ff @(posedge clk) begin
    probe_addr_q <= prb_req_addr;
    probe_source <= probe_addr_q[8:6];
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic node_serve;
    logic branch_serve;
    logic node_probe;
    logic branch_probe;

    assign node_serve = srv_req_valid[b] & ~serve_phase & ~reset;
    assign branch_serve = srv_req_valid[b] & serve_phase & ~reset;
    assign node_probe = probe_q & (probe_addr_q[8:6] == {1'b0, 2'(b)});
    assign branch_probe = probe_q & (probe_addr_q[8:6] == {1'b1, 2'(b)});

    lim_bank u_node (
      .clk               (clk),
      .reset             (reset),
      .serve_valid       (node_serve),
      .serve_word        (srv_req_word[6*b +: 6]),
      .local_valid       (node_local[b]),
      .local_word        (node_local_word[6*b +: 6]),
      .probe_valid       (node_probe),
      .probe_word        (probe_addr_q[5:0]),
      .lane_write_valid  (node_lane_write[b]),
      .lane_write_word   (bank_write_word[6*b +: 6]),
      .lane_write_data   (bank_write_data[24*b +: 24]),
      .config_write_valid(cfg_node_write[b]),
      .config_write_word (cfg_write_addr[5:0]),
      .config_write_data (cfg_write_data),
      .read_data         (node_data[64*b +: 64]),
      .read_served       (node_served[b])
    );

    lim_bank u_branch (
      .clk               (clk),
      .reset             (reset),
      .serve_valid       (branch_serve),
      .serve_word        (srv_req_word[6*b +: 6]),
      .local_valid       (branch_local[b]),
      .local_word        (branch_local_word[6*b +: 6]),
      .probe_valid       (branch_probe),
      .probe_word        (probe_addr_q[5:0]),
      .lane_write_valid  (branch_lane_write[b]),
      .lane_write_word   (bank_write_word[6*b +: 6]),
      .lane_write_data   (bank_write_data[24*b +: 24]),
      .config_write_valid(cfg_branch_write[b]),
      .config_write_word (cfg_write_addr[5:0]),
      .config_write_data (cfg_write_data),
      .read_data         (branch_data[64*b +: 64]),
      .read_served       (branch_served[b])
    );

    // Serve data register
    always_ff @(posedge clk) begin
      if (node_served[b] | branch_served[b]) begin
        srv_rsp_data[24*b +: 24] <= branch_served[b] ? branch_data[64*b +: 24] : node_data[64*b +: 24];
      end
    end
  end

  // COEFFICIENT MEMORIES
  for (genvar h = 0; h < 2; h++) begin : g_coef
    logic       enable;
    logic [6:0] addr;

    assign enable = coef_local[h] | cfg_coef_write[h];
    assign addr = cfg_coef_write[h] ? cfg_write_addr[6:0] : coef_local_addr[7*h +: 7];

    lim_ram_128x64 u_ram (
      .clk         (clk),
      .enable      (enable),
      .write_enable(cfg_coef_write[h]),
      .addr        (addr),
      .write_data  (cfg_write_data),
      .read_data   (coef_data[64*h +: 64])
    );
  end

  // PROBE DATA
  always_ff @(posedge clk) begin
    if (probe_read) begin
      prb_rsp_data <= probe_source[2] ? branch_data[{probe_source[1:0], 6'd0} +: 24] : node_data[{probe_source[1:0], 6'd0} +: 24];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_sched_error <= 1'b0;
    end
    else begin
      sts_sched_error <= |lane_sched_error;
    end
  end

endmodule
