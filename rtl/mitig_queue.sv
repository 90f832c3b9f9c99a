module mitig_queue #(
  parameter int RESERVE = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       push,
  input  logic [1:0][5:0]  push_bank,
  input  logic [1:0][15:0] push_row,
  output logic             trr_valid,
  input  logic             trr_ready,
  output logic [5:0]       trr_bank,
  output logic [15:0]      trr_row,
  output logic [63:0]      trr_victim,
  output logic [3:0]       trr_victim_valid,
  input  logic             enable,
  input  logic             hold,
  input  logic             clear,
  input  logic             starved,
  input  logic             entries_ok,
  input  logic [2:0]       in_flight,
  input  logic [2:0]       in_flight_reserved,
  input  logic             update_reserved,
  input  logic [3:0]       victim_clear,
  output logic [3:0]       owed,
  output logic             victim_reserve,
  output logic             queue_room,
  output logic             queue_room_spare,
  output logic             throttle,
  output logic             ev_request
);

  localparam int DEPTH = 12;
  localparam int VICTIMS = 4;
  localparam int LOW_MARK = RESERVE + VICTIMS - 1;
  localparam int HOLD_LIMIT = 256;
  localparam int BUDGET = 4;

  logic [3:0]        head;
  logic [3:0]        tail;
  logic [3:0]        second;
  logic [3:0]        stored_count;
  logic [21:0]       stored [DEPTH];
  logic [21:0]       head_data;
  logic              pending;
  logic              pop;
  logic              free_slot;
  logic              advance;
  logic [3:0]        used;
  logic [3:0]        used_next;
  logic [3:0]        used_left;
  logic [3:0]        free;
  logic [5:0]        head_bank;
  logic [15:0]       head_row;
  logic [3:0]        reach;
  logic [3:0][15:0]  neighbour;

  logic              owing;
  logic              blind;
  logic              offered_blind;
  logic              take_owes;
  logic              normal_ok;
  logic              offer_ok;
  logic              head_held;
  logic [8:0]        hold_count;
  logic [2:0]        budget_used;
  logic              expired;
  logic              release_owed;
  logic              blind_offer;
  logic              acted;
  logic [2:0]        owed_reserved;
  logic [2:0]        take_reserve;
  logic [3:0]        reserved;
  logic [3:0]        reserved_after;
  logic [4:0]        level;
  logic              queue_low;

  function automatic logic [3:0] step(input logic [3:0] index);
    return (index == 4'(DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // storage behind the request register, two pushes per cycle
  assign second = push[0] ? step(tail) : tail;

  for (genvar k = 0; k < DEPTH; k++) begin : entry
    logic        first_here;
    logic        second_here;
    logic        entry_clock;
    logic [21:0] data;

    assign first_here = push[0] & (tail == 4'(k));
    assign second_here = push[1] & (second == 4'(k));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (first_here | second_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= first_here ? {push_bank[0], push_row[0]} : {push_bank[1], push_row[1]};
    end

    assign stored[k] = data;
  end

  always_comb begin
    head_data = 22'd0;
    for (int k = 0; k < DEPTH; k++) begin
      head_data = head_data | ((head == 4'(k)) ? stored[k] : 22'd0);
    end
  end

  assign pending = stored_count != 4'd0;
  assign pop = trr_valid & trr_ready;
  assign free_slot = ~trr_valid | trr_ready;
  assign advance = pending & free_slot & (offer_ok | blind_offer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      stored_count <= 4'd0;
    end
    else begin
      head <= advance ? step(head) : head;
      tail <= push[1] ? step(second) : second;
      stored_count <= stored_count + 4'(push[0]) + 4'(push[1]) - 4'(advance);
    end
  end

  // victim rows of the head entry
  assign {head_bank, head_row} = head_data;
  assign reach[0] = head_row >= 16'd2;
  assign reach[1] = head_row >= 16'd1;
  assign reach[2] = head_row <= 16'hfffe;
  assign reach[3] = head_row <= 16'hfffd;
  assign neighbour[0] = reach[0] ? head_row - 16'd2 : 16'd0;
  assign neighbour[1] = reach[1] ? head_row - 16'd1 : 16'd0;
  assign neighbour[2] = reach[2] ? head_row + 16'd1 : 16'd0;
  assign neighbour[3] = reach[3] ? head_row + 16'd2 : 16'd0;

  // request register at the port, which stays put while its victims are owed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trr_valid <= 1'b0;
      trr_bank <= 6'd0;
      trr_row <= 16'd0;
      trr_victim <= 64'd0;
      trr_victim_valid <= 4'd0;
      offered_blind <= 1'b0;
    end
    else begin
      trr_valid <= advance | (trr_valid & ~trr_ready);
      if (advance) begin
        trr_bank <= head_bank;
        trr_row <= head_row;
        trr_victim <= neighbour;
        trr_victim_valid <= reach;
        offered_blind <= ~offer_ok;
      end
    end
  end

  // owed victims of the last taken request
  assign take_owes = pop & enable;
  assign owing = |owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'd0;
      blind <= 1'b0;
    end
    else if (clear | ~enable | release_owed) begin
      owed <= 4'd0;
    end
    else if (take_owes) begin
      owed <= trr_victim_valid;
      blind <= offered_blind;
    end
    else begin
      owed <= owed & ~victim_clear;
    end
  end

  assign victim_reserve = ~blind & ~release_owed;

  // offer conditions: no victim owed, miss entries and queue entries for the victims
  assign used = stored_count + 4'(trr_valid);
  assign free = 4'(DEPTH) - used;
  assign normal_ok = ~owing & ~take_owes & entries_ok & ({1'b0, free} >= {2'b00, in_flight} + 5'(VICTIMS - 1));
  assign offer_ok = ~enable | normal_ok;
  assign head_held = pending & free_slot & ~offer_ok;

  // a head held this long with the throttle up releases the owed victims or goes out blind
  assign expired = head_held & throttle & (hold_count == 9'(HOLD_LIMIT)) & (budget_used != 3'(BUDGET));
  assign release_owed = expired & owing;
  assign blind_offer = expired & ~owing & ~pop;
  assign acted = release_owed | blind_offer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 9'd0;
      budget_used <= 3'd0;
    end
    else begin
      if (!(head_held & throttle) || acted) begin
        hold_count <= 9'd0;
      end
      else if (hold_count != 9'(HOLD_LIMIT)) begin
        hold_count <= hold_count + 9'd1;
      end
      if (clear) begin
        budget_used <= 3'd0;
      end
      else if (acted) begin
        budget_used <= budget_used + 3'd1;
      end
    end
  end

  // queue entries kept for owed victims and for reserved victims in the pipeline
  assign owed_reserved = blind ? 3'd0 : 3'($countones(owed));
  assign reserved = {1'b0, owed_reserved} + {1'b0, in_flight_reserved};
  assign take_reserve = (take_owes & ~offered_blind) ? 3'($countones(trr_victim_valid)) : 3'd0;
  assign reserved_after = reserved + {1'b0, take_reserve} - 4'(update_reserved) - (release_owed ? {1'b0, owed_reserved} : 4'd0);

  assign queue_room = {1'b0, free} >= {1'b0, reserved} + 5'(LOW_MARK + 1);
  assign queue_room_spare = {1'b0, free} >= {1'b0, reserved} + 5'(LOW_MARK + 2);

  // the pushes come late, so the compare is split by their number
  assign used_left = used - 4'(pop);
  assign level = {1'b0, used_left} + {1'b0, reserved_after};
  assign queue_low = head_held
                   | (level >= 5'(DEPTH - LOW_MARK))
                   | ((|push) & (level >= 5'(DEPTH - LOW_MARK - 1)))
                   | ((&push) & (level >= 5'(DEPTH - LOW_MARK - 2)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle <= 1'b1;
      ev_request <= 1'b0;
    end
    else begin
      throttle <= hold | (enable & (queue_low | starved));
      ev_request <= pop;
    end
  end

  // the reservation after a cycle is what the throttle saw, outside window starts
  logic       reserved_checked;
  logic [3:0] reserved_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_checked <= 1'b0;
    end
    else begin
      reserved_checked <= enable & ~hold & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    reserved_seen <= reserved_after;
  end

  assign used_next = used + 4'(push[0]) + 4'(push[1]) - 4'(pop);

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) used_next <= 4'(DEPTH));
  reserve_backed : assert property (@(posedge clk) disable iff (!rst_n) !enable || hold || reserved <= free);
  one_request_owes : assert property (@(posedge clk) disable iff (!rst_n) !(owing && trr_valid));
  reserve_tracked : assert property (@(posedge clk) disable iff (!rst_n) !(reserved_checked && reserved != reserved_seen));
  queue_counted : assert property (@(posedge clk) disable iff (!rst_n)
    queue_low == (head_held || ({1'b0, used_next} + {1'b0, reserved_after} > 5'(DEPTH - LOW_MARK - 1))));

endmodule
