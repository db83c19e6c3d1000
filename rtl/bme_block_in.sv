// Block input. We frame the header and row beats of the block bus, drop a
// block that is cut short or ends less than BLOCK_INTERVAL edges after the
// last accepted one, and hand an accepted block to the datapath at its last
// edge L. The rows go into one of two buffers while the datapath works from
// the other, and the header fields and the lookup result are copied into the
// datapath context at L, where the buffers also swap.

module bme_block_in
  import bme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  blk_valid,
  input  logic                  blk_first,
  input  logic [63:0]           blk_data,

  input  logic [7:0]            lambda,

  output logic                  lookup_request,
  output logic [15:0]           header_check,
  output logic [8:0]            header_bucket,
  output logic [6:0]            header_col_x,
  output logic [5:0]            header_col_y,
  input  logic [1:0][1:0][6:0]  lookup_x,
  input  logic [1:0][1:0][5:0]  lookup_y,
  input  logic [1:0][1:0]       lookup_hits,

  output logic                  dp_start,
  output logic [511:0]          dp_pixels,
  output logic [6:0]            dp_col_x,
  output logic [5:0]            dp_col_y,
  output logic [15:0]           dp_blk_pos,
  output logic [7:0]            dp_lambda,
  output logic [6:0]            dp_cand_x0_0,
  output logic [5:0]            dp_cand_y0_0,
  output logic [6:0]            dp_cand_x0_1,
  output logic [5:0]            dp_cand_y0_1,
  output logic [1:0]            dp_hits0,
  output logic [6:0]            dp_cand_x1_0,
  output logic [5:0]            dp_cand_y1_0,
  output logic [6:0]            dp_cand_x1_1,
  output logic [5:0]            dp_cand_y1_1,
  output logic [1:0]            dp_hits1
);

  // Beat decode
  logic header_beat;
  logic row_beat;
  logic last_row;
  logic interval_met;
  logic accept;

  logic        block_open;
  logic [2:0]  row_count;
  logic [5:0]  since_accept;
  logic        working_buffer;
  logic [15:0] header_position;

  assign header_beat = blk_valid && blk_first && !rst;
  assign row_beat = blk_valid && !blk_first && block_open && !rst;
  assign last_row = row_beat && (row_count == 3'd7);
  assign interval_met = (since_accept == 6'(BLOCK_INTERVAL));
  assign accept = last_row && interval_met;

  // Framing
  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
      row_count <= 3'd0;
    end else if (header_beat) begin
      block_open <= 1'b1;
      row_count <= 3'd0;
    end else if (row_beat) begin
      block_open <= !last_row;
      row_count <= row_count + 3'd1;
    end
  end

  // Interval since the last accepted block
  always_ff @(posedge clk) begin
    if (rst) begin
      since_accept <= 6'(BLOCK_INTERVAL);
    end else if (accept) begin
      since_accept <= 6'd1;
    end else if (!interval_met) begin
      since_accept <= since_accept + 6'd1;
    end
  end

  // Buffer swap and datapath start
  always_ff @(posedge clk) begin
    if (rst) begin
      working_buffer <= 1'b0;
      dp_start <= 1'b0;
    end else begin
      working_buffer <= working_buffer ^ accept;
      dp_start <= accept;
    end
  end

  // Header of the receiving block
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_request <= 1'b0;
    end else begin
      lookup_request <= header_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      header_check <= blk_data[31:16];
      header_bucket <= blk_data[8:0];
      header_col_x <= (blk_data[38:32] > 7'(MAX_X)) ? 7'(MAX_X) : blk_data[38:32];
      header_col_y <= (blk_data[45:40] > 6'(MAX_Y)) ? 6'(MAX_Y) : blk_data[45:40];
      header_position <= blk_data[63:48];
    end
  end

  // Row buffers, one clock gate per row
  logic [1:0][7:0][63:0] buffer;

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic        row_enable;
      logic        row_clk;
      logic [63:0] row_data;

      assign row_enable = row_beat && (row_count == 3'(row)) && (working_buffer != 1'(index));

      bme_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_data <= blk_data;
      end

      assign buffer[index][row] = row_data;
    end
  end

  assign dp_pixels = working_buffer ? buffer[1] : buffer[0];

  // Datapath context, loaded at L
  logic context_clk;

  bme_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    dp_col_x <= header_col_x;
    dp_col_y <= header_col_y;
    dp_blk_pos <= header_position;
    dp_lambda <= lambda;

    dp_cand_x0_0 <= lookup_x[0][0];
    dp_cand_y0_0 <= lookup_y[0][0];
    dp_cand_x0_1 <= lookup_x[0][1];
    dp_cand_y0_1 <= lookup_y[0][1];
    dp_hits0 <= lookup_hits[0];

    dp_cand_x1_0 <= lookup_x[1][0];
    dp_cand_y1_0 <= lookup_y[1][0];
    dp_cand_x1_1 <= lookup_x[1][1];
    dp_cand_y1_1 <= lookup_y[1][1];
    dp_hits1 <= lookup_hits[1];
  end

endmodule
