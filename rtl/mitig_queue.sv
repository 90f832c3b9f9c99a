module mitig_queue #(
  parameter int RESERVE = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       push,
  input  logic [1:0][5:0]  push_bank,
  input  logic [1:0][15:0] push_row,
  output logic             trr_valid,
  input  logic             trr_ready,
  output logic [5:0]       trr_bank,
  output logic [15:0]      trr_row,
  output logic [63:0]      trr_victim,
  output logic [3:0]       trr_victim_valid,
  input  logic             enable,
  input  logic             hold,
  input  logic             entries_low,
  input  logic             writes_low,
  input  logic             starved,
  output logic             queue_room,
  output logic             queue_room_spare,
  output logic             throttle,
  output logic             ev_request
);

  localparam int DEPTH = 8;

  logic [2:0]        head;
  logic [2:0]        tail;
  logic [2:0]        second;
  logic [21:0]       stored [DEPTH];
  logic              pending;
  logic              pop;
  logic              advance;
  logic [2:0]        stored_count;
  logic [3:0]        used;
  logic [3:0]        used_next;
  logic [3:0]        used_left;
  logic              queue_low;
  logic [5:0]        head_bank;
  logic [15:0]       head_row;
  logic [3:0]        reach;
  logic [3:0][15:0]  neighbour;

  // storage behind the request register, two pushes per cycle
  assign second = tail + 3'(push[0]);

  for (genvar k = 0; k < DEPTH; k++) begin : entry
    logic        first_here;
    logic        second_here;
    logic        entry_clock;
    logic [21:0] data;

    assign first_here = push[0] & (tail == k);
    assign second_here = push[1] & (second == k);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (first_here | second_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= first_here ? {push_bank[0], push_row[0]} : {push_bank[1], push_row[1]};
    end

    assign stored[k] = data;
  end

  assign pending = head != tail;
  assign pop = trr_valid & trr_ready;
  assign advance = pending & (~trr_valid | trr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
    end
    else begin
      head <= head + 3'(advance);
      tail <= second + 3'(push[1]);
    end
  end

  // victim rows of the head entry
  assign {head_bank, head_row} = stored[head];
  assign reach[0] = head_row >= 16'd2;
  assign reach[1] = head_row >= 16'd1;
  assign reach[2] = head_row <= 16'hfffe;
  assign reach[3] = head_row <= 16'hfffd;
  assign neighbour[0] = reach[0] ? head_row - 16'd2 : 16'd0;
  assign neighbour[1] = reach[1] ? head_row - 16'd1 : 16'd0;
  assign neighbour[2] = reach[2] ? head_row + 16'd1 : 16'd0;
  assign neighbour[3] = reach[3] ? head_row + 16'd2 : 16'd0;

  // request register at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trr_valid <= 1'b0;
      trr_bank <= 6'd0;
      trr_row <= 16'd0;
      trr_victim <= 64'd0;
      trr_victim_valid <= 4'd0;
    end
    else begin
      trr_valid <= pending | (trr_valid & ~trr_ready);
      if (advance) begin
        trr_bank <= head_bank;
        trr_row <= head_row;
        trr_victim <= neighbour;
        trr_victim_valid <= reach;
      end
    end
  end

  // occupancy, room for fills and the throttle
  assign stored_count = tail - head;
  assign used = {1'b0, stored_count} + {3'b000, trr_valid};
  assign used_next = used + 4'(push[0]) + 4'(push[1]) - 4'(pop);
  assign queue_room = used < 4'(DEPTH - RESERVE);
  assign queue_room_spare = used < 4'(DEPTH - RESERVE - 1);

  // the pushes come late, so the compare is split by their number
  assign used_left = used - 4'(pop);
  assign queue_low = (used_left >= 4'(DEPTH - RESERVE))
                   | ((|push) & (used_left >= 4'(DEPTH - RESERVE - 1)))
                   | ((&push) & (used_left >= 4'(DEPTH - RESERVE - 2)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle <= 1'b1;
      ev_request <= 1'b0;
    end
    else begin
      throttle <= hold | (enable & (entries_low | writes_low | queue_low | starved));
      ev_request <= pop;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) used_next <= 4'(DEPTH));
  queue_counted : assert property (@(posedge clk) disable iff (!rst_n) queue_low == (used_next > 4'(DEPTH - RESERVE - 1)));

endmodule
