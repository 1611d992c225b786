module lim_tb;

  import lim_phy_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         step_trigger = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         link_rx_p = 1'b0;
  logic         link_rx_n = 1'b1;

  wire          status_busy;
  wire          status_link_up;
  wire          status_conflict;
  wire          status_sched_error;
  wire          status_overrun;
  wire          status_frame_error;
  wire          status_fifo_overflow;
  wire          status_dropped_write;
  wire          probe_valid;
  wire  [63:0]  probe_data;
  wire  [15:0]  scan_out;

  lim_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .link_rst_n          (link_rst_n),
    .step_trigger        (step_trigger),
    .status_busy         (status_busy),
    .status_link_up      (status_link_up),
    .status_conflict     (status_conflict),
    .status_sched_error  (status_sched_error),
    .status_overrun      (status_overrun),
    .status_frame_error  (status_frame_error),
    .status_fifo_overflow(status_fifo_overflow),
    .status_dropped_write(status_dropped_write),
    .probe_valid         (probe_valid),
    .probe_data          (probe_data),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .link_rx_p           (link_rx_p),
    .link_rx_n           (link_rx_n)
  );

  // Bit order of the status clear mask.
  wire [5:0] sticky = {status_dropped_write, status_fifo_overflow, status_frame_error,
                       status_overrun, status_sched_error, status_conflict};

  string sticky_names [6] = '{"conflict", "sched_error", "overrun", "frame_error",
                              "fifo_overflow", "dropped_write"};

  // SCRIPT
  localparam int SCRIPT_DEPTH = 1 << 17;
  localparam logic [7:0] PAST_END = 8'hff;  // fills the entries after the file

  logic [143:0] script [SCRIPT_DEPTH];
  string        test = "";
  string        scripts[$];                // +test=A,B runs script A, then B
  string        script_path = "";
  real          period_ns = 0.8888;
  real          budget_ns = 0.0;
  realtime      watchdog_end = 0.0;

  // RUN STATE
  bit              failed = 1'b0;
  bit              monitor_on = 1'b0;
  bit              aligned = 1'b0;            // the command process stands at a falling edge
  longint unsigned edge_number = 0;           // rising edges of clk so far
  realtime         clk_rise_time = 0.0;
  realtime         clk_period_seen = 0.0;
  logic [7:0]      trigger_samples = '0;      // bit 0 at the latest edge
  longint unsigned trigger_pulse_edge = 0;
  longint unsigned link_items_sent = 0;
  longint unsigned words_since_reset = 0;     // link words sent since rst_n was last low
  int unsigned     command_index = 0;
  bit              link_up_kept = 1'b0;       // status_link_up must stay high

  // SENDS AFTER LINK UP
  int unsigned     link_up_sends = 0;
  int unsigned     link_up_cycles_max = 0;
  realtime         link_up_gap_min = 0.0;     // send to the rx_clk edge that takes the word
  realtime         link_up_gap_max = 0.0;

  // FAILURE
  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (edge %0d, %0t, busy %b, link up %b, statuses %06b)", reason,
               edge_number, $realtime, status_busy, status_link_up, sticky);
      $finish;
    end
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    split_tests();
    if ($value$plusargs("core_period_ns=%f", period_ns))
      $display("core clock %0.4f ns for this run", period_ns);
    else if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // SERIAL INPUT
  always begin
    #0.8;
    {link_rx_p, link_rx_n} = {link_rx_n, link_rx_p};
  end

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
    edge_number = edge_number + 1;
    trigger_samples = {trigger_samples[6:0], step_trigger};
  end

  // PROBE WORDS RECEIVED
  typedef struct {
    logic [63:0]     data;
    longint unsigned sampled;
  } probe_word_t;

  probe_word_t     received[$];
  longint unsigned probe_words_checked = 0;
  bit              no_probe_window = 1'b0;

  // PHY READS
  longint unsigned request_edge = 0;           // edge that raised the PHY's latest request
  longint unsigned answer_edge = 0;            // edge count when the latest read was acknowledged
  longint unsigned phy_words = 0;              // PHY read words received
  longint unsigned phy_words_at_answer = 0;

  always @(requests_seen) request_edge = edge_number;

  always @(reads_answered) begin
    answer_edge = edge_number;
    phy_words_at_answer = phy_words;
  end

  // STEP BOOKKEEPING
  bit              step_active = 1'b0;
  bit              step_cut = 1'b0;            // a core reset met the step
  longint unsigned step_trigger_edge = 0;
  longint unsigned step_capture_edge = 0;
  longint unsigned step_last_word = 0;
  int unsigned     step_words = 0;
  logic [7:0]      step_number = '0;           // number expected in the probe words
  logic [7:0]      next_step_number = '0;
  int unsigned     steps_done = 0;
  longint unsigned step_cycles_max = 0;
  longint unsigned probe_cycles_max = 0;
  longint unsigned probe_cycles_min = 0;
  bit              probe_cycles_seen = 1'b0;

  // OUTPUT HISTORY
  logic            busy_before = 1'b0;
  logic [5:0]      sticky_before = '0;
  logic [63:0]     probe_data_before = '0;
  longint unsigned sticky_rise [6];
  longint unsigned sticky_accounted [6];
  longint unsigned overrun_due = 0;            // overrun must be seen by this edge
  longint unsigned core_free_edges = 0;        // edges since rst_n rose
  longint unsigned link_hold_edges = 0;
  longint unsigned link_free_edges = 0;

  // LINK UP BOUNDS
  // In clk edges after the pins change, at the worst clock phases. A lock
  // loss is qualified at the 6th rx_clk edge after rx_locked falls. The
  // latest rise follows the shortest lock loss, whose lock_lost sets at the
  // 2nd rx_clk edge after the lock returns and only then starts the FIFO
  // clear: the acknowledge rises 4 rx_clk edges later, the request falls 4
  // clk edges after that and the acknowledge falls 5 rx_clk edges after it rose.
  localparam int LINK_DOWN_EDGES = 25;        // 6 * 3.2 + 3 * 0.889 = 21.9 ns = 24.6 periods
  localparam int LINK_UP_EDGES = 43;          // (2 + 4 + 5) * 3.2 + 3 * 0.889 = 37.9 ns = 42.6 periods

  // MONITOR
  // Outputs are looked at on the falling edge, and a value seen there is the
  // one that the next rising edge samples.
  always @(negedge clk) begin
    longint unsigned sampled;
    bit              quiet;
    logic [3:0]      tag;
    logic [3:0]      pair;
    probe_word_t     word;

    sampled = edge_number + 1;
    core_free_edges = rst_n ? core_free_edges + 1 : 0;
    if (lock_lost || !link_rst_n) begin
      link_hold_edges++;
      link_free_edges = 0;
    end else begin
      link_hold_edges = 0;
      link_free_edges++;
    end
    quiet = rst_n && core_free_edges > 4;

    if (monitor_on && !failed) begin

      // unknown outputs
      if ($isunknown({status_busy, status_link_up, sticky, probe_valid, probe_data, scan_out}))
        fail("an output is unknown after reset");

      // PHY handshake
      if (fault != "")
        fail({"PHY register port: ", fault});

      // core reset cuts a running step
      if (!quiet) begin
        if (step_active)
          step_cut = 1'b1;
        if (!rst_n) begin
          next_step_number = '0;
          words_since_reset = 0;
        end
      end

      // busy rises
      if (status_busy && !busy_before) begin
        if (!trigger_samples[1])
          fail($sformatf("status_busy rose at edge %0d with no trigger sampled at edge %0d",
                         sampled, sampled - 2));
        if (step_active && !step_cut)
          fail("status_busy rose while a step was still open");
        // The solver leaves core reset disabled, so a step needs a control frame first.
        if (words_since_reset < 4)
          fail($sformatf("a step started after core reset with %0d link words sent since",
                         words_since_reset));
        step_active = 1'b1;
        step_cut = !quiet;
        step_trigger_edge = sampled - 2;
        step_capture_edge = sampled - 1;
        step_words = 0;
        step_number = next_step_number;
        next_step_number = next_step_number + 1;
      end

      // probe words
      if (probe_valid) begin
        word.data = probe_data;
        word.sampled = sampled;
        received.push_back(word);
        if (no_probe_window)
          fail($sformatf("probe word %016h arrived where the script expects none", probe_data));
        tag = probe_data[63:60];
        pair = probe_data[59:56];
        if (tag == 4'h1) begin
          if (quiet && !step_cut) begin
            if (!step_active || !status_busy)
              fail($sformatf("probe word %016h outside a step", probe_data));
            if (step_words >= 8)
              fail($sformatf("probe word %016h after the step's 8 words", probe_data));
            if (pair != step_words[3:0])
              fail($sformatf("probe word %016h has pair %0d where pair %0d is due",
                             probe_data, pair, step_words));
            if (step_words > 0 && sampled != step_last_word + 1)
              fail($sformatf("probe word %016h is not on the edge after the last one", probe_data));
            if (probe_data[55:48] != step_number)
              fail($sformatf("probe word %016h carries step number %0d, expected %0d",
                             probe_data, probe_data[55:48], step_number));
            if (step_words == 0)
              note_probe_latency(sampled - step_capture_edge);
          end
          step_words++;
          step_last_word = sampled;
        end else if (tag == 4'h2) begin
          phy_words++;
          if (probe_data[51:16] != '0)
            fail($sformatf("PHY read word %016h has bits [51:16] set", probe_data));
        end else begin
          fail($sformatf("probe word %016h has an unknown tag", probe_data));
        end
      end else begin
        if (quiet && step_active && !step_cut && step_words > 0 && step_words < 8)
          fail($sformatf("probe words stopped after %0d of 8", step_words));
        if (quiet && core_free_edges > 8 && probe_data != probe_data_before)
          fail($sformatf("probe_data moved from %016h to %016h with probe_valid low",
                         probe_data_before, probe_data));
      end

      // busy falls
      if (!status_busy && busy_before && step_active) begin
        if (quiet && !step_cut) begin
          if (step_words != 8)
            fail($sformatf("step ended with %0d probe words", step_words));
          if (sampled != step_last_word + 1)
            fail($sformatf("status_busy fell %0d edges after the last probe word",
                           sampled - step_last_word));
          steps_done++;
          if (sampled - step_trigger_edge > step_cycles_max)
            step_cycles_max = sampled - step_trigger_edge;
        end
        step_active = 1'b0;
        step_cut = 1'b0;
      end

      // trigger while busy
      if (quiet && trigger_samples[0] && busy_before && status_busy && overrun_due == 0)
        overrun_due = sampled + 3;
      if (overrun_due != 0) begin
        if (status_overrun || !quiet)
          overrun_due = 0;
        else if (sampled >= overrun_due)
          fail("trigger while busy did not set status_overrun");
      end

      // sticky statuses
      for (int bit_index = 0; bit_index < 6; bit_index++)
        if (sticky[bit_index] && !sticky_before[bit_index])
          sticky_rise[bit_index] = sampled;

      // link up
      if (link_hold_edges > LINK_DOWN_EDGES && status_link_up)
        fail("status_link_up is high while the link is held in reset");
      if (link_free_edges > LINK_UP_EDGES && core_free_edges > LINK_UP_EDGES && !status_link_up)
        fail("status_link_up is low with the link out of reset and locked");
      if (link_up_kept && !status_link_up)
        fail("status_link_up fell where no reset is due");
    end

    busy_before = status_busy;
    sticky_before = sticky;
    probe_data_before = probe_data;
  end

  function automatic void note_probe_latency(input longint unsigned cycles);
    if (!probe_cycles_seen || cycles < probe_cycles_min)
      probe_cycles_min = cycles;
    if (!probe_cycles_seen || cycles > probe_cycles_max)
      probe_cycles_max = cycles;
    probe_cycles_seen = 1'b1;
  endfunction

  // COMMANDS
  task automatic send_word(input logic [127:0] word);
    link_item_t item;
    item.idle = 1'b0;
    item.count = '0;
    item.word = word;
    link_items_sent++;
    words_since_reset++;
    link_queue.push_back(item);
    wait (link_items_done >= link_items_sent);
    aligned = 1'b0;
  endtask

  task automatic send_idle(input logic [31:0] cycles);
    link_item_t item;
    item.idle = 1'b1;
    item.count = cycles;
    item.word = '0;
    link_items_sent++;
    link_queue.push_back(item);
    wait (link_items_done >= link_items_sent);
    aligned = 1'b0;
  endtask

  task automatic wait_cycles(input logic [31:0] cycles);
    repeat (cycles) @(negedge clk);
    if (cycles != 0)
      aligned = 1'b1;
  endtask

  task automatic pulse_trigger();
    if (!aligned)
      @(negedge clk);
    step_trigger = 1'b1;
    trigger_pulse_edge = edge_number + 1;
    @(negedge clk);
    step_trigger = 1'b0;
    aligned = 1'b1;
  endtask

  // A trigger raises status_busy two edges after the one that samples it.
  task automatic wait_idle();
    longint unsigned deadline;
    if (!aligned)
      @(negedge clk);
    while (edge_number < trigger_pulse_edge + 1)
      @(negedge clk);
    deadline = edge_number + 4000;
    while (status_busy !== 1'b0) begin
      @(negedge clk);
      if (edge_number > deadline)
        fail("status_busy stayed high for 4000 cycles");
    end
    aligned = 1'b1;
  endtask

  task automatic expect_probe(input logic [63:0] expected);
    longint unsigned deadline;
    probe_word_t     word;
    no_probe_window = 1'b0;
    deadline = edge_number + 20000;
    while (received.size() == 0) begin
      @(negedge clk);
      aligned = 1'b1;
      if (edge_number > deadline)
        fail($sformatf("probe word %0d (%016h) never arrived", probe_words_checked, expected));
    end
    word = received.pop_front();
    if (word.data !== expected)
      fail($sformatf("probe word %0d sampled at edge %0d: got %016h, expected %016h (%s)",
                     probe_words_checked, word.sampled, word.data, expected,
                     describe_probe(word.data, expected)));
    probe_words_checked++;
  endtask

  function automatic string describe_probe(input logic [63:0] got, input logic [63:0] expected);
    string text = "";
    if (got[63:60] != expected[63:60])
      text = {text, $sformatf(" tag %0h not %0h", got[63:60], expected[63:60])};
    if (got[59:56] != expected[59:56])
      text = {text, $sformatf(" pair %0d not %0d", got[59:56], expected[59:56])};
    if (got[55:48] != expected[55:48])
      text = {text, $sformatf(" step %0d not %0d", got[55:48], expected[55:48])};
    if (got[47:24] != expected[47:24])
      text = {text, $sformatf(" odd slot %0d not %0d",
                              $signed(got[47:24]), $signed(expected[47:24]))};
    if (got[23:0] != expected[23:0])
      text = {text, $sformatf(" even slot %0d not %0d",
                              $signed(got[23:0]), $signed(expected[23:0]))};
    return text.substr(1, text.len() - 1);
  endfunction

  task automatic expect_status(input logic [5:0] expected);
    string text = "";
    if (sticky !== expected) begin
      for (int bit_index = 0; bit_index < 6; bit_index++)
        if (sticky[bit_index] !== expected[bit_index])
          text = {text, $sformatf(" %s=%b", sticky_names[bit_index], sticky[bit_index])};
      fail($sformatf("statuses %06b, expected %06b:%s", sticky, expected, text));
    end
    for (int bit_index = 0; bit_index < 6; bit_index++)
      if (expected[bit_index])
        sticky_accounted[bit_index] = edge_number + 1;
  endtask

  task automatic apply_reset(input logic [7:0] kind, input int unsigned delay, input int unsigned hold);
    if (kind == 8'd1) begin
      repeat (delay) @(negedge clk);
      rst_n = 1'b0;
      repeat (hold) @(negedge clk);
      rst_n = 1'b1;
    end else if (kind == 8'd4) begin
      // both resets, released as at power-on
      repeat (delay) @(negedge clk);
      rst_n = 1'b0;
      @(posedge rx_clock);
      #0.7;
      link_rst_n = 1'b0;
      repeat (hold) @(negedge clk);
      rst_n = 1'b1;
      @(posedge rx_clock);
      #0.7;
      link_rst_n = 1'b1;
    end else if (kind == 8'd2 || kind == 8'd3) begin
      // Move the pin 0.7 ns after the rx_clk edge so that it never meets the edge.
      repeat (delay) @(posedge rx_clock);
      #0.7;
      if (kind == 8'd2)
        link_rst_n = 1'b0;
      else
        lock_lost = 1'b1;
      repeat (hold) @(posedge rx_clock);
      #0.7;
      if (kind == 8'd2)
        link_rst_n = 1'b1;
      else
        lock_lost = 1'b0;
    end else begin
      fail($sformatf("reset command with argument %0d", kind));
    end
  endtask

  // The pin moves at a fixed time after an rx_clk edge, so the edges that
  // see it low are known to the picosecond.
  task automatic lock_dip(input int unsigned edges, input int unsigned start_ps,
                          input int unsigned length_ps);
    repeat (edges) @(posedge rx_clock);
    #(start_ps / 1000.0);
    lock_lost = 1'b1;
    #(length_ps / 1000.0);
    lock_lost = 1'b0;
  endtask

  task automatic set_ack_delays(input int unsigned rise_ps, input int unsigned fall_ps);
    ack_rise_delay = rise_ps / 1000.0;
    ack_fall_delay = fall_ps / 1000.0;
  endtask

  task automatic wait_phy_request();
    longint unsigned seen;
    longint unsigned deadline;
    seen = requests_seen;
    deadline = edge_number + 2000;
    while (requests_seen == seen) begin
      @(negedge clk);
      aligned = 1'b1;
      if (edge_number > deadline)
        fail("the PHY saw no register request");
    end
  endtask

  // Counting from the request keeps what follows at a fixed distance from
  // the PHY's acknowledge, whatever the link words in between took.
  task automatic wait_from_request(input int unsigned edges);
    if (edge_number >= request_edge + edges)
      fail($sformatf("edge %0d after the PHY request had passed before the wait", edges));
    while (edge_number < request_edge + edges)
      @(negedge clk);
    aligned = 1'b1;
  endtask

  // An idle stream carries a read word by the fifth edge after reg_ack rises
  // (two synchronizer edges, the capture, the buffer and the output
  // register), and the monitor sees it one edge later. With at least three
  // pair words still due, a core reset starting now reaches the probe logic
  // before the word could leave.
  task automatic expect_read_held();
    string reason;
    reason = "";
    if (reads_answered == 0 || ack_high !== 1'b1)
      reason = "no read acknowledge is high";
    else if (edge_number < answer_edge + 6)
      reason = $sformatf("the read was acknowledged only %0d edges ago", edge_number - answer_edge);
    else if (phy_words != phy_words_at_answer)
      reason = "its word has already come out";
    else if (!step_active || step_cut || step_words == 0 || step_words > 5)
      reason = $sformatf("the step has sent %0d pair words", step_words);
    if (reason != "")
      fail({"no PHY read word is held behind pair words: ", reason});
  endtask

  task automatic expect_phy_register(input logic [7:0] address, input logic [15:0] value,
                                     input int unsigned writes);
    if (registers[address] !== value || register_writes[address] != writes)
      fail($sformatf("PHY register %02h holds %04h after %0d writes, expected %04h after %0d",
                     address, registers[address], register_writes[address], value, writes));
  endtask

  // The rise is taken in the instant that the clk edge sets the status, so
  // a wait of 0 cycles puts the first word on the link at once.
  task automatic wait_link_up(input int unsigned cycles);
    longint unsigned deadline;

    deadline = edge_number + 400;
    while (status_link_up !== 1'b0) begin
      @(negedge clk);
      if (edge_number > deadline)
        fail("status_link_up did not fall after the reset");
    end

    deadline = edge_number + 400;
    while (status_link_up !== 1'b1) begin
      @(status_link_up or negedge clk);
      if (edge_number > deadline)
        fail("status_link_up did not rise after the reset");
    end

    repeat (cycles) @(posedge clk);
    aligned = 1'b0;
    note_link_up_send(cycles);
  endtask

  // The PHY model reads its delay at the falling edge, so it is set in the
  // high phase before it.
  task automatic place_rx_clock(input int unsigned phase_ps);
    realtime natural_rise;
    realtime phase_now;
    realtime delay;

    @(posedge rx_clock);
    natural_rise = $realtime + 3.2;
    phase_now = natural_rise - clk_rise_time;
    phase_now = phase_now - clk_period_seen * $floor(phase_now / clk_period_seen);
    delay = phase_ps / 1000.0 - phase_now;
    delay = delay - clk_period_seen * $floor(delay / clk_period_seen);
    rx_clock_delay = delay;
    @(posedge rx_clock);
    aligned = 1'b0;
  endtask

  task automatic note_link_up_send(input int unsigned cycles);
    fork
      begin
        realtime sent;
        realtime gap;
        sent = $realtime;
        @(posedge rx_clock);
        gap = $realtime - sent;
        if (link_up_sends == 0 || gap < link_up_gap_min)
          link_up_gap_min = gap;
        if (link_up_sends == 0 || gap > link_up_gap_max)
          link_up_gap_max = gap;
        if (cycles > link_up_cycles_max)
          link_up_cycles_max = cycles;
        link_up_sends++;
      end
    join_none
  endtask

  // end-of-script checks
  task automatic end_script();
    repeat (64) @(negedge clk);
    if (received.size() != 0)
      fail($sformatf("probe word %016h sampled at edge %0d was not expected by the script",
                     received[0].data, received[0].sampled));
    for (int bit_index = 0; bit_index < 6; bit_index++)
      if (sticky_rise[bit_index] > sticky_accounted[bit_index])
        fail($sformatf("status_%s set at edge %0d without the script expecting it",
                       sticky_names[bit_index], sticky_rise[bit_index]));
    if (step_active && !step_cut)
      fail("the script ended during a step");
    aligned = 1'b1;
  endtask

  task automatic finish_run();
    if (test == "workload") begin
      if (steps_done == 0)
        fail("the workload ran no whole step");
      $display("FIGURE step_cycles %0d", step_cycles_max);
      $display("FIGURE capture_to_probe_cycles %0d", probe_cycles_max);
      $display("FIGURE capture_to_probe_spread %0d", probe_cycles_max - probe_cycles_min);
      if (probe_cycles_max != probe_cycles_min)
        fail($sformatf("the first probe word came %0d to %0d cycles after capture",
                       probe_cycles_min, probe_cycles_max));
    end
    if (!failed && link_up_sends > 0)
      $display("%0d frames sent 0 to %0d cycles after status_link_up rose, %0.3f to %0.3f ns before an rx_clk edge",
               link_up_sends, link_up_cycles_max, link_up_gap_min, link_up_gap_max);
    if (!failed) begin
      $display("%0d steps, %0d probe words checked, %0d link items, %0d PHY register accesses, %0d lost to a PHY reset",
               steps_done, probe_words_checked, link_items_sent, register_accesses, accesses_lost);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // SCRIPT LOADING
  function automatic void split_tests();
    int start = 0;
    for (int index = 0; index <= test.len(); index++)
      if (index == test.len() || test[index] == ",") begin
        if (index > start)
          scripts.push_back(test.substr(start, index - 1));
        start = index + 1;
      end
    if (scripts.size() == 0)
      scripts.push_back("");
  endfunction

  function automatic void load_script(input string name);
    int file;
    if (name == "")
      fail("no +test=NAME given");
    script_path = {"tests/cases/vectors/", name, ".hex"};
    file = $fopen(script_path, "r");
    if (file == 0) begin
      fail({"cannot read ", script_path});
      return;
    end
    $fclose(file);
    for (int index = 0; index < SCRIPT_DEPTH; index++)
      script[index] = {PAST_END, 136'h0};
    $readmemh(script_path, script);
  endfunction

  // The watchdog allows twice the time that the script asks for, plus 20 us.
  function automatic void plan_budget();
    logic [7:0]   command;
    logic [127:0] data;
    budget_ns = 0.0;
    for (int index = 0; index < SCRIPT_DEPTH; index++) begin
      command = script[index][143:136];
      data = script[index][127:0];
      if (command == 8'h00 || command == PAST_END)
        break;
      case (command)
        8'h01: budget_ns += 3.2;
        8'h02: budget_ns += 3.2 * data[31:0];
        8'h03: budget_ns += period_ns * data[31:0];
        8'h04, 8'h05: budget_ns += period_ns * 400;
        8'h06: budget_ns += period_ns * 4;
        8'h0b: budget_ns += period_ns * (800 + data[31:0]);
        8'h0c: budget_ns += 3.2 * 3;
        8'h10: budget_ns += period_ns * 2000;
        8'h12: budget_ns += period_ns * data[31:0];
        default: ;
      endcase
    end
    budget_ns = 2.0 * budget_ns + 20000.0;
  endfunction

  // MAIN
  initial begin
    logic [143:0] entry;
    logic [7:0]   command;
    logic [7:0]   argument;
    logic [127:0] data;

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      sticky_rise[bit_index] = 0;
      sticky_accounted[bit_index] = 0;
    end
    load_script(scripts[0]);
    plan_budget();
    watchdog_end = budget_ns;

    // Each later script moves the deadline on by its own budget.
    fork
      forever begin
        #(watchdog_end - $realtime);
        if ($realtime >= watchdog_end)
          fail($sformatf("watchdog: %s took over %0.0f ns (command %0d)",
                         script_path, budget_ns, command_index));
      end
    join_none

    // power-on reset
    // Both resets are held while the FIFO's read side discards up to a full
    // FIFO left by a random start.
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    monitor_on = 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    @(posedge rx_clock);
    #0.7;
    link_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    checks_on = 1'b1;
    for (int count = 0; status_link_up !== 1'b1; count++) begin
      if (count == 200)
        fail("status_link_up did not rise after reset");
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    aligned = 1'b1;

    // scripts
    foreach (scripts[script_index]) begin
      if (script_index > 0) begin
        load_script(scripts[script_index]);
        plan_budget();
        watchdog_end = $realtime + budget_ns;
      end

      for (command_index = 0; command_index < SCRIPT_DEPTH && !failed; command_index++) begin
        entry = script[command_index];
        command = entry[143:136];
        argument = entry[135:128];
        data = entry[127:0];
        case (command)
          8'h00: begin
            end_script();
            break;
          end
          8'h01: send_word(data);
          8'h02: send_idle(data[31:0]);
          8'h03: wait_cycles(data[31:0]);
          8'h04: pulse_trigger();
          8'h05: wait_idle();
          8'h06: expect_probe(data[63:0]);
          8'h07: expect_status(data[5:0]);
          8'h08: registers[data[23:16]] = data[15:0];
          8'h09: begin
            automatic logic [7:0]  kind = argument;
            automatic int unsigned delay = data[63:32];
            automatic int unsigned hold = data[31:0];
            fork
              apply_reset(kind, delay, hold);
            join_none
          end
          8'h0a: no_probe_window = 1'b1;
          8'h0b: wait_link_up(data[31:0]);
          8'h0c: place_rx_clock(data[31:0]);
          8'h0d: begin
            automatic int unsigned edges = data[95:64];
            automatic int unsigned start_ps = data[63:32];
            automatic int unsigned length_ps = data[31:0];
            fork
              lock_dip(edges, start_ps, length_ps);
            join_none
          end
          8'h0e: link_up_kept = argument[0];
          8'h0f: set_ack_delays(data[63:32], data[31:0]);
          8'h10: wait_phy_request();
          8'h11: expect_phy_register(data[23:16], data[15:0], data[63:32]);
          8'h12: wait_from_request(data[31:0]);
          8'h13: expect_read_held();
          PAST_END: fail($sformatf("%s has no end command", script_path));
          default: fail($sformatf("unknown command %02h at entry %0d", command, command_index));
        endcase
      end
      if (command_index == SCRIPT_DEPTH)
        fail($sformatf("%s has no end command", script_path));
    end
    finish_run();
  end

endmodule
