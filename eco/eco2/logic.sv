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

// the queue's room terms from its registers: room for a fill once the throttle has been high for
// three cycles, which leaves the reservation, the activates in flight and what a normal offer not
// yet taken will reserve, and the room of an unreserved victim's request and of a held fill's retry
module eco2_room (
  input  logic [3:0] stored_count_qn,
  input  logic       trr_valid_qn,
  input  logic       offered_blind_qn,
  input  logic [3:0] owed_qn,
  input  logic       blind_qn,
  input  logic       held_qn,
  input  logic       reserved_qn,
  input  logic [3:1] stage_act_qn,
  input  logic [3:1] stage_reserved_qn,
  input  logic       throttle_qn,
  input  logic       throttle_previous_qn,
  input  logic       throttle_earlier_qn,
  output logic       closed,
  output logic       settled,
  output logic       queue_room,
  output logic       queue_room_spare
);

  logic [3:0] owed;
  logic       held;
  logic       request;
  logic       reserved_held;
  logic [3:0] free;
  logic [3:0] reserved;
  logic [2:0] in_flight;
  logic       offer_pending;

  // the queue's own 4-bit count, which wraps in states that the queue never reaches
  assign owed = ~owed_qn;
  assign held = ~held_qn;
  assign request = ~trr_valid_qn;
  assign reserved_held = held & ~reserved_qn;
  assign free = 4'd12 - (~stored_count_qn + 4'(request));
  assign reserved = (blind_qn ? 4'($countones(owed)) : 4'd0)
                  + 4'(reserved_held) + 4'($countones(~stage_reserved_qn));
  assign in_flight = 3'(held) + 3'($countones(~stage_act_qn));
  assign closed = ~throttle_qn & ~throttle_previous_qn & ~throttle_earlier_qn;
  assign offer_pending = ~trr_valid_qn & offered_blind_qn;
  assign settled = closed & ({1'b0, free} > {1'b0, reserved} + {2'b00, in_flight} + (offer_pending ? 5'd3 : 5'd0));
  assign queue_room = {1'b0, free} >= {1'b0, reserved} + 5'd7;
  assign queue_room_spare = {1'b0, free} >= {1'b0, reserved} + 5'd8;

endmodule

// offer without a reservation once the throttle has settled: the offer term gains the case, and
// the request register's unreserved flag is set by it, outside reset as the flag's own input is
module eco2_offer (
  input  logic       rst_n,
  input  logic       closed,
  input  logic [3:0] owed_qn,
  input  logic       trr_valid_qn,
  input  logic       trr_ready,
  input  logic       config_enable_qn,
  input  logic       swept_qn,
  input  logic [3:0] stored_count_qn,
  input  logic [5:0] free_entries_qn,
  input  logic       held_qn,
  input  logic       marked_qn,
  input  logic [3:1] stage_marked_qn,
  input  logic       offer_old,
  input  logic       unreserved_old,
  output logic       offer_new,
  output logic       unreserved_new
);

  logic       enable;
  logic       trr_valid;
  logic       take_owes;
  logic       waiting_marked;
  logic [2:0] marked_in_flight;
  logic       entries_ok;
  logic       short;
  logic       loading;

  assign enable = ~config_enable_qn & ~swept_qn;
  assign trr_valid = ~trr_valid_qn;
  assign take_owes = trr_valid & trr_ready & enable;
  assign waiting_marked = ~held_qn & ~marked_qn;
  assign marked_in_flight = 3'(waiting_marked) + 3'($countones(~stage_marked_qn));
  assign entries_ok = ~free_entries_qn >= {3'b000, marked_in_flight} + 6'd4;
  assign short = closed & (&owed_qn) & ~take_owes & entries_ok;
  assign loading = (stored_count_qn != 4'hf) & (~trr_valid | trr_ready);
  assign offer_new = offer_old | short;
  assign unreserved_new = unreserved_old | (rst_n & loading & short & enable & ~offer_old);

endmodule

// an unreserved victim's hit at the threshold without queue room takes a miss entry and gives up
// its way; a join of one past the cap leaves the request to the entry's fill
module eco2_overflow (
  input  logic [1:0]  check_valid_qn,
  input  logic [1:0]  stage_fill_qn,
  input  logic [1:0]  check_hit_qn,
  input  logic [19:0] check_count_qn,
  input  logic [15:0] check_target_qn,
  input  logic        split_qn,
  input  logic [9:0]  threshold_qn,
  input  logic        marked_qn,
  input  logic        reserved_qn,
  input  logic        queue_room,
  input  logic [5:0]  free_entries_qn,
  input  logic [15:0] wdata_old,
  input  logic [15:0] update_old,
  input  logic        allocate_old,
  output logic [15:0] wdata_new,
  output logic [15:0] update_new,
  output logic        allocate_new,
  output logic        overflow,
  output logic        owe
);

  logic       blind_victim;
  logic       any_free;
  logic [1:0] act_op;
  logic [1:0] hit_update;
  logic [1:0] miss;
  logic [1:0] reached;
  logic [1:0] hit_overflow;
  logic [9:0] threshold;

  assign threshold = ~threshold_qn;
  assign blind_victim = ~marked_qn & reserved_qn;
  assign any_free = free_entries_qn != 6'h3f;

  for (genvar y = 0; y < 2; y++) begin : lane
    logic [9:0] count;
    logic [9:0] incremented;

    assign count = ~check_count_qn[10*y +: 10];
    assign incremented = (count == 10'h3ff) ? 10'h3ff : count + 10'd1;
    assign reached[y] = incremented >= threshold;
    assign act_op[y] = ~check_valid_qn[y] & stage_fill_qn[y] & ~split_qn;
    assign hit_update[y] = act_op[y] & ~check_hit_qn[y];
    assign miss[y] = act_op[y] & check_hit_qn[y];
    assign hit_overflow[y] = hit_update[y] & reached[y] & blind_victim & ~queue_room & any_free;

    for (genvar w = 0; w < 8; w++) begin : way
      assign wdata_new[8*y + w] = wdata_old[8*y + w] & ~(hit_overflow[y] & ~check_target_qn[8*y + w]);
      assign update_new[8*y + w] = update_old[8*y + w] & ~(hit_overflow[y] & ~check_target_qn[8*y + w]);
    end
  end

  assign overflow = |hit_overflow;
  assign allocate_new = allocate_old | overflow;
  assign owe = (|miss) & blind_victim & ~queue_room;

endmodule

// the entries' owed-request marks, the fill's request when its entry holds one, and whether an
// unreserved victim's hit takes an entry, which starts its pending count at 1; the entries'
// allocate terms are built again from the allocation condition and the lowest free entry, as the
// miss unit builds them
module eco2_forced (
  input  logic         allocate_cond,
  input  logic [31:0]  valid_qn,
  input  logic [31:0]  match,
  input  logic [127:0] pending_qn,
  input  logic         overflow,
  input  logic         owe,
  input  logic [31:0]  forced_qn,
  input  logic [4:0]   slot_entry_qn,
  input  logic         request_old,
  output logic [31:0]  forced_d,
  output logic         request_new,
  output logic         taken,
  output logic         not_taken,
  output logic [31:0]  seeded
);

  logic [31:0] valid;
  logic [31:0] first_free;
  logic [31:0] allocate;
  logic [31:0] forced;
  logic [3:0]  pending_matched;
  logic        capped;
  logic [4:0]  slot_entry;

  assign valid = ~valid_qn;
  assign first_free = ~valid & (valid + 32'd1);
  assign allocate = allocate_cond ? first_free : 32'd0;

  // the join cap as the miss unit finds it, from the pending counts of every matching entry
  always_comb begin
    pending_matched = 4'd0;
    for (int k = 0; k < 32; k++) begin
      pending_matched = pending_matched | (match[k] ? ~pending_qn[4*k +: 4] : 4'd0);
    end
  end

  assign capped = pending_matched == 4'd8;
  assign forced = ~forced_qn;
  assign slot_entry = ~slot_entry_qn;
  assign forced_d = (allocate & {32{overflow}}) | (match & {32{owe & capped}}) | (forced & ~allocate);
  assign request_new = request_old | forced[slot_entry];
  assign taken = overflow & (|first_free);
  assign seeded = first_free & {32{overflow}};
  assign not_taken = ~taken;

endmodule

// held fills: each entry records whether its fill waits for the write port, is ready again only
// with the room that it lacks, and leaves its hold under the settled throttle only with a
// write-queue entry free if it waits for the write port. The queue's part of the ready term goes
// into one gate for each ready net, which the edits place, off this module's depth
module eco2_hold (
  input  logic        settled,
  input  logic [3:0]  write_head_qn,
  input  logic [3:0]  write_tail_qn,
  input  logic        retry_valid_qn,
  input  logic [4:0]  retry_entry_qn,
  input  logic        retry_write_qn,
  input  logic        fill_request_qn,
  input  logic [1:0]  select,
  input  logic [31:0] held_qn,
  input  logic [31:0] held_write_qn,
  output logic        retry_write_d,
  output logic [31:0] held_write_d,
  output logic [31:0] keep_held,
  output logic [31:0] write_ok
);

  logic [3:0]  write_used;
  logic        write_room;
  logic        write_room_spare;
  logic [4:0]  retry_entry;
  logic [31:0] retry_here;
  logic [31:0] retry_write;
  logic [31:0] held_write;

  assign write_used = ~write_tail_qn - ~write_head_qn;
  assign write_room = write_used < 4'd8;
  assign write_room_spare = write_used < 4'd7;
  assign retry_entry = ~retry_entry_qn;
  assign held_write = ~held_write_qn;
  assign retry_write_d = ~fill_request_qn & (|select);

  for (genvar k = 0; k < 32; k++) begin : entry
    assign retry_here[k] = ~retry_valid_qn & (retry_entry == 5'(k));
    assign retry_write[k] = retry_here[k] ? ~retry_write_qn : held_write[k];
    assign held_write_d[k] = retry_write[k];
    assign keep_held[k] = ~(settled & (~retry_write[k] | write_room));
    assign write_ok[k] = held_qn[k] | ~held_write[k] | write_room_spare;
  end

endmodule
