module clock_monitor #(
  parameter int WINDOW = 4096,
  parameter int EXP_LOW = 1298,
  parameter int EXP_HIGH = 1323,
  parameter int CORE_LOW = 1217,
  parameter int CORE_HIGH = 1240,
  parameter int DEAD_CYCLES = 16
) (
  input  logic       clock,
  input  logic       reset,
  input  logic       clock_exp,
  input  logic       core_toggle,
  input  logic [3:0] lock,
  output logic       select_sub,
  output logic       force_sub,
  output logic       hold,
  output logic       exp_good = 1'b0,
  output logic [3:0] lock_synced = '0
);

  localparam int WINDOW_BITS = $clog2(WINDOW);
  localparam int COUNT_BITS = $clog2(WINDOW + 1);
  localparam int DEAD_BITS = $clog2(DEAD_CYCLES + 1);

  typedef enum logic [1:0] {
    HOLD_SUB = 2'd0,
    RUN_SUB = 2'd1,
    HOLD_EXP = 2'd2,
    RUN_EXP = 2'd3
  } state_t;

  // sampled clocks and lock levels
  (* async_reg = "true" *) logic [1:0] exp_sync = '0;
  (* async_reg = "true" *) logic [1:0] core_sync = '0;
  (* async_reg = "true" *) logic [3:0] lock_stage = '0;
  logic exp_previous = 1'b0;
  logic core_previous = 1'b0;
  logic exp_edge;
  logic core_edge;

  always_ff @(posedge clock) begin
    exp_sync <= {exp_sync[0], clock_exp};
    core_sync <= {core_sync[0], core_toggle};
    lock_stage <= lock;
    lock_synced <= lock_stage;
    exp_previous <= exp_sync[1];
    core_previous <= core_sync[1];
  end

  assign exp_edge = exp_sync[1] && !exp_previous;
  assign core_edge = core_sync[1] && !core_previous;

  // window counters
  logic [WINDOW_BITS-1:0] window_count = '0;
  logic [COUNT_BITS-1:0] exp_count = '0;
  logic [COUNT_BITS-1:0] core_count = '0;
  logic [COUNT_BITS-1:0] exp_total;
  logic [COUNT_BITS-1:0] core_total;
  logic window_end;

  assign window_end = window_count == WINDOW_BITS'(WINDOW - 1);
  assign exp_total = exp_count + COUNT_BITS'(exp_edge);
  assign core_total = core_count + COUNT_BITS'(core_edge);

  always_ff @(posedge clock) begin
    if (reset) begin
      window_count <= '0;
      exp_count <= '0;
      core_count <= '0;
    end else begin
      window_count <= window_count + 1'b1;
      exp_count <= window_end ? '0 : exp_total;
      core_count <= window_end ? '0 : core_total;
    end
  end

  // the window count alone would take up to two windows to notice a stopped clock
  logic [DEAD_BITS-1:0] since_edge;
  logic exp_dead;
  logic dead_seen = 1'b0;

  initial since_edge = DEAD_BITS'(DEAD_CYCLES);

  assign exp_dead = since_edge == DEAD_BITS'(DEAD_CYCLES);

  always_ff @(posedge clock) begin
    if (reset) since_edge <= DEAD_BITS'(DEAD_CYCLES);
    else if (exp_edge) since_edge <= '0;
    else if (!exp_dead) since_edge <= since_edge + 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset || window_end) dead_seen <= 1'b0;
    else if (exp_dead) dead_seen <= 1'b1;
  end

  // lock must hold for the whole window that releases the domains
  logic locks_now;
  logic locks_steady = 1'b0;

  assign locks_now = lock_synced[0] && lock_synced[2] && (lock_synced[3] || !select_sub);

  always_ff @(posedge clock) begin
    if (reset || window_end) locks_steady <= locks_now;
    else if (!locks_now) locks_steady <= 1'b0;
  end

  // window results are registered and acted on one cycle after the window ends
  logic window_done = 1'b0;
  logic exp_window_good = 1'b0;
  logic core_window_good = 1'b0;
  logic exp_fail;

  always_ff @(posedge clock) begin
    window_done <= !reset && window_end;
    exp_window_good <= exp_total >= COUNT_BITS'(EXP_LOW) && exp_total <= COUNT_BITS'(EXP_HIGH)
                       && !dead_seen && !exp_dead;
    core_window_good <= core_total >= COUNT_BITS'(CORE_LOW) && core_total <= COUNT_BITS'(CORE_HIGH)
                        && locks_steady && locks_now;
  end

  assign exp_fail = exp_dead || (window_done && !exp_window_good);

  always_ff @(posedge clock) begin
    if (reset || exp_dead) exp_good <= 1'b0;
    else if (window_done) exp_good <= exp_window_good;
  end

  // reference and hold sequence
  state_t state;
  logic armed = 1'b0;

  initial state = HOLD_SUB;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= HOLD_SUB;
      armed <= 1'b0;
    end else begin
      case (state)
        HOLD_SUB: begin
          if (window_done && exp_window_good) begin
            state <= HOLD_EXP;
            armed <= 1'b0;
          end else if (window_done && armed && core_window_good) begin
            state <= RUN_SUB;
          end else if (window_done) begin
            armed <= 1'b1;
          end
        end
        RUN_SUB: begin
          if (window_done && exp_window_good) begin
            state <= HOLD_EXP;
            armed <= 1'b0;
          end else if (!locks_now) begin
            state <= HOLD_SUB;
            armed <= 1'b0;
          end
        end
        HOLD_EXP: begin
          if (exp_fail) begin
            state <= HOLD_SUB;
            armed <= 1'b0;
          end else if (window_done && armed && core_window_good) begin
            state <= RUN_EXP;
          end else if (window_done) begin
            armed <= 1'b1;
          end
        end
        RUN_EXP: begin
          if (exp_fail) begin
            state <= HOLD_SUB;
            armed <= 1'b0;
          end else if (!locks_now) begin
            state <= HOLD_EXP;
            armed <= 1'b0;
          end
        end
        default: state <= HOLD_SUB;
      endcase
    end
  end

  assign select_sub = state == HOLD_SUB || state == RUN_SUB;
  assign hold = state == HOLD_SUB || state == HOLD_EXP;

  // registered so that the asynchronous clear in the reference select sees no glitch
  logic force_register;

  initial force_register = 1'b1;

  always_ff @(posedge clock) force_register <= select_sub && exp_dead;

  assign force_sub = force_register;

endmodule
