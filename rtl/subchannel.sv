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
  logic             entries_low;
  logic             writes_low;
  logic             starved;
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
    .clk         (clk),
    .rst_n       (rst_n),
    .act_valid   (act_valid),
    .act_bank    (act_bank),
    .act_row     (act_row),
    .enable      (enable),
    .throttle    (throttle),
    .read_cycle  (read_cycle),
    .issue_valid (issue_valid),
    .issue_bank  (issue_bank),
    .issue_row   (issue_row),
    .idle        (intake_idle),
    .ev_activate (ev_activate),
    .ev_error    (ev_error)
  );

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
    .MISS_ENTRIES (MISS_ENTRIES),
    .RESERVE      (RESERVE)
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
    .write_room       (write_room),
    .write_room_spare (write_room_spare),
    .entries_low      (entries_low),
    .writes_low       (writes_low),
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
    .entries_low      (entries_low),
    .writes_low       (writes_low),
    .starved          (starved),
    .queue_room       (queue_room),
    .queue_room_spare (queue_room_spare),
    .throttle         (throttle),
    .ev_request       (ev_request)
  );

  assign drained = intake_idle & group_idle & cache_idle;

endmodule
