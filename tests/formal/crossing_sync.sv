// Formal models of bme_sync and bme_reset_sync for crossing.sby, read in
// place of the RTL files. Each has the ports and flops of its RTL twin and a
// first stage that may keep its old value where the input changed since the
// previous edge of its clock, which stands for a metastable flop settling
// either way. The RTL cannot be given that choice without editing it.
// The resolve wires have no driver, so the script makes them free at every
// step.

module bme_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] resolve;

  always_ff @(posedge clk) begin
    previous <= d;
    if (rst) begin
      first_stage <= '0;
      q <= '0;
    end else begin
      first_stage <= d ^ (resolve & (d ^ previous));
      q <= first_stage;
    end
  end

endmodule

module bme_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic previous;
  logic resolve;

  always_ff @(posedge clk) begin
    previous <= rst_n_pin;
    first_stage <= rst_n_pin ^ (resolve & (rst_n_pin ^ previous));
    second_stage <= first_stage;
  end

  assign rst = !second_stage;

endmodule
