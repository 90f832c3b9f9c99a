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
  output logic [4:0]  index0_d,
  output logic [4:0]  index1_d,
  output logic        nearer_d,
  output logic [4:0]  pointer_d,
  output logic        fill_first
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
  function automatic logic before(input logic [31:0] first_set, input logic [31:0] other);
    logic [31:0] seen;
    seen[0] = other[0];
    for (int k = 1; k < 32; k++) begin
      seen[k] = seen[k - 1] | other[k];
    end
    before = |(first_set & ~seen);
  endfunction

  assign nearer_d = any_ready[1] & (~any_ready[0] | (~wrapped[1] & wrapped[0])
                                    | (~wrapped[1] & ~wrapped[0] & before(ready1 & ahead, ready0 & ahead))
                                    | (wrapped[1] & wrapped[0] & before(ready1, ready0)));

  // the slot's fill, as the patched miss unit takes it
  assign candidate0 = ~candidate_entry_qn[4:0];
  assign candidate1 = ~candidate_entry_qn[9:5];
  assign issue_valid = ~held_qn & ~read_cycle_qn;
  assign issue_macro = issue_row_qn[0] ^ issue_row_qn[1];
  assign use_lane1 = ~candidate_valid_qn[1] & ~(issue_valid & issue_macro);
  assign fill_first = use_lane0 & (issue_valid | ~nearer);
  assign fill_valid = ~read_cycle_qn & fill_hold_qn & (fill_first | use_lane1);
  assign fill_entry = fill_first ? candidate0 : candidate1;

  always_comb begin
    pointer_d = pointer;
    if (fill_valid & (fill_first ^ nearer)) begin
      pointer_d = fill_entry + 5'd1;
    end
    if (!rst_n) begin
      pointer_d = 5'd0;
    end
  end

endmodule

// backed entries: a mark per miss entry, and the fill's mark
module eco2_backed (
  input  logic [31:0] allocate,
  input  logic        allocate_ok,
  input  logic        act_reserved_qn,
  input  logic        enable,
  input  logic        clear,
  input  logic [31:0] backed_qn,
  input  logic [4:0]  slot_entry_qn,
  output logic [31:0] backed_d,
  output logic        fill_backed_d,
  output logic        backed_allocated
);

  logic [31:0] backed;
  logic [4:0]  slot_entry;
  logic        keep;

  assign backed = ~backed_qn;
  assign slot_entry = ~slot_entry_qn;
  assign keep = enable & ~clear;

  for (genvar k = 0; k < 32; k++) begin : mark
    assign backed_d[k] = keep & (allocate[k] ? ~act_reserved_qn : backed[k]);
  end

  assign fill_backed_d = keep & backed[slot_entry];
  assign backed_allocated = ~act_reserved_qn & allocate_ok;

endmodule

// a fill at the threshold needs a queue entry for its own request, so it cannot also replace a
// write-back, and a backed fill has its entry; the evicted-way selects stand for the lanes'
// evict requests, which matter only in a fill's own lane
module eco2_fill_go (
  input  logic       queue_old,
  input  logic [1:0] select,
  input  logic       fill_request_qn,
  input  logic       fill_backed_qn,
  input  logic [1:0] check_valid_qn,
  input  logic [1:0] stage_fill_qn,
  output logic       queue_new,
  output logic [1:0] fill_go
);

  logic       request;
  logic       room;
  logic [1:0] fill_op;

  assign request = ~fill_request_qn;
  assign room = queue_old | ~fill_backed_qn;
  assign fill_op = ~check_valid_qn & ~stage_fill_qn;
  assign queue_new = room & ~(request & (|select));

  for (genvar y = 0; y < 2; y++) begin : lane
    assign fill_go[y] = fill_op[y] & ~(select[y] & request) & (room | (~select[y] & ~request));
  end

endmodule

// a blind victim takes a miss entry only as an ordinary miss does
module eco2_allocate (
  input  logic       miss_may_allocate_old,
  input  logic       act_marked_qn,
  input  logic       act_reserved_qn,
  input  logic [5:0] free_entries_qn,
  input  logic       held_qn,
  input  logic       marked_qn,
  input  logic [2:0] stage_marked_qn,
  output logic       miss_may_allocate
);

  logic [5:0] free_entries;
  logic [2:0] marked_in_flight;
  logic       blind_victim;
  logic       ordinary_ok;

  assign free_entries = ~free_entries_qn;
  assign marked_in_flight = 3'(~held_qn & ~marked_qn) + 3'(~stage_marked_qn[0]) + 3'(~stage_marked_qn[1])
                          + 3'(~stage_marked_qn[2]);
  assign blind_victim = ~act_marked_qn & act_reserved_qn;
  assign ordinary_ok = free_entries > {3'b000, marked_in_flight} + 6'd4;
  assign miss_may_allocate = miss_may_allocate_old & ~(blind_victim & ~ordinary_ok);

endmodule

// the queue's room with the backed entries taken from the free count, which is built here from
// the queue's count registers, the held-head and third offer conditions, and the level that the
// throttle compares; a reserved victim that takes a miss entry keeps its reservation, and a
// backed fill's release shows a cycle later
module eco2_queue (
  input  logic       rst_n,
  input  logic       enable,
  input  logic       clear,
  input  logic [3:0] reserved,
  input  logic [3:0] used_left_old,
  input  logic [3:0] in_flight_qn,
  input  logic [3:0] stored_count_qn,
  input  logic       trr_valid_qn,
  input  logic       trr_ready,
  input  logic       offer_ok_old,
  input  logic       head_held_old,
  input  logic       update_reserved_qn,
  input  logic       backed_allocated,
  input  logic       fill_done,
  input  logic       fill_backed_qn,
  input  logic [3:0] backed_qn,
  output logic       queue_room,
  output logic       queue_room_spare,
  output logic [3:0] used_left_new,
  output logic       update_release,
  output logic       update_release_qn,
  output logic       offer_ok_new,
  output logic       head_held_new,
  output logic [3:0] backed_d
);

  logic [3:0] backed;
  logic [5:0] taken;
  logic       backed_filled;
  logic [2:0] in_flight;
  logic       room;
  logic       pending;
  logic       free_slot;

  assign backed = ~backed_qn;
  assign backed_filled = fill_done & ~fill_backed_qn;
  assign in_flight = 3'(~in_flight_qn[0]) + 3'(~in_flight_qn[1]) + 3'(~in_flight_qn[2]) + 3'(~in_flight_qn[3]);

  assign taken = {2'b00, ~stored_count_qn} + 6'(~trr_valid_qn) + {2'b00, backed};
  assign queue_room = taken + {2'b00, reserved} <= 6'd5;
  assign queue_room_spare = taken + {2'b00, reserved} <= 6'd4;
  assign used_left_new = used_left_old + backed;
  assign update_release_qn = update_reserved_qn | backed_allocated;
  assign update_release = ~update_release_qn;

  assign room = taken + {3'b000, in_flight} <= 6'd9;
  assign pending = stored_count_qn != 4'hf;
  assign free_slot = trr_valid_qn | trr_ready;
  assign offer_ok_new = offer_ok_old & (~enable | room);
  assign head_held_new = head_held_old | (pending & free_slot & enable & ~room);

  always_comb begin
    backed_d = backed + 4'(backed_allocated) - 4'(backed_filled);
    if (!rst_n || clear || !enable) begin
      backed_d = 4'd0;
    end
  end

endmodule
