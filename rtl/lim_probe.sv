// Probe reads through the tiles' probe ports and the 64-bit probe stream.
module lim_probe
  import lim_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [191:0] staged_probe_slots,   // slot i in [12i+11:12i]: valid, kind, address
  input  logic         probe_start,
  input  logic [7:0]   step_number,

  // Tile probe ports
  output logic [3:0]   prb_req_valid,
  output logic [8:0]   prb_req_addr,
  input  logic [95:0]  prb_rsp_data,         // tile t in [24t+23:24t]

  // PHY register read
  input  logic         phy_read_valid,
  input  logic [7:0]   phy_read_addr,
  input  logic [15:0]  phy_read_data,

  output logic         probe_valid,
  output logic [63:0]  probe_data
);

  // WORKING SLOTS
  logic         working_load;
  logic         working_clk;
  logic [11:0]  working [16];

  assign working_load = capture || !core_reset_n;

  lim_clock_gate u_working_clock_gate (
    .clk        (clk),
    .enable     (working_load),
    .test_enable(scan_en),
    .gated_clk  (working_clk)
  );

  always_ff @(posedge working_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!core_reset_n) begin
        working[i] <= '0;
      end else begin
        working[i] <= staged_probe_slots[12*i +: 12];
      end
    end
  end

  // READ REQUESTS
  // Slot s is requested at the edge s + 2 after probe_start is loaded.
  logic       reading;
  logic [3:0] read_slot;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reading <= 1'b0;
      read_slot <= '0;
    end else if (probe_start) begin
      reading <= 1'b1;
      read_slot <= '0;
    end else if (reading) begin
      read_slot <= read_slot + 4'd1;
      if (read_slot == 4'd15) begin
        reading <= 1'b0;
      end
    end
  end

  logic [11:0] slot;
  logic        request_read;
  logic [1:0]  request_tile;
  logic [3:0]  request_slot;

  assign slot = working[read_slot];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      prb_req_valid <= '0;
      request_read <= 1'b0;
    end else begin
      request_read <= reading;
      if (reading) begin
        prb_req_valid <= {3'b000, slot[11]} << slot[9:8];
      end else begin
        prb_req_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    prb_req_addr <= {slot[10], slot[7:0]};
    request_tile <= slot[9:8];
    request_slot <= read_slot;
  end

  // RESPONSE PIPELINE
  // A request launched at edge m is in the tile's port register at m + 1
  // and its data is taken from the tile's pins at edge m + 4.
  logic [3:1] sample_valid;
  logic [3:1] sample_read;
  logic [1:0] sample_tile [3:1];
  logic [3:0] sample_slot [3:1];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sample_valid <= '0;
      sample_read <= '0;
    end else begin
      sample_valid <= {sample_valid[2:1], |prb_req_valid};
      sample_read <= {sample_read[2:1], request_read};
    end
  end

  always_ff @(posedge clk) begin
    sample_tile[1] <= request_tile;
    sample_slot[1] <= request_slot;
    for (int stage = 2; stage <= 3; stage++) begin
      sample_tile[stage] <= sample_tile[stage-1];
      sample_slot[stage] <= sample_slot[stage-1];
    end
  end

  logic [23:0] value;

  always_comb begin
    if (sample_valid[3]) begin
      value = prb_rsp_data[24*sample_tile[3] +: 24];
    end else begin
      value = '0;
    end
  end

  // PAIRING
  // Word k goes out with the sample of slot k + 8, so the 8 words leave on
  // consecutive edges and the last one takes slot 15 from the tile's pins.
  logic [23:0] even_value;
  wire  [47:0] pair [7];

  always_ff @(posedge clk) begin
    if (sample_read[3] && !sample_slot[3][0]) begin
      even_value <= value;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_pair
    logic        pair_load;
    logic        pair_clk;
    logic [47:0] pair_value;

    assign pair_load = sample_read[3] && sample_slot[3] == 4'(2*k+1);

    lim_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (pair_load),
      .test_enable(scan_en),
      .gated_clk  (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_value <= {value, even_value};
    end

    assign pair[k] = pair_value;
  end

  logic        word_due;
  logic [2:0]  word_index;
  logic [47:0] word_pair;

  assign word_due = sample_read[3] && sample_slot[3][3];
  assign word_index = sample_slot[3][2:0];
  assign word_pair = word_index == 3'd7 ? {value, even_value} : pair[word_index];

  // PHY READ BUFFER
  logic        phy_pending;
  logic [23:0] phy_word;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      phy_pending <= 1'b0;
    end else if (phy_read_valid) begin
      phy_pending <= 1'b1;
    end else if (!word_due) begin
      phy_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phy_read_valid) begin
      phy_word <= {phy_read_addr, phy_read_data};
    end
  end

  // OUTPUT
  // The data register is reset so that the port is known before the first word.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      probe_valid <= 1'b0;
      probe_data <= '0;
    end else if (word_due) begin
      probe_valid <= 1'b1;
      probe_data <= {PROBE_PAIR, 1'b0, word_index, step_number, word_pair};
    end else if (phy_pending) begin
      probe_valid <= 1'b1;
      probe_data <= {PROBE_PHY, phy_word[23:16], 36'd0, phy_word[15:0]};
    end else begin
      probe_valid <= 1'b0;
    end
  end

endmodule
