module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  events0,
  input  logic [7:0]  events1,
  input  logic        clear,
  input  logic        error_clear,
  input  logic [3:0]  read_select,
  output logic [31:0] read_data,
  output logic        protocol_error
);

  logic [15:0]       events_q;
  logic [15:0][31:0] counts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= {events1, events0};
    end
  end

  // one gated bank per counter
  for (genvar k = 0; k < 16; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (events_q[k] || clear || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else if (!(&value)) begin
        value <= value + 32'd1;
      end
    end

    assign counts[k] = value;
  end

  assign read_data = counts[read_select];

  // sticky protocol error, a new error wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else if (events_q[7] || events_q[15]) begin
      protocol_error <= 1'b1;
    end else if (error_clear) begin
      protocol_error <= 1'b0;
    end
  end

endmodule
