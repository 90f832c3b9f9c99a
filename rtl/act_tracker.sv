module act_tracker #(
  parameter int MISS_ENTRIES = 32
) (
  input  logic        mc_clk,
  input  logic        hclk,
  input  logic        mc_rst_n,
  input  logic        hresetn,

  input  logic        act0_valid,
  input  logic        act0_victim,
  input  logic [5:0]  act0_bank,
  input  logic [15:0] act0_row,
  input  logic        act1_valid,
  input  logic        act1_victim,
  input  logic [5:0]  act1_bank,
  input  logic [15:0] act1_row,

  output logic        throttle0,
  output logic        throttle1,

  output logic        trr0_valid,
  input  logic        trr0_ready,
  output logic [5:0]  trr0_bank,
  output logic [15:0] trr0_row,
  output logic [63:0] trr0_victim,
  output logic [3:0]  trr0_victim_valid,
  output logic        trr1_valid,
  input  logic        trr1_ready,
  output logic [5:0]  trr1_bank,
  output logic [15:0] trr1_row,
  output logic [63:0] trr1_victim,
  output logic [3:0]  trr1_victim_valid,

  output logic        tbl_rd_valid,
  input  logic        tbl_rd_ready,
  output logic [36:0] tbl_rd_addr,
  output logic [5:0]  tbl_rd_tag,
  input  logic        tbl_rsp_valid,
  output logic        tbl_rsp_ready,
  input  logic [63:0] tbl_rsp_data,
  input  logic [5:0]  tbl_rsp_tag,
  output logic        tbl_wr_valid,
  input  logic        tbl_wr_ready,
  output logic [36:0] tbl_wr_addr,
  output logic [63:0] tbl_wr_data,
  output logic [7:0]  tbl_wr_strb,

  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ignored bus attributes and scan until stitching
  logic unused_inputs;

  assign unused_inputs = ^{haddr[31:8], hburst, hprot, hmastlock, scan_in};
  assign scan_out = '0;

  // resets
  logic mc_rst_sync_n;
  logic h_rst_sync_n;

  reset_sync u_mc_reset (
    .clk      (mc_clk),
    .rst_n_in (mc_rst_n),
    .test_mode(test_mode),
    .rst_n_out(mc_rst_sync_n)
  );

  reset_sync u_h_reset (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .test_mode(test_mode),
    .rst_n_out(h_rst_sync_n)
  );

  // applied configuration and window state
  logic        config_enable;
  logic        tracking;
  logic        clearing;
  logic        hold;
  logic        clear;
  logic        events_clear;
  logic [7:0]  group_threshold;
  logic [9:0]  row_threshold;
  logic [15:0] table_base;
  logic [5:0]  window_number;

  // subchannel to table port
  logic        rd_valid0;
  logic        rd_ready0;
  logic [19:0] rd_index0;
  logic [4:0]  rd_entry0;
  logic        rd_valid1;
  logic        rd_ready1;
  logic [19:0] rd_index1;
  logic [4:0]  rd_entry1;
  logic        rsp_valid0;
  logic        rsp_valid1;
  logic [4:0]  rsp_entry;
  logic [63:0] rsp_data;
  logic        wr_valid0;
  logic        wr_ready0;
  logic [19:0] wr_index0;
  logic [1:0]  wr_lane0;
  logic [15:0] wr_entry0;
  logic        wr_valid1;
  logic        wr_ready1;
  logic [19:0] wr_index1;
  logic [1:0]  wr_lane1;
  logic [15:0] wr_entry1;
  logic        wr_hold_valid0;
  logic        wr_hold_valid1;
  logic [19:0] wr_hold_index;
  logic [1:0]  wr_hold_lane;

  // subchannel status and events
  logic       drained0;
  logic       drained1;
  logic       clear_done0;
  logic       clear_done1;
  logic [7:0] events0;
  logic [7:0] events1;

  assign events0[6] = throttle0;
  assign events1[6] = throttle1;

  subchannel #(
    .SUBCHANNEL  (0),
    .MISS_ENTRIES(MISS_ENTRIES)
  ) u_sc0 (
    .clk             (mc_clk),
    .rst_n           (mc_rst_sync_n),
    .scan_en         (scan_en),
    .act_valid       (act0_valid),
    .act_victim      (act0_victim),
    .act_bank        (act0_bank),
    .act_row         (act0_row),
    .throttle        (throttle0),
    .trr_valid       (trr0_valid),
    .trr_ready       (trr0_ready),
    .trr_bank        (trr0_bank),
    .trr_row         (trr0_row),
    .trr_victim      (trr0_victim),
    .trr_victim_valid(trr0_victim_valid),
    .rd_valid        (rd_valid0),
    .rd_ready        (rd_ready0),
    .rd_index        (rd_index0),
    .rd_entry        (rd_entry0),
    .rsp_valid       (rsp_valid0),
    .rsp_entry       (rsp_entry),
    .rsp_data        (rsp_data),
    .wr_valid        (wr_valid0),
    .wr_ready        (wr_ready0),
    .wr_index        (wr_index0),
    .wr_lane         (wr_lane0),
    .wr_entry        (wr_entry0),
    .wr_hold_valid   (wr_hold_valid0),
    .wr_hold_index   (wr_hold_index),
    .wr_hold_lane    (wr_hold_lane),
    .enable          (tracking),
    .group_threshold (group_threshold),
    .row_threshold   (row_threshold),
    .window_number   (window_number),
    .hold            (hold),
    .drained         (drained0),
    .clear           (clear),
    .clear_done      (clear_done0),
    .ev_activate     (events0[0]),
    .ev_split        (events0[1]),
    .ev_hit          (events0[2]),
    .ev_miss         (events0[3]),
    .ev_writeback    (events0[4]),
    .ev_request      (events0[5]),
    .ev_error        (events0[7])
  );

  subchannel #(
    .SUBCHANNEL  (1),
    .MISS_ENTRIES(MISS_ENTRIES)
  ) u_sc1 (
    .clk             (mc_clk),
    .rst_n           (mc_rst_sync_n),
    .scan_en         (scan_en),
    .act_valid       (act1_valid),
    .act_victim      (act1_victim),
    .act_bank        (act1_bank),
    .act_row         (act1_row),
    .throttle        (throttle1),
    .trr_valid       (trr1_valid),
    .trr_ready       (trr1_ready),
    .trr_bank        (trr1_bank),
    .trr_row         (trr1_row),
    .trr_victim      (trr1_victim),
    .trr_victim_valid(trr1_victim_valid),
    .rd_valid        (rd_valid1),
    .rd_ready        (rd_ready1),
    .rd_index        (rd_index1),
    .rd_entry        (rd_entry1),
    .rsp_valid       (rsp_valid1),
    .rsp_entry       (rsp_entry),
    .rsp_data        (rsp_data),
    .wr_valid        (wr_valid1),
    .wr_ready        (wr_ready1),
    .wr_index        (wr_index1),
    .wr_lane         (wr_lane1),
    .wr_entry        (wr_entry1),
    .wr_hold_valid   (wr_hold_valid1),
    .wr_hold_index   (wr_hold_index),
    .wr_hold_lane    (wr_hold_lane),
    .enable          (tracking),
    .group_threshold (group_threshold),
    .row_threshold   (row_threshold),
    .window_number   (window_number),
    .hold            (hold),
    .drained         (drained1),
    .clear           (clear),
    .clear_done      (clear_done1),
    .ev_activate     (events1[0]),
    .ev_split        (events1[1]),
    .ev_hit          (events1[2]),
    .ev_miss         (events1[3]),
    .ev_writeback    (events1[4]),
    .ev_request      (events1[5]),
    .ev_error        (events1[7])
  );

  table_port u_table_port (
    .clk           (mc_clk),
    .rst_n         (mc_rst_sync_n),
    .scan_en       (scan_en),
    .table_base    (table_base),
    .rd_valid0     (rd_valid0),
    .rd_ready0     (rd_ready0),
    .rd_index0     (rd_index0),
    .rd_entry0     (rd_entry0),
    .rd_valid1     (rd_valid1),
    .rd_ready1     (rd_ready1),
    .rd_index1     (rd_index1),
    .rd_entry1     (rd_entry1),
    .rsp_valid0    (rsp_valid0),
    .rsp_valid1    (rsp_valid1),
    .rsp_entry     (rsp_entry),
    .rsp_data      (rsp_data),
    .wr_valid0     (wr_valid0),
    .wr_ready0     (wr_ready0),
    .wr_index0     (wr_index0),
    .wr_lane0      (wr_lane0),
    .wr_entry0     (wr_entry0),
    .wr_valid1     (wr_valid1),
    .wr_ready1     (wr_ready1),
    .wr_index1     (wr_index1),
    .wr_lane1      (wr_lane1),
    .wr_entry1     (wr_entry1),
    .wr_hold_valid0(wr_hold_valid0),
    .wr_hold_valid1(wr_hold_valid1),
    .wr_hold_index (wr_hold_index),
    .wr_hold_lane  (wr_hold_lane),
    .tbl_rd_valid  (tbl_rd_valid),
    .tbl_rd_ready  (tbl_rd_ready),
    .tbl_rd_addr   (tbl_rd_addr),
    .tbl_rd_tag    (tbl_rd_tag),
    .tbl_rsp_valid (tbl_rsp_valid),
    .tbl_rsp_ready (tbl_rsp_ready),
    .tbl_rsp_data  (tbl_rsp_data),
    .tbl_rsp_tag   (tbl_rsp_tag),
    .tbl_wr_valid  (tbl_wr_valid),
    .tbl_wr_ready  (tbl_wr_ready),
    .tbl_wr_addr   (tbl_wr_addr),
    .tbl_wr_data   (tbl_wr_data),
    .tbl_wr_strb   (tbl_wr_strb)
  );

  // configuration crossing
  logic        config_present;
  logic [7:0]  pending_group_threshold;
  logic [9:0]  pending_row_threshold;
  logic [31:0] pending_window_cycles;
  logic [15:0] pending_table_base;
  logic        error_clear;
  logic        protocol_error;
  logic [3:0]  counter_select;
  logic [31:0] counter_data;

  window_ctrl u_window (
    .clk                    (mc_clk),
    .rst_n                  (mc_rst_sync_n),
    .scan_en                (scan_en),
    .config_present         (config_present),
    .config_enable          (config_enable),
    .pending_group_threshold(pending_group_threshold),
    .pending_row_threshold  (pending_row_threshold),
    .pending_window_cycles  (pending_window_cycles),
    .pending_table_base     (pending_table_base),
    .drained0               (drained0),
    .drained1               (drained1),
    .clear_done0            (clear_done0),
    .clear_done1            (clear_done1),
    .clearing               (clearing),
    .hold                   (hold),
    .tracking               (tracking),
    .clear                  (clear),
    .events_clear           (events_clear),
    .group_threshold        (group_threshold),
    .row_threshold          (row_threshold),
    .table_base             (table_base),
    .window_number          (window_number)
  );

  event_counters u_events (
    .clk           (mc_clk),
    .rst_n         (mc_rst_sync_n),
    .scan_en       (scan_en),
    .events0       (events0),
    .events1       (events1),
    .clear         (events_clear),
    .error_clear   (error_clear),
    .read_select   (counter_select),
    .read_data     (counter_data),
    .protocol_error(protocol_error)
  );

  // register slave
  logic        rf_enable;
  logic [7:0]  rf_group_threshold;
  logic [9:0]  rf_row_threshold;
  logic [31:0] rf_window_cycles;
  logic [15:0] rf_table_base;
  logic        config_written;
  logic        error_clear_request;
  logic        config_busy;
  logic        register_valid;
  logic        core_ready;
  logic        readback_load;
  logic        readback_enable;
  logic [7:0]  readback_group_threshold;
  logic [9:0]  readback_row_threshold;
  logic [31:0] readback_window_cycles;
  logic [15:0] readback_table_base;
  logic        snapshot_start;
  logic [4:0]  snapshot_select;
  logic        snapshot_idle;
  logic [31:0] snapshot_data;

  ahb_regs u_regs (
    .clk                     (hclk),
    .rst_n                   (h_rst_sync_n),
    .scan_en                 (scan_en),
    .hsel                    (hsel),
    .haddr                   (haddr[7:0]),
    .htrans                  (htrans),
    .hwrite                  (hwrite),
    .hsize                   (hsize),
    .hready                  (hready),
    .hwdata                  (hwdata),
    .hrdata                  (hrdata),
    .hreadyout               (hreadyout),
    .hresp                   (hresp),
    .enable                  (rf_enable),
    .group_threshold         (rf_group_threshold),
    .row_threshold           (rf_row_threshold),
    .window_cycles           (rf_window_cycles),
    .table_base              (rf_table_base),
    .config_written          (config_written),
    .error_clear_request     (error_clear_request),
    .config_busy             (config_busy),
    .register_valid          (register_valid),
    .core_ready              (core_ready),
    .readback_load           (readback_load),
    .readback_enable         (readback_enable),
    .readback_group_threshold(readback_group_threshold),
    .readback_row_threshold  (readback_row_threshold),
    .readback_window_cycles  (readback_window_cycles),
    .readback_table_base     (readback_table_base),
    .snapshot_start          (snapshot_start),
    .snapshot_select         (snapshot_select),
    .snapshot_idle           (snapshot_idle),
    .snapshot_data           (snapshot_data)
  );

  cfg_cdc u_cdc (
    .hclk                    (hclk),
    .h_rst_n                 (h_rst_sync_n),
    .mc_clk                  (mc_clk),
    .mc_rst_n                (mc_rst_sync_n),
    .scan_en                 (scan_en),
    .rf_enable               (rf_enable),
    .rf_group_threshold      (rf_group_threshold),
    .rf_row_threshold        (rf_row_threshold),
    .rf_window_cycles        (rf_window_cycles),
    .rf_table_base           (rf_table_base),
    .config_written          (config_written),
    .error_clear_request     (error_clear_request),
    .config_busy             (config_busy),
    .register_valid          (register_valid),
    .core_ready              (core_ready),
    .readback_load           (readback_load),
    .readback_enable         (readback_enable),
    .readback_group_threshold(readback_group_threshold),
    .readback_row_threshold  (readback_row_threshold),
    .readback_window_cycles  (readback_window_cycles),
    .readback_table_base     (readback_table_base),
    .snapshot_start          (snapshot_start),
    .snapshot_select         (snapshot_select),
    .snapshot_idle           (snapshot_idle),
    .snapshot_data           (snapshot_data),
    .config_present          (config_present),
    .config_enable           (config_enable),
    .pending_group_threshold (pending_group_threshold),
    .pending_row_threshold   (pending_row_threshold),
    .pending_window_cycles   (pending_window_cycles),
    .pending_table_base      (pending_table_base),
    .error_clear             (error_clear),
    .clearing                (clearing),
    .window_number           (window_number),
    .protocol_error          (protocol_error),
    .counter_select          (counter_select),
    .counter_data            (counter_data)
  );

endmodule
