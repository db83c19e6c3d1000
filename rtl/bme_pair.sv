// Pairing. Both references read their two candidates row by row in slots 1
// to 16, and each row is aligned, differenced against the block and summed,
// so the SAD of candidate slot 0 and then slot 1 builds up in one
// accumulator per reference. The best candidate is decided at slot 21, in
// time for the refinement reads that start around it at slot 22. The aligned
// rows of both reference 1 candidates are kept, because the best one becomes
// phase A's fixed side.

module bme_pair
  import bme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [511:0]          dp_pixels,
  input  logic [6:0]            dp_cand_x0_0,
  input  logic [5:0]            dp_cand_y0_0,
  input  logic [6:0]            dp_cand_x0_1,
  input  logic [5:0]            dp_cand_y0_1,
  input  logic [6:0]            dp_cand_x1_0,
  input  logic [5:0]            dp_cand_y1_0,
  input  logic [6:0]            dp_cand_x1_1,
  input  logic [5:0]            dp_cand_y1_1,

  input  logic                  refine_read,
  input  logic [3:0]            read_index,
  input  logic                  pair_load,
  input  logic                  refine_load_a,
  input  logic [3:0]            load_index,

  output logic [5:0]            rd_row0,
  output logic [2:0]            rd_seg0,
  output logic [5:0]            rd_row1,
  output logic [2:0]            rd_seg1,
  input  logic [255:0]          rd_data0,
  input  logic [255:0]          rd_data1,

  output logic [1:0][6:0]       best_x,
  output logic [1:0][5:0]       best_y,
  output logic [1:0]            best_slot,
  output logic [1:0][13:0]      pair_sad,
  output logic [7:0][7:0]       fixed_row
);

  // Candidates by reference and slot
  logic [1:0][1:0][6:0] candidate_x;
  logic [1:0][1:0][5:0] candidate_y;
  logic [1:0][255:0]    read_data;
  logic [7:0][63:0]     block_rows;

  assign candidate_x = {dp_cand_x1_1, dp_cand_x1_0, dp_cand_x0_1, dp_cand_x0_0};
  assign candidate_y = {dp_cand_y1_1, dp_cand_y1_0, dp_cand_y0_1, dp_cand_y0_0};
  assign read_data = {rd_data1, rd_data0};
  assign block_rows = dp_pixels;

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Read addresses
  logic [1:0][5:0] read_row;
  logic [1:0][2:0] read_segment;
  logic            read_slot;

  assign read_slot = read_index[3];

  for (genvar reference = 0; reference < 2; reference++) begin : g_address
    logic [6:0] pair_x;
    logic [5:0] pair_y;
    logic [6:0] refine_x;

    assign pair_x = candidate_x[reference][read_slot];
    assign pair_y = candidate_y[reference][read_slot];

    // Refinement window origin
    assign refine_x = best_x[reference] - 7'(HALF_COLUMNS);

    always_comb begin
      if (refine_read) begin
        read_row[reference] = best_y[reference] - 6'd1 + 6'(read_index);
        read_segment[reference] = refine_x[6:4];
      end else begin
        read_row[reference] = pair_y + 6'(read_index[2:0]);
        read_segment[reference] = pair_x[6:4];
      end
    end
  end

  assign rd_row0 = read_row[0];
  assign rd_seg0 = read_segment[0];
  assign rd_row1 = read_row[1];
  assign rd_seg1 = read_segment[1];

  // Align stage
  logic                 aligned_valid;
  logic                 aligned_slot;
  logic [2:0]           aligned_row;
  logic [1:0][7:0][7:0] aligned;
  logic [7:0][7:0]      block_row;
  logic                 align_clk;

  bme_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  // The shift of each read is registered while its data are in the window,
  // to keep the candidate mux out of the aligner's select path
  logic read_slot_delayed;

  always_ff @(posedge clk) begin
    read_slot_delayed <= read_slot;
  end

  for (genvar reference = 0; reference < 2; reference++) begin : g_align
    logic [6:0]   fetched_x;
    logic [3:0]   shift;
    logic [255:0] shifted;

    assign fetched_x = candidate_x[reference][read_slot_delayed];

    always_ff @(posedge clk) begin
      shift <= fetched_x[3:0];
    end

    assign shifted = read_data[reference] >> {shift, 3'b000};

    always_ff @(posedge align_clk) begin
      aligned[reference] <= shifted[63:0];
    end
  end

  always_ff @(posedge align_clk) begin
    block_row <= block_rows[load_index[2:0]];
  end

  // Difference stage
  logic                 difference_valid;
  logic                 difference_slot;
  logic [2:0]           difference_row;
  logic [1:0][7:0][7:0] difference;
  logic                 difference_clk;

  bme_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (aligned_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  for (genvar reference = 0; reference < 2; reference++) begin : g_difference
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always_ff @(posedge difference_clk) begin
        difference[reference][lane] <= absolute_difference(aligned[reference][lane], block_row[lane]);
      end
    end
  end

  // Row sum stage
  logic             sum_valid;
  logic             sum_slot;
  logic [2:0]       sum_row;
  logic [1:0][10:0] row_sum;

  for (genvar reference = 0; reference < 2; reference++) begin : g_row_sum
    logic [10:0] total;

    always_comb begin
      total = 11'd0;
      for (int lane = 0; lane < 8; lane++) begin
        total = total + 11'(difference[reference][lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (difference_valid) begin
        row_sum[reference] <= total;
      end
    end
  end

  // Stage tags
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
      difference_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      aligned_valid <= pair_load;
      difference_valid <= aligned_valid;
      sum_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_slot <= load_index[3];
    aligned_row <= load_index[2:0];
    difference_slot <= aligned_slot;
    difference_row <= aligned_row;
    sum_slot <= difference_slot;
    sum_row <= difference_row;
  end

  // Accumulate and decide
  logic decide;

  assign decide = sum_valid && sum_slot && (sum_row == 3'd7);

  for (genvar reference = 0; reference < 2; reference++) begin : g_decide
    logic [13:0]        running_sad;
    logic [13:0]        slot0_sad;
    logic signed [14:0] margin;
    logic               slot1_wins;

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        if (sum_row == 3'd0) begin
          running_sad <= 14'(row_sum[reference]);
        end else begin
          running_sad <= running_sad + 14'(row_sum[reference]);
        end
      end

      if (sum_valid && sum_slot && (sum_row == 3'd0)) begin
        slot0_sad <= running_sad;
      end
    end

    // The margin is slot 0's SAD less slot 1's rows so far, so the decision
    // after the last row is one compare instead of an add and a compare
    always_ff @(posedge clk) begin
      if (sum_valid && sum_slot) begin
        if (sum_row == 3'd0) begin
          margin <= $signed({1'b0, running_sad}) - $signed({4'b0000, row_sum[reference]});
        end else begin
          margin <= margin - $signed({4'b0000, row_sum[reference]});
        end
      end
    end

    // With fewer than two hits slot 1 repeats slot 0, ties it and loses
    assign slot1_wins = $signed({4'b0000, row_sum[reference]}) < margin;

    always_ff @(posedge clk) begin
      if (decide) begin
        best_slot[reference] <= slot1_wins;
        best_x[reference] <= slot1_wins ? candidate_x[reference][1] : candidate_x[reference][0];
        best_y[reference] <= slot1_wins ? candidate_y[reference][1] : candidate_y[reference][0];
      end
    end

    assign pair_sad[reference] = best_slot[reference] ? running_sad : slot0_sad;
  end

  // Reference 1 candidate rows for phase A
  logic [1:0][7:0][7:0][7:0] candidate_rows;

  for (genvar slot = 0; slot < 2; slot++) begin : g_capture
    logic                 capture_enable;
    logic                 capture_clk;
    logic [7:0][7:0][7:0] rows;

    assign capture_enable = (aligned_valid && (aligned_slot == 1'(slot))) || refine_load_a;

    bme_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      rows <= {aligned[1], rows[7:1]};
    end

    assign candidate_rows[slot] = rows;
  end

  assign fixed_row = best_slot[1] ? candidate_rows[1][0] : candidate_rows[0][0];

endmodule
