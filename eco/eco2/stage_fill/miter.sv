module stage_fill_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue_held,
  input  logic [5:0]       issue_bank,
  input  logic [15:0]      issue_row,
  input  logic             fill_offered,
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
  input  logic [1:0][255:0] read_original,
  input  logic [1:0][255:0] read_edited
);

  // read_cycle as the intake makes it, low in reset and then in every other cycle. Activates and
  // fills issue only in read cycles
  logic read_cycle;
  logic read_before;
  logic [1:0] read_after_ce;

  always_ff @(posedge clk) begin
    read_cycle <= rst_n ? ~read_cycle : 1'b0;
    read_before <= read_cycle;
  end

  // both copies power up alike and are reset in the first cycle
  logic first = 1'b1;
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    age <= (age == 2'd3) ? age : age + 2'd1;
  end

  logic issue_valid;
  logic fill_valid;
  assign issue_valid = issue_held & read_cycle;
  assign fill_valid = fill_offered & read_cycle;

  `define CACHE_PORTS(copy) \
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .read_cycle (read_cycle), \
    .issue_valid (issue_valid), .issue_bank (issue_bank), .issue_row (issue_row), \
    .fill_valid (fill_valid), .fill_bank (fill_bank), .fill_row (fill_row), \
    .split (split), .fresh (fresh), .group_threshold (group_threshold), .row_threshold (row_threshold), \
    .fill_count (fill_count), .fill_request (fill_request), .act_marked (act_marked), .act_reserved (act_reserved), \
    .fallback (fallback), .queue_room (queue_room), .queue_room_spare (queue_room_spare), \
    .write_room (write_room), .write_room_spare (write_room_spare), .clear (clear), \
    .sweeping (sweeping), .sweep_word (sweep_word), \
    .lookup_bank (copy``_lookup_bank), .lookup_row (copy``_lookup_row), .act_hit (copy``_act_hit), \
    .act_miss (copy``_act_miss), .fill_done (copy``_fill_done), .request_push (copy``_request_push), \
    .request_bank (copy``_request_bank), .request_row (copy``_request_row), \
    .writeback_push (copy``_writeback_push), .writeback_index (copy``_writeback_index), \
    .writeback_lane (copy``_writeback_lane), .writeback_count (copy``_writeback_count), .idle (copy``_idle), \
    .f_read (read_``copy), .f_ce (copy``_ce), .f_we (copy``_we), .f_addr (copy``_addr), .f_wdata (copy``_wdata), \
    .f_captured (copy``_captured), .f_update_data (copy``_update_data), .f_update_valid (copy``_update_valid), \
    .f_update_word (copy``_update_word), .f_slot_valid (copy``_slot_valid), .f_slot_fill (copy``_slot_fill), \
    .f_slot_tag (copy``_slot_tag), .f_slot_word (copy``_slot_word), .f_stage_valid (copy``_stage_valid), \
    .f_stage_fill (copy``_stage_fill), .f_stage_tag (copy``_stage_tag), .f_stage_word (copy``_stage_word), \
    .f_check_valid (copy``_check_valid), .f_check_target (copy``_check_target), .f_check_hit (copy``_check_hit), \
    .f_check_writeback (copy``_check_writeback), .f_check_rank (copy``_check_rank), .f_check_count (copy``_check_count)

  `define CACHE_WIRES(copy) \
    logic [5:0] copy``_lookup_bank; logic [15:0] copy``_lookup_row; logic copy``_act_hit; logic copy``_act_miss; \
    logic copy``_fill_done; logic [1:0] copy``_request_push; logic [1:0][5:0] copy``_request_bank; \
    logic [1:0][15:0] copy``_request_row; logic [1:0] copy``_writeback_push; logic [1:0][19:0] copy``_writeback_index; \
    logic [1:0][1:0] copy``_writeback_lane; logic [1:0][9:0] copy``_writeback_count; logic copy``_idle; \
    logic [1:0] copy``_ce; logic [1:0] copy``_we; logic [1:0][5:0] copy``_addr; logic [1:0][255:0] copy``_wdata; \
    logic [1:0][239:0] copy``_captured; logic [1:0][239:0] copy``_update_data; logic [1:0] copy``_update_valid; \
    logic [1:0][5:0] copy``_update_word; logic [1:0] copy``_slot_valid; logic [1:0] copy``_slot_fill; \
    logic [1:0][14:0] copy``_slot_tag; logic [1:0][5:0] copy``_slot_word; logic [1:0] copy``_stage_valid; \
    logic [1:0] copy``_stage_fill; logic [1:0][14:0] copy``_stage_tag; logic [1:0][5:0] copy``_stage_word; \
    logic [1:0] copy``_check_valid; logic [1:0][7:0] copy``_check_target; logic [1:0] copy``_check_hit; \
    logic [1:0] copy``_check_writeback; logic [1:0][2:0] copy``_check_rank; logic [1:0][9:0] copy``_check_count;

  `CACHE_WIRES(original)
  `CACHE_WIRES(edited)

  row_cache_original u_original (`CACHE_PORTS(original));
  `EDITED u_edited (`CACHE_PORTS(edited));

  // alike words differ at most in the dirty bit and count of an invalid way
  function automatic logic alike_word(input logic [29:0] a, input logic [29:0] b);
    return a[29] == b[29] && a[27:13] == b[27:13] && a[2:0] == b[2:0] && (!a[29] || (a[28] == b[28] && a[12:3] == b[12:3]));
  endfunction

  function automatic logic alike_macro(input logic [255:0] a, input logic [255:0] b);
    logic same;
    same = 1'b1;
    for (int w = 0; w < 8; w++) same = same & alike_word(a[32 * w + 2 +: 30], b[32 * w + 2 +: 30]);
    return same;
  endfunction

  function automatic logic alike_set(input logic [239:0] a, input logic [239:0] b);
    logic same;
    same = 1'b1;
    for (int w = 0; w < 8; w++) same = same & alike_word(a[30 * w +: 30], b[30 * w +: 30]);
    return same;
  endfunction

  // the two copies' macros hold alike words as long as every write is alike and at the same
  // address, which the checks below cover, so a read after an enabled cycle returns alike words
  always_ff @(posedge clk) begin
    read_after_ce <= original_ce;
  end

  always_comb begin
    for (int y = 0; y < 2; y++) begin
      if (read_after_ce[y] || first) assume (alike_macro(read_original[y], read_edited[y]));
    end
    // a window start clears the cache only once it has drained, and no activate or fill issues
    // while the sweep runs
    if (clear) assume (original_idle);
    if (sweeping) assume (!issue_held && !fill_offered);
    if (first) begin
      assume (!rst_n);
      assume (original_captured == edited_captured && original_update_data == edited_update_data);
      assume (original_update_valid == edited_update_valid && original_update_word == edited_update_word);
      assume (original_slot_valid == edited_slot_valid && original_slot_fill == edited_slot_fill);
      assume (original_slot_tag == edited_slot_tag && original_slot_word == edited_slot_word);
      assume (original_stage_valid == edited_stage_valid && original_stage_fill == edited_stage_fill);
      assume (original_stage_tag == edited_stage_tag && original_stage_word == edited_stage_word);
      assume (original_check_valid == edited_check_valid && original_check_target == edited_check_target);
      assume (original_check_hit == edited_check_hit && original_check_writeback == edited_check_writeback);
      assume (original_check_rank == edited_check_rank && original_check_count == edited_check_count);
    end
  end

  logic [39:0] ok;

  always_comb begin
    ok = '1;
    // ports
    ok[0] = ok[0] & (original_act_hit == edited_act_hit);
    ok[1] = ok[1] & (original_act_miss == edited_act_miss);
    ok[2] = ok[2] & (original_fill_done == edited_fill_done);
    ok[3] = ok[3] & (original_request_push == edited_request_push);
    ok[4] = ok[4] & (original_request_bank == edited_request_bank);
    ok[5] = ok[5] & (original_request_row == edited_request_row);
    ok[6] = ok[6] & (original_writeback_push == edited_writeback_push);
    ok[7] = ok[7] & (original_writeback_index == edited_writeback_index);
    ok[8] = ok[8] & (original_writeback_lane == edited_writeback_lane);
    ok[9] = ok[9] & (original_idle == edited_idle);
    // the write queue stores the count only with a push, the miss entries read the lookup only
    // with a miss
    for (int y = 0; y < 2; y++) begin
      if (original_writeback_push[y]) ok[10] = ok[10] & (original_writeback_count[y] == edited_writeback_count[y]);
    end
    if (original_act_miss) ok[11] = ok[11] & (original_lookup_bank == edited_lookup_bank && original_lookup_row == edited_lookup_row);

    // macro ports
    ok[12] = ok[12] & (original_ce == edited_ce);
    ok[13] = ok[13] & (original_we == edited_we);
    for (int y = 0; y < 2; y++) begin
      if (original_ce[y]) ok[14] = ok[14] & (original_addr[y] == edited_addr[y]);
      if (original_ce[y] && original_we[y]) ok[15] = ok[15] & (alike_macro(original_wdata[y], edited_wdata[y]));
    end

    // lane state
    for (int y = 0; y < 2; y++) begin
      ok[16] = ok[16] & (alike_set(original_captured[y], edited_captured[y]));
      ok[17] = ok[17] & (alike_set(original_update_data[y], edited_update_data[y]));
      ok[18] = ok[18] & (original_update_valid[y] == edited_update_valid[y]);
      ok[19] = ok[19] & (original_update_word[y] == edited_update_word[y]);
      ok[20] = ok[20] & (original_slot_valid[y] == edited_slot_valid[y]);
      ok[21] = ok[21] & (original_slot_fill[y] == edited_slot_fill[y]);
      ok[22] = ok[22] & (original_slot_tag[y] == edited_slot_tag[y]);
      ok[23] = ok[23] & (original_slot_word[y] == edited_slot_word[y]);
      ok[24] = ok[24] & (original_stage_valid[y] == edited_stage_valid[y]);
      ok[25] = ok[25] & (original_stage_tag[y] == edited_stage_tag[y]);
      ok[26] = ok[26] & (original_stage_word[y] == edited_stage_word[y]);
      ok[27] = ok[27] & (original_check_valid[y] == edited_check_valid[y]);
      ok[28] = ok[28] & (original_check_target[y] == edited_check_target[y]);
      ok[29] = ok[29] & (original_check_hit[y] == edited_check_hit[y]);
      ok[30] = ok[30] & (original_check_writeback[y] == edited_check_writeback[y]);
      ok[31] = ok[31] & (original_check_rank[y] == edited_check_rank[y]);
      ok[32] = ok[32] & (original_check_count[y] == edited_check_count[y]);
      if (!first) ok[33] = ok[33] & (!(read_cycle && original_check_valid[y]));
    end
    // lane 1's flag of the mutant differs in every cycle after one that is not a read cycle
    ok[34] = ok[34] & (first == (age == 2'd0));
    if (!first) ok[37] = ok[37] & (!(read_cycle && read_before));
    for (int y = 0; y < 2; y++) begin
      if (!first) ok[38] = ok[38] & (read_before || !original_check_valid[y]);
      if (!first) ok[39] = ok[39] & (!original_slot_valid[y] || read_after_ce[y]);
    end
    ok[35] = ok[35] & (original_stage_fill[0] == edited_stage_fill[0]);
    if (age >= 2'd2) ok[36] = ok[36] & ((original_stage_fill[1] == edited_stage_fill[1]) == read_before);
  end

  always_comb begin
    for (int i = 0; i < `ifdef PORTS_ONLY 16 `else 40 `endif; i++) assert (ok[i]);
  end

endmodule
