module row_cache (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_cycle,
  input  logic             issue_valid,
  input  logic [5:0]       issue_bank,
  input  logic [15:0]      issue_row,
  input  logic             fill_valid,
  input  logic [5:0]       fill_bank,
  input  logic [15:0]      fill_row,
  input  logic             split,
  input  logic             fresh,
  input  logic [7:0]       group_threshold,
  input  logic [9:0]       row_threshold,
  input  logic [9:0]       fill_count,
  input  logic             fill_request,
  input  logic             act_marked,
  input  logic             act_reserved,
  input  logic             fallback,
  input  logic             queue_room,
  input  logic             queue_room_spare,
  input  logic             write_room,
  input  logic             write_room_spare,
  input  logic             clear,
  input  logic             sweeping,
  input  logic [7:0]       sweep_word,
  output logic [5:0]       lookup_bank,
  output logic [15:0]      lookup_row,
  output logic             act_hit,
  output logic             act_miss,
  output logic             fill_done,
  output logic [1:0]       request_push,
  output logic [1:0][5:0]  request_bank,
  output logic [1:0][15:0] request_row,
  output logic [1:0]       writeback_push,
  output logic [1:0][19:0] writeback_index,
  output logic [1:0][1:0]  writeback_lane,
  output logic [1:0][9:0]  writeback_count,
  output logic             idle
);

  logic              sweep_here;
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][5:0]   macro_addr;
  logic [1:0][255:0] macro_wdata;
  logic [255:0]      read_data [2];
  logic [1:0]        busy;
  logic              upper_act;
  logic [1:0][14:0]  stage_tags;
  logic [1:0][5:0]   stage_words;
  logic [1:0]        hit_update;
  logic [1:0]        miss;
  logic [1:0]        fill_go;
  logic [1:0]        act_eviction;
  logic              act_writeback;
  logic              act_busy;
  logic              blind_victim;

  assign sweep_here = sweeping & (sweep_word[7:6] == 2'b00);

  // an activate in either lane may take a queue entry or write slot in this cycle
  assign act_hit = |hit_update;
  assign act_busy = act_hit | act_miss;
  assign act_writeback = |act_eviction;
  assign blind_victim = act_marked & ~act_reserved;

  for (genvar y = 0; y < 2; y++) begin : lane
    logic              act_here;
    logic              fill_here;
    logic              slot_valid;
    logic              slot_fill;
    logic [14:0]       slot_tag;
    logic [5:0]        slot_word;
    logic              stage_valid;
    logic              stage_fill;
    logic [14:0]       stage_tag;
    logic [5:0]        stage_word;
    logic              capture_clock;
    logic [7:0][29:0]  captured;
    logic              update_clock;
    logic              update_valid;
    logic [5:0]        update_word;
    logic [7:0][29:0]  update_data;
    logic              forward;
    logic [7:0][29:0]  word;
    logic [7:0]        way_valid;
    logic [7:0]        way_dirty;
    logic [7:0][14:0]  way_tag;
    logic [7:0][9:0]   way_count;
    logic [7:0][2:0]   way_rank;
    logic [7:0]        hit;
    logic [7:0]        invalid;
    logic [7:0]        first_invalid;
    logic [7:0]        oldest;
    logic [7:0]        victim;
    logic [7:0]        target;
    logic [2:0]        target_rank;
    logic [9:0]        hit_count;
    logic              check_valid;
    logic [7:0]        check_target;
    logic              check_hit;
    logic              check_writeback;
    logic [2:0]        check_rank;
    logic [9:0]        check_count;
    logic              act_op;
    logic              fill_op;
    logic              fresh_alloc;
    logic [9:0]        incremented;
    logic              reached;
    logic              hit_request;
    logic              evict_write;
    logic              evict_request;
    logic              fill_queue;
    logic              fill_push;
    logic              write_enable;
    logic [9:0]        new_count;
    logic              new_dirty;
    logic [7:0][29:0]  new_word;
    logic [14:0]       victim_tag;
    logic [9:0]        victim_count;

    // issue, either the activate or a fill owns the lane
    assign act_here = issue_valid & ((issue_row[0] ^ issue_row[1]) == y);
    assign fill_here = fill_valid & ((fill_row[0] ^ fill_row[1]) == y);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= 1'b0;
      end
      else begin
        slot_valid <= act_here | fill_here;
      end
    end

    always_ff @(posedge clk) begin
      slot_fill <= ~act_here;
      slot_tag <= act_here ? {issue_bank, issue_row[15:7]} : {fill_bank, fill_row[15:7]};
      slot_word <= act_here ? issue_row[6:1] : fill_row[6:1];
    end

    // stage register holds the operation through lookup and update
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end
      else if (!read_cycle) begin
        stage_valid <= slot_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (!read_cycle) begin
        stage_fill <= slot_fill;
        stage_tag <= slot_tag;
        stage_word <= slot_word;
      end
    end

    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (slot_valid),
      .scan_en   (scan_en),
      .gated_clk (capture_clock)
    );

    // the two spare bits of each way are not kept
    for (genvar w = 0; w < 8; w++) begin : capture
      always_ff @(posedge capture_clock) begin
        captured[w] <= read_data[y][32*w+2 +: 30];
      end
    end

    // set word with the last write of this macro forwarded
    assign forward = update_valid & (update_word == stage_word);
    assign word = forward ? update_data : captured;

    for (genvar w = 0; w < 8; w++) begin : way
      assign way_valid[w] = word[w][29];
      assign way_dirty[w] = word[w][28];
      assign way_tag[w] = word[w][27:13];
      assign way_count[w] = word[w][12:3];
      assign way_rank[w] = word[w][2:0];
      assign hit[w] = way_valid[w] & (way_tag[w] == stage_tag);
      assign oldest[w] = way_rank[w] == 3'd7;
    end

    // tag compare and victim choice
    assign invalid = ~way_valid;
    assign first_invalid = invalid & ~(invalid - 8'd1);
    assign victim = (|invalid) ? first_invalid : oldest;
    assign target = (|hit) ? hit : victim;

    always_comb begin
      target_rank = 3'd0;
      hit_count = 10'd0;
      for (int w = 0; w < 8; w++) begin
        target_rank = target_rank | (target[w] ? way_rank[w] : 3'd0);
        hit_count = hit_count | (hit[w] ? way_count[w] : 10'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        check_valid <= 1'b0;
      end
      else begin
        check_valid <= stage_valid & read_cycle;
      end
    end

    always_ff @(posedge clk) begin
      check_target <= target;
      check_hit <= |hit;
      check_writeback <= ~(|hit) & ~(|invalid) & (|(oldest & way_dirty));
      check_rank <= target_rank;
      check_count <= hit_count;
    end

    // update
    assign act_op = check_valid & ~stage_fill;
    assign fill_op = check_valid & stage_fill;
    assign hit_update[y] = act_op & split & check_hit;
    assign miss[y] = act_op & split & ~check_hit;
    // a fresh split places no way when its dirty victim finds the write queue full
    assign fresh_alloc = act_op & fresh & ~(check_writeback & ~write_room);
    assign act_eviction[y] = fresh_alloc & check_writeback;

    // a request that finds no room stays with its row as a count at or above the threshold
    assign incremented = (check_count == 10'h3ff) ? 10'h3ff : check_count + 10'd1;
    assign reached = incremented >= row_threshold;
    assign hit_request = hit_update[y] & reached & (~blind_victim | queue_room);

    // a fill never waits for room for its own request; a dirty victim that finds the write
    // queue full is replaced by a request for its row, and only that can hold the fill
    assign evict_write = check_writeback & (act_writeback ? write_room_spare : write_room);
    assign evict_request = check_writeback & ~evict_write;
    assign fill_queue = act_busy ? queue_room_spare : queue_room;
    assign fill_go[y] = fill_op & ~(evict_request & ~fill_queue);
    assign fill_push = fill_request & fill_queue & ~evict_request;

    assign write_enable = hit_update[y] | fresh_alloc | fill_go[y];
    assign new_count = stage_fill ? (fill_push ? 10'd0 : fill_count)
                                  : (split ? (hit_request ? 10'd0 : incremented) : {2'b00, group_threshold});
    assign new_dirty = stage_fill | split;

    for (genvar w = 0; w < 8; w++) begin : merge
      assign new_word[w] = check_target[w]
                         ? {1'b1, new_dirty, stage_tag, new_count, 3'd0}
                         : {word[w][29:3], (way_rank[w] < check_rank) ? way_rank[w] + 3'd1 : way_rank[w]};
      assign macro_wdata[y][32*w+31] = new_word[w][29] & ~sweeping;
      assign macro_wdata[y][32*w+5 +: 26] = new_word[w][28:3];
      assign macro_wdata[y][32*w+2 +: 3] = sweeping ? 3'(w) : new_word[w][2:0];
      assign macro_wdata[y][32*w +: 2] = 2'b00;
    end

    clock_gate u_update_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (update_clock)
    );

    always_ff @(posedge update_clock) begin
      update_word <= stage_word;
      update_data <= new_word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_valid <= 1'b0;
      end
      else begin
        update_valid <= ~clear & (write_enable | update_valid);
      end
    end

    // requests and evictions
    always_comb begin
      victim_tag = 15'd0;
      victim_count = 10'd0;
      for (int w = 0; w < 8; w++) begin
        victim_tag = victim_tag | (check_target[w] ? way_tag[w] : 15'd0);
        victim_count = victim_count | (check_target[w] ? way_count[w] : 10'd0);
      end
    end

    assign request_push[y] = hit_request | (fallback & miss[y]) | (fill_go[y] & (fill_push | evict_request));
    assign request_bank[y] = (fill_op & evict_request) ? victim_tag[14:9] : stage_tag[14:9];
    assign request_row[y] = {(fill_op & evict_request) ? victim_tag[8:0] : stage_tag[8:0], stage_word, stage_word[0] ^ 1'(y)};
    assign writeback_push[y] = act_eviction[y] | (fill_go[y] & evict_write);
    assign writeback_index[y] = {victim_tag, stage_word[5:1]};
    assign writeback_lane[y] = {stage_word[0], stage_word[0] ^ 1'(y)};
    assign writeback_count[y] = victim_count;

    // macro port
    assign macro_ce[y] = act_here | fill_here | write_enable | sweep_here;
    assign macro_we[y] = write_enable | sweep_here;
    assign macro_addr[y] = sweep_here ? sweep_word[5:0] : (act_here ? issue_row[6:1] : (fill_here ? fill_row[6:1] : stage_word));

    assign busy[y] = slot_valid | stage_valid;
    if (y == 1) begin : upper
      assign upper_act = stage_valid & ~stage_fill;
    end
    assign stage_tags[y] = stage_tag;
    assign stage_words[y] = stage_word;

    single_access : assert property (@(posedge clk) disable iff (!rst_n) !((act_here || fill_here) && write_enable));
    single_owner : assert property (@(posedge clk) disable iff (!rst_n) !(act_here && fill_here));
    no_allocation_hit : assert property (@(posedge clk) disable iff (!rst_n) !((fill_op || fresh_alloc) && check_hit));

    for (genvar w = 0; w < 8; w++) begin : unique_way
      for (genvar v = w + 1; v < 8; v++) begin : pair
        distinct_rows : assert property (@(posedge clk) disable iff (!rst_n)
          !(write_enable && new_word[w][29] && new_word[v][29] && new_word[w][27:13] == new_word[v][27:13]));
      end
    end
  end

  sram_row u_rcc0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .addr  (macro_addr[0]),
    .we    (macro_we[0]),
    .wdata (macro_wdata[0]),
    .rdata (read_data[0])
  );

  sram_row u_rcc1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .addr  (macro_addr[1]),
    .we    (macro_we[1]),
    .wdata (macro_wdata[1]),
    .rdata (read_data[1])
  );

  // activate under lookup, for the miss entries
  assign lookup_bank = upper_act ? stage_tags[1][14:9] : stage_tags[0][14:9];
  assign lookup_row = upper_act ? {stage_tags[1][8:0], stage_words[1], ~stage_words[1][0]}
                                   : {stage_tags[0][8:0], stage_words[0], stage_words[0][0]};

  assign act_miss = |miss;
  assign fill_done = |fill_go;
  assign idle = ~|busy;

endmodule
