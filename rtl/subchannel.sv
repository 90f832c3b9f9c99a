module subchannel #(
  // the table port adds the subchannel to addresses and tags
  /* verilator lint_off UNUSEDPARAM */
  parameter int SUBCHANNEL = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int MISS_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        act_valid,
  input  logic        act_victim,
  input  logic [5:0]  act_bank,
  input  logic [15:0] act_row,
  output logic        throttle,
  output logic        trr_valid,
  input  logic        trr_ready,
  output logic [5:0]  trr_bank,
  output logic [15:0] trr_row,
  output logic [63:0] trr_victim,
  output logic [3:0]  trr_victim_valid,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [19:0] rd_index,
  output logic [4:0]  rd_entry,
  input  logic        rsp_valid,
  input  logic [4:0]  rsp_entry,
  input  logic [63:0] rsp_data,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [19:0] wr_index,
  output logic [1:0]  wr_lane,
  output logic [15:0] wr_entry,
  input  logic        wr_hold_valid,
  input  logic [19:0] wr_hold_index,
  input  logic [1:0]  wr_hold_lane,
  input  logic        enable,
  input  logic [7:0]  group_threshold,
  input  logic [9:0]  row_threshold,
  input  logic [5:0]  window_number,
  input  logic        hold,
  output logic        drained,
  input  logic        clear,
  output logic        clear_done,
  output logic        ev_activate,
  output logic        ev_split,
  output logic        ev_hit,
  output logic        ev_miss,
  output logic        ev_writeback,
  output logic        ev_request,
  output logic        ev_error
);

  // activates that may still need a resource once the throttle is up
  localparam int RESERVE = 3;

  logic             read_cycle;
  logic             issue_valid;
  logic [5:0]       issue_bank;
  logic [15:0]      issue_row;
  logic             intake_idle;
  logic             split;
  logic             fresh;
  logic             sweeping;
  logic [7:0]       sweep_word;
  logic             group_idle;
  logic             fill_valid;
  logic [5:0]       fill_bank;
  logic [15:0]      fill_row;
  logic [9:0]       fill_count;
  logic             fill_request;
  logic             fill_done;
  logic             queue_room;
  logic             queue_room_spare;
  logic             write_room;
  logic             write_room_spare;
  logic             starved;
  logic [3:0]       owed;
  logic [3:0]       victim_clear;
  logic             victim_reserve;
  logic             waiting;
  logic             waiting_marked;
  logic             waiting_reserved;
  logic             issue_marked;
  logic             issue_reserved;
  logic [3:1]       stage_act;
  logic [3:1]       stage_marked;
  logic [3:1]       stage_reserved;
  logic [2:0]       in_flight;
  logic [2:0]       marked_in_flight;
  logic [2:0]       reserved_in_flight;
  logic             fallback;
  logic [5:0]       free_entries;
  logic             entries_ok;
  logic [5:0]       lookup_bank;
  logic [15:0]      lookup_row;
  logic [1:0]       request_push;
  logic [1:0][5:0]  request_bank;
  logic [1:0][15:0] request_row;
  logic [1:0]       writeback_push;
  logic [1:0][19:0] writeback_index;
  logic [1:0][1:0]  writeback_lane;
  logic [1:0][9:0]  writeback_count;
  logic             cache_idle;

  act_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .act_valid        (act_valid),
    .act_victim       (act_victim),
    .act_bank         (act_bank),
    .act_row          (act_row),
    .enable           (enable),
    .hold             (hold),
    .throttle         (throttle),
    .victim_bank      (trr_bank),
    .victim_row       (trr_victim),
    .owed             (owed),
    .victim_reserve   (victim_reserve),
    .victim_clear     (victim_clear),
    .read_cycle       (read_cycle),
    .issue_valid      (issue_valid),
    .issue_bank       (issue_bank),
    .issue_row        (issue_row),
    .waiting          (waiting),
    .waiting_marked   (waiting_marked),
    .waiting_reserved (waiting_reserved),
    .idle             (intake_idle),
    .ev_activate      (ev_activate),
    .ev_error         (ev_error)
  );

  // activates between the intake and the end of their update stage, I+1 to I+3
  assign issue_marked = waiting_marked;
  assign issue_reserved = waiting_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_act <= '0;
      stage_marked <= '0;
      stage_reserved <= '0;
    end
    else begin
      stage_act <= {stage_act[2:1], issue_valid};
      stage_marked <= {stage_marked[2:1], issue_valid & issue_marked};
      stage_reserved <= {stage_reserved[2:1], issue_valid & issue_reserved};
    end
  end

  assign in_flight = 3'(waiting) + 3'(stage_act[1]) + 3'(stage_act[2]) + 3'(stage_act[3]);
  assign marked_in_flight = 3'(waiting_marked) + 3'(stage_marked[1]) + 3'(stage_marked[2]) + 3'(stage_marked[3]);
  assign reserved_in_flight = 3'(waiting_reserved) + 3'(stage_reserved[1]) + 3'(stage_reserved[2]) + 3'(stage_reserved[3]);
  assign entries_ok = free_entries >= {3'b000, marked_in_flight} + 6'd4;

  group_pipe u_group (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_cycle      (read_cycle),
    .issue_valid     (issue_valid),
    .issue_group     ({issue_bank, issue_row[15:9]}),
    .group_threshold (group_threshold),
    .clear           (clear),
    .split           (split),
    .fresh           (fresh),
    .sweeping        (sweeping),
    .sweep_word      (sweep_word),
    .clear_done      (clear_done),
    .idle            (group_idle),
    .ev_split        (ev_split)
  );

  row_cache u_cache (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_cycle       (read_cycle),
    .issue_valid      (issue_valid),
    .issue_bank       (issue_bank),
    .issue_row        (issue_row),
    .fill_valid       (fill_valid),
    .fill_bank        (fill_bank),
    .fill_row         (fill_row),
    .split            (split),
    .fresh            (fresh),
    .group_threshold  (group_threshold),
    .row_threshold    (row_threshold),
    .fill_count       (fill_count),
    .fill_request     (fill_request),
    .act_marked       (stage_marked[3]),
    .act_reserved     (stage_reserved[3]),
    .fallback         (fallback),
    .queue_room       (queue_room),
    .queue_room_spare (queue_room_spare),
    .write_room       (write_room),
    .write_room_spare (write_room_spare),
    .clear            (clear),
    .sweeping         (sweeping),
    .sweep_word       (sweep_word),
    .lookup_bank      (lookup_bank),
    .lookup_row       (lookup_row),
    .act_hit          (ev_hit),
    .act_miss         (ev_miss),
    .fill_done        (fill_done),
    .request_push     (request_push),
    .request_bank     (request_bank),
    .request_row      (request_row),
    .writeback_push   (writeback_push),
    .writeback_index  (writeback_index),
    .writeback_lane   (writeback_lane),
    .writeback_count  (writeback_count),
    .idle             (cache_idle)
  );

  miss_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_cycle       (read_cycle),
    .hold             (hold),
    .clear            (clear),
    .window_number    (window_number),
    .group_threshold  (group_threshold),
    .row_threshold    (row_threshold),
    .issue_valid      (issue_valid),
    .issue_macro      (issue_row[0] ^ issue_row[1]),
    .lookup_bank      (lookup_bank),
    .lookup_row       (lookup_row),
    .act_hit          (ev_hit),
    .act_miss         (ev_miss),
    .act_marked       (stage_marked[3]),
    .act_reserved     (stage_reserved[3]),
    .marked_in_flight (marked_in_flight),
    .fallback         (fallback),
    .free_entries     (free_entries),
    .fill_valid       (fill_valid),
    .fill_bank        (fill_bank),
    .fill_row         (fill_row),
    .fill_count       (fill_count),
    .fill_request     (fill_request),
    .fill_done        (fill_done),
    .writeback_push   (writeback_push),
    .writeback_index  (writeback_index),
    .writeback_lane   (writeback_lane),
    .writeback_count  (writeback_count),
    .queue_room       (queue_room),
    .queue_room_spare (queue_room_spare),
    .write_room       (write_room),
    .write_room_spare (write_room_spare),
    .starved          (starved),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_index         (rd_index),
    .rd_entry         (rd_entry),
    .rsp_valid        (rsp_valid),
    .rsp_entry        (rsp_entry),
    .rsp_data         (rsp_data),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_index         (wr_index),
    .wr_lane          (wr_lane),
    .wr_entry         (wr_entry),
    .wr_hold_valid    (wr_hold_valid),
    .wr_hold_index    (wr_hold_index),
    .wr_hold_lane     (wr_hold_lane),
    .ev_writeback     (ev_writeback)
  );

  mitig_queue #(
    .RESERVE (RESERVE)
  ) u_mitig (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (request_push),
    .push_bank        (request_bank),
    .push_row         (request_row),
    .trr_valid        (trr_valid),
    .trr_ready        (trr_ready),
    .trr_bank         (trr_bank),
    .trr_row          (trr_row),
    .trr_victim       (trr_victim),
    .trr_victim_valid (trr_victim_valid),
    .enable           (enable),
    .hold             (hold),
    .clear            (clear),
    .starved          (starved),
    .entries_ok       (entries_ok),
    .in_flight        (in_flight),
    .in_flight_reserved (reserved_in_flight),
    .update_reserved  (stage_reserved[3]),
    .victim_clear     (victim_clear),
    .owed             (owed),
    .victim_reserve   (victim_reserve),
    .queue_room       (queue_room),
    .queue_room_spare (queue_room_spare),
    .throttle         (throttle),
    .ev_request       (ev_request)
  );

  assign drained = intake_idle & group_idle & cache_idle;

  victims_counted : assert property (@(posedge clk) disable iff (!rst_n)
    !(enable && !hold && owed != 4'd0 && victim_reserve
      && 6'($countones(owed)) + {3'b000, marked_in_flight} > free_entries));

endmodule
