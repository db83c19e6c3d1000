// Top of crossing.sby: the lambda crossing of bme_ring on two free clocks
//
// Every step of the global clock may hold a rising edge of clk, of ring_clk,
// of both or of neither. Values "before" an edge are those of the previous
// step, which is what the flops sample.

module crossing_proof #(
  parameter CHECK_COPY = 1,
  parameter CHECK_SHADOW = 1,
  parameter CHECK_WRITE = 1,
  parameter CHECK_ACK = 1,
  parameter COVER = 0,
  parameter ROUNDS = 26,
  parameter RING_RESETS = 1,
  parameter CORE_RESETS = 1,
  parameter IDLE_START = 0,
  parameter WRITE_LEMMAS = 1
) (
  input logic        clk,
  input logic        ring_clk,
  input logic        rst_n,
  input logic        rst_ring_n,
  input logic        ring_valid_in,
  input logic [11:0] ring_data_in
);

  // Design
  logic       rst;
  logic [7:0] lambda;
  logic       request;
  logic       ack;
  logic       ack_sync;
  logic       ack_first;
  logic       request_sync;
  logic       request_first;
  logic       ack_previous;
  logic       request_previous;
  logic       copy;
  logic [7:0] shadow;
  logic       ring_rst;
  logic       core_held;
  logic       node_init;
  logic       transfer_open;
  logic       ring_write;
  logic       pending_valid;
  logic [7:0] pending;

  bme_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  bme_ring u_ring (
    .clk                         (clk),
    .rst                         (rst),
    .rst_n                       (rst_n),
    .ring_clk                    (ring_clk),
    .rst_ring_n                  (rst_ring_n),
    .ring_valid_in               (ring_valid_in),
    .ring_data_in                (ring_data_in),
    .ring_valid_out              (),
    .ring_data_out               (),
    .lambda                      (lambda),
    .request                     (request),
    .ack                         (ack),
    .ack_sync                    (ack_sync),
    .\u_ack_sync.first_stage     (ack_first),
    .\u_ack_sync.previous        (ack_previous),
    .request_sync                (request_sync),
    .\u_request_sync.first_stage (request_first),
    .\u_request_sync.previous    (request_previous),
    .copy                        (copy),
    .shadow                      (shadow),
    .ring_rst                    (ring_rst),
    .core_held                   (core_held),
    .node_init                   (node_init),
    .transfer_open               (transfer_open),
    .ring_write                  (ring_write),
    .pending_valid               (pending_valid),
    .pending                     (pending)
  );

  // Edges and values before them
  reg       clk_before = 1'b1;
  reg       ring_clk_before = 1'b1;
  reg       rst_n_before = 1'b1;
  reg       rst_ring_n_before = 1'b1;
  reg       ring_valid_before;
  reg [11:0] ring_data_before;
  reg       rst_before;
  reg       request_before;
  reg       ack_before;
  reg       ack_sync_before;
  reg       request_sync_before;
  reg       request_first_before;
  reg       copy_before;
  reg [7:0] shadow_before;
  reg       ring_rst_before;
  reg       node_init_before;
  reg       ring_write_before;

  always @($global_clock) begin
    clk_before <= clk;
    ring_clk_before <= ring_clk;
    rst_n_before <= rst_n;
    rst_ring_n_before <= rst_ring_n;
    ring_valid_before <= ring_valid_in;
    ring_data_before <= ring_data_in;
    rst_before <= rst;
    request_before <= request;
    ack_before <= ack;
    ack_sync_before <= ack_sync;
    request_sync_before <= request_sync;
    request_first_before <= request_first;
    copy_before <= copy;
    shadow_before <= shadow;
    ring_rst_before <= ring_rst;
    node_init_before <= node_init;
    ring_write_before <= ring_write;
  end

  wire core_edge = clk && !clk_before;
  wire ring_edge = ring_clk && !ring_clk_before;
  wire write_before = ring_valid_before && ring_data_before[11:8] == 4'd0;

  // Reset pins
  // rst_n low across at least four clk edges and rst_ring_n across at least
  // two ring edges. Either pin may fall alone, but rst_ring_n only three ring
  // edges or more after rst_n last rose, and rst_n only one ring edge or more
  // after rst_ring_n last rose. When the two pins are low together, rst_n
  // falls first unless both are low from power-up. rst_ring_n then rises
  // after a ring edge that follows the third clk edge with rst_n low, and
  // rst_n rises after three clk edges that follow the third ring edge with
  // rst_ring_n high.
  reg       powered = 1'b0;
  reg [2:0] core_low_edges = 3'd0;
  reg [1:0] ring_low_edges = 2'd0;
  reg       overlap = 1'b0;
  reg       ring_settled = 1'b0;
  reg [1:0] core_settle_edges = 2'd0;

  // A pin high from power-up counts as high for long
  reg [1:0] core_high_edges = 2'd3;
  reg [1:0] ring_high_edges = 2'd3;

  wire [2:0] core_low_now = core_low_edges + {2'd0, core_edge && !rst_n_before && core_low_edges != 3'd4};
  wire [1:0] ring_low_now = ring_low_edges + {1'b0, ring_edge && !rst_ring_n_before && ring_low_edges != 2'd2};
  wire [1:0] ring_high_now = ring_high_edges + {1'b0, ring_edge && rst_ring_n_before && ring_high_edges != 2'd3};
  wire [1:0] core_high_now = core_high_edges + {1'b0, ring_edge && rst_n_before && core_high_edges != 2'd3};
  wire       ring_settled_now = ring_settled || (ring_edge && !rst_ring_n_before && core_low_edges >= 3'd3);
  wire [1:0] core_settle_now = core_settle_edges + {1'b0, core_edge && ring_high_edges == 2'd3 && core_settle_edges != 2'd3};

  always @($global_clock) begin
    powered <= 1'b1;
    core_low_edges <= rst_n ? 3'd0 : core_low_now;
    ring_low_edges <= rst_ring_n ? 2'd0 : ring_low_now;
    ring_high_edges <= rst_ring_n ? ring_high_now : 2'd0;
    core_high_edges <= rst_n ? core_high_now : 2'd0;
    overlap <= !rst_n && (overlap || !rst_ring_n);
    ring_settled <= !rst_n && !rst_ring_n && ring_settled_now;
    core_settle_edges <= rst_ring_n ? core_settle_now : 2'd0;
  end

  always @* begin
    if (rst_n && !rst_n_before) assume (core_low_now == 3'd4);
    if (rst_ring_n && !rst_ring_n_before) assume (ring_low_now == 2'd2);
    if (powered) begin
      if (rst_ring_n_before && !rst_ring_n && rst_n) assume (core_high_now == 2'd3);
      if (rst_n_before && !rst_n) assume (rst_ring_n && ring_high_now != 2'd0);
    end
    if (overlap && rst_ring_n && !rst_ring_n_before) assume (ring_settled_now);
    if (overlap && rst_n && !rst_n_before) assume (core_settle_now == 2'd3);
  end

  // Checks start once the core has been reset and the node initialized while
  // both pins were low, as at bring-up. Each counts only after three edges of
  // its clock, when every synchronizer holds sampled values rather than its
  // power-up state.
  reg [1:0] core_edges = 2'd0;
  reg [1:0] ring_edges = 2'd0;
  reg       core_reset_seen = 1'b0;
  reg       node_init_seen = 1'b0;

  always @($global_clock) begin
    if (core_edge && core_edges != 2'd3) core_edges <= core_edges + 2'd1;
    if (ring_edge && ring_edges != 2'd3) ring_edges <= ring_edges + 2'd1;
    if (core_edge && core_edges == 2'd3 && rst_before) core_reset_seen <= 1'b1;
    if (ring_edge && ring_edges == 2'd3 && node_init_before && overlap) node_init_seen <= 1'b1;
  end

  // With IDLE_START the checks wait, in addition, for a handshake at rest:
  // every reset synchronizer has seen its pin high for three edges, and no
  // flop of the crossing, synchronizer models included, holds a one
  reg [1:0] core_run_edges = 2'd0;
  reg       idle_seen = 1'b0;

  wire settled = rst_n && rst_ring_n && core_run_edges == 2'd3 && core_high_edges == 2'd3 && ring_high_edges == 2'd3;
  wire idle = !request && !ack && !ack_first && !ack_previous && !ack_sync && !request_sync && !request_first && !request_previous && !pending_valid && !rst && !core_held && !ring_rst;
  wire armed = core_reset_seen && node_init_seen && (idle_seen || !IDLE_START);

  always @($global_clock) begin
    if (!rst_n) core_run_edges <= 2'd0;
    else if (core_edge && rst_n_before && core_run_edges != 2'd3) core_run_edges <= core_run_edges + 2'd1;
    if (core_reset_seen && node_init_seen && idle && settled) idle_seen <= 1'b1;
  end

  // Resets of one side only, or none, once the checks have started
  always @* begin
    if (!RING_RESETS && armed && rst_ring_n_before) assume (rst_ring_n);
    if (!CORE_RESETS && armed && rst_n_before) assume (rst_n);
  end

  // Write the core must end with
  // A transfer starts where the request rises, with the write of that edge or
  // else with the pending write. A ring reset alone drops the pending write.
  // A core reset whose first edge finds the transfer taken, req_sync and ack
  // low and no request left to synchronize returns the core to 16. With
  // IDLE_START the write is the lambda that the core holds when the
  // handshake is first at rest.
  reg [7:0] target;
  reg [7:0] pending_value;
  reg       pending_flag = 1'b0;
  reg       copied = 1'b0;
  reg       core_resetting = 1'b0;

  wire [7:0] expected = pending_flag ? pending_value : target;
  wire start = ring_edge && !request_before && request;
  wire request_closed = ring_edge && request_before && !request && !node_init_before;
  wire first_reset_edge = core_edge && rst_before && !core_resetting;

  // The node's events come last, so they win over the core's at one step
  always @($global_clock) begin
    if (core_edge) core_resetting <= rst_before;
    if (first_reset_edge && copied && !request_before && !request_first_before && !request_sync_before && !ack_before) target <= 8'd16;
    if (core_edge && copy_before) copied <= 1'b1;
    if (IDLE_START && !idle_seen) begin
      target <= lambda;
      pending_flag <= 1'b0;
      copied <= 1'b1;
    end
    if (ring_edge) begin
      if (node_init_before) begin
        target <= 8'd16;
        pending_flag <= 1'b0;
      end else if (ring_rst_before) begin
        pending_flag <= 1'b0;
      end else if (start) begin
        target <= ring_write_before ? ring_data_before[7:0] : pending_value;
        pending_flag <= 1'b0;
        copied <= 1'b0;
      end else if (ring_write_before) begin
        pending_flag <= 1'b1;
        pending_value <= ring_data_before[7:0];
      end
    end
  end

  // Quiet rounds: a ring edge after a core edge, with both pins high and no
  // write offered
  reg       core_seen = 1'b0;
  reg [5:0] rounds = 6'd0;
  wire quiet = rst_n && rst_ring_n && !(ring_edge && write_before);

  always @($global_clock) begin
    if (!quiet) begin
      rounds <= 6'd0;
      core_seen <= 1'b0;
    end else begin
      if (ring_edge && core_seen && rounds != 6'(ROUNDS)) rounds <= rounds + 6'd1;
      core_seen <= core_edge || (core_seen && !ring_edge);
    end
  end

  // Shadow against copies
  reg shadow_moved = 1'b0;
  wire shadow_step = shadow != shadow_before;

  always @($global_clock) begin
    shadow_moved <= !core_edge && (shadow_moved || shadow_step);
  end

  // Checks
  // A copy or a shadow change at an edge that finds rst_n low is made while
  // the core enters its reset, which follows within two edges and drops the
  // blocks in flight. A shadow change while the core is in reset is seen by
  // no copy, since the core's next edge is a reset edge.
  always @* begin
    if (CHECK_COPY && armed) begin
      if (core_edge && copy_before && rst_n_before) assert (!shadow_moved && !shadow_step);
    end
    if (CHECK_SHADOW && armed) begin
      if (ring_edge && shadow_step && !rst_before && rst_n_before)
        assert (!request_before && !ack_sync_before && !ack_before && !request_sync_before && !request_first_before);
    end
    if (CHECK_WRITE && armed) begin
      if (ring_edge && start && !ring_write_before) assert (pending_flag);
      if (rounds == 6'(ROUNDS)) assert (lambda == expected);

      // The write model tracks the node's registers one step late. These
      // lemmas hold between ring edges and let PDR close the proof in minutes.
      if (WRITE_LEMMAS && !ring_edge) begin
        assert (pending_flag == pending_valid);
        if (pending_flag) assert (pending_value == pending);
        if (request) assert (shadow == target);
      end
    end
    // A request may fall before the copy only while the core is in reset with
    // its acknowledge held high, since it then takes the shadow at its first
    // edge after the reset.
    if (CHECK_ACK && armed) begin
      if (request_closed) assert (copied || (rst_before && ack_before));
      if (!transfer_open && !core_held) assert (!ack && !ack_first && !request_sync && !request_first);
    end
  end

  // Reachability of the cases the proofs are about
  reg retake_due = 1'b0;
  reg ring_reset_open = 1'b0;
  reg started = 1'b0;

  always @($global_clock) begin
    if (armed && ring_edge && start) started <= 1'b1;
    if (armed && first_reset_edge && (ack_before || request_sync_before)) retake_due <= 1'b1;
    else if (core_edge && copy_before) retake_due <= 1'b0;
    if (armed && ring_edge && ring_rst_before && !node_init_before && request_before) ring_reset_open <= 1'b1;
    else if (core_edge && copy_before) ring_reset_open <= 1'b0;
  end

  always @* begin
    if (COVER && armed) begin
      if (CORE_RESETS) cover (core_edge && copy_before && retake_due && shadow_before != 8'd16);
      if (RING_RESETS) cover (core_edge && copy_before && ring_reset_open);
      cover (ring_edge && start && !ring_write_before);
      // At bring-up an acknowledge that came up high keeps the first write pending
      if (!IDLE_START) cover (ring_edge && start && !ring_write_before && !started);
      cover (rounds == 6'(ROUNDS) && lambda != 8'd16);
    end
  end

endmodule
