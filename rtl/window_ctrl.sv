module window_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        config_present,
  input  logic        config_enable,
  input  logic [7:0]  pending_group_threshold,
  input  logic [9:0]  pending_row_threshold,
  input  logic [31:0] pending_window_cycles,
  input  logic [15:0] pending_table_base,

  input  logic        drained0,
  input  logic        drained1,
  input  logic        clear_done0,
  input  logic        clear_done1,

  output logic        clearing,
  output logic        hold,
  output logic        tracking,
  output logic        clear,
  output logic        events_clear,
  output logic [7:0]  group_threshold,
  output logic [9:0]  row_threshold,
  output logic [15:0] table_base,
  output logic [5:0]  window_number
);

  // the sequence step is meaningful only while clearing is high
  typedef enum logic [2:0] {
    FETCH,
    SETTLE,
    DRAIN,
    SWEEP,
    SWEEP_WAIT,
    APPLY
  } step_t;

  step_t       step;
  step_t       step_next;
  logic        clearing_next;
  logic [2:0]  settle_count;
  logic        done0_seen;
  logic        done1_seen;
  logic        enable_seen;
  logic        swept;
  logic        window_due;
  logic        window_begin;
  logic [31:0] timer;
  logic [31:0] timer_next;
  logic        timer_expired;
  logic [31:0] window_cycles;
  logic        config_clk;

  // sequence
  assign window_due = config_enable && (!enable_seen || timer_expired);

  always_comb begin
    step_next = step;
    clearing_next = clearing;
    if (!clearing) begin
      if (window_due) begin
        step_next = SETTLE;
        clearing_next = 1'b1;
      end
    end else begin
      case (step)
        FETCH: begin
          if (config_present) begin
            step_next = SETTLE;
            clearing_next = config_enable;
          end
        end
        SETTLE: begin
          if (settle_count == 3'd7) begin
            step_next = DRAIN;
          end
        end
        DRAIN: begin
          if (drained0 && drained1) begin
            step_next = SWEEP;
          end
        end
        SWEEP: begin
          step_next = SWEEP_WAIT;
        end
        SWEEP_WAIT: begin
          if ((done0_seen || clear_done0) && (done1_seen || clear_done1)) begin
            step_next = APPLY;
          end
        end
        default: begin
          clearing_next = 1'b0;
        end
      endcase
    end
  end

  // decoded from the state alone, so that drained stays off the timer path
  assign window_begin = (!clearing && window_due) || (clearing && step == FETCH && config_present && config_enable);
  assign clear = clearing && (step == SWEEP);
  assign events_clear = clearing && (step == APPLY);

  // the throttles rise in the cycle after a start begins, together with clearing
  assign hold = clearing || window_due;

  // no activate is tracked before a sweep, since the macros power up with unknown words
  assign tracking = config_enable && swept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= FETCH;
      clearing <= 1'b1;
      settle_count <= '0;
      done0_seen <= 1'b0;
      done1_seen <= 1'b0;
      enable_seen <= 1'b0;
      swept <= 1'b0;
      window_number <= '0;
    end else begin
      step <= step_next;
      clearing <= clearing_next;
      settle_count <= (clearing && step == SETTLE) ? settle_count + 3'd1 : 3'd0;
      done0_seen <= clearing && (step == SWEEP || step == SWEEP_WAIT) && (done0_seen || clear_done0);
      done1_seen <= clearing && (step == SWEEP || step == SWEEP_WAIT) && (done1_seen || clear_done1);
      if (window_begin) begin
        enable_seen <= 1'b1;
      end else if (!clearing) begin
        enable_seen <= config_enable;
      end
      if (events_clear) begin
        swept <= 1'b1;
        window_number <= window_number + 6'd1;
      end else if (!clearing && !config_enable) begin
        swept <= 1'b0;
      end
    end
  end

  // window timer, counts from the cycle a window start begins
  assign timer_next = window_begin ? 32'd1 : timer + {31'd0, config_enable};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      timer_expired <= 1'b0;
    end else begin
      timer <= timer_next;
      timer_expired <= (timer_next == window_cycles);
    end
  end

  // applied configuration
  clock_gate u_config_gate (
    .clk      (clk),
    .enable   (events_clear || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      group_threshold <= 8'd64;
      row_threshold <= 10'd256;
      window_cycles <= 32'd25_600_000;
      table_base <= '0;
    end else begin
      group_threshold <= pending_group_threshold;
      row_threshold <= pending_row_threshold;
      window_cycles <= pending_window_cycles;
      table_base <= pending_table_base;
    end
  end

endmodule
