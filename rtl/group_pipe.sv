module group_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_cycle,
  input  logic        issue_valid,
  input  logic [12:0] issue_group,
  input  logic [7:0]  group_threshold,
  input  logic        clear,
  output logic        split,
  output logic        fresh,
  output logic        sweeping,
  output logic [7:0]  sweep_word,
  output logic        clear_done,
  output logic        idle,
  output logic        ev_split
);

  logic         lookup_valid;
  logic         lookup_macro;
  logic [7:0]   lookup_word;
  logic [3:0]   lookup_lane;
  logic [127:0] read_data [2];
  logic         capture_clock;
  logic [127:0] captured;
  logic         forward;
  logic         forward_next;
  logic [127:0] current_word;
  logic [7:0]   captured_entry;
  logic [7:0]   written_entry;
  logic [7:0]   entry;
  logic         entry_split;
  logic [7:0]   entry_next;
  logic         entry_fresh;
  logic [7:0]   entry_new;
  logic [127:0] word_new;
  logic         compute;
  logic         write_clock;
  logic         write_load;
  logic         write_valid;
  logic         write_valid_next;
  logic         write_now;
  logic         write_macro;
  logic [7:0]   write_word;
  logic [127:0] write_data;
  logic         lookup_macro_next;
  logic [7:0]   lookup_word_next;
  logic         write_macro_next;
  logic [7:0]   write_word_next;
  logic [7:0]   macro_addr;
  logic [1:0]   macro_read;
  logic [1:0]   macro_write;

  // slot register, held for the whole slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end
    else if (read_cycle) begin
      lookup_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      lookup_macro <= issue_group[4];
      lookup_word <= issue_group[12:5];
      lookup_lane <= issue_group[3:0];
    end
  end

  // read data capture
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (lookup_valid & ~read_cycle),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= lookup_macro ? read_data[1] : read_data[0];
  end

  // count, compare and mark split
  assign compute = lookup_valid & read_cycle;
  assign current_word = forward ? write_data : captured;
  assign captured_entry = captured[lookup_lane*8 +: 8];
  assign written_entry = write_data[lookup_lane*8 +: 8];
  assign entry = forward ? written_entry : captured_entry;
  assign entry_split = entry == 8'hff;
  assign entry_next = entry + 8'd1;
  assign entry_fresh = ~entry_split & (entry_next >= group_threshold);
  assign entry_new = (entry_split | entry_fresh) ? 8'hff : entry_next;

  // the lane written by a fixed compare per byte, not an indexed part-select, which the
  // flattened netlist of the mutation runs turns into a select that Verilator misreads
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      word_new[k*8 +: 8] = (lookup_lane == 4'(k)) ? entry_new : current_word[k*8 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    split <= entry_split;
    fresh <= entry_fresh;
  end

  // write register, also the forwarding source
  assign write_load = compute | clear;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_macro <= lookup_macro;
    write_word <= lookup_word;
    write_data <= clear ? '0 : word_new;
  end

  assign write_valid_next = ~clear & (compute | write_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_now <= 1'b0;
    end
    else begin
      write_valid <= write_valid_next;
      write_now <= compute;
    end
  end

  // forwarding match, decided a cycle early from the next register values
  assign lookup_macro_next = read_cycle ? issue_group[4] : lookup_macro;
  assign lookup_word_next = read_cycle ? issue_group[12:5] : lookup_word;
  assign write_macro_next = write_load ? lookup_macro : write_macro;
  assign write_word_next = write_load ? lookup_word : write_word;
  assign forward_next = write_valid_next & (write_macro_next == lookup_macro_next) & (write_word_next == lookup_word_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end
    else begin
      forward <= forward_next;
    end
  end

  assign ev_split = write_now & fresh;

  // window-start sweep, zeros come from the write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      clear_done <= 1'b0;
    end
    else begin
      sweeping <= clear | (sweeping & (sweep_word != 8'hff));
      clear_done <= sweeping & (sweep_word == 8'hff);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sweep_word <= 8'd0;
    end
    else if (sweeping) begin
      sweep_word <= sweep_word + 8'd1;
    end
  end

  // macro ports
  assign macro_addr = sweeping ? sweep_word : (issue_valid ? issue_group[12:5] : write_word);

  for (genvar m = 0; m < 2; m++) begin : port
    assign macro_read[m] = issue_valid & (issue_group[4] == m);
    assign macro_write[m] = write_now & (write_macro == m);

    single_access : assert property (@(posedge clk) disable iff (!rst_n) !(macro_read[m] && macro_write[m]));
  end

  sram_group u_gct0 (
    .clk   (clk),
    .ce    (macro_read[0] | macro_write[0] | sweeping),
    .we    (macro_write[0] | sweeping),
    .addr  (macro_addr),
    .wdata (write_data),
    .rdata (read_data[0])
  );

  sram_group u_gct1 (
    .clk   (clk),
    .ce    (macro_read[1] | macro_write[1] | sweeping),
    .we    (macro_write[1] | sweeping),
    .addr  (macro_addr),
    .wdata (write_data),
    .rdata (read_data[1])
  );

  assign idle = ~lookup_valid & ~write_now;

  forward_match : assert property (@(posedge clk) disable iff (!rst_n)
    forward == (write_valid && write_macro == lookup_macro && write_word == lookup_word));

endmodule
