// Link FIFO: 8 words of 131 bits from the link clock to the core clock.
module lim_link_fifo (
  input  logic         write_clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [130:0] write_data,
  output logic         write_full,
  output logic         write_hold,     // a clear is under way
  input  logic         read_clk,
  input  logic         read_reset,     // the core side sees either reset
  output logic         read_valid,
  output logic [130:0] read_data,
  output logic         read_clearing   // the clear has not yet finished on the read side
);

  // The pointers hold Gray values and are cleared only by a handshake that
  // the read side starts while it sees either reset. The write side clears
  // its pointer on the request, the read side clears its own on the
  // acknowledge, and neither side moves its pointer until the request and
  // the acknowledge have both fallen, so the two never disagree.
  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  wire  [130:0] storage [8];
  logic [3:0]   write_gray;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_seen;   // in the read clock
  logic [3:0]   read_gray_seen;    // in the write clock

  // WRITE SIDE
  logic [3:0] write_binary;
  logic       clear_request;
  logic       clear_request_seen;
  logic       clear_done;
  logic       clear_ack;

  lim_sync #(.WIDTH(4)) u_sync_read_gray (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_seen)
  );

  lim_sync #(.WIDTH(1)) u_sync_clear_request (
    .clk(write_clk),
    .d  (clear_request),
    .q  (clear_request_seen)
  );

  assign write_binary = gray_to_binary(write_gray);
  assign write_full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_hold = clear_request_seen || clear_ack;

  always_ff @(posedge write_clk) begin
    if (clear_request_seen) begin
      write_gray <= '0;
    end else if (write_enable && !write_full && !write_hold) begin
      write_gray <= binary_to_gray(write_binary + 4'd1);
    end
  end

  // The acknowledge leaves a cycle after the pointer is clear.
  always_ff @(posedge write_clk) begin
    clear_done <= clear_request_seen;
    clear_ack <= clear_done;
  end

  // Each entry is clocked only when it is written.
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic [130:0] entry_data;

    assign entry_load = write_enable && !write_full && !write_hold && write_binary[2:0] == 3'(entry);

    lim_clock_gate u_clock_gate (
      .clk        (write_clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // READ SIDE
  logic [3:0] read_binary;
  logic       read_empty;
  logic       clear_ack_seen;
  logic       clear_ack_held;
  logic       read_pop;

  lim_sync #(.WIDTH(4)) u_sync_write_gray (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_seen)
  );

  lim_sync #(.WIDTH(1)) u_sync_clear_ack (
    .clk(read_clk),
    .d  (clear_ack),
    .q  (clear_ack_seen)
  );

  assign read_binary = gray_to_binary(read_gray);
  assign read_empty = read_gray == write_gray_seen;
  assign read_pop = !read_empty && !clear_request && !clear_ack_seen;
  assign read_clearing = clear_request || clear_ack_seen;

  // The request is held until the acknowledge has been seen for a cycle, so
  // that the read pointer is clear before the write side may move again.
  always_ff @(posedge read_clk) begin
    clear_ack_held <= clear_ack_seen;
    clear_request <= read_reset || (clear_request && !clear_ack_held);
  end

  always_ff @(posedge read_clk) begin
    if (clear_ack_seen) begin
      read_gray <= '0;
    end else if (read_pop) begin
      read_gray <= binary_to_gray(read_binary + 4'd1);
    end
  end

  always_ff @(posedge read_clk) begin
    read_valid <= read_pop;
  end

  always_ff @(posedge read_clk) begin
    read_data <= storage[read_binary[2:0]];
  end

endmodule
