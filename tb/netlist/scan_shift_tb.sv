`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam real PERIOD_NS = 10.0;
  localparam int MARKER_BITS = 64;

  logic mc_clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  always #(PERIOD_NS / 2) mc_clk = ~mc_clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  // shift mode, resets held inactive, functional inputs idle
  act_tracker dut (
    .mc_clk(mc_clk),
    .hclk(hclk),
    .mc_rst_n(1'b1),
    .hresetn(1'b1),
    .act0_valid(1'b0),
    .act0_victim(1'b0),
    .act0_bank(6'd0),
    .act0_row(16'd0),
    .act1_valid(1'b0),
    .act1_victim(1'b0),
    .act1_bank(6'd0),
    .act1_row(16'd0),
    .throttle0(),
    .throttle1(),
    .trr0_valid(),
    .trr0_ready(1'b0),
    .trr0_bank(),
    .trr0_row(),
    .trr0_victim(),
    .trr0_victim_valid(),
    .trr1_valid(),
    .trr1_ready(1'b0),
    .trr1_bank(),
    .trr1_row(),
    .trr1_victim(),
    .trr1_victim_valid(),
    .tbl_rd_valid(),
    .tbl_rd_ready(1'b0),
    .tbl_rd_addr(),
    .tbl_rd_tag(),
    .tbl_rsp_valid(1'b0),
    .tbl_rsp_ready(),
    .tbl_rsp_data(64'd0),
    .tbl_rsp_tag(6'd0),
    .tbl_wr_valid(),
    .tbl_wr_ready(1'b0),
    .tbl_wr_addr(),
    .tbl_wr_data(),
    .tbl_wr_strb(),
    .hsel(1'b0),
    .haddr(32'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hready(1'b1),
    .hwdata(32'd0),
    .hrdata(),
    .hreadyout(),
    .hresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern of one chain: 0011 to fill it, a lone one and a lone zero, then a pseudo-random run
  // as long as the chain, so that no shorter or longer chain can give the same output
  bit pattern [CHAIN_COUNT][$];

  function automatic void make_pattern(int chain);
    int length = CHAIN_LENGTH[chain];
    logic [15:0] lfsr = 16'hACE1 + 16'(chain);
    for (int index = 0; index < length; index++) begin
      pattern[chain].push_back(index[1]);
    end
    for (int index = 0; index < MARKER_BITS; index++) begin
      pattern[chain].push_back(index < MARKER_BITS / 2 ? index == 8 : index != MARKER_BITS / 2 + 8);
    end
    for (int index = 0; index < length; index++) begin
      pattern[chain].push_back(lfsr[0]);
      lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
    end
  endfunction

  int first_known [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int checked [CHAIN_COUNT];

  initial begin
    int cycles;
    int failed;

    cycles = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      make_pattern(chain);
      cycles = cycles > pattern[chain].size() + CHAIN_LENGTH[chain] ?
               cycles : pattern[chain].size() + CHAIN_LENGTH[chain];
      first_known[chain] = -1;
      first_mismatch[chain] = -1;
    end

    // one edge a cycle; after edge c the output shows the bit that entered at edge c - length + 1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
      @(posedge mc_clk);
      #1;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int index;
        index = cycle - CHAIN_LENGTH[chain] + 1;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (index >= 0 && index < pattern[chain].size()) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][index] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      @(negedge mc_clk);
    end

    // a chain passes when its output is unknown until exactly its length of edges and then
    // shows every bit of its pattern
    $display("chain   clock  length  shifted  checked  mismatches  first mismatch  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int shifted;
      bit pass;
      shifted = first_known[chain] < 0 ? -1 : first_known[chain] + 1;
      pass = shifted == CHAIN_LENGTH[chain] && mismatches[chain] == 0 && checked[chain] == pattern[chain].size();
      $display("%5d  %6s  %6d  %7d  %7d  %10d  %14s  %s", chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain],
               shifted, checked[chain], mismatches[chain],
               first_mismatch[chain] < 0 ? "-" : $sformatf("edge %0d", first_mismatch[chain]),
               pass ? "pass" : "FAIL");
      failed += !pass;
    end
    if (failed) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
