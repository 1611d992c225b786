// Link FIFO: 8 words of 131 bits from the link clock to the core clock.
module lim_link_fifo (
  input  logic         write_clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [130:0] write_data,
  output logic         write_full,
  input  logic         read_clk,
  input  logic         read_discard,   // the core side sees either reset
  output logic         read_valid,
  output logic [130:0] read_data
);

  // The pointers hold Gray values only and have no reset, so no reset of one
  // side can make them jump. Binary addresses are decoded from them.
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

  lim_sync #(.WIDTH(4)) u_sync_read_gray (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_seen)
  );

  assign write_binary = gray_to_binary(write_gray);
  assign write_full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};

  always_ff @(posedge write_clk) begin
    if (write_enable && !write_full) begin
      write_gray <= binary_to_gray(write_binary + 4'd1);
    end
  end

  // Each entry is clocked only when it is written.
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic [130:0] entry_data;

    assign entry_load = write_enable && !write_full && write_binary[2:0] == 3'(entry);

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

  lim_sync #(.WIDTH(4)) u_sync_write_gray (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_seen)
  );

  assign read_binary = gray_to_binary(read_gray);
  assign read_empty = read_gray == write_gray_seen;

  // Pop whenever a word is there. Words popped while either reset is seen
  // are discarded, so the pointers meet again without a clear.
  always_ff @(posedge read_clk) begin
    if (!read_empty) begin
      read_gray <= binary_to_gray(read_binary + 4'd1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_discard) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= !read_empty;
    end
  end

  always_ff @(posedge read_clk) begin
    read_data <= storage[read_binary[2:0]];
  end

endmodule
