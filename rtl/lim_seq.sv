// Step sequencer and the status registers of the top.
module lim_seq
  import lim_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       core_link_reset_n,
  input  logic       link_clearing,
  input  logic       step_trigger,
  input  logic       solver_enable,
  input  logic [8:0] staged_branch_slots,
  input  logic [8:0] staged_node_slots,

  // Tile sequencer ports, shared by the four tiles
  output logic       seq_start,
  output logic       seq_issue,
  output logic       seq_phase,
  output logic [7:0] seq_slot,
  output logic       seq_flush,

  // Probe phase
  output logic       capture,        // the working control values load at this edge
  output logic       probe_start,    // two cycles ahead of the first probe read
  output logic [7:0] step_number,

  // Status events
  input  logic [3:0] event_conflict,
  input  logic [3:0] event_sched_error,
  input  logic       event_frame_error,
  input  logic       event_fifo_overflow,
  input  logic       event_dropped_write,
  input  logic [5:0] status_clear,

  output logic       status_busy,
  output logic       busy_next,          // next value of status_busy
  output logic       status_link_up,
  output logic [5:0] status_sticky
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    BRANCH,
    BRANCH_DRAIN,
    NODE,
    FLUSH,
    NODE_DRAIN,
    PROBE,
    TAIL
  } step_state_t;

  // Cycles a phase takes beyond its slots
  localparam int START_CYCLES = 4;
  localparam int DRAIN_CYCLES = 16;
  localparam int PROBE_CYCLES = 16;
  // The last slot's data reaches the top four edges after its read, and
  // busy falls at the edge after the last probe word.
  localparam int TAIL_CYCLES = 4;

  // TRIGGER
  logic trigger;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      trigger <= 1'b0;
    end else begin
      trigger <= step_trigger;
    end
  end

  assign capture = trigger && solver_enable && !status_busy;

  // WORKING PHASE LENGTHS
  logic [8:0] branch_slots;
  logic [8:0] node_slots;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      branch_slots <= '0;
      node_slots <= '0;
    end else if (capture) begin
      branch_slots <= staged_branch_slots;
      node_slots <= staged_node_slots;
    end
  end

  // STEP STATE
  // Every output register is loaded from the next state, so the registers
  // loaded at edge C + k describe cycle k of the step.
  step_state_t state;
  logic [8:0]  left;            // cycles of the state after this one
  step_state_t state_next;
  logic [8:0]  left_next;

  always_comb begin
    state_next = state;
    left_next = left - 9'd1;
    case (state)
      IDLE: begin
        left_next = left;
        if (capture) begin
          state_next = START;
          left_next = 9'(START_CYCLES - 1);
        end
      end
      START: begin
        if (left == 9'd0) begin
          if (branch_slots != 9'd0) begin
            state_next = BRANCH;
            left_next = branch_slots - 9'd1;
          end else begin
            state_next = BRANCH_DRAIN;
            left_next = 9'(DRAIN_CYCLES - 1);
          end
        end
      end
      BRANCH: begin
        if (left == 9'd0) begin
          state_next = BRANCH_DRAIN;
          left_next = 9'(DRAIN_CYCLES - 1);
        end
      end
      BRANCH_DRAIN: begin
        if (left == 9'd0) begin
          if (node_slots != 9'd0) begin
            state_next = NODE;
            left_next = node_slots - 9'd1;
          end else begin
            state_next = FLUSH;
            left_next = 9'd0;
          end
        end
      end
      NODE: begin
        if (left == 9'd0) begin
          state_next = FLUSH;
          left_next = 9'd0;
        end
      end
      FLUSH: begin
        state_next = NODE_DRAIN;
        left_next = 9'(DRAIN_CYCLES - 1);
      end
      NODE_DRAIN: begin
        if (left == 9'd0) begin
          state_next = PROBE;
          left_next = 9'(PROBE_CYCLES - 1);
        end
      end
      PROBE: begin
        if (left == 9'd0) begin
          state_next = TAIL;
          left_next = 9'(TAIL_CYCLES - 1);
        end
      end
      TAIL: begin
        if (left == 9'd0) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      left <= '0;
    end else begin
      state <= state_next;
      left <= left_next;
    end
  end

  // TILE SEQUENCER OUTPUTS
  logic slot_run;

  assign slot_run = state_next == BRANCH || state_next == NODE;
  assign busy_next = state_next != IDLE;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      seq_start <= 1'b0;
      seq_issue <= 1'b0;
      seq_phase <= 1'b0;
      seq_slot <= '0;
      seq_flush <= 1'b0;
      probe_start <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      seq_start <= capture;
      seq_issue <= slot_run;
      seq_flush <= state_next == FLUSH;
      probe_start <= state_next == NODE_DRAIN && left_next == 9'd1;
      status_busy <= busy_next;
      if (capture) begin
        seq_phase <= 1'b0;
      end else if (state_next == NODE || state_next == FLUSH) begin
        seq_phase <= 1'b1;
      end
      if (slot_run && state_next == state) begin
        seq_slot <= seq_slot + 8'd1;
      end else begin
        seq_slot <= '0;
      end
    end
  end

  // The step number of the probe words counts the finished steps.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      step_number <= '0;
    end else if (state == TAIL && state_next == IDLE) begin
      step_number <= step_number + 8'd1;
    end
  end

  // STATUS
  logic [5:0] status_set;
  logic [3:0] conflict_seen;
  logic [3:0] sched_error_seen;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      conflict_seen <= '0;
      sched_error_seen <= '0;
    end else begin
      conflict_seen <= event_conflict;
      sched_error_seen <= event_sched_error;
    end
  end

  always_comb begin
    status_set = '0;
    status_set[STATUS_CONFLICT] = |conflict_seen;
    status_set[STATUS_SCHED_ERROR] = |sched_error_seen;
    status_set[STATUS_OVERRUN] = trigger && status_busy;
    status_set[STATUS_FRAME_ERROR] = event_frame_error;
    status_set[STATUS_FIFO_OVERFLOW] = event_fifo_overflow;
    status_set[STATUS_DROPPED_WRITE] = event_dropped_write;
  end

  // A clear and a set in one cycle leave the status set.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_sticky <= '0;
      status_link_up <= 1'b0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
      status_link_up <= core_link_reset_n && !link_clearing;
    end
  end

endmodule
