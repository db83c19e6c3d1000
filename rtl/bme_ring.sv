// Configuration ring node and lambda crossing. The node registers each
// packet and passes it north with the hop count decremented, and a valid
// packet with hop 0 writes lambda into a shadow register and raises a request
// that the core synchronizes, takes and acknowledges. A write that arrives
// while a transfer is open waits in a pending register for the next one.
//
// Each side keeps its part of the handshake through a reset of the other
// side alone. The core's acknowledge and request synchronizer have no reset,
// and the acknowledge holds its value while the core is in reset, so the node
// keeps the transfer open and the shadow still; the core takes the shadow
// again at its first edge after a reset that left its request or acknowledge
// high. A ring reset alone drops the packet and the pending write and lets
// the open transfer run to its end. Only a ring reset while the core is also
// in reset clears the request and sets the shadow to the reset lambda.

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

  // The core reset as the node sees it, through two flops of its own
  logic core_held;

  bme_reset_sync u_core_held_sync (
    .clk       (ring_clk),
    .rst_n_pin (rst_n),
    .rst       (core_held)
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
  logic       ack_sync;
  logic       node_init;
  logic       transfer_open;
  logic       start_write;
  logic       start_pending;

  // A ring reset clears the request only while the core is in reset too
  assign node_init = ring_rst && core_held;

  assign transfer_open = request || ack_sync;
  assign start_write = ring_write && !transfer_open;
  assign start_pending = !ring_rst && !ring_write && !transfer_open && pending_valid;

  always_ff @(posedge ring_clk) begin
    if (node_init) begin
      request <= 1'b0;
    end else if (start_write || start_pending) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending_valid <= 1'b0;
    end else if (ring_write) begin
      pending_valid <= transfer_open;
    end else if (!transfer_open) begin
      pending_valid <= 1'b0;
    end
  end

  // The shadow changes only while the transfer is closed or both sides are
  // in reset. The pending register holds data only and has no reset.
  always_ff @(posedge ring_clk) begin
    if (node_init) begin
      shadow <= LAMBDA_RESET;
    end else if (start_write) begin
      shadow <= ring_lambda;
    end else if (start_pending) begin
      shadow <= pending;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_write && transfer_open) begin
      pending <= ring_lambda;
    end
  end

  // The acknowledge synchronizer has no reset: it follows the core's
  // acknowledge through a ring reset.
  bme_sync u_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_sync)
  );

  // Core side
  // The request synchronizer has no reset: it follows the request through a
  // core reset.
  logic request_sync;
  logic taken;
  logic copy;

  bme_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  // The core copies the shadow once for each transfer it sees, and again at
  // its first edge after a reset that left the request or the acknowledge high.
  assign copy = !rst && !taken && (request_sync || ack);

  // The acknowledge has no reset and holds its value while the core is in reset
  always_ff @(posedge clk) begin
    if (!rst) begin
      ack <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      lambda <= LAMBDA_RESET;
    end else begin
      taken <= (taken || copy) && (request_sync || ack);
      if (copy) begin
        lambda <= shadow;
      end
    end
  end

endmodule
