// Reset synchronizer, active-low pin in, active-high reset out

module bme_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    second_stage <= first_stage;
  end

  assign rst = !second_stage;

endmodule
