// Link core side: frame buffer, packet decode, configuration engine, gate loader and PHY register bridge.
module lim_link_core
  import lim_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         core_link_reset_n,
  input  logic         core_phy_reset_n,
  input  logic         scan_en,

  // FIFO words
  input  logic         word_valid,
  input  logic [2:0]   word_tag,
  input  logic [127:0] word_data,

  input  logic         seq_busy,

  // Tile configuration and gates
  output logic [3:0]   cfg_valid,            // one per tile
  output logic [3:0]   cfg_target,
  output logic [7:0]   cfg_addr,
  output logic [63:0]  cfg_data,
  output logic         gate_load,
  output logic [511:0] gate_data,            // tile t in [128t+127:128t]

  // Control values
  output logic         solver_enable,
  output logic [8:0]   staged_branch_slots,
  output logic [8:0]   staged_node_slots,
  output logic [191:0] staged_probe_slots,   // slot i in [12i+11:12i]

  // Status events, applied by the sequencer at the next edge
  output logic [5:0]   status_clear,
  output logic         event_frame_error,
  output logic         event_fifo_overflow,
  output logic         event_dropped_write,

  // PHY register port
  output logic         reg_req,
  output logic         reg_write,
  output logic [7:0]   reg_addr,
  output logic [15:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [15:0]  reg_rdata,
  output logic         phy_read_valid,
  output logic [7:0]   phy_read_addr,
  output logic [15:0]  phy_read_data
);

  logic is_header;
  logic is_payload;
  logic is_good;
  logic is_bad;
  logic is_overflow;

  assign is_header = word_valid && word_tag == TAG_HEADER;
  assign is_payload = word_valid && word_tag == TAG_PAYLOAD;
  assign is_good = word_valid && word_tag == TAG_GOOD;
  assign is_bad = word_valid && word_tag == TAG_BAD;
  assign is_overflow = word_valid && word_tag == TAG_OVERFLOW;

  // HEADER AND FRAME STATE
  logic          collecting;
  logic [2:0]    received;      // payload words so far, held at 7
  logic          spoiled;       // a payload word could not be buffered
  logic [3:0]    header_kind;
  logic [2:0]    header_count;
  logic [111:85] header_fields;

  always_ff @(posedge clk) begin
    if (is_header) begin
      header_kind <= word_data[119:116];
      header_count <= word_data[115:113];
      header_fields <= word_data[111:85];
    end
  end

  // Buffered payload words still read by a running memory write
  logic       engine_active;
  logic [2:0] engine_index;
  logic [2:0] engine_last;
  logic       engine_needs_word;

  assign engine_needs_word = engine_active && {received[1:0], 1'b0} >= engine_index && {received[1:0], 1'b0} <= engine_last;

  // The core side returns to hunting as soon as it sees the link reset, so
  // a frame cut by that reset is dropped whole and sets no status.
  always_ff @(posedge clk) begin
    if (!core_reset_n || !core_link_reset_n) begin
      collecting <= 1'b0;
      received <= '0;
      spoiled <= 1'b0;
    end else if (is_header) begin
      collecting <= 1'b1;
      received <= '0;
      spoiled <= 1'b0;
    end else if (is_payload && collecting) begin
      if (received != 3'd7) begin
        received <= received + 3'd1;
      end
      if (received < 3'd4 && engine_needs_word) begin
        spoiled <= 1'b1;
      end
    end else if (is_good || is_bad || is_overflow) begin
      collecting <= 1'b0;
    end
  end

  // FRAME BUFFER
  wire  [127:0] frame [4];
  logic [3:0]   frame_load;
  logic [3:0]   frame_clk;

  for (genvar w = 0; w < 4; w++) begin : g_frame
    assign frame_load[w] = is_payload && collecting && received == 3'(w) && !engine_needs_word;

    lim_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (frame_load[w]),
      .test_enable(scan_en),
      .gated_clk  (frame_clk[w])
    );

    logic [127:0] buffer;

    always_ff @(posedge frame_clk[w]) begin
      buffer <= word_data;
    end

    assign frame[w] = buffer;
    assign gate_data[128*w +: 128] = buffer;
  end

  // DECODE
  logic [3:0] memory_words;
  logic       kind_fits;
  logic       frame_good;

  assign memory_words = header_fields[97:94];

  always_comb begin
    case (header_kind)
      KIND_GATE: kind_fits = header_count == 3'd4;
      KIND_MEMORY: kind_fits = memory_words >= 4'd1 && memory_words <= 4'd8 && 4'(header_count) == (memory_words + 4'd1) >> 1;
      KIND_CONTROL: kind_fits = header_count == 3'd2;
      KIND_PHY: kind_fits = header_count == 3'd0;
      default: kind_fits = 1'b0;
    endcase
  end

  assign frame_good = is_good && collecting && received == header_count && !spoiled && kind_fits;

  logic execute_gate;
  logic execute_memory;
  logic execute_control;
  logic execute_phy;
  logic bridge_open;
  logic memory_start;
  logic phy_start;

  assign execute_gate = frame_good && header_kind == KIND_GATE;
  assign execute_memory = frame_good && header_kind == KIND_MEMORY;
  assign execute_control = frame_good && header_kind == KIND_CONTROL;
  assign execute_phy = frame_good && header_kind == KIND_PHY;
  assign memory_start = execute_memory && !solver_enable && !seq_busy && !engine_active;

  // The bridge runs on through a core reset, so it takes no access that
  // the reset's first cycle decodes.
  assign phy_start = execute_phy && core_reset_n && !solver_enable && !seq_busy && !bridge_open;

  // STATUS EVENTS
  assign event_frame_error = (is_header && collecting) || (is_bad && collecting) || is_overflow || (is_good && collecting && !frame_good);
  assign event_fifo_overflow = is_overflow;
  assign event_dropped_write = (execute_memory && !memory_start) || (execute_phy && !phy_start);
  assign status_clear = execute_control ? header_fields[90:85] : 6'd0;

  // GATE LOADER
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      gate_load <= 1'b0;
    end else begin
      gate_load <= execute_gate;
    end
  end

  // CONTROL PACKET
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      solver_enable <= 1'b0;
    end else if (execute_control) begin
      solver_enable <= header_fields[111];
    end
  end

  logic staged_load;
  logic staged_clk;

  assign staged_load = execute_control || !core_reset_n;

  lim_clock_gate u_staged_clock_gate (
    .clk        (clk),
    .enable     (staged_load),
    .test_enable(scan_en),
    .gated_clk  (staged_clk)
  );

  // Phase lengths above 256 are taken as 256, the depth of the schedule.
  always_ff @(posedge staged_clk) begin
    if (!core_reset_n) begin
      staged_branch_slots <= '0;
      staged_node_slots <= '0;
      staged_probe_slots <= '0;
    end else begin
      staged_branch_slots <= header_fields[110] ? 9'd256 : header_fields[110:102];
      staged_node_slots <= header_fields[101] ? 9'd256 : header_fields[101:93];
      staged_probe_slots <= {frame[1][71:0], frame[0][119:0]};
    end
  end

  // CONFIGURATION ENGINE
  logic [1:0] engine_tile;
  logic [3:0] engine_target;
  logic [8:0] engine_addr;
  logic       issue;
  logic [2:0] issue_index;
  logic [2:0] issue_last;
  logic [1:0] issue_tile;
  logic [3:0] issue_target;
  logic [8:0] issue_addr;

  always_comb begin
    issue = memory_start || engine_active;
    if (memory_start) begin
      issue_index = 3'd0;
      issue_last = 3'(memory_words - 4'd1);
      issue_tile = header_fields[111:110];
      issue_target = header_fields[109:106];
      issue_addr = {1'b0, header_fields[105:98]};
    end else begin
      issue_index = engine_index;
      issue_last = engine_last;
      issue_tile = engine_tile;
      issue_target = engine_target;
      issue_addr = engine_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      engine_active <= 1'b0;
      cfg_valid <= '0;
    end else begin
      engine_active <= issue && issue_index != issue_last;
      if (issue && !issue_addr[8]) begin
        cfg_valid <= 4'b0001 << issue_tile;
      end else begin
        cfg_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    engine_index <= issue_index + 3'd1;
    engine_last <= issue_last;
    engine_tile <= issue_tile;
    engine_target <= issue_target;
    engine_addr <= issue_addr + 9'd1;
    cfg_target <= issue_target;
    cfg_addr <= issue_addr[7:0];
    if (issue_index[0]) begin
      cfg_data <= frame[issue_index[2:1]][127:64];
    end else begin
      cfg_data <= frame[issue_index[2:1]][63:0];
    end
  end

  // PHY REGISTER BRIDGE
  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_SETUP,
    BRIDGE_REQUEST,
    BRIDGE_RELEASE
  } bridge_state_t;

  bridge_state_t bridge_state;
  logic          ack_seen;
  logic          access_cut;    // a core reset came while the access was open

  lim_sync #(.WIDTH(1)) u_sync_ack (
    .clk(clk),
    .d  (reg_ack),
    .q  (ack_seen)
  );

  assign bridge_open = bridge_state != BRIDGE_IDLE;
  assign phy_read_addr = reg_addr;

  // A core reset does not withdraw a request, since the PHY may still answer
  // it: the access runs to the end of its handshake and only its read word
  // is discarded. A PHY reset ends the access, and the bridge then waits for
  // the acknowledge to fall.
  always_ff @(posedge clk) begin
    if (!core_phy_reset_n) begin
      bridge_state <= BRIDGE_RELEASE;
      reg_req <= 1'b0;
    end else begin
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (phy_start) begin
            bridge_state <= BRIDGE_SETUP;
          end
        end
        BRIDGE_SETUP: begin
          reg_req <= 1'b1;
          bridge_state <= BRIDGE_REQUEST;
        end
        BRIDGE_REQUEST: begin
          if (ack_seen) begin
            reg_req <= 1'b0;
            bridge_state <= BRIDGE_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            bridge_state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_phy_reset_n || bridge_state == BRIDGE_IDLE) begin
      access_cut <= 1'b0;
    end else if (!core_reset_n) begin
      access_cut <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      phy_read_valid <= 1'b0;
    end else begin
      phy_read_valid <= bridge_state == BRIDGE_REQUEST && ack_seen && !reg_write && !access_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (phy_start) begin
      reg_write <= header_fields[111];
      reg_addr <= header_fields[110:103];
      reg_wdata <= header_fields[102:87];
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_state == BRIDGE_REQUEST && ack_seen) begin
      phy_read_data <= reg_rdata;
    end
  end

endmodule
