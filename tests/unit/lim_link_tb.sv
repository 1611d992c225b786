// Unit test of the link receive layer: CRC, decode, clock crossing, resets of one domain and overflow.
`timescale 1ps / 1ps

module lim_link_tb;

  // CLOCKS
  // The link clock is slightly off 3.2 ns and starts at an odd phase, so
  // the crossing sees every phase of the core clock.
  int unsigned core_half = 444;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;

  always #(core_half) clk = ~clk;

  initial begin
    #1337;
    forever begin
      rx_clk = 1'b1;
      #1601;
      rx_clk = 1'b0;
      #1602;
    end
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         rx_locked = 1'b0;
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         seq_busy = 1'b0;
  logic         reg_ack = 1'b0;
  logic [15:0]  reg_rdata = '0;

  logic         core_reset_n;
  logic         core_link_reset_n;
  logic         core_phy_reset_n;
  logic         link_reset_n;
  logic         link_core_reset_n;
  logic [3:0]   tile_reset_n;
  logic         fifo_write;
  logic [130:0] fifo_write_data;
  logic         fifo_full;
  logic         fifo_hold;
  logic         word_valid;
  logic [130:0] word;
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
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic         phy_read_valid;
  logic [7:0]   phy_read_addr;
  logic [15:0]  phy_read_data;

  lim_reset u_reset (
    .clk              (clk),
    .link_clk         (rx_clk),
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

  lim_link_rx u_link_rx (
    .clk              (rx_clk),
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
    .write_clk   (rx_clk),
    .scan_en     (1'b0),
    .write_enable(fifo_write),
    .write_data  (fifo_write_data),
    .write_full  (fifo_full),
    .write_hold  (fifo_hold),
    .read_clk    (clk),
    .read_reset  (!(core_reset_n && core_link_reset_n)),
    .read_valid  (word_valid),
    .read_data   (word)
  );

  lim_link_core u_link_core (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .core_link_reset_n  (core_link_reset_n),
    .core_phy_reset_n   (core_phy_reset_n),
    .scan_en            (1'b0),
    .word_valid         (word_valid),
    .word_tag           (word[130:128]),
    .word_data          (word[127:0]),
    .seq_busy           (seq_busy),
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // CRC AND FRAMES
  // Byte-wise reference, held to values from zlib.crc32 below.
  function automatic logic [31:0] crc_of(input logic [127:0] words [$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (words[w]) begin
      for (int b = 0; b < 16; b++) begin
        crc = crc ^ 32'(words[w][8*b +: 8]);
        for (int k = 0; k < 8; k++) begin
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  function automatic logic [127:0] header_word(input int kind, input int count, input logic [111:0] fields);
    return {8'hA5, 4'(kind), 3'(count), 1'b0, fields};
  endfunction

  function automatic logic [127:0] trailer_word(input logic [31:0] crc);
    return {8'h5A, 88'd0, crc};
  endfunction

  // LINK DRIVER
  // One word a link clock, launched 60 ps after the edge. A word due while
  // the lock is low is lost, as the PHY delivers none then.
  logic [127:0] send_queue [$];
  logic         send_gap [$];       // 1 for an idle cycle in place of a word
  int           words_sent = 0;

  always @(posedge rx_clk) begin
    #60;
    if (send_queue.size() > 0) begin
      if (send_gap[0]) begin
        rx_valid = 1'b0;
        void'(send_gap.pop_front());
        void'(send_queue.pop_front());
      end else begin
        rx_valid = rx_locked;
        rx_data = send_queue.pop_front();
        void'(send_gap.pop_front());
        words_sent++;
      end
    end else begin
      rx_valid = 1'b0;
      rx_data = 128'($urandom) << 64;
    end
  end

  task automatic send(input logic [127:0] words [$]);
    foreach (words[w]) begin
      send_queue.push_back(words[w]);
      send_gap.push_back(1'b0);
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      send_queue.push_back('0);
      send_gap.push_back(1'b1);
    end
  endtask

  function automatic int queued_words();
    int count;
    count = 0;
    foreach (send_gap[i]) begin
      count += int'(!send_gap[i]);
    end
    return count;
  endfunction

  task automatic drain();
    wait (send_queue.size() == 0);
    repeat (4) @(posedge rx_clk);
    repeat (20) @(posedge clk);
  endtask

  // MONITOR
  typedef struct {
    logic [3:0]  valid;
    logic [3:0]  target;
    logic [7:0]  addr;
    logic [63:0] data;
    longint      edge_number;
  } write_t;

  write_t       writes [$];
  logic [511:0] gates [$];
  int           frame_errors = 0;
  int           overflows = 0;
  int           dropped = 0;
  longint       core_edges = 0;

  always @(posedge clk) begin
    core_edges++;
    if (cfg_valid != 0) begin
      writes.push_back('{cfg_valid, cfg_target, cfg_addr, cfg_data, core_edges});
    end
    if (gate_load) begin
      gates.push_back(gate_data);
    end
    frame_errors += int'(event_frame_error);
    overflows += int'(event_fifo_overflow);
    dropped += int'(event_dropped_write);
  end

  // PHY REGISTER PORT
  // Acknowledges after a random delay, drops it after another.
  logic [15:0] phy_registers [256];
  int          phy_writes = 0;
  logic        phy_open = 1'b0;
  logic [7:0]  open_addr;
  logic [15:0] open_wdata;
  logic        open_write;

  initial begin
    for (int r = 0; r < 256; r++) begin
      phy_registers[r] = 16'hC000 ^ 16'(r * 73);
    end
    forever begin
      @(posedge reg_req);
      phy_open = 1'b1;
      open_addr = reg_addr;
      open_wdata = reg_wdata;
      open_write = reg_write;
      #($urandom_range(8000, 30000));
      if (reg_write) begin
        phy_registers[reg_addr] = reg_wdata;
        phy_writes++;
      end else begin
        reg_rdata = phy_registers[reg_addr];
      end
      reg_ack = 1'b1;
      wait (!reg_req);
      #($urandom_range(8000, 30000));
      reg_ack = 1'b0;
      reg_rdata = 16'($urandom);
      phy_open = 1'b0;
    end
  end

  // Address, data and direction stay put while the access is open.
  always @(posedge clk) begin
    if (phy_open && (reg_addr !== open_addr || reg_wdata !== open_wdata || reg_write !== open_write)) begin
      fail("PHY register request changed while open");
    end
  end

  logic [23:0] phy_reads [$];

  always @(posedge clk) begin
    if (phy_read_valid) begin
      phy_reads.push_back({phy_read_addr, phy_read_data});
    end
  end

  // MEMORY WRITE FRAMES
  // Every 64-bit word carries its frame number and index, so each write is
  // traced to one frame and a replay shows as a second copy.
  typedef struct {
    int          tile;
    int          target;
    int          addr;
    int          count;
    logic [63:0] data [8];
  } memory_frame_t;

  memory_frame_t frames [int];
  int            next_frame = 1;

  function automatic int new_memory_frame(output logic [127:0] words [$], input int least = 1);
    memory_frame_t f;
    int            id;
    logic [111:0]  fields;
    id = next_frame++;
    f.tile = $urandom_range(0, 3);
    f.target = $urandom_range(0, 11);
    f.count = $urandom_range(least, 8);
    f.addr = $urandom_range(0, 256 - f.count);
    for (int i = 0; i < 8; i++) begin
      f.data[i] = {16'(id), 4'(i), 44'({$urandom, $urandom})};
    end
    frames[id] = f;
    fields = '0;
    fields[111:110] = 2'(f.tile);
    fields[109:106] = 4'(f.target);
    fields[105:98] = 8'(f.addr);
    fields[97:94] = 4'(f.count);
    words = {};
    words.push_back(header_word(2, (f.count + 1) / 2, fields));
    for (int w = 0; w < (f.count + 1) / 2; w++) begin
      words.push_back({f.data[2*w+1], f.data[2*w]});
    end
    words.push_back(trailer_word(crc_of(words)));
    return id;
  endfunction

  // Writes seen for each frame: none or all of them, in order and once.
  function automatic int check_frames(input int first, input int last, input string name, output int complete);
    int seen [int];
    int bad;
    bad = 0;
    complete = 0;
    foreach (writes[i]) begin
      int id;
      int index;
      id = int'(writes[i].data[63:48]);
      index = int'(writes[i].data[47:44]);
      if (!frames.exists(id)) begin
        continue;
      end
      if (!seen.exists(id)) begin
        seen[id] = 0;
      end
      if (index != seen[id] || writes[i].data != frames[id].data[index] || writes[i].valid != 4'(1 << frames[id].tile) || writes[i].target != 4'(frames[id].target) || writes[i].addr != 8'(frames[id].addr + index)) begin
        bad++;
      end
      seen[id] = seen[id] + 1;
    end
    for (int id = first; id <= last; id++) begin
      if (seen.exists(id)) begin
        if (seen[id] == frames[id].count) begin
          complete++;
        end else begin
          bad++;
          $display("  %s: frame %0d applied %0d of %0d words", name, id, seen[id], frames[id].count);
        end
      end
    end
    return bad;
  endfunction

  // TESTS
  logic [127:0] words [$];
  int           id;
  int           first_id;
  int           complete;
  int           errors_before;

  initial begin
    // Out of reset
    #20000;
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    rx_locked = 1'b1;
    repeat (40) @(posedge rx_clk);

    // CRC reference against zlib.crc32
    words = {128'hA5249441000000000000000000000000, 128'hFEDCBA98765432100123456789ABCDEF, 128'h88776655443322110F1E2D3C4B5A6978};
    if (crc_of(words) != 32'hDA82206D) fail("CRC of the memory write frame");
    words = {128'hA5401E00000000000000000000000000};
    if (crc_of(words) != 32'hACC6DD4D) fail("CRC of the PHY read frame");
    words = {128'hA534200C85A000000000000000000000, 128'h00D4D928D038DECB9894C6F84AC25800, 128'h000000000000E2BA06DE19BCD97972};
    if (crc_of(words) != 32'hCDA57121) fail("CRC of the control frame");

    // Memory write with the zlib CRC: four writes on consecutive edges
    words = {128'hA5249441000000000000000000000000, 128'hFEDCBA98765432100123456789ABCDEF, 128'h88776655443322110F1E2D3C4B5A6978, trailer_word(32'hDA82206D)};
    writes = {};
    send(words);
    drain();
    if (writes.size() != 4) begin
      fail($sformatf("memory write frame gave %0d writes", writes.size()));
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (writes[i].valid != 4'b0100 || writes[i].target != 4'd5 || writes[i].addr != 8'(16 + i) || writes[i].edge_number != writes[0].edge_number + i) begin
          fail($sformatf("memory write %0d went to tile mask %b target %0d address %0d", i, writes[i].valid, writes[i].target, writes[i].addr));
        end
      end
      if (writes[0].data != 64'h0123456789ABCDEF || writes[1].data != 64'hFEDCBA9876543210 || writes[2].data != 64'h0F1E2D3C4B5A6978 || writes[3].data != 64'h8877665544332211) begin
        fail("memory write data");
      end
    end

    // The same frame with one CRC bit wrong, then with a bad trailer mark
    writes = {};
    frame_errors = 0;
    words[3] = trailer_word(32'hDA82206C);
    send(words);
    words[3] = {8'h5B, 88'd0, 32'hDA82206D};
    send(words);
    drain();
    if (writes.size() != 0 || frame_errors != 2) fail($sformatf("bad trailers: %0d writes, %0d frame errors", writes.size(), frame_errors));

    // Gate vector
    gates = {};
    words = {128'hA5180000000000000000000000000000, 128'h00112233445566778899AABBCCDDEEFF, 128'h0123456789ABCDEF0123456789ABCDEF, 128'h13579BDF2468ACE013579BDF2468ACE0, 128'h7F6E5D4C3B2A19087F6E5D4C3B2A1908, trailer_word(32'h6144DED3)};
    send(words);
    drain();
    if (gates.size() != 1 || gates[0] != {words[4], words[3], words[2], words[1]}) fail("gate vector");

    // Control: staged values and the status clear at once
    words = {128'hA534200C85A000000000000000000000, 128'h00D4D928D038DECB9894C6F84AC25800, 128'h000000000000E2BA06DE19BCD97972, trailer_word(32'hCDA57121)};
    send(words);
    fork
      begin
        wait (status_clear != 0);
        if (status_clear != 6'h2D) fail($sformatf("status clear %h", status_clear));
      end
      drain();
    join
    if (staged_branch_slots != 9'd128 || staged_node_slots != 9'd100 || staged_probe_slots != 192'hE2BA06DE19BCD97972D4D928D038DECB9894C6F84AC25800 || solver_enable) begin
      fail("control packet staging");
    end

    // Wrong count for the kind and an unknown kind
    frame_errors = 0;
    words = {header_word(1, 3, '0), 128'd1, 128'd2, 128'd3};
    words.push_back(trailer_word(crc_of(words)));
    send(words);
    words = {header_word(9, 0, '0)};
    words.push_back(trailer_word(crc_of(words)));
    send(words);
    drain();
    if (frame_errors != 2 || gates.size() != 1) fail("wrong count and unknown kind");

    // A frame cut short after its header on the link: the front end counts
    // the next frame's header as its payload and that frame's next word as
    // its trailer, so both are lost with one frame error and the third lands.
    frame_errors = 0;
    writes = {};
    first_id = next_frame;
    id = new_memory_frame(words);
    while (frames[id].count != 1) begin
      id = new_memory_frame(words);
    end
    first_id = id;
    send(words[0:0]);
    id = new_memory_frame(words);
    send(words);
    id = new_memory_frame(words);
    send(words);
    drain();
    errors_before = check_frames(first_id, id, "frame cut short", complete);
    if (errors_before != 0 || complete != 1 || !frame_applied(id) || frame_errors != 1) begin
      fail($sformatf("frame cut short: %0d bad, %0d complete, %0d frame errors", errors_before, complete, frame_errors));
    end

    // PHY read with the zlib CRC, a write, and a second access while one is open
    phy_reads = {};
    send({128'hA5401E00000000000000000000000000, trailer_word(32'hACC6DD4D)});
    wait (phy_reads.size() == 1);
    if (phy_reads[0] != {8'h3C, phy_registers[8'h3C]}) fail("PHY read word");
    wait (!phy_open);
    words = {header_word(4, 0, {1'b1, 8'h12, 16'h5678, 87'd0})};
    words.push_back(trailer_word(crc_of(words)));
    dropped = 0;
    send(words);
    send(words);
    wait (phy_writes == 1);
    wait (!phy_open);
    drain();
    if (phy_registers[8'h12] != 16'h5678 || dropped != 1 || phy_writes != 1) fail("PHY write and the access while open");

    // Memory write while the solver is enabled is dropped
    words = {header_word(3, 2, {1'b1, 9'd0, 9'd0, 8'd0, 85'd0}), 128'd0, 128'd0};
    words.push_back(trailer_word(crc_of(words)));
    send(words);
    drain();
    if (!solver_enable) fail("enable");
    dropped = 0;
    writes = {};
    id = new_memory_frame(words);
    send(words);
    drain();
    if (dropped != 1 || writes.size() != 0) fail("memory write while enabled");
    words = {header_word(3, 2, '0), 128'd0, 128'd0};
    words.push_back(trailer_word(crc_of(words)));
    send(words);
    drain();
    $display("lim_link_tb: decode and CRC checks done, %0d errors", errors);

    // CROSSING
    // Memory writes back to back with random gaps, each applied exactly once.
    writes = {};
    first_id = next_frame;
    for (int f = 0; f < 300; f++) begin
      id = new_memory_frame(words);
      send(words);
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(1, 3));
      end
    end
    drain();
    if (check_frames(first_id, id, "crossing", complete) != 0 || complete != 300) fail($sformatf("crossing: %0d of 300 frames complete", complete));
    $display("lim_link_tb: crossing done, %0d of 300 frames applied, %0d errors", complete, errors);

    // RESET OF ONE DOMAIN ALONE
    // Each reset hits a frame of five payload words after its first or
    // second payload, often when the core side already holds part of it. A
    // lock loss lasts 5 to 8 link clocks, so that it counts as a link reset.
    // That frame must be dropped whole, the frame before applied, and the
    // frame sent in the first link cycle after the reset applied whole or
    // dropped. The last frame goes out once the FIFO clear has finished, as
    // status_link_up would show, and must be applied.
    for (int kind = 0; kind < 3; kind++) begin
      for (int trial = 0; trial < 40; trial++) begin
        int before_id;
        int cut_id;
        int after_id;
        int last_id;
        int cut_start;
        int seen_complete;
        writes = {};
        frame_errors = 0;
        before_id = new_memory_frame(words);
        send(words);
        idle(6);
        cut_id = new_memory_frame(words, 5);
        cut_start = words_sent + queued_words() + 2 + $urandom_range(0, 1);
        send(words);
        wait (words_sent == cut_start);
        #($urandom_range(0, 3000));
        case (kind)
          0: rst_n = 1'b0;
          1: link_rst_n = 1'b0;
          default: rx_locked = 1'b0;
        endcase
        if (kind == 0) begin
          repeat ($urandom_range(1, 12)) @(posedge clk);
        end else if (kind == 1) begin
          repeat ($urandom_range(1, 6)) @(posedge rx_clk);
        end else begin
          repeat ($urandom_range(5, 8)) @(posedge rx_clk);
        end
        #($urandom_range(0, 3000));
        wait (send_queue.size() == 0);
        @(posedge rx_clk);
        rst_n = 1'b1;
        link_rst_n = 1'b1;
        rx_locked = 1'b1;
        after_id = new_memory_frame(words);
        send(words);
        idle(4);
        wait (send_queue.size() == 0);
        wait (core_reset_n && core_link_reset_n && !u_link_fifo.read_clearing);
        @(posedge rx_clk);
        last_id = new_memory_frame(words);
        send(words);
        drain();
        errors_before = check_frames(before_id, last_id, "reset", seen_complete);
        if (errors_before != 0) fail($sformatf("reset kind %0d trial %0d: a frame applied in part or twice", kind, trial));
        if (!frame_applied(before_id) || frame_applied(cut_id) || !frame_applied(last_id)) begin
          fail($sformatf("reset kind %0d trial %0d: frames before %0d cut %0d last %0d", kind, trial, frame_applied(before_id), frame_applied(cut_id), frame_applied(last_id)));
        end
        if (frame_errors != 0 && kind != 0) fail($sformatf("reset kind %0d trial %0d: frame error set", kind, trial));
      end
    end
    $display("lim_link_tb: resets done, %0d errors", errors);

    // OVERFLOW
    // A core clock below the link rate fills the FIFO. Every frame is then
    // applied whole or dropped with the overflow status.
    writes = {};
    overflows = 0;
    core_half = 2500;
    first_id = next_frame;
    for (int f = 0; f < 60; f++) begin
      id = new_memory_frame(words);
      send(words);
    end
    drain();
    core_half = 444;
    repeat (100) @(posedge clk);
    errors_before = check_frames(first_id, id, "overflow", complete);
    if (errors_before != 0 || overflows == 0 || complete == 0) fail($sformatf("overflow: %0d complete, %0d overflows", complete, overflows));
    first_id = next_frame;
    writes = {};
    for (int f = 0; f < 20; f++) begin
      id = new_memory_frame(words);
      send(words);
    end
    drain();
    if (check_frames(first_id, id, "after overflow", complete) != 0 || complete != 20) fail("frames after the overflow");
    $display("lim_link_tb: overflow done, %0d overflow trailers, %0d errors", overflows, errors);

    if (errors == 0) begin
      $display("PASS lim_link_tb");
    end else begin
      $display("FAIL lim_link_tb: %0d errors", errors);
    end
    $finish;
  end

  function automatic logic frame_applied(input int frame_id);
    foreach (writes[i]) begin
      if (int'(writes[i].data[63:48]) == frame_id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Watchdog
  initial begin
    #200ms;
    $display("FAIL lim_link_tb: watchdog");
    $finish;
  end

endmodule
