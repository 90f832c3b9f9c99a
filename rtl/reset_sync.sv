module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_first;
  logic sync_second;
  logic test_mode_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Scan shift takes the reset straight from the pin. The select is built from
  // kit cells so that synthesis cannot merge it into the logic behind it, where
  // a consensus term would leave a path from the raw pin with test_mode at 0.
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_reset_select (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(sync_second),
    .Y (rst_n_out)
  );

endmodule
