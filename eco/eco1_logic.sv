// ECO 1's new logic at its points of change in a grade's routed netlist. Inputs are nets of the
// base netlist, found by function (eco/find_points.py), and the new flops' outputs; outputs drive
// the new flops and take over the base nets or flop inputs named in eco/points.py. The new flops
// hold their RTL value and give its complement (QN), as every flop of the base netlist does.
module eco1_register_file (
  input  logic       rst_n,
  input  logic       accept,
  input  logic       address_ok,
  input  logic [7:2] haddr,
  input  logic       hwrite,
  input  logic [9:0] hwdata,
  input  logic       cycles_legal,
  input  logic       hreadyout_qn,
  input  logic       register_valid_qn,
  input  logic [3:0] state_qn,
  input  logic [2:0] kind_qn,
  input  logic [4:0] word_qn,
  input  logic       readback_load,
  input  logic       write_checked,
  input  logic [9:0] hold_cycles_qn,
  input  logic [9:0] pending_hold_cycles_qn,
  input  logic       bus_kind0,
  input  logic       bus_kind2,
  input  logic       data_legal,
  input  logic [2:0] state_d,
  input  logic       hreadyout_d,
  input  logic       hresp_d,
  input  logic [9:0] hrdata_d,
  output logic       bus_kind0_new,
  output logic       bus_kind2_new,
  output logic       data_legal_new,
  output logic [2:0] state_d_new,
  output logic       hreadyout_d_new,
  output logic       hresp_d_new,
  output logic [9:0] hrdata_d_new,
  output logic [9:0] hold_cycles_d,
  output logic [9:0] held_hold_cycles_d
);

  logic       is_hold;
  logic       word_hold;
  logic       hold_legal;
  logic       bus_dispatch;
  logic       wait_dispatch;
  logic       read_hold;
  logic [9:0] hold_cycles;
  logic [9:0] hold_cycles_next;

  assign hold_cycles = ~hold_cycles_qn;

  // address phase of HOLD_CYCLES: a checked write or a read
  assign is_hold = address_ok && (haddr == 6'd5);
  assign bus_kind0_new = bus_kind0 || is_hold;
  assign bus_kind2_new = bus_kind2 || (is_hold && hwrite);

  // write check: 256 to 1,023, bits 31:10 clear
  assign word_hold = (~word_qn == 5'd5);
  assign hold_legal = !cycles_legal && (hwdata[9] || hwdata[8]);
  assign data_legal_new = word_hold ? hold_legal : data_legal;

  // register, next value as a read at a write's end sees it
  always_comb begin
    hold_cycles_next = hold_cycles;
    if (readback_load) begin
      hold_cycles_next = ~pending_hold_cycles_qn;
    end else if (write_checked && word_hold) begin
      hold_cycles_next = hwdata;
    end
  end

  assign hold_cycles_d = rst_n ? hold_cycles_next : 10'd256;
  assign held_hold_cycles_d = hold_cycles;

  // dispatch from the bus, or from the wait for register-valid
  assign bus_dispatch = rst_n && !hreadyout_qn && accept && !register_valid_qn && is_hold;
  assign wait_dispatch = rst_n && hreadyout_qn && !register_valid_qn && (~state_qn == 4'd2)
                       && (~kind_qn == 3'd1) && word_hold;
  assign read_hold = (bus_dispatch && !hwrite) || wait_dispatch;

  assign state_d_new[0] = state_d[0] && !bus_dispatch;
  assign state_d_new[1] = state_d[1] && !bus_dispatch;
  assign state_d_new[2] = bus_dispatch ? hwrite : state_d[2];
  assign hreadyout_d_new = bus_dispatch ? !hwrite : hreadyout_d;
  assign hresp_d_new = hresp_d && !bus_dispatch;
  assign hrdata_d_new = hrdata_d | (read_hold ? hold_cycles_next : 10'd0);

endmodule

module eco1_core (
  input  logic       rst_n,
  input  logic [9:0] held_hold_cycles_qn,
  input  logic [9:0] pending_hold_cycles_qn,
  output logic [9:0] pending_hold_cycles_d,
  output logic [9:0] hold_cycles_d
);

  assign pending_hold_cycles_d = ~held_hold_cycles_qn;
  assign hold_cycles_d = rst_n ? ~pending_hold_cycles_qn : 10'd256;

endmodule

module eco1_timer (
  input  logic [9:0] hold_cycles_qn,
  input  logic [9:0] hold_count_qn,
  input  logic       count_run,
  input  logic [8:0] hold_count_d,
  output logic       hold_reached,
  output logic [8:0] hold_count_d_new,
  output logic       hold_count9_d
);

  logic [9:0] hold_count;

  assign hold_count = ~hold_count_qn;
  assign hold_reached = (hold_count >= ~hold_cycles_qn);

  // the top bit of the 10-bit timer; count_run is low where the timer clears
  assign hold_count9_d = count_run && (hold_count[9] ^ (!hold_reached && (&hold_count[8:0])));

  // the base netlist loads 256 into the low bits once the count equals 256, which is a hold only
  // there; at or above the limit the low bits now keep their value
  assign hold_count_d_new = hold_reached ? (count_run ? hold_count[8:0] : 9'd0) : hold_count_d;

endmodule

// the register file's logic where synthesis left no net for the check of bits 31:10
module eco1_register_file_wide (
  input  logic        rst_n,
  input  logic        accept,
  input  logic        address_ok,
  input  logic [7:2]  haddr,
  input  logic        hwrite,
  input  logic [9:0]  hwdata,
  input  logic [21:0] hwdata_high,
  input  logic        hreadyout_qn,
  input  logic        register_valid_qn,
  input  logic [3:0]  state_qn,
  input  logic [2:0]  kind_qn,
  input  logic [4:0]  word_qn,
  input  logic        readback_load,
  input  logic        write_checked,
  input  logic [9:0]  hold_cycles_qn,
  input  logic [9:0]  pending_hold_cycles_qn,
  input  logic        bus_kind0,
  input  logic        bus_kind2,
  input  logic        data_legal,
  input  logic [2:0]  state_d,
  input  logic        hreadyout_d,
  input  logic        hresp_d,
  input  logic [9:0]  hrdata_d,
  output logic        bus_kind0_new,
  output logic        bus_kind2_new,
  output logic        data_legal_new,
  output logic [2:0]  state_d_new,
  output logic        hreadyout_d_new,
  output logic        hresp_d_new,
  output logic [9:0]  hrdata_d_new,
  output logic [9:0]  hold_cycles_d,
  output logic [9:0]  held_hold_cycles_d
);

  eco1_register_file u_file (
    .cycles_legal(|hwdata_high),
    .*
  );

endmodule
