// ECO 2's new logic at its points of change in a grade's ECO 1 routed netlist, one module per
// point group and subchannel. Inputs are nets of that netlist, found by function
// (eco/eco2/find_points.py), and the outputs of the new flops; flop outputs come as QN, as every
// flop of the netlist gives its complement.

// fill order: candidates from the fill pointer, the nearer one first
module eco2_order (
  input  logic        rst_n,
  input  logic [31:0] ready0,
  input  logic [31:0] ready1,
  input  logic [4:0]  low0,
  input  logic [4:0]  low1,
  input  logic [4:0]  pointer_qn,
  input  logic        nearer_qn,
  input  logic [1:0]  candidate_valid_qn,
  input  logic [9:0]  candidate_entry_qn,
  input  logic        read_cycle_qn,
  input  logic        fill_hold_qn,
  input  logic        held_qn,
  input  logic [1:0]  issue_row_qn,
  input  logic        use_lane0,
  input  logic        use_lane1_old,
  output logic [4:0]  index0_d,
  output logic [4:0]  index1_d,
  output logic        nearer_d,
  output logic [4:0]  pointer_d,
  output logic        fill_first,
  output logic        use_lane1_new
);

  logic [4:0]  pointer;
  logic [31:0] ahead;
  logic [1:0]  wrapped;
  logic [1:0]  any_ready;
  logic [1:0][4:0] index;
  logic [4:0]  candidate0;
  logic [4:0]  candidate1;
  logic [4:0]  fill_entry;
  logic        issue_valid;
  logic        issue_macro;
  logic        use_lane1;
  logic        fill_valid;
  logic        nearer;

  assign pointer = ~pointer_qn;
  assign nearer = ~nearer_qn;

  for (genvar k = 0; k < 32; k++) begin : order
    assign ahead[k] = 5'(k) >= pointer;
  end

  function automatic logic [4:0] first(input logic [31:0] ready);
    first = 5'd0;
    for (int k = 31; k >= 0; k--) begin
      if (ready[k]) first = 5'(k);
    end
  endfunction

  // the lowest ready entry is the old candidate, taken when none lies at or after the pointer
  assign any_ready[0] = |ready0;
  assign any_ready[1] = |ready1;
  assign wrapped[0] = ~(|(ready0 & ahead));
  assign wrapped[1] = ~(|(ready1 & ahead));
  assign index[0] = wrapped[0] ? low0 : first(ready0 & ahead);
  assign index[1] = wrapped[1] ? low1 : first(ready1 & ahead);
  assign index0_d = index[0];
  assign index1_d = index[1];
  // the nearer candidate from prefix terms, beside the encoders rather than after them: lane 1
  // is nearer when one of its entries comes before every entry of lane 0 in the order
  function automatic logic comes_first(input logic [31:0] first_set, input logic [31:0] other);
    logic [31:0] seen;
    seen[0] = other[0];
    for (int k = 1; k < 32; k++) begin
      seen[k] = seen[k - 1] | other[k];
    end
    comes_first = |(first_set & ~seen);
  endfunction

  assign nearer_d = any_ready[1] & (~any_ready[0] | (~wrapped[1] & wrapped[0])
                                    | (~wrapped[1] & ~wrapped[0] & comes_first(ready1 & ahead, ready0 & ahead))
                                    | (wrapped[1] & wrapped[0] & comes_first(ready1, ready0)));

  // the slot's fill, as the patched miss unit takes it: only the nearer candidate goes, so a
  // slot whose activate takes its macro carries none, and every fill moves the pointer
  assign candidate0 = ~candidate_entry_qn[4:0];
  assign candidate1 = ~candidate_entry_qn[9:5];
  assign issue_valid = ~held_qn & ~read_cycle_qn;
  assign issue_macro = issue_row_qn[0] ^ issue_row_qn[1];
  assign use_lane1 = ~candidate_valid_qn[1] & ~(issue_valid & issue_macro);
  assign fill_first = use_lane0 & ~nearer;
  assign use_lane1_new = use_lane1_old & nearer;
  assign fill_valid = ~read_cycle_qn & fill_hold_qn & (fill_first | (use_lane1 & nearer));
  assign fill_entry = fill_first ? candidate0 : candidate1;

  always_comb begin
    pointer_d = pointer;
    if (fill_valid) begin
      pointer_d = fill_entry + 5'd1;
    end
    if (!rst_n) begin
      pointer_d = 5'd0;
    end
  end

endmodule

// a fill at the threshold needs a queue entry for its own request, so it cannot also replace a
// write-back; the evicted-way selects stand for the lanes' evict requests, which matter only in a
// fill's own lane. A held fill pushes no write-back and
// does not retire its entry, and a fill's request push is built again from its own terms
module eco2_fill_go (
  input  logic       queue_old,
  input  logic       settled,
  input  logic [1:0] writeback_old,
  input  logic [1:0] push_old,
  input  logic [1:0] select,
  input  logic       fill_request_qn,
  input  logic [1:0] check_valid_qn,
  input  logic [1:0] stage_fill_qn,
  output logic       queue_new,
  output logic [1:0] fill_go,
  output logic [1:0] writeback_new,
  output logic [1:0] push_new,
  output logic       fill_done
);

  logic       request;
  logic       room;
  logic [1:0] fill_op;

  assign request = ~fill_request_qn;
  assign room = queue_old | settled;
  assign fill_op = ~check_valid_qn & ~stage_fill_qn;
  assign queue_new = room & ~(request & (|select));

  for (genvar y = 0; y < 2; y++) begin : lane
    assign fill_go[y] = fill_op[y] & ~(select[y] & request) & (room | (~select[y] & ~request));
    assign writeback_new[y] = writeback_old[y] & ~(fill_op[y] & request & ~room);
    assign push_new[y] = fill_op[y] ? queue_new & (select[y] ^ request) : push_old[y];
  end

  assign fill_done = |fill_go;

endmodule

// room for a fill once the throttle has been high for three cycles: the queue's used entries, the
// reservation and the activates in flight leave V entries or more. With a free write-queue entry
// it also ends the entries' holds
module eco2_room (
  input  logic [3:0] stored_count_qn,
  input  logic       trr_valid_qn,
  input  logic [3:0] owed_qn,
  input  logic       blind_qn,
  input  logic       held_qn,
  input  logic       reserved_qn,
  input  logic [3:1] stage_act_qn,
  input  logic [3:1] stage_reserved_qn,
  input  logic       throttle_qn,
  input  logic       throttle_previous_qn,
  input  logic       throttle_earlier_qn,
  input  logic       write_room,
  output logic       settled,
  output logic       keep_held
);

  logic [3:0] owed;
  logic       held;
  logic       request;
  logic       reserved_held;
  logic [3:0] free;
  logic [5:0] reserved;
  logic [5:0] in_flight;

  // the queue's own 4-bit count, which wraps in states that the queue never reaches
  assign owed = ~owed_qn;
  assign held = ~held_qn;
  assign request = ~trr_valid_qn;
  assign reserved_held = held & ~reserved_qn;
  assign free = 4'd12 - (~stored_count_qn + 4'(request));
  assign reserved = (blind_qn ? 6'($countones(owed)) : 6'd0)
                  + 6'(reserved_held) + 6'($countones(~stage_reserved_qn));
  assign in_flight = 6'(held) + 6'($countones(~stage_act_qn));
  assign settled = ~throttle_qn & ~throttle_previous_qn & ~throttle_earlier_qn
                 & ({2'b00, free} >= reserved + in_flight + 6'd4);
  assign keep_held = ~(settled & write_room);

endmodule
