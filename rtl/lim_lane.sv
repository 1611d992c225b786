// Update lane: decodes one op a slot and writes back one branch or node.
module lim_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 2
) (
  input  logic         clk,              // lane clock, gated outside a step
  input  logic         reset,

  input  logic         op_valid,         // stage 2, beside the op register
  input  logic [31:0]  op,
  input  logic         op_phase,
  input  logic         op_flush,
  input  logic         op_start,
  input  logic         op_half,

  input  logic [127:0] gate_active,

  output logic [1:0]   gather_valid,
  output logic [19:0]  gather_addr,      // port j in [10j+9:10j]
  input  logic [47:0]  gather_data,      // port j in [24j+23:24j]

  output logic [3:0]   node_read,
  output logic [11:0]  node_read_word,   // port j in [6j+5:6j], bank 2h+j
  output logic [3:0]   branch_read,
  output logic [5:0]   branch_read_word,
  output logic [1:0]   coef_read,
  output logic [6:0]   coef_read_addr,
  input  logic [255:0] node_data,        // bank b in [64b+63:64b]
  input  logic [255:0] branch_data,
  input  logic [127:0] coef_data,

  output logic [3:0]   node_write,
  output logic [3:0]   branch_write,
  output logic [5:0]   write_word,
  output logic [23:0]  write_data,
  output logic         sched_error
);

  localparam int FIRST = 3;              // gather address register
  localparam int READ = 8;               // local read address to the banks
  localparam int LAST = 10;              // gather data register

  typedef struct packed {
    logic       branch;
    logic       node;
    logic       flush;
    logic [1:0] close;
  } slot_control_t;

  typedef struct packed {
    logic       half;
    logic [6:0] index;
    logic [1:0] sign;
    logic [5:0] word1;
    logic [5:0] word0;
  } slot_info_t;

  // Multiplier work: state * state_coef + drive * drive_coef, that is
  // I * gamma + d * delta for a branch and V * alpha - SumI * beta for a node.
  localparam int WORK_BITS = 96;

  typedef struct packed {
    logic [23:0] state;
    logic [15:0] state_coef;
    logic [15:0] drive_coef;
    logic [31:0] drive;
    logic [1:0]  bank;
    logic [5:0]  word;
  } work_t;

  // ISSUE DECODE
  logic       half;
  logic       branch_op;
  logic       node_op;
  logic [1:0] last;
  logic [5:0] counter0 [2];
  logic [5:0] counter1 [2];

  assign half = (LANES == 1) ? op_half : LANE[0];
  assign branch_op = op_valid & ~op_phase & op[29];
  assign node_op = op_valid & op_phase;
  assign last = {op[23], op[10]};

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_valid <= '0;
    end
    else begin
      gather_valid[0] <= branch_op ? op[21] : (node_op & op[12]);
      gather_valid[1] <= branch_op ? op[10] : (node_op & op[25]);
    end
  end

  always_ff @(posedge clk) begin
    gather_addr <= op_phase ? {op[22:13], op[9:0]} : {op[9:0], op[20:11]};
  end

  // Node counters run at issue, not at the close, because the node's local
  // read must leave before the gathered current is back. One lane keeps a
  // pair for each half.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (reset || op_start) begin
        counter0[h] <= '0;
        counter1[h] <= '0;
      end
      else if (node_op && half == 1'(h)) begin
        counter0[h] <= counter0[h] + 6'(last[0]);
        counter1[h] <= counter1[h] + 6'(last[1]);
      end
    end
  end

  slot_control_t control_next;
  slot_info_t    info_next;

  assign control_next = {branch_op, node_op, op_flush, last & {2{node_op}}};
  assign info_next = {half, op[28:22], op[24], op[11], counter1[half], counter0[half]};

  // ALIGNMENT DELAY LINE
  slot_control_t control [FIRST:LAST];
  slot_info_t    info [FIRST:LAST];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = FIRST; s <= LAST; s++) begin
        control[s] <= '0;
      end
    end
    else begin
      control[FIRST] <= control_next;
      for (int s = FIRST + 1; s <= LAST; s++) begin
        control[s] <= control[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    info[FIRST] <= info_next;
    for (int s = FIRST + 1; s <= LAST; s++) begin
      info[s] <= info[s-1];
    end
  end

  slot_control_t control_read;
  slot_info_t    info_read;
  slot_control_t control_data;
  slot_info_t    info_data;
  slot_control_t control_last;
  slot_info_t    info_last;

  assign control_read = control[READ];
  assign info_read = info[READ];
  assign control_data = control[LAST-1];
  assign info_data = info[LAST-1];
  assign control_last = control[LAST];
  assign info_last = info[LAST];

  // LOCAL READS
  // Addresses leave at stage 8 so that the banks latch them at edge 9 and
  // their data lands at edge 10 beside the gather data register.
  logic [1:0] read_close;
  logic       read_branch;
  logic       read_half;
  logic [6:0] read_index;

  assign read_close = control_read.close;
  assign read_branch = control_read.branch;
  assign read_half = info_read.half;
  assign read_index = info_read.index;

  assign node_read = {read_close & {2{read_half}}, read_close & {2{~read_half}}};
  assign node_read_word = {info_read.word1, info_read.word0};
  assign branch_read = {4{read_branch}} & (4'b0001 << {read_half, read_index[6]});
  assign branch_read_word = read_index[5:0];
  assign coef_read = {read_branch & read_half, read_branch & ~read_half};
  assign coef_read_addr = read_index;

  // Only the first branch bank of each half holds switch branches.
  logic gate_bit;

  always_ff @(posedge clk) begin
    gate_bit <= gate_active[{read_half, read_index[5:0]}] & ~read_index[6];
  end

  // STAGE 10 DATA REGISTERS
  logic [1:0]  data_close;
  logic        data_branch;
  logic        data_half;
  logic        data_upper;
  logic [63:0] coef_word;
  logic [47:0] gathered;
  logic [47:0] branch_word;
  logic [31:0] coef_pair;

  assign data_close = control_data.close;
  assign data_branch = control_data.branch;
  assign data_half = info_data.half;
  assign data_upper = info_data.index[6];
  assign coef_word = coef_data[{data_half, 6'd0} +: 64];

  always_ff @(posedge clk) begin
    gathered <= gather_data;
  end

  always_ff @(posedge clk) begin
    if (data_branch) begin
      branch_word <= branch_data[{data_half, data_upper, 6'd0} +: 48];
      coef_pair <= gate_bit ? coef_word[63:32] : coef_word[31:0];
    end
  end

  // BRANCH DIFFERENCE
  // d = Vfrom - Vto + E at 26 bits, one carry-save row and one adder. The
  // top returns zero for a gather with valid clear, so a ground end needs no
  // mask here.
  logic [25:0] from_voltage;
  logic [25:0] to_inverted;
  logic [25:0] source;
  logic [25:0] difference_sum;
  logic [25:0] difference_carry;
  logic [25:0] difference;

  assign from_voltage = {{2{gathered[23]}}, gathered[23:0]};
  assign to_inverted = ~{{2{gathered[47]}}, gathered[47:24]};
  assign source = {{2{branch_word[47]}}, branch_word[47:24]};
  assign difference_sum = from_voltage ^ to_inverted ^ source;
  assign difference_carry = {(from_voltage[24:0] & to_inverted[24:0]) | (from_voltage[24:0] & source[24:0]) | (to_inverted[24:0] & source[24:0]), 1'b1};
  assign difference = difference_sum + difference_carry;

  // NODE ACCUMULATORS
  // SumI is the current leaving the node, so the sign bit subtracts a branch
  // whose to end is this node. The carry-in of the inversion rides in bit 0
  // of a 33-bit add.
  logic [1:0] last_close;
  logic       last_node;
  work_t      candidate [2];

  assign last_close = control_last.close;
  assign last_node = control_last.node;

  for (genvar j = 0; j < 2; j++) begin : g_port
    logic [55:0] node_word;
    logic        sign;
    logic [23:0] current;
    logic [31:0] term;
    logic [32:0] extended;
    logic [31:0] node_sum;
    logic [31:0] accumulator;

    always_ff @(posedge clk) begin
      if (data_close[j]) begin
        node_word <= node_data[{data_half, 1'(j), 6'd0} +: 56];
      end
    end

    assign sign = info_last.sign[j];
    assign current = gathered[24*j +: 24];
    assign term = {{8{current[23]}}, current};
    assign extended = {accumulator, 1'b1} + {term ^ {32{sign}}, sign};
    assign node_sum = extended[32:1];

    always_ff @(posedge clk) begin
      if (op_start) begin
        accumulator <= '0;
      end
      else if (last_node) begin
        accumulator <= last_close[j] ? 32'd0 : node_sum;
      end
    end

    assign candidate[j] = {node_word[23:0], node_word[39:24], node_word[55:40], node_sum, info_last.half, 1'(j), (j == 0) ? info_last.word0 : info_last.word1};
  end

  // CLOSE ORDER
  // The held close goes first, then port 0, then port 1. One close is held
  // over, and a close that finds the register still full is dropped.
  logic   slot;
  logic   held_valid;
  work_t  held;
  logic   finish_held;
  logic   finish_close0;
  logic   finish_close1;
  logic   hold_close0;
  logic   hold_close1;
  logic   drop;

  assign slot = control_last.node | control_last.flush;
  assign finish_held = held_valid & slot;
  assign finish_close0 = ~held_valid & last_close[0];
  assign finish_close1 = ~held_valid & ~last_close[0] & last_close[1];
  assign hold_close0 = held_valid & last_close[0];
  assign hold_close1 = last_close[1] & (held_valid ? ~last_close[0] : last_close[0]);
  assign drop = held_valid & last_close[0] & last_close[1];

  always_ff @(posedge clk) begin
    if (reset || op_start) begin
      held_valid <= 1'b0;
    end
    else if (slot) begin
      held_valid <= hold_close0 | hold_close1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_close0) begin
      held <= candidate[0];
    end
    else if (hold_close1) begin
      held <= candidate[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_error <= 1'b0;
    end
    else begin
      sched_error <= drop;
    end
  end

  // MULTIPLIER OPERANDS
  // A node close asks the second multiplier for -beta * SumI, so the round
  // stage always adds the two products. The selects are one-hot and known
  // early, so the node sums pass through a single AND-OR level.
  logic               select_branch;
  logic               multiply;
  logic signed [15:0] coef_a;
  logic signed [31:0] operand_a;
  logic signed [15:0] coef_b;
  logic signed [31:0] operand_b;
  logic               negate_b;
  logic               operand_valid;
  logic               operand_node;
  logic [1:0]         operand_bank;
  logic [5:0]         operand_word;
  work_t              branch_work;
  work_t              finished;

  assign select_branch = control_last.branch;
  assign multiply = select_branch | finish_held | finish_close0 | finish_close1;
  assign branch_work = {branch_word[23:0], coef_pair[15:0], coef_pair[31:16], {{6{difference[25]}}, difference}, info_last.half, info_last.index[6:0]};
  assign finished = ({WORK_BITS{select_branch}} & branch_work)
                  | ({WORK_BITS{finish_held}} & held)
                  | ({WORK_BITS{finish_close0}} & candidate[0])
                  | ({WORK_BITS{finish_close1}} & candidate[1]);

  always_ff @(posedge clk) begin
    coef_a <= finished.state_coef;
    operand_a <= {{8{finished.state[23]}}, finished.state};
    coef_b <= finished.drive_coef;
    operand_b <= finished.drive;
    negate_b <= ~select_branch;
    operand_node <= ~select_branch;
    operand_bank <= finished.bank;
    operand_word <= finished.word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end
    else begin
      operand_valid <= multiply;
    end
  end

  // MULTIPLIERS, STAGES 12 TO 14
  logic signed [47:0] product_a;
  logic signed [47:0] product_b;
  logic [14:12]       result_valid;
  logic [14:12]       result_node;
  logic [1:0]         result_bank [12:14];
  logic [5:0]         result_word [12:14];

  lim_mult u_mult_a (
    .clk    (clk),
    .coef   (coef_a),
    .operand(operand_a),
    .negate (1'b0),
    .product(product_a)
  );

  lim_mult u_mult_b (
    .clk    (clk),
    .coef   (coef_b),
    .operand(operand_b),
    .negate (negate_b),
    .product(product_b)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
    end
    else begin
      result_valid <= {result_valid[13:12], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    result_node <= {result_node[13:12], operand_node};
    result_bank[12] <= operand_bank;
    result_word[12] <= operand_word;
    for (int s = 13; s <= 14; s++) begin
      result_bank[s] <= result_bank[s-1];
      result_word[s] <= result_word[s-1];
    end
  end

  // ROUND AND SATURATE
  // (sum + 2**13) >>> 14 clipped to 24 bits. The rounding constant enters as
  // a third carry-save row, and the result fits when bits 47 to 37 agree.
  localparam logic [47:0] ROUND_HALF = 48'h2000;

  logic [47:0] round_sum;
  logic [47:0] round_carry;
  logic [47:0] total;
  logic        overflow;
  logic [23:0] saturated;
  logic        write_valid;
  logic        write_node;
  logic [1:0]  write_bank;

  assign round_sum = product_a ^ product_b ^ ROUND_HALF;
  assign round_carry = {(product_a[46:0] & product_b[46:0]) | (product_a[46:0] & ROUND_HALF[46:0]) | (product_b[46:0] & ROUND_HALF[46:0]), 1'b0};
  assign total = round_sum + round_carry;
  assign overflow = (total[47:37] != '0) & (total[47:37] != '1);
  assign saturated = total[47] ? 24'h80_0000 : 24'h7F_FFFF;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= result_valid[14];
    end
  end

  always_ff @(posedge clk) begin
    write_data <= overflow ? saturated : total[37:14];
    write_node <= result_node[14];
    write_bank <= result_bank[14];
    write_word <= result_word[14];
  end

  assign node_write = {4{write_valid & write_node}} & (4'b0001 << write_bank);
  assign branch_write = {4{write_valid & ~write_node}} & (4'b0001 << write_bank);

endmodule
