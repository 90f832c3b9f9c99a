`timescale 1ns/1ps

module act_tracker_tb;

  localparam int A_CTRL = 32'h00;
  localparam int A_STATUS = 32'h04;
  localparam int A_THRESHOLDS = 32'h08;
  localparam int A_WINDOW = 32'h0C;
  localparam int A_BASE = 32'h10;
  localparam int LAG_CORE = 16;
  localparam int LAG_PORT = 3;
  // read slots that a ready fill may be passed over before its throttle rises
  localparam int PASS_SLOTS = 24;
  // activates at tRC that can join a lone starved fill
  localparam int STARVED_JOINS = 5;
  // miss entries that only victim activates may take
  localparam int KEPT_ENTRIES = 4;
  // throttle cycles with the queue head held before the tracker releases owed victims or offers blind
  localparam int HOLD_LIMIT = 256;
  // releases and blind offers per window and subchannel
  localparam int BLIND_BUDGET = 4;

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
  logic [1:0] act_victim;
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
    .act0_victim(act_victim[0]),
    .act1_valid(act_valid[1]),
    .act1_bank(act_bank[1]),
    .act1_row(act_row[1]),
    .act1_victim(act_victim[1]),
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
    longint at;
    bit victim;
  } act_item_t;

  typedef struct {
    longint due;
    int tag;
    logic [63:0] data;
    longint t_rd;
  } rsp_item_t;

  string test;
  int runs_left;
  int errors;
  longint cyc;
  longint hcyc;
  int seed;

  act_item_t act_q [2][$];
  // victim activates of the taken request, served ahead of the scheduler's own
  act_item_t vic_q [2][$];
  bit vic_auto [2];
  bit vic_hold [2];
  longint vic_issued [2];
  longint vic_takes [2];
  int thr_run [2];
  int offer_thr_run [2];
  int releases [2];
  longint release_cycle [2];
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
  bit vr_busy [2];
  int rd_mode;
  int wr_mode;
  int lat_min;
  int lat_max;
  bit rsp_ooo;
  bit rsp_hold;
  longint rsp_hold_until [64];
  longint rsp_release [2];
  rsp_item_t rsp_q [$];
  int rsp_cur;
  logic [63:0] tbl_mem [longint];
  bit trr_seen [2];
  longint trr_offer_at [2];
  longint trr_wait_max [2];
  int take_delay;
  longint rd_offer;
  bit rd_was_valid;
  bit wr_offered;
  bit seen_new_write;

  // reset tracking
  int rst_edges;
  int rel_edges;
  bit mc_reset_seen;
  int h_rst_edges;
  int h_offer_waits;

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

  // port logs for the directed checks
  int rd_n [longint];
  int rd_tag_of [longint];
  longint rd_take_at [longint];
  longint rd_offer_at [longint];
  longint rd_log_at [$];
  bit [5:0] rd_log_tag [$];
  bit tag_watch [64];
  longint rsp_at [64];
  int wr_n [longint];
  longint wr_take_at [longint];
  longint wr_log_key [$];
  int wr_log_win [$];
  int act_n [2][int];
  int req_n [2][int];
  longint req_at [2][int];
  int req_log [2][$];
  longint req_log_at [2][$];
  longint thr_rise [2];
  longint thr_fall [2];
  int thr_rises [2];
  bit ws_model_due;
  bit ws_enable_start;
  longint seq_act [2];

  // AHB
  bit ahb_dphase;
  bit ahb_dread;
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
      act_victim[sc] = 0;
      // a victim activate ignores the throttle but keeps the spacing, and gives way to a timed activate
      if (vic_q[sc].size() > 0 && mc_rst_n && !vic_hold[sc] && cyc - last_issue[sc] >= 2) begin
        bit due;
        // victims go promptly, so that the hold timer never releases them, and only keep clear of the
        // cycles around a timer start, whose first cycle the bench cannot tell from the throttles
        due = act_block || (ws_periodic && ws_lo >= 0 && cyc >= ws_lo - 4 && cyc <= ws_lo + 2);
        foreach (act_q[sc][i]) if (act_q[sc][i].at >= 0 && act_q[sc][i].at <= cyc + 1) due = 1;
        if (!due) begin
          act_valid[sc] = 1;
          act_victim[sc] = 1;
          act_bank[sc] = vic_q[sc][0].bank[5:0];
          act_row[sc] = vic_q[sc][0].row[15:0];
          last_issue[sc] = cyc;
          vic_issued[sc]++;
          void'(vic_q[sc].pop_front());
        end
      end
      if (act_q[sc].size() > 0 && mc_rst_n && !act_valid[sc]) begin
        act_item_t item;
        bit legal;
        bit hold;
        item = act_q[sc][0];
        legal = !(thr_hist[sc][0] && thr_hist[sc][1]);
        hold = act_block || ws_state == 1 || (ws_periodic && ws_lo >= 0 && cyc >= ws_lo - act_guard);
        if (item.at >= 0 ? cyc >= item.at : (cyc - last_issue[sc] >= item.gap && legal && !hold) || (item.force_ && cyc - last_issue[sc] >= item.gap)) begin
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
        4: trr_ready[sc] = !vr_busy[sc];
        5: trr_ready[sc] = trr_valid[sc] && (!trr_seen[sc] ? take_delay == 0 : cyc - trr_offer_at[sc] >= take_delay);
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
        if (rsp_q[i].due <= cyc && cyc >= rsp_hold_until[rsp_q[i].tag] && cyc >= rsp_release[rsp_q[i].tag / 32]) begin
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
        ws_model_due = 0;
        ws_enable_start = 0;
        for (int sc = 0; sc < 2; sc++) begin
          trr_seen[sc] = 0;
          vic_q[sc].delete();
        end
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
      // tbl_rsp_ready rises at the third edge after the release, the first in test mode
      if (rel_edges < (test_mode ? 2 : 4) && tbl_rsp_ready !== 0) bench_fail($sformatf("tbl_rsp_ready high %0d edges after mc reset", rel_edges));
      if (rel_edges == (test_mode ? 2 : 4) && tbl_rsp_ready !== 1) bench_fail($sformatf("tbl_rsp_ready still low %0d edges after mc reset", rel_edges));
      if (rel_edges == 1) begin
        for (int sc = 0; sc < 2; sc++) clr_hi[sc * 8 + 6] = tot_hi[sc * 8 + 6];
      end
      if (rel_edges == 5) begin
        for (int i = 0; i < 16; i++) clr_lo[i] = tot_lo[i];
        if (rf_ctrl[0]) begin
          ws_state = 1;
          ws_begin = c;
          ws_after_reset = 1;
          ws_enable_start = 1;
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
          longint wkey;
          wkey = {tbl_wr_addr, lane[1:0]};
          if (!wr_n.exists(wkey)) wr_n[wkey] = 0;
          wr_n[wkey]++;
          wr_take_at[wkey] = c;
          wr_log_key.push_back(wkey);
          wr_log_win.push_back(tbl_wr_data[16 * lane + 10 +: 6]);
        end
        begin
          logic [63:0] old;
          old = 0;
          if (tbl_mem.exists(tbl_wr_addr)) old = tbl_mem[tbl_wr_addr];
          for (int b = 0; b < 8; b++) if (tbl_wr_strb[b]) old[8 * b +: 8] = tbl_wr_data[8 * b +: 8];
          tbl_mem[tbl_wr_addr] = old;
        end
      end

      for (int sc = 0; sc < 2; sc++) model.port_write[sc] = tbl_wr_valid && tbl_wr_addr[20] == sc;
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
          rsp_at[rsp_q[rsp_cur].tag] = c;
          rsp_q.delete(rsp_cur);
        end
      end

      // activates
      for (int sc = 0; sc < 2; sc++) begin
        if (meas_on && c == meas_s[sc]) begin
          meas_hit0[sc] = model.n_hit_lo[sc];
          meas_miss0[sc] = model.n_miss_lo[sc];
        end
        if (act_valid[sc] && act_victim[sc]) begin
          // a marked activate must match an owed victim; while tracking is off or a window start
          // holds the slices it is ignored but still clears its victim
          // the hold of a window start ends with CLEARING, in cycle B + 268
          if (!trk_enabled || (ws_state == 1 && c - ws_begin <= 267)) void'(model.marked(sc, act_bank[sc], act_row[sc]));
          else if (!prev_act[sc] && model.marked(sc, act_bank[sc], act_row[sc])) begin
            model.activate(sc, act_bank[sc], act_row[sc], c, 1);
            begin
              int akey;
              akey = mkkey(act_bank[sc], act_row[sc]);
              if (!act_n[sc].exists(akey)) act_n[sc][akey] = 0;
              act_n[sc][akey]++;
            end
          end else begin
            cnt_perr[sc]++;
            perr_flag = 1;
            perr_cycle = c;
          end
        end else if (act_valid[sc]) begin
          bit perr;
          if (ws_state == 1 && ws_enable_start) seq_act[sc] = c;
          perr = prev_act[sc] || (thr_hist[sc][0] && thr_hist[sc][1]);
          if (trk_enabled && perr) begin
            cnt_perr[sc]++;
            perr_flag = 1;
            perr_cycle = c;
          end else if (trk_enabled) begin
            model.activate(sc, act_bank[sc], act_row[sc], c);
            begin
              int akey;
              akey = mkkey(act_bank[sc], act_row[sc]);
              if (!act_n[sc].exists(akey)) act_n[sc][akey] = 0;
              act_n[sc][akey]++;
            end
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
        model.read(sc, tbl_rd_addr, tbl_rd_tag, c, rd_offer, tbl_mem.exists(tbl_rd_addr) ? tbl_mem[tbl_rd_addr] : 64'h0);
        if (tbl_rd_tag[5] != tbl_rd_addr[20]) bench_fail($sformatf("table read tag %0d and address 0x%010h name different subchannels", tbl_rd_tag, tbl_rd_addr));
        if (tag_watch[tbl_rd_tag]) bench_fail($sformatf("table read reuses tag %0d before its stale response", tbl_rd_tag));
        if (!rd_n.exists(tbl_rd_addr)) rd_n[tbl_rd_addr] = 0;
        rd_n[tbl_rd_addr]++;
        rd_tag_of[tbl_rd_addr] = tbl_rd_tag;
        rd_take_at[tbl_rd_addr] = c;
        rd_offer_at[tbl_rd_addr] = rd_offer;
        rd_log_at.push_back(c);
        rd_log_tag.push_back(tbl_rd_tag);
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
          // a request offered while victims are owed means the hold timer released them
          offer_thr_run[sc] = thr_run[sc];
          trr_offer_at[sc] = c;
          if (model.owed_count(sc) > 0) begin
            releases[sc]++;
            release_cycle[sc] = c;
            if (thr_run[sc] < HOLD_LIMIT) bench_fail($sformatf("sc%0d request offered with %0d victims owed, after %0d throttle cycles", sc, model.owed_count(sc), thr_run[sc]));
            if (releases[sc] > BLIND_BUDGET) bench_fail($sformatf("sc%0d: %0d victim releases in one window", sc, releases[sc]));
            model.release_owed(sc);
            vic_q[sc].delete();
          end
          lat = model.request(sc, trr_bank[sc], trr_row[sc], c);
          begin
            int rkey;
            rkey = mkkey(trr_bank[sc], trr_row[sc]);
            if (!req_n[sc].exists(rkey)) req_n[sc][rkey] = 0;
            req_n[sc][rkey]++;
            req_at[sc][rkey] = c;
            req_log[sc].push_back(rkey);
            req_log_at[sc].push_back(c);
          end
          if (hit_lat_on && lat >= 0) begin
            if (lat > hit_lat_max) hit_lat_max = lat;
            if (lat > 8) bench_fail($sformatf("sc%0d hit request for row 0x%04h took %0d cycles", sc, row, lat));
          end
          trr_seen[sc] = 1;
        end
        if (trr_valid[sc] && trr_ready[sc]) begin
          cnt_req[sc]++;
          trr_seen[sc] = 0;
          if (c - trr_offer_at[sc] > trr_wait_max[sc]) trr_wait_max[sc] = c - trr_offer_at[sc];
          model.take(sc, trr_bank[sc], trr_victim[sc], trr_victim_valid[sc], trk_enabled, offer_thr_run[sc] >= HOLD_LIMIT, c);
          vic_takes[sc]++;
          vic_q[sc].delete();
          if (vic_auto[sc]) begin
            for (int i = 0; i < 4; i++) begin
              if (trr_victim_valid[sc][i]) begin
                act_item_t v;
                v.bank = trr_bank[sc];
                v.row = trr_victim[sc][16 * i +: 16];
                v.gap = 2;
                v.force_ = 0;
                v.mark = 5;
                v.at = -1;
                v.victim = 1;
                vic_q[sc].push_back(v);
              end
            end
          end
        end
        if (!trk_enabled) model.clear_owed(sc);
      end

      // window starts
      if (ws_state == 0 && ws_lo >= 0) begin
        bit rose;
        rose = thr == 2'b11 && !(thr_hist[0][0] && thr_hist[1][0]);
        // a start from the timer while both throttles are already up shows no rise; it begins at its cycle
        if (ws_periodic && ws_lo == ws_hi && c == ws_lo && thr == 2'b11) rose = 1;
        if (rose && c >= ws_lo && c <= ws_hi) begin
          ws_state = 1;
          ws_begin = c;
          ws_after_reset = 0;
          ws_enable_start = !trk_enabled;
          for (int sc = 0; sc < 2; sc++) begin
            vic_q[sc].delete();
            model.clear_owed(sc);
            releases[sc] = 0;
          end
          for (int i = 0; i < 16; i++) clr_hi[i] = ring_hi[(c - ((i % 8) < 4 ? LAG_CORE : LAG_PORT)) % 128][i];
          // an activate in the cycle after the rise is still legal and belongs to the ending window
          ws_model_due = 1;
        end else if (c > ws_hi) begin
          if (ws_lo == ws_hi) bench_fail($sformatf("no window start in cycle %0d, WINDOW_CYCLES %0d after the last", ws_lo, ws_wc));
          else bench_fail($sformatf("no window start seen in cycles %0d to %0d", ws_lo, ws_hi));
          ws_lo = -1;
        end
      end else if (ws_state == 1) begin
        // owed victims clear at the clear pulse, about ten cycles into the sequence
        if (c - ws_begin == 10) for (int sc = 0; sc < 2; sc++) model.clear_owed(sc);
        if (ws_model_due) begin
          model.window_begin(c);
          ws_model_due = 0;
        end
        // the sequence of a timer start has a fixed length, and the queue may hold the throttles after it
        if (thr != 2'b11 || (ws_periodic && !ws_after_reset && !ws_enable_start && c - ws_begin == 269)) begin
          ws_state = 0;
          ws_release = c;
          ws_count++;
          seen_new_write = 0;
          if (c - ws_begin > ws_limit + (ws_after_reset ? 40 : 0)) bench_fail($sformatf("window start held the throttles %0d cycles", c - ws_begin));
          // a start that ENABLE begins ignores activates up to B+268; those at B+269 and B+270 are errors
          if (ws_enable_start) begin
            if (!ws_after_reset && c - ws_begin != 269) bench_fail($sformatf("window start for ENABLE held the throttles %0d cycles, not 269", c - ws_begin));
            for (int sc = 0; sc < 2; sc++) begin
              if (seq_act[sc] >= c - 1) begin
                cnt_perr[sc]++;
                perr_flag = 1;
                perr_cycle = c;
              end
              seq_act[sc] = -1;
            end
          end
          ws_enable_start = 0;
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

    // throttle edges
    if (mc_rst_n) begin
      for (int sc = 0; sc < 2; sc++) begin
        thr_run[sc] = thr[sc] ? thr_run[sc] + 1 : 0;
        if (thr[sc] && !thr_hist[sc][0]) begin
          thr_rise[sc] = c;
          thr_rises[sc]++;
        end
        if (!thr[sc] && thr_hist[sc][0]) thr_fall[sc] = c;
      end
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

  // payloads, as built: cleared by mc reset and held while their valid is low
  logic [89:0] trr_last [2];
  logic [42:0] rd_last;
  logic [108:0] wr_last;
  int pay_rst_edges;

  always @(posedge mc_clk) begin
    logic [89:0] trr_now [2];
    logic [42:0] rd_now;
    logic [108:0] wr_now;
    for (int sc = 0; sc < 2; sc++) trr_now[sc] = {trr_bank[sc], trr_row[sc], trr_victim[sc], trr_victim_valid[sc]};
    rd_now = {tbl_rd_addr, tbl_rd_tag};
    wr_now = {tbl_wr_addr, tbl_wr_data, tbl_wr_strb};
    if (!mc_rst_n) pay_rst_edges++;
    else pay_rst_edges = 0;
    if (!mc_rst_n && pay_rst_edges >= 3) begin
      if (trr_now[0] !== 0 || trr_now[1] !== 0 || rd_now !== 0 || wr_now !== 0) bench_fail($sformatf("request or table payload not cleared in mc reset: %h %h %h %h", trr_now[0], trr_now[1], rd_now, wr_now));
    end else if (mc_rst_n && mc_reset_seen) begin
      for (int sc = 0; sc < 2; sc++) if (!trr_valid[sc] && trr_now[sc] !== trr_last[sc]) bench_fail($sformatf("trr%0d payload changed while idle", sc));
      if (!tbl_rd_valid && rd_now !== rd_last) bench_fail("tbl_rd payload changed while idle");
      if (!tbl_wr_valid && wr_now !== wr_last) bench_fail("tbl_wr payload changed while idle");
    end
    for (int sc = 0; sc < 2; sc++) trr_last[sc] = trr_now[sc];
    rd_last = rd_now;
    wr_last = wr_now;
  end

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
      // the outputs may keep their earlier values for two edges of reset, and are known after the third
      // a transfer offered in reset, against the rule, gets three wait states
      if (h_rst_edges >= 3 && h_offer_waits == 0 && (hreadyout !== 1 || hresp !== 0 || hrdata !== 0)) bench_fail($sformatf("hreadyout %b hresp %b hrdata %08h in hclk reset", hreadyout, hresp, hrdata));
      if (h_offer_waits > 0) h_offer_waits--;
      if (hsel === 1 && htrans[1] === 1 && hreadyout === 1) h_offer_waits = 3;
      h_rst_edges++;
      ahb_dphase = 0;
    end else begin
      h_rst_edges = 0;
      // hrdata is zero except in the last cycle of an OKAY read, as built
      if (!(ahb_dphase && ahb_dread && hreadyout && !hresp) && hrdata !== 0) bench_fail($sformatf("hrdata %08h outside a read's last cycle", hrdata));
      if (!ahb_dphase && (hreadyout !== 1 || hresp !== 0)) bench_fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
      ahb_dphase = (ahb_dphase && !hreadyout) || (hsel && hreadyout && htrans[1]);
      if (hsel && hreadyout && htrans[1]) ahb_dread = !hwrite;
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
    item.at = -1;
    item.victim = 0;
    act_q[sc].push_back(item);
  endtask

  task automatic act_force(input int sc, input int bank, input int row, input int gap);
    act_item_t item;
    item.bank = bank;
    item.row = row;
    item.gap = gap;
    item.force_ = 1;
    item.mark = 0;
    item.at = -1;
    item.victim = 0;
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

  // an activate sampled at the end of cycle at, whatever the throttle shows
  task automatic act_at(input int sc, input int bank, input int row, input longint at);
    act_item_t item;
    item.bank = bank;
    item.row = row;
    item.gap = 2;
    item.force_ = 1;
    item.mark = 0;
    item.at = at;
    item.victim = 0;
    act_q[sc].push_back(item);
  endtask

  // table word of a row under the applied TABLE_BASE
  function automatic longint word_addr(input int sc, input int bank, input int row);
    return {model.tbase, sc[0], bank[5:0], row[15:2]};
  endfunction

  function automatic int reads_of(input int sc, input int bank, input int row);
    longint a;
    a = word_addr(sc, bank, row);
    return rd_n.exists(a) ? rd_n[a] : 0;
  endfunction

  function automatic int writes_of(input int sc, input int bank, input int row);
    longint k;
    k = {word_addr(sc, bank, row), row[1:0]};
    return wr_n.exists(k) ? wr_n[k] : 0;
  endfunction

  function automatic int requests_of(input int sc, input int bank, input int row);
    int k;
    k = mkkey(bank, row);
    return req_n[sc].exists(k) ? req_n[sc][k] : 0;
  endfunction

  // waits for a table read of the row's word beyond the first n; returns its tag
  task automatic wait_read(input int sc, input int bank, input int row, input int n, input int limit, output int tag);
    int k;
    k = 0;
    while (reads_of(sc, bank, row) <= n && k < limit) begin
      @(negedge mc_clk);
      k++;
    end
    tag = -1;
    if (reads_of(sc, bank, row) <= n) bench_fail($sformatf("no table read of sc%0d bank %0d row 0x%04h within %0d cycles", sc, bank, row, limit));
    else tag = rd_tag_of[word_addr(sc, bank, row)];
  endtask

  // activates a resident row until it is requested; its count was T less the activates that took
  task automatic expect_count(input int sc, input int bank, input int row, input int count, input string what);
    int need;
    int n;
    int r0;
    int key;
    key = mkkey(bank, row);
    act_wait(sc, 0);
    n = 0;
    while ((!model.row_quiet(sc, key, cyc) || trr_valid[sc]) && n < 2000) begin
      @(negedge mc_clk);
      n++;
    end
    if (model.row_state(sc, key) != 3) begin
      bench_fail($sformatf("%s: sc%0d bank %0d row 0x%04h is not in the cache", what, sc, bank, row));
      return;
    end
    need = model.rt - count;
    r0 = requests_of(sc, bank, row);
    n = 0;
    while (n < need + 2 && requests_of(sc, bank, row) == r0) begin
      act(sc, bank, row, 2);
      act_wait(sc, 0);
      mc_wait(10);
      n++;
    end
    if (requests_of(sc, bank, row) == r0) bench_fail($sformatf("%s: sc%0d row 0x%04h not requested after %0d more activates, expected count %0d", what, sc, row, n, count));
    else if (n != need) bench_fail($sformatf("%s: sc%0d row 0x%04h requested after %0d more activates, so its count was %0d, expected %0d", what, sc, row, n, model.rt - n, count));
  endtask

  // nothing in flight anywhere
  task automatic quiesce(input int limit);
    int n;
    n = 0;
    while (n < limit) begin
      if (act_q[0].size() == 0 && act_q[1].size() == 0 && vic_q[0].size() == 0 && vic_q[1].size() == 0 && rsp_q.size() == 0 && !model.busy()
          && model.pending_requests(0) == 0 && model.pending_requests(1) == 0
          && model.pending_writes(0) == 0 && model.pending_writes(1) == 0
          && trr_valid == 0 && !tbl_wr_valid && !tbl_rd_valid && ws_state == 0) break;
      @(negedge mc_clk);
      n++;
    end
    if (n >= limit) bench_fail($sformatf("not idle after %0d cycles: %0d reads, %0d requests, %0d writes due%s, %0d and %0d activates queued, %0d entries open, trr %b rd %b wr %b",
                                         limit, rsp_q.size(), model.pending_requests(0) + model.pending_requests(1), model.pending_writes(0) + model.pending_writes(1),
                                         model.first_write_due(), act_q[0].size(), act_q[1].size(), model.open_entries(0) + model.open_entries(1), trr_valid, tbl_rd_valid, tbl_wr_valid));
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
    // B ends at the tenth mc_clk edge after the write at the latest, and the throttles are high from B+1
    ws_hi = cyc + 11;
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
    if (runs_left == 0) $finish;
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

    // bring the 768 hot rows in; rows that share a table word are 32 sets apart. Every one
    // misses, so they come one every six cycles to stay clear of the entries kept for victims
    for (int k = 0; k < 6; k++) begin
      int hi [32];
      for (int i = 0; i < 32; i++) hi[i] = i;
      hi.shuffle();
      for (int lo = 0; lo < 4; lo++) begin
        for (int i = 0; i < 32; i++) begin
          act(sc, hb[k / 2], mkrow(hg[k / 2], k % 2, hi[i] * 4 + lo), 6);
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
          item.at = -1;
          item.victim = 0;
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
    // T = 64 keeps every hot row below T, so the workload raises no request and owes no victim
    bring_up(4, 64, 64'd50000000, 16'h0123);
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
    // T = 5 keeps the fills of victim rows, at G + 1, below T
    bring_up(2, 5, 64'd50000000, 16'h0000);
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
      // each hit waits for the victims of the request before it, so that its own is uncontended
      for (int h = 0; h < 4; h++) begin
        act(sc, bank, rb, gaps[$urandom_range(7, 0)]);
        act_wait(sc, 0);
        mc_wait(24);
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
    bring_up(2, 7, 64'd50000000, 16'hfe0d);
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
    addr = word_addr(sc, bank, row);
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
      fork
        alias_refetch(0, w);
        alias_refetch(1, w);
      join
      quiesce(4000);
      check_counters();
      if (w == 0) cfg_write(A_THRESHOLDS, (14 << 16) | 5);
      if (w == 1) cfg_write(A_BASE, 16'h0080);
      fork
        edge_setup(0, w);
        edge_setup(1, w);
      join
      wait_window(20000);
      check_status(perr_flag);
      cfg_write(A_STATUS, 32'h0001_0000);
      perr_flag = 0;
      fork
        edge_check(0, w);
        edge_check(1, w);
      join
    end
    ws_periodic = 0;
    ws_lo = -1;
    finish_run();
  endtask

  // aliased entries of count 0 in the current window read back at G
  task automatic alias_refetch(input int sc, input int w);
    int bank;
    int g;
    int a;
    int b;
    int w0;
    int tag;
    bank = 45;
    g = 2 + w;
    // b lies outside a's victims, which a's request activates
    a = mkrow(g, 0, 20);
    b = mkrow(g, 0, 24);
    preload(sc, bank, a, model.window, 0);
    preload(sc, bank, b, model.window, 0);
    group_below(sc, bank, g);
    act(sc, bank, a, 2);
    act_wait(sc, 0);
    w0 = writes_of(sc, bank, a);
    for (int i = 0; i < 8; i++) begin
      group_below(sc, bank, 20 + i + 8 * w);
      act(sc, bank, mkrow(20 + i + 8 * w, 0, 20), 2);
    end
    act_wait(sc, 0);
    mc_wait(40);
    if (model.row_state(sc, mkkey(bank, a)) == 3) bench_fail($sformatf("bench: sc%0d row 0x%04h not evicted", sc, a));
    if (writes_of(sc, bank, a) != w0) bench_fail($sformatf("sc%0d: clean fresh-split row 0x%04h written back at its eviction", sc, a));
    act(sc, bank, a, 2);
    wait_read(sc, bank, a, reads_of(sc, bank, a), 60, tag);
    mc_wait(2 * lat_max + 60);
    expect_count(sc, bank, a, model.gt + 1, "refetch of an aliased entry");
    act(sc, bank, b, 2);
    wait_read(sc, bank, b, reads_of(sc, bank, b), 60, tag);
    mc_wait(2 * lat_max + 60);
    expect_count(sc, bank, b, model.gt + 1, "first fetch of an aliased entry");
  endtask

  // window-start rows: a hit at T - 1, an error, a group at G - 1
  task automatic edge_setup(input int sc, input int w);
    int bank;
    int o;
    longint lo;
    bank = 46;
    o = (sc + w) % 2;
    group_below(sc, bank, 10 + w);
    group_below(sc, bank, 20 + w);
    for (int i = 0; i < model.rt - model.gt; i++) act(sc, bank, mkrow(20 + w, 0, 81), 2);
    for (int i = 0; i < model.rt - model.gt - 1; i++) act(sc, bank, mkrow(20 + w, 1, 82), 2);
    act_wait(sc, 0);
    while (!model.row_quiet(sc, mkkey(bank, mkrow(20 + w, 1, 82)), cyc)) @(negedge mc_clk);
    mc_wait(20);
    edge_q[sc] = requests_of(sc, bank, mkrow(20 + w, 0, 81));
    edge_qe[sc] = requests_of(sc, bank, mkrow(20 + w, 1, 82));
    lo = ws_lo;
    // the throttles rise at B+1: legal up to B+2 and tracked in the ending window, errors after
    act_at(sc, bank, o ? mkrow(10 + w, 0, 80) : mkrow(20 + w, 0, 81), lo - 2 + o);
    act_at(sc, bank, o ? mkrow(20 + w, 0, 81) : mkrow(10 + w, 0, 80), lo + o);
    act_at(sc, bank, mkrow(20 + w, 1, 82), lo + 2 + o);
    perr_flag = 1;
  endtask

  int edge_q [2];
  int edge_qe [2];

  // after the start: the trailing hit was requested, the error was not, and both rows miss again
  task automatic edge_check(input int sc, input int w);
    int bank;
    int f;
    int h;
    int tag;
    bank = 46;
    f = mkrow(10 + w, 0, 80);
    h = mkrow(20 + w, 0, 81);
    if (requests_of(sc, bank, h) != edge_q[sc] + 1) bench_fail($sformatf("sc%0d: the hit at a window start on row 0x%04h at T - 1 gave %0d requests", sc, h, requests_of(sc, bank, h) - edge_q[sc]));
    if (requests_of(sc, bank, mkrow(20 + w, 1, 82)) != edge_qe[sc]) bench_fail($sformatf("sc%0d: a protocol error at a window start was requested", sc));
    group_below(sc, bank, 10 + w);
    act(sc, bank, mkrow(10 + w, 2, 70), 2);
    group_below(sc, bank, 20 + w);
    act(sc, bank, mkrow(20 + w, 2, 71), 2);
    act(sc, bank, f, 2);
    wait_read(sc, bank, f, reads_of(sc, bank, f), 60, tag);
    mc_wait(2 * lat_max + 60);
    expect_count(sc, bank, f, model.gt + 1, "row of a fresh split at a window start");
    act(sc, bank, h, 2);
    wait_read(sc, bank, h, reads_of(sc, bank, h), 60, tag);
    mc_wait(2 * lat_max + 60);
    expect_count(sc, bank, h, model.gt + 1, "row hit at a window start");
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

  // the counts of all eight ways of a set on each cache macro, read back from the macro: every eviction
  // follows a hit on another word of that macro, so its victim never comes from the forwarding register,
  // and the second round writes each way with the inverse of its first count
  task automatic macro_words(input int sc);
    int bank;
    int sets [2];
    int counts [8];
    int breaker [2];
    bank = 24;
    sets = '{76, 81};
    counts = '{682, 341, 240, 783, 204, 819, 455, 568};
    for (int y = 0; y < 2; y++) begin
      breaker[y] = mkrow(y, 0, 120 + y);
      group_below(sc, bank, y);
      act(sc, bank, breaker[y], 2);
    end
    for (int round = 0; round < 2; round++) begin
      for (int g = 2 + 2 * round; g < 4 + 2 * round; g++) begin
        group_below(sc, bank, g);
        act(sc, bank, mkrow(g, 0, 124), 2);
      end
      act_wait(sc, 0);

      // fills in way order, one read at a time
      for (int w = 0; w < 8; w++) begin
        for (int y = 0; y < 2; y++) begin
          int row;
          int tag;
          row = mkrow(2 + 2 * round + w / 4, w % 4, sets[y]);
          preload(sc, bank, row, model.window, (round == 0 ? counts[w] : counts[w] ^ 10'h3ff) - 1);
          act(sc, bank, row, 2);
          wait_read(sc, bank, row, reads_of(sc, bank, row), 60, tag);
        end
      end
      mc_wait(lat_max + 60);

      // evictions in way order by fresh splits
      for (int w = 0; w < 8; w++) begin
        for (int y = 0; y < 2; y++) begin
          int g;
          g = 8 + 16 * round + 8 * y + w;
          group_below(sc, bank, g);
          act(sc, bank, breaker[y], 2);
          act(sc, bank, mkrow(g, 0, sets[y]), 2);
          act_wait(sc, 0);
        end
      end
      mc_wait(40);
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
    quiesce(2000);
    fork
      forward_stream(0);
      forward_stream(1);
    join
    quiesce(2000);
    cfg_write(A_THRESHOLDS, (1023 << 16) | 2);
    restart_window();
    fork
      macro_words(0);
      macro_words(1);
    join
    finish_run();
  endtask

  // brings a group to one below GROUP_THRESHOLD on rows of set 100 and up
  task automatic group_below(input int sc, input int bank, input int group);
    for (int i = 0; i < model.gt - 1 - model.group_count(sc, bank, mkrow(group, 0, 0)); i++) act(sc, bank, mkrow(group, 3, 100 + i), 2);
  endtask

  // forwarding cases of the pipeline, each with its count read back at the port
  task automatic forward_stream(input int sc);
    int bank;
    int gt;
    int rt;
    int a;
    int x;
    int q0;
    int nh;
    int sp [3];
    sp = '{2, 4, 6};
    bank = 50;
    gt = model.gt;
    rt = model.rt;

    // one row at every pair of spacings from 2, 4 and 6
    a = mkrow(0, 0, 33);
    group_below(sc, bank, 0);
    act(sc, bank, a, 2);
    act_wait(sc, 0);
    mc_wait(20);
    q0 = requests_of(sc, bank, a);
    nh = 0;
    for (int i = 0; i < 9; i++) begin
      act(sc, bank, a, 2);
      act(sc, bank, a, sp[i / 3]);
      act(sc, bank, a, sp[i % 3]);
      act_wait(sc, 0);
      mc_wait(20);
      nh += 3;
    end
    if (requests_of(sc, bank, a) - q0 != (gt + nh) / rt) bench_fail($sformatf("sc%0d row 0x%04h: %0d requests for %0d hits", sc, a, requests_of(sc, bank, a) - q0, nh));
    expect_count(sc, bank, a, (gt + nh) % rt, "hits at spacings 2, 4, 6");

    // a miss between two hits on one cache macro, in the hit's set and in another set of the macro
    x = mkrow(1, 0, 40);
    group_below(sc, bank, 1);
    act(sc, bank, x, 2);
    act_wait(sc, 0);
    mc_wait(20);
    q0 = requests_of(sc, bank, x);
    nh = 0;
    for (int v = 0; v < 4; v++) begin
      int y;
      int n0;
      int tag;
      y = v < 2 ? mkrow(1, 1 + v, 40) : mkrow(1, v - 1, 43 + 4 * v);
      n0 = reads_of(sc, bank, y);
      act(sc, bank, x, 2);
      act(sc, bank, y, 2);
      act(sc, bank, x, v % 2 ? 4 : 2);
      nh += 2;
      wait_read(sc, bank, y, n0, 60, tag);
      mc_wait(160);
      expect_count(sc, bank, y, gt + 1, "miss between two hits");
    end
    if (requests_of(sc, bank, x) - q0 != (gt + nh) / rt) bench_fail($sformatf("sc%0d row 0x%04h: %0d requests for %0d hits around misses", sc, x, requests_of(sc, bank, x) - q0, nh));
    expect_count(sc, bank, x, (gt + nh) % rt, "hits around a miss");

    // two activates to one group 2, 4 or 6 cycles apart across its split
    for (int v = 0; v < 5; v++) begin
      int g;
      int p;
      int q;
      int n0;
      int tag;
      g = 10 + v;
      p = mkrow(g, 0, 60);
      q = v < 3 ? p : mkrow(g, 1, v == 3 ? 60 : 61);
      group_below(sc, bank, g);
      n0 = reads_of(sc, bank, q);
      act(sc, bank, p, 2);
      act(sc, bank, q, sp[v % 3]);
      act_wait(sc, 0);
      mc_wait(20);
      if (q == p) expect_count(sc, bank, p, gt + 1, "activate after the split");
      else wait_read(sc, bank, q, n0, 40, tag);
    end
    mc_wait(200);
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

  // one row kept tRC (38 cycles) apart, with other activates at full rate in between;
  // margin is the fill margin that the specification states for the traffic
  task automatic trc_hammer(input int sc, input int bank, input int row, input int n, input int fill_bank [$], input int fill_row [$], input int margin);
    model.mark_trc(sc, mkkey(bank, row), margin);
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
      phase = $sformatf("hammer, window %0d", w);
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
      if (w == 1) begin
        cfg_write(A_THRESHOLDS, (12 << 16) | 2);
        cfg_write(A_WINDOW, 50000000);
      end
      wait_window(20000);
    end
    // the realistic case: the row tRC apart, the other activates spread over both cache macros
    phase = "tRC hammer";
    fork
      trc_phase(0);
      trc_phase(1);
    join
    quiesce(4000);
    phase = "fills";
    fork
      fill_phase(0);
      begin
        mc_wait(41);
        fill_phase(1);
      end
    join
    finish_run();
  endtask

  // a held response released in cycle at
  task automatic release_at(input int tag, input longint at);
    rsp_hold_until[tag] = at;
    while (cyc <= at + 1) @(negedge mc_clk);
    if (rsp_at[tag] != at) bench_fail($sformatf("bench: response tag %0d given in cycle %0d, not %0d", tag, rsp_at[tag], at));
  endtask

  task automatic fill_phase(input int sc);
    int ga;
    ga = model.gt;

    // the entry is freed as its response returns: B activates on the response cycle and 2, 4, 6 later
    for (int v = 0; v < 4; v++) begin
      int bank;
      int a;
      int b;
      int tag;
      int n0;
      longint r;
      bank = 20 + v;
      a = mkrow(0, 0, 0);
      b = mkrow(0, 1, 0);
      for (int i = 0; i < ga; i++) act(sc, bank, a, 2);
      n0 = reads_of(sc, bank, b);
      act(sc, bank, b, 2);
      act(sc, bank, b, 2);
      wait_read(sc, bank, b, n0, 100, tag);
      rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
      mc_wait(130);
      r = cyc + 6;
      for (int k = 0; k < 4; k++) act_at(sc, bank, b, r + v - 1 + 2 * k);
      release_at(tag, r);
      act_wait(sc, 0);
      mc_wait(40);
      expect_count(sc, bank, b, ga + 6, "fill at an activate");
      if (reads_of(sc, bank, b) != n0 + 1) bench_fail($sformatf("sc%0d row 0x%04h of bank %0d read %0d times around one fill", sc, b, bank, reads_of(sc, bank, b) - n0));
    end

    // a fill between two hits on its set: A just before and just after B's fill
    for (int v = 0; v < 4; v++) begin
      int bank;
      int a;
      int b;
      int tag;
      int n0;
      longint r;
      bank = 30 + v;
      a = mkrow(0, 0, 4);
      b = mkrow(0, 1, 4);
      for (int i = 0; i < ga; i++) act(sc, bank, a, 2);
      n0 = reads_of(sc, bank, b);
      act(sc, bank, b, 2);
      act(sc, bank, b, 2);
      wait_read(sc, bank, b, n0, 100, tag);
      rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
      mc_wait(130);
      r = cyc + 8;
      for (int k = 0; k < 5; k++) act_at(sc, bank, a, r + v - 4 + 4 * k);
      release_at(tag, r);
      act_wait(sc, 0);
      mc_wait(40);
      expect_count(sc, bank, a, ga + 5, "hits around a fill");
      expect_count(sc, bank, b, ga + 2, "fill between hits");
    end

    // saturation: a fill sum above 1023 and a pending count above 1023
    begin
      int bank;
      int s1;
      int s2;
      int tag;
      int q0;
      bank = 40;
      s1 = mkrow(1, 0, 10);
      s2 = mkrow(1, 1, 12);
      preload(sc, bank, s1, model.window, 1000);
      for (int i = 0; i < ga; i++) act(sc, bank, mkrow(1, 2, 11), 2);
      act(sc, bank, s1, 2);
      wait_read(sc, bank, s1, 0, 100, tag);
      rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
      for (int i = 0; i < 29; i++) act(sc, bank, s1, 2);
      act_wait(sc, 0);
      mc_wait(130);
      q0 = requests_of(sc, bank, s1);
      rsp_hold_until[tag] = 0;
      mc_wait(60);
      if (requests_of(sc, bank, s1) != q0 + 1) bench_fail($sformatf("sc%0d: a fill of 1000 + 30 activates sent no request", sc));
      expect_count(sc, bank, s1, 0, "fill sum saturated");

      // the pending count stops at 1 + J: the joins past it fall back and it restarts at 0, so
      // 2 (1 + J) + 3 activates give two requests and leave a pending count of 1
      act(sc, bank, s2, 2);
      wait_read(sc, bank, s2, 0, 100, tag);
      rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
      for (int i = 0; i < 2 * (1 + act_ref_model::JOIN_LIMIT) + 2; i++) begin
        act(sc, bank, s2, 2);
        act_wait(sc, 4);
      end
      act_wait(sc, 0);
      mc_wait(130);
      q0 = requests_of(sc, bank, s2);
      if (q0 != 2) bench_fail($sformatf("sc%0d: %0d requests for %0d activates joining one held fill", sc, q0, 2 * (1 + act_ref_model::JOIN_LIMIT) + 3));
      rsp_hold_until[tag] = 0;
      mc_wait(60);
      if (requests_of(sc, bank, s2) != q0) bench_fail($sformatf("sc%0d: a fill with a restarted pending count sent a request", sc));
      expect_count(sc, bank, s2, ga + 1, "pending count restarted at the join cap");
    end

    // two responses with different stored counts two cycles apart: each fill keeps its own base
    begin
      int p;
      int q;
      int tp;
      int tq;
      longint r;
      p = mkrow(2, 0, 20);
      q = mkrow(2, 1, 21);
      preload(sc, 41, p, model.window, 5);
      preload(sc, 41, q, model.window, 9);
      group_below(sc, 41, 2);
      act(sc, 41, mkrow(2, 2, 30), 2);
      act(sc, 41, p, 2);
      act(sc, 41, q, 2);
      wait_read(sc, 41, p, 0, 100, tp);
      rsp_hold_until[tp] = 64'h7fff_ffff_ffff;
      wait_read(sc, 41, q, 0, 100, tq);
      rsp_hold_until[tq] = 64'h7fff_ffff_ffff;
      mc_wait(130);
      r = cyc + 4;
      rsp_hold_until[tq] = r + 2;
      release_at(tp, r);
      mc_wait(40);
      expect_count(sc, 41, p, 6, "fill of the first of two responses");
      expect_count(sc, 41, q, 10, "fill of the second of two responses");
    end

    // the victims of the probes' requests hold the lowest entries for a read latency
    begin
      int n;
      n = 0;
      while ((model.open_entries(sc) != 0 || vic_q[sc].size() != 0) && n < 1000) begin
        @(negedge mc_clk);
        n++;
      end
      if (n >= 1000) bench_fail($sformatf("sc%0d: %0d miss entries still open 1000 cycles after the probes", sc, model.open_entries(sc)));
    end

    // the row's lane of a word whose four entries differ, for entries 0 to 3
    group_below(sc, 42, 3);
    act(sc, 42, mkrow(3, 2, 60), 2);
    group_below(sc, 42, 4);
    act(sc, 42, mkrow(4, 2, 60), 2);
    // one word for each entry, eight rows apart. The other three rows of each word are fetched
    // first, one word at a time, so that the victims of a probe's request hit them instead of
    // reading the word together with the row under test
    for (int w = 0; w < 4; w++) for (int l = 0; l < 4; l++) preload(sc, 42, mkrow(3, 0, 40 + 8 * w + l), model.window, 3 + l);
    act_wait(sc, 0);
    for (int n = 0; n < 3; n++) begin
      for (int w = 0; w < 4; w++) act(sc, 42, mkrow(3, 0, 40 + 8 * w + ((w + 2 + n) % 4)), 2);
      act_wait(sc, 0);
      mc_wait(lat_max + 40);
    end
    for (int k = 0; k < 4; k++) begin
      int held [$];
      int tag;
      int l;
      l = (k + 1) % 4;
      for (int i = 0; i < k; i++) begin
        act(sc, 42, mkrow(4, 0, 8 * (4 * k + i)), 2);
        wait_read(sc, 42, mkrow(4, 0, 8 * (4 * k + i)), 0, 100, tag);
        rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
        held.push_back(tag);
      end
      act(sc, 42, mkrow(3, 0, 40 + 8 * k + l), 2);
      wait_read(sc, 42, mkrow(3, 0, 40 + 8 * k + l), reads_of(sc, 42, mkrow(3, 0, 40 + 8 * k + l)), 100, tag);
      if (tag % 32 != k) bench_fail($sformatf("bench: sc%0d miss took entry %0d, not %0d", sc, tag % 32, k));
      mc_wait(lat_max + 40);
      expect_count(sc, 42, mkrow(3, 0, 40 + 8 * k + l), 4 + l, "fill from one lane of a word");
      foreach (held[i]) rsp_hold_until[held[i]] = 0;
      mc_wait(lat_max + 40);
    end
  endtask

  task automatic trc_phase(input int sc);
    int fb [$];
    int fr [$];
    act(sc, 12 + sc, mkrow(5, 3, 0), 2);
    act(sc, 12 + sc, mkrow(5, 3, 1), 2);
    // the other activates spread over 24 rows, so that each of their victims stays below T: with
    // fewer rows the victims reach T themselves and raise requests faster than the queue drains,
    // which the victim_cascade run checks on its own
    for (int i = 0; i < 24; i++) begin
      fb.push_back(12 + sc);
      fr.push_back(mkrow(5, i / 6, 64 + 9 * (i % 6)));
    end
    for (int i = 0; i < fb.size(); i++) begin
      act(sc, fb[i], fr[i], 2);
      act_wait(sc, 0);
      mc_wait(8);
    end
    mc_wait(200);
    trc_hammer(sc, 12 + sc, mkrow(5, 2, 9 + sc), 60, fb, fr, 4);
  endtask

  // window start while reads are slow; old writes leave first

  task automatic run_window_slow();
    longint t_ws;
    int tag_b;
    int tag_c;
    int n0;
    int wb0;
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
      // dirty rows of nine groups in set 50, the ninth evicts the first
      for (int g = 0; g < 9; g++) begin
        act(sc, 3, mkrow(g, 0, 90 + sc), 2);
        act(sc, 3, mkrow(g, 1, 50), 2);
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
    cfg_write(A_WINDOW, 20000);
    phase = "evictions and slow misses";
    // hold the write-backs, then evict and miss shortly before the window start
    while (cyc < t_ws - 900) @(negedge mc_clk);
    wr_mode = 1;
    wb0 = writes_of(0, 3, mkrow(1, 1, 50));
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
    // two misses whose responses are held across the window start
    act(0, 4, mkrow(0, 2, 20), 2);
    act(0, 4, mkrow(0, 2, 20), 2);
    wait_read(0, 4, mkrow(0, 2, 20), 0, 200, tag_b);
    rsp_hold_until[tag_b] = 64'h7fff_ffff_ffff;
    tag_watch[tag_b] = 1;
    act(1, 4, mkrow(1, 2, 24), 2);
    wait_read(1, 4, mkrow(1, 2, 24), 0, 200, tag_c);
    rsp_hold_until[tag_c] = 64'h7fff_ffff_ffff;
    tag_watch[tag_c] = 1;
    act_wait(0, 0);
    act_wait(1, 0);
    if (tbl_wr_valid !== 1 || writes_of(0, 3, mkrow(1, 1, 50)) != wb0) bench_fail("window_slow: the dirty evictions are not held at the port");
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
        act(sc, 3, mkrow(g, 1, 94), 2);
      end
      act(sc, 3, mkrow(0, 1, 50), 2);
      act(sc, 3, mkrow(1, 1, 50), 2);
      act(sc, 3, mkrow(2, 1, 50), 2);
      // new-window evictions of dirty ways queue behind the old ones
      for (int g = 3; g < 12; g++) begin
        act(sc, 3, mkrow(g, 0, 90 + sc), 2);
        act(sc, 3, mkrow(g, 1, 94), 2);
        act(sc, 3, mkrow(g, 1, 94), 2);
      end
    end
    // the stale entry's row again: a new entry and a new read with another tag
    n0 = reads_of(0, 4, mkrow(0, 2, 20));
    for (int i = 0; i < 4; i++) act(0, 4, mkrow(0, 2, 20), 2);
    mc_wait(600);
    if (reads_of(0, 3, mkrow(1, 1, 50)) != 0) bench_fail("window_slow: a row was read while its write-back was held");
    wr_mode = 0;
    act_wait(0, 0);
    act_wait(1, 0);
    begin
      int tag;
      wait_read(0, 4, mkrow(0, 2, 20), n0, 100, tag);
      if (tag == tag_b) bench_fail($sformatf("window_slow: tag %0d reused before its stale response", tag));
    end
    mc_wait(300);
    stale_release(tag_b);
    mc_wait(100);
    expect_count(0, 4, mkrow(0, 2, 20), model.gt + 4, "row of a stale entry");
    // every other entry cycles while one stays stale
    phase = "entries cycled";
    fork
      cycle_entries(0);
      cycle_entries(1);
    join
    stale_release(tag_c);
    mc_wait(100);
    begin
      int tag;
      n0 = reads_of(1, 4, mkrow(1, 2, 24));
      act(1, 4, mkrow(1, 2, 24), 2);
      wait_read(1, 4, mkrow(1, 2, 24), n0, 100, tag);
      mc_wait(200);
      expect_count(1, 4, mkrow(1, 2, 24), model.gt + 1, "row of a stale response");
    end
    // writes of one row across the window start: the old one first, the table ends with the new window
    phase = "write order";
    for (int sc = 0; sc < 2; sc++) begin
      act(sc, 3, mkrow(1, 1, 50), 2);
      for (int g = 12; g < 20; g++) begin
        act(sc, 3, mkrow(g, 0, 90 + sc), 2);
        act(sc, 3, mkrow(g, 1, 50), 2);
      end
    end
    act_wait(0, 0);
    act_wait(1, 0);
    quiesce(4000);
    for (int sc = 0; sc < 2; sc++) begin
      int wins [$];
      longint k;
      logic [63:0] word;
      k = {word_addr(sc, 3, mkrow(1, 1, 50)), 2'(mkrow(1, 1, 50))};
      foreach (wr_log_key[i]) if (wr_log_key[i] == k) wins.push_back(wr_log_win[i]);
      if (wins.size() != 2 || wins[0] != model.window - 1 || wins[1] != model.window)
        bench_fail($sformatf("sc%0d row 0x%04h: write-backs of windows %p, expected %0d then %0d", sc, mkrow(1, 1, 50), wins, model.window - 1, model.window));
      word = tbl_mem[word_addr(sc, 3, mkrow(1, 1, 50))];
      if (word[16 * (mkrow(1, 1, 50) & 3) + 10 +: 6] != model.window) bench_fail($sformatf("sc%0d: the table ends with window %0d for row 0x%04h", sc, word[16 * (mkrow(1, 1, 50) & 3) + 10 +: 6], mkrow(1, 1, 50)));
    end
    ws_periodic = 0;
    ws_lo = -1;

    // the window number wraps after 64 starts
    phase = "window number wrap";
    window_wrap();
    check_status(perr_flag);
    finish_run();
  endtask

  // an entry written back 64 window starts earlier carries the current window number again
  task automatic window_wrap();
    int z;
    int w0;
    int c;
    z = mkrow(40, 0, 44);
    c = model.gt + 2;
    for (int sc = 0; sc < 2; sc++) begin
      group_below(sc, 12, 40);
      for (int i = 0; i < 3; i++) act(sc, 12, z, 2);
      for (int g = 41; g < 49; g++) begin
        group_below(sc, 12, g);
        act(sc, 12, mkrow(g, 0, 44), 2);
      end
    end
    act_wait(0, 0);
    act_wait(1, 0);
    quiesce(2000);
    for (int sc = 0; sc < 2; sc++) if (writes_of(sc, 12, z) != 1) bench_fail($sformatf("bench: sc%0d row 0x%04h written back %0d times", sc, z, writes_of(sc, 12, z)));
    w0 = model.window;
    // refetch in windows one bit away and in the same window
    for (int k = 1; k <= 64; k++) begin
      int x;
      restart_window();
      x = (model.window ^ w0) & 63;
      if (x == 0 || (x & (x - 1)) == 0) begin
        for (int sc = 0; sc < 2; sc++) begin
          int tag;
          group_below(sc, 12, 40);
          act(sc, 12, mkrow(40, 1, 45), 2);
          act(sc, 12, z, 2);
          wait_read(sc, 12, z, reads_of(sc, 12, z), 60, tag);
        end
        mc_wait(2 * lat_max + 60);
        for (int sc = 0; sc < 2; sc++) expect_count(sc, 12, z, x == 0 ? c + 1 : model.gt + 1, x == 0 ? "entry of the window 64 starts earlier" : "entry of another window");
      end
    end
    if (model.window != w0) bench_fail($sformatf("bench: window %0d after 64 starts from %0d", model.window, w0));
  endtask

  // gives a stale response that was held back
  task automatic stale_release(input int tag);
    longint t0;
    t0 = cyc;
    rsp_hold_until[tag] = 0;
    while (rsp_at[tag] < t0 && cyc < t0 + 200) @(negedge mc_clk);
    if (rsp_at[tag] < t0) bench_fail($sformatf("bench: stale response tag %0d not given", tag));
    tag_watch[tag] = 0;
  endtask

  // misses held until the throttle rises, so that every free entry is taken
  task automatic cycle_entries(input int sc);
    bit used [32];
    int n;
    int first;
    for (int g = 0; g < 4; g++) for (int i = 0; i < model.gt; i++) act(sc, 5, mkrow(g, 0, 100 + g), 2);
    act_wait(sc, 0);
    mc_wait(20);
    first = rd_log_at.size();
    rsp_release[sc] = 64'h7fff_ffff_ffff;
    for (int i = 0; i < 40; i++) act(sc, 5, mkrow(i % 4, (i / 4) % 4, 4 * (i / 16) + (i % 2)), 2);
    while (act_q[sc].size() > 0 && !(throttle[sc] && thr_hist[sc][1])) @(negedge mc_clk);
    mc_wait(40);
    rsp_release[sc] = 0;
    act_wait(sc, 0);
    mc_wait(300);
    for (int i = first; i < rd_log_at.size(); i++) if (rd_log_tag[i][5] == sc) used[rd_log_tag[i][4:0]] = 1;
    n = 0;
    foreach (used[i]) n += used[i];
    if (n < 31) bench_fail($sformatf("window_slow: sc%0d used %0d miss entries while one was stale", sc, n));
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
    // the group's first row is fetched too, so that the activates of bp_load hit it. Had they
    // missed while the held fills keep the entries at the victims' reserve, each would take an
    // entry or fall back depending on the marked activates in flight
    for (int g = 0; g < 8; g++) act(sc, bank, mkrow(g, 0, 2 * g), 2);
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
    // twelve fresh splits in one set, each hit once, evict four dirty ways into the held write queue
    for (int i = 0; i < 12; i++) begin
      act(sc, bank, mkrow(8 + i, 0, 70), 2);
      act(sc, bank, mkrow(8 + i, 1, 71), 2);
      act(sc, bank, mkrow(8 + i, 1, 71), 2);
    end
    // the evicted rows miss again: their reads must wait for their writes
    for (int i = 0; i < 3; i++) act(sc, bank, mkrow(8 + i, 1, 71), 2);
    for (int i = 0; i < 8; i++) act(sc, bank, mkrow(i, 3, 100 + 4 * i), 2);
    for (int i = 0; i < 40; i++) act(sc, bank, mkrow(i % 8, 0, 2 * (i % 8)), 2);
  endtask

  // split groups 0 to 7 of a bank for the rows of entry_rows
  task automatic split_eight(input int sc, input int bank);
    for (int g = 0; g < 8; g++) begin
      group_below(sc, bank, g);
      act(sc, bank, mkrow(g, 0, 120 + g), 2);
    end
    act_wait(sc, 0);
    mc_wait(20);
  endtask

  // misses to rows of distinct words and sets in every entry that an ordinary miss may take, with
  // their responses held; returns the rows and the tags of their reads
  task automatic entry_rows(input int sc, input int bank, input int stored [$], output int rows [$], output int tags [$]);
    rows.delete();
    tags.delete();
    rsp_release[sc] = 64'h7fff_ffff_ffff;
    for (int k = 0; k < 32 - KEPT_ENTRIES; k++) begin
      int row;
      row = mkrow(k % 8, k / 8, 8 + 3 * k);
      preload(sc, bank, row, model.window, stored[k % stored.size()]);
      act(sc, bank, row, 2);
      rows.push_back(row);
    end
    act_wait(sc, 0);
    mc_wait(20);
    foreach (rows[i]) begin
      int tag;
      wait_read(sc, bank, rows[i], 0, 100, tag);
      tags.push_back(tag);
      rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
    end
    rsp_release[sc] = 0;
  endtask

  // every entry that an ordinary miss may take in use: the next misses fall back to requests for
  // their rows, the throttle stays low, and each held fill at T requests once its response comes
  task automatic entry_reserve(input int sc);
    int bank;
    int rows [$];
    int tags [$];
    int stored [$];
    int extra [$];
    int rises;
    bank = 52;
    split_eight(sc, bank);
    stored.push_back(model.rt - 1);
    rises = thr_rises[sc];
    trr_mode[sc] = 1;
    entry_rows(sc, bank, stored, rows, tags);
    for (int k = 0; k < KEPT_ENTRIES; k++) begin
      extra.push_back(mkrow(k, 3, 100 + 3 * k));
      act(sc, bank, extra[k], 2);
    end
    act_wait(sc, 0);
    mc_wait(40);
    if (thr_rises[sc] != rises) bench_fail($sformatf("sc%0d: throttle rose with %0d miss entries in use", sc, rows.size()));
    foreach (extra[k]) if (reads_of(sc, bank, extra[k]) != 0) bench_fail($sformatf("sc%0d: row 0x%04h read with %0d entries free", sc, extra[k], KEPT_ENTRIES));
    trr_mode[sc] = 0;
    // the fallback requests and their victims go first, since owed victims keep queue entries
    begin
      int n;
      n = 0;
      while (n < 2000 && (model.pending_requests(sc) > 0 || trr_valid[sc] || model.owed_count(sc) > 0)) begin
        @(negedge mc_clk);
        n++;
      end
    end
    // one response every 60 cycles, so that each fill's request finds room
    foreach (tags[i]) rsp_hold_until[tags[i]] = cyc + 60 * i;
    quiesce(6000);
    foreach (extra[k]) if (requests_of(sc, bank, extra[k]) != 1) bench_fail($sformatf("sc%0d: fallback row 0x%04h requested %0d times", sc, extra[k], requests_of(sc, bank, extra[k])));
    foreach (rows[i]) if (requests_of(sc, bank, rows[i]) != 1) bench_fail($sformatf("sc%0d: fill of row 0x%04h at T requested %0d times", sc, rows[i], requests_of(sc, bank, rows[i])));
    $display("- sc%0d: %0d miss entries in use, %0d misses fell back, throttle rose %0d times", sc, rows.size(), extra.size(), thr_rises[sc] - rises);
  endtask

  // every entry answered two cycles after the one before it, each with another stored count than its
  // neighbours: each fill takes the base of its own response
  task automatic entry_bases(input int sc);
    int bank;
    int rows [$];
    int tags [$];
    int stored [$];
    longint r;
    bank = 53;
    if (model.rt <= model.gt + 3) bench_fail("bench: entry_bases needs T above G + 3");
    split_eight(sc, bank);
    for (int i = 0; i < 3; i++) stored.push_back(model.gt + i);
    entry_rows(sc, bank, stored, rows, tags);
    r = cyc + 4;
    foreach (tags[i]) rsp_hold_until[tags[i]] = r + 2 * i;
    mc_wait(2 * tags.size() + 40);
    foreach (rows[i]) expect_count(sc, bank, rows[i], model.gt + i % 3 + 1, "fill of one of many back-to-back responses");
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
      item.at = -1;
      item.victim = 0;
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

    // read after a held write, in the port register or in the queue
    phase = "read after write";
    wr_mode = 1;
    fork
      bp_evict(0);
      bp_evict(1);
    join
    mc_wait(150);
    for (int sc = 0; sc < 2; sc++) begin
      if (reads_of(sc, 30, mkrow(1, 0, 30)) != 0 || reads_of(sc, 30, mkrow(2, 0, 40)) != 0) bench_fail($sformatf("sc%0d: a read was offered while the write of an earlier miss's row was held", sc));
    end
    wr_mode = 0;
    fork
      bp_refetch(0);
      bp_refetch(1);
    join

    // the write queue fills behind a held port: fresh splits whose way choice is dirty place
    // nothing, fills replace their write-backs by requests, and the throttle stays low
    phase = "write queue full";
    wr_mode = 1;
    begin
      int rises [2];
      int n;
      for (int sc = 0; sc < 2; sc++) rises[sc] = thr_rises[sc];
      bp_dirty(0, 60, 20, 20);
      bp_dirty(1, 60, 20, 20);
      n = 0;
      while (n < 2000 && (act_q[0].size() > 0 || act_q[1].size() > 0)) begin
        @(negedge mc_clk);
        n++;
      end
      mc_wait(400);
      if (act_q[0].size() > 0 || act_q[1].size() > 0) bench_fail($sformatf("activates held with the write queues full: %0d and %0d queued", act_q[0].size(), act_q[1].size()));
    end
    wr_mode = 0;
    act_wait(0, 0);
    act_wait(1, 0);
    quiesce(4000);

    // fills at T wait on the reserve
    phase = "reserve";
    for (int v = 0; v < 3; v++) begin
      fork
        bp_reserve(0, v);
        bp_reserve(1, v);
      join
      quiesce(4000);
    end

    // a hit and a fill that both reach T in one update stage: the request of cache macro 0 first
    phase = "two requests in one cycle";
    fork
      bp_pair(0);
      bp_pair(1);
    join
    quiesce(4000);

    // round robin at the table port: held reads and writes of both subchannels alternate
    phase = "round robin";
    rd_mode = 1;
    for (int sc = 0; sc < 2; sc++) begin
      act(sc, 45, mkrow(0, 0, 1), 2);
      act(sc, 45, mkrow(0, 0, 2), 2);
      for (int i = 0; i < 4; i++) act(sc, 45, mkrow(0, 1 + i % 3, 8 * i + 16), 2);
    end
    act_wait(0, 0);
    act_wait(1, 0);
    mc_wait(20);
    begin
      int first;
      first = rd_log_tag.size();
      rd_mode = 0;
      mc_wait(60);
      if (rd_log_tag.size() - first != 8) bench_fail($sformatf("round robin: %0d reads after the release, expected 8", rd_log_tag.size() - first));
      for (int i = first + 1; i < rd_log_tag.size(); i++) if (rd_log_tag[i][5] == rd_log_tag[i - 1][5]) bench_fail("round robin: two reads of one subchannel in a row while the other waits");
    end
    quiesce(2000);
    wr_mode = 1;
    bp_dirty(0, 90, 40, 12);
    bp_dirty(1, 90, 40, 12);
    act_wait(0, 0);
    act_wait(1, 0);
    mc_wait(60);
    begin
      int first;
      first = wr_log_key.size();
      wr_mode = 0;
      mc_wait(60);
      if (wr_log_key.size() - first != 8) bench_fail($sformatf("round robin: %0d writes after the release, expected 8", wr_log_key.size() - first));
      for (int i = first + 1; i < wr_log_key.size(); i++) if (wr_log_key[i][22] == wr_log_key[i - 1][22]) bench_fail("round robin: two writes of one subchannel in a row while the other waits");
    end
    quiesce(2000);

    // miss entries in use and freed
    phase = "entries freed one at a time";
    fork
      entry_reserve(0);
      entry_reserve(1);
    join
    quiesce(4000);
    phase = "responses back to back";
    fork
      entry_bases(0);
      entry_bases(1);
    join
    finish_run();
  endtask

  // X and A dirty in set 30, both evicted, then A and C miss
  task automatic bp_evict(input int sc);
    int bank;
    bank = 30;
    for (int g = 0; g < 2; g++) begin
      act(sc, bank, mkrow(g, 1, 31), 2);
      act(sc, bank, mkrow(g, 0, 30), 2);
      act(sc, bank, mkrow(g, 0, 30), 2);
    end
    act(sc, bank, mkrow(2, 1, 31), 2);
    act(sc, bank, mkrow(2, 1, 32), 2);
    for (int g = 10; g < 18; g++) begin
      act(sc, bank, mkrow(g, 1, 33), 2);
      act(sc, bank, mkrow(g, 0, 30), 2);
    end
    act(sc, bank, mkrow(1, 0, 30), 2);
    act(sc, bank, mkrow(2, 0, 40), 2);
    act_wait(sc, 0);
  endtask

  task automatic bp_refetch(input int sc);
    int bank;
    int tag;
    longint k;
    bank = 30;
    k = {word_addr(sc, bank, mkrow(1, 0, 30)), 2'(mkrow(1, 0, 30))};
    wait_read(sc, bank, mkrow(1, 0, 30), 0, 200, tag);
    wait_read(sc, bank, mkrow(2, 0, 40), 0, 200, tag);
    if (!wr_take_at.exists(k)) bench_fail($sformatf("sc%0d: row 0x%04h read with no write-back of it", sc, mkrow(1, 0, 30)));
    else begin
      if (rd_offer_at[word_addr(sc, bank, mkrow(1, 0, 30))] <= wr_take_at[k]) bench_fail($sformatf("sc%0d: row 0x%04h read offered before its write was taken", sc, mkrow(1, 0, 30)));
      if (rd_offer_at[word_addr(sc, bank, mkrow(2, 0, 40))] <= wr_take_at[k]) bench_fail($sformatf("sc%0d: a later read overtook a read held by a write", sc));
    end
    mc_wait(2 * lat_max + 40);
    expect_count(sc, bank, mkrow(1, 0, 30), model.gt + 2, "refetch after a held write");
  endtask

  // n dirty rows placed in one set from group g0 on, so that all beyond eight evict a dirty way
  task automatic bp_dirty(input int sc, input int set, input int g0, input int n);
    for (int g = g0; g < g0 + n; g++) begin
      act(sc, 31, mkrow(g, 1, set + 1), 2);
      act(sc, 31, mkrow(g, 0, set), 2);
      act(sc, 31, mkrow(g, 0, set), 2);
    end
  endtask

  task automatic bp_reserve(input int sc, input int v);
    int hit_req0 [8];
    int below [$];
    int fills [$];
    int tag2;
    int w0;
    int bank;
    int tag;
    int q0;
    int e0;
    longint t0;
    bank = 40;
    // eight rows of cache macro 0 at T - 1, three fills' rows on macro 1 with T - 1 in the table
    for (int i = 0; i < 8; i++) begin
      if (!model.group_split(sc, bank, mkrow(40 + i, 0, 4 * i))) begin
        act(sc, bank, mkrow(40 + i, 1, 4 * i + 1), 2);
        act(sc, bank, mkrow(40 + i, 0, 4 * i), 2);
      end
      while (model.row_count(sc, mkkey(bank, mkrow(40 + i, 0, 4 * i))) + act_q[sc].size() < model.rt - 1) act(sc, bank, mkrow(40 + i, 0, 4 * i), 2);
      act_wait(sc, 0);
      mc_wait(4);
    end
    act(sc, bank, mkrow(50 + v, 1, 5), 2);
    act(sc, bank, mkrow(50 + v, 1, 5), 2);
    for (int j = 0; j < 3; j++) preload(sc, bank, mkrow(50 + v, j, 2), model.window, model.rt - 1);
    // a set of macro 1 full of dirty ways, for a later fill that needs no queue entry
    for (int g = 80 + 8 * v; g < 88 + 8 * v; g++) begin
      act(sc, bank, mkrow(g, 1, 7), 2);
      act(sc, bank, mkrow(g, 0, 6 + 32 * v), 2);
      act(sc, bank, mkrow(g, 0, 6 + 32 * v), 2);
    end
    act(sc, bank, mkrow(104 + v, 1, 9), 2);
    act(sc, bank, mkrow(104 + v, 1, 9), 2);
    act_wait(sc, 0);
    mc_wait(20);
    // eight entries held below the fill's, so that its entry is above 7
    for (int i = 0; i < 8; i++) begin
      int t;
      act(sc, bank, mkrow(50 + v, 2 + i / 4, 64 + 4 * (i % 4)), 2);
      wait_read(sc, bank, mkrow(50 + v, 2 + i / 4, 64 + 4 * (i % 4)), reads_of(sc, bank, mkrow(50 + v, 2 + i / 4, 64 + 4 * (i % 4))), 60, t);
      rsp_hold_until[t] = 64'h7fff_ffff_ffff;
      below.push_back(t);
    end
    trr_mode[sc] = 1;
    for (int j = 0; j < 3; j++) begin
      act(sc, bank, mkrow(50 + v, j, 2), 2);
      wait_read(sc, bank, mkrow(50 + v, j, 2), 0, 60, tag);
      if (tag % 32 < 8) bench_fail($sformatf("bench: sc%0d fill took entry %0d", sc, tag % 32));
      rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
      fills.push_back(tag);
    end
    act(sc, bank, mkrow(104 + v, 0, 6 + 32 * v), 2);
    wait_read(sc, bank, mkrow(104 + v, 0, 6 + 32 * v), 0, 60, tag2);
    rsp_hold_until[tag2] = 64'h7fff_ffff_ffff;
    mc_wait(lat_max + 10);
    q0 = req_log[sc].size();
    e0 = cnt_perr[sc];
    for (int i = 0; i < 8; i++) hit_req0[i] = requests_of(sc, bank, mkrow(40 + i, 0, 4 * i));
    t0 = cyc + 4;
    for (int i = 0; i < 8; i++) act_at(sc, bank, mkrow(40 + i, 0, 4 * i), t0 + 2 * i);
    foreach (fills[j]) rsp_hold_until[fills[j]] = t0 + 4 + 6 * v;
    // held fills are no candidates while the queue is full, so the later fill of their macro goes ahead
    w0 = writes_of(sc, bank, mkrow(80 + 8 * v, 0, 6 + 32 * v));
    rsp_hold_until[tag2] = t0 + 40;
    act_wait(sc, 0);
    mc_wait(100);
    if (writes_of(sc, bank, mkrow(80 + 8 * v, 0, 6 + 32 * v)) != w0 + 1 || wr_take_at[{word_addr(sc, bank, mkrow(80 + 8 * v, 0, 6 + 32 * v)), 2'(6 + 32 * v)}] > t0 + 70)
      bench_fail($sformatf("sc%0d: a fill was held up behind fills that reached T", sc));
    if (cnt_perr[sc] != e0) bench_fail($sformatf("sc%0d: the activates after the reserve was reached were protocol errors", sc));
    if (!throttle[sc]) bench_fail($sformatf("sc%0d: throttle low with the request queue full", sc));
    trr_mode[sc] = 0;
    mc_wait(400);
    // a fill that found no room deferred its request to the row's next hit
    for (int j = 0; j < 3; j++) act(sc, bank, mkrow(50 + v, j, 2), 2);
    act_wait(sc, 0);
    foreach (below[i]) rsp_hold_until[below[i]] = 0;
    quiesce(2000);
    for (int i = 0; i < 8; i++) if (requests_of(sc, bank, mkrow(40 + i, 0, 4 * i)) != hit_req0[i] + 1) bench_fail($sformatf("sc%0d: hit row 0x%04h requested %0d times", sc, mkrow(40 + i, 0, 4 * i), requests_of(sc, bank, mkrow(40 + i, 0, 4 * i)) - hit_req0[i]));
    for (int j = 0; j < 3; j++) if (requests_of(sc, bank, mkrow(50 + v, j, 2)) != 1) bench_fail($sformatf("sc%0d: fill row 0x%04h requested %0d times", sc, mkrow(50 + v, j, 2), requests_of(sc, bank, mkrow(50 + v, j, 2))));
    foreach (below[i]) rsp_hold_until[below[i]] = 0;
  endtask

  task automatic bp_pair(input int sc);
    int bank;
    int f;
    int tag;
    int q0;
    longint t0;
    bank = 41;
    f = mkrow(70, 0, 2);
    for (int i = 0; i < 8; i++) begin
      act(sc, bank, mkrow(60 + i, 1, 4 * i + 1), 2);
      for (int h = 0; h < model.rt - model.gt; h++) act(sc, bank, mkrow(60 + i, 0, 4 * i), 2);
    end
    act(sc, bank, mkrow(70, 1, 5), 2);
    act(sc, bank, mkrow(70, 1, 5), 2);
    preload(sc, bank, f, model.window, model.rt - 1);
    act_wait(sc, 0);
    mc_wait(20);
    act(sc, bank, f, 2);
    wait_read(sc, bank, f, 0, 60, tag);
    rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
    mc_wait(lat_max + 10);
    q0 = req_log[sc].size();
    t0 = cyc + 4;
    // the port is held while the nine requests are queued. A take would owe four victims, and with
    // requests behind it the held head raises the throttle under the later hits
    trr_mode[sc] = 1;
    for (int i = 0; i < 8; i++) act_at(sc, bank, mkrow(60 + i, 0, 4 * i), t0 + 2 * i);
    rsp_hold_until[tag] = t0 + 4;
    act_wait(sc, 0);
    mc_wait(20);
    trr_mode[sc] = 0;
    // the victims of each taken request pace the offers, so the queue order alone is checked
    mc_wait(600);
    if (req_log[sc].size() - q0 < 9) bench_fail($sformatf("sc%0d: %0d requests for eight hits and a fill at T", sc, req_log[sc].size() - q0));
    else begin
      int k;
      k = -1;
      for (int i = q0; i < q0 + 9; i++) if (req_log[sc][i] == mkkey(bank, f)) k = i;
      if (k <= q0 || k == q0 + 8) bench_fail($sformatf("sc%0d: the fill's request is not between the hits' requests", sc));
      else $display("- sc%0d: the fill's request is offered right after the request of the hit in its update stage (%0d of 9)", sc, k - q0 + 1);
    end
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
    // four hot rows in each macro-0 set; sets that share a table word are 32 apart. They all miss,
    // so they come one every six cycles to stay clear of the entries kept for victims
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 64; i++) begin
        int s;
        s = sets[i];
        act(sc, hb[k / 2], mkrow(hg[k / 2], k % 2, s), 6);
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
      // every hot row whose count leaves room for its share of the 1,080 activates here and the 240
      // of two_starved. A hot row at T would raise a request whose victims the queue holds the
      // head for, and that throttle rise is not the pass counter's
      for (int i = 0; i < 256; i++) begin
        int k;
        int row;
        k = i % 4;
        row = mkrow(hg[k / 2], k % 2, sets[(5 * (i / 4)) % 64]);
        if (model.row_count(sc, mkkey(hb[k / 2], row)) + 8 < model.rt) begin
          fb.push_back(hb[k / 2]);
          fr.push_back(row);
        end
      end
      if (fr.size() < 200 || 1320 / fr.size() + 1 >= 8) bench_fail($sformatf("bench: sc%0d has %0d hot rows below T - 8", sc, fr.size()));
      skew_watch[sc] = 1;
      fork
        starve_watch(sc, 40 + sc, mkrow(5, 0, 8));
      join_none
      trc_hammer(sc, 40 + sc, mkrow(5, 0, 8), 60, fb, fr, 5);
      skew_watch[sc] = 0;
      quiesce(4000);
      two_starved(sc, 40 + sc, fb, fr);
    end
  endtask

  bit skew_watch [2];

  // a response taken at the end of cycle r makes its fill ready in r + 3 and a
  // candidate from r + 4, so the W-th passed read slot is in cycle r + 2W + 2 or
  // r + 2W + 3, and the throttle is high from three cycles later
  function automatic bit starve_rise_ok(input int sc, input longint r);
    return thr_rise[sc] >= r + 2 * PASS_SLOTS + 5 && thr_rise[sc] <= r + 2 * PASS_SLOTS + 6;
  endfunction

  // a fill passed over for PASS_SLOTS read slots raises the throttle
  task automatic starve_watch(input int sc, input int bank, input int row);
    int n;
    n = reads_of(sc, bank, row);
    while (skew_watch[sc]) begin
      @(negedge mc_clk);
      // the victims of the row's request share its table word, so only a read while the row
      // itself misses is its own
      if (reads_of(sc, bank, row) > n && model.row_state(sc, mkkey(bank, row)) != 1) n = reads_of(sc, bank, row);
      if (reads_of(sc, bank, row) > n) begin
        int tag;
        int rises;
        int a0;
        longint r;
        n = reads_of(sc, bank, row);
        tag = model.rows[sc][mkkey(bank, row)].tag;
        rises = thr_rises[sc];
        a0 = act_n[sc][mkkey(bank, row)];
        while (rsp_at[tag] < rd_take_at[word_addr(sc, bank, row)]) @(negedge mc_clk);
        r = rsp_at[tag];
        while (thr_rises[sc] == rises && cyc < r + 2 * PASS_SLOTS + 40) @(negedge mc_clk);
        if (thr_rises[sc] == rises) bench_fail($sformatf("sc%0d: fill of row 0x%04h passed over with the throttle low for %0d cycles after its response", sc, row, cyc - r));
        else if (!starve_rise_ok(sc, r))
          bench_fail($sformatf("sc%0d: throttle for the passed-over fill of row 0x%04h rose %0d cycles after its response, expected %0d or %0d", sc, row, thr_rise[sc] - r, 2 * PASS_SLOTS + 5, 2 * PASS_SLOTS + 6));
        else begin
          // the fill has issued once the throttle falls
          while (throttle[sc] && cyc < r + 200) @(negedge mc_clk);
          if (act_n[sc][mkkey(bank, row)] - a0 > STARVED_JOINS) bench_fail($sformatf("sc%0d: %0d activates of row 0x%04h joined its starved fill, stated at most %0d", sc, act_n[sc][mkkey(bank, row)] - a0, row, STARVED_JOINS));
          $display("- sc%0d: %0d activates joined the starved fill of row 0x%04h", sc, act_n[sc][mkkey(bank, row)] - a0, row);
        end
      end
    end
  endtask

  int rises_two [2];
  longint response_two [2];
  longint rise_two [2];
  longint fall_two [2];

  // two fills wait on one cache macro: the throttle stays up until both have issued
  task automatic two_starved(input int sc, input int bank, input int fb [$], input int fr [$]);
    int p;
    int q;
    int tag;
    int rises;
    longint r;
    longint fall;
    p = mkrow(6, 0, 12);
    q = mkrow(6, 1, 16);
    act(sc, bank, mkrow(6, 2, 20), 2);
    act(sc, bank, mkrow(6, 2, 20), 2);
    // only the fill that issues last, q's with the higher entry, reaches T: the victims of a first
    // request would hold the second in the queue, and its offer would no longer show its fill
    preload(sc, bank, p, model.window, model.rt - 3);
    preload(sc, bank, q, model.window, model.rt - 1);
    act_wait(sc, 0);
    mc_wait(20);
    rises = thr_rises[sc];
    rises_two[sc] = -1;
    fall_two[sc] = -1;
    fork
      begin
        // the victims of the request miss and may starve in turn, so the rises and the fall are
        // taken at the request
        longint stop_at;
        stop_at = cyc + 2000;
        while (requests_of(sc, bank, q) == 0 && cyc < stop_at) @(negedge mc_clk);
        mc_wait(3);
        rise_two[sc] = thr_rise[sc];
        fall_two[sc] = thr_fall[sc];
        response_two[sc] = rsp_at[tag];
        rises_two[sc] = thr_rises[sc];
      end
    join_none
    for (int i = 0; i < 240; i++) begin
      if (i == 4) act(sc, bank, p, 2);
      else if (i == 6) act(sc, bank, q, 2);
      else act(sc, fb[i % fb.size()], fr[i % fr.size()], 2);
      act_wait(sc, 4);
      if (i == 7) begin
        act_wait(sc, 0);
        wait_read(sc, bank, p, 0, 100, tag);
      end
    end
    act_wait(sc, 0);
    r = rsp_at[tag];
    while (rises_two[sc] < 0 && cyc < r + 2000) @(negedge mc_clk);
    // the victims' reads reuse the two fills' entries and their tags
    r = response_two[sc];
    if (rises_two[sc] != rises + 1) bench_fail($sformatf("sc%0d: throttle rose %0d times for two passed-over fills", sc, rises_two[sc] - rises));
    else begin
      fall = fall_two[sc];
      if (rise_two[sc] < r + 2 * PASS_SLOTS + 5 || rise_two[sc] > r + 2 * PASS_SLOTS + 6)
        bench_fail($sformatf("sc%0d: throttle for two passed-over fills rose %0d cycles after the first response, expected %0d or %0d", sc, rise_two[sc] - r, 2 * PASS_SLOTS + 5, 2 * PASS_SLOTS + 6));
      // the last fill issues in read cycle s, its request shows in s + 5 and the throttle is low from s + 4
      if (requests_of(sc, bank, p) != 0 || requests_of(sc, bank, q) != 1) bench_fail($sformatf("sc%0d: fills below and at T sent %0d and %0d requests", sc, requests_of(sc, bank, p), requests_of(sc, bank, q)));
      else begin
        longint last;
        last = req_at[sc][mkkey(bank, q)];
        if (last < fall || last > fall + 2) bench_fail($sformatf("sc%0d: throttle fell in cycle %0d, the last waiting fill's request came in cycle %0d", sc, fall, last));
      end
    end
    expect_count(sc, bank, p, model.rt - 2, "first of two passed-over fills");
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
    wd_limit = 60000;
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
    ahb_check(0, A_CTRL, 0, 3'b110, 1, 0, 0, d);
    ahb_check(1, A_BASE, 32'h1, 3'b100, 1, 0, 0, d);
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

    // after a rise of ENABLE nothing is tracked until the first sweep has ended
    enable_ignore();
    check_status(perr_flag);
    check_counters();
    cfg_write(A_STATUS, 32'h0001_0000);
    perr_flag = 0;

    // STATUS reads that wait while the core stops being ready end at once
    status_at_start();
    check_status(0);

    // counts near 1023 in every way of a set of each cache macro
    high_counts();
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

  // rows at T - 1 stay in the cache while ENABLE is low; activates from the ENABLE write on are ignored
  // until the sweep has ended, those at B+269 and B+270 are errors and later ones are tracked
  task automatic enable_ignore();
    int start;
    int q0 [2][4];
    for (int sc = 0; sc < 2; sc++) begin
      for (int i = 0; i < 4; i++) begin
        group_below(sc, 11, 30 + i);
        for (int h = 0; h < model.rt - model.gt; h++) act(sc, 11, mkrow(30 + i, 0, 4 * i + 1), 2);
      end
    end
    act_wait(0, 0);
    act_wait(1, 0);
    quiesce(2000);
    for (int sc = 0; sc < 2; sc++) for (int i = 0; i < 4; i++) q0[sc][i] = requests_of(sc, 11, mkrow(30 + i, 0, 4 * i + 1));
    ctrl_enable = 0;
    cfg_write(A_CTRL, 0);
    mc_wait(12);
    trk_enabled = 0;
    start = ws_count;
    fork
      enable_tracking();
      for (int sc = 0; sc < 2; sc++) begin
        automatic int s = sc;
        fork
          begin
            int k;
            k = 0;
            wait (ahb_busy);
            while (!(ws_count > start && cyc > ws_release + 5)) begin
              if (act_q[s].size() == 0) begin
                act_force(s, 11, mkrow(30 + k % 4, 0, 4 * (k % 4) + 1), 2);
                k++;
              end
              @(negedge mc_clk);
            end
          end
        join_none
      end
    join
    while (!(ws_count > start && cyc > ws_release + 6)) @(negedge mc_clk);
    act_wait(0, 0);
    act_wait(1, 0);
    mc_wait(20);
    for (int sc = 0; sc < 2; sc++) for (int i = 0; i < 4; i++) begin
      if (requests_of(sc, 11, mkrow(30 + i, 0, 4 * i + 1)) != q0[sc][i]) bench_fail($sformatf("sc%0d: an activate before the first sweep after ENABLE rose was tracked", sc));
    end
    if (!perr_flag) bench_fail("bench: no activate at the end of the start that ENABLE began");
  endtask

  task automatic restart_window();
    ctrl_enable = 0;
    cfg_write(A_CTRL, 0);
    mc_wait(12);
    trk_enabled = 0;
    enable_tracking();
  endtask

  task automatic high_counts();
    int gt;
    int rt;
    gt = rf_gt;
    rt = rf_rt;
    cfg_write(A_THRESHOLDS, (1023 << 16) | gt);
    restart_window();
    fork
      high_count_rows(0);
      high_count_rows(1);
    join
    cfg_write(A_THRESHOLDS, (rt << 16) | gt);
    restart_window();
  endtask

  // eight rows filled one after another into the ways of sets 76 and 81, one on each cache macro and
  // clear of each other's victims, then each counted up to 1023
  task automatic high_count_rows(input int sc);
    for (int g = 50; g < 54; g++) begin
      group_below(sc, 13, g);
      act(sc, 13, mkrow(g, 0, 99), 2);
    end
    for (int i = 0; i < 16; i++) preload(sc, 13, mkrow(50 + i / 4, i % 4, 76 + 5 * (i / 8)), model.window, 990 + 2 * (i % 8));
    for (int i = 0; i < 16; i++) begin
      int tag;
      act(sc, 13, mkrow(50 + i / 4, i % 4, 76 + 5 * (i / 8)), 2);
      wait_read(sc, 13, mkrow(50 + i / 4, i % 4, 76 + 5 * (i / 8)), 0, 100, tag);
      mc_wait(lat_max + 20);
    end
    for (int i = 0; i < 16; i++) expect_count(sc, 13, mkrow(50 + i / 4, i % 4, 76 + 5 * (i / 8)), 991 + 2 * (i % 8), "high count");
  endtask

  // a STATUS read started at several points of the ENABLE write that begins a window start
  task automatic status_at_start();
    int aborted;
    aborted = 0;
    for (int k = 0; k < 12; k++) begin
      ctrl_enable = 0;
      cfg_write(A_CTRL, 0);
      mc_wait(12);
      trk_enabled = 0;
      fork
        enable_tracking();
        begin
          bit [31:0] d;
          bit err;
          int waits;
          longint c0;
          longint c1;
          wait (ahb_busy);
          wait (!ahb_busy);
          repeat (k) @(negedge hclk);
          ahb_xfer(0, A_STATUS, 0, 3'b010, d, err, waits, c0, c1);
          if (err || waits > 20) bench_fail($sformatf("STATUS read at a window start: %s after %0d wait states", err ? "ERROR" : "OKAY", waits));
          else if (d == 1) begin
            if (waits > 0) aborted++;
          end else if ((d & ~32'h1) !== {15'h0, perr_flag, 2'b00, model.window[5:0], 8'h00} && (d & ~32'h1) !== {15'h0, perr_flag, 2'b00, 6'(model.window + 1), 8'h00})
            bench_fail($sformatf("STATUS reads 0x%08h at a window start", d));
        end
      join
    end
    if (aborted == 0) bench_fail("bench: no STATUS read was waiting when the core stopped being ready");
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
    // activates on rows the macros still hold, every other cycle until just after tracking begins
    for (int sc = 0; sc < 2; sc++) begin
      automatic int s = sc;
      fork
        begin
          int k;
          int start;
          k = 0;
          start = ws_count;
          mc_wait(2);
          while (!(ws_count > start && cyc > ws_release + 5)) begin
            if (act_q[s].size() == 0) begin
              act_force(s, 14 + s, mkrow(40 + s, k % 4, (5 * k) % 128), 2);
              k++;
            end
            @(negedge mc_clk);
          end
        end
      join_none
    end
    ahb_check(0, 32'h60, 0, 3'b010, 1, 0, 0, d);
    ahb_check(0, A_STATUS, 0, 3'b010, 0, 0, 0, d);
    if (d !== 1) bench_fail($sformatf("STATUS reads 0x%08h after mc reset", d));
    reg_expect(A_THRESHOLDS, (11 << 16) | 4);
    recent[0].delete();
    recent[1].delete();
    traffic_stop = 0;
    wait_window_after_reset();
    mc_wait(10);
    act_wait(0, 0);
    act_wait(1, 0);
    if (!perr_flag) bench_fail("bench: no activate at the end of the start after mc reset");
    check_status(perr_flag);
    check_counters();
    cfg_write(A_STATUS, 32'h0001_0000);
    perr_flag = 0;
    if (model.gt != 4 || model.rt != 11) bench_fail("mc_reset: thresholds written in reset not applied");
    fork
      rand_traffic(0, p0, 500, 60, 11, 3);
      rand_traffic(1, p1, 500, 60, 11, 3);
    join
    trr_mode[0] = 0;
    trr_mode[1] = 0;
    wr_mode = 0;

    // test_mode takes the reset straight from the pin, so the core leaves reset two edges earlier
    phase = "reset in test mode";
    quiesce(4000);
    test_mode = 1;
    #(mc_period * 0.3);
    mc_rst_n = 0;
    mc_wait(6);
    #(mc_period * 0.2);
    mc_rst_n = 1;
    wait_window_after_reset();
    test_mode = 0;
    fork
      rand_traffic(0, p0, 200, 60, 11, 3);
      rand_traffic(1, p1, 200, 60, 11, 3);
    join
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
        // a transfer offered in reset is not taken, and ends with OKAY after three wait states
        hsel = 1;
        haddr = A_CTRL;
        htrans = 2'b10;
        hwrite = 1;
        hsize = 3'b010;
        @(negedge hclk);
        hsel = 0;
        htrans = 2'b00;
        hwdata = 0;
        waits = 0;
        while (!hreadyout && waits < 10) begin
          @(negedge hclk);
          waits++;
        end
        if (waits != 3 || hresp) bench_fail($sformatf("transfer offered in hclk reset: %0d wait states, hresp %b", waits, hresp));
        repeat (4) @(negedge hclk);
        // a write sampled at the first edge after the release is taken and held for the read-back
        wait (!ahb_busy);
        ahb_busy = 1;
        #0.6;
        hresetn = 1;
        h_rise = hcyc;
        hsel = 1;
        haddr = A_THRESHOLDS;
        htrans = 2'b10;
        hwrite = 1;
        hsize = 3'b010;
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
        if (hcyc - h_rise > 56) bench_fail($sformatf("first write after hclk reset ends %0d hclk cycles after the release", hcyc - h_rise));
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

    // both resets, mc_rst_n released first
    phase = "both resets, core first";
    quiesce(4000);
    ws_periodic = 0;
    ws_lo = -1;
    #(mc_period * 0.3);
    mc_rst_n = 0;
    hresetn = 0;
    mc_wait(8);
    rf_ctrl = 0;
    rf_gt = 64;
    rf_rt = 256;
    rf_wc = 25600000;
    rf_tb = 0;
    ctrl_enable = 0;
    trk_enabled = 0;
    mc_rst_n = 1;
    mc_wait(60);
    if (throttle != 2'b11) bench_fail($sformatf("throttles %b while the core waits for the register file", throttle));
    @(negedge hclk);
    hresetn = 1;
    wait_release(120);
    reg_expect(A_CTRL, 0);
    reg_expect(A_THRESHOLDS, 32'h0100_0040);
    reg_expect(A_WINDOW, 32'd25600000);
    reg_expect(A_BASE, 0);
    check_status(0);
    // tracking stays disabled
    for (int i = 0; i < 40; i++) act(i % 2, 50, mkrow(60, i % 4, 7 * i % 128), 2);
    act_wait(0, 0);
    act_wait(1, 0);
    mc_wait(200);
    if (throttle != 0) bench_fail($sformatf("throttles %b with tracking disabled after both resets", throttle));
    finish_run();
  endtask

  // tables in each other's DRAM

  // the design stands once in the bench, so each subchannel stands for one tracker and the
  // other subchannel for the channel that holds its table. A table read or write of one side
  // completes only after the other side's scheduler has opened the table row with an
  // activate, which obeys that side's throttle and is tracked there like any activate
  localparam int XC_TABLE_BANK = 48;
  localparam int XC_ACCESS_CYCLES = 110;
  localparam int XC_RESPONSE_LIMIT = 20000;
  localparam int XC_STALL_LIMIT = 8000;
  // a scheduler that serves its own activates first can spend both blind budgets, and then the
  // next window start frees them
  localparam int XC_WINDOW_CYCLES = 6000;

  typedef struct {
    bit write;
    int tag;
    int bank;
    int row;
  } xc_access_t;

  bit xc_on;
  xc_access_t xc_pend [2][$];
  bit xc_queued [2];
  bit xc_wr_pending;
  longint xc_last_progress;

  // 1,024 table words share a DRAM row
  function automatic xc_access_t xc_access(input bit write, input int tag, input bit [36:0] addr);
    xc_access_t a;
    bit [26:0] page;
    page = addr[36:10];
    a.write = write;
    a.tag = tag;
    a.bank = XC_TABLE_BANK + page[3:0];
    a.row = page[19:4];
    return a;
  endfunction

  always @(posedge mc_clk) begin
    if (xc_on && mc_rst_n) begin
      if (act_valid != 0 || tbl_rsp_valid) xc_last_progress = cyc;
      if (tbl_rd_valid && tbl_rd_ready) xc_pend[1 - tbl_rd_tag[5]].push_back(xc_access(0, tbl_rd_tag, tbl_rd_addr));
      if (tbl_wr_valid && tbl_wr_ready) begin
        xc_wr_pending = 0;
        wr_mode = 1;
      end else if (tbl_wr_valid && !xc_wr_pending) begin
        xc_wr_pending = 1;
        xc_pend[1 - tbl_wr_addr[20]].push_back(xc_access(1, -1, tbl_wr_addr));
      end
    end
  end

  // the scheduler of one side queues the table rows behind the activates it already holds
  task automatic xc_dram(input int side);
    while (xc_on) begin
      @(negedge mc_clk);
      #0.05;
      if (xc_queued[side]) begin
        bit left;
        left = 0;
        foreach (act_q[side][i]) if (act_q[side][i].mark == 3) left = 1;
        if (!left) begin
          xc_access_t a;
          a = xc_pend[side].pop_front();
          xc_queued[side] = 0;
          if (a.write) wr_mode = 0;
          else foreach (rsp_q[i]) if (rsp_q[i].tag == a.tag) rsp_q[i].due = cyc + XC_ACCESS_CYCLES;
        end
      end
      if (!xc_queued[side] && xc_pend[side].size() > 0) begin
        act_item_t item;
        item.bank = xc_pend[side][0].bank;
        item.row = xc_pend[side][0].row;
        item.gap = 2;
        item.force_ = 0;
        item.mark = 3;
        item.at = -1;
        item.victim = 0;
        if (xc_first) act_q[side].push_front(item);
        else act_q[side].push_back(item);
        xc_queued[side] = 1;
      end
    end
  endtask

  // a burst of misses on sixteen rows of each of four split groups, every row in a set of its
  // own, with four activates queued at the scheduler
  task automatic xc_burst(input int sc);
    int bank;
    bank = 4 + 8 * sc;
    for (int i = 0; i < 64; i++) begin
      act(sc, bank, mkrow(i % 4, 0, 2 * i), 2);
      act_wait(sc, 4);
    end
    act_wait(sc, 0);
  endtask

  // a run that cannot reach its end state stops here with its failure
  task automatic abandon_run();
    $display("BENCH FAIL");
    if (runs_left == 0) $finish;
  endtask

  task automatic run_cross_channel();
    longint oldest;
    longint worst_read;
    longint worst_take;
    longint last_take [2];
    longint takes0 [2];
    int ws0;
    wd_limit = 60000;
    // responses come only when the other side has opened the table row
    lat_min = 10000000;
    lat_max = 10000000;
    bring_up(2, 400, xc_first ? 64'd50000000 : XC_WINDOW_CYCLES, 16'h0100);
    ws_periodic = !xc_first;
    ws_wc = rf_wc;
    ws_lo = ws_last_begin + rf_wc;
    ws_hi = ws_lo;
    xc_on = 1;
    wr_mode = 1;
    xc_wr_pending = 0;
    for (int side = 0; side < 2; side++) begin
      automatic int s = side;
      xc_queued[s] = 0;
      fork
        xc_dram(s);
      join_none
    end
    phase = "group splits";
    for (int sc = 0; sc < 2; sc++) for (int g = 0; g < 4; g++) for (int i = 0; i < rf_gt; i++) act(sc, 4 + 8 * sc, mkrow(g, 3, 2 * g + 1), 2);
    act_wait(0, 0);
    act_wait(1, 0);
    mc_wait(40);
    phase = "burst of misses";
    // with the schedulers' own activates first, entries, blind requests and window starts interleave
    // in ways the ports do not settle, so the model predicts no rows here: the run checks that every
    // read returns and every activate is issued, and the port rules and counter bounds
    if (!xc_first) for (int sc = 0; sc < 2; sc++) model.go_loose(sc, cyc, "cross-channel stalls", 1000);
    fork
      xc_burst(0);
      xc_burst(1);
    join_none
    xc_last_progress = cyc;
    oldest = 0;
    worst_read = 0;
    worst_take = 0;
    ws0 = ws_count;
    for (int sc = 0; sc < 2; sc++) begin
      takes0[sc] = vic_takes[sc];
      last_take[sc] = cyc;
    end
    forever begin
      @(negedge mc_clk);
      oldest = 0;
      foreach (rsp_q[i]) if (cyc - rsp_q[i].t_rd > oldest) oldest = cyc - rsp_q[i].t_rd;
      if (oldest > worst_read) worst_read = oldest;
      for (int sc = 0; sc < 2; sc++) begin
        if (vic_takes[sc] != takes0[sc] || model.pending_requests(sc) == 0) last_take[sc] = cyc;
        takes0[sc] = vic_takes[sc];
        if (cyc - last_take[sc] > worst_take) worst_take = cyc - last_take[sc];
      end
      if (act_q[0].size() == 0 && act_q[1].size() == 0 && vic_q[0].size() == 0 && vic_q[1].size() == 0 && rsp_q.size() == 0 && xc_pend[0].size() == 0 && xc_pend[1].size() == 0 && !tbl_wr_valid && !model.busy()) break;
      if (cyc - xc_last_progress > XC_STALL_LIMIT || oldest > (xc_first ? TF_RESPONSE_LIMIT : XC_RESPONSE_LIMIT)) break;
    end
    $display("- longest read %0d cycles, longest wait for a take with requests due %0d cycles, %0d window starts, %0d and %0d requests taken",
             worst_read, worst_take, ws_count - ws0, cnt_req[0], cnt_req[1]);
    if (xc_first) begin
      if (ws_count != ws0) bench_fail($sformatf("table_first: %0d window starts during the run", ws_count - ws0));
      if (worst_read > TF_RESPONSE_LIMIT) bench_fail($sformatf("table_first: a read waited %0d cycles, bound %0d", worst_read, TF_RESPONSE_LIMIT));
      if (worst_take > TF_RESPONSE_LIMIT) bench_fail($sformatf("table_first: no request taken for %0d cycles with requests due, bound %0d", worst_take, TF_RESPONSE_LIMIT));
    end
    if (rsp_q.size() > 0 || act_q[0].size() > 0 || act_q[1].size() > 0) begin
      bench_fail($sformatf("%s: stuck for %0d cycles with throttles %b; %0d and %0d reads out, the oldest for %0d cycles; %0d and %0d table rows wait to be opened; %0d and %0d activates queued",
                           test, cyc - xc_last_progress, throttle, model.outstanding_reads(0), model.outstanding_reads(1), oldest, xc_pend[1].size(), xc_pend[0].size(), act_q[0].size(), act_q[1].size()));
      abandon_run();
      return;
    end
    xc_on = 0;
    wr_mode = 0;
    finish_run();
  endtask

  // a starved fill and ROW_THRESHOLD

  // M of the specification's fill margin
  localparam int FILL_MARGIN = 7;

  bit sm_on;
  int sm_bank;
  int sm_row;
  longint sm_acts [2][$];

  task automatic sm_watch();
    while (sm_on) begin
      @(negedge mc_clk);
      #0.05;
      for (int sc = 0; sc < 2; sc++) if (act_valid[sc] && act_bank[sc] == sm_bank && act_row[sc] == sm_row) sm_acts[sc].push_back(cyc);
    end
  endtask

  // twenty rows of twenty banks on cache macro 0 in turn, every slot's activate on that macro
  task automatic sm_stream(input int sc, input int rounds);
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < 20; i++) begin
        act(sc, 3 + 3 * i, mkrow(20 + i, 0, 4 * i), 2);
        act_wait(sc, 4);
      end
    end
    act_wait(sc, 0);
  endtask

  // the count at each request of the row: the stored T - 1 before its first request, then
  // the activates since the last one, must stay within T + M
  task automatic sm_check(input int sc);
    int key;
    int k;
    int base;
    int n_req;
    key = mkkey(sm_bank, sm_row);
    k = 0;
    base = model.rt - 1;
    n_req = 0;
    foreach (req_log[sc][j]) begin
      if (req_log[sc][j] == key) begin
        int n;
        n = 0;
        // the cause lies at least three cycles before the request shows
        while (k < sm_acts[sc].size() && sm_acts[sc][k] <= req_log_at[sc][j] - 3) begin
          k++;
          n++;
        end
        if (base + n > model.rt + FILL_MARGIN) bench_fail($sformatf("sc%0d row 0x%04h requested at count %0d, over T + M = %0d", sc, sm_row, base + n, model.rt + FILL_MARGIN));
        if (n_req == 0) $display("- sc%0d: starved fill of row 0x%04h requested after %0d activates, count %0d", sc, sm_row, n, base + n);
        base = 0;
        n_req++;
      end
    end
    if (n_req == 0) bench_fail($sformatf("sc%0d row 0x%04h never requested in %0d activates", sc, sm_row, sm_acts[sc].size()));
    else if (base + sm_acts[sc].size() - k > model.rt + FILL_MARGIN) bench_fail($sformatf("sc%0d row 0x%04h took %0d activates since its last request", sc, sm_row, sm_acts[sc].size() - k));
  endtask

  task automatic run_starved_macro();
    longint thr0 [2];
    wd_limit = 60000;
    lat_min = 120;
    lat_max = 120;
    bring_up(2, 30, 64'd50000000, 16'h0000);
    sm_bank = 60;
    sm_row = mkrow(39, 0, 76);
    phase = "nineteen rows cached";
    for (int sc = 0; sc < 2; sc++) begin
      for (int i = 0; i < 19; i++) for (int k = 0; k < rf_gt; k++) act(sc, 3 + 3 * i, mkrow(20 + i, 0, 4 * i), 2);
      // the row's group splits on a row of cache macro 1
      for (int k = 0; k < rf_gt; k++) act(sc, sm_bank, mkrow(39, 1, 77), 2);
    end
    act_wait(0, 0);
    act_wait(1, 0);
    quiesce(2000);
    for (int sc = 0; sc < 2; sc++) begin
      for (int i = 0; i < 19; i++) if (model.row_state(sc, mkkey(3 + 3 * i, mkrow(20 + i, 0, 4 * i))) != 3) bench_fail($sformatf("bench: sc%0d row %0d not cached", sc, i));
      if (model.row_state(sc, mkkey(sm_bank, sm_row)) != 0) bench_fail($sformatf("bench: sc%0d row 0x%04h cached", sc, sm_row));
      // its entry holds T - 1 in this window
      preload(sc, sm_bank, sm_row, model.window, model.rt - 1);
      thr0[sc] = cnt_thr[sc];
    end
    phase = "twenty rows in turn";
    sm_on = 1;
    fork
      sm_watch();
    join_none
    fork
      sm_stream(0, 500);
      sm_stream(1, 500);
    join
    sm_on = 0;
    for (int sc = 0; sc < 2; sc++) begin
      $display("- sc%0d: throttle high for %0d cycles", sc, cnt_thr[sc] - thr0[sc]);
      sm_check(sc);
    end
    finish_run();
  endtask

  // victim refreshes through the activate port

  localparam int VR_STALL_LIMIT = 1500;

  bit vr_on;
  longint vr_last_take;
  int vr_victims [2];

  // a request is taken only by an idle scheduler, which activates its victims first
  always @(posedge mc_clk) begin
    if (vr_on && mc_rst_n) begin
      for (int sc = 0; sc < 2; sc++) begin
        if (trr_valid[sc] && trr_ready[sc] && trr_mode[sc] == 4) begin
          vr_busy[sc] = 1;
          vr_last_take = cyc;
          for (int i = 0; i < 4; i++) vr_victims[sc] += trr_victim_valid[sc][i];
        end
      end
    end
  end

  task automatic vr_scheduler(input int sc);
    while (vr_on) begin
      @(negedge mc_clk);
      #0.05;
      if (vr_busy[sc]) begin
        bit left;
        left = 0;
        if (vic_q[sc].size() > 0) left = 1;
        if (!left) vr_busy[sc] = 0;
      end
    end
  endtask

  // eight aggressors at T - 1, on both cache macros
  task automatic vr_setup(input int sc);
    int bank;
    bank = 24 + sc;
    for (int g = 0; g < 8; g++) begin
      act(sc, bank, mkrow(g, 0, 8 * g), 2);
      act(sc, bank, mkrow(g, 1, 8 * g + 3 + g % 2), 2);
      for (int h = 0; h < rf_rt - rf_gt - 1; h++) act(sc, bank, mkrow(g, 1, 8 * g + 3 + g % 2), 2);
    end
    act_wait(sc, 0);
  endtask

  // the aggressors cross T together and go on being hammered
  task automatic vr_hammer(input int sc, input int rounds);
    int bank;
    bank = 24 + sc;
    for (int r = 0; r < rounds; r++) begin
      for (int g = 0; g < 8; g++) act(sc, bank, mkrow(g, 1, 8 * g + 3 + g % 2), 2);
      act_wait(sc, 2);
    end
    act_wait(sc, 0);
  endtask

  task automatic run_victim_refresh();
    longint q0 [2];
    wd_limit = 60000;
    lat_min = 60;
    lat_max = 60;
    // T = 10 keeps the victims' own counts below T in this run: victims that reach T raise requests
    // with victims of their own, which the specification leaves to the next window start
    bring_up(2, 10, 64'd50000000, 16'h0000);
    phase = "aggressors at T - 1";
    fork
      vr_setup(0);
      vr_setup(1);
    join
    quiesce(2000);
    phase = "hammering";
    vr_on = 1;
    vr_last_take = cyc;
    for (int sc = 0; sc < 2; sc++) begin
      automatic int s = sc;
      vr_busy[s] = 0;
      vr_victims[s] = 0;
      q0[s] = cnt_req[s];
      trr_mode[s] = 4;
      fork
        vr_scheduler(s);
      join_none
    end
    fork
      vr_hammer(0, 30);
      vr_hammer(1, 30);
    join_none
    forever begin
      @(negedge mc_clk);
      if (act_q[0].size() == 0 && act_q[1].size() == 0 && trr_valid == 0 && !vr_busy[0] && !vr_busy[1] && model.pending_requests(0) == 0 && model.pending_requests(1) == 0) break;
      if (cyc - vr_last_take > VR_STALL_LIMIT) break;
    end
    if (act_q[0].size() > 0 || act_q[1].size() > 0 || trr_valid != 0) begin
      bench_fail($sformatf("victim_refresh: no request taken for %0d cycles; throttles %b, requests offered %b, %0d and %0d taken, %0d and %0d victim activates issued, %0d and %0d activates queued",
                           cyc - vr_last_take, throttle, trr_valid, cnt_req[0] - q0[0], cnt_req[1] - q0[1], vr_victims[0], vr_victims[1], act_q[0].size(), act_q[1].size()));
      abandon_run();
      return;
    end
    vr_on = 0;
    trr_mode[0] = 0;
    trr_mode[1] = 0;
    $display("- %0d and %0d requests taken, %0d and %0d victim activates", cnt_req[0] - q0[0], cnt_req[1] - q0[1], vr_victims[0], vr_victims[1]);
    // the counters hold the victim activates as the model counts them
    finish_run();
  endtask


  // review findings of the throttle change

  localparam int JOIN_LIMIT = 7;
  localparam int SOFTWARE_MARGIN = 16;
  localparam int FAR_STALL_CYCLES = 2000;

  bit watch_on;
  int watch_key [2];
  longint watch_acts [2][$];

  // every activate of one row per subchannel, marked or not, by its port cycle
  task automatic row_watch();
    while (watch_on) begin
      @(negedge mc_clk);
      #0.05;
      for (int sc = 0; sc < 2; sc++) if (act_valid[sc] && mkkey(act_bank[sc], act_row[sc]) == watch_key[sc]) watch_acts[sc].push_back(cyc);
    end
  endtask

  function automatic int acts_between(input int sc, input longint from, input longint to);
    int n;
    n = 0;
    foreach (watch_acts[sc][i]) if (watch_acts[sc][i] > from && watch_acts[sc][i] <= to) n++;
    return n;
  endfunction

  // the row placed by the fresh split of its group, then hit up to count
  task automatic row_at(input int sc, input int bank, input int row, input int count);
    group_below(sc, bank, (row >> 9) & 127);
    act(sc, bank, row, 2);
    for (int i = model.gt; i < count; i++) act(sc, bank, row, 2);
  endtask

  // n misses whose responses the far side keeps; returns their tags
  task automatic held_entries(input int sc, input int bank, input int n, output int tags [$]);
    split_eight(sc, bank);
    tags.delete();
    rsp_release[sc] = 64'h7fff_ffff_ffff;
    for (int k = 0; k < n; k++) act(sc, bank, mkrow(k % 8, k / 8, 8 + 3 * k), 2);
    act_wait(sc, 0);
    mc_wait(20);
    for (int k = 0; k < n; k++) begin
      int tag;
      wait_read(sc, bank, mkrow(k % 8, k / 8, 8 + 3 * k), 0, 200, tag);
      tags.push_back(tag);
      rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
    end
    rsp_release[sc] = 0;
  endtask

  // C1: a row hammered while its read waits at the far side falls back to a request after every
  // 1 + J + 1 activates, and goes no further than T + M without one
  task automatic c1_hammer(input int sc);
    int bank;
    int row;
    int r0;
    longint last;
    longint hold_end;
    bank = 33 + sc;
    row = mkrow(5, 1, 40);
    group_below(sc, bank, 5);
    act(sc, bank, mkrow(5, 0, 121), 2);
    act_wait(sc, 0);
    quiesce(1000);
    watch_key[sc] = mkkey(bank, row);
    r0 = req_log[sc].size();
    hold_end = cyc + FAR_STALL_CYCLES;
    rsp_release[sc] = hold_end;
    while (cyc < hold_end - 30) begin
      act(sc, bank, row, 2);
      act_wait(sc, 0);
      mc_wait(24);
    end
    mc_wait(200);
    // after the stall the fill lands and ordinary hits take the row to T
    begin
      int r1;
      r1 = requests_of(sc, bank, row);
      while (requests_of(sc, bank, row) == r1 && cyc < hold_end + 4000) begin
        act(sc, bank, row, 2);
        act_wait(sc, 0);
        mc_wait(24);
      end
    end
    mc_wait(40);
    last = -1;
    begin
      int n_req;
      int fallbacks;
      int worst;
      n_req = 0;
      fallbacks = 0;
      worst = 0;
      for (int j = r0; j < req_log[sc].size(); j++) begin
        if (req_log[sc][j] == watch_key[sc]) begin
          int n;
          // the cause lies at least five cycles before the request shows
          n = acts_between(sc, last, req_log_at[sc][j] - 5);
          if (n > worst) worst = n;
          if (req_log_at[sc][j] < hold_end) begin
            fallbacks++;
            if (n != JOIN_LIMIT + 2) bench_fail($sformatf("c1_join_cap: sc%0d fallback request %0d after %0d activates of the row, expected 1 + J + 1 = %0d", sc, fallbacks, n, JOIN_LIMIT + 2));
          end
          if (n > model.rt + SOFTWARE_MARGIN) bench_fail($sformatf("c1_join_cap: sc%0d row 0x%04h requested after %0d activates, over T + M = %0d", sc, row, n, model.rt + SOFTWARE_MARGIN));
          last = req_log_at[sc][j] - 5;
          n_req++;
        end
      end
      if (acts_between(sc, last, cyc) > model.rt + SOFTWARE_MARGIN) bench_fail($sformatf("c1_join_cap: sc%0d row 0x%04h took %0d activates without a request, over T + M = %0d", sc, row, acts_between(sc, last, cyc), model.rt + SOFTWARE_MARGIN));
      if (fallbacks == 0) bench_fail($sformatf("c1_join_cap: sc%0d no fallback request in %0d activates during the stall", sc, acts_between(sc, -1, hold_end)));
      $display("- sc%0d: %0d activates of row 0x%04h during a %0d-cycle stall, %0d fallback requests, at most %0d activates between requests (T + M = %0d)",
               sc, acts_between(sc, -1, hold_end), row, FAR_STALL_CYCLES, fallbacks, worst, model.rt + SOFTWARE_MARGIN);
    end
  endtask

  task automatic run_c1_join_cap();
    wd_limit = 60000;
    bring_up(2, 40, 64'd50000000, 16'h0000);
    phase = "row hammered through a far-side stall";
    watch_on = 1;
    fork
      row_watch();
    join_none
    fork
      c1_hammer(0);
      c1_hammer(1);
    join
    watch_on = 0;
    finish_run();
  endtask

  // C2: with every entry waiting at the far side, a request that cannot be offered raises the
  // throttle, the hold timer offers it blind, and its row's victims are refreshed within T + M
  task automatic c2_held(input int sc);
    int bank;
    int tags [$];
    int a;
    int b;
    longint t_due;
    longint t_vic;
    longint t_offer;
    longint v0;
    int r0;
    bank = 36 + sc;
    a = mkrow(8, 1, 40);
    b = mkrow(9, 1, 60);
    held_entries(sc, bank, 28, tags);
    row_at(sc, bank, a, model.rt - 1);
    row_at(sc, bank, b, model.rt - 1);
    act_wait(sc, 0);
    mc_wait(40);
    // the far side stalls: no response at all, so the victims of A keep the last four entries
    rsp_release[sc] = 64'h7fff_ffff_ffff;
    act(sc, bank, a, 2);
    act_wait(sc, 0);
    t_due = cyc;
    while (requests_of(sc, bank, a) == 0 && cyc < t_due + 200) @(negedge mc_clk);
    while (vic_q[sc].size() > 0) @(negedge mc_clk);
    mc_wait(20);
    watch_key[sc] = mkkey(bank, b);
    v0 = vic_issued[sc];
    r0 = requests_of(sc, bank, b);
    t_due = cyc;
    // hits only: B crosses T and goes on being hammered while the scheduler may
    t_vic = -1;
    t_offer = -1;
    while (cyc < t_due + FAR_STALL_CYCLES) begin
      if (act_q[sc].size() < 2) act(sc, bank, b, 4);
      if (requests_of(sc, bank, b) > r0 && t_offer < 0) t_offer = req_at[sc][mkkey(bank, b)];
      if (vic_issued[sc] > v0) begin
        t_vic = cyc;
        break;
      end
      @(negedge mc_clk);
    end
    act_q[sc].delete();
    begin
      int n;
      n = model.rt - 1 + acts_between(sc, t_due, t_vic < 0 ? cyc : t_vic);
      if (t_vic < 0) bench_fail($sformatf("c2_held_head: sc%0d victims of row 0x%04h not refreshed in %0d cycles", sc, b, FAR_STALL_CYCLES));
      else begin
        $display("- sc%0d: request held with every entry at the far side, throttle high from cycle %0d, offered in cycle %0d, victims from cycle %0d; row at %0d activates (T + M = %0d)",
                 sc, thr_rise[sc], t_offer, t_vic, n, model.rt + SOFTWARE_MARGIN);
        if (t_offer - thr_rise[sc] < HOLD_LIMIT || t_offer - thr_rise[sc] > HOLD_LIMIT + 8) bench_fail($sformatf("c2_held_head: sc%0d blind offer %0d cycles after the throttle rose, expected %0d to %0d", sc, t_offer - thr_rise[sc], HOLD_LIMIT, HOLD_LIMIT + 8));
      end
      if (n > model.rt + SOFTWARE_MARGIN) bench_fail($sformatf("c2_held_head: sc%0d row 0x%04h reached %0d activates before its victims were refreshed, over T + M = %0d", sc, b, n, model.rt + SOFTWARE_MARGIN));
    end
    act_wait(sc, 0);
    mc_wait(40);
    rsp_release[sc] = 0;
    foreach (tags[i]) rsp_hold_until[tags[i]] = 0;
  endtask

  task automatic run_c2_held_head();
    wd_limit = 60000;
    bring_up(2, 20, 64'd50000000, 16'h0000);
    phase = "request held behind the far side";
    watch_on = 1;
    fork
      row_watch();
    join_none
    fork
      c2_held(0);
      c2_held(1);
    join
    watch_on = 0;
    finish_run();
  endtask

  // C3: two requests whose victims miss, back to back, with seven entries free: the second is
  // offered only once the first one's victims have their entries, so every victim is counted
  task automatic c3_flight(input int sc);
    int bank;
    int tags [$];
    int a;
    int b;
    longint u0;
    bank = 38 + sc;
    a = mkrow(8, 1, 40);
    b = mkrow(9, 1, 60);
    held_entries(sc, bank, 25, tags);
    row_at(sc, bank, a, model.rt - 1);
    row_at(sc, bank, b, model.rt - 1);
    act_wait(sc, 0);
    mc_wait(40);
    u0 = model.n_uncounted[sc];
    act(sc, bank, a, 2);
    act(sc, bank, b, 2);
    act_wait(sc, 0);
    begin
      longint t0;
      t0 = cyc;
      while ((requests_of(sc, bank, a) == 0 || requests_of(sc, bank, b) == 0) && cyc < t0 + 2000) @(negedge mc_clk);
    end
    while (vic_q[sc].size() > 0) @(negedge mc_clk);
    mc_wait(300);
    if (requests_of(sc, bank, a) != 1 || requests_of(sc, bank, b) != 1) bench_fail($sformatf("c3_victim_flight: sc%0d requests %0d and %0d", sc, requests_of(sc, bank, a), requests_of(sc, bank, b)));
    else $display("- sc%0d: requests offered in cycles %0d and %0d, %0d victims found no entry", sc, req_at[sc][mkkey(bank, a)], req_at[sc][mkkey(bank, b)], model.n_uncounted[sc] - u0);
    if (model.n_uncounted[sc] != u0) bench_fail($sformatf("c3_victim_flight: sc%0d %0d victims found no entry", sc, model.n_uncounted[sc] - u0));
    foreach (tags[i]) rsp_hold_until[tags[i]] = 0;
  endtask

  task automatic run_c3_victim_flight();
    wd_limit = 60000;
    bring_up(2, 20, 64'd50000000, 16'h0000);
    phase = "victims that miss, back to back";
    fork
      c3_flight(0);
      c3_flight(1);
    join
    finish_run();
  endtask

  // C4: ENABLE written 0 between a take and its victims, then 1: the owed victims clear, the
  // waiting request is offered and tracking goes on without a protocol error
  localparam int ENABLE_OFFER_CYCLES = 20;

  task automatic run_c4_disable_owed();
    int bank;
    int a;
    int b;
    int c;
    longint t_w;
    longint e0 [2];
    wd_limit = 60000;
    bring_up(2, 20, 64'd50000000, 16'h0000);
    bank = 44;
    a = mkrow(8, 1, 40);
    b = mkrow(9, 1, 60);
    c = mkrow(10, 1, 80);
    phase = "victims withheld";
    for (int sc = 0; sc < 2; sc++) begin
      row_at(sc, bank, a, model.rt - 1);
      row_at(sc, bank, b, model.rt - 1);
    end
    act_wait(0, 0);
    act_wait(1, 0);
    quiesce(2000);
    for (int sc = 0; sc < 2; sc++) begin
      vic_auto[sc] = 0;
      e0[sc] = cnt_perr[sc];
      act(sc, bank, a, 2);
      act(sc, bank, b, 2);
    end
    act_wait(0, 0);
    act_wait(1, 0);
    mc_wait(60);
    for (int sc = 0; sc < 2; sc++) begin
      if (requests_of(sc, bank, a) != 1) bench_fail($sformatf("c4_disable_owed: sc%0d first request not taken", sc));
      if (requests_of(sc, bank, b) != 0 || trr_valid[sc]) bench_fail($sformatf("c4_disable_owed: sc%0d second request offered with victims owed", sc));
    end
    phase = "ENABLE low";
    ctrl_enable = 0;
    cfg_write(A_CTRL, 0);
    t_w = cyc;
    // ENABLE falls within ten edges of the write and clears the owed victims with it
    for (int sc = 0; sc < 2; sc++) model.clear_owed(sc);
    mc_wait(12);
    trk_enabled = 0;
    for (int sc = 0; sc < 2; sc++) vic_auto[sc] = 1;
    while ((requests_of(0, bank, b) == 0 || requests_of(1, bank, b) == 0) && cyc < t_w + 400) @(negedge mc_clk);
    for (int sc = 0; sc < 2; sc++) begin
      if (requests_of(sc, bank, b) == 0) bench_fail($sformatf("c4_disable_owed: sc%0d waiting request not offered %0d cycles after ENABLE was written 0", sc, cyc - t_w));
      else begin
        $display("- sc%0d: waiting request offered %0d cycles after the ENABLE write completed", sc, req_at[sc][mkkey(bank, b)] - t_w);
        if (req_at[sc][mkkey(bank, b)] - t_w > ENABLE_OFFER_CYCLES) bench_fail($sformatf("c4_disable_owed: sc%0d waiting request offered %0d cycles after the ENABLE write, bound %0d", sc, req_at[sc][mkkey(bank, b)] - t_w, ENABLE_OFFER_CYCLES));
      end
    end
    // the first request's victims come late, with tracking off: ignored
    for (int sc = 0; sc < 2; sc++) begin
      for (int i = 0; i < 4; i++) begin
        act_item_t v;
        v.bank = bank;
        v.row = a + (i < 2 ? i - 2 : i - 1);
        v.gap = 2;
        v.force_ = 0;
        v.mark = 5;
        v.at = -1;
        v.victim = 1;
        vic_q[sc].push_back(v);
      end
    end
    mc_wait(100);
    phase = "ENABLE high again";
    enable_tracking();
    // after the window start: C reaches T, its request comes within the hit latency, since no
    // victim is owed any more, and its victims are counted
    hit_lat_on = 1;
    hit_lat_max = 0;
    for (int sc = 0; sc < 2; sc++) row_at(sc, bank, c, model.rt);
    act_wait(0, 0);
    act_wait(1, 0);
    quiesce(2000);
    hit_lat_on = 0;
    $display("- request of a hit at T after tracking resumed: %0d cycles", hit_lat_max);
    for (int sc = 0; sc < 2; sc++) begin
      if (requests_of(sc, bank, c) != 1) bench_fail($sformatf("c4_disable_owed: sc%0d no request after tracking resumed", sc));
      if (cnt_perr[sc] != e0[sc]) bench_fail($sformatf("c4_disable_owed: sc%0d %0d protocol errors", sc, cnt_perr[sc] - e0[sc]));
    end
    finish_run();
  endtask

  // C5: one request every 1,000 cycles, each with its victims activated at once, over hits at the
  // full rate: the reservation of the owed victims never reaches the throttle level
  localparam int RATE_ROWS = 25;
  localparam int RATE_SPACING = 20;

  // rows of groups 1 and 3 lie on cache macro 1 and the others on macro 0, within the 8/9 balance
  function automatic int rate_row(input int k);
    return mkrow(k / 5, 1, 20 * (k % 5) + 8 + 2 * ((k / 5) % 2));
  endfunction

  task automatic c5_stream(input int sc, input int rounds);
    int bank;
    bank = 46 + sc;
    for (int r = 0; r < rounds; r++) begin
      for (int k = 0; k < RATE_ROWS; k++) begin
        act(sc, bank, rate_row(k), 2);
        act_wait(sc, 4);
      end
    end
    act_wait(sc, 0);
  endtask

  task automatic run_c5_request_rate();
    int bank;
    longint thr0 [2];
    longint q0 [2];
    longint t0;
    wd_limit = 60000;
    bring_up(2, 500, 64'd50000000, 16'h0000);
    phase = "rows at staggered counts";
    for (int sc = 0; sc < 2; sc++) begin
      bank = 46 + sc;
      for (int g = 0; g < 5; g++) begin
        group_below(sc, bank, g);
        act(sc, bank, mkrow(g, 3, 120), 2);
      end
      // row k's fill starts it at 490 - 20 k, so one row reaches T every 20 rounds of 50 cycles
      for (int k = 0; k < RATE_ROWS; k++) preload(sc, bank, rate_row(k), model.window, model.rt - RATE_SPACING * k - 11);
    end
    act_wait(0, 0);
    act_wait(1, 0);
    quiesce(2000);
    for (int sc = 0; sc < 2; sc++) begin
      thr0[sc] = cnt_thr[sc];
      q0[sc] = cnt_req[sc];
    end
    t0 = cyc;
    phase = "one request per 1,000 cycles";
    fork
      c5_stream(0, 240);
      c5_stream(1, 240);
    join
    mc_wait(20);
    begin
      longint thr;
      thr = cnt_thr[0] - thr0[0] + cnt_thr[1] - thr0[1];
      $display("- %0d and %0d requests taken in %0d cycles, %0d and %0d victim activates", cnt_req[0] - q0[0], cnt_req[1] - q0[1], cyc - t0, vic_issued[0], vic_issued[1]);
      $display("FIGURE victim_throttle_cycles %0d", thr);
      if (cnt_req[0] - q0[0] < 10 || cnt_req[1] - q0[1] < 10) bench_fail("c5_request_rate: fewer than ten requests on a subchannel");
      if (thr != 0) bench_fail($sformatf("c5_request_rate: throttle high for %0d cycles", thr));
    end
    finish_run();
  endtask

  // finding 23: the schedulers serve a waiting table access first whenever their throttle
  // falls, so both trackers progress without a window start
  localparam int TF_RESPONSE_LIMIT = 2000;

  // rows at T - 1 along a bank: each request's victims reach T and raise requests of their own
  // faster than the queue drains, so the head waits for the next window start
  task automatic cascade_rows(input int sc);
    act(sc, 9, mkrow(2, 1, 0), 2);
    act(sc, 9, mkrow(2, 1, 1), 2);
    for (int s = 16; s <= 111; s++) begin
      for (int i = 0; i < rf_rt - rf_gt - 1; i++) act(sc, 9, mkrow(2, 0, s), 2);
      // eight misses at a time, well clear of the entries kept for victims
      if (s % 8 == 7) begin
        act_wait(sc, 0);
        mc_wait(lat_max + 40);
      end
    end
    act_wait(sc, 0);
  endtask

  task automatic run_victim_cascade();
    longint thr0 [2];
    longint stall [2];
    longint ws_at;
    wd_limit = 40000;
    lat_min = 60;
    lat_max = 60;
    act_guard = 100;
    bring_up(2, 6, 64'd12000, 16'h0000);
    ws_periodic = 1;
    ws_wc = rf_wc;
    ws_lo = ws_last_begin + rf_wc;
    ws_hi = ws_lo;
    phase = "rows at T - 1";
    fork
      cascade_rows(0);
      cascade_rows(1);
    join
    quiesce(2000);
    for (int sc = 0; sc < 2; sc++) begin
      for (int s = 16; s <= 111; s++) if (model.row_count(sc, mkkey(9, mkrow(2, 0, s))) != rf_rt - 1)
        bench_fail($sformatf("bench: sc%0d cascade row 0x%04h at %0d, not T - 1", sc, mkrow(2, 0, s), model.row_count(sc, mkkey(9, mkrow(2, 0, s)))));
      thr0[sc] = cnt_thr[sc];
      stall[sc] = 0;
    end
    // six rows reach T at once, and each request's victims raise requests of their own
    phase = "cascade";
    ws_at = ws_lo;
    for (int s = 24; s <= 104; s += 16) begin
      act(0, 9, mkrow(2, 0, s), 2);
      act(1, 9, mkrow(2, 0, s), 2);
    end
    // the head must stay held to the window start once the blind budget is spent
    while (cyc < ws_at - 1) begin
      @(negedge mc_clk);
      for (int sc = 0; sc < 2; sc++) stall[sc] = throttle[sc] ? stall[sc] + 1 : 0;
    end
    for (int sc = 0; sc < 2; sc++) if (stall[sc] < 4 * HOLD_LIMIT) bench_fail($sformatf("victim_cascade: sc%0d throttle high for only the last %0d cycles before the window start", sc, stall[sc]));
    phase = "window start";
    wait_window(4000);
    // the stall ends with the sequence: the queue drains and every count restarts
    begin
      int n;
      n = 0;
      while (throttle != 0 && n < 2000) begin
        @(negedge mc_clk);
        n++;
      end
      if (throttle != 0) bench_fail($sformatf("victim_cascade: throttles %b 2000 cycles after the window start", throttle));
    end
    quiesce(4000);
    $display("- throttle cycles %0d and %0d", cnt_thr[0] - thr0[0], cnt_thr[1] - thr0[1]);
    $display("FIGURE victim_cascade_throttle_cycles %0d", cnt_thr[0] - thr0[0] > cnt_thr[1] - thr0[1] ? cnt_thr[0] - thr0[0] : cnt_thr[1] - thr0[1]);
    finish_run();
  endtask

  bit xc_first;

  task automatic run_table_first();
    xc_first = 1;
    run_cross_channel();
  endtask

  // finding 23 at full scale: rows at T - 1 in both channels cross T in one burst, and the victims
  // of their requests miss in split groups, so their reads wait in the other channel
  localparam int TS_BANK = 16;
  localparam int TS_WINDOW_CYCLES = 24000;
  // the scheduler rule: an offered request is taken in the cycle it is first offered
  localparam int TS_TAKE_BOUND = 0;
  // with the port held through the burst the stall ends by the second window start
  localparam int TS_HELD_STARTS = 2;

  int ts_aggressors;
  int ts_chain;
  int ts_misses;
  bit ts_hold_port;
  bit ts_table_ahead;
  bit ts_far_answers;
  bit ts_on;

  // step s of aggressor k lies two rows above step s - 1, so the next step is among the victims of
  // every step's request. Four aggressors share a band of sets
  function automatic int ts_row(input int k, input int s);
    return mkrow(8 + k, 1, 8 + 24 * (k % 4) + 2 * s);
  endfunction

  // the queue is empty when the throttle is low and nothing is offered: a held head keeps the
  // throttle high (queue_low), and a head that is not held is offered
  function automatic bit ts_queued(input int sc);
    return throttle[sc] || trr_valid[sc];
  endfunction

  function automatic int ts_reads(input int sc);
    int n;
    n = 0;
    foreach (rsp_q[i]) if (rsp_q[i].tag / 32 == sc) n++;
    return n;
  endfunction

  function automatic string ts_state(input int sc);
    return $sformatf("sc%0d throttle %b, request offered %b, %0d requests taken, %0d reads out, %0d table rows of sc%0d wait here",
                     sc, throttle[sc], trr_valid[sc], vic_takes[sc], ts_reads(sc), xc_pend[sc].size(), 1 - sc);
  endfunction

  // a scheduler that reads the table-first rule strictly: in a cycle in which an ordinary activate
  // is legal and a table row waits, the victims wait behind it
  task automatic ts_table_first(input int sc);
    while (ts_on) begin
      @(posedge mc_clk);
      #0.1;
      vic_hold[sc] = !(thr_hist[sc][0] && thr_hist[sc][1]) && act_q[sc].size() > 0 && act_q[sc][0].mark == 3;
    end
    vic_hold[sc] = 0;
  endtask

  // groups split on a row of their own, then every step at T - 1 through a preloaded table count
  task automatic ts_rows(input int sc);
    int bank;
    int n;
    bank = TS_BANK + sc;
    for (int k = 0; k < ts_aggressors; k++) begin
      group_below(sc, bank, 8 + k);
      act(sc, bank, mkrow(8 + k, 3, 127), 2);
    end
    act_wait(sc, 0);
    mc_wait(20);
    n = 0;
    for (int k = 0; k < ts_aggressors; k++) begin
      for (int s = 0; s <= ts_chain; s++) begin
        preload(sc, bank, ts_row(k, s), model.window, model.rt - 2);
        act(sc, bank, ts_row(k, s), 2);
        n++;
        // eight misses at a time, well clear of the entries kept for victims
        if (n % 8 == 0 || n == ts_aggressors * (ts_chain + 1)) begin
          act_wait(sc, 0);
          mc_wait(lat_max + 40);
        end
      end
    end
  endtask

  // misses just ahead of the burst take ordinary entries, then every aggressor crosses T
  task automatic ts_burst(input int sc);
    int bank;
    bank = TS_BANK + sc;
    for (int m = 0; m < ts_misses; m++) act(sc, bank, mkrow(8 + m % ts_aggressors, 2, 8 + 4 * (m / ts_aggressors)), 2);
    for (int k = 0; k < ts_aggressors; k++) act(sc, bank, ts_row(k, 0), 2);
  endtask

  task automatic run_table_stall(input bit held);
    string name;
    int starts_allowed;
    int starts;
    longint drained_at;
    longint start_at;
    longint oldest;
    longint worst_read;
    longint worst_take;
    longint last_take [2];
    longint takes0 [2];
    longint takes_seen [2];
    longint burst;
    longint held_from [2];
    longint progress;
    int responses;
    int idle;
    bit stalled;
    wd_limit = 100000;
    ts_aggressors = 12;
    ts_chain = 8;
    ts_misses = 0;
    if ($value$plusargs("stall_aggressors=%d", ts_aggressors)) begin
    end
    if ($value$plusargs("stall_chain=%d", ts_chain)) begin
    end
    if ($value$plusargs("stall_misses=%d", ts_misses)) begin
    end
    name = held ? "table_stall_held" : "table_stall";
    ts_hold_port = held;
    take_delay = held ? -1 : TS_TAKE_BOUND;
    if ($value$plusargs("stall_take_delay=%d", take_delay)) ts_hold_port = 0;
    starts_allowed = TS_HELD_STARTS;
    if ($value$plusargs("stall_starts=%d", starts_allowed)) begin
    end
    ts_table_ahead = !$test$plusargs("stall_victims_first");
    ts_far_answers = $test$plusargs("stall_far_answers");
    lat_min = 60;
    lat_max = 60;
    bring_up(2, 400, TS_WINDOW_CYCLES, 16'h0100);
    ws_periodic = 1;
    ws_wc = rf_wc;
    ws_lo = ws_last_begin + rf_wc;
    ws_hi = ws_lo;
    phase = "rows at T - 1";
    fork
      ts_rows(0);
      ts_rows(1);
    join
    quiesce(4000);
    for (int sc = 0; sc < 2; sc++) for (int k = 0; k < ts_aggressors; k++) for (int s = 0; s <= ts_chain; s++)
      if (model.row_count(sc, mkkey(TS_BANK + sc, ts_row(k, s))) != model.rt - 1)
        bench_fail($sformatf("bench: sc%0d row 0x%04h at %0d, not T - 1", sc, ts_row(k, s), model.row_count(sc, mkkey(TS_BANK + sc, ts_row(k, s)))));

    // from here each side's table accesses wait for an activate of the other side's scheduler,
    // unless the far side is the plain one of the other runs
    phase = "burst";
    if (!ts_far_answers) begin
      lat_min = 10000000;
      lat_max = 10000000;
    end
    xc_first = 1;
    xc_on = !ts_far_answers;
    ts_on = 1;
    wr_mode = ts_far_answers ? 0 : 1;
    xc_wr_pending = 0;
    for (int side = 0; side < 2; side++) begin
      automatic int s = side;
      xc_queued[s] = 0;
      if (!ts_far_answers) fork
        xc_dram(s);
      join_none
      if (ts_table_ahead) fork
        ts_table_first(s);
      join_none
    end
    // blind requests leave victims uncounted at times the ports do not show
    for (int sc = 0; sc < 2; sc++) model.go_loose(sc, cyc, "blind requests of a cross-channel stall", 1000);
    if (ts_hold_port) trr_mode = '{1, 1};
    if (take_delay >= 0) trr_mode = '{5, 5};
    trr_wait_max = '{0, 0};
    burst = cyc;
    fork
      ts_burst(0);
      ts_burst(1);
    join_none
    // the port takes no request until both schedulers have stopped on their throttles or sent
    // the whole burst
    if (ts_hold_port) begin
      do @(negedge mc_clk);
      while (!(thr_hist[0][0] && thr_hist[0][1] && thr_hist[1][0] && thr_hist[1][1]) && act_q[0].size() + act_q[1].size() > 0);
      mc_wait(8);
      trr_mode = '{0, 0};
    end

    xc_last_progress = cyc;
    worst_read = 0;
    worst_take = 0;
    for (int sc = 0; sc < 2; sc++) begin
      takes0[sc] = vic_takes[sc];
      last_take[sc] = cyc;
      held_from[sc] = -1;
    end
    stalled = 0;
    idle = 0;
    forever begin
      @(negedge mc_clk);
      oldest = 0;
      foreach (rsp_q[i]) if (cyc - rsp_q[i].t_rd > oldest) oldest = cyc - rsp_q[i].t_rd;
      if (oldest > worst_read) worst_read = oldest;
      for (int sc = 0; sc < 2; sc++) begin
        if (vic_takes[sc] != takes0[sc] || ts_queued(sc) == 0) last_take[sc] = cyc;
        takes0[sc] = vic_takes[sc];
        if (cyc - last_take[sc] > worst_take) worst_take = cyc - last_take[sc];
        if (!throttle[sc]) held_from[sc] = -1;
        else if (held_from[sc] < 0) held_from[sc] = cyc;
      end
      // done once nothing has moved for longer than an activate takes to raise its request
      if (act_q[0].size() == 0 && act_q[1].size() == 0 && vic_q[0].size() == 0 && vic_q[1].size() == 0 && rsp_q.size() == 0 && xc_pend[0].size() == 0 && xc_pend[1].size() == 0
          && ts_queued(0) == 0 && ts_queued(1) == 0 && !tbl_wr_valid && !model.busy()) idle++;
      else idle = 0;
      if (idle > 16) break;
      if (oldest > TF_RESPONSE_LIMIT || worst_take > TF_RESPONSE_LIMIT || ws_periodic && cyc >= ws_lo - 1) begin
        stalled = 1;
        break;
      end
    end
    $display("- burst in cycle %0d; longest read %0d cycles, longest wait for a take with requests queued %0d cycles, %0d and %0d requests taken, %0d and %0d victim activates",
             burst, worst_read, worst_take, cnt_req[0], cnt_req[1], vic_issued[0], vic_issued[1]);
    for (int sc = 0; sc < 2; sc++)
      $display("- sc%0d: throttle high since cycle %0d, longest offer %0d cycles", sc, held_from[sc], trr_wait_max[sc]);
    if (take_delay >= 0) trr_mode = '{0, 0};
    if (!held)
      for (int sc = 0; sc < 2; sc++)
        if (trr_wait_max[sc] > TS_TAKE_BOUND) bench_fail($sformatf("table_stall: sc%0d took a request %0d cycles after its offer, bound %0d", sc, trr_wait_max[sc], TS_TAKE_BOUND));
    if (!stalled) begin
      ts_on = 0;
      xc_on = 0;
      wr_mode = 0;
      ts_finish(name);
      return;
    end

    // the stall is timed from the last response or take and followed through the next window starts
    progress = xc_last_progress;
    for (int sc = 0; sc < 2; sc++) if (last_take[sc] > progress) progress = last_take[sc];
    if (held) $display("- stall in cycle %0d: no response or take for %0d cycles, throttles %b, reads out %0d and %0d, the oldest for %0d cycles",
                       cyc, cyc - progress, throttle, ts_reads(0), ts_reads(1), oldest);
    else bench_fail($sformatf("table_stall: no response or take for %0d cycles, throttles %b, reads out %0d and %0d, the oldest for %0d cycles",
                              cyc - progress, throttle, ts_reads(0), ts_reads(1), oldest));
    for (int sc = 0; sc < 2; sc++) $display("- %s", ts_state(sc));
    // an ordinary activate under the throttle, to see the protocol check fail
    if (held && $test$plusargs("stall_bad_activate")) begin
      act_item_t item;
      item.bank = TS_BANK;
      item.row = mkrow(8, 2, 120);
      item.gap = 2;
      item.force_ = 1;
      item.mark = 0;
      item.at = -1;
      item.victim = 0;
      act_q[0].push_front(item);
    end
    // each window start renews the budgets, and the stall ends once a start leaves no more than B
    // requests queued
    phase = "stall";
    starts = 0;
    start_at = -1;
    drained_at = -1;
    for (int w = 0; w < 3 && (rsp_q.size() > 0 || ts_queued(0) > 0 || ts_queued(1) > 0); w++) begin
      longint first;
      responses = 0;
      first = -1;
      takes0 = vic_takes;
      takes_seen = vic_takes;
      while (ws_state == 0 && cyc < ws_lo + 20 && (rsp_q.size() > 0 || ts_queued(0) > 0 || ts_queued(1) > 0)) begin
        @(negedge mc_clk);
        if (tbl_rsp_valid) begin
          responses++;
          progress = cyc;
        end
        for (int sc = 0; sc < 2; sc++) if (vic_takes[sc] != takes_seen[sc]) progress = cyc;
        takes_seen = vic_takes;
      end
      if (ws_state == 0) begin
        $display("- drained in cycle %0d without a window start, after %0d responses and %0d and %0d takes", cyc, responses, vic_takes[0] - takes0[0], vic_takes[1] - takes0[1]);
        break;
      end
      $display("- window start in cycle %0d, %0d cycles after the last response or take; %0d responses and %0d and %0d takes before it",
               ws_begin, ws_begin - progress, responses, vic_takes[0] - takes0[0], vic_takes[1] - takes0[1]);
      starts++;
      start_at = ws_begin;
      wait_window(1000);
      for (int sc = 0; sc < 2; sc++) $display("- %s", ts_state(sc));
      while (ws_state == 0 && cyc < ws_lo - 1 && !(rsp_q.size() == 0 && xc_pend[0].size() == 0 && xc_pend[1].size() == 0 && ts_queued(0) == 0 && ts_queued(1) == 0)) begin
        @(negedge mc_clk);
        if (tbl_rsp_valid && first < 0) first = cyc;
        if (tbl_rsp_valid) progress = cyc;
        for (int sc = 0; sc < 2; sc++) if (vic_takes[sc] != takes_seen[sc]) progress = cyc;
        takes_seen = vic_takes;
      end
      $display("- after it: %s, %0d reads out and requests queued %b and %b in cycle %0d",
               first < 0 ? "no response" : $sformatf("first response in cycle %0d", first), rsp_q.size(), ts_queued(0), ts_queued(1), cyc);
    end
    if (!(rsp_q.size() > 0 || ts_queued(0) > 0 || ts_queued(1) > 0)) drained_at = cyc;
    ts_on = 0;
    if (held) begin
      if (drained_at < 0 || starts > starts_allowed)
        bench_fail($sformatf("table_stall_held: %s after window start %0d, limit %0d", drained_at < 0 ? "not drained" : "drained", starts, starts_allowed));
      else $display("- drained in cycle %0d, %0d cycles after window start %0d", drained_at, drained_at - start_at, starts);
    end
    if (drained_at < 0) begin
      abandon_run();
      return;
    end
    xc_on = 0;
    wr_mode = 0;
    ts_finish(name);
  endtask

  // the stall may cost throttle cycles, never a protocol error or a count
  task automatic ts_finish(input string name);
    for (int sc = 0; sc < 2; sc++) begin
      $display("- sc%0d: %0d throttle cycles, %0d protocol errors", sc, cnt_thr[sc], cnt_perr[sc]);
      if (cnt_perr[sc] != 0) bench_fail($sformatf("%s: sc%0d raised %0d protocol errors", name, sc, cnt_perr[sc]));
    end
    $display("FIGURE %s_throttle_cycles %0d", name, cnt_thr[0] > cnt_thr[1] ? cnt_thr[0] : cnt_thr[1]);
    finish_run();
  endtask

  // AHB transfers just after the resets

  // the hclk edge after hresetn rises by which the first transfer ends, core running or in reset
  localparam int FIRST_XFER_EDGES = 56;
  localparam int CORE_RESET_EDGES = 12;

  // releases hresetn so that rising hclk edge number at (1 for the first) after the release samples
  // the address phase; done is the edge at which the transfer ends
  task automatic xfer_at_release(input bit wr, input bit [31:0] addr, input bit [31:0] wdata, input int at,
                                 output bit [31:0] rdata, output bit err, output int done);
    longint c0;
    longint c1;
    longint h0;
    int waits;
    fork
      begin
        repeat (at - 1) @(negedge hclk);
        ahb_xfer(wr, addr, wdata, 3'b010, rdata, err, waits, c0, c1);
      end
      begin
        @(negedge hclk);
        hresetn = 1;
        h0 = hcyc;
      end
    join
    done = hcyc - h0 + 1;
    if (wr) $display("- write of 0x%02h sampled at hclk edge %0d after hresetn ends at edge %0d", addr[7:0], at, done);
    else $display("- read of 0x%02h sampled at hclk edge %0d after hresetn ends at edge %0d", addr[7:0], at, done);
  endtask

  task automatic fabric_reset_start();
    @(negedge hclk);
    #0.3;
    hresetn = 0;
    repeat (4) @(negedge hclk);
  endtask

  // a fresh split at G and hits up to T on both subchannels, against the register file's values
  task automatic thr_probe(input int sc, input int group, input string what);
    int bank;
    int row;
    bank = 33;
    row = mkrow(group, 0, 9);
    group_below(sc, bank, group);
    act(sc, bank, row, 2);
    act_wait(sc, 0);
    mc_wait(20);
    expect_count(sc, bank, row, model.gt, what);
  endtask

  task automatic check_thresholds(input int group, input string what);
    if (model.gt != rf_gt || model.rt != rf_rt) bench_fail($sformatf("bench: %s: thresholds %0d/%0d applied, %0d/%0d written", what, model.gt, model.rt, rf_gt, rf_rt));
    fork
      thr_probe(0, group, what);
      thr_probe(1, group, what);
    join
  endtask

  // ENABLE written 1 in the first cycle after hresetn: the window start follows as for any write
  task automatic enable_at_release();
    bit [31:0] d;
    bit err;
    int done;
    ws_lo = cyc;
    ws_hi = cyc + 400;
    ctrl_enable = 1;
    xfer_at_release(1, A_CTRL, 1, 1, d, err, done);
    if (err || done > FIRST_XFER_EDGES) bench_fail($sformatf("ENABLE written in the first cycle after hresetn: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
    rf_ctrl = 1;
    ws_hi = cyc + 11;
    while (!(ws_state == 0 && ws_lo != cyc && ws_count > 0 && trk_enabled)) begin
      @(negedge mc_clk);
      if (ws_lo < 0 && ws_state == 0 && !trk_enabled) begin
        bench_fail("tracking did not start after ENABLE was written in the first cycle after hresetn");
        break;
      end
    end
  endtask

  // STATUS, a counter of each subchannel and an unmapped offset, each the first transfer after a
  // fabric reset, with the core running or held in reset
  task automatic first_kinds(input bit core_reset);
    bit [31:0] d;
    bit err;
    int done;
    int limit;
    limit = core_reset ? CORE_RESET_EDGES : FIRST_XFER_EDGES;
    fabric_reset_start();
    xfer_at_release(0, A_STATUS, 0, 1, d, err, done);
    if (err || done > limit) bench_fail($sformatf("STATUS read in the first cycle after hresetn: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
    if (core_reset && d !== 1) bench_fail($sformatf("STATUS read in the first cycle after hresetn reads 0x%08h with the core in reset", d));
    if (!core_reset && d !== {15'h0, perr_flag, 2'b00, model.window[5:0], 8'h00}) bench_fail($sformatf("STATUS read in the first cycle after hresetn reads 0x%08h, expected 0x%08h", d, {15'h0, perr_flag, 2'b00, model.window[5:0], 8'h00}));
    for (int sc = 0; sc < 2; sc++) begin
      int i;
      i = sc * 8 + 2 + 3 * sc;
      fabric_reset_start();
      xfer_at_release(0, 32'h40 + 4 * i, 0, 1, d, err, done);
      if (done > limit) bench_fail($sformatf("counter read in the first cycle after hresetn ends at hclk edge %0d", done));
      if (err != core_reset) bench_fail($sformatf("counter read in the first cycle after hresetn: %s", err ? "ERROR" : "OKAY"));
      if (!err && (d < tot_lo[i] - clr_lo[i] || d > tot_hi[i] - clr_hi[i])) bench_fail($sformatf("counter read in the first cycle after hresetn returns %0d, expected %0d to %0d", d, tot_lo[i] - clr_lo[i], tot_hi[i] - clr_hi[i]));
    end
    fabric_reset_start();
    xfer_at_release(0, 32'h14, 0, 1, d, err, done);
    if (!err || done > limit) bench_fail($sformatf("unmapped read in the first cycle after hresetn: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
  endtask

  task automatic run_first_transfer();
    bit [31:0] d;
    bit err;
    int done;
    pool_t p0;
    pool_t p1;
    wd_limit = 80000;
    lat_min = 60;
    lat_max = 140;

    // power-up with the core out of reset first: THRESHOLDS written in the first cycle
    phase = "first write after power-up";
    mc_rst_n = 0;
    hresetn = 0;
    mc_wait(10);
    mc_rst_n = 1;
    mc_wait(60);
    xfer_at_release(1, A_THRESHOLDS, (12 << 16) | 3, 1, d, err, done);
    if (err) bench_fail("THRESHOLDS written in the first cycle after power-up: ERROR");
    if (done > FIRST_XFER_EDGES) bench_fail($sformatf("THRESHOLDS written in the first cycle after power-up ends at hclk edge %0d", done));
    rf_gt = 3;
    rf_rt = 12;
    reg_expect(A_THRESHOLDS, (12 << 16) | 3);
    wait_release(200);
    cfg_write(A_WINDOW, 9000);
    cfg_write(A_BASE, 16'h0033);
    enable_tracking();
    check_thresholds(1, "THRESHOLDS written in the first cycle after power-up");

    // hresetn alone in mid-traffic: a read, then a write, in the first cycle after each release
    phase = "first transfers after fabric resets";
    ws_periodic = 1;
    ws_wc = rf_wc;
    ws_lo = ws_last_begin + rf_wc;
    ws_hi = ws_lo;
    act_guard = 300;
    p0 = make_pool(0, 50, 60, 51, 61);
    p1 = make_pool(1, 50, 60, 52, 62);
    fork
      rand_traffic(0, p0, 1500, 50, 11, 3);
      rand_traffic(1, p1, 1500, 50, 11, 3);
      begin
        mc_wait(400);
        fabric_reset_start();
        xfer_at_release(0, A_THRESHOLDS, 0, 1, d, err, done);
        if (err || done > FIRST_XFER_EDGES) bench_fail($sformatf("THRESHOLDS read in the first cycle after hresetn: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
        if (d !== ((12 << 16) | 3)) bench_fail($sformatf("THRESHOLDS read in the first cycle after hresetn returns 0x%08h, expected 0x%08h", d, (12 << 16) | 3));
        reg_expect(A_CTRL, 1);
        reg_expect(A_WINDOW, 9000);
        reg_expect(A_BASE, 16'h0033);
        mc_wait(300);
        fabric_reset_start();
        xfer_at_release(1, A_THRESHOLDS, (14 << 16) | 4, 1, d, err, done);
        if (err || done > FIRST_XFER_EDGES) bench_fail($sformatf("THRESHOLDS written in the first cycle after hresetn: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
        rf_gt = 4;
        rf_rt = 14;
        reg_expect(A_THRESHOLDS, (14 << 16) | 4);
      end
    join
    wait_window(12000);
    check_thresholds(2, "THRESHOLDS written in the first cycle after hresetn");

    // ENABLE written 0 and then 1 in the first cycle after two more fabric resets
    phase = "ENABLE after fabric resets";
    quiesce(4000);
    ws_periodic = 0;
    ws_lo = -1;
    fabric_reset_start();
    ctrl_enable = 0;
    xfer_at_release(1, A_CTRL, 0, 1, d, err, done);
    if (err || done > FIRST_XFER_EDGES) bench_fail($sformatf("ENABLE written 0 in the first cycle after hresetn: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
    rf_ctrl = 0;
    mc_wait(12);
    trk_enabled = 0;
    reg_expect(A_CTRL, 0);
    for (int i = 0; i < 20; i++) act(i % 2, 50, mkrow(60, i % 4, 3 * i), 2);
    act_wait(0, 0);
    act_wait(1, 0);
    mc_wait(20);
    if (throttle != 0) bench_fail($sformatf("throttles %b after ENABLE was written 0 in the first cycle after hresetn", throttle));
    check_counters();
    fabric_reset_start();
    enable_at_release();
    check_thresholds(3, "ENABLE written in the first cycle after hresetn");

    // STATUS, a counter and an unmapped offset at the first edge, and a write at the second
    phase = "other transfers after fabric resets";
    quiesce(4000);
    first_kinds(0);
    fabric_reset_start();
    xfer_at_release(1, A_THRESHOLDS, (15 << 16) | 5, 2, d, err, done);
    if (err || done > FIRST_XFER_EDGES) bench_fail($sformatf("THRESHOLDS written at the second edge after hresetn: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
    rf_gt = 5;
    rf_rt = 15;
    reg_expect(A_THRESHOLDS, (15 << 16) | 5);

    // the same with the core in reset, where every transfer ends at once
    phase = "first transfers with the core in reset";
    ctrl_enable = 0;
    cfg_write(A_CTRL, 0);
    mc_wait(12);
    trk_enabled = 0;
    #(mc_period * 0.3);
    mc_rst_n = 0;
    mc_wait(6);
    first_kinds(1);
    fabric_reset_start();
    xfer_at_release(1, A_THRESHOLDS, (13 << 16) | 4, 1, d, err, done);
    if (err || done > CORE_RESET_EDGES) bench_fail($sformatf("THRESHOLDS written in the first cycle after hresetn, core in reset: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
    rf_gt = 4;
    rf_rt = 13;
    reg_expect(A_THRESHOLDS, (13 << 16) | 4);

    // an activate in the first cycle after mc_rst_n is ignored: it is neither counted nor an error
    phase = "activate in the first cycle after mc_rst_n";
    @(posedge mc_clk);
    #0.1;
    mc_rst_n = 1;
    act_at(0, 50, mkrow(60, 0, 1), cyc);
    act_at(1, 50, mkrow(60, 0, 1), cyc);
    wait_release(40);
    act_wait(0, 0);
    act_wait(1, 0);
    // the register slave sees the core ready a few cycles after the throttles fall
    mc_wait(20);
    check_counter(0, 0);
    check_counter(1, 0);
    check_counter(0, 7);
    check_counter(1, 7);
    check_status(0);
    finish_run();
  endtask

  // the transfers of firmware before it releases the core; a transfer that does not end leaves
  // the bus held, and the run stops
  task automatic cir_transfers(output bit held);
    bit [31:0] d;
    bit err;
    int done;
    held = 1;
    xfer_at_release(0, A_CTRL, 0, 1, d, err, done);
    if (err || done > CORE_RESET_EDGES) bench_fail($sformatf("CTRL read in the first cycle after hresetn, core in reset: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
    if (d !== 0) bench_fail($sformatf("CTRL reads 0x%08h in the first cycle after hresetn", d));
    for (int k = 0; k < 4; k++) begin
      ahb_check(0, A_CTRL, 0, 3'b010, 0, 0, 0, d);
      if (!hreadyout) return;
      if (d !== 0) bench_fail($sformatf("CTRL reads 0x%08h with the core in reset", d));
      ahb_check(0, A_THRESHOLDS, 0, 3'b010, 0, 0, 0, d);
      if (!hreadyout) return;
      if (d !== 32'h0100_0040) bench_fail($sformatf("THRESHOLDS reads 0x%08h with the core in reset", d));
      ahb_check(0, A_WINDOW, 0, 3'b010, 0, 0, 0, d);
      if (!hreadyout) return;
      if (d !== 32'd25600000) bench_fail($sformatf("WINDOW_CYCLES reads 0x%08h with the core in reset", d));
      ahb_check(0, A_BASE, 0, 3'b010, 0, 0, 0, d);
      if (!hreadyout) return;
      if (d !== 0) bench_fail($sformatf("TABLE_BASE reads 0x%08h with the core in reset", d));
      ahb_check(0, A_STATUS, 0, 3'b010, 0, 0, 0, d);
      if (!hreadyout) return;
      if (d !== 1) bench_fail($sformatf("STATUS reads 0x%08h with the core in reset", d));
      ahb_check(0, 32'h40 + 4 * k, 0, 3'b010, 1, 0, 0, d);
      if (!hreadyout) return;
      ahb_check(0, 32'h7C - 4 * k, 0, 3'b010, 1, 0, 0, d);
      if (!hreadyout) return;
      mc_wait(200);
    end

    // firmware configures the block before it releases the core
    ahb_check(1, A_THRESHOLDS, (10 << 16) | 3, 3'b010, 0, 1, 13, d);
    if (!hreadyout) return;
    ahb_check(1, A_WINDOW, 32'd20000, 3'b010, 0, 1, 13, d);
    if (!hreadyout) return;
    ahb_check(1, A_BASE, 32'h0044, 3'b010, 0, 0, 12, d);
    if (!hreadyout) return;
    ahb_check(1, A_CTRL, 32'h1, 3'b010, 0, 0, 12, d);
    if (!hreadyout) return;
    rf_gt = 3;
    rf_rt = 10;
    rf_wc = 20000;
    rf_tb = 16'h0044;
    rf_ctrl = 1;
    ctrl_enable = 1;
    mc_wait(1000);
    reg_expect(A_THRESHOLDS, (10 << 16) | 3);
    reg_expect(A_WINDOW, 20000);
    reg_expect(A_BASE, 16'h0044);
    reg_expect(A_CTRL, 1);
    ahb_check(0, A_STATUS, 0, 3'b010, 0, 0, 0, d);
    if (d !== 1) bench_fail($sformatf("STATUS reads 0x%08h with the core in reset", d));
    ahb_check(0, 32'h58, 0, 3'b010, 1, 0, 0, d);
    held = !hreadyout;
  endtask

  task automatic run_core_in_reset();
    bit [31:0] d;
    bit err;
    int done;
    pool_t p0;
    pool_t p1;
    bit held;
    wd_limit = 80000;
    lat_min = 60;
    lat_max = 140;
    p0 = make_pool(0, 50, 60, 51, 61);
    p1 = make_pool(1, 50, 60, 52, 62);

    // power-up with the core held in reset: the register file serves every transfer
    phase = "core held in reset";
    mc_rst_n = 0;
    hresetn = 0;
    mc_wait(10);
    cir_transfers(held);
    if (held) begin
      bench_fail("the register slave holds the bus while the core is in reset");
      abandon_run();
      return;
    end

    // the core fetches that configuration and starts tracking with it
    phase = "core released";
    @(negedge mc_clk);
    #(mc_period * 0.2);
    mc_rst_n = 1;
    wait_window_after_reset();
    check_status(0);
    check_thresholds(1, "configuration written while the core was in reset");
    fork
      rand_traffic(0, p0, 400, 50, 11, 3);
      rand_traffic(1, p1, 400, 50, 11, 3);
    join
    quiesce(4000);
    check_counters();

    // mc_rst_n pulsed during a fabric reset: both sides end with the reset values
    phase = "core reset during a fabric reset";
    fabric_reset_start();
    #(mc_period * 0.3);
    mc_rst_n = 0;
    mc_wait(8);
    rf_ctrl = 0;
    rf_gt = 64;
    rf_rt = 256;
    rf_wc = 25600000;
    rf_tb = 0;
    ctrl_enable = 0;
    trk_enabled = 0;
    mc_rst_n = 1;
    mc_wait(60);
    xfer_at_release(0, A_THRESHOLDS, 0, 1, d, err, done);
    if (err || done > FIRST_XFER_EDGES) bench_fail($sformatf("THRESHOLDS read in the first cycle after both resets: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
    if (d !== 32'h0100_0040) bench_fail($sformatf("THRESHOLDS reads 0x%08h after both resets", d));
    wait_release(200);
    reg_expect(A_CTRL, 0);
    reg_expect(A_WINDOW, 32'd25600000);
    reg_expect(A_BASE, 0);
    check_status(0);
    cfg_write(A_THRESHOLDS, (9 << 16) | 4);
    cfg_write(A_BASE, 16'h0055);
    enable_tracking();
    check_thresholds(2, "configuration after a core reset during a fabric reset");

    // mc_rst_n pulsed while the register file reads back: it gives the read-back up and keeps
    // its reset values, which the core fetches
    phase = "core reset during the read-back";
    ctrl_enable = 0;
    cfg_write(A_CTRL, 0);
    mc_wait(12);
    trk_enabled = 0;
    cfg_write(A_THRESHOLDS, (11 << 16) | 5);
    quiesce(2000);
    fabric_reset_start();
    @(negedge hclk);
    hresetn = 1;
    repeat (4) @(negedge hclk);
    #(mc_period * 0.3);
    mc_rst_n = 0;
    mc_wait(6);
    mc_rst_n = 1;
    rf_gt = 64;
    rf_rt = 256;
    rf_wc = 25600000;
    rf_tb = 0;
    ahb_check(0, A_THRESHOLDS, 0, 3'b010, 0, 0, FIRST_XFER_EDGES, d);
    if (d !== 32'h0100_0040) bench_fail($sformatf("THRESHOLDS reads 0x%08h after a core reset during the read-back", d));
    reg_expect(A_BASE, 0);
    reg_expect(A_WINDOW, 32'd25600000);
    reg_expect(A_CTRL, 0);
    wait_release(200);
    mc_wait(20);
    check_status(0);
    cfg_write(A_THRESHOLDS, (8 << 16) | 3);
    rf_gt = 3;
    rf_rt = 8;
    enable_tracking();
    check_thresholds(3, "configuration after a core reset during the read-back");
    finish_run();
  endtask

  // CTRL writes just after the throttles fall at the end of the fetch that follows mc_rst_n

  localparam int FALL_OFFSETS = 11;
  localparam int FALL_PHASES = 40;
  localparam int FALL_LENGTHS = 8;
  // only the fetch's own acknowledge can hold a write, at the first edge after the fall, and
  // ENABLE keeps the edge count of any other write; both are the figures as built
  localparam int FALL_WINDOW = 1;
  localparam int FALL_WAITS = 1;
  localparam int FALL_ENABLE_EDGES = 8;

  // offsets, by reset phase, whose ENABLE took effect at the 8th mc_clk edge in the full sweep
  // (+fall_sweep=full); tb/fall_points.py prints this list from that run's log
  localparam bit [10:0] FALL_LATE_ENABLE [FALL_PHASES] = '{
    11'h528, 11'h528, 11'h528, 11'h14a, 11'h14a, 11'h14a, 11'h14a, 11'h14a, 11'h14a, 11'h14a,
    11'h14a, 11'h14a, 11'h14a, 11'h14b, 11'h14b, 11'h14b, 11'h14b, 11'h14b, 11'h252, 11'h252,
    11'h252, 11'h252, 11'h252, 11'h252, 11'h252, 11'h252, 11'h252, 11'h252, 11'h528, 11'h528,
    11'h528, 11'h528, 11'h528, 11'h528, 11'h528, 11'h528, 11'h528, 11'h528, 11'h528, 11'h528};

  // mc_rst_n low from at ns past a 10 ns boundary for low ns, then CTRL written with its address
  // phase sampled at the rising hclk edge offset after the throttles fall (0 for the first); edges
  // counts the mc_clk edges from the write's last edge to the rise of the throttles for ENABLE
  task automatic ctrl_at_fall(input real at, input real low, input int offset, input bit value,
                              output int waits, output int edges, output longint fall);
    int n;
    #(10.0 - ($realtime - 10.0 * $floor($realtime / 10.0)) + at);
    mc_rst_n = 0;
    #(low);
    mc_rst_n = 1;

    n = 0;
    do begin
      @(posedge mc_clk);
      #0.01;
      n++;
    end while (throttle != 0 && n < 60);
    fall = cyc;
    waits = -1;
    edges = 0;
    if (throttle != 0) begin
      bench_fail($sformatf("throttles %b 60 cycles after mc_rst_n rose", throttle));
      return;
    end

    ahb_busy = 1;
    repeat (offset) begin
      @(posedge hclk);
      #0.01;
    end
    hsel = 1;
    haddr = A_CTRL;
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'b010;
    @(posedge hclk);
    #0.01;
    hsel = 0;
    htrans = 2'b00;
    hwdata = value;
    waits = 0;
    @(negedge hclk);
    while (!hreadyout && waits < 40) begin
      waits++;
      @(negedge hclk);
    end
    if (hresp) bench_fail("CTRL write after mc_rst_n: ERROR");
    @(posedge hclk);
    #0.01;
    ahb_busy = 0;

    // ENABLE begins a window start, which the bench follows as for any other write
    if (value) begin
      ws_lo = cyc;
      ws_hi = cyc + 40;
      ctrl_enable = 1;
      rf_ctrl = 1;
      while (throttle != 2'b11 && edges < 40) begin
        @(posedge mc_clk);
        #0.01;
        edges++;
      end
      wait_window(600);
      ctrl_enable = 0;
      cfg_write(A_CTRL, 0);
      mc_wait(12);
      trk_enabled = 0;
    end
    mc_wait(40);
  endtask

  // Only hclk edge 0 can wait, so it is kept at every phase and length. ENABLE keeps the
  // offsets that gave the latest edge, and each other length one offset at every second phase.
  function automatic bit fall_point(input int l, input int p, input int k);
    if (k == 0) return 1;
    if (l < 0) return FALL_LATE_ENABLE[p][k];
    return (p + l) % 2 == 0 && k == 1 + (p / 2 + 3 * l) % (FALL_OFFSETS - 1);
  endfunction

  task automatic run_ctrl_after_reset();
    int waits;
    int edges;
    longint fall;
    bit full;
    int worst [FALL_OFFSETS];
    int waited [FALL_OFFSETS];
    int writes [FALL_OFFSETS];
    int latest [FALL_OFFSETS];
    int most_waits;
    int last_edge;
    string at_most_waits [$];
    string at_last_edge [$];
    string sweep;
    full = $value$plusargs("fall_sweep=%s", sweep) && sweep == "full";
    wd_limit = 2000000;
    mc_rst_n = 0;
    hresetn = 0;
    mc_wait(10);
    hresetn = 1;
    mc_rst_n = 1;
    mc_wait(40);
    wait_release(200);
    for (int k = 0; k < FALL_OFFSETS; k++) begin
      worst[k] = 0;
      waited[k] = 0;
      writes[k] = 0;
      latest[k] = 0;
    end
    most_waits = -1;
    last_edge = -1;

    // every reset after the first, so that the reset returns the fetch toggle to 0; CTRL is
    // written 0 at every kept point, and 1 at the kept points of the shortest reset
    for (int l = -1; l < FALL_LENGTHS; l++) begin
      for (int p = 0; p < FALL_PHASES; p++) begin
        for (int k = 0; k < FALL_OFFSETS; k++) begin
          real at;
          real low;
          bit value;
          string point;
          if (!full && !fall_point(l, p, k)) continue;
          at = 0.1 + 0.25 * p;
          low = 5.0 + 0.25 * (l < 0 ? 0 : l);
          value = l < 0;
          ctrl_at_fall(at, low, k, value, waits, edges, fall);
          point = $sformatf("reset at %.2f ns for %.2f ns, %s at hclk edge %0d", at, low, value ? "ENABLE" : "CTRL 0", k);
          if (value) $display("- reset at %.2f ns for %.2f ns, throttles fall in cycle %0d, ENABLE written at hclk edge %0d: %0d wait states, throttles rise at the %0d. mc_clk edge after", at, low, fall, k, waits, edges);
          else $display("- reset at %.2f ns for %.2f ns, throttles fall in cycle %0d, CTRL written at hclk edge %0d: %0d wait states", at, low, fall, k, waits);
          writes[k]++;
          if (waits > worst[k]) worst[k] = waits;
          if (waits > 0) waited[k]++;
          if (edges > latest[k]) latest[k] = edges;
          if (waits > most_waits) at_most_waits.delete();
          if (waits >= most_waits) begin
            most_waits = waits;
            at_most_waits.push_back(point);
          end
          if (value && edges > last_edge) at_last_edge.delete();
          if (value && edges >= last_edge) begin
            last_edge = edges;
            at_last_edge.push_back(point);
          end
          if (k < FALL_WINDOW && waits > FALL_WAITS) bench_fail($sformatf("CTRL write at hclk edge %0d after the throttles fell (reset at %.2f ns for %.2f ns): %0d wait states, at most %0d allowed", k, at, low, waits, FALL_WAITS));
          if (k >= FALL_WINDOW && waits != 0) bench_fail($sformatf("CTRL write at hclk edge %0d after the throttles fell (reset at %.2f ns for %.2f ns): %0d wait states, none allowed", k, at, low, waits));
          if (value && edges > FALL_ENABLE_EDGES) bench_fail($sformatf("ENABLE written at hclk edge %0d after the throttles fell (reset at %.2f ns for %.2f ns) took effect at mc_clk edge %0d, at most %0d allowed", k, at, low, edges, FALL_ENABLE_EDGES));
        end
      end
    end

    // the points that set the figures, for choosing the kept points again
    foreach (at_most_waits[i]) $display("- %0d wait states: %s", most_waits, at_most_waits[i]);
    foreach (at_last_edge[i]) $display("- ENABLE at mc_clk edge %0d: %s", last_edge, at_last_edge[i]);
    for (int k = 0; k < FALL_OFFSETS; k++)
      $display("hclk edge %0d after the fall: %0d of %0d writes waited, at most %0d wait states; ENABLE at mc_clk edge %0d at the latest", k, waited[k], writes[k], worst[k], latest[k]);
    $display("%s sweep: %0d points with %0d wait states at most, %0d with ENABLE at mc_clk edge %0d", full ? "full" : "reduced", at_most_waits.size(), most_waits, at_last_edge.size(), last_edge);
    reg_expect(A_CTRL, 0);
    check_status(0);
    finish_run();
  endtask

  // requests pile up behind a port that takes none; with nothing reserved the throttle rises with
  // the sixth, which leaves R + V - 1 entries free, and the request register keeps the first
  localparam int QUEUE_RISE = 6;

  task automatic queue_fill(input int sc);
    int bank;
    int rows [$];
    bank = 48 + sc;
    for (int i = 0; i < QUEUE_RISE; i++) begin
      rows.push_back(mkrow(20 + i, 1, 10 + 4 * i));
      row_at(sc, bank, rows[i], model.rt - 1);
    end
    act_wait(sc, 0);
    mc_wait(40);

    trr_mode[sc] = 1;
    for (int i = 0; i < QUEUE_RISE; i++) begin
      act(sc, bank, rows[i], 2);
      act_wait(sc, 0);
      mc_wait(20);
      if (requests_of(sc, bank, rows[0]) != 1 || trr_row[sc] != rows[0]) bench_fail($sformatf("queue_level: sc%0d request register shows row 0x%04h, expected the first request 0x%04h", sc, trr_row[sc], rows[0]));
      if (throttle[sc] != (i + 1 >= QUEUE_RISE)) bench_fail($sformatf("queue_level: sc%0d throttle %b with %0d requests queued and nothing reserved, expected high from %0d", sc, throttle[sc], i + 1, QUEUE_RISE));
    end
    $display("- sc%0d: %0d requests behind a stalled port, throttle high from the last", sc, QUEUE_RISE);

    trr_mode[sc] = 0;
    quiesce(4000);
    foreach (rows[i]) if (requests_of(sc, bank, rows[i]) != 1) bench_fail($sformatf("queue_level: sc%0d row 0x%04h requested %0d times", sc, rows[i], requests_of(sc, bank, rows[i])));
  endtask

  task automatic run_queue_level();
    wd_limit = 40000;
    bring_up(2, 20, 64'd50000000, 16'h0000);
    phase = "requests behind a stalled port";
    fork
      queue_fill(0);
      queue_fill(1);
    join
    finish_run();
  endtask

  // a fill held on a full write queue with five requests queued stays held while every slot's
  // activate hits, and a later fill of its cache macro that needs no room lands beside it. The two
  // take entries 0 and 8, which differ only in bit 3 of the entry index
  localparam int HFO_REQUESTS = 5;
  localparam int HFO_SLOTS = 56;

  task automatic run_held_fill_order();
    int bank;
    int requested [$];
    int stream [$];
    int held_row;
    int later_row;
    int held_tag;
    int later_tag;
    int waiting [$];
    int perr0;
    longint hits0;
    longint misses0;
    longint t0;
    wd_limit = 40000;
    lat_min = 20;
    lat_max = 20;
    bring_up(2, 40, 64'd50000000, 16'h0000);
    bank = 24;
    held_row = mkrow(60, 0, 8);
    later_row = mkrow(61, 0, 12);

    // rows at T - 1 for the requests, hit rows on cache macro 1, the two miss groups split
    phase = "rows placed";
    for (int i = 0; i < HFO_REQUESTS; i++) begin
      requested.push_back(mkrow(20 + i, 1, 10 + 4 * i));
      row_at(0, bank, requested[i], model.rt - 1);
    end
    for (int i = 0; i < 4; i++) begin
      stream.push_back(mkrow(30 + i, 0, 5 + 4 * i));
      row_at(0, bank, stream[i], model.gt);
    end
    row_at(0, bank, mkrow(60, 1, 50), model.gt);
    row_at(0, bank, mkrow(61, 1, 54), model.gt);
    // two hit requests from port cycles of either parity, so that one shows the slot phase
    for (int i = 0; i < 2; i++) row_at(0, bank, mkrow(26 + i, 1, 30 + 4 * i), model.rt - 1);
    act_wait(0, 0);
    mc_wait(20);
    t0 = cyc + 4;
    for (int i = 0; i < 2; i++) act_at(0, bank, mkrow(26 + i, 1, 30 + 4 * i), t0 + 301 * i);
    act_wait(0, 0);
    quiesce(2000);

    // five requests behind a stalled port leave the throttle low and the fills no spare entry
    phase = "requests held";
    trr_mode[0] = 1;
    foreach (requested[i]) act(0, bank, requested[i], 2);
    act_wait(0, 0);
    mc_wait(40);
    if (model.pending_requests(0) != HFO_REQUESTS - 1 || trr_row[0] != requested[0] || throttle[0]) bench_fail($sformatf("held_fill_order: row 0x%04h offered, %0d requests behind it and throttle %b, expected row 0x%04h, %0d and low", trr_row[0], model.pending_requests(0), throttle[0], requested[0], HFO_REQUESTS - 1));

    // seventeen dirty rows in set 8: nine write-backs fill the port register and the write queue
    phase = "write queue full";
    wr_mode = 1;
    for (int g = 40; g < 57; g++) begin
      row_at(0, bank, mkrow(g, 0, 8), model.gt);
      act(0, bank, mkrow(g, 0, 8), 2);
    end
    act_wait(0, 0);
    mc_wait(40);
    if (model.pending_writes(0) != 9) bench_fail($sformatf("held_fill_order: %0d write-backs held, expected 9", model.pending_writes(0)));

    // the held fill's row misses into set 8 and takes entry 0. Seven misses on cache macro 1 whose
    // responses wait to the end take entries 1 to 7, and the later row, in set 12, takes entry 8
    phase = "misses";
    rsp_release[0] = 64'h7fff_ffff_ffff;
    act(0, bank, held_row, 2);
    for (int i = 0; i < 7; i++) act(0, bank, mkrow(61, 2, 33 + 4 * i), 2);
    act(0, bank, later_row, 2);
    act_wait(0, 0);
    wait_read(0, bank, held_row, 0, 100, held_tag);
    rsp_hold_until[held_tag] = 64'h7fff_ffff_ffff;
    for (int i = 0; i < 7; i++) begin
      int tag;
      wait_read(0, bank, mkrow(61, 2, 33 + 4 * i), 0, 100, tag);
      rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
      waiting.push_back(tag);
    end
    wait_read(0, bank, later_row, 0, 100, later_tag);
    rsp_hold_until[later_tag] = 64'h7fff_ffff_ffff;
    rsp_release[0] = 0;
    if (held_tag != 0 || later_tag != 8) bench_fail($sformatf("bench: held_fill_order took entries %0d and %0d, not 0 and 8", held_tag, later_tag));

    // an activate in every read slot, each a hit, so that the held fill finds no room in any
    // update stage. Four of them go to the later row once its fill has landed
    phase = "held fill";
    perr0 = cnt_perr[0];
    hits0 = model.n_hit_lo[0];
    misses0 = model.n_miss_lo[0];
    t0 = cyc + 6;
    for (int i = 0; i < HFO_SLOTS; i++) act_at(0, bank, (i >= 30 && i < 42 && i % 3 == 0) ? later_row : stream[i % 4], t0 + 2 * i);
    rsp_hold_until[held_tag] = t0 + 8;
    rsp_hold_until[later_tag] = t0 + 30;
    act_wait(0, 0);
    mc_wait(20);
    if (cnt_perr[0] != perr0) bench_fail("held_fill_order: activates against the throttle");
    if (model.n_hit_lo[0] != model.n_hit_hi[0] || model.n_miss_lo[0] != model.n_miss_hi[0]) bench_fail("bench: held_fill_order hits not predicted exactly");
    if (model.n_hit_lo[0] - hits0 != HFO_SLOTS || model.n_miss_lo[0] != misses0) bench_fail($sformatf("bench: held_fill_order predicts %0d hits and %0d misses in %0d slots", model.n_hit_lo[0] - hits0, model.n_miss_lo[0] - misses0, HFO_SLOTS));
    check_counter(0, 2);
    check_counter(0, 3);
    if (throttle[0]) bench_fail("held_fill_order: throttle high with the held fill's queues unchanged");

    // the ports drain, and the held fill goes once the write queue has two entries free
    phase = "ports released";
    trr_mode[0] = 0;
    wr_mode = 0;
    foreach (waiting[i]) rsp_hold_until[waiting[i]] = 0;
    quiesce(4000);
    if (writes_of(0, bank, mkrow(49, 0, 8)) != 1 || requests_of(0, bank, mkrow(49, 0, 8)) != 0)
      bench_fail($sformatf("held_fill_order: row 0x%04h, the dirty way of the held fill, written %0d times and requested %0d times, expected 1 and 0", mkrow(49, 0, 8), writes_of(0, bank, mkrow(49, 0, 8)), requests_of(0, bank, mkrow(49, 0, 8))));
    $display("- sc0: entry %0d held for %0d read slots, entry %0d filled beside it", held_tag, HFO_SLOTS, later_tag);
    finish_run();
  endtask

  task automatic run_one(input string name);
    case (name)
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
      "cross_channel": run_cross_channel();
      "starved_macro": run_starved_macro();
      "victim_refresh": run_victim_refresh();
      "first_transfer": run_first_transfer();
      "core_in_reset": run_core_in_reset();
      "ctrl_after_reset": run_ctrl_after_reset();
      "c1_join_cap": run_c1_join_cap();
      "c2_held_head": run_c2_held_head();
      "c3_victim_flight": run_c3_victim_flight();
      "c4_disable_owed": run_c4_disable_owed();
      "c5_request_rate": run_c5_request_rate();
      "table_first": run_table_first();
      "table_stall": run_table_stall(0);
      "table_stall_held": run_table_stall(1);
      "victim_cascade": run_victim_cascade();
      "queue_level": run_queue_level();
      "held_fill_order": run_held_fill_order();
      default: begin
        $display("ERROR no run named %s", name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  task automatic start_watchdog();
    fork
      begin
        #2000000;
        $display("ERROR watchdog: run %s did not finish", test);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  endtask

  // several runs separated by commas run one after another, each from the bench's start state
  // and at the clock phase of time 0; flops without a reset keep their values from the run before
  task automatic run_test();
    string names [$];
    int from;
    from = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test.getc(i) == ",") begin
        names.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      runs_left = names.size() - 1 - i;
      if (i > 0) begin
        disable fork;
        #(10.0 - ($realtime - 10.0 * $floor($realtime / 10.0)));
        bench_init();
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        start_watchdog();
      end
      $display("- run %s", names[i]);
      run_one(names[i]);
    end
  endtask

  // start state and watchdog

  task automatic bench_init();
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
      vic_q[sc].delete();
      vic_auto[sc] = 1;
      vic_hold[sc] = 0;
      vic_issued[sc] = 0;
      vic_takes[sc] = 0;
      thr_run[sc] = 0;
      offer_thr_run[sc] = 0;
      releases[sc] = 0;
      release_cycle[sc] = -1;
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
    for (int t = 0; t < 64; t++) begin
      rsp_hold_until[t] = 0;
      rsp_at[t] = -1;
      tag_watch[t] = 0;
    end
    rsp_release[0] = 0;
    rsp_release[1] = 0;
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
    ws_enable_start = 0;
    ws_model_due = 0;
    pay_rst_edges = 0;
    ahb_dphase = 0;
    ahb_dread = 0;
    for (int sc = 0; sc < 2; sc++) begin
      seq_act[sc] = -1;
      thr_rise[sc] = -1;
      thr_fall[sc] = -1;
      thr_rises[sc] = 0;
      skew_watch[sc] = 0;
      edge_q[sc] = 0;
      edge_qe[sc] = 0;
    end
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
    if ($value$plusargs("trace=%h", model.trace_key)) begin
    end

    // logs and queues of an earlier run
    for (int sc = 0; sc < 2; sc++) begin
      act_q[sc].delete();
      act_n[sc].delete();
      req_n[sc].delete();
      req_at[sc].delete();
      req_log[sc].delete();
      req_log_at[sc].delete();
      recent[sc].delete();
    end
    rsp_q.delete();
    tbl_mem.delete();
    rd_n.delete();
    rd_tag_of.delete();
    rd_take_at.delete();
    rd_offer_at.delete();
    rd_log_at.delete();
    rd_log_tag.delete();
    wr_n.delete();
    wr_take_at.delete();
    wr_log_key.delete();
    wr_log_win.delete();
    wl_barrier = 0;
    xc_on = 0;
    sm_on = 0;
    vr_on = 0;
    for (int sc = 0; sc < 2; sc++) begin
      xc_pend[sc].delete();
      xc_queued[sc] = 0;
      sm_acts[sc].delete();
      vr_busy[sc] = 0;
      vr_victims[sc] = 0;
    end
    xc_wr_pending = 0;
    xc_first = 0;
    watch_on = 0;
    for (int sc = 0; sc < 2; sc++) begin
      watch_acts[sc].delete();
      watch_key[sc] = -1;
    end
  endtask

  initial begin
    runs_left = 0;
    bench_init();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    start_watchdog();
    run_test();
  end

endmodule
