// Reset synchronizer whose output never asserts, for the reset X check

module bme_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  assign rst = 1'b0;

endmodule
