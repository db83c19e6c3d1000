// The node of release 1.3 (commit c01afee) under the observed ports of the
// current node, so that crossing.sby can run its checks on it. That node has
// no synchronizer of its own on rst_n: it gated ack with the pin, so the pin
// stands in for core_held here.

module bme_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        ring_valid_in,
  input  logic [11:0] ring_data_in,
  output logic        ring_valid_out,
  output logic [11:0] ring_data_out,
  output logic [7:0]  lambda,
  output logic        request,
  output logic        ack,
  output logic        ack_sync,
  output logic        \u_ack_sync.first_stage ,
  output logic        \u_ack_sync.previous ,
  output logic        request_sync,
  output logic        \u_request_sync.first_stage ,
  output logic        \u_request_sync.previous ,
  output logic        copy,
  output logic [7:0]  shadow,
  output logic        ring_rst,
  output logic        core_held,
  output logic        node_init,
  output logic        transfer_open,
  output logic        ring_write,
  output logic        pending_valid,
  output logic [7:0]  pending
);

  bme_ring_c01afee u_node (
    .clk                         (clk),
    .rst                         (rst),
    .rst_n                       (rst_n),
    .ring_clk                    (ring_clk),
    .rst_ring_n                  (rst_ring_n),
    .ring_valid_in               (ring_valid_in),
    .ring_data_in                (ring_data_in),
    .ring_valid_out              (ring_valid_out),
    .ring_data_out               (ring_data_out),
    .lambda                      (lambda),
    .request                     (request),
    .ack                         (ack),
    .ack_sync                    (ack_sync),
    .\u_ack_sync.first_stage     (\u_ack_sync.first_stage ),
    .\u_ack_sync.previous        (\u_ack_sync.previous ),
    .request_sync                (request_sync),
    .\u_request_sync.first_stage (\u_request_sync.first_stage ),
    .\u_request_sync.previous    (\u_request_sync.previous ),
    .shadow                      (shadow),
    .ring_rst                    (ring_rst),
    .transfer_open               (transfer_open),
    .ring_write                  (ring_write),
    .pending_valid               (pending_valid),
    .pending                     (pending)
  );

  assign core_held = !rst_n;
  assign node_init = ring_rst && !rst_n;
  assign copy = !rst && request_sync && !ack;

endmodule
