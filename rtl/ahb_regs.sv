module ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        enable,
  output logic [7:0]  group_threshold,
  output logic [9:0]  row_threshold,
  output logic [31:0] window_cycles,
  output logic [15:0] table_base,
  output logic        config_written,
  output logic        error_clear_request,
  input  logic        config_busy,
  input  logic        register_valid,
  input  logic        core_ready,
  input  logic        readback_load,
  input  logic        readback_enable,
  input  logic [7:0]  readback_group_threshold,
  input  logic [9:0]  readback_row_threshold,
  input  logic [31:0] readback_window_cycles,
  input  logic [15:0] readback_table_base,
  output logic        snapshot_start,
  output logic [4:0]  snapshot_select,
  input  logic        snapshot_idle,
  input  logic [31:0] snapshot_data
);

  localparam logic [4:0] WORD_CTRL = 5'd0;
  localparam logic [4:0] WORD_STATUS = 5'd1;
  localparam logic [4:0] WORD_THRESHOLDS = 5'd2;
  localparam logic [4:0] WORD_WINDOW_CYCLES = 5'd3;
  localparam logic [4:0] WORD_TABLE_BASE = 5'd4;

  typedef enum logic [2:0] {
    KIND_ERROR,
    KIND_READ,
    KIND_STATUS,
    KIND_COUNTER,
    KIND_WRITE,
    KIND_CHECKED
  } kind_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_WRITE,
    S_VALID_WAIT,
    S_WRITE_WAIT,
    S_CHECK,
    S_SNAPSHOT_ISSUE,
    S_SNAPSHOT_WAIT,
    S_ERROR_FIRST,
    S_ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;
  kind_t  kind;
  kind_t  kind_next;
  kind_t  bus_kind;
  kind_t  dispatch_kind;
  logic [4:0]  word;
  logic [4:0]  word_next;
  logic [4:0]  dispatch_word;
  logic        ready_next;
  logic        resp_next;
  logic [31:0] rdata_next;
  logic        accept;
  logic        dispatch;
  logic        write_plain;
  logic        write_checked;
  logic        config_free;
  logic        data_legal;

  // address phase decode
  logic       address_ok;
  logic [5:0] bus_word;

  logic unused_htrans;

  // idle and busy transfers get the default okay
  assign unused_htrans = htrans[0];
  assign accept = hsel && hready && htrans[1];
  assign bus_word = haddr[7:2];
  assign address_ok = (hsize == 3'b010) && (haddr[1:0] == 2'b00);

  always_comb begin
    bus_kind = KIND_ERROR;
    if (address_ok && bus_word[5:4] == 2'b01) begin
      bus_kind = hwrite ? KIND_ERROR : KIND_COUNTER;
    end else if (address_ok && (bus_word == {1'b0, WORD_STATUS})) begin
      bus_kind = hwrite ? KIND_WRITE : KIND_STATUS;
    end else if (address_ok && (bus_word == {1'b0, WORD_CTRL} || bus_word == {1'b0, WORD_TABLE_BASE})) begin
      bus_kind = hwrite ? KIND_WRITE : KIND_READ;
    end else if (address_ok && (bus_word == {1'b0, WORD_THRESHOLDS} || bus_word == {1'b0, WORD_WINDOW_CYCLES})) begin
      bus_kind = hwrite ? KIND_CHECKED : KIND_READ;
    end
  end

  // register file, next value seen by a read accepted at a plain write's end
  logic        enable_next;
  logic [7:0]  group_threshold_next;
  logic [9:0]  row_threshold_next;
  logic [31:0] window_cycles_next;
  logic [15:0] table_base_next;
  logic        register_clk;
  logic [31:0] read_value;

  always_comb begin
    enable_next = enable;
    group_threshold_next = group_threshold;
    row_threshold_next = row_threshold;
    window_cycles_next = window_cycles;
    table_base_next = table_base;
    if (readback_load) begin
      enable_next = readback_enable;
      group_threshold_next = readback_group_threshold;
      row_threshold_next = readback_row_threshold;
      window_cycles_next = readback_window_cycles;
      table_base_next = readback_table_base;
    end else if (write_plain && word == WORD_CTRL) begin
      enable_next = hwdata[0];
    end else if (write_plain && word == WORD_TABLE_BASE) begin
      table_base_next = hwdata[15:0];
    end else if (write_checked && word == WORD_THRESHOLDS) begin
      group_threshold_next = hwdata[7:0];
      row_threshold_next = hwdata[25:16];
    end else if (write_checked && word == WORD_WINDOW_CYCLES) begin
      window_cycles_next = hwdata;
    end
  end

  clock_gate u_register_gate (
    .clk      (clk),
    .enable   (readback_load || write_plain || write_checked || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      group_threshold <= 8'd64;
      row_threshold <= 10'd256;
      window_cycles <= 32'd25_600_000;
      table_base <= '0;
    end else begin
      enable <= enable_next;
      group_threshold <= group_threshold_next;
      row_threshold <= row_threshold_next;
      window_cycles <= window_cycles_next;
      table_base <= table_base_next;
    end
  end

  always_comb begin
    case (dispatch_word)
      WORD_CTRL: read_value = {31'd0, enable_next};
      WORD_THRESHOLDS: read_value = {6'd0, row_threshold_next, 8'd0, group_threshold_next};
      WORD_WINDOW_CYCLES: read_value = window_cycles_next;
      WORD_TABLE_BASE: read_value = {16'd0, table_base_next};
      default: read_value = '0;
    endcase
  end

  // checked write data
  logic thresholds_legal;
  logic cycles_legal;

  assign thresholds_legal = (hwdata[7:0] != 8'd0) && (hwdata[7:0] != 8'd255) && (hwdata[25:16] > {2'd0, hwdata[7:0]});
  assign cycles_legal = |hwdata[31:10];
  assign data_legal = (word == WORD_THRESHOLDS) ? thresholds_legal : cycles_legal;

  // a plain write ending in this cycle already counts as busy
  assign config_free = !config_busy && (state != S_WRITE);

  assign config_written = write_checked || (write_plain && (word == WORD_CTRL || word == WORD_TABLE_BASE));
  assign error_clear_request = write_plain && (word == WORD_STATUS) && hwdata[16];
  assign snapshot_select = {kind == KIND_STATUS, word[3:0]};

  // data phase
  always_comb begin
    state_next = state;
    kind_next = kind;
    word_next = word;
    ready_next = hreadyout;
    resp_next = hresp;
    rdata_next = hrdata;
    dispatch = 1'b0;
    dispatch_kind = kind;
    dispatch_word = word;
    write_plain = 1'b0;
    write_checked = 1'b0;
    snapshot_start = 1'b0;

    if (hreadyout) begin
      write_plain = (state == S_WRITE);
      if (accept) begin
        dispatch = 1'b1;
        dispatch_kind = bus_kind;
        dispatch_word = bus_word[4:0];
      end else begin
        state_next = S_IDLE;
        resp_next = 1'b0;
        rdata_next = '0;
      end
    end else begin
      case (state)
        S_VALID_WAIT: begin
          dispatch = register_valid;
        end
        S_WRITE_WAIT: begin
          if (config_free) begin
            state_next = S_WRITE;
            ready_next = 1'b1;
          end
        end
        S_CHECK: begin
          if (config_free) begin
            if (data_legal) begin
              write_checked = 1'b1;
              state_next = S_IDLE;
              ready_next = 1'b1;
            end else begin
              state_next = S_ERROR_FIRST;
              resp_next = 1'b1;
            end
          end
        end
        S_SNAPSHOT_ISSUE, S_SNAPSHOT_WAIT: begin
          if (!core_ready) begin
            if (kind == KIND_STATUS) begin
              state_next = S_IDLE;
              ready_next = 1'b1;
              rdata_next = 32'd1;
            end else begin
              state_next = S_ERROR_FIRST;
              resp_next = 1'b1;
            end
          end else if (state == S_SNAPSHOT_ISSUE) begin
            // a snapshot leaves after every configuration write has been taken
            if (snapshot_idle && !config_busy) begin
              snapshot_start = 1'b1;
              state_next = S_SNAPSHOT_WAIT;
            end
          end else if (snapshot_idle) begin
            state_next = S_IDLE;
            ready_next = 1'b1;
            rdata_next = snapshot_data;
          end
        end
        default: begin
          state_next = S_ERROR_SECOND;
          ready_next = 1'b1;
        end
      endcase
    end

    if (dispatch) begin
      kind_next = dispatch_kind;
      word_next = dispatch_word;
      ready_next = 1'b0;
      resp_next = 1'b0;
      rdata_next = '0;
      if (!register_valid) begin
        state_next = S_VALID_WAIT;
      end else begin
        case (dispatch_kind)
          KIND_READ: begin
            state_next = S_IDLE;
            ready_next = 1'b1;
            rdata_next = read_value;
          end
          KIND_STATUS: begin
            if (core_ready) begin
              state_next = S_SNAPSHOT_ISSUE;
            end else begin
              state_next = S_IDLE;
              ready_next = 1'b1;
              rdata_next = 32'd1;
            end
          end
          KIND_COUNTER: begin
            if (core_ready) begin
              state_next = S_SNAPSHOT_ISSUE;
            end else begin
              state_next = S_ERROR_FIRST;
              resp_next = 1'b1;
            end
          end
          KIND_WRITE: begin
            if (config_free) begin
              state_next = S_WRITE;
              ready_next = 1'b1;
            end else begin
              state_next = S_WRITE_WAIT;
            end
          end
          KIND_CHECKED: begin
            state_next = S_CHECK;
          end
          default: begin
            state_next = S_ERROR_FIRST;
            resp_next = 1'b1;
          end
        endcase
      end
    end
  end

  // bus samples for the reset edges, kept without reset
  logic taken_first;
  logic taken_second;
  logic taken_hold;

  always_ff @(posedge clk) begin
    taken_first <= accept;
    taken_second <= taken_first;
  end

  assign taken_hold = taken_first || taken_second;

  // An address phase sampled while the synchronised reset is still low waits
  // for the register file. Reset edges reload these flops from the bus, but
  // keep a transfer taken at either of the two edges before, because the
  // synchroniser may hold the reset for up to three edges after hresetn
  // rises. An idle bus gives known outputs from the third edge of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!taken_hold) begin
        state <= accept ? S_VALID_WAIT : S_IDLE;
        kind <= bus_kind;
        word <= bus_word[4:0];
      end
      hreadyout <= !(accept || taken_hold);
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      state <= state_next;
      kind <= kind_next;
      word <= word_next;
      hreadyout <= ready_next;
      hresp <= resp_next;
      hrdata <= rdata_next;
    end
  end

endmodule
