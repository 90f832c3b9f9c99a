module act_intake (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            act_valid,
  input  logic            act_victim,
  input  logic [5:0]      act_bank,
  input  logic [15:0]     act_row,
  input  logic            enable,
  input  logic            hold,
  input  logic            throttle,
  input  logic [5:0]      victim_bank,
  input  logic [3:0][15:0] victim_row,
  input  logic [3:0]      owed,
  input  logic            victim_reserve,
  output logic [3:0]      victim_clear,
  output logic            read_cycle,
  output logic            issue_valid,
  output logic [5:0]      issue_bank,
  output logic [15:0]     issue_row,
  output logic            waiting,
  output logic            waiting_marked,
  output logic            waiting_reserved,
  output logic            idle,
  output logic            ev_activate,
  output logic            ev_error
);

  logic       act_previous;
  logic       throttle_previous;
  logic       throttle_earlier;
  logic [3:0] match;
  logic       ignore;
  logic       violation;
  logic       accept;
  logic       reject;
  logic       held;
  logic       marked;
  logic       reserved;

  // owed victims of the last taken request
  for (genvar i = 0; i < 4; i++) begin : victim
    assign match[i] = owed[i] & (act_bank == victim_bank) & (act_row == victim_row[i]);
  end

  // protocol check against the two previous cycles; a marked activate ignores the
  // throttle but must match an owed victim
  assign ignore = ~enable | (act_victim & hold);
  assign violation = act_victim ? (act_previous | ~(|match)) : (act_previous | (throttle_previous & throttle_earlier));
  assign accept = act_valid & ~ignore & ~violation;
  assign reject = act_valid & ~ignore & violation;

  // a marked activate ignored in a window start still settles its victim
  assign victim_clear = (act_valid & act_victim & enable & ~reject) ? match : 4'd0;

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
      marked <= act_victim;
      reserved <= act_victim & victim_reserve;
    end
  end

  assign issue_valid = held & read_cycle;
  assign waiting = held;
  assign waiting_marked = held & marked;
  assign waiting_reserved = held & reserved;

  // no activate waits here and none can still arrive legally; marked ones are ignored while held
  assign idle = ~held & throttle_previous & throttle_earlier;

  single_activate : assert property (@(posedge clk) disable iff (!rst_n) !(accept && held && !read_cycle));
  single_victim : assert property (@(posedge clk) disable iff (!rst_n) $countones(match) <= 1);

endmodule
