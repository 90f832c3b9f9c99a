module cfg_cdc (
  input  logic        hclk,
  input  logic        h_rst_n,
  input  logic        mc_clk,
  input  logic        mc_rst_n,
  input  logic        scan_en,

  input  logic        rf_enable,
  input  logic [7:0]  rf_group_threshold,
  input  logic [9:0]  rf_row_threshold,
  input  logic [31:0] rf_window_cycles,
  input  logic [15:0] rf_table_base,
  input  logic        config_written,
  input  logic        error_clear_request,
  output logic        config_busy,
  output logic        register_valid,
  output logic        core_ready,
  output logic        readback_load,
  output logic        readback_enable,
  output logic [7:0]  readback_group_threshold,
  output logic [9:0]  readback_row_threshold,
  output logic [31:0] readback_window_cycles,
  output logic [15:0] readback_table_base,
  input  logic        snapshot_start,
  input  logic [4:0]  snapshot_select,
  output logic        snapshot_idle,
  output logic [31:0] snapshot_data,

  output logic        config_present,
  output logic        config_enable,
  output logic [7:0]  pending_group_threshold,
  output logic [9:0]  pending_row_threshold,
  output logic [31:0] pending_window_cycles,
  output logic [15:0] pending_table_base,
  output logic        error_clear,
  input  logic        clearing,
  input  logic [5:0]  window_number,
  input  logic        protocol_error,
  output logic [3:0]  counter_select,
  input  logic [31:0] counter_data
);

  // hclk: registers launched towards the core
  logic        config_request;
  logic        readback_request;
  logic        snapshot_request;
  logic        held_enable;
  logic        held_clear;
  logic [7:0]  held_group_threshold;
  logic [9:0]  held_row_threshold;
  logic [31:0] held_window_cycles;
  logic [15:0] held_table_base;
  logic [4:0]  held_select;

  // mc_clk: registers launched towards the register file
  logic        config_ack;
  logic        snapshot_ack;
  logic        readback_ack;
  logic        fetch_request;
  logic        core_running;
  logic        pending_enable;
  logic [31:0] snapshot_value;

  // hclk views of the core. Toggle synchronisers, the stages after them and
  // the acknowledges that copy them have no reset. They keep following the
  // sender through a reset of their own domain, and every handshake restarts
  // with equal toggles without a stalled bus.
  logic       config_ack_view;
  logic       snapshot_ack_sync;
  logic [1:0] snapshot_ack_delay;
  logic       snapshot_ack_view;
  logic       fetch_view;
  logic       readback_ack_view;
  logic       clearing_view;
  logic       core_running_view;

  sync_cell u_sync_config_ack (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (config_ack),
    .q    (config_ack_view)
  );

  sync_cell u_sync_snapshot_ack (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (snapshot_ack),
    .q    (snapshot_ack_sync)
  );

  sync_cell u_sync_fetch_request (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (fetch_request),
    .q    (fetch_view)
  );

  sync_cell u_sync_readback_ack (
    .clk  (hclk),
    .rst_n(h_rst_n),
    .d    (readback_ack),
    .q    (readback_ack_view)
  );

  sync_cell u_sync_clearing (
    .clk  (hclk),
    .rst_n(h_rst_n),
    .d    (clearing),
    .q    (clearing_view)
  );

  // no reset, so the view is already valid when the hclk domain leaves reset
  sync_cell u_sync_core_running (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (core_running),
    .q    (core_running_view)
  );

  // The snapshot acknowledge takes two more stages than the core-ready view.
  // An acknowledge caused by a core reset then never arrives before the core
  // is seen not ready.
  always_ff @(posedge hclk) begin
    snapshot_ack_delay <= {snapshot_ack_delay[0], snapshot_ack_sync};
  end

  assign snapshot_ack_view = snapshot_ack_delay[1];
  assign core_ready = !clearing_view;

  // hclk: configuration push
  logic config_idle;
  logic config_dirty;
  logic clear_pending;
  logic fetch_served;
  logic fetch_pending;
  logic push;
  logic held_clk;
  logic readback_done;

  // A reset of the core returns its fetch toggle to 0, so only a rise asks for a fetch. A fetch
  // not yet sent counts as busy to keep a write from being sent behind it.
  assign config_idle = (config_request == config_ack_view);
  assign fetch_pending = fetch_view && !fetch_served;
  assign push = register_valid && config_idle && (config_dirty || clear_pending || fetch_pending);
  assign config_busy = config_dirty || clear_pending || fetch_pending || !config_idle;

  always_ff @(posedge hclk) begin
    if (!h_rst_n) begin
      config_request <= 1'b0;
      config_dirty <= 1'b0;
      clear_pending <= 1'b0;
      fetch_served <= 1'b0;
    end else begin
      if (push) begin
        config_request <= !config_request;
      end
      fetch_served <= fetch_view && (fetch_served || push);
      config_dirty <= (config_dirty && !push) || config_written || readback_done;
      clear_pending <= (clear_pending && !push) || error_clear_request;
    end
  end

  clock_gate u_held_gate (
    .clk      (hclk),
    .enable   (push),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  // Held words have no reset and change only between an acknowledge and the
  // next toggle. A reset of either domain never moves data being sampled.
  always_ff @(posedge held_clk) begin
    held_enable <= rf_enable;
    held_clear <= clear_pending;
    held_group_threshold <= rf_group_threshold;
    held_row_threshold <= rf_row_threshold;
    held_window_cycles <= rf_window_cycles;
    held_table_base <= rf_table_base;
  end

  // hclk: read-back of the live configuration after hresetn
  logic [3:0] settle_count;
  logic       settled;
  logic       readback_loading;
  logic       readback_present;
  logic       readback_skip;

  // A core in reset cannot answer, and it fetches the register file once it
  // leaves reset. The read-back is then skipped or abandoned, and the register
  // file keeps its reset values.
  assign readback_skip = !register_valid && !readback_loading && !core_running_view;

  always_ff @(posedge hclk) begin
    if (!h_rst_n) begin
      settle_count <= '0;
      settled <= 1'b0;
      readback_request <= 1'b0;
      readback_loading <= 1'b0;
      readback_present <= 1'b0;
      register_valid <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 4'd1;
        settled <= (settle_count == 4'd15);
      end
      if (settled && !readback_request && !readback_loading && !register_valid && !readback_ack_view) begin
        readback_request <= 1'b1;
      end
      if (readback_request && readback_ack_view) begin
        readback_request <= 1'b0;
        readback_loading <= 1'b1;
        readback_present <= config_present;
      end
      if (readback_loading) begin
        readback_loading <= 1'b0;
        register_valid <= 1'b1;
      end
      if (readback_skip) begin
        readback_request <= 1'b0;
        readback_loading <= 1'b0;
        register_valid <= 1'b1;
      end
    end
  end

  assign readback_done = readback_loading;
  assign readback_load = readback_done && readback_present;
  assign readback_enable = pending_enable;
  assign readback_group_threshold = pending_group_threshold;
  assign readback_row_threshold = pending_row_threshold;
  assign readback_window_cycles = pending_window_cycles;
  assign readback_table_base = pending_table_base;

  // hclk: snapshot request
  always_ff @(posedge hclk) begin
    if (!h_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= !snapshot_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (snapshot_start) begin
      held_select <= snapshot_select;
    end
  end

  assign snapshot_idle = (snapshot_request == snapshot_ack_view);
  assign snapshot_data = snapshot_value;

  // mc_clk views of the register file
  logic       config_request_sync;
  logic [1:0] config_request_delay;
  logic       config_request_view;
  logic       register_valid_view;
  logic       readback_request_view;
  logic       snapshot_request_view;

  sync_cell u_sync_config_request (
    .clk  (mc_clk),
    .rst_n(1'b1),
    .d    (config_request),
    .q    (config_request_sync)
  );

  sync_cell u_sync_register_valid (
    .clk  (mc_clk),
    .rst_n(mc_rst_n),
    .d    (register_valid),
    .q    (register_valid_view)
  );

  sync_cell u_sync_readback_request (
    .clk  (mc_clk),
    .rst_n(mc_rst_n),
    .d    (readback_request),
    .q    (readback_request_view)
  );

  sync_cell u_sync_snapshot_request (
    .clk  (mc_clk),
    .rst_n(1'b1),
    .d    (snapshot_request),
    .q    (snapshot_request_view)
  );

  // The configuration toggle takes two more stages than register-valid. A
  // toggle flipped by hresetn then never arrives before register-valid is
  // seen low.
  always_ff @(posedge mc_clk) begin
    config_request_delay <= {config_request_delay[0], config_request_sync};
    config_ack <= config_request_delay[1];
    snapshot_ack <= snapshot_request_view;
  end

  assign config_request_view = config_request_delay[1];

  // mc_clk: configuration capture
  logic config_take;
  logic pending_clk;
  logic fetch_asked;

  assign config_take = register_valid_view && (config_request_view != config_ack);

  clock_gate u_pending_gate (
    .clk      (mc_clk),
    .enable   (config_take),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  // The pending words keep no reset because the register file may be
  // sampling them for its read-back while the core resets.
  always_ff @(posedge pending_clk) begin
    pending_enable <= held_enable;
    pending_group_threshold <= held_group_threshold;
    pending_row_threshold <= held_row_threshold;
    pending_window_cycles <= held_window_cycles;
    pending_table_base <= held_table_base;
  end

  always_ff @(posedge mc_clk) begin
    if (!mc_rst_n) begin
      config_present <= 1'b0;
      config_enable <= 1'b0;
      error_clear <= 1'b0;
      fetch_request <= 1'b0;
      fetch_asked <= 1'b0;
      readback_ack <= 1'b0;
      core_running <= 1'b0;
    end else begin
      if (config_take) begin
        config_present <= 1'b1;
        config_enable <= held_enable;
      end
      error_clear <= config_take && held_clear;
      if (register_valid_view && !config_present && !fetch_asked) begin
        fetch_request <= !fetch_request;
        fetch_asked <= 1'b1;
      end
      readback_ack <= readback_request_view && !register_valid_view;
      core_running <= 1'b1;
    end
  end

  // mc_clk: snapshot answer
  logic snapshot_take;
  logic snapshot_clk;

  assign snapshot_take = (snapshot_request_view != snapshot_ack);
  assign counter_select = held_select[3:0];

  clock_gate u_snapshot_gate (
    .clk      (mc_clk),
    .enable   (snapshot_take),
    .scan_en  (scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (held_select[4]) begin
      snapshot_value <= {15'd0, protocol_error, 2'd0, window_number, 7'd0, clearing};
    end else begin
      snapshot_value <= counter_data;
    end
  end

endmodule
