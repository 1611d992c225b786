package lim_phy_pkg;

  // LINK WORDS
  typedef struct packed {
    logic         idle;                 // rx_valid low for count cycles
    logic [31:0]  count;
    logic [127:0] word;
  } link_item_t;

  link_item_t      link_queue[$];
  longint unsigned link_items_done = 0;

  // RECOVERED CLOCK
  logic            rx_clock = 1'b0;     // copy of rx_clk for the testbench
  longint unsigned rx_edges = 0;
  realtime         rx_clock_delay = 0.0; // added once to the next low phase, in ns

  // LOCK
  logic            lock_lost = 1'b0;

  // REGISTERS
  logic [15:0]     registers [256];
  int unsigned     register_writes [256];
  longint unsigned register_accesses = 0;
  longint unsigned requests_seen = 0;
  longint unsigned reads_answered = 0;  // reads whose acknowledge has risen
  logic            ack_high = 1'b0;     // reg_ack as the PHY drives it
  longint unsigned accesses_lost = 0;   // ended by the PHY reset
  realtime         ack_rise_delay = 0.0; // in ns for every later access, 0 for the model's list
  realtime         ack_fall_delay = 0.0;

  // HANDSHAKE CHECKS
  logic            checks_on = 1'b0;    // set once the power-on reset has acted
  string           fault = "";

endpackage
