module miss_unit #(
  parameter int MISS_ENTRIES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_cycle,
  input  logic             hold,
  input  logic             clear,
  input  logic [5:0]       window_number,
  input  logic [7:0]       group_threshold,
  input  logic [9:0]       row_threshold,
  input  logic             issue_valid,
  input  logic             issue_macro,
  input  logic [5:0]       lookup_bank,
  input  logic [15:0]      lookup_row,
  input  logic             act_hit,
  input  logic             act_miss,
  input  logic             act_marked,
  input  logic             act_reserved,
  input  logic [2:0]       marked_in_flight,
  output logic             fallback,
  output logic [5:0]       free_entries,
  output logic             fill_valid,
  output logic [5:0]       fill_bank,
  output logic [15:0]      fill_row,
  output logic [9:0]       fill_count,
  output logic             fill_request,
  input  logic             fill_done,
  input  logic [1:0]       writeback_push,
  input  logic [1:0][19:0] writeback_index,
  input  logic [1:0][1:0]  writeback_lane,
  input  logic [1:0][9:0]  writeback_count,
  input  logic             queue_room,
  input  logic             queue_room_spare,
  output logic             write_room,
  output logic             write_room_spare,
  output logic             starved,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [19:0]      rd_index,
  output logic [4:0]       rd_entry,
  input  logic             rsp_valid,
  input  logic [4:0]       rsp_entry,
  input  logic [63:0]      rsp_data,
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic [19:0]      wr_index,
  output logic [1:0]       wr_lane,
  output logic [15:0]      wr_entry,
  input  logic             wr_hold_valid,
  input  logic [19:0]      wr_hold_index,
  input  logic [1:0]       wr_hold_lane,
  output logic             ev_writeback
);

  localparam int ENTRIES = MISS_ENTRIES;
  localparam int WRITE_DEPTH = 8;
  localparam int PASS_LIMIT = 24;
  localparam int PASS_BITS = $clog2(PASS_LIMIT + 1);
  localparam int WAIT_BITS = $clog2(PASS_LIMIT + ENTRIES + 2);
  localparam int JOIN_LIMIT = 8;
  localparam int VICTIM_ENTRIES = 4;

  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0]        valid_next;
  logic [ENTRIES-1:0]        current;
  logic [ENTRIES-1:0]        match;
  logic [ENTRIES-1:0]        first_free;
  logic [ENTRIES-1:0]        allocate;
  logic [ENTRIES-1:0]        add;
  logic [ENTRIES-1:0]        restart;
  logic [ENTRIES-1:0]        retire;
  logic [ENTRIES-1:0]        update_entry;
  logic [ENTRIES-1:0]        kept;
  logic [ENTRIES-1:0]        need_read;
  logic [ENTRIES-1:0]        first_read;
  logic [ENTRIES-1:0]        issue_read;
  logic [ENTRIES-1:0][1:0]   ready;
  logic [ENTRIES-1:0][21:0]  entry_row;
  logic [ENTRIES-1:0][3:0]   entry_pending;
  logic [ENTRIES-1:0][9:0]   entry_base;
  logic [21:0]               lookup;
  logic [3:0]                pending_matched;
  logic [3:0]                pending_next;
  logic                      joined;
  logic                      capped;
  logic                      blind_victim;
  logic                      may_allocate;
  logic                      cap_request;
  logic [5:0]                kept_count;
  logic [5:0]                used_count;
  logic                      taking;
  logic                      fill_held;
  logic                      fill_room;

  logic                      answer_valid;
  logic [4:0]                answer_entry;
  logic [15:0]               answer_data;
  logic [1:0]                answer_lane;
  logic [9:0]                answer_base;

  logic [1:0]                candidate_valid;
  logic [1:0][4:0]           candidate_entry;
  logic [1:0][21:0]          candidate_row;
  logic                      fill_hold;
  logic [1:0]                use_lane;
  logic [1:0]                lane_starved;
  logic [4:0]                fill_entry;
  logic                      fill_slot_valid;
  logic [4:0]                fill_slot_entry;
  logic                      fill_slot_lane;
  logic                      fill_update_valid;
  logic [4:0]                fill_update_entry;
  logic                      fill_retry_valid;
  logic [4:0]                fill_retry_entry;
  logic [9:0]                fill_base;
  logic [3:0]                fill_pending;
  logic [10:0]               fill_sum;
  logic [9:0]                fill_total;

  logic [21:0]               read_row;
  logic [4:0]                read_entry;
  logic                      read_conflict;
  logic                      read_load;

  logic [3:0]                write_head;
  logic [3:0]                write_tail;
  logic [3:0]                write_second;
  logic [3:0]                write_used;
  logic [3:0]                write_used_next;
  logic [WRITE_DEPTH-1:0]    write_occupied;
  logic [WRITE_DEPTH-1:0]    write_conflict;
  logic [37:0]               write_stored [WRITE_DEPTH];
  logic                      write_pop;

  // lookup of the activate in the update stage
  assign lookup = {lookup_bank, lookup_row};
  assign first_free = ~valid & (valid + ENTRIES'(1));

  always_comb begin
    pending_matched = 4'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      pending_matched = pending_matched | (match[k] ? entry_pending[k] : 4'd0);
    end
  end

  // ordinary misses leave four entries for the victims in flight and owed; a victim of a
  // blind request that finds no room is left uncounted
  assign joined = |match;
  assign capped = pending_matched == 4'(JOIN_LIMIT);
  assign blind_victim = act_marked & ~act_reserved;
  assign may_allocate = act_marked ? (free_entries != 6'd0)
                                   : (free_entries > {3'b000, marked_in_flight} + 6'(VICTIM_ENTRIES));
  assign cap_request = capped & (~blind_victim | queue_room);
  assign allocate = (act_miss & ~joined & may_allocate) ? first_free : '0;
  assign add = (act_miss & ~capped) ? match : '0;
  assign restart = (act_miss & cap_request) ? match : '0;
  assign fallback = act_miss & (joined ? cap_request : (~act_marked & ~may_allocate));

  // a join past the cap asks for a refresh of the row and counts again from 0
  assign pending_next = (|allocate) ? 4'd1 : (capped ? 4'd0 : pending_matched + 4'd1);

  // response lane select, then base count one cycle later
  always_comb begin
    answer_lane = 2'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      answer_lane = answer_lane | ((rsp_entry == 5'(k)) ? entry_row[k][1:0] : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end
    else begin
      answer_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_entry <= rsp_entry;
    answer_data <= rsp_data[16*answer_lane +: 16];
  end

  // an entry of another window counts from the group threshold
  assign answer_base = (answer_data[15:10] != window_number) ? {2'b00, group_threshold}
                     : ((answer_data[9:0] > {2'b00, group_threshold}) ? answer_data[9:0] : {2'b00, group_threshold});

  // miss entries
  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    logic        stale;
    logic        issued;
    logic        loaded;
    logic        in_fill;
    logic        fillable;
    logic        held;
    logic        answered;
    logic        row_clock;
    logic        pending_clock;
    logic        base_clock;
    logic [21:0] row;
    logic [3:0]  pending;
    logic [9:0]  base;

    assign current[k] = valid[k] & ~stale;
    assign match[k] = current[k] & (row == lookup);
    assign retire[k] = valid[k] & stale & (~issued | loaded);
    assign answered = answer_valid & (answer_entry == 5'(k));
    assign update_entry[k] = fill_update_entry == 5'(k);
    assign in_fill = (fill_slot_valid & (fill_slot_entry == 5'(k))) | (fill_update_valid & update_entry[k]);
    assign need_read[k] = current[k] & ~issued;
    assign fillable = current[k] & loaded & ~in_fill & (~held | fill_room);
    assign ready[k][0] = fillable & ~(row[0] ^ row[1]);
    assign ready[k][1] = fillable & (row[0] ^ row[1]);
    assign kept[k] = valid[k] & ~retire[k] & ~update_entry[k];
    assign valid_next[k] = allocate[k] | (valid[k] & ~retire[k] & ~(fill_done & update_entry[k]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[k] <= 1'b0;
      end
      else begin
        valid[k] <= valid_next[k];
      end
    end

    always_ff @(posedge clk) begin
      stale <= clear | (stale & ~allocate[k]);
      issued <= issue_read[k] | (issued & ~allocate[k]);
      loaded <= answered | (loaded & ~allocate[k]);
      held <= (fill_retry_valid & (fill_retry_entry == 5'(k))) | (held & ~allocate[k]);
    end

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (allocate[k]),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    clock_gate u_pending_gate (
      .clk       (clk),
      .enable    (allocate[k] | add[k] | restart[k]),
      .scan_en   (scan_en),
      .gated_clk (pending_clock)
    );

    clock_gate u_base_gate (
      .clk       (clk),
      .enable    (answered),
      .scan_en   (scan_en),
      .gated_clk (base_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= lookup;
    end

    always_ff @(posedge pending_clock) begin
      pending <= pending_next;
    end

    always_ff @(posedge base_clock) begin
      base <= answer_base;
    end

    assign entry_row[k] = row;
    assign entry_pending[k] = pending;
    assign entry_base[k] = base;

    // read slots a ready fill has waited, for the bound below
    logic [WAIT_BITS-1:0] waited;

    always_ff @(posedge clk) begin
      if (!fillable) begin
        waited <= '0;
      end
      else if (read_cycle & ~(fill_valid & (fill_entry == 5'(k)))) begin
        waited <= waited + WAIT_BITS'(1);
      end
    end

    fill_wait_bounded : assert property (@(posedge clk) disable iff (!rst_n) waited <= WAIT_BITS'(PASS_LIMIT + ENTRIES + 2));
    join_capped : assert property (@(posedge clk) disable iff (!rst_n) !(valid[k] && pending > 4'(JOIN_LIMIT)));
    answer_expected : assert property (@(posedge clk) disable iff (!rst_n) !(answered && !(valid[k] && issued && !loaded)));

    for (genvar j = k + 1; j < ENTRIES; j++) begin : pair
      distinct_rows : assert property (@(posedge clk) disable iff (!rst_n)
        !(current[k] && current[j] && entry_row[k] == entry_row[j]));
    end
  end

  // entries in use after this cycle, counted before the update stage decides
  always_comb begin
    kept_count = 6'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      kept_count = kept_count + {5'd0, kept[k]};
    end
  end

  assign taking = |allocate;
  assign fill_held = (|(valid & ~retire & update_entry)) & ~fill_done;
  assign used_count = kept_count + 6'(fill_held) + 6'(taking);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= 6'(ENTRIES);
    end
    else begin
      free_entries <= 6'(ENTRIES) - used_count;
    end
  end

  // table read, held back while a write of the same entry waits
  assign first_read = need_read & (~need_read + ENTRIES'(1));

  always_comb begin
    read_row = 22'd0;
    read_entry = 5'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      read_row = read_row | (first_read[k] ? entry_row[k] : 22'd0);
      read_entry = read_entry | (first_read[k] ? 5'(k) : 5'd0);
    end
  end

  for (genvar q = 0; q < WRITE_DEPTH; q++) begin : waiting
    assign write_occupied[q] = {1'b0, 3'(q) - write_head[2:0]} < write_used;
    assign write_conflict[q] = write_occupied[q] & (write_stored[q][37:16] == read_row);
  end

  assign read_conflict = (|write_conflict) | (wr_hold_valid & ({wr_hold_index, wr_hold_lane} == read_row));
  assign read_load = (|need_read) & ~read_conflict & (~rd_valid | rd_ready);
  assign issue_read = read_load ? first_read : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_index <= 20'd0;
      rd_entry <= 5'd0;
    end
    else begin
      rd_valid <= read_load | (rd_valid & ~rd_ready);
      if (read_load) begin
        rd_index <= read_row[21:2];
        rd_entry <= read_entry;
      end
    end
  end

  // a held fill retries only once it would go through beside an activate, so that it cannot
  // shut out other fills
  assign fill_room = queue_room_spare | write_room_spare;

  // fill candidates, one per cache macro
  for (genvar y = 0; y < 2; y++) begin : candidate
    logic [ENTRIES-1:0] lane_ready;
    logic [ENTRIES-1:0] first_ready;
    logic [4:0]         index;
    logic [21:0]        row;

    for (genvar k = 0; k < ENTRIES; k++) begin : bit_select
      assign lane_ready[k] = ready[k][y];
    end

    assign first_ready = lane_ready & (~lane_ready + ENTRIES'(1));

    always_comb begin
      index = 5'd0;
      for (int k = 0; k < ENTRIES; k++) begin
        index = index | (first_ready[k] ? 5'(k) : 5'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[y] <= 1'b0;
      end
      else begin
        candidate_valid[y] <= |lane_ready;
      end
    end

    always_ff @(posedge clk) begin
      candidate_entry[y] <= index;
    end

    // row selected before the fill picks its macro, which keeps the cache address path short
    always_comb begin
      row = 22'd0;
      for (int k = 0; k < ENTRIES; k++) begin
        row = row | ((candidate_entry[y] == 5'(k)) ? entry_row[k] : 22'd0);
      end
    end

    assign candidate_row[y] = row;

    // read slots passed over since this macro last had no fill waiting, counted in the cycle
    // after the slot from registers, which keeps the counter off the cache address path
    logic                 fill_waiting;
    logic [PASS_BITS-1:0] passed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_waiting <= 1'b0;
        passed <= '0;
      end
      else begin
        fill_waiting <= |lane_ready;
        if (!fill_waiting) begin
          passed <= '0;
        end
        else if (~read_cycle & ~(fill_slot_valid & (fill_slot_lane == 1'(y))) & ~lane_starved[y]) begin
          passed <= passed + PASS_BITS'(1);
        end
      end
    end

    assign lane_starved[y] = passed == PASS_BITS'(PASS_LIMIT);
  end

  // hold comes from window control with logic in front, so fills take a registered copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_hold <= 1'b1;
    end
    else begin
      fill_hold <= hold;
    end
  end

  // a fill takes the macro that the slot's activate leaves free
  assign use_lane[0] = candidate_valid[0] & ~(issue_valid & ~issue_macro);
  assign use_lane[1] = candidate_valid[1] & ~(issue_valid & issue_macro);
  assign fill_valid = read_cycle & ~fill_hold & (|use_lane);
  assign fill_entry = use_lane[0] ? candidate_entry[0] : candidate_entry[1];
  assign {fill_bank, fill_row} = use_lane[0] ? candidate_row[0] : candidate_row[1];

  // a fill passed over too often raises the throttle until its macro has no fill waiting
  assign starved = |lane_starved;

  always_comb begin
    fill_base = 10'd0;
    fill_pending = 4'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      fill_base = fill_base | ((fill_slot_entry == 5'(k)) ? entry_base[k] : 10'd0);
      fill_pending = fill_pending | ((fill_slot_entry == 5'(k)) ? entry_pending[k] : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot_valid <= 1'b0;
    end
    else if (read_cycle) begin
      fill_slot_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      fill_slot_entry <= fill_entry;
      fill_slot_lane <= ~use_lane[0];
    end
  end

  // fill count, read in the lookup stage after the last join
  assign fill_sum = {1'b0, fill_base} + {7'd0, fill_pending};
  assign fill_total = fill_sum[10] ? 10'h3ff : fill_sum[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_update_valid <= 1'b0;
      fill_retry_valid <= 1'b0;
    end
    else begin
      fill_update_valid <= fill_slot_valid & read_cycle;
      fill_retry_valid <= fill_update_valid & ~fill_done;
    end
  end

  // a held fill is marked one cycle after its update stage, which is before it can issue again
  always_ff @(posedge clk) begin
    fill_update_entry <= fill_slot_entry;
    fill_retry_entry <= fill_update_entry;
    fill_request <= fill_total >= row_threshold;
    fill_count <= fill_total;
  end

  // write-back queue, two pushes and one pop per cycle
  assign write_second = write_tail + 4'(writeback_push[0]);

  for (genvar q = 0; q < WRITE_DEPTH; q++) begin : write_entry
    logic        first_here;
    logic        second_here;
    logic        entry_clock;
    logic [37:0] data;

    assign first_here = writeback_push[0] & (write_tail[2:0] == q);
    assign second_here = writeback_push[1] & (write_second[2:0] == q);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (first_here | second_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= first_here ? {writeback_index[0], writeback_lane[0], window_number, writeback_count[0]}
                         : {writeback_index[1], writeback_lane[1], window_number, writeback_count[1]};
    end

    assign write_stored[q] = data;
  end

  assign write_used = write_tail - write_head;
  assign wr_valid = write_used != 4'd0;
  assign {wr_index, wr_lane, wr_entry} = write_stored[write_head[2:0]];
  assign write_pop = wr_valid & wr_ready;
  assign write_used_next = write_used + 4'(writeback_push[0]) + 4'(writeback_push[1]) - 4'(write_pop);
  assign write_room = write_used < 4'(WRITE_DEPTH);
  assign write_room_spare = write_used < 4'(WRITE_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head <= 4'd0;
      write_tail <= 4'd0;
      ev_writeback <= 1'b0;
    end
    else begin
      write_head <= write_head + 4'(write_pop);
      write_tail <= write_second + 4'(writeback_push[1]);
      ev_writeback <= write_pop;
    end
  end

  entry_available : assert property (@(posedge clk) disable iff (!rst_n) !(taking && !(|first_free)));
  victim_entry : assert property (@(posedge clk) disable iff (!rst_n) !(act_miss && act_reserved && !joined && !may_allocate));
  hit_without_entry : assert property (@(posedge clk) disable iff (!rst_n) !(act_hit && (|match)));
  entries_counted : assert property (@(posedge clk) disable iff (!rst_n) free_entries == 6'(ENTRIES - $countones(valid)));
  write_overflow : assert property (@(posedge clk) disable iff (!rst_n) write_used_next <= 4'(WRITE_DEPTH));

endmodule
