`timescale 1ns/1ps

module act_tracker_tb;

  localparam int A_CTRL = 32'h00;
  localparam int A_STATUS = 32'h04;
  localparam int A_THRESHOLDS = 32'h08;
  localparam int A_WINDOW = 32'h0C;
  localparam int A_BASE = 32'h10;
  localparam int LAG_CORE = 16;
  localparam int LAG_PORT = 3;

  // clocks and resets

  real mc_period;
  logic mc_clk;
  logic hclk;
  logic mc_rst_n;
  logic hresetn;

  // ports

  logic [1:0] act_valid;
  logic [5:0] act_bank [2];
  logic [15:0] act_row [2];
  logic [1:0] throttle;
  logic [1:0] trr_valid;
  logic [1:0] trr_ready;
  logic [5:0] trr_bank [2];
  logic [15:0] trr_row [2];
  logic [63:0] trr_victim [2];
  logic [3:0] trr_victim_valid [2];
  logic tbl_rd_valid;
  logic tbl_rd_ready;
  logic [36:0] tbl_rd_addr;
  logic [5:0] tbl_rd_tag;
  logic tbl_rsp_valid;
  logic tbl_rsp_ready;
  logic [63:0] tbl_rsp_data;
  logic [5:0] tbl_rsp_tag;
  logic tbl_wr_valid;
  logic tbl_wr_ready;
  logic [36:0] tbl_wr_addr;
  logic [63:0] tbl_wr_data;
  logic [7:0] tbl_wr_strb;
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  act_tracker dut (
    .mc_clk(mc_clk),
    .hclk(hclk),
    .mc_rst_n(mc_rst_n),
    .hresetn(hresetn),
    .act0_valid(act_valid[0]),
    .act0_bank(act_bank[0]),
    .act0_row(act_row[0]),
    .act1_valid(act_valid[1]),
    .act1_bank(act_bank[1]),
    .act1_row(act_row[1]),
    .throttle0(throttle[0]),
    .throttle1(throttle[1]),
    .trr0_valid(trr_valid[0]),
    .trr0_ready(trr_ready[0]),
    .trr0_bank(trr_bank[0]),
    .trr0_row(trr_row[0]),
    .trr0_victim(trr_victim[0]),
    .trr0_victim_valid(trr_victim_valid[0]),
    .trr1_valid(trr_valid[1]),
    .trr1_ready(trr_ready[1]),
    .trr1_bank(trr_bank[1]),
    .trr1_row(trr_row[1]),
    .trr1_victim(trr_victim[1]),
    .trr1_victim_valid(trr_victim_valid[1]),
    .tbl_rd_valid(tbl_rd_valid),
    .tbl_rd_ready(tbl_rd_ready),
    .tbl_rd_addr(tbl_rd_addr),
    .tbl_rd_tag(tbl_rd_tag),
    .tbl_rsp_valid(tbl_rsp_valid),
    .tbl_rsp_ready(tbl_rsp_ready),
    .tbl_rsp_data(tbl_rsp_data),
    .tbl_rsp_tag(tbl_rsp_tag),
    .tbl_wr_valid(tbl_wr_valid),
    .tbl_wr_ready(tbl_wr_ready),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .tbl_wr_strb(tbl_wr_strb),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  act_ref_model model;

  // bench state

  typedef struct {
    int bank;
    int row;
    int gap;
    bit force_;
    int mark;
  } act_item_t;

  typedef struct {
    longint due;
    int tag;
    logic [63:0] data;
    longint t_rd;
  } rsp_item_t;

  string test;
  int errors;
  longint cyc;
  longint hcyc;
  int seed;

  act_item_t act_q [2][$];
  longint last_issue [2];
  bit thr_hist [2][2];
  bit prev_act [2];
  bit act_block;
  int act_guard;

  // tracking state as the bench knows it
  bit trk_enabled;
  bit ctrl_enable;
  int rf_ctrl;
  int rf_gt;
  int rf_rt;
  longint rf_wc;
  int rf_tb;
  bit perr_flag;
  longint perr_cycle;

  // responder
  int trr_mode [2];
  int rd_mode;
  int wr_mode;
  int lat_min;
  int lat_max;
  bit rsp_ooo;
  bit rsp_hold;
  rsp_item_t rsp_q [$];
  int rsp_cur;
  logic [63:0] tbl_mem [longint];
  bit trr_seen [2];
  longint rd_offer;
  bit rd_was_valid;
  bit wr_offered;
  bit seen_new_write;

  // reset tracking
  int rst_edges;
  int rel_edges;
  bit mc_reset_seen;
  int h_rst_edges;

  // window tracking
  int ws_state;
  longint ws_lo;
  longint ws_hi;
  longint ws_begin;
  longint ws_release;
  longint ws_last_begin;
  bit ws_periodic;
  longint ws_wc;
  int ws_count;
  int ws_limit;
  bit ws_after_reset;

  // counter totals, per subchannel and counter
  longint tot_lo [16];
  longint tot_hi [16];
  longint ring_lo [128][16];
  longint ring_hi [128][16];
  longint clr_lo [16];
  longint clr_hi [16];
  longint cnt_wb [2];
  longint cnt_req [2];
  longint cnt_thr [2];
  longint cnt_perr [2];

  // measurement
  bit meas_on;
  longint meas_start;
  longint meas_end;
  longint meas_acts [2];
  longint meas_last [2];
  longint meas_gap;
  longint meas_thr;
  longint meas_lat_min;
  longint meas_s [2];
  longint meas_e [2];
  longint meas_hit0 [2];
  longint meas_miss0 [2];
  longint meas_hit1 [2];
  longint meas_miss1 [2];
  int hit_lat_max;
  bit hit_lat_on;

  // AHB
  bit ahb_busy;
  logic [1:0] thr_last;
  bit ahb_trace;
  longint wd_limit;
  string phase;

  function void bench_fail(string msg);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cyc, msg);
  endfunction

  // clocks

  initial begin
    mc_period = 1.25;
    if ($value$plusargs("period_ns=%f", mc_period)) begin
    end
    mc_clk = 0;
    hclk = 0;
    forever #(mc_period / 2.0) mc_clk = ~mc_clk;
  end

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // activates, readiness and responses are driven at the falling edge

  always @(negedge mc_clk) begin
    for (int sc = 0; sc < 2; sc++) begin
      act_valid[sc] = 0;
      if (act_q[sc].size() > 0 && mc_rst_n) begin
        act_item_t item;
        bit legal;
        bit hold;
        item = act_q[sc][0];
        legal = !(thr_hist[sc][0] && thr_hist[sc][1]);
        hold = act_block || ws_state == 1 || (ws_periodic && ws_lo >= 0 && cyc >= ws_lo - act_guard);
        if ((cyc - last_issue[sc] >= item.gap && legal && !hold) || (item.force_ && cyc - last_issue[sc] >= item.gap)) begin
          act_valid[sc] = 1;
          act_bank[sc] = item.bank[5:0];
          act_row[sc] = item.row[15:0];
          last_issue[sc] = cyc;
          if (item.mark == 1) begin
            meas_s[sc] = cyc;
            if (!meas_on) begin
              meas_on = 1;
              meas_start = cyc;
              meas_end = 64'h7fff_ffff_ffff;
            end
          end
          if (item.mark == 2) begin
            meas_e[sc] = cyc;
            if (meas_e[1 - sc] >= 0) meas_end = cyc;
          end
          void'(act_q[sc].pop_front());
        end
      end
      case (trr_mode[sc])
        0: trr_ready[sc] = 1;
        1: trr_ready[sc] = 0;
        2: trr_ready[sc] = $urandom_range(1, 0);
        default: trr_ready[sc] = $urandom_range(9, 0) != 0;
      endcase
    end
    case (rd_mode)
      0: tbl_rd_ready = 1;
      1: tbl_rd_ready = 0;
      2: tbl_rd_ready = $urandom_range(1, 0);
      default: tbl_rd_ready = $urandom_range(4, 0) != 0;
    endcase
    case (wr_mode)
      0: tbl_wr_ready = 1;
      1: tbl_wr_ready = 0;
      2: tbl_wr_ready = $urandom_range(1, 0);
      default: tbl_wr_ready = $urandom_range(4, 0) != 0;
    endcase
    tbl_rsp_valid = 0;
    rsp_cur = -1;
    if (mc_rst_n && !rsp_hold && !(ws_state == 1) && !(ws_periodic && ws_lo >= 0 && cyc >= ws_lo - 24)) begin
      int pick;
      int due_n;
      pick = -1;
      due_n = 0;
      foreach (rsp_q[i]) begin
        if (rsp_q[i].due <= cyc) begin
          due_n++;
          if (pick < 0 || (!rsp_ooo && rsp_q[i].due < rsp_q[pick].due) || (rsp_ooo && $urandom_range(due_n - 1, 0) == 0)) pick = i;
        end
      end
      if (pick >= 0) begin
        tbl_rsp_valid = 1;
        tbl_rsp_tag = rsp_q[pick].tag[5:0];
        tbl_rsp_data = rsp_q[pick].data;
        rsp_cur = pick;
      end
    end
  end

  // monitor: everything is sampled at the rising edge and handed to the model in cycle order

  always @(posedge mc_clk) begin
    longint c;
    bit [1:0] thr;
    c = cyc;
    thr = throttle;

    // mc reset
    if (!mc_rst_n) begin
      if (rst_edges == 0) begin
        mc_reset_seen = 1;
        for (int i = 0; i < 16; i++) clr_hi[i] = ring_hi[(c - ((i % 8) < 4 ? LAG_CORE : LAG_PORT)) % 128][i];
        model.reset(c, rf_gt, rf_rt, rf_tb[15:0]);
        rsp_q.delete();
        trk_enabled = 0;
        ws_state = 0;
        ws_lo = -1;
        for (int sc = 0; sc < 2; sc++) trr_seen[sc] = 0;
        rd_was_valid = 0;
        wr_offered = 0;
        perr_flag = 0;
      end
      if (rst_edges >= 1) begin
        if (thr !== 2'b11) bench_fail($sformatf("throttles %b in mc reset", thr));
        if (trr_valid !== 2'b00 || tbl_rd_valid !== 0 || tbl_wr_valid !== 0 || tbl_rsp_ready !== 0) bench_fail($sformatf("valid outputs in mc reset: trr %b rd %b wr %b rsp_ready %b", trr_valid, tbl_rd_valid, tbl_wr_valid, tbl_rsp_ready));
      end
      rst_edges++;
      rel_edges = 0;
    end else if (mc_reset_seen) begin
      rel_edges++;
      if (rel_edges <= 4) begin
        if (thr !== 2'b11) bench_fail($sformatf("throttles %b %0d cycles after mc reset", thr, rel_edges));
        if (trr_valid !== 2'b00 || tbl_rd_valid !== 0 || tbl_wr_valid !== 0) bench_fail("valid outputs right after mc reset");
      end
      // tbl_rsp_ready rises at the third edge after the release
      if (rel_edges <= 3 && tbl_rsp_ready !== 0) bench_fail($sformatf("tbl_rsp_ready high %0d edges after mc reset", rel_edges));
      if (rel_edges == 4 && tbl_rsp_ready !== 1) bench_fail("tbl_rsp_ready still low 4 edges after mc reset");
      if (rel_edges == 1) begin
        for (int sc = 0; sc < 2; sc++) clr_hi[sc * 8 + 6] = tot_hi[sc * 8 + 6];
      end
      if (rel_edges == 5) begin
        for (int i = 0; i < 16; i++) clr_lo[i] = tot_lo[i];
        if (rf_ctrl[0]) begin
          ws_state = 1;
          ws_begin = c;
          ws_after_reset = 1;
        end
      end
      if (rel_edges >= 5 && tbl_rsp_ready !== 1) bench_fail("tbl_rsp_ready low out of mc reset");
      rst_edges = 0;
    end

    if (mc_rst_n && mc_reset_seen) begin
      for (int sc = 0; sc < 2; sc++) if (thr[sc]) cnt_thr[sc]++;
    end

    if (mc_rst_n && mc_reset_seen && rel_edges >= 5) begin
      for (int sc = 0; sc < 2; sc++) if (trr_valid[sc] && !trr_ready[sc] || tbl_wr_valid && !tbl_wr_ready) model.port_stall(sc, c);

      // table writes
      if (tbl_wr_valid && tbl_wr_ready) begin
        int sc;
        int lane;
        sc = tbl_wr_addr[20];
        lane = tbl_wr_strb == 8'h03 ? 0 : tbl_wr_strb == 8'h0c ? 1 : tbl_wr_strb == 8'h30 ? 2 : 3;
        if (tbl_wr_data[16 * lane + 10 +: 6] == model.window[5:0]) seen_new_write = 1;
        else if (seen_new_write && ws_count > 0) bench_fail($sformatf("write-back of window %0d after a write of window %0d", tbl_wr_data[16 * lane + 10 +: 6], model.window));
        model.write(sc, tbl_wr_addr, tbl_wr_data, tbl_wr_strb, c);
        begin
          logic [63:0] old;
          old = 0;
          if (tbl_mem.exists(tbl_wr_addr)) old = tbl_mem[tbl_wr_addr];
          for (int b = 0; b < 8; b++) if (tbl_wr_strb[b]) old[8 * b +: 8] = tbl_wr_data[8 * b +: 8];
          tbl_mem[tbl_wr_addr] = old;
        end
      end

      // a write-back counts in the cycle before it is first offered
      if (tbl_wr_valid && !wr_offered) cnt_wb[tbl_wr_addr[20]]++;
      wr_offered = tbl_wr_valid && !tbl_wr_ready;

      // responses
      if (tbl_rsp_valid) begin
        if (tbl_rsp_ready !== 1) bench_fail("tbl_rsp_ready low while a response is offered");
        else if (rsp_cur >= 0) begin
          longint lat;
          lat = c - rsp_q[rsp_cur].t_rd;
          if (meas_on && c >= meas_start && rsp_q[rsp_cur].t_rd >= meas_start) begin
            if (meas_lat_min < 0 || lat < meas_lat_min) meas_lat_min = lat;
          end
          model.response(rsp_q[rsp_cur].tag, rsp_q[rsp_cur].data, c);
          rsp_q.delete(rsp_cur);
        end
      end

      // activates
      for (int sc = 0; sc < 2; sc++) begin
        if (meas_on && c == meas_s[sc]) begin
          meas_hit0[sc] = model.n_hit_lo[sc];
          meas_miss0[sc] = model.n_miss_lo[sc];
        end
        if (act_valid[sc]) begin
          bit perr;
          perr = prev_act[sc] || (thr_hist[sc][0] && thr_hist[sc][1]);
          if (trk_enabled && perr) begin
            cnt_perr[sc]++;
            perr_flag = 1;
            perr_cycle = c;
          end else if (trk_enabled) begin
            model.activate(sc, act_bank[sc], act_row[sc], c);
            if (meas_on && meas_s[sc] >= 0 && c >= meas_s[sc] && (meas_e[sc] < 0 || c <= meas_e[sc])) begin
              if (meas_last[sc] >= 0 && c - meas_last[sc] > meas_gap) meas_gap = c - meas_last[sc];
              meas_last[sc] = c;
              meas_acts[sc]++;
            end
          end
        end
        prev_act[sc] = act_valid[sc];
        if (meas_on && c == meas_e[sc]) begin
          meas_hit1[sc] = model.n_hit_lo[sc];
          meas_miss1[sc] = model.n_miss_lo[sc];
          if (model.n_hit_hi[sc] != meas_hit1[sc] || model.n_miss_hi[sc] != meas_miss1[sc]) bench_fail("workload: some hits are not certain");
        end
      end
      if (c > wd_limit) begin
        $display("ERROR watchdog: run %s still going at cycle %0d (%s; throttles %b, %0d and %0d activates queued, %0d reads out)", test, c, phase, thr, act_q[0].size(), act_q[1].size(), rsp_q.size());
        $display("BENCH FAIL");
        $finish;
      end

      // table reads
      if (tbl_rd_valid && !rd_was_valid) rd_offer = c;
      if (tbl_rd_valid && tbl_rd_ready) begin
        rsp_item_t r;
        int sc;
        sc = tbl_rd_addr[20];
        model.read(sc, tbl_rd_addr, tbl_rd_tag, c, rd_offer);
        r.tag = tbl_rd_tag;
        r.data = 0;
        if (tbl_mem.exists(tbl_rd_addr)) r.data = tbl_mem[tbl_rd_addr];
        r.t_rd = c;
        r.due = c + $urandom_range(lat_max, lat_min);
        rsp_q.push_back(r);
      end
      if (tbl_rd_valid && !tbl_rd_ready) rd_was_valid = 1;
      else rd_was_valid = 0;

      // refresh requests
      for (int sc = 0; sc < 2; sc++) begin
        if (trr_valid[sc] && !trr_seen[sc]) begin
          int lat;
          int row;
          logic [63:0] vic;
          logic [3:0] vv;
          row = trr_row[sc];
          for (int i = 0; i < 4; i++) begin
            int v;
            v = row + (i < 2 ? i - 2 : i - 1);
            vv[i] = v >= 0 && v <= 65535;
            vic[16 * i +: 16] = vv[i] ? v[15:0] : 16'h0;
          end
          if (trr_victim[sc] !== vic || trr_victim_valid[sc] !== vv) bench_fail($sformatf("sc%0d request for row 0x%04h carries victims %016h/%b, expected %016h/%b", sc, row, trr_victim[sc], trr_victim_valid[sc], vic, vv));
          lat = model.request(sc, trr_bank[sc], trr_row[sc], c);
          if (hit_lat_on && lat >= 0) begin
            if (lat > hit_lat_max) hit_lat_max = lat;
            if (lat > 8) bench_fail($sformatf("sc%0d hit request for row 0x%04h took %0d cycles", sc, row, lat));
          end
          trr_seen[sc] = 1;
        end
        if (trr_valid[sc] && trr_ready[sc]) begin
          cnt_req[sc]++;
          trr_seen[sc] = 0;
        end
      end

      // window starts
      if (ws_state == 0 && ws_lo >= 0) begin
        bit rose;
        rose = thr == 2'b11 && !(thr_hist[0][0] && thr_hist[1][0]);
        if (rose && c >= ws_lo && c <= ws_hi) begin
          ws_state = 1;
          ws_begin = c;
          ws_after_reset = 0;
          for (int i = 0; i < 16; i++) clr_hi[i] = ring_hi[(c - ((i % 8) < 4 ? LAG_CORE : LAG_PORT)) % 128][i];
          model.window_begin(c);
        end else if (c > ws_hi) begin
          if (ws_lo == ws_hi) bench_fail($sformatf("no window start in cycle %0d, WINDOW_CYCLES %0d after the last", ws_lo, ws_wc));
          else bench_fail($sformatf("no window start seen in cycles %0d to %0d", ws_lo, ws_hi));
          ws_lo = -1;
        end
      end else if (ws_state == 1) begin
        if (thr != 2'b11) begin
          ws_state = 0;
          ws_release = c;
          ws_count++;
          seen_new_write = 0;
          if (c - ws_begin > ws_limit + (ws_after_reset ? 40 : 0)) bench_fail($sformatf("window start held the throttles %0d cycles", c - ws_begin));
          if (ws_after_reset) model.reset(c, rf_gt, rf_rt, rf_tb[15:0]);
          model.window_release(c, rf_gt, rf_rt, rf_tb[15:0]);
          // the new window counts throttle cycles from F-2, write-backs first offered from F-2,
          // activates, errors and requests taken from the end of F-3 (F: the cycle the throttles fall)
          for (int i = 0; i < 16; i++) begin
            int k;
            k = i % 8;
            if (k == 6 || k == 4) begin
              clr_lo[i] = ring_lo[(c - 3) % 128][i];
              clr_hi[i] = ring_hi[(c - 3) % 128][i];
            end else begin
              clr_lo[i] = ring_lo[(c - 4) % 128][i];
              clr_hi[i] = ring_hi[(c - 4) % 128][i];
            end
          end
          trk_enabled = ctrl_enable;
          ws_last_begin = ws_after_reset ? -1 : ws_begin;
          if (ws_periodic && !ws_after_reset) begin
            ws_wc = rf_wc;
            ws_lo = ws_begin + rf_wc;
            ws_hi = ws_lo;
          end else begin
            ws_lo = -1;
          end
          ws_after_reset = 0;
        end else if (c - ws_begin > 3000) begin
          bench_fail("window start never ends");
          ws_state = 0;
        end
      end

      model.tick(c);
    end

    // output stability
    for (int sc = 0; sc < 2; sc++) thr_hist[sc][1] = thr_hist[sc][0];
    for (int sc = 0; sc < 2; sc++) thr_hist[sc][0] = thr[sc];

    // counter totals
    for (int sc = 0; sc < 2; sc++) begin
      tot_lo[sc * 8 + 0] = model.n_act[sc];
      tot_hi[sc * 8 + 0] = model.n_act[sc];
      tot_lo[sc * 8 + 1] = model.n_split[sc];
      tot_hi[sc * 8 + 1] = model.n_split[sc];
      tot_lo[sc * 8 + 2] = model.n_hit_lo[sc];
      tot_hi[sc * 8 + 2] = model.n_hit_hi[sc];
      tot_lo[sc * 8 + 3] = model.n_miss_lo[sc];
      tot_hi[sc * 8 + 3] = model.n_miss_hi[sc];
      tot_lo[sc * 8 + 4] = cnt_wb[sc];
      tot_hi[sc * 8 + 4] = cnt_wb[sc];
      tot_lo[sc * 8 + 5] = cnt_req[sc];
      tot_hi[sc * 8 + 5] = cnt_req[sc];
      tot_lo[sc * 8 + 6] = cnt_thr[sc];
      tot_hi[sc * 8 + 6] = cnt_thr[sc];
      tot_lo[sc * 8 + 7] = cnt_perr[sc];
      tot_hi[sc * 8 + 7] = cnt_perr[sc];
    end
    for (int i = 0; i < 16; i++) begin
      ring_lo[c % 128][i] = tot_lo[i];
      ring_hi[c % 128][i] = tot_hi[i];
    end
    if (meas_on && c >= meas_start && c <= meas_end && thr != 0) meas_thr++;
    cyc = c + 1;
  end

  // port trace for failure reports
  bit port_trace;
  always @(posedge mc_clk) begin
    if (port_trace && (act_valid != 0 || trr_valid != 0 || tbl_rd_valid || tbl_wr_valid || tbl_rsp_valid || throttle != thr_last)) begin
      $display("mc %0d: thr %b | act0 %b %0d/%04h act1 %b %0d/%04h | trr0 %b%b %0d/%04h trr1 %b%b %0d/%04h | rd %b%b %010h t%0d | rsp %b t%0d %016h | wr %b%b %010h %016h %08b",
               cyc, throttle, act_valid[0], act_bank[0], act_row[0], act_valid[1], act_bank[1], act_row[1],
               trr_valid[0], trr_ready[0], trr_bank[0], trr_row[0], trr_valid[1], trr_ready[1], trr_bank[1], trr_row[1],
               tbl_rd_valid, tbl_rd_ready, tbl_rd_addr, tbl_rd_tag, tbl_rsp_valid, tbl_rsp_tag, tbl_rsp_data,
               tbl_wr_valid, tbl_wr_ready, tbl_wr_addr, tbl_wr_data, tbl_wr_strb);
    end
    thr_last = throttle;
  end

  // stability of offered transfers

  logic [127:0] trr_hold [2];
  bit trr_wait [2];
  logic [100:0] rd_hold;
  bit rd_wait;
  logic [109:0] wr_hold;
  bit wr_wait;

  always @(posedge mc_clk) begin
    if (mc_rst_n && mc_reset_seen && rel_edges >= 5) begin
      for (int sc = 0; sc < 2; sc++) begin
        if (trr_wait[sc] && (!trr_valid[sc] || {trr_bank[sc], trr_row[sc], trr_victim[sc], trr_victim_valid[sc]} != trr_hold[sc][89:0])) bench_fail($sformatf("trr%0d dropped or changed before it was taken", sc));
        trr_wait[sc] = trr_valid[sc] && !trr_ready[sc];
        trr_hold[sc] = {38'h0, trr_bank[sc], trr_row[sc], trr_victim[sc], trr_victim_valid[sc]};
      end
      if (rd_wait && (!tbl_rd_valid || {tbl_rd_addr, tbl_rd_tag} != rd_hold[42:0])) bench_fail("tbl_rd dropped or changed before it was taken");
      rd_wait = tbl_rd_valid && !tbl_rd_ready;
      rd_hold = {58'h0, tbl_rd_addr, tbl_rd_tag};
      if (wr_wait && (!tbl_wr_valid || {tbl_wr_addr, tbl_wr_data, tbl_wr_strb} != wr_hold[108:0])) bench_fail("tbl_wr dropped or changed before it was taken");
      wr_wait = tbl_wr_valid && !tbl_wr_ready;
      wr_hold = {1'b0, tbl_wr_addr, tbl_wr_data, tbl_wr_strb};
    end else begin
      for (int sc = 0; sc < 2; sc++) trr_wait[sc] = 0;
      rd_wait = 0;
      wr_wait = 0;
    end
  end

  // hclk side: reset outputs

  always @(posedge hclk) begin
    hcyc++;
    if (ahb_trace) $display("hclk %0d (mc %0d): hresetn %b hsel %b htrans %b haddr %02h hwrite %b hwdata %08h | hreadyout %b hresp %b hrdata %08h",
                            hcyc, cyc, hresetn, hsel, htrans, haddr[7:0], hwrite, hwdata, hreadyout, hresp, hrdata);
    if (!hresetn) begin
      if (h_rst_edges >= 1 && (hreadyout !== 1 || hresp !== 0)) bench_fail($sformatf("hreadyout %b hresp %b in hclk reset", hreadyout, hresp));
      h_rst_edges++;
    end else begin
      h_rst_edges = 0;
    end
  end

  // AHB master, one transfer at a time, driven at the falling edge

  task automatic ahb_xfer(input bit wr, input bit [31:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                          output bit [31:0] rdata, output bit err, output int waits, output longint c0, output longint c1);
    bit first_err;
    wait (!ahb_busy);
    ahb_busy = 1;
    @(negedge hclk);
    c0 = cyc;
    hsel = 1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = wr;
    hsize = size;
    hburst = $urandom_range(7, 0);
    hprot = $urandom_range(15, 0);
    hmastlock = $urandom_range(1, 0);
    while (!hreadyout) @(negedge hclk);
    @(negedge hclk);
    hsel = $urandom_range(1, 0);
    htrans = 2'b00;
    haddr = $urandom;
    hwrite = $urandom_range(1, 0);
    hwdata = wr ? wdata : $urandom;
    waits = 0;
    first_err = 0;
    err = 0;
    rdata = 0;
    forever begin
      if (hreadyout) begin
        err = hresp;
        rdata = hrdata;
        if (hresp && !first_err) bench_fail($sformatf("ERROR for 0x%02h without its first cycle", addr));
        if (!hresp && first_err) bench_fail($sformatf("ERROR for 0x%02h ends with OKAY", addr));
        break;
      end
      if (hresp) begin
        if (first_err) bench_fail($sformatf("ERROR for 0x%02h holds hreadyout low twice", addr));
        first_err = 1;
      end else begin
        if (first_err) bench_fail($sformatf("ERROR for 0x%02h has a wait state after its first cycle", addr));
        waits++;
      end
      if (waits > 400) begin
        bench_fail($sformatf("transfer to 0x%02h never completes", addr));
        break;
      end
      @(negedge hclk);
    end
    c1 = cyc;
    hsel = 0;
    ahb_busy = 0;
  endtask

  task automatic ahb_check(input bit wr, input bit [31:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                           input bit exp_err, input int wmin, input int wmax, output bit [31:0] rdata);
    bit err;
    int waits;
    longint c0;
    longint c1;
    ahb_xfer(wr, addr, wdata, size, rdata, err, waits, c0, c1);
    if (err != exp_err) bench_fail($sformatf("%s 0x%08h: %s, expected %s", wr ? "write" : "read", addr, err ? "ERROR" : "OKAY", exp_err ? "ERROR" : "OKAY"));
    if (waits < wmin || waits > wmax) bench_fail($sformatf("%s 0x%08h took %0d wait states, expected %0d to %0d", wr ? "write" : "read", addr, waits, wmin, wmax));
  endtask

  task automatic reg_read(input bit [31:0] addr, output bit [31:0] data);
    bit err;
    int waits;
    longint c0;
    longint c1;
    ahb_xfer(0, addr, 0, 3'b010, data, err, waits, c0, c1);
    if (err) bench_fail($sformatf("read 0x%02h: ERROR", addr));
  endtask

  task automatic reg_expect(input bit [31:0] addr, input bit [31:0] value);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value) bench_fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", addr, data, value));
  endtask

  // a configuration write; the bench keeps its copy of the register file
  task automatic cfg_write(input bit [31:0] addr, input bit [31:0] value);
    bit [31:0] data;
    bit err;
    int waits;
    longint c0;
    longint c1;
    ahb_xfer(1, addr, value, 3'b010, data, err, waits, c0, c1);
    if (err) bench_fail($sformatf("write 0x%08h to 0x%02h: ERROR", value, addr));
    else begin
      case (addr[7:0])
        A_CTRL: rf_ctrl = value & 1;
        A_THRESHOLDS: begin
          rf_gt = value[7:0];
          rf_rt = value[25:16];
        end
        A_WINDOW: rf_wc = value;
        A_BASE: rf_tb = value & 16'hffff;
        default: ;
      endcase
    end
  endtask

  // counters against the model: a snapshot lies between the transfer's start and end

  task automatic check_counter(input int sc, input int k, input bit allow_err = 0);
    bit [31:0] data;
    bit err;
    int waits;
    longint c0;
    longint c1;
    longint lo;
    longint hi;
    int i;
    int lag;
    i = sc * 8 + k;
    lag = k < 4 ? LAG_CORE : LAG_PORT;
    ahb_xfer(0, 32'h40 + 32 * sc + 4 * k, 0, 3'b010, data, err, waits, c0, c1);
    lo = ring_lo[(c0 - lag) % 128][i] - clr_lo[i];
    mc_wait(2);
    hi = tot_hi[i] - clr_hi[i];
    if (lo < 0) lo = 0;
    if (err && !allow_err) bench_fail($sformatf("counter %0d of sc%0d: ERROR with the core ready", k, sc));
    else if (waits > 20) bench_fail($sformatf("counter %0d of sc%0d took %0d wait states", k, sc, waits));
    if (!err && (data < lo || data > hi)) begin
      if (lo == hi) bench_fail($sformatf("counter %0d of sc%0d reads %0d, expected %0d", k, sc, data, lo));
      else bench_fail($sformatf("counter %0d of sc%0d reads %0d, expected %0d to %0d", k, sc, data, lo, hi));
    end
  endtask

  task automatic check_counters();
    for (int sc = 0; sc < 2; sc++) for (int k = 0; k < 8; k++) check_counter(sc, k);
  endtask

  task automatic check_status(input bit perr);
    bit [31:0] data;
    bit err;
    int waits;
    longint c0;
    longint c1;
    ahb_xfer(0, A_STATUS, 0, 3'b010, data, err, waits, c0, c1);
    if (err) bench_fail("STATUS read: ERROR");
    if (waits > 20) bench_fail($sformatf("STATUS read took %0d wait states", waits));
    if (data !== {15'h0, perr, 2'b00, model.window[5:0], 8'h00}) bench_fail($sformatf("STATUS reads 0x%08h, expected 0x%08h", data, {15'h0, perr, 2'b00, model.window[5:0], 8'h00}));
  endtask

  // stimulus helpers

  task automatic act(input int sc, input int bank, input int row, input int gap);
    act_item_t item;
    item.bank = bank;
    item.row = row;
    item.gap = gap < 2 ? 2 : gap;
    item.force_ = 0;
    item.mark = 0;
    act_q[sc].push_back(item);
  endtask

  task automatic act_force(input int sc, input int bank, input int row, input int gap);
    act_item_t item;
    item.bank = bank;
    item.row = row;
    item.gap = gap;
    item.force_ = 1;
    item.mark = 0;
    act_q[sc].push_back(item);
  endtask

  task automatic act_wait(input int sc, input int depth);
    while (act_q[sc].size() > depth) @(negedge mc_clk);
  endtask

  task automatic mc_wait(input int n);
    repeat (n) @(negedge mc_clk);
  endtask

  function automatic int mkrow(input int group, input int r87, input int set);
    return ((group & 127) << 9) | ((r87 & 3) << 7) | (set & 127);
  endfunction

  function automatic int mkkey(input int bank, input int row);
    return ((bank & 63) << 16) | (row & 16'hffff);
  endfunction

  // nothing in flight anywhere
  task automatic quiesce(input int limit);
    int n;
    n = 0;
    while (n < limit) begin
      if (act_q[0].size() == 0 && act_q[1].size() == 0 && rsp_q.size() == 0 && !model.busy()
          && model.pending_requests(0) == 0 && model.pending_requests(1) == 0
          && model.pending_writes(0) == 0 && model.pending_writes(1) == 0
          && trr_valid == 0 && !tbl_wr_valid && !tbl_rd_valid && ws_state == 0) break;
      @(negedge mc_clk);
      n++;
    end
    if (n >= limit) bench_fail($sformatf("not idle after %0d cycles: %0d reads, %0d requests, %0d writes due, %0d and %0d activates queued, %0d entries open, trr %b rd %b wr %b",
                                         limit, rsp_q.size(), model.pending_requests(0) + model.pending_requests(1), model.pending_writes(0) + model.pending_writes(1),
                                         act_q[0].size(), act_q[1].size(), model.open_entries(0) + model.open_entries(1), trr_valid, tbl_rd_valid, tbl_wr_valid));
    mc_wait(40);
  endtask

  // resets at their stated level, then the configuration, then ENABLE
  task automatic bring_up(input int gt, input int rt, input longint wc, input int tb);
    mc_rst_n = 0;
    hresetn = 0;
    mc_wait(10);
    @(negedge hclk);
    hresetn = 1;
    mc_wait(3);
    mc_rst_n = 1;
    mc_wait(40);
    wait_release(200);
    cfg_write(A_THRESHOLDS, (rt << 16) | gt);
    cfg_write(A_WINDOW, wc);
    cfg_write(A_BASE, tb);
    enable_tracking();
  endtask

  task automatic wait_release(input int limit);
    int n;
    n = 0;
    while (throttle != 0 && n < limit) begin
      @(negedge mc_clk);
      n++;
    end
    if (n >= limit) bench_fail("throttles stay high after reset");
  endtask

  task automatic enable_tracking();
    ws_lo = cyc;
    ws_hi = cyc + 400;
    ctrl_enable = 1;
    cfg_write(A_CTRL, 1);
    ws_hi = cyc + 13;
    while (!(ws_state == 0 && ws_lo != cyc && ws_count > 0 && trk_enabled)) begin
      @(negedge mc_clk);
      if (ws_lo < 0 && ws_state == 0 && !trk_enabled) begin
        bench_fail("tracking did not start");
        break;
      end
    end
  endtask

  // waits until the next window start has ended
  task automatic wait_window(input int limit);
    int start;
    int n;
    start = ws_count;
    n = 0;
    while (ws_count == start && n < limit) begin
      @(negedge mc_clk);
      n++;
    end
    if (n >= limit) bench_fail("no window start");
    mc_wait(4);
  endtask

  task automatic finish_run();
    quiesce(20000);
    if (ws_periodic && ws_lo >= 0 && ws_lo - cyc < 2000) begin
      wait_window(4000);
      quiesce(4000);
    end
    model.end_check(cyc);
    check_counters();
    check_status(perr_flag);
    if (model.ambiguous_reads > 0) bench_fail($sformatf("bench: %0d table reads could belong to two rows", model.ambiguous_reads));
    if ($test$plusargs("verbose")) begin
      for (int sc = 0; sc < 2; sc++)
        $display("sc%0d: %0d activates, %0d splits, %0d..%0d hits, %0d..%0d misses, %0d reads, %0d write-backs, %0d requests, %0d throttle cycles, %0d protocol errors",
                 sc, model.n_act[sc], model.n_split[sc], model.n_hit_lo[sc], model.n_hit_hi[sc], model.n_miss_lo[sc], model.n_miss_hi[sc], model.n_reads[sc],
                 cnt_wb[sc], cnt_req[sc], cnt_thr[sc], cnt_perr[sc]);
      $display("%0d window starts, %0d cycles", ws_count, cyc);
    end
    if (errors == 0 && model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // workload: both subchannels, one activate every two cycles, one miss in eight

  int wl_barrier;

  task automatic wl_stream(input int sc);
    int hb [3];
    int hg [3];
    int cb [2];
    int cg [2];
    int perm [128][6];
    int order [128];
    int others [$];
    int misses [$];
    int s;
    int row;
    act_item_t item;
    if (sc == 0) begin
      hb = '{5, 18, 33};
      hg = '{19, 42, 71};
      cb = '{47, 60};
      cg = '{92, 113};
    end else begin
      hb = '{9, 22, 51};
      hg = '{23, 64, 88};
      cb = '{2, 37};
      cg = '{101, 7};
    end

    // split the five groups
    for (int k = 0; k < 5; k++) begin
      int b;
      int g;
      b = k < 3 ? hb[k] : cb[k - 3];
      g = k < 3 ? hg[k] : cg[k - 3];
      for (int i = 0; i < rf_gt - 1; i++) act(sc, b, mkrow(g, 2, $urandom_range(127, 0)), 2);
      act(sc, b, mkrow(g, 3, 5 * k + 1), 2);
    end

    // bring the 768 hot rows in; rows that share a table word are 32 sets apart
    for (int k = 0; k < 6; k++) begin
      int hi [32];
      for (int i = 0; i < 32; i++) hi[i] = i;
      hi.shuffle();
      for (int lo = 0; lo < 4; lo++) begin
        for (int i = 0; i < 32; i++) begin
          act(sc, hb[k / 2], mkrow(hg[k / 2], k % 2, hi[i] * 4 + lo), 2);
          act_wait(sc, 4);
        end
      end
    end
    act_wait(sc, 0);
    wl_barrier++;
    wait (wl_barrier == 2);
    quiesce(4000);
    wl_barrier++;
    wait (wl_barrier == 4);

    for (int i = 0; i < 128; i++) begin
      for (int k = 0; k < 6; k++) perm[i][k] = k;
      perm[i].shuffle();
    end

    // seven rounds of eight passes; each set misses once a round, in pass m(s)
    for (int r = 0; r < 7; r++) begin
      for (int j = 0; j < 8; j++) begin
        others.delete();
        misses.delete();
        for (int i = 0; i < 128; i++) begin
          if ((((i & 3) << 1) | ((i >> 2) & 1)) == j) misses.push_back(i);
          else others.push_back(i);
        end
        others.shuffle();
        misses.shuffle();
        for (int q = 0; q < 128; q++) order[q] = (q % 8 == 7) ? misses[q / 8] : others[q - q / 8 - ((q % 8 == 7) ? 1 : 0)];
        for (int q = 0; q < 128; q++) begin
          int m;
          int d;
          int b;
          s = order[q];
          m = ((s & 3) << 1) | ((s >> 2) & 1);
          d = (j - m + 8) % 8;
          if (d == 0) begin
            int idx;
            idx = r % 4;
            b = cb[idx % 2];
            row = mkrow(cg[idx % 2], idx / 2, s);
          end else begin
            int k;
            if (d == 1) k = $urandom_range(5, 0);
            else begin
              if (d == 2) perm[s].shuffle();
              k = perm[s][d - 2];
            end
            b = hb[k / 2];
            row = mkrow(hg[k / 2], k % 2, s);
          end
          item.bank = b;
          item.row = row;
          item.gap = 2;
          item.force_ = 0;
          item.mark = 0;
          if (r == 2 && j == 0 && q == 0) item.mark = 1;
          if (r == 6 && j == 7 && q == 127) item.mark = 2;
          act_q[sc].push_back(item);
          act_wait(sc, 4);
        end
      end
    end
    act_wait(sc, 0);
  endtask

  task automatic run_workload();
    wd_limit = 60000;
    bring_up(4, 10, 64'd50000000, 16'h0123);
    wl_barrier = 0;
    fork
      wl_stream(0);
      wl_stream(1);
    join
    mc_wait(20);
    begin
      real rate;
      longint acts;
      acts = meas_acts[0] + meas_acts[1];
      rate = (meas_miss1[0] - meas_miss0[0] + meas_miss1[1] - meas_miss0[1]) * 1.0
             / (meas_hit1[0] - meas_hit0[0] + meas_hit1[1] - meas_hit0[1] + meas_miss1[0] - meas_miss0[0] + meas_miss1[1] - meas_miss0[1]);
      $display("FIGURE throttle_cycles %0d", meas_thr);
      $display("FIGURE activate_interval_cycles %0d", meas_gap);
      $display("FIGURE miss_rate %0.4f", rate);
      $display("FIGURE fill_latency_cycles %0d", meas_lat_min);
      $display("FIGURE workload_activates %0d", acts);
      if (meas_thr != 0) bench_fail($sformatf("workload: throttle high in %0d measured cycles", meas_thr));
      if (meas_gap != 2) bench_fail($sformatf("workload: activate spacing reached %0d cycles", meas_gap));
      if (acts < 10000) bench_fail($sformatf("workload: %0d activates measured", acts));
      if (rate < 0.125) bench_fail($sformatf("workload: miss rate %0.4f", rate));
    end
    finish_run();
  endtask

  // uncontended hits that reach ROW_THRESHOLD

  task automatic run_hit_latency();
    int gaps [8];
    gaps = '{2, 3, 4, 5, 6, 7, 9, 13};
    wd_limit = 40000;
    bring_up(2, 3, 64'd50000000, 16'h0000);
    hit_lat_on = 1;
    for (int it = 0; it < 48; it++) begin
      int sc;
      int bank;
      int g;
      int ra;
      int rb;
      sc = it % 2;
      bank = $urandom_range(63, 0);
      g = it + 3;
      ra = mkrow(g, $urandom_range(3, 0), $urandom_range(127, 0));
      rb = mkrow(g, $urandom_range(3, 0), $urandom_range(127, 0));
      if (ra == rb) rb = rb ^ 16'h0001;
      if (it % 3 == 2) begin
        // the rows of a group near the ends of the bank have fewer victims
        rb = (it % 2) ? 16'hffff - $urandom_range(1, 0) : $urandom_range(1, 0);
        ra = rb ^ 16'h0004;
      end
      act(sc, bank, ra, 2);
      act(sc, bank, rb, gaps[$urandom_range(7, 0)]);
      for (int h = 0; h < 4; h++) begin
        act(sc, bank, rb, gaps[$urandom_range(7, 0)]);
        act_wait(sc, 0);
        mc_wait(12);
      end
      mc_wait(10);
    end
    quiesce(2000);
    $display("FIGURE hit_latency_cycles %0d", hit_lat_max);
    finish_run();
  endtask

  // generic traffic on a pool of rows that never overflows a cache set

  typedef struct {
    int bank [2];
    int group [2];
  } pool_t;

  // picks a row whose next activate has a certain outcome; returns 0 if none fits
  function automatic bit pick_row(input int sc, input pool_t p, input int miss_pct, input int max_open, output int bank, output int row);
    for (int tries = 0; tries < 24; tries++) begin
      int gi;
      int key;
      int st;
      gi = $urandom_range(1, 0);
      bank = p.bank[gi];
      row = mkrow(p.group[gi], $urandom_range(3, 0), $urandom_range(127, 0));
      key = mkkey(bank, row);
      if (!model.group_split(sc, bank, row)) return 1;
      st = model.row_state(sc, key);
      if (!model.row_quiet(sc, key, cyc)) continue;
      if (st == 0 || st == 4) begin
        if ($urandom_range(99, 0) >= miss_pct) continue;
        if (model.word_busy(sc, key)) continue;
        if (model.open_entries(sc) >= max_open) continue;
        return 1;
      end
      if (st == 1) return 1;
      if (st == 3) return 1;
    end
    return 0;
  endfunction

  // rows that were touched recently, for hits
  int recent [2][$];
  bit traffic_stop;

  function automatic bit pick_recent(input int sc, output int bank, output int row);
    for (int tries = 0; tries < 8; tries++) begin
      int key;
      if (recent[sc].size() == 0) return 0;
      key = recent[sc][$urandom_range(recent[sc].size() - 1, 0)];
      bank = key >> 16;
      row = key & 16'hffff;
      if (model.row_state(sc, key) == 3 && model.row_quiet(sc, key, cyc)) return 1;
    end
    return 0;
  endfunction

  task automatic rand_traffic(input int sc, input pool_t p, input int n, input int miss_pct, input int max_open, input int gap_max);
    for (int i = 0; i < n && !traffic_stop; i++) begin
      int bank;
      int row;
      bit ok;
      act_wait(sc, 0);
      @(posedge mc_clk);
      #0.01;
      if ($urandom_range(99, 0) < 60) ok = pick_recent(sc, bank, row);
      else ok = 0;
      if (!ok) ok = pick_row(sc, p, miss_pct, max_open, bank, row);
      if (!ok) continue;
      act(sc, bank, row, $urandom_range(gap_max, 2));
      begin
        bit known;
        known = 0;
        for (int j = 0; j < recent[sc].size(); j++) if (recent[sc][j] == mkkey(bank, row)) known = 1;
        if (!known) recent[sc].push_back(mkkey(bank, row));
      end
      if (recent[sc].size() > 24) void'(recent[sc].pop_front());
    end
    act_wait(sc, 0);
  endtask

  function automatic pool_t make_pool(input int sc, input int b0, input int g0, input int b1, input int g1);
    pool_t p;
    p.bank[0] = b0;
    p.group[0] = g0;
    p.bank[1] = b1;
    p.group[1] = g1;
    return p;
  endfunction

  // responses in any order and after any latency

  task automatic run_out_of_order();
    pool_t p0;
    pool_t p1;
    wd_limit = 60000;
    lat_min = 20;
    lat_max = 400;
    rsp_ooo = 1;
    rd_mode = 3;
    bring_up(2, 7, 64'd50000000, 16'h7e01);
    p0 = make_pool(0, 12, 33, 40, 90);
    p1 = make_pool(1, 12, 33, 63, 5);
    fork
      rand_traffic(0, p0, 3000, 60, 11, 3);
      rand_traffic(1, p1, 3000, 60, 11, 3);
    join
    finish_run();
  endtask

  // fresh splits of many groups, evictions and refetches across windows

  task automatic split_burst(input int sc, input int bank, input int word, input int gt);
    // sixteen groups of one GCT word, activated round robin, so every step reads the word the step before wrote
    for (int i = 0; i < gt; i++) begin
      for (int lane = 0; lane < 16; lane++) begin
        int row;
        row = (word << 14) | (lane << 9) | ((i * 37 + lane * 11) & 511);
        act(sc, bank, row, 2);
        act_wait(sc, 4);
      end
    end
  endtask

  // activates a group until it splits, on rows four sets apart
  task automatic split_group(input int sc, input int bank, input int group, input int r87, input int set0);
    int n;
    act_wait(sc, 0);
    mc_wait(2);
    if (model.group_split(sc, bank, mkrow(group, r87, set0))) return;
    n = model.gt - model.group_count(sc, bank, mkrow(group, r87, set0));
    for (int k = 0; k < n; k++) act(sc, bank, mkrow(group, r87, set0 + 4 * k), 2);
  endtask

  // fills rows into one set in order, so the least recently used is known
  task automatic fill_set(input int sc, input int bank, input int groups [$], input int set);
    foreach (groups[i]) begin
      act(sc, bank, mkrow(groups[i], 0, set), 2);
      act_wait(sc, 0);
      mc_wait(2 * lat_max + 40);
    end
  endtask

  task automatic splits_window(input int sc, input int w);
    int bank;
    int groups [$];
    int set;
    bank = 20 + sc;
    set = 9 + 8 * w;

    // many groups at once, both macros of the GCT
    split_burst(sc, bank, 0, rf_gt);
    split_burst(sc, bank, 2, rf_gt);
    split_burst(sc, bank + 2, 1, rf_gt);
    act_wait(sc, 0);

    // ten rows in one set: the last two fills evict the first two
    groups.delete();
    for (int i = 0; i < 10; i++) split_group(sc, bank + 4, i, 1, 100);
    act_wait(sc, 0);
    mc_wait(20);
    // the first row is hit past G before the others arrive, the second reaches T and restarts at 0
    act(sc, bank + 4, mkrow(0, 0, set), 2);
    act_wait(sc, 0);
    mc_wait(2 * lat_max + 40);
    for (int h = 0; h < 4; h++) act(sc, bank + 4, mkrow(0, 0, set), 4);
    act(sc, bank + 4, mkrow(1, 0, set), 2);
    act_wait(sc, 0);
    mc_wait(2 * lat_max + 40);
    while (model.row_count(sc, mkkey(bank + 4, mkrow(1, 0, set))) != 0) begin
      act(sc, bank + 4, mkrow(1, 0, set), 6);
      act_wait(sc, 0);
      mc_wait(4);
    end
    act(sc, bank + 4, mkrow(1, 0, set), 6);
    groups.delete();
    for (int i = 2; i < 10; i++) groups.push_back(i);
    fill_set(sc, bank + 4, groups, set);
    mc_wait(100);
    // both evicted rows come back: one above G, one below
    act(sc, bank + 4, mkrow(0, 0, set), 2);
    act_wait(sc, 0);
    mc_wait(2 * lat_max + 60);
    act(sc, bank + 4, mkrow(1, 0, set), 2);
    act_wait(sc, 0);
    mc_wait(2 * lat_max + 60);
    // rows written in the last window come back at G
    if (w > 0) begin
      for (int i = 0; i < 2; i++) begin
        act(sc, bank + 4, mkrow(i, 0, 9 + 8 * (w - 1)), 2);
        act_wait(sc, 0);
        mc_wait(2 * lat_max + 60);
      end
    end
    // rows whose entries carry this window's number without a write of it
    for (int i = 0; i < 4; i++) begin
      act(sc, 44, mkrow(7, i, 60), 2);
      act_wait(sc, 0);
      mc_wait(2 * lat_max + 60);
    end
    for (int h = 0; h < rf_rt; h++) act(sc, 44, mkrow(7, 1, 60), 4);
    act_wait(sc, 0);
  endtask

  task automatic preload(input int sc, input int bank, input int row, input int win, input int count);
    longint addr;
    logic [63:0] word;
    addr = {rf_tb[15:0], sc[0], bank[5:0], row[15:2]};
    word = 0;
    if (tbl_mem.exists(addr)) word = tbl_mem[addr];
    word[16 * (row & 3) +: 16] = {win[5:0], count[9:0]};
    tbl_mem[addr] = word;
  endtask

  task automatic run_splits();
    wd_limit = 60000;
    lat_min = 40;
    lat_max = 40;
    act_guard = 300;
    bring_up(3, 12, 64'd7000, 16'h0040);
    ws_periodic = 1;
    ws_wc = rf_wc;
    ws_lo = ws_last_begin + rf_wc;
    ws_hi = ws_lo;
    for (int w = 0; w < 3; w++) begin
      for (int sc = 0; sc < 2; sc++) begin
        // group 7 of bank 44 splits on its G-th activate
        for (int i = 0; i < 4; i++) preload(sc, 44, mkrow(7, i, 60), model.window, 6 + 3 * i);
        for (int i = 0; i < rf_gt; i++) act(sc, 44, mkrow(7, 3, 61 + i), 2);
      end
      fork
        splits_window(0, w);
        splits_window(1, w);
      join
      quiesce(4000);
      check_counters();
      if (w == 0) cfg_write(A_THRESHOLDS, (14 << 16) | 5);
      if (w == 1) cfg_write(A_BASE, 16'h0080);
      wait_window(20000);
      check_status(perr_flag);
    end
    ws_periodic = 0;
    ws_lo = -1;
    finish_run();
  endtask

  // activates to one GCT word and one cache set at spacings 2, 4 and 6

  task automatic spacing_stream(input int sc);
    int bank;
    int sp [3];
    sp = '{2, 4, 6};
    bank = 30;
    // one GCT word: lanes 0 to 3 of word 1 on macro 0, and lane 0 of macro 1
    for (int rep = 0; rep < 3; rep++) begin
      for (int i = 0; i < 40; i++) begin
        int lane;
        int row;
        lane = (i % 5 == 4) ? 16 : (i * 7 + rep) % 4;
        row = (1 << 14) | ((lane & 15) << 9) | ((lane >> 4) << 13) | ((i * 5 + rep * 64) & 127) | ((rep & 3) << 7);
        act(sc, bank + rep, row, sp[(i + rep) % 3]);
        act_wait(sc, 2);
      end
    end
    act_wait(sc, 0);
    mc_wait(300);
    // eight rows of one set, brought in one at a time
    for (int k = 0; k < 4; k++) begin
      for (int r87 = 0; r87 < 2; r87++) begin
        act(sc, bank, (1 << 14) | (k << 9) | (r87 << 7) | 21, 2);
        act_wait(sc, 0);
        mc_wait(180);
      end
    end
    // hits at spacing 2, 4 and 6 on one row, on two rows of the set and across the set
    for (int i = 0; i < 300; i++) begin
      int k;
      int r87;
      if (i % 3 == 0) begin
        k = 0;
        r87 = 0;
      end else begin
        k = $urandom_range(3, 0);
        r87 = $urandom_range(1, 0);
      end
      act(sc, bank, (1 << 14) | (k << 9) | (r87 << 7) | 21, sp[(i / 7) % 3]);
      act_wait(sc, 2);
    end
    act_wait(sc, 0);
    mc_wait(100);
    // misses joined at spacing 2, 4 and 6, then hit across the fill
    for (int i = 0; i < 3; i++) begin
      int row;
      row = (1 << 14) | (i << 9) | (3 << 7) | (40 + i);
      for (int j = 0; j < 5; j++) act(sc, bank, row, sp[i]);
      act_wait(sc, 0);
      mc_wait(200);
      for (int j = 0; j < 6; j++) act(sc, bank, row, sp[i]);
      act_wait(sc, 0);
    end
  endtask

  task automatic run_spacing();
    wd_limit = 40000;
    lat_min = 100;
    lat_max = 100;
    bring_up(12, 15, 64'd50000000, 16'h0000);
    fork
      spacing_stream(0);
      spacing_stream(1);
    join
    finish_run();
  endtask

  // one row hammered across its own fill

  task automatic hammer(input int sc, input int bank, input int row, input int n, input int gap, input bit pause_at_fill);
    for (int i = 0; i < n; i++) begin
      int key;
      key = mkkey(bank, row);
      if (pause_at_fill) begin
        while (!model.row_quiet(sc, key, cyc)) @(negedge mc_clk);
      end
      act(sc, bank, row, gap);
      act_wait(sc, 1);
    end
    act_wait(sc, 0);
  endtask

  // one row kept tRC (38 cycles) apart, with other activates at full rate in between
  task automatic trc_hammer(input int sc, input int bank, input int row, input int n, input int fill_bank [$], input int fill_row [$]);
    model.mark_trc(sc, mkkey(bank, row));
    for (int i = 0; i < n; i++) begin
      act(sc, bank, row, 2);
      for (int j = 0; j < 18; j++) act(sc, fill_bank[(i * 18 + j) % fill_bank.size()], fill_row[(i * 18 + j) % fill_row.size()], 2);
      act_wait(sc, 8);
    end
    act_wait(sc, 0);
  endtask

  task automatic run_hammer_fill();
    wd_limit = 60000;
    lat_min = 120;
    lat_max = 120;
    act_guard = 200;
    bring_up(2, 40, 64'd6000, 16'h0000);
    ws_periodic = 1;
    ws_wc = rf_wc;
    ws_lo = ws_last_begin + rf_wc;
    ws_hi = ws_lo;
    for (int w = 0; w < 2; w++) begin
      for (int sc = 0; sc < 2; sc++) begin
        act(sc, 10 + sc, mkrow(3, 0, 0), 2);
        act(sc, 10 + sc, mkrow(3, 1, 1), 2);
      end
      fork
        begin
          hammer(0, 10, mkrow(3, 2, 5), 220, 2, 0);
          hammer(0, 10, mkrow(3, 2, 6), 120, 2, 1);
          hammer(0, 10, mkrow(3, 2, 7), 150, 3, 0);
        end
        begin
          hammer(1, 11, mkrow(3, 2, 5), 220, 2, 0);
          hammer(1, 11, mkrow(3, 3, 6), 150, 4, 0);
          hammer(1, 11, mkrow(3, 3, 7), 120, 2, 1);
        end
      join
      quiesce(4000);
      check_counters();
      if (w == 0) cfg_write(A_THRESHOLDS, (100 << 16) | 2);
      if (w == 1) cfg_write(A_THRESHOLDS, (12 << 16) | 2);
      wait_window(20000);
    end
    // the realistic case: the row tRC apart, the other activates spread over both cache macros
    fork
      trc_phase(0);
      trc_phase(1);
    join
    finish_run();
  endtask

  task automatic trc_phase(input int sc);
    int fb [$];
    int fr [$];
    act(sc, 12 + sc, mkrow(5, 3, 0), 2);
    act(sc, 12 + sc, mkrow(5, 3, 1), 2);
    for (int i = 0; i < 8; i++) begin
      fb.push_back(12 + sc);
      fr.push_back(mkrow(5, i / 4, 64 + 9 * (i % 4)));
    end
    for (int i = 0; i < 8; i++) begin
      act(sc, fb[i], fr[i], 2);
      act_wait(sc, 0);
      mc_wait(8);
    end
    mc_wait(200);
    trc_hammer(sc, 12 + sc, mkrow(5, 2, 9 + sc), 60, fb, fr);
  endtask

  // window start while reads are slow; old writes leave first

  task automatic run_window_slow();
    longint t_ws;
    wd_limit = 60000;
    lat_min = 40;
    lat_max = 40;
    act_guard = 100;
    bring_up(2, 20, 64'd5000, 16'h0000);
    ws_periodic = 1;
    ws_wc = rf_wc;
    ws_lo = ws_last_begin + rf_wc;
    ws_hi = ws_lo;
    t_ws = ws_lo;
    for (int sc = 0; sc < 2; sc++) begin
      // eight groups split with their rows in set 50, then a ninth evicts the first
      for (int g = 0; g < 9; g++) begin
        act(sc, 3, mkrow(g, 0, 90 + sc), 2);
        act(sc, 3, mkrow(g, 1, 50), 2);
      end
      // two more groups for misses
      act(sc, 4, mkrow(0, 0, 0), 2);
      act(sc, 4, mkrow(0, 0, 1), 2);
      act(sc, 4, mkrow(1, 0, 0), 2);
      act(sc, 4, mkrow(1, 0, 1), 2);
    end
    phase = "window 1 set-up";
    act_wait(0, 0);
    act_wait(1, 0);
    mc_wait(100);
    quiesce(2000);
    phase = "evictions and slow misses";
    // hold the write-backs, then evict and miss shortly before the window start
    while (cyc < t_ws - 900) @(negedge mc_clk);
    wr_mode = 1;
    for (int sc = 0; sc < 2; sc++) begin
      for (int g = 9; g < 11; g++) begin
        act(sc, 3, mkrow(g, 0, 90 + sc), 2);
        act(sc, 3, mkrow(g, 1, 50), 2);
      end
    end
    lat_min = 1400;
    lat_max = 1600;
    for (int sc = 0; sc < 2; sc++) begin
      for (int i = 0; i < 6; i++) begin
        act(sc, 4, mkrow(i % 2, 1, 8 * i + 3), 2);
        act(sc, 4, mkrow(i % 2, 1, 8 * i + 3), 4);
      end
    end
    act_wait(0, 0);
    act_wait(1, 0);
    phase = "window start";
    wait_window(4000);
    check_status(perr_flag);
    phase = "window 2";
    lat_min = 60;
    lat_max = 90;
    // the same rows in the new window: new entries while the old reads are out
    for (int sc = 0; sc < 2; sc++) begin
      act(sc, 4, mkrow(0, 0, 0), 2);
      act(sc, 4, mkrow(0, 0, 1), 2);
      act(sc, 4, mkrow(1, 0, 0), 2);
      act(sc, 4, mkrow(1, 0, 1), 2);
      for (int i = 0; i < 6; i++) act(sc, 4, mkrow(i % 2, 1, 8 * i + 3), 2);
      // the evicted rows of the old window miss and must wait for their writes
      for (int g = 0; g < 3; g++) begin
        act(sc, 3, mkrow(g, 0, 90 + sc), 2);
        act(sc, 3, mkrow(g, 1, 94), 2);
      end
      act(sc, 3, mkrow(0, 1, 50), 2);
      act(sc, 3, mkrow(1, 1, 50), 2);
      act(sc, 3, mkrow(2, 1, 50), 2);
      // new-window evictions queue behind the old ones
      for (int g = 3; g < 12; g++) begin
        act(sc, 3, mkrow(g, 0, 90 + sc), 2);
        act(sc, 3, mkrow(g, 1, 94), 2);
      end
    end
    mc_wait(600);
    wr_mode = 0;
    act_wait(0, 0);
    act_wait(1, 0);
    mc_wait(2000);
    ws_periodic = 0;
    ws_lo = -1;
    finish_run();
  endtask

  // requests and write-backs held at the port while hits and fills reach T together

  task automatic bp_setup(input int sc);
    int bank;
    bank = 17 + sc;
    // eight rows at T - 1 by fresh splits and hits
    for (int g = 0; g < 8; g++) begin
      act(sc, bank, mkrow(g, 0, 2 * g), 2);
      act(sc, bank, mkrow(g, 1, 2 * g + 1), 2);
      for (int h = 0; h < rf_rt - rf_gt - 1; h++) act(sc, bank, mkrow(g, 1, 2 * g + 1), 2);
    end
    // rows whose fills reach T: their entries hold T - 1 in this window
    for (int i = 0; i < 8; i++) preload(sc, bank, mkrow(i, 2, 20 + 4 * i), model.window, rf_rt - 1);
    act_wait(sc, 0);
  endtask

  // fills that reach T land while eight hits reach T back to back, with nothing leaving the port
  task automatic bp_load(input int sc);
    int bank;
    bank = 17 + sc;
    for (int i = 0; i < 8; i++) act(sc, bank, mkrow(i, 2, 20 + 4 * i), 2);
    act_wait(sc, 0);
    mc_wait(lat_max - 30);
    for (int i = 0; i < 8; i++) act(sc, bank, mkrow(i, 1, 2 * i + 1), 2);
    // twelve fresh splits in one set evict four dirty ways into the held write queue
    for (int i = 0; i < 12; i++) begin
      act(sc, bank, mkrow(8 + i, 0, 70), 2);
      act(sc, bank, mkrow(8 + i, 1, 71), 2);
    end
    // the evicted rows miss again: their reads must wait for their writes
    for (int i = 0; i < 3; i++) act(sc, bank, mkrow(8 + i, 1, 71), 2);
    for (int i = 0; i < 8; i++) act(sc, bank, mkrow(i, 3, 100 + 4 * i), 2);
    for (int i = 0; i < 40; i++) act(sc, bank, mkrow(i % 8, 0, 2 * (i % 8)), 2);
  endtask

  task automatic run_backpressure();
    wd_limit = 40000;
    lat_min = 60;
    lat_max = 60;
    bring_up(2, 6, 64'd50000000, 16'h0000);
    phase = "rows at T - 1";
    fork
      bp_setup(0);
      bp_setup(1);
    join
    quiesce(2000);
    phase = "port held";
    trr_mode[0] = 1;
    trr_mode[1] = 1;
    wr_mode = 1;
    fork
      bp_load(0);
      bp_load(1);
    join_none
    mc_wait(200);
    // hold until both throttles have been high for a while
    begin
      int n;
      n = 0;
      for (int i = 0; i < 3000 && n < 200; i++) begin
        @(negedge mc_clk);
        n = throttle == 2'b11 ? n + 1 : 0;
      end
      if (n < 200) bench_fail($sformatf("throttles %b with the port held", throttle));
    end
    // one activate against a throttle held high on each subchannel: dropped and counted
    phase = "protocol error";
    for (int sc = 0; sc < 2; sc++) begin
      act_item_t item;
      item.bank = 17 + sc;
      item.row = mkrow(0, 0, 0);
      item.gap = 2;
      item.force_ = 1;
      item.mark = 0;
      act_q[sc].push_front(item);
    end
    while (act_q[0][0].force_ || act_q[1][0].force_) @(negedge mc_clk);
    mc_wait(200);
    phase = "port released";
    trr_mode[0] = 2;
    trr_mode[1] = 3;
    mc_wait(50);
    wr_mode = 2;
    mc_wait(300);
    trr_mode[0] = 0;
    trr_mode[1] = 0;
    wr_mode = 0;
    quiesce(6000);
    check_counters();
    check_status(1);
    cfg_write(A_STATUS, 32'h0001_0000);
    perr_flag = 0;
    finish_run();
  endtask

  // every activate on one cache macro

  task automatic skew_stream(input int sc, output longint thr_seen);
    int sets [$];
    int hb [2];
    int hg [2];
    int cb [2];
    int cg [2];
    longint t0;
    longint thr0;
    hb = '{6 + sc, 26 + sc};
    hg = '{11, 77};
    cb = '{36 + sc, 56 + sc};
    cg = '{19, 100};
    for (int i = 0; i < 64; i++) sets.push_back(i < 32 ? 4 * i : 4 * (i - 32) + 3);
    for (int k = 0; k < 2; k++) begin
      act(sc, hb[k], mkrow(hg[k], 3, 0), 2);
      act(sc, hb[k], mkrow(hg[k], 3, 3), 2);
      act(sc, cb[k], mkrow(cg[k], 3, 0), 2);
      act(sc, cb[k], mkrow(cg[k], 3, 3), 2);
    end
    // four hot rows in each macro-0 set; sets that share a table word are 32 apart
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 64; i++) begin
        int s;
        s = sets[i];
        act(sc, hb[k / 2], mkrow(hg[k / 2], k % 2, s), 2);
        act_wait(sc, 4);
      end
    end
    act_wait(sc, 0);
    quiesce(4000);
    t0 = cyc;
    thr0 = cnt_thr[sc];
    // seven hits and one miss in every eight, all on macro 0
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 64; i++) begin
        int s;
        s = sets[i];
        for (int h = 0; h < 7; h++) begin
          int k;
          int hs;
          k = $urandom_range(3, 0);
          hs = sets[$urandom_range(63, 0)];
          act(sc, hb[k / 2], mkrow(hg[k / 2], k % 2, hs), 2);
          act_wait(sc, 4);
        end
        act(sc, cb[r % 2], mkrow(cg[r % 2], r / 2, s), 2);
        act_wait(sc, 4);
      end
    end
    act_wait(sc, 0);
    thr_seen = cnt_thr[sc] - thr0;
    quiesce(4000);
    // a row tRC apart whose other activates all use its cache macro: its fill needs a free slot
    begin
      int fb [$];
      int fr [$];
      act(sc, 40 + sc, mkrow(5, 1, 12), 2);
      act(sc, 40 + sc, mkrow(5, 2, 16), 2);
      for (int i = 0; i < 24; i++) begin
        fb.push_back(hb[i % 2]);
        fr.push_back(mkrow(hg[i % 2], (i / 2) % 2, sets[(5 * i) % 64]));
      end
      trc_hammer(sc, 40 + sc, mkrow(5, 0, 8), 60, fb, fr);
    end
  endtask

  task automatic run_skewed();
    longint thr0;
    longint thr1;
    wd_limit = 60000;
    lat_min = 120;
    lat_max = 120;
    bring_up(2, 30, 64'd50000000, 16'h0000);
    fork
      skew_stream(0, thr0);
      skew_stream(1, thr1);
    join
    if (thr0 == 0 || thr1 == 0) bench_fail($sformatf("skewed traffic: throttles high for %0d and %0d cycles", thr0, thr1));
    finish_run();
  endtask

  // register map, responses and counters

  task automatic run_registers();
    bit [31:0] d;
    wd_limit = 40000;
    mc_rst_n = 0;
    hresetn = 0;
    mc_wait(10);
    hresetn = 1;
    mc_rst_n = 1;
    mc_wait(40);
    wait_release(200);

    // reset values, no wait states
    ahb_check(0, A_CTRL, 0, 3'b010, 0, 0, 0, d);
    if (d !== 0) bench_fail($sformatf("CTRL resets to 0x%08h", d));
    ahb_check(0, A_THRESHOLDS, 0, 3'b010, 0, 0, 0, d);
    if (d !== 32'h0100_0040) bench_fail($sformatf("THRESHOLDS resets to 0x%08h", d));
    ahb_check(0, A_WINDOW, 0, 3'b010, 0, 0, 0, d);
    if (d !== 32'd25600000) bench_fail($sformatf("WINDOW_CYCLES resets to 0x%08h", d));
    ahb_check(0, A_BASE, 0, 3'b010, 0, 0, 0, d);
    if (d !== 0) bench_fail($sformatf("TABLE_BASE resets to 0x%08h", d));
    check_status(0);
    check_counters();

    // sizes, alignment, unmapped offsets and counter writes: two-cycle ERROR
    ahb_check(0, A_CTRL, 0, 3'b000, 1, 0, 0, d);
    ahb_check(0, A_THRESHOLDS, 0, 3'b001, 1, 0, 0, d);
    ahb_check(1, A_WINDOW, 32'h0000_5000, 3'b011, 1, 0, 0, d);
    ahb_check(1, A_BASE, 32'h1, 3'b000, 1, 0, 0, d);
    ahb_check(0, 32'h01, 0, 3'b010, 1, 0, 0, d);
    ahb_check(0, 32'h0A, 0, 3'b010, 1, 0, 0, d);
    ahb_check(1, 32'h03, 32'h1, 3'b010, 1, 0, 0, d);
    ahb_check(1, 32'h42, 32'h1, 3'b010, 1, 0, 0, d);
    for (int i = 0; i < 7; i++) begin
      bit [31:0] unmapped [7];
      unmapped = '{32'h14, 32'h18, 32'h20, 32'h3C, 32'h80, 32'hC0, 32'hFC};
      ahb_check(0, unmapped[i], 0, 3'b010, 1, 0, 0, d);
      ahb_check(1, unmapped[i], 32'hffff_ffff, 3'b010, 1, 0, 0, d);
    end
    ahb_check(1, 32'h40, 32'h1234, 3'b010, 1, 0, 0, d);
    ahb_check(1, 32'h7C, 32'h1234, 3'b010, 1, 0, 0, d);
    ahb_check(1, 32'h58, 32'h1, 3'b010, 1, 0, 0, d);
    reg_expect(A_CTRL, 0);
    reg_expect(A_WINDOW, 32'd25600000);
    reg_expect(A_BASE, 0);

    // threshold and window checks: one wait state, then OKAY or ERROR
    ahb_check(1, A_THRESHOLDS, (100 << 16) | 0, 3'b010, 1, 1, 13, d);
    ahb_check(1, A_THRESHOLDS, (300 << 16) | 255, 3'b010, 1, 1, 13, d);
    ahb_check(1, A_THRESHOLDS, (50 << 16) | 50, 3'b010, 1, 1, 13, d);
    ahb_check(1, A_THRESHOLDS, (50 << 16) | 100, 3'b010, 1, 1, 13, d);
    ahb_check(1, A_THRESHOLDS, (1 << 16) | 1, 3'b010, 1, 1, 13, d);
    ahb_check(1, A_THRESHOLDS, (254 << 16) | 254, 3'b010, 1, 1, 13, d);
    reg_expect(A_THRESHOLDS, 32'h0100_0040);
    ahb_check(1, A_THRESHOLDS, (2 << 16) | 1, 3'b010, 0, 1, 13, d);
    reg_expect(A_THRESHOLDS, 32'h0002_0001);
    ahb_check(1, A_THRESHOLDS, (255 << 16) | 254, 3'b010, 0, 1, 13, d);
    reg_expect(A_THRESHOLDS, 32'h00FF_00FE);
    ahb_check(1, A_THRESHOLDS, (1023 << 16) | 254, 3'b010, 0, 1, 13, d);
    reg_expect(A_THRESHOLDS, 32'h03FF_00FE);
    ahb_check(1, A_THRESHOLDS, 32'hFE05_AB0A, 3'b010, 0, 1, 13, d);
    reg_expect(A_THRESHOLDS, 32'h0205_000A);
    ahb_check(1, A_WINDOW, 1023, 3'b010, 1, 1, 13, d);
    ahb_check(1, A_WINDOW, 0, 3'b010, 1, 1, 13, d);
    reg_expect(A_WINDOW, 32'd25600000);
    ahb_check(1, A_WINDOW, 1024, 3'b010, 0, 1, 13, d);
    reg_expect(A_WINDOW, 1024);
    ahb_check(1, A_WINDOW, 32'hFFFF_FFFF, 3'b010, 0, 1, 13, d);
    reg_expect(A_WINDOW, 32'hFFFF_FFFF);
    ahb_check(1, A_BASE, 32'hFFFF_ABCD, 3'b010, 0, 0, 12, d);
    reg_expect(A_BASE, 32'h0000_ABCD);
    reg_expect(32'h1234_5610, 32'h0000_ABCD);
    ahb_check(1, A_CTRL, 32'hFFFF_FFFE, 3'b010, 0, 0, 12, d);
    reg_expect(A_CTRL, 0);
    ahb_check(1, A_STATUS, 32'hFFFF_FFFF, 3'b010, 0, 0, 12, d);
    ahb_check(1, A_STATUS, 32'h0000_0000, 3'b010, 0, 0, 12, d);
    check_status(0);

    // back to back: the second configuration write waits for the first
    ahb_check(1, A_THRESHOLDS, (8 << 16) | 3, 3'b010, 0, 1, 13, d);
    ahb_check(1, A_WINDOW, 32'd50000000, 3'b010, 0, 1, 13, d);
    ahb_check(1, A_BASE, 32'h5A5A, 3'b010, 0, 0, 12, d);
    reg_expect(A_THRESHOLDS, (8 << 16) | 3);
    reg_expect(A_WINDOW, 32'd50000000);
    reg_expect(A_BASE, 32'h5A5A);
    rf_gt = 3;
    rf_rt = 8;
    rf_wc = 50000000;
    rf_tb = 16'h5A5A;

    // mc_rst_n alone with ENABLE low: the throttles fall within 36 cycles of the release
    #(mc_period * 0.4);
    mc_rst_n = 0;
    mc_wait(6);
    #(mc_period * 0.2);
    mc_rst_n = 1;
    wait_release(37);
    reg_expect(A_THRESHOLDS, (8 << 16) | 3);
    check_status(0);

    // IDLE and BUSY transfers
    idle_busy_check();

    // pipelined write and read
    write_then_read(A_THRESHOLDS, (9 << 16) | 4, 0, (9 << 16) | 4);
    write_then_read(A_WINDOW, 32'd40000000, 0, 32'd40000000);
    write_then_read(A_BASE, 32'h1234_A5A5, 0, 32'h0000_A5A5);
    write_then_read(A_THRESHOLDS, (4 << 16) | 4, 1, (9 << 16) | 4);
    write_then_read(A_WINDOW, 32'd1000, 1, 32'd40000000);
    write_then_read(A_CTRL, 32'h0, 0, 32'h0);
    write_then_read(A_THRESHOLDS, (8 << 16) | 3, 0, (8 << 16) | 3);
    write_then_read(A_WINDOW, 32'd50000000, 0, 32'd50000000);
    write_then_read(A_BASE, 32'h5A5A, 0, 32'h5A5A);

    // traffic for the counters
    enable_tracking();
    check_status(0);
    begin
      pool_t p0;
      pool_t p1;
      p0 = make_pool(0, 8, 20, 9, 21);
      p1 = make_pool(1, 8, 20, 10, 22);
      fork
        rand_traffic(0, p0, 600, 50, 10, 4);
        rand_traffic(1, p1, 600, 50, 10, 4);
      join
    end
    // back-to-back activates: the second is a protocol error
    act(0, 8, mkrow(20, 0, 1), 2);
    act_force(0, 8, mkrow(20, 0, 2), 1);
    act_wait(0, 0);
    quiesce(4000);
    check_counters();
    check_status(1);
    mc_wait(20);
    cfg_write(A_STATUS, 32'h0000_0000);
    check_status(1);
    cfg_write(A_STATUS, 32'h0001_0000);
    perr_flag = 0;
    check_status(0);

    // ENABLE low: activates are ignored and the throttle stays low
    ctrl_enable = 0;
    cfg_write(A_CTRL, 0);
    mc_wait(12);
    trk_enabled = 0;
    for (int i = 0; i < 30; i++) act(i % 2, 8, mkrow(20, 1, i), 2);
    act_wait(0, 0);
    act_wait(1, 0);
    mc_wait(20);
    if (throttle != 0) bench_fail($sformatf("throttles %b with tracking disabled", throttle));
    check_counters();
    // STATUS and counters while the window-start sequence runs
    fork
      enable_tracking();
      begin
        bit [31:0] d2;
        bit err;
        int waits;
        longint c0;
        longint c1;
        bit seen;
        wait (ahb_busy);
        wait (!ahb_busy);
        // a counter read that waits as the core stops being ready ends with ERROR
        check_counter(1, 2, 1);
        seen = 0;
        for (int i = 0; i < 60 && !seen; i++) begin
          ahb_xfer(0, A_STATUS, 0, 3'b010, d2, err, waits, c0, c1);
          // the not-ready answer has no wait state; a snapshot taken in the sequence may show CLEARING with either window number
          if (d2 == 1 && waits == 0) seen = 1;
          else if (d2[0] && waits == 0) bench_fail($sformatf("STATUS reads 0x%08h with no wait state while clearing", d2));
          else if ((d2 & ~32'h1) !== {15'h0, perr_flag, 2'b00, model.window[5:0], 8'h00} && (d2 & ~32'h1) !== {15'h0, perr_flag, 2'b00, 6'(model.window + 1), 8'h00} && d2 !== 1)
            bench_fail($sformatf("STATUS reads 0x%08h near a window start", d2));
        end
        if (!seen) bench_fail("STATUS never read CLEARING during the window start");
        ahb_xfer(0, 32'h48, 0, 3'b010, d2, err, waits, c0, c1);
        if (!err) begin
          ahb_xfer(0, A_STATUS, 0, 3'b010, d2, err, waits, c0, c1);
          if (d2 == 1) bench_fail("counter read while clearing ended with OKAY");
        end else if (waits != 0) bench_fail($sformatf("counter read while clearing took %0d wait states", waits));
      end
    join
    check_status(0);
    check_counters();
    // thresholds apply at the next window start only
    cfg_write(A_THRESHOLDS, (5 << 16) | 2);
    begin
      pool_t p0;
      p0 = make_pool(0, 8, 20, 9, 21);
      rand_traffic(0, p0, 300, 50, 10, 4);
    end
    finish_run();
  endtask

  // a write and a read of the same register back to back, the read's address phase in the write's data phase
  task automatic write_then_read(input bit [31:0] addr, input bit [31:0] value, input bit exp_err, input bit [31:0] expect_value);
    bit [31:0] rdata;
    bit err;
    int n;
    wait (!ahb_busy);
    ahb_busy = 1;
    @(negedge hclk);
    hsel = 1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'b010;
    while (!hreadyout) @(negedge hclk);
    @(negedge hclk);
    hwdata = value;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 0;
    n = 0;
    err = 0;
    while (!hreadyout && n < 40) begin
      if (hresp) err = 1;
      @(negedge hclk);
      n++;
    end
    if (hresp != err) bench_fail($sformatf("write 0x%08h to 0x%02h: malformed response", value, addr));
    if (err != exp_err) bench_fail($sformatf("write 0x%08h to 0x%02h: %s", value, addr, err ? "ERROR" : "OKAY"));
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    n = 0;
    while (!hreadyout && n < 40) begin
      @(negedge hclk);
      n++;
    end
    rdata = hrdata;
    if (hresp) bench_fail($sformatf("read of 0x%02h after a write: ERROR", addr));
    else if (rdata !== expect_value) bench_fail($sformatf("read of 0x%02h right after writing 0x%08h returns 0x%08h, expected 0x%08h", addr, value, rdata, expect_value));
    ahb_busy = 0;
  endtask

  task automatic idle_busy_check();
    wait (!ahb_busy);
    ahb_busy = 1;
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b00;
    haddr = A_CTRL;
    hwrite = 1;
    @(negedge hclk);
    if (!hreadyout || hresp) bench_fail("IDLE transfer not answered with a zero-wait OKAY");
    htrans = 2'b01;
    haddr = A_THRESHOLDS;
    hwrite = 0;
    @(negedge hclk);
    if (!hreadyout || hresp) bench_fail("BUSY transfer not answered with a zero-wait OKAY");
    hsel = 0;
    htrans = 2'b10;
    haddr = 32'h14;
    @(negedge hclk);
    if (!hreadyout || hresp) bench_fail("transfer without hsel not answered with a zero-wait OKAY");
    htrans = 2'b00;
    hwdata = 32'h1;
    @(negedge hclk);
    ahb_busy = 0;
    reg_expect(A_CTRL, 0);
  endtask

  // mc_rst_n alone in mid-traffic

  task automatic run_mc_reset();
    bit [31:0] d;
    pool_t p0;
    pool_t p1;
    wd_limit = 60000;
    lat_min = 30;
    lat_max = 200;
    rsp_ooo = 1;
    bring_up(3, 10, 64'd50000000, 16'h0011);
    p0 = make_pool(0, 14, 40, 15, 41);
    p1 = make_pool(1, 14, 40, 16, 42);
    trr_mode[0] = 3;
    trr_mode[1] = 3;
    wr_mode = 3;
    fork
      rand_traffic(0, p0, 700, 60, 11, 3);
      rand_traffic(1, p1, 700, 60, 11, 3);
    join_none
    mc_wait(1200);
    // write-backs held in the queue when the reset comes
    wr_mode = 1;
    traffic_stop = 1;
    mc_wait(8);
    for (int sc = 0; sc < 2; sc++) begin
      act_q[sc].delete();
      for (int g = 100; g < 112; g++) for (int k = 0; k < 4; k++) act(sc, 20 + sc, mkrow(g, k < 3 ? k : 2, 77), 2);
      act(sc, 14, mkrow(40, 2, 9), 2);
      act(sc, 14, mkrow(40, 2, 13), 2);
    end
    mc_wait(120);
    if (rsp_q.size() == 0) bench_fail("mc_reset: no read outstanding at the reset");
    if (!tbl_wr_valid) bench_fail("mc_reset: no write waiting at the reset");

    // assert between edges, with work in flight
    #(mc_period * 0.3);
    mc_rst_n = 0;
    for (int sc = 0; sc < 2; sc++) act_q[sc].delete();
    mc_wait(3);
    // the register slave keeps working
    ahb_check(0, A_CTRL, 0, 3'b010, 0, 0, 0, d);
    if (d !== 1) bench_fail($sformatf("CTRL reads 0x%08h in mc reset", d));
    ahb_check(0, 32'h40, 0, 3'b010, 1, 0, 0, d);
    ahb_check(0, 32'h74, 0, 3'b010, 1, 0, 0, d);
    ahb_check(0, A_STATUS, 0, 3'b010, 0, 0, 0, d);
    if (d !== 1) bench_fail($sformatf("STATUS reads 0x%08h in mc reset", d));
    cfg_write(A_THRESHOLDS, (11 << 16) | 4);
    mc_wait(4);
    #(mc_period * 0.55);
    mc_rst_n = 1;
    wr_mode = 3;
    // first cycle after the reset: an activate, a counter read and a STATUS read
    act_force(0, 14, mkrow(40, 0, 3), 0);
    act_force(1, 15, mkrow(41, 0, 3), 0);
    ahb_check(0, 32'h60, 0, 3'b010, 1, 0, 0, d);
    ahb_check(0, A_STATUS, 0, 3'b010, 0, 0, 0, d);
    if (d !== 1) bench_fail($sformatf("STATUS reads 0x%08h after mc reset", d));
    reg_expect(A_THRESHOLDS, (11 << 16) | 4);
    recent[0].delete();
    recent[1].delete();
    traffic_stop = 0;
    wait_window_after_reset();
    check_status(0);
    check_counters();
    if (model.gt != 4 || model.rt != 11) bench_fail("mc_reset: thresholds written in reset not applied");
    fork
      rand_traffic(0, p0, 500, 60, 11, 3);
      rand_traffic(1, p1, 500, 60, 11, 3);
    join
    trr_mode[0] = 0;
    trr_mode[1] = 0;
    wr_mode = 0;
    finish_run();
  endtask

  task automatic wait_window_after_reset();
    int n;
    n = 0;
    while (!(trk_enabled && ws_state == 0) && n < 2000) begin
      @(negedge mc_clk);
      n++;
    end
    if (n >= 2000) bench_fail("tracking does not resume after mc reset");
    mc_wait(4);
  endtask

  // hresetn alone in mid-traffic

  task automatic run_h_reset();
    longint h_rise;
    bit [31:0] d;
    bit err;
    int waits;
    longint c0;
    longint c1;
    pool_t p0;
    pool_t p1;
    wd_limit = 60000;
    lat_min = 60;
    lat_max = 140;
    bring_up(3, 10, 64'd9000, 16'h0022);
    ws_periodic = 1;
    ws_wc = rf_wc;
    ws_lo = ws_last_begin + rf_wc;
    ws_hi = ws_lo;
    act_guard = 300;
    p0 = make_pool(0, 50, 60, 51, 61);
    p1 = make_pool(1, 50, 60, 52, 62);
    // a protocol error before the reset; STATUS.PROTOCOL_ERROR keeps it
    act(0, 50, mkrow(60, 0, 1), 2);
    act_force(0, 50, mkrow(60, 0, 2), 1);
    act_wait(0, 0);
    fork
      rand_traffic(0, p0, 1500, 50, 11, 3);
      rand_traffic(1, p1, 1500, 50, 11, 3);
      begin
        mc_wait(600);
        check_status(1);
        @(negedge hclk);
        #0.3;
        hresetn = 0;
        repeat (2) @(negedge hclk);
        // a transfer offered in reset is not taken
        hsel = 1;
        haddr = A_CTRL;
        htrans = 2'b10;
        hwrite = 1;
        hsize = 3'b010;
        @(negedge hclk);
        hsel = 0;
        htrans = 2'b00;
        hwdata = 0;
        repeat (4) @(negedge hclk);
        #0.6;
        hresetn = 1;
        h_rise = hcyc;
        // a write sampled at the second edge after the release is ignored; the one sampled at the third is taken
        wait (!ahb_busy);
        ahb_busy = 1;
        @(negedge hclk);
        hsel = 1;
        haddr = A_THRESHOLDS;
        htrans = 2'b10;
        hwrite = 1;
        hsize = 3'b010;
        @(negedge hclk);
        if (!hreadyout || hresp) bench_fail("transfer before the hclk domain leaves reset not answered with a zero-wait OKAY");
        hwdata = (11 << 16) | 4;
        @(negedge hclk);
        hsel = 0;
        htrans = 2'b00;
        hwdata = (13 << 16) | 5;
        waits = 0;
        while (!hreadyout && waits < 100) begin
          @(negedge hclk);
          waits++;
        end
        if (hresp) bench_fail("first write after hclk reset: ERROR");
        if (waits == 0) bench_fail("first write after hclk reset not held for the read-back");
        if (hcyc - h_rise > 32 + 3) bench_fail($sformatf("read-back after hclk reset ends %0d hclk cycles after the release", hcyc - h_rise));
        ahb_busy = 0;
        rf_gt = 5;
        rf_rt = 13;
        reg_expect(A_THRESHOLDS, (13 << 16) | 5);
        reg_expect(A_CTRL, 1);
        reg_expect(A_WINDOW, 9000);
        reg_expect(A_BASE, 16'h0022);
        // a fabric reset leaves PROTOCOL_ERROR as it was
        check_status(1);
        mc_wait(500);
        reg_expect(A_THRESHOLDS, (13 << 16) | 5);
      end
    join
    if (ws_count < 2) wait_window(12000);
    if (ws_count < 2) bench_fail("h_reset: no window start after the hclk reset");
    if (model.gt != 5 || model.rt != 13) bench_fail("h_reset: thresholds written after hclk reset not applied");
    finish_run();
  endtask

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "hit_latency": run_hit_latency();
      "splits": run_splits();
      "spacing": run_spacing();
      "hammer_fill": run_hammer_fill();
      "window_slow": run_window_slow();
      "backpressure": run_backpressure();
      "skewed": run_skewed();
      "registers": run_registers();
      "mc_reset": run_mc_reset();
      "h_reset": run_h_reset();
      "out_of_order": run_out_of_order();
      default: begin
        $display("ERROR no run named %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // start state and watchdog

  initial begin
    model = new();
    errors = 0;
    cyc = 0;
    hcyc = 0;
    seed = 1;
    act_valid = 0;
    for (int sc = 0; sc < 2; sc++) begin
      act_bank[sc] = 0;
      act_row[sc] = 0;
      last_issue[sc] = -100;
      thr_hist[sc][0] = 1;
      thr_hist[sc][1] = 1;
      prev_act[sc] = 0;
      trr_mode[sc] = 0;
      trr_seen[sc] = 0;
      cnt_wb[sc] = 0;
      cnt_req[sc] = 0;
      cnt_thr[sc] = 0;
      cnt_perr[sc] = 0;
      meas_acts[sc] = 0;
      meas_last[sc] = -1;
      meas_s[sc] = -1;
      meas_e[sc] = -1;
      trr_wait[sc] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      tot_lo[i] = 0;
      tot_hi[i] = 0;
      clr_lo[i] = 0;
      clr_hi[i] = 0;
    end
    for (int j = 0; j < 128; j++) for (int i = 0; i < 16; i++) begin
      ring_lo[j][i] = 0;
      ring_hi[j][i] = 0;
    end
    trr_ready = 2'b11;
    tbl_rd_ready = 1;
    tbl_wr_ready = 1;
    tbl_rsp_valid = 0;
    tbl_rsp_tag = 0;
    tbl_rsp_data = 0;
    rd_mode = 0;
    wr_mode = 0;
    lat_min = 120;
    lat_max = 120;
    rsp_ooo = 0;
    rsp_hold = 0;
    rsp_cur = -1;
    rd_offer = 0;
    rd_was_valid = 0;
    wr_offered = 0;
    seen_new_write = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hburst = 0;
    hprot = 0;
    hmastlock = 0;
    hwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    mc_rst_n = 0;
    hresetn = 0;
    act_block = 0;
    act_guard = 400;
    trk_enabled = 0;
    ctrl_enable = 0;
    rf_ctrl = 0;
    rf_gt = 64;
    rf_rt = 256;
    rf_wc = 25600000;
    rf_tb = 0;
    perr_flag = 0;
    perr_cycle = 0;
    rst_edges = 0;
    rel_edges = 0;
    mc_reset_seen = 0;
    h_rst_edges = 0;
    ws_state = 0;
    ws_lo = -1;
    ws_hi = -1;
    ws_begin = 0;
    ws_release = 0;
    ws_last_begin = -1;
    ws_periodic = 0;
    ws_wc = 0;
    ws_count = 0;
    ws_limit = 300;
    ws_after_reset = 0;
    meas_on = 0;
    meas_start = 0;
    meas_end = 0;
    meas_gap = 0;
    meas_thr = 0;
    meas_lat_min = -1;
    hit_lat_max = 0;
    hit_lat_on = 0;
    ahb_busy = 0;
    ahb_trace = $test$plusargs("ahb_trace");
    port_trace = $test$plusargs("port_trace");
    traffic_stop = 0;
    wd_limit = 200000;
    phase = "bring-up";
    rd_wait = 0;
    wr_wait = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("trace=%h", model.trace_key)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    fork
      begin
        #2000000;
        $display("ERROR watchdog: run %s did not finish", test);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    run_test();
  end

endmodule
