module act_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        act_valid,
  input  logic [5:0]  act_bank,
  input  logic [15:0] act_row,
  input  logic        enable,
  input  logic        throttle,
  output logic        read_cycle,
  output logic        issue_valid,
  output logic [5:0]  issue_bank,
  output logic [15:0] issue_row,
  output logic        idle,
  output logic        ev_activate,
  output logic        ev_error
);

  logic act_previous;
  logic throttle_previous;
  logic throttle_earlier;
  logic violation;
  logic accept;
  logic reject;
  logic held;

  // protocol check against the two previous cycles
  assign violation = act_previous | (throttle_previous & throttle_earlier);
  assign accept = act_valid & enable & ~violation;
  assign reject = act_valid & enable & violation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_previous <= 1'b0;
      throttle_previous <= 1'b1;
      throttle_earlier <= 1'b1;
      read_cycle <= 1'b0;
      ev_activate <= 1'b0;
      ev_error <= 1'b0;
    end
    else begin
      act_previous <= act_valid;
      throttle_previous <= throttle;
      throttle_earlier <= throttle_previous;
      read_cycle <= ~read_cycle;
      ev_activate <= accept;
      ev_error <= reject;
    end
  end

  // intake register, held for one cycle when off its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end
    else begin
      held <= accept | (held & ~read_cycle);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      issue_bank <= act_bank;
      issue_row <= act_row;
    end
  end

  assign issue_valid = held & read_cycle;

  // no activate waits here and none can still arrive legally
  assign idle = ~held & throttle_previous & throttle_earlier;

  single_activate : assert property (@(posedge clk) disable iff (!rst_n) !(accept && held && !read_cycle));

endmodule
