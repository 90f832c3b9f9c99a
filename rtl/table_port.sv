module table_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] table_base,

  input  logic        rd_valid0,
  output logic        rd_ready0,
  input  logic [19:0] rd_index0,
  input  logic [4:0]  rd_entry0,
  input  logic        rd_valid1,
  output logic        rd_ready1,
  input  logic [19:0] rd_index1,
  input  logic [4:0]  rd_entry1,

  output logic        rsp_valid0,
  output logic        rsp_valid1,
  output logic [4:0]  rsp_entry,
  output logic [63:0] rsp_data,

  input  logic        wr_valid0,
  output logic        wr_ready0,
  input  logic [19:0] wr_index0,
  input  logic [1:0]  wr_lane0,
  input  logic [15:0] wr_entry0,
  input  logic        wr_valid1,
  output logic        wr_ready1,
  input  logic [19:0] wr_index1,
  input  logic [1:0]  wr_lane1,
  input  logic [15:0] wr_entry1,

  output logic        wr_hold_valid0,
  output logic        wr_hold_valid1,
  output logic [19:0] wr_hold_index,
  output logic [1:0]  wr_hold_lane,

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
  output logic [7:0]  tbl_wr_strb
);

  // read arbitration
  logic read_turn;
  logic read_free;
  logic read_load;
  logic read_pick;
  logic read_clk;

  assign read_free = !tbl_rd_valid;
  assign rd_ready0 = read_free && (!rd_valid1 || !read_turn);
  assign rd_ready1 = read_free && (!rd_valid0 || read_turn);
  assign read_pick = rd_valid1 && rd_ready1;
  assign read_load = (rd_valid0 && rd_ready0) || read_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rd_valid <= 1'b0;
      read_turn <= 1'b0;
    end else if (read_load) begin
      tbl_rd_valid <= 1'b1;
      read_turn <= !read_pick;
    end else if (tbl_rd_ready) begin
      tbl_rd_valid <= 1'b0;
    end
  end

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_load || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      tbl_rd_addr <= '0;
      tbl_rd_tag <= '0;
    end else begin
      tbl_rd_addr <= {table_base, read_pick, read_pick ? rd_index1 : rd_index0};
      tbl_rd_tag <= {read_pick, read_pick ? rd_entry1 : rd_entry0};
    end
  end

  // write arbitration
  logic        write_turn;
  logic        write_free;
  logic        write_load;
  logic        write_pick;
  logic        write_clk;
  logic [1:0]  write_lane;
  logic [15:0] write_entry;
  logic [63:0] write_data;
  logic [7:0]  write_strobe;
  logic [1:0]  held_lane;

  assign write_free = !tbl_wr_valid;
  assign wr_ready0 = write_free && (!wr_valid1 || !write_turn);
  assign wr_ready1 = write_free && (!wr_valid0 || write_turn);
  assign write_pick = wr_valid1 && wr_ready1;
  assign write_load = (wr_valid0 && wr_ready0) || write_pick;
  assign write_lane = write_pick ? wr_lane1 : wr_lane0;
  assign write_entry = write_pick ? wr_entry1 : wr_entry0;

  // entry into its lane
  always_comb begin
    write_data = '0;
    write_strobe = '0;
    case (write_lane)
      2'd0: begin
        write_data[15:0] = write_entry;
        write_strobe = 8'b0000_0011;
      end
      2'd1: begin
        write_data[31:16] = write_entry;
        write_strobe = 8'b0000_1100;
      end
      2'd2: begin
        write_data[47:32] = write_entry;
        write_strobe = 8'b0011_0000;
      end
      default: begin
        write_data[63:48] = write_entry;
        write_strobe = 8'b1100_0000;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_wr_valid <= 1'b0;
      write_turn <= 1'b0;
    end else if (write_load) begin
      tbl_wr_valid <= 1'b1;
      write_turn <= !write_pick;
    end else if (tbl_wr_ready) begin
      tbl_wr_valid <= 1'b0;
    end
  end

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_load || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      tbl_wr_addr <= '0;
      tbl_wr_data <= '0;
      tbl_wr_strb <= '0;
      held_lane <= '0;
    end else begin
      tbl_wr_addr <= {table_base, write_pick, write_pick ? wr_index1 : wr_index0};
      tbl_wr_data <= write_data;
      tbl_wr_strb <= write_strobe;
      held_lane <= write_lane;
    end
  end

  // write in the output register, for the read-after-write check
  assign wr_hold_valid0 = tbl_wr_valid && !tbl_wr_addr[20];
  assign wr_hold_valid1 = tbl_wr_valid && tbl_wr_addr[20];
  assign wr_hold_index = tbl_wr_addr[19:0];
  assign wr_hold_lane = held_lane;

  // responses
  logic        response_valid;
  logic        response_clk;
  logic [5:0]  response_tag;
  logic [63:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      tbl_rsp_ready <= 1'b1;
      response_valid <= tbl_rsp_valid && tbl_rsp_ready;
    end
  end

  clock_gate u_response_gate (
    .clk      (clk),
    .enable   (tbl_rsp_valid),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_tag <= tbl_rsp_tag;
    response_data <= tbl_rsp_data;
  end

  assign rsp_valid0 = response_valid && !response_tag[5];
  assign rsp_valid1 = response_valid && response_tag[5];
  assign rsp_entry = response_tag[4:0];
  assign rsp_data = response_data;

endmodule
