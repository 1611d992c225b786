// Unit test of the gather crossbar: round trip latency, conflicts and reset.
`timescale 1ps / 1ps

module lim_xbar_tb;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #444 clk = ~clk;

  logic [15:0]  gth_req_valid = '0;
  logic [159:0] gth_req_addr = '0;
  logic [383:0] gth_rsp_data;
  logic [15:0]  srv_req_valid;
  logic [95:0]  srv_req_word;
  logic [383:0] srv_rsp_data = '0;
  logic [3:0]   conflict;

  lim_xbar dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .gth_req_valid(gth_req_valid),
    .gth_req_addr (gth_req_addr),
    .gth_rsp_data (gth_rsp_data),
    .srv_req_valid(srv_req_valid),
    .srv_req_word (srv_req_word),
    .srv_rsp_data (srv_rsp_data),
    .conflict     (conflict)
  );

  // BANK MODEL
  // Latched at the edge after the request, data after the next edge; an
  // idle bank drives noise, which the crossbar must never return.
  logic [23:0] memory [16][64];
  logic [15:0] bank_valid = '0;
  logic [95:0] bank_word = '0;

  always @(posedge clk) begin
    bank_valid <= srv_req_valid;
    bank_word <= srv_req_word;
    for (int q = 0; q < 16; q++) begin
      if (bank_valid[q]) begin
        srv_rsp_data[24*q +: 24] <= memory[q][bank_word[6*q +: 6]];
      end else begin
        srv_rsp_data[24*q +: 24] <= 24'($urandom);
      end
    end
  end

  // SCOREBOARD
  // Requests launched at edge n are checked in the lane's gather register at
  // edge n + 7 and the conflict pulse at edge n + 3.
  int          cycle = 0;
  int          errors = 0;
  int          served_count = 0;
  int          conflict_count = 0;
  logic [23:0] expect_data [CYCLES+16][16];
  logic [3:0]  expect_conflict [CYCLES+16];
  logic        reset_high [CYCLES+16];
  logic [15:0] launch_valid [CYCLES+16];
  logic [3:0]  launch_bank [CYCLES+16][16];
  logic [5:0]  launch_word [CYCLES+16][16];

  // Each station takes reset_n through a register of its own, so its
  // registers see at edge m the value that reset_n had at edge m - 1.
  function automatic logic station_reset_high(int m);
    return m > 0 ? reset_high[m-1] : 1'b0;
  endfunction

  function automatic void predict(int n);
    logic alive;
    logic [15:0] taken;
    expect_conflict[n] = '0;
    taken = '0;
    alive = 1'b1;
    for (int k = 1; k <= 5; k++) begin
      alive = alive & station_reset_high(n+k);
    end
    for (int p = 0; p < 16; p++) begin
      expect_data[n][p] = '0;
      if (launch_valid[n][p]) begin
        if (taken[launch_bank[n][p]]) begin
          if (station_reset_high(n+1) && station_reset_high(n+2)) begin
            expect_conflict[n][launch_bank[n][p] / 4] = 1'b1;
          end
        end else begin
          taken[launch_bank[n][p]] = 1'b1;
          if (alive) begin
            expect_data[n][p] = memory[launch_bank[n][p]][launch_word[n][p]];
          end
        end
      end
    end
  endfunction

  // Value of reset_n at each edge, planned ahead
  initial begin
    for (int n = 0; n < CYCLES + 16; n++) begin
      reset_high[n] = !(n < 5 || (n >= 1500 && n < 1504) || (n >= 2600 && n < 2601));
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_n <= reset_high[cycle + 1];
  end

  // STIMULUS
  // Three kinds of traffic: a single request sweeping every pair of ports,
  // conflict-free permutations, and random requests that often collide.
  int unsigned mode;

  always @(posedge clk) begin
    logic [15:0] valid;
    logic [3:0]  bank [16];
    logic [5:0]  word [16];
    int          order [16];
    int          n;
    n = cycle;
    valid = '0;
    for (int p = 0; p < 16; p++) begin
      bank[p] = 4'($urandom);
      word[p] = 6'($urandom);
      order[p] = p;
    end
    if (n < 8 || n > CYCLES - 10) begin
      valid = '0;
    end else if (n < 8 + 256) begin
      valid[(n - 8) / 16] = 1'b1;
      bank[(n - 8) / 16] = 4'((n - 8) % 16);
    end else if (n < 1200) begin
      order.shuffle();
      for (int p = 0; p < 16; p++) begin
        valid[p] = $urandom_range(0, 3) != 0;
        bank[p] = 4'(order[p]);
      end
    end else begin
      for (int p = 0; p < 16; p++) begin
        valid[p] = $urandom_range(0, 1) != 0;
        bank[p] = 4'($urandom_range(0, 5));
      end
    end
    launch_valid[n] = valid;
    for (int p = 0; p < 16; p++) begin
      launch_bank[n][p] = bank[p];
      launch_word[n][p] = word[p];
      gth_req_addr[10*p +: 10] <= {bank[p], word[p]};
    end
    gth_req_valid <= valid;
  end

  // CHECKS
  always @(posedge clk) begin
    if (cycle >= 8 && cycle < CYCLES) begin
      predict(cycle - 7);
      for (int p = 0; p < 16; p++) begin
        if (gth_rsp_data[24*p +: 24] !== expect_data[cycle-7][p]) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL edge %0d port %0d: got %h, expected %h", cycle, p, gth_rsp_data[24*p +: 24], expect_data[cycle-7][p]);
          end
        end
        if (expect_data[cycle-7][p] != 0) begin
          served_count++;
        end
      end
      predict(cycle - 3);
      if (conflict !== expect_conflict[cycle-3]) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL edge %0d: conflict %b, expected %b", cycle, conflict, expect_conflict[cycle-3]);
        end
      end
      if (conflict != 0) begin
        conflict_count++;
      end
    end
  end

  initial begin
    for (int q = 0; q < 16; q++) begin
      for (int w = 0; w < 64; w++) begin
        memory[q][w] = 24'($urandom_range(1, 24'hFFFFFF));
      end
    end
    wait (cycle == CYCLES + 2);
    $display("lim_xbar_tb: %0d responses served, %0d conflict pulses", served_count, conflict_count);
    if (errors == 0 && served_count > 10000 && conflict_count > 500) begin
      $display("PASS lim_xbar_tb");
    end else begin
      $display("FAIL lim_xbar_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
