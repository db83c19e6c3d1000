// Datapath schedule. Every accepted block gets a slot counter that runs from
// slot 2 to LATENCY - 1, and because accepted blocks are at least
// BLOCK_INTERVAL edges apart, two counters cover every block in flight. The
// strobes are decoded from the counters' next values and registered, so each
// is a flop output during the slots it names, and slot 1 is dp_start itself.

module bme_ctrl
  import bme_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       dp_start,
  input  logic       pixel_write,

  output logic       rd_en,
  output logic       refine_read,
  output logic [3:0] read_index,

  output logic       pair_load,
  output logic       refine_load_a,
  output logic       refine_load_b,
  output logic [3:0] load_index,

  output logic       vector_start_a,
  output logic       vector_start_b,
  output logic       result_load,
  output logic       window_change
);

  // Schedule in slots
  localparam int PAIR_READ_LAST = 16;
  localparam int REFINE_READ_FIRST = 22;
  localparam int CHANGE_FIRST = PAIR_READ_LAST + 1;
  localparam int CHANGE_LAST = REFINE_READ_FIRST - 1;
  localparam int REFINE_READ_LAST = 31;
  localparam int PAIR_LOAD_FIRST = 3;
  localparam int PAIR_LOAD_LAST = 18;
  localparam int PHASE_A_FIRST = 24;
  localparam int PHASE_A_LAST = 33;
  localparam int PHASE_B_FIRST = 40;
  localparam int PHASE_B_LAST = 49;
  localparam int VECTOR_A_SLOT = 22;
  localparam int VECTOR_B_SLOT = 39;
  localparam int RESULT_SLOT = LATENCY - 1;

  function automatic logic in_window(input logic [5:0] slot, input int first, input int last);
    return (slot >= 6'(first)) && (slot <= 6'(last));
  endfunction

  // Slot counters, 0 when idle
  logic [1:0][5:0] slot;
  logic [1:0][5:0] next_slot;
  logic            spare;

  for (genvar block = 0; block < 2; block++) begin : g_block
    always_comb begin
      if (dp_start && (spare == 1'(block))) begin
        next_slot[block] = 6'd2;
      end else if ((slot[block] != 6'd0) && (slot[block] != 6'(RESULT_SLOT))) begin
        next_slot[block] = slot[block] + 6'd1;
      end else begin
        next_slot[block] = 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      spare <= 1'b0;
    end else begin
      slot <= next_slot;
      if (dp_start) begin
        spare <= !spare;
      end
    end
  end

  // Strobes for the next cycle
  logic       read_next;
  logic       refine_read_next;
  logic [3:0] read_index_next;
  logic       pair_load_next;
  logic       refine_load_a_next;
  logic       refine_load_b_next;
  logic [3:0] load_index_next;
  logic       vector_start_a_next;
  logic       vector_start_b_next;
  logic       result_load_next;

  // The windows of two blocks never overlap, so the counters can be merged
  always_comb begin
    read_next = 1'b0;
    refine_read_next = 1'b0;
    read_index_next = 4'd0;
    pair_load_next = 1'b0;
    refine_load_a_next = 1'b0;
    refine_load_b_next = 1'b0;
    load_index_next = 4'd0;
    vector_start_a_next = 1'b0;
    vector_start_b_next = 1'b0;
    result_load_next = 1'b0;

    for (int block = 0; block < 2; block++) begin
      if (in_window(next_slot[block], 2, PAIR_READ_LAST)) begin
        read_next = 1'b1;
        read_index_next = 4'(next_slot[block] - 6'd1);
      end

      if (in_window(next_slot[block], REFINE_READ_FIRST, REFINE_READ_LAST)) begin
        read_next = 1'b1;
        refine_read_next = 1'b1;
        read_index_next = 4'(next_slot[block] - 6'(REFINE_READ_FIRST));
      end

      if (in_window(next_slot[block], PAIR_LOAD_FIRST, PAIR_LOAD_LAST)) begin
        pair_load_next = 1'b1;
        load_index_next = 4'(next_slot[block] - 6'(PAIR_LOAD_FIRST));
      end

      if (in_window(next_slot[block], PHASE_A_FIRST, PHASE_A_LAST)) begin
        refine_load_a_next = 1'b1;
        load_index_next = 4'(next_slot[block] - 6'(PHASE_A_FIRST));
      end

      if (in_window(next_slot[block], PHASE_B_FIRST, PHASE_B_LAST)) begin
        refine_load_b_next = 1'b1;
        load_index_next = 4'(next_slot[block] - 6'(PHASE_B_FIRST));
      end

      if (next_slot[block] == 6'(VECTOR_A_SLOT)) begin
        vector_start_a_next = 1'b1;
      end

      if (next_slot[block] == 6'(VECTOR_B_SLOT)) begin
        vector_start_b_next = 1'b1;
      end

      if (next_slot[block] == 6'(RESULT_SLOT)) begin
        result_load_next = 1'b1;
      end
    end
  end

  // Strobe registers
  logic read_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_window <= 1'b0;
      refine_read <= 1'b0;
      read_index <= 4'd0;
      pair_load <= 1'b0;
      refine_load_a <= 1'b0;
      refine_load_b <= 1'b0;
      load_index <= 4'd0;
      vector_start_a <= 1'b0;
      vector_start_b <= 1'b0;
      result_load <= 1'b0;
    end else begin
      read_window <= read_next;
      refine_read <= refine_read_next;
      read_index <= read_index_next;
      pair_load <= pair_load_next;
      refine_load_a <= refine_load_a_next;
      refine_load_b <= refine_load_b_next;
      load_index <= load_index_next;
      vector_start_a <= vector_start_a_next;
      vector_start_b <= vector_start_b_next;
      result_load <= result_load_next;
    end
  end

  // Window change flag. A pixel write between a block's pairing and
  // refinement reads marks that block's result. A block's result load (slot
  // LATENCY - 1) always falls between its own gap and the next block's, which
  // opens BLOCK_INTERVAL + CHANGE_FIRST slots after its start, so one flag
  // serves both counters and is cleared as the result is loaded.
  logic window_write;

  always_comb begin
    window_write = 1'b0;
    for (int block = 0; block < 2; block++) begin
      if (pixel_write && in_window(slot[block], CHANGE_FIRST, CHANGE_LAST)) begin
        window_write = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_change <= 1'b0;
    end else if (window_write) begin
      window_change <= 1'b1;
    end else if (result_load) begin
      window_change <= 1'b0;
    end
  end

  // Slot 1 reads row 0 of slot 0, which read_index already holds
  assign rd_en = dp_start || read_window;

endmodule
