// Network solver top: four tiles, gather crossbar, link receive layer, step sequencer and probe stream.
module lim_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        step_trigger,
  output logic        status_busy,
  output logic        status_link_up,
  output logic        status_conflict,
  output logic        status_sched_error,
  output logic        status_overrun,
  output logic        status_frame_error,
  output logic        status_fifo_overflow,
  output logic        status_dropped_write,
  output logic        probe_valid,
  output logic [63:0] probe_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        link_rx_p,
  input  logic        link_rx_n
);

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // PHY
  logic         phy_rx_clk;
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_locked;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic         reg_ack;
  logic [15:0]  reg_rdata;

  serdes_rx_phy u_phy (
    .rx_clk   (phy_rx_clk),
    .rx_valid (rx_valid),
    .rx_data  (rx_data),
    .rx_locked(rx_locked),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .rst_n    (link_rst_n),
    .rx_p     (link_rx_p),
    .rx_n     (link_rx_n)
  );

  // LINK CLOCK
  logic link_clk;

  lim_clock_mux u_link_clock_mux (
    .func_clk (phy_rx_clk),
    .test_clk (clk),
    .test_mode(scan_mode),
    .clk_out  (link_clk)
  );

  // RESETS
  logic       core_reset_n;
  logic       core_link_reset_n;
  logic       core_phy_reset_n;
  logic       link_reset_n;
  logic       link_core_reset_n;
  logic [3:0] tile_reset_n;

  lim_reset u_reset (
    .clk              (clk),
    .link_clk         (link_clk),
    .rst_n            (rst_n),
    .link_rst_n       (link_rst_n),
    .rx_locked        (rx_locked),
    .core_reset_n     (core_reset_n),
    .core_link_reset_n(core_link_reset_n),
    .core_phy_reset_n (core_phy_reset_n),
    .link_reset_n     (link_reset_n),
    .link_core_reset_n(link_core_reset_n),
    .tile_reset_n     (tile_reset_n)
  );

  // PROBE RESET STAGE
  // The probe logic at the east end of the spine takes the core reset one
  // cycle later, from a register of its own beside it, because the path from
  // the synchronizer in the north-west through the probe's request logic does
  // not fit in a cycle. Its outputs stay low for that cycle.
  logic probe_reset_n;

  lim_reset_stage #(.WIDTH(1)) u_reset_stage_probe (
    .clk(clk),
    .d  (core_reset_n),
    .q  (probe_reset_n)
  );

  // LINK RECEIVE
  logic         fifo_write;
  logic [130:0] fifo_write_data;
  logic         fifo_full;
  logic         fifo_hold;
  logic         word_valid;
  logic [130:0] word;
  logic         fifo_clearing;

  lim_link_rx u_link_rx (
    .clk              (link_clk),
    .link_reset_n     (link_reset_n),
    .link_core_reset_n(link_core_reset_n),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .fifo_full        (fifo_full),
    .fifo_hold        (fifo_hold),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_write_data)
  );

  lim_link_fifo u_link_fifo (
    .write_clk   (link_clk),
    .scan_en     (scan_en),
    .write_enable(fifo_write),
    .write_data  (fifo_write_data),
    .write_full  (fifo_full),
    .write_hold  (fifo_hold),
    .read_clk    (clk),
    .read_reset  (!(core_reset_n && core_link_reset_n)),
    .read_valid  (word_valid),
    .read_data   (word),
    .read_clearing(fifo_clearing)
  );

  logic [3:0]   cfg_valid;
  logic [3:0]   cfg_target;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_data;
  logic         gate_load;
  logic [511:0] gate_data;
  logic         solver_enable;
  logic [8:0]   staged_branch_slots;
  logic [8:0]   staged_node_slots;
  logic [191:0] staged_probe_slots;
  logic [5:0]   status_clear;
  logic         event_frame_error;
  logic         event_fifo_overflow;
  logic         event_dropped_write;
  logic         phy_read_valid;
  logic [7:0]   phy_read_addr;
  logic [15:0]  phy_read_data;
  logic         busy;

  lim_link_core u_link_core (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .core_link_reset_n  (core_link_reset_n),
    .core_phy_reset_n   (core_phy_reset_n),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_tag           (word[130:128]),
    .word_data          (word[127:0]),
    .seq_busy           (busy),
    .cfg_valid          (cfg_valid),
    .cfg_target         (cfg_target),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .gate_load          (gate_load),
    .gate_data          (gate_data),
    .solver_enable      (solver_enable),
    .staged_branch_slots(staged_branch_slots),
    .staged_node_slots  (staged_node_slots),
    .staged_probe_slots (staged_probe_slots),
    .status_clear       (status_clear),
    .event_frame_error  (event_frame_error),
    .event_fifo_overflow(event_fifo_overflow),
    .event_dropped_write(event_dropped_write),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .phy_read_valid     (phy_read_valid),
    .phy_read_addr      (phy_read_addr),
    .phy_read_data      (phy_read_data)
  );

  // STEP SEQUENCER
  logic       seq_start;
  logic       seq_issue;
  logic       seq_phase;
  logic [7:0] seq_slot;
  logic       seq_flush;
  logic       capture;
  logic       probe_start;
  logic [7:0] step_number;
  logic [3:0] conflict;
  logic [3:0] sched_error;
  logic [5:0] status_sticky;
  logic       busy_next;

  lim_seq u_seq (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .core_link_reset_n  (core_link_reset_n),
    .link_clearing      (fifo_clearing),
    .step_trigger       (step_trigger),
    .solver_enable      (solver_enable),
    .staged_branch_slots(staged_branch_slots),
    .staged_node_slots  (staged_node_slots),
    .seq_start          (seq_start),
    .seq_issue          (seq_issue),
    .seq_phase          (seq_phase),
    .seq_slot           (seq_slot),
    .seq_flush          (seq_flush),
    .capture            (capture),
    .probe_start        (probe_start),
    .step_number        (step_number),
    .event_conflict     (conflict),
    .event_sched_error  (sched_error),
    .event_frame_error  (event_frame_error),
    .event_fifo_overflow(event_fifo_overflow),
    .event_dropped_write(event_dropped_write),
    .status_clear       (status_clear),
    .status_busy        (busy),
    .busy_next          (busy_next),
    .status_link_up     (status_link_up),
    .status_sticky      (status_sticky)
  );

  // The port has a busy register of its own beside the pin, apart from the
  // sequencer's, which also gates the configuration engine. Synthesis would
  // merge the two if they stood in one module.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= busy_next;
    end
  end

  assign status_conflict = status_sticky[lim_pkg::STATUS_CONFLICT];
  assign status_sched_error = status_sticky[lim_pkg::STATUS_SCHED_ERROR];
  assign status_overrun = status_sticky[lim_pkg::STATUS_OVERRUN];
  assign status_frame_error = status_sticky[lim_pkg::STATUS_FRAME_ERROR];
  assign status_fifo_overflow = status_sticky[lim_pkg::STATUS_FIFO_OVERFLOW];
  assign status_dropped_write = status_sticky[lim_pkg::STATUS_DROPPED_WRITE];

  // PROBE STREAM
  logic [3:0]  prb_req_valid;
  logic [8:0]  prb_req_addr;
  logic [95:0] prb_rsp_data;

  lim_probe u_probe (
    .clk               (clk),
    .core_reset_n      (probe_reset_n),
    .scan_en           (scan_en),
    .capture           (capture),
    .staged_probe_slots(staged_probe_slots),
    .probe_start       (probe_start),
    .step_number       (step_number),
    .prb_req_valid     (prb_req_valid),
    .prb_req_addr      (prb_req_addr),
    .prb_rsp_data      (prb_rsp_data),
    .phy_read_valid    (phy_read_valid),
    .phy_read_addr     (phy_read_addr),
    .phy_read_data     (phy_read_data),
    .probe_valid       (probe_valid),
    .probe_data        (probe_data)
  );

  // GATHER CROSSBAR
  logic [15:0]  gth_req_valid;
  logic [159:0] gth_req_addr;
  logic [383:0] gth_rsp_data;
  logic [15:0]  srv_req_valid;
  logic [95:0]  srv_req_word;
  logic [383:0] srv_rsp_data;

  lim_xbar u_xbar (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .gth_req_valid(gth_req_valid),
    .gth_req_addr (gth_req_addr),
    .gth_rsp_data (gth_rsp_data),
    .srv_req_valid(srv_req_valid),
    .srv_req_word (srv_req_word),
    .srv_rsp_data (srv_rsp_data),
    .conflict     (conflict)
  );

  // TILE SCAN CHAINS
  // Top chain c is registered once beside its port, enters tile c / 4 at its
  // chain 2 * (c % 4) and leaves it at chain 2 * (c % 4) + 1, whose output
  // heads the top's own segment c. Those segments are stitched after
  // synthesis, so scan_out stays tied low here. The input register takes
  // scan_in in both modes (the flow ties its scan input to its data input),
  // so that no path from a north port reaches a south tile in one cycle.
  logic [15:0] scan_in_stage;
  logic [31:0] tile_scan_in;
  logic [31:0] tile_scan_out;

  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in;
  end

  for (genvar chain = 0; chain < 16; chain++) begin : g_scan
    assign tile_scan_in[2 * chain] = scan_in_stage[chain];
    assign tile_scan_in[2 * chain + 1] = tile_scan_out[2 * chain];
  end

  // TILES
  lim_tile u_tile_nw (
    .clk            (clk),
    .rst_n          (tile_reset_n[0]),
    .seq_start      (seq_start),
    .seq_issue      (seq_issue),
    .seq_phase      (seq_phase),
    .seq_slot       (seq_slot),
    .seq_flush      (seq_flush),
    .gth_req_valid  (gth_req_valid[3:0]),
    .gth_req_addr   (gth_req_addr[39:0]),
    .gth_rsp_data   (gth_rsp_data[95:0]),
    .srv_req_valid  (srv_req_valid[3:0]),
    .srv_req_word   (srv_req_word[23:0]),
    .srv_rsp_data   (srv_rsp_data[95:0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .gate_load      (gate_load),
    .gate_data      (gate_data[127:0]),
    .prb_req_valid  (prb_req_valid[0]),
    .prb_req_addr   (prb_req_addr),
    .prb_rsp_data   (prb_rsp_data[23:0]),
    .sts_sched_error(sched_error[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[7:0]),
    .scan_out       (tile_scan_out[7:0])
  );

  lim_tile u_tile_ne (
    .clk            (clk),
    .rst_n          (tile_reset_n[1]),
    .seq_start      (seq_start),
    .seq_issue      (seq_issue),
    .seq_phase      (seq_phase),
    .seq_slot       (seq_slot),
    .seq_flush      (seq_flush),
    .gth_req_valid  (gth_req_valid[7:4]),
    .gth_req_addr   (gth_req_addr[79:40]),
    .gth_rsp_data   (gth_rsp_data[191:96]),
    .srv_req_valid  (srv_req_valid[7:4]),
    .srv_req_word   (srv_req_word[47:24]),
    .srv_rsp_data   (srv_rsp_data[191:96]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .gate_load      (gate_load),
    .gate_data      (gate_data[255:128]),
    .prb_req_valid  (prb_req_valid[1]),
    .prb_req_addr   (prb_req_addr),
    .prb_rsp_data   (prb_rsp_data[47:24]),
    .sts_sched_error(sched_error[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[15:8]),
    .scan_out       (tile_scan_out[15:8])
  );

  lim_tile u_tile_sw (
    .clk            (clk),
    .rst_n          (tile_reset_n[2]),
    .seq_start      (seq_start),
    .seq_issue      (seq_issue),
    .seq_phase      (seq_phase),
    .seq_slot       (seq_slot),
    .seq_flush      (seq_flush),
    .gth_req_valid  (gth_req_valid[11:8]),
    .gth_req_addr   (gth_req_addr[119:80]),
    .gth_rsp_data   (gth_rsp_data[287:192]),
    .srv_req_valid  (srv_req_valid[11:8]),
    .srv_req_word   (srv_req_word[71:48]),
    .srv_rsp_data   (srv_rsp_data[287:192]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .gate_load      (gate_load),
    .gate_data      (gate_data[383:256]),
    .prb_req_valid  (prb_req_valid[2]),
    .prb_req_addr   (prb_req_addr),
    .prb_rsp_data   (prb_rsp_data[71:48]),
    .sts_sched_error(sched_error[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[23:16]),
    .scan_out       (tile_scan_out[23:16])
  );

  lim_tile u_tile_se (
    .clk            (clk),
    .rst_n          (tile_reset_n[3]),
    .seq_start      (seq_start),
    .seq_issue      (seq_issue),
    .seq_phase      (seq_phase),
    .seq_slot       (seq_slot),
    .seq_flush      (seq_flush),
    .gth_req_valid  (gth_req_valid[15:12]),
    .gth_req_addr   (gth_req_addr[159:120]),
    .gth_rsp_data   (gth_rsp_data[383:288]),
    .srv_req_valid  (srv_req_valid[15:12]),
    .srv_req_word   (srv_req_word[95:72]),
    .srv_rsp_data   (srv_rsp_data[383:288]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .gate_load      (gate_load),
    .gate_data      (gate_data[511:384]),
    .prb_req_valid  (prb_req_valid[3]),
    .prb_req_addr   (prb_req_addr),
    .prb_rsp_data   (prb_rsp_data[95:72]),
    .sts_sched_error(sched_error[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[31:24]),
    .scan_out       (tile_scan_out[31:24])
  );

endmodule
