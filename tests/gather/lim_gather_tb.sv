// Gather round trip from every lane port to every bank through the four tiles and the crossbar.
`timescale 1ns / 1ps

module lim_gather_tb;

  // Register stations added on the spine in each direction, none in the design
`ifdef GATHER_STATIONS
  localparam int STATIONS = `GATHER_STATIONS;
`else
  localparam int STATIONS = 0;
`endif

  localparam int LANES = 2;
  localparam int GAP = 48;               // cycles between two gathers
  localparam int TIMEOUT = 40;           // cycles after the launch

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // TILE PORTS
  logic         seq_start [4];
  logic         seq_issue [4];
  logic         seq_phase;
  logic [7:0]   seq_slot;
  logic         cfg_valid [4];
  logic [3:0]   cfg_target;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_data [4];
  logic [23:0]  prb_rsp_data [4];
  logic         sts_sched_error [4];
  logic [7:0]   scan_out [4];

  // CROSSBAR PORTS
  logic [15:0]  tile_req_valid;
  logic [159:0] tile_req_addr;
  logic [383:0] tile_rsp_data;
  logic [15:0]  gth_req_valid;
  logic [159:0] gth_req_addr;
  logic [383:0] gth_rsp_data;
  logic [15:0]  srv_req_valid;
  logic [95:0]  srv_req_word;
  logic [383:0] srv_rsp_data;
  logic [3:0]   conflict;

  lim_xbar u_xbar (
    .clk          (clk),
    .reset_n      (rst_n),
    .gth_req_valid(gth_req_valid),
    .gth_req_addr (gth_req_addr),
    .gth_rsp_data (gth_rsp_data),
    .srv_req_valid(srv_req_valid),
    .srv_req_word (srv_req_word),
    .srv_rsp_data (srv_rsp_data),
    .conflict     (conflict)
  );

  // SPINE STATIONS
  if (STATIONS == 0) begin : g_direct
    assign gth_req_valid = tile_req_valid;
    assign gth_req_addr = tile_req_addr;
    assign tile_rsp_data = gth_rsp_data;
  end
  else begin : g_stations
    logic [15:0]  request_valid [STATIONS];
    logic [159:0] request_addr [STATIONS];
    logic [383:0] response [STATIONS];

    always_ff @(posedge clk) begin
      request_valid[0] <= tile_req_valid;
      request_addr[0] <= tile_req_addr;
      response[0] <= gth_rsp_data;
      for (int s = 1; s < STATIONS; s++) begin
        request_valid[s] <= request_valid[s-1];
        request_addr[s] <= request_addr[s-1];
        response[s] <= response[s-1];
      end
    end

    assign gth_req_valid = request_valid[STATIONS-1];
    assign gth_req_addr = request_addr[STATIONS-1];
    assign tile_rsp_data = response[STATIONS-1];
  end

  // TILES
  // Wired to the crossbar as the top wires them: tile t owns request ports
  // and serve ports 4t to 4t+3.
  logic [1:0]  lane_valid [4][LANES];
  logic [47:0] lane_gathered [4][LANES];

  for (genvar t = 0; t < 4; t++) begin : g_tile
    lim_tile #(
      .LANES(LANES)
    ) u_tile (
      .clk            (clk),
      .rst_n          (rst_n),
      .seq_start      (seq_start[t]),
      .seq_issue      (seq_issue[t]),
      .seq_phase      (seq_phase),
      .seq_slot       (seq_slot),
      .seq_flush      (1'b0),
      .gth_req_valid  (tile_req_valid[4*t +: 4]),
      .gth_req_addr   (tile_req_addr[40*t +: 40]),
      .gth_rsp_data   (tile_rsp_data[96*t +: 96]),
      .srv_req_valid  (srv_req_valid[4*t +: 4]),
      .srv_req_word   (srv_req_word[24*t +: 24]),
      .srv_rsp_data   (srv_rsp_data[96*t +: 96]),
      .cfg_valid      (cfg_valid[t]),
      .cfg_target     (cfg_target),
      .cfg_addr       (cfg_addr),
      .cfg_data       (cfg_data[t]),
      .gate_load      (1'b0),
      .gate_data      ('0),
      .prb_req_valid  (1'b0),
      .prb_req_addr   ('0),
      .prb_rsp_data   (prb_rsp_data[t]),
      .sts_sched_error(sts_sched_error[t]),
      .scan_en        (1'b0),
      .scan_mode      (1'b0),
      .scan_in        ('0),
      .scan_out       (scan_out[t])
    );

    // The two registers that bound the round trip, in each lane
    for (genvar k = 0; k < LANES; k++) begin : g_probe
      assign lane_valid[t][k] = u_tile.g_lane[k].u_lane.gather_valid;
      assign lane_gathered[t][k] = u_tile.g_lane[k].u_lane.gathered;
    end
  end

  // PATTERN
  // Word p of serve port q holds a value unique to (phase, q, p), so the
  // data seen in port p's gather register can only be its own.
  function automatic logic [23:0] pattern(int phase, int q, int p);
    return 24'h800000 | 24'(phase << 16) | 24'(q << 8) | 24'(p);
  endfunction

  // Port p = 4 * tile + 2 * lane + j asks bank q in slot 32 * lane + 16 * j + q
  // of its lane's schedule. The other lane's op in that slot is empty, so
  // every gather is alone on the crossbar.
  function automatic int slot_of(int p, int q);
    return 32 * ((p / 2) % 2) + 16 * (p % 2) + q;
  endfunction

  function automatic logic [31:0] branch_op(int p, int q);
    logic [9:0] address;
    address = {4'(q), 6'(p)};
    // Branch index 48 writes back to a word that no gather reads
    if (p % 2 == 0) begin
      return {2'b00, 1'b1, 7'd48, 1'b1, address, 1'b0, 10'd0};
    end
    return {2'b00, 1'b1, 7'd48, 1'b0, 10'd0, 1'b1, address};
  endfunction

  function automatic logic [31:0] node_op(int p, int q);
    logic [12:0] gather;
    gather = {1'b1, 1'b0, 1'b0, 4'(q), 6'(p)};
    if (p % 2 == 0) begin
      return {19'd0, gather};
    end
    return {6'd0, gather, 13'd0};
  endfunction

  // CONFIGURATION
  task automatic configure(int target, int address, logic [63:0] data [4]);
    @(posedge clk);
    for (int t = 0; t < 4; t++) begin
      cfg_valid[t] <= 1'b1;
      cfg_data[t] <= data[t];
    end
    cfg_target <= 4'(target);
    cfg_addr <= 8'(address);
  endtask

  task automatic load_memories();
    logic [63:0] data [4];
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 16; w++) begin
        for (int t = 0; t < 4; t++) begin
          data[t] = {40'd0, pattern(0, 4 * t + b, w)};
        end
        configure(b, w, data);
        for (int t = 0; t < 4; t++) begin
          data[t] = {40'd0, pattern(1, 4 * t + b, w)};
        end
        configure(4 + b, w, data);
      end
    end
    for (int k = 0; k < LANES; k++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int slot = 0; slot < 64; slot++) begin
          for (int t = 0; t < 4; t++) begin
            data[t] = '0;
            for (int p = 4 * t + 2 * k; p < 4 * t + 2 * k + 2; p++) begin
              for (int q = 0; q < 16; q++) begin
                if (slot_of(p, q) == slot) begin
                  data[t] = {32'd0, (phase == 0) ? branch_op(p, q) : node_op(p, q)};
                end
              end
            end
          end
          configure(10 + k, 128 * phase + slot, data);
        end
      end
    end
    @(posedge clk);
    for (int t = 0; t < 4; t++) begin
      cfg_valid[t] <= 1'b0;
    end
  endtask

  // MEASUREMENT
  // Edges are counted at the tile clock. The launch is the edge that loads
  // the lane's gather address register, the arrival the edge that loads the
  // expected word into its gather data register.
  int          edge_count = 0;
  int          active_tile = -1;
  int          active_lane;
  int          active_port;
  logic [23:0] expected;
  int          launch;
  int          arrival;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    if (active_tile >= 0) begin
      if (launch < 0 && lane_valid[active_tile][active_lane][active_port]) begin
        launch = edge_count;
      end
      if (launch >= 0 && arrival < 0 && lane_gathered[active_tile][active_lane][24*active_port +: 24] == expected) begin
        arrival = edge_count;
      end
    end
  end

  // A conflict would mean that two gathers met, so the figures are void
  int conflict_count = 0;

  always @(posedge clk) begin
    if (conflict != '0) begin
      conflict_count <= conflict_count + 1;
    end
  end

  int pairs = 0;
  int missing = 0;
  int longest = 0;
  int shortest = 1 << 30;

  task automatic gather(int phase, int p, int q);
    int t;
    t = p / 4;
    active_lane = (p / 2) % 2;
    active_port = p % 2;
    expected = pattern(phase, q, p);
    launch = -1;
    arrival = -1;
    active_tile = t;
    @(posedge clk);
    seq_issue[t] <= 1'b1;
    seq_slot <= 8'(slot_of(p, q));
    @(posedge clk);
    seq_issue[t] <= 1'b0;
    repeat (GAP) @(posedge clk);
    if (launch < 0 || arrival < 0 || arrival - launch > TIMEOUT) begin
      $display("MISSING phase %0d port %0d bank %0d", phase, p, q);
      missing++;
    end
    else begin
      pairs++;
      longest = (arrival - launch > longest) ? arrival - launch : longest;
      shortest = (arrival - launch < shortest) ? arrival - launch : shortest;
    end
    active_tile = -1;
  endtask

  // SEQUENCE
  initial begin
    for (int t = 0; t < 4; t++) begin
      seq_start[t] = 1'b0;
      seq_issue[t] = 1'b0;
      cfg_valid[t] = 1'b0;
      cfg_data[t] = '0;
    end
    seq_phase = 1'b0;
    seq_slot = '0;
    cfg_target = '0;
    cfg_addr = '0;

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    load_memories();
    repeat (4) @(posedge clk);

    for (int t = 0; t < 4; t++) begin
      seq_start[t] <= 1'b1;
    end
    @(posedge clk);
    for (int t = 0; t < 4; t++) begin
      seq_start[t] <= 1'b0;
    end
    repeat (GAP) @(posedge clk);

    // Branch phase: gathers read node banks
    for (int p = 0; p < 16; p++) begin
      for (int q = 0; q < 16; q++) begin
        gather(0, p, q);
      end
    end

    // Node phase: gathers read branch banks
    seq_phase <= 1'b1;
    repeat (GAP) @(posedge clk);
    for (int p = 0; p < 16; p++) begin
      for (int q = 0; q < 16; q++) begin
        gather(1, p, q);
      end
    end

    $display("FIGURE gather_pairs %0d", pairs);
    $display("FIGURE gather_missing %0d", missing);
    $display("FIGURE gather_cycles_max %0d", longest);
    $display("FIGURE gather_cycles_min %0d", shortest);
    $display("FIGURE gather_conflicts %0d", conflict_count);
    $display("DONE");
    $finish;
  end

endmodule
