module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // scan shift takes the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : sync_second;

endmodule
