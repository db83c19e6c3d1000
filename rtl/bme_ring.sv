// Configuration ring node and lambda crossing. The node registers each
// packet and passes it north with the hop count decremented, and a valid
// packet with hop 0 writes lambda into a shadow register and raises a request
// that the core synchronizes, takes and acknowledges. A write that arrives
// while a transfer is open waits in a pending register for the next one.

module bme_ring
  import bme_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,

  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        ring_valid_in,
  input  logic [11:0] ring_data_in,
  output logic        ring_valid_out,
  output logic [11:0] ring_data_out,

  output logic [7:0]  lambda
);

  logic ring_rst;

  bme_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (rst_ring_n),
    .rst       (ring_rst)
  );

  // Packet stage
  logic [3:0] hop;
  logic [7:0] ring_lambda;
  logic       ring_write;

  assign hop = ring_data_in[11:8];
  assign ring_lambda = ring_data_in[7:0];
  assign ring_write = ring_valid_in && (hop == 4'd0) && !ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_valid_out <= 1'b0;
      ring_data_out <= 12'd0;
    end else begin
      ring_valid_out <= ring_valid_in && (hop != 4'd0);
      ring_data_out <= {hop - 4'd1, ring_lambda};
    end
  end

  // Request side
  logic       request;
  logic       pending_valid;
  logic [7:0] pending;
  logic [7:0] shadow;
  logic       ack;
  logic       ack_gated;
  logic       ack_sync;
  logic       transfer_open;

  assign transfer_open = request || ack_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      pending_valid <= 1'b0;
    end else if (ring_write && !transfer_open) begin
      request <= 1'b1;
      pending_valid <= 1'b0;
    end else if (ring_write) begin
      request <= request && !ack_sync;
      pending_valid <= 1'b1;
    end else if (!transfer_open && pending_valid) begin
      request <= 1'b1;
      pending_valid <= 1'b0;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  // Shadow and pending hold data only and have no reset
  always_ff @(posedge ring_clk) begin
    if (ring_write && !transfer_open) begin
      shadow <= ring_lambda;
    end else if (!ring_write && !transfer_open && pending_valid && !ring_rst) begin
      shadow <= pending;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_write && transfer_open) begin
      pending <= ring_lambda;
    end
  end

  // We gate the acknowledge with the rst_n pin before synchronizing it,
  // because the core clock may not have run yet and the flop can still hold
  // its power-up value.
  assign ack_gated = ack && rst_n;

  bme_sync u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (ack_gated),
    .q   (ack_sync)
  );

  // Core side
  logic request_sync;

  bme_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      lambda <= LAMBDA_RESET;
    end else begin
      ack <= request_sync;
      if (request_sync && !ack) begin
        lambda <= shadow;
      end
    end
  end

endmodule
