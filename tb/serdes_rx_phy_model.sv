module serdes_rx_phy (
  output logic         rx_clk,
  output logic         rx_valid,
  output logic [127:0] rx_data,
  output logic         rx_locked,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,
  input  logic         rst_n,
  input  logic         rx_p,
  input  logic         rx_n
);

  import lim_phy_pkg::*;

  // RECOVERED CLOCK
  // The first edge comes at an odd phase of the core clock, and the clock
  // runs whether the PHY is locked or not. The testbench can stretch one low
  // phase to move rx_clk against clk, as a relock would.
  initial begin
    realtime low_time;
    rx_clk = 1'b0;
    #1.337;
    forever begin
      rx_clk = 1'b1;
      rx_clock = 1'b1;
      rx_edges++;
      #1.6;
      rx_clk = 1'b0;
      rx_clock = 1'b0;
      low_time = 1.6 + rx_clock_delay;
      rx_clock_delay = 0.0;
      #(low_time);
    end
  end

  // LOCK
  // Lock needs a differential input, so a pin that is stuck or inverted on
  // its way to the PHY keeps the link down.
  always_comb rx_locked = rst_n && !lock_lost && ((rx_p ^ rx_n) === 1'b1);

  // WORDS
  int unsigned launches = 0;
  int unsigned idle_left = 0;

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
  end

  always @(posedge rx_clk) begin
    logic         valid_next;
    logic [127:0] data_next;
    link_item_t   item;
    realtime      launch;

    valid_next = 1'b0;
    data_next = {$urandom, $urandom, $urandom, $urandom};

    if (idle_left == 0) begin
      while (link_queue.size() > 0 && idle_left == 0) begin
        item = link_queue.pop_front();
        if (item.idle) begin
          idle_left = item.count;
          if (idle_left == 0)
            link_items_done++;
        end else begin
          valid_next = rx_locked;
          data_next = item.word;
          link_items_done++;
          break;
        end
      end
    end

    if (idle_left > 0) begin
      idle_left--;
      if (idle_left == 0)
        link_items_done++;
    end

    // Launch 40 to 120 ps after the edge, a different delay each cycle.
    launch = 0.040 + 0.001 * ((launches * 37) % 81);
    launches++;
    #(launch);
    rx_valid = valid_next;
    rx_data = data_next;
  end

  // REGISTER PORT
  realtime     ack_delays [8] = '{2.3, 0.9, 231.7, 14.2, 1.6, 387.5, 6.1, 95.3};
  int unsigned delay_index = 0;
  bit          access_open = 1'b0;   // from the latched request until reg_ack falls
  logic [7:0]  request_addr;
  logic        request_write;
  logic [15:0] request_wdata;
  realtime     request_time = 0.0;
  realtime     change_time = -1.0;

  function automatic realtime next_delay();
    realtime delay;
    delay = ack_delays[delay_index % 8];
    delay_index++;
    return delay;
  endfunction

  function automatic void report(input string text);
    if (checks_on && fault == "")
      fault = $sformatf("%s at %0t", text, $realtime);
  endfunction

  initial begin
    reg_ack = 1'b0;
    reg_rdata = '0;
    for (int index = 0; index < 256; index++) begin
      registers[index] = '0;
      register_writes[index] = 0;
    end
  end

  // A request is latched when it rises and is completed even if it falls
  // before the acknowledge, as a PHY may do. The PHY's own reset ends an
  // access at any point and holds reg_ack low.
  initial begin
    realtime rise_delay;
    realtime fall_delay;

    forever begin
      wait (reg_req === 1'b1 && reg_ack === 1'b0 && rst_n === 1'b1);
      access_open = 1'b1;
      request_time = $realtime;
      requests_seen++;
      if (change_time == request_time)
        report("reg_addr, reg_write or reg_wdata changed with reg_req");
      request_addr = reg_addr;
      request_write = reg_write;
      request_wdata = reg_wdata;
      if (ack_rise_delay > 0.0) begin
        rise_delay = ack_rise_delay;
        fall_delay = ack_fall_delay;
      end else begin
        rise_delay = next_delay();
        fall_delay = next_delay();
      end

      fork
        #(rise_delay);
        wait (rst_n !== 1'b1);
      join_any
      disable fork;

      if (rst_n === 1'b1) begin
        if (request_write) begin
          registers[request_addr] = request_wdata;
          register_writes[request_addr]++;
        end else begin
          reg_rdata = registers[request_addr];
        end
        #0.05;
        reg_ack = 1'b1;
        ack_high = 1'b1;
        register_accesses++;
        if (!request_write)
          reads_answered++;

        fork
          begin
            wait (reg_req === 1'b0);
            #(fall_delay);
          end
          wait (rst_n !== 1'b1);
        join_any
        disable fork;
        reg_ack = 1'b0;
        ack_high = 1'b0;
        reg_rdata = 16'($urandom);
      end else begin
        accesses_lost++;
      end
      access_open = 1'b0;
    end
  end

  // HANDSHAKE CHECKS
  always @(reg_addr or reg_write or reg_wdata) begin
    change_time = $realtime;
    if (access_open && {reg_addr, reg_write, reg_wdata} !== {request_addr, request_write, request_wdata})
      report("reg_addr, reg_write or reg_wdata changed while an access was open");
  end

  always @(negedge reg_req) begin
    if (reg_ack !== 1'b1 && rst_n === 1'b1)
      report("reg_req fell before reg_ack rose");
  end

  // The request that opens an access is latched in the instant it rises,
  // so only a rise during an older access is a fault.
  always @(posedge reg_req) begin
    if (access_open && request_time != $realtime)
      report("reg_req rose again before reg_ack fell");
  end

  // The request of an access that the reset ended must be gone by then.
  always @(posedge rst_n) begin
    if (reg_req === 1'b1)
      report("reg_req still high when the PHY reset ended");
  end

endmodule
