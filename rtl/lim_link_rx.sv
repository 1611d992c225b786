// Link front end: frame hunt, CRC check and FIFO write on the link clock.
module lim_link_rx
  import lim_pkg::*;
(
  input  logic         clk,                 // link clock
  input  logic         link_reset_n,        // link reset or lock loss, synchronized
  input  logic         link_core_reset_n,   // core reset, synchronized
  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  input  logic         fifo_full,
  input  logic         fifo_hold,           // the FIFO is being cleared
  output logic         fifo_write,
  output logic [130:0] fifo_data
);

  typedef enum logic [1:0] {
    HUNT,
    PAYLOAD,
    TRAILER,
    DROP
  } frame_state_t;

  logic reset_seen;

  assign reset_seen = !(link_reset_n && link_core_reset_n) || fifo_hold;

  // INPUT REGISTER
  // Captured on the falling edge, in the middle of the PHY's data eye. The
  // PHY launches 40 ps after its rising edge, earlier than any clock tree can
  // reach this register, so a rising-edge capture needed a hold buffer chain
  // on every bit.
  logic         word_valid;
  logic [127:0] word;

  always_ff @(negedge clk) begin
    if (reset_seen) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_valid;
    end
  end

  always_ff @(negedge clk) begin
    word <= rx_data;
  end

  // FRAME CHECK
  frame_state_t state;
  logic [2:0]   remaining;         // payload words still to come
  logic         overflow_pending;  // an overflow trailer waits for room
  logic [31:0]  crc;
  logic         header_seen;
  logic         trailer_good;
  logic [31:0]  crc_next;

  assign header_seen = word[127:120] == MARK_HEADER && word[115:113] <= 3'd4;
  assign trailer_good = word[127:120] == MARK_TRAILER && word[31:0] == ~crc;
  assign crc_next = crc32_word(state == HUNT ? 32'hFFFFFFFF : crc, word);

  // While an overflow trailer is pending every word is dropped, so the
  // frame writes below never meet the pending write.
  logic       write_frame_word;
  logic [2:0] write_tag;

  always_comb begin
    write_frame_word = 1'b0;
    write_tag = TAG_PAYLOAD;
    if (word_valid && !fifo_full) begin
      case (state)
        HUNT: begin
          write_frame_word = header_seen && !overflow_pending;
          write_tag = TAG_HEADER;
        end
        PAYLOAD: begin
          write_frame_word = 1'b1;
          write_tag = TAG_PAYLOAD;
        end
        TRAILER: begin
          write_frame_word = 1'b1;
          write_tag = trailer_good ? TAG_GOOD : TAG_BAD;
        end
        default: begin
          write_frame_word = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      state <= HUNT;
      remaining <= '0;
      overflow_pending <= 1'b0;
    end else begin
      if (overflow_pending && !fifo_full) begin
        overflow_pending <= 1'b0;
      end
      if (word_valid) begin
        case (state)
          HUNT: begin
            if (header_seen) begin
              remaining <= word[115:113];
              if (overflow_pending || fifo_full) begin
                state <= DROP;
                overflow_pending <= 1'b1;
              end else if (word[115:113] == 3'd0) begin
                state <= TRAILER;
              end else begin
                state <= PAYLOAD;
              end
            end
          end
          PAYLOAD: begin
            remaining <= remaining - 3'd1;
            if (fifo_full) begin
              state <= DROP;
              overflow_pending <= 1'b1;
            end else if (remaining == 3'd1) begin
              state <= TRAILER;
            end
          end
          TRAILER: begin
            state <= HUNT;
            if (fifo_full) begin
              overflow_pending <= 1'b1;
            end
          end
          default: begin
            remaining <= remaining - 3'd1;
            if (remaining == 3'd0) begin
              state <= HUNT;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_frame_word && state != TRAILER) begin
      crc <= crc_next;
    end
  end

  // FIFO WRITE
  always_comb begin
    fifo_write = !reset_seen && (write_frame_word || (overflow_pending && !fifo_full));
    if (write_frame_word) begin
      fifo_data = {write_tag, word};
    end else begin
      fifo_data = {TAG_OVERFLOW, word};
    end
  end

endmodule
