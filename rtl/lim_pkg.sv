// Shared constants of the top: link frame fields, FIFO tags and the link CRC.
package lim_pkg;

  // FIFO word tags
  localparam logic [2:0] TAG_PAYLOAD = 3'b000;
  localparam logic [2:0] TAG_HEADER = 3'b001;
  localparam logic [2:0] TAG_GOOD = 3'b010;
  localparam logic [2:0] TAG_BAD = 3'b011;
  localparam logic [2:0] TAG_OVERFLOW = 3'b111;

  // Frame marks and kinds
  localparam logic [7:0] MARK_HEADER = 8'hA5;
  localparam logic [7:0] MARK_TRAILER = 8'h5A;
  localparam logic [3:0] KIND_GATE = 4'd1;
  localparam logic [3:0] KIND_MEMORY = 4'd2;
  localparam logic [3:0] KIND_CONTROL = 4'd3;
  localparam logic [3:0] KIND_PHY = 4'd4;

  // Probe word marks
  localparam logic [3:0] PROBE_PAIR = 4'h1;
  localparam logic [3:0] PROBE_PHY = 4'h2;

  // Sticky status bits, in the order of the control packet's clear mask
  localparam int STATUS_CONFLICT = 0;
  localparam int STATUS_SCHED_ERROR = 1;
  localparam int STATUS_OVERRUN = 2;
  localparam int STATUS_FRAME_ERROR = 3;
  localparam int STATUS_FIFO_OVERFLOW = 4;
  localparam int STATUS_DROPPED_WRITE = 5;

  // IEEE 802.3 CRC-32 in its reflected form over one 128-bit link word.
  // The word goes as 16 bytes, bits [7:0] first and each byte LSB first, so
  // the bit order is simply bit 0 to bit 127.
  function automatic logic [31:0] crc32_serial(input logic [31:0] seed, input logic [127:0] data);
    logic [31:0] crc;
    crc = seed;
    for (int i = 0; i < 128; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ 32'hEDB88320;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  // The CRC is linear in the seed and the data, so each result bit is the
  // parity of the {data, seed} bits that its mask selects. Written as 128
  // serial steps, synthesis kept a chain of XORs about 128 deep. Mask j is
  // bits [160j+159:160j].
  function automatic logic [5119:0] crc32_masks();
    logic [5119:0] masks;
    logic [159:0]  unit;
    logic [31:0]   column;
    masks = '0;
    for (int k = 0; k < 160; k++) begin
      unit = 160'd1 << k;
      column = crc32_serial(unit[31:0], unit[159:32]);
      for (int j = 0; j < 32; j++) begin
        masks[160 * j + k] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [5119:0] CRC32_MASKS = crc32_masks();

  function automatic logic [31:0] crc32_word(input logic [31:0] seed, input logic [127:0] data);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^({data, seed} & CRC32_MASKS[160 * j +: 160]);
    end
    return crc;
  endfunction

endpackage
