// Gather crossbar: 16 lane request ports to 16 bank serve ports and back, one station per tile.
module lim_xbar (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [15:0]  gth_req_valid,   // request port p = 4 * tile + 2 * lane + j
  input  logic [159:0] gth_req_addr,    // {tile, bank, word} of port p in [10p+9:10p]
  output logic [383:0] gth_rsp_data,
  output logic [15:0]  srv_req_valid,   // serve port q = 4 * tile + bank
  output logic [95:0]  srv_req_word,
  input  logic [383:0] srv_rsp_data,
  output logic [3:0]   conflict         // one-cycle pulse per tile of serve ports
);

  // Spine buses, each driven by its own tile's station
  wire [15:0] request_valid_bus;
  wire [3:0]  request_bank_bus [16];    // serve port of request p
  wire [5:0]  request_word_bus [16];
  wire [23:0] response_bus [16];        // by serve port

  for (genvar tile = 0; tile < 4; tile++) begin : g_station

    // STATION RESET
    // Each station takes the reset one cycle later, from a register of its
    // own beside it. From the synchronizer in the north-west to the stations'
    // registers along the spine, the reset did not fit in a cycle: 75 of the
    // 126 failing setup endpoints at SS, worst -130.9 ps, were this net
    // (run 59). The station is then out of reset one cycle before its tile's
    // lanes, whose reset comes through two registers at the top.
    logic station_reset_n;

    lim_reset_stage #(.WIDTH(1)) u_reset_stage (
      .clk(clk),
      .d  (reset_n),
      .q  (station_reset_n)
    );

    // REQUEST INPUT (cycle 1)
    logic [3:0] request_valid;
    logic [3:0] request_bank [4];
    logic [5:0] request_word [4];

    always_ff @(posedge clk) begin
      if (!station_reset_n) begin
        request_valid <= '0;
      end else begin
        request_valid <= gth_req_valid[4*tile +: 4];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        request_bank[i] <= gth_req_addr[10*(4*tile+i)+6 +: 4];
        request_word[i] <= gth_req_addr[10*(4*tile+i) +: 6];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_request_bus
      assign request_valid_bus[4*tile+i] = request_valid[i];
      assign request_bank_bus[4*tile+i] = request_bank[i];
      assign request_word_bus[4*tile+i] = request_word[i];
    end

    // ARBITRATION AND REQUEST OUTPUT (cycle 2)
    logic [15:0] match [4];
    logic [15:0] grant [4];
    logic [5:0]  grant_word [4];
    logic [3:0]  serve_conflict;

    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int p = 0; p < 16; p++) begin
          match[bank][p] = request_valid_bus[p] & (request_bank_bus[p] == 4'(4*tile+bank));
        end
      end
    end

    // Lowest-numbered port wins
    logic [15:0] taken [4];

    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        taken[bank][0] = match[bank][0];
        grant[bank][0] = match[bank][0];
        for (int p = 1; p < 16; p++) begin
          taken[bank][p] = taken[bank][p-1] | match[bank][p];
          grant[bank][p] = match[bank][p] & ~taken[bank][p-1];
        end
      end
    end

    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        grant_word[bank] = '0;
        for (int p = 0; p < 16; p++) begin
          grant_word[bank] = grant_word[bank] | ({6{grant[bank][p]}} & request_word_bus[p]);
        end
        serve_conflict[bank] = |(match[bank] & ~grant[bank]);
      end
    end

    logic [3:0] serve_valid;
    logic [5:0] serve_word [4];
    logic       conflict_pulse;

    always_ff @(posedge clk) begin
      if (!station_reset_n) begin
        conflict_pulse <= 1'b0;
        serve_valid <= '0;
      end else begin
        conflict_pulse <= |serve_conflict;
        for (int bank = 0; bank < 4; bank++) begin
          serve_valid[bank] <= |match[bank];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int bank = 0; bank < 4; bank++) begin
        serve_word[bank] <= grant_word[bank];
      end
    end

    assign srv_req_valid[4*tile +: 4] = serve_valid;
    assign conflict[tile] = conflict_pulse;
    for (genvar bank = 0; bank < 4; bank++) begin : g_serve_port
      assign srv_req_word[6*(4*tile+bank) +: 6] = serve_word[bank];
    end

    // Winners among this tile's own requests. Each station works out its own
    // ports from the broadcast requests, so the spine is crossed once in the
    // cycle and not a second time back from the serve stations.
    logic [3:0] won;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        won[i] = request_valid[i];
        for (int p = 0; p < 4*tile+i; p++) begin
          if (request_valid_bus[p] && request_bank_bus[p] == request_bank[i]) begin
            won[i] = 1'b0;
          end
        end
      end
    end

    // REQUESTER BANK DELAY (cycles 2 to 5)
    // The last stage holds the served bank one-hot, so the response select
    // is a plain AND-OR that also returns zero to a losing or idle request.
    logic [3:0]  served [2:4];
    logic [3:0]  served_bank [2:4][4];
    logic [15:0] served_select [4];

    always_ff @(posedge clk) begin
      if (!station_reset_n) begin
        for (int stage = 2; stage <= 4; stage++) begin
          served[stage] <= '0;
        end
        for (int i = 0; i < 4; i++) begin
          served_select[i] <= '0;
        end
      end else begin
        served[2] <= won;
        for (int stage = 3; stage <= 4; stage++) begin
          served[stage] <= served[stage-1];
        end
        for (int i = 0; i < 4; i++) begin
          served_select[i] <= 16'(served[4][i]) << served_bank[4][i];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        served_bank[2][i] <= request_bank[i];
        for (int stage = 3; stage <= 4; stage++) begin
          served_bank[stage][i] <= served_bank[stage-1][i];
        end
      end
    end

    // RESPONSE INPUT (cycle 5)
    logic [23:0] response [4];

    always_ff @(posedge clk) begin
      for (int bank = 0; bank < 4; bank++) begin
        response[bank] <= srv_rsp_data[24*(4*tile+bank) +: 24];
      end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_response_bus
      assign response_bus[4*tile+bank] = response[bank];
    end

    // RESPONSE OUTPUT (cycle 6)
    logic [23:0] gather_select [4];
    logic [23:0] gather_data [4];

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        gather_select[i] = '0;
        for (int q = 0; q < 16; q++) begin
          gather_select[i] = gather_select[i] | ({24{served_select[i][q]}} & response_bus[q]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        gather_data[i] <= gather_select[i];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_gather_port
      assign gth_rsp_data[24*(4*tile+i) +: 24] = gather_data[i];
    end

  end

endmodule
