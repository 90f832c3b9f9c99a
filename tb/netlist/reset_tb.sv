`timescale 1ns/1ps

module reset_tb;

  localparam real MC_PERIOD_NS = 1.25;
  localparam real H_PERIOD_NS = 2.0;
  localparam int FETCH_LIMIT = 36;
  localparam int RSP_READY_EDGE = 3;
  localparam int H_SETTLE_EDGES = 2;

  // ports, idle apart from clocks and resets

  logic mc_clk = 1'b0;
  logic hclk = 1'b0;
  logic mc_rst_n = 1'bx;
  logic hresetn = 1'bx;
  logic act0_valid = 1'b0;
  logic act0_victim = 1'b0;
  logic [5:0] act0_bank = '0;
  logic [15:0] act0_row = '0;
  logic act1_valid = 1'b0;
  logic act1_victim = 1'b0;
  logic [5:0] act1_bank = '0;
  logic [15:0] act1_row = '0;
  logic throttle0;
  logic throttle1;
  logic trr0_valid;
  logic trr0_ready = 1'b1;
  logic [5:0] trr0_bank;
  logic [15:0] trr0_row;
  logic [63:0] trr0_victim;
  logic [3:0] trr0_victim_valid;
  logic trr1_valid;
  logic trr1_ready = 1'b1;
  logic [5:0] trr1_bank;
  logic [15:0] trr1_row;
  logic [63:0] trr1_victim;
  logic [3:0] trr1_victim_valid;
  logic tbl_rd_valid;
  logic tbl_rd_ready = 1'b1;
  logic [36:0] tbl_rd_addr;
  logic [5:0] tbl_rd_tag;
  logic tbl_rsp_valid = 1'b0;
  logic tbl_rsp_ready;
  logic [63:0] tbl_rsp_data = '0;
  logic [5:0] tbl_rsp_tag = '0;
  logic tbl_wr_valid;
  logic tbl_wr_ready = 1'b1;
  logic [36:0] tbl_wr_addr;
  logic [63:0] tbl_wr_data;
  logic [7:0] tbl_wr_strb;
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic hmastlock = 1'b0;
  logic hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  act_tracker dut (.*);

  always #(MC_PERIOD_NS / 2) mc_clk = ~mc_clk;
  always #(H_PERIOD_NS / 2) hclk = ~hclk;

  int errors;
  int mc_edges_low;
  int mc_edges_high;
  int h_edges_low;
  int h_edges_high;
  int throttle_fall;
  int data_known;
  int mc_checked;
  int h_checked;
  bit mc_checks_on;
  bit h_checks_on;

  task automatic miss(string what);
    errors++;
    if (errors <= 20) begin
      $display("%t  MISS  %s", $realtime, what);
    end
  endtask

  function automatic string bits(logic value);
    return $sformatf("%b", value);
  endfunction

  // mc_clk outputs, sampled just after each edge
  always @(posedge mc_clk) begin
    bit in_reset;
    in_reset = !mc_rst_n;
    #0.1;
    mc_checked++;
    if (in_reset) begin
      mc_edges_low++;
      mc_edges_high = 0;
      throttle_fall = -1;
      data_known = -1;
      if ({throttle0, throttle1} !== 2'b11) miss($sformatf("throttles %b%b in reset", throttle1, throttle0));
      if ({trr0_valid, trr1_valid, tbl_rd_valid, tbl_wr_valid, tbl_rsp_ready} !== 5'b0) begin
        miss($sformatf("trr valid %b%b, tbl_rd_valid %b, tbl_wr_valid %b, tbl_rsp_ready %b in reset",
                       trr1_valid, trr0_valid, tbl_rd_valid, tbl_wr_valid, tbl_rsp_ready));
      end
    end else if (mc_checks_on) begin
      mc_edges_high++;
      if ($isunknown({throttle0, throttle1, trr0_valid, trr1_valid, tbl_rd_valid, tbl_wr_valid, tbl_rsp_ready})) begin
        miss($sformatf("edge %0d after mc_rst_n: throttles %b%b, trr valid %b%b, rd %b, wr %b, rsp_ready %b",
                       mc_edges_high, throttle1, throttle0, trr1_valid, trr0_valid, tbl_rd_valid, tbl_wr_valid,
                       tbl_rsp_ready));
      end
      if (tbl_rsp_ready !== (mc_edges_high >= RSP_READY_EDGE)) begin
        miss($sformatf("tbl_rsp_ready %s after edge %0d from mc_rst_n", bits(tbl_rsp_ready), mc_edges_high));
      end
      // no activates, so no request and no table transfer
      if ({trr0_valid, trr1_valid, tbl_rd_valid, tbl_wr_valid} !== 4'b0) begin
        miss($sformatf("request or table transfer offered after reset with idle inputs"));
      end
      if (data_known < 0 && !$isunknown({trr0_bank, trr0_row, trr0_victim, trr0_victim_valid, trr1_bank, trr1_row,
                                         trr1_victim, trr1_victim_valid, tbl_rd_addr, tbl_rd_tag, tbl_wr_addr,
                                         tbl_wr_data, tbl_wr_strb})) begin
        data_known = mc_edges_high;
      end
      if (throttle_fall < 0 && {throttle0, throttle1} === 2'b00) begin
        throttle_fall = mc_edges_high;
      end else if (throttle_fall >= 0 && {throttle0, throttle1} !== 2'b00) begin
        miss($sformatf("throttles %b%b after falling at edge %0d", throttle1, throttle0, throttle_fall));
      end
    end
  end

  // hclk outputs: an idle bus gets a zero-wait OKAY in and out of reset,
  // from the third edge of the reset on
  always @(posedge hclk) begin
    bit in_reset;
    in_reset = !hresetn;
    #0.1;
    h_checked += in_reset || h_checks_on;
    if (in_reset) begin
      h_edges_low++;
      h_edges_high = 0;
    end else begin
      h_edges_high++;
    end
    // the interface lets hreadyout and hresp keep their old values for the
    // first two edges of the reset
    if (((in_reset && h_edges_low > H_SETTLE_EDGES) || h_checks_on) && {hreadyout, hresp} !== 2'b10) begin
      miss($sformatf("hreadyout %s, hresp %s %s", bits(hreadyout), bits(hresp),
                     in_reset ? "in reset" : $sformatf("at hclk edge %0d after hresetn", h_edges_high)));
    end
  end

  function automatic int unknown(logic [127:0] value);
    return $countbits(value, 1'bx, 1'bz);
  endfunction

  // scan_out shows the last flop of each chain, which need not be reset, so it is only reported
  task automatic report_data;
    int data_unknown;
    data_unknown = unknown(trr0_bank) + unknown(trr0_row) + unknown(trr0_victim) + unknown(trr0_victim_valid) +
                   unknown(trr1_bank) + unknown(trr1_row) + unknown(trr1_victim) + unknown(trr1_victim_valid) +
                   unknown(tbl_rd_addr) + unknown(tbl_rd_tag) + unknown(tbl_wr_addr) + unknown(tbl_wr_data) +
                   unknown(tbl_wr_strb) + unknown(hrdata);
    $display("data outputs, unknown bits at %t:", $realtime);
    $display("  trr0_bank %0d, trr0_row %0d, trr0_victim %0d, trr0_victim_valid %0d", unknown(trr0_bank),
             unknown(trr0_row), unknown(trr0_victim), unknown(trr0_victim_valid));
    $display("  trr1_bank %0d, trr1_row %0d, trr1_victim %0d, trr1_victim_valid %0d", unknown(trr1_bank),
             unknown(trr1_row), unknown(trr1_victim), unknown(trr1_victim_valid));
    $display("  tbl_rd_addr %0d, tbl_rd_tag %0d, tbl_wr_addr %0d, tbl_wr_data %0d, tbl_wr_strb %0d",
             unknown(tbl_rd_addr), unknown(tbl_rd_tag), unknown(tbl_wr_addr), unknown(tbl_wr_data),
             unknown(tbl_wr_strb));
    $display("  hrdata %0d, scan_out %0d (not checked, %b)", unknown(hrdata), unknown(scan_out), scan_out);
    if (data_unknown) miss($sformatf("%0d data output bits unknown", data_unknown));
  endtask

  initial begin
    errors = 0;
    throttle_fall = -1;
    data_known = -1;
    $timeformat(-9, 3, " ns", 12);

    // both resets asserted at power-up, mc_rst_n released first
    #0.2;
    mc_rst_n = 1'b0;
    hresetn = 1'b0;
    #10.1 mc_rst_n = 1'b1;
    mc_checks_on = 1'b1;
    #0.6 hresetn = 1'b1;
    h_checks_on = 1'b1;
    repeat (300) @(posedge mc_clk);
    #0.2;
    $display("both resets: %0d mc_clk and %0d hclk edges low, throttles fell at edge %0d after mc_rst_n",
             mc_edges_low, h_edges_low, throttle_fall);
    $display("mc_clk data outputs known from edge %0d after mc_rst_n", data_known);
    if (throttle_fall < 0) miss("throttles still high 300 edges after both resets");
    report_data();

    // mc_clk domain alone, with the register file running
    #0.3 mc_rst_n = 1'b0;
    repeat (6) @(posedge mc_clk);
    #0.4 mc_rst_n = 1'b1;
    repeat (100) @(posedge mc_clk);
    #0.2;
    $display("mc_rst_n alone: throttles fell at edge %0d after mc_rst_n (limit %0d)", throttle_fall, FETCH_LIMIT);
    $display("mc_clk data outputs known from edge %0d after mc_rst_n", data_known);
    if (throttle_fall < 0 || throttle_fall > FETCH_LIMIT) miss("throttles late after mc_rst_n alone");

    // register slave alone
    #0.3 hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #0.7 hresetn = 1'b1;
    repeat (100) @(posedge hclk);
    #0.2;
    if ({throttle0, throttle1} !== 2'b00) miss("throttles changed by hresetn alone");
    report_data();

    // a run whose monitors saw too few edges has checked nothing
    $display("edges checked: %0d mc_clk, %0d hclk", mc_checked, h_checked);
    if (mc_checked < 400 || h_checked < 250) miss("too few edges checked");
    if (errors) begin
      $display("RESET FAIL: %0d misses", errors);
      $error("reset simulation failed");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
