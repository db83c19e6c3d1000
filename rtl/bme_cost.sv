// Vector cost, minimum and result. At the start of each phase we work out the
// vectors and code lengths of the moving and fixed references and preload
// each position's accumulator with its lambda-weighted cost. Each lane row's
// best column is found as the array finishes it, and the rows are merged in
// index order into the phase winner. The result is loaded at slot
// LATENCY - 1 from the held phase B winner and the block context.

module bme_cost
  import bme_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 vector_start_a,
  input  logic                                 vector_start_b,
  input  logic                                 result_load,
  input  logic                                 window_change,

  input  logic [6:0]                           dp_col_x,
  input  logic [5:0]                           dp_col_y,
  input  logic [15:0]                          dp_blk_pos,
  input  logic [7:0]                           dp_lambda,
  input  logic [1:0]                           dp_hits0,
  input  logic [1:0]                           dp_hits1,

  input  logic [1:0][6:0]                      best_x,
  input  logic [1:0][5:0]                      best_y,
  input  logic [1:0]                           best_slot,
  input  logic [1:0][13:0]                     pair_sad,

  input  logic [2:0][SAD_COLUMNS-1:0][15:0]    position_cost,
  input  logic                                 group_done,
  input  logic [1:0]                           done_group,
  output logic [2:0][SAD_COLUMNS-1:0][15:0]    preload,
  output logic [1:0]                           winner_a_row,
  output logic [2:0]                           winner_a_column,

  output logic                                 res_valid,
  output logic [127:0]                         res_data
);

  // Signed Exp-Golomb code length without its low bit, which is always 1, so
  // the length registers hold no constant bit. It depends only on the
  // magnitude, which never exceeds 123 here.
  function automatic logic [2:0] code_length(input logic signed [7:0] value);
    if ((value >= 8'sd64) || (value <= -8'sd64)) begin
      return 3'd7;
    end else if ((value >= 8'sd32) || (value <= -8'sd32)) begin
      return 3'd6;
    end else if ((value >= 8'sd16) || (value <= -8'sd16)) begin
      return 3'd5;
    end else if ((value >= 8'sd8) || (value <= -8'sd8)) begin
      return 3'd4;
    end else if ((value >= 8'sd4) || (value <= -8'sd4)) begin
      return 3'd3;
    end else if ((value >= 8'sd2) || (value <= -8'sd2)) begin
      return 3'd2;
    end else if (value != 8'sd0) begin
      return 3'd1;
    end else begin
      return 3'd0;
    end
  endfunction

  // Block context, kept past the block buffer's last valid cycle
  logic [15:0]      block_position;
  logic [7:0]       lambda;
  logic [1:0][1:0]  hit_count;
  logic [1:0][13:0] pairing_sad;
  logic [1:0]       pairing_slot;
  logic             context_clk;

  bme_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (vector_start_a),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    block_position <= dp_blk_pos;
    lambda <= dp_lambda;
    hit_count <= {dp_hits1, dp_hits0};
    pairing_sad <= pair_sad;
    pairing_slot <= best_slot;
  end

  // Phase winner registers
  logic [15:0] best_cost;
  logic [11:0] best_vector_cost;
  logic [1:0]  best_row;
  logic [2:0]  best_column;

  // Vector stage. Phase B's fixed side is phase A's winner, whose vector and
  // lengths are still in the column and row registers.
  logic                                vector_start;
  logic [6:0]                          moving_x;
  logic [5:0]                          moving_y;
  logic [SAD_COLUMNS-1:0][7:0]         column_vector;
  logic [SAD_COLUMNS-1:0][2:0]         column_length;
  logic [SAD_COLUMNS-1:0]              column_inside;
  logic [2:0][6:0]                     row_vector;
  logic [2:0][2:0]                     row_length;
  logic [2:0]                          row_inside;
  logic [7:0]                          fixed_vector_x;
  logic [6:0]                          fixed_vector_y;
  logic [2:0]                          fixed_length_x;
  logic [2:0]                          fixed_length_y;
  logic                                vector_clk;

  assign vector_start = vector_start_a || vector_start_b;
  assign moving_x = vector_start_b ? best_x[1] : best_x[0];
  assign moving_y = vector_start_b ? best_y[1] : best_y[0];

  bme_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_start),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  for (genvar column = 0; column < SAD_COLUMNS; column++) begin : g_column_vector
    logic [7:0] position_x;
    logic [7:0] vector_x;

    assign position_x = {1'b0, moving_x} + 8'(column - HALF_COLUMNS);
    assign vector_x = position_x - {1'b0, dp_col_x};

    always_ff @(posedge vector_clk) begin
      column_vector[column] <= vector_x;
      column_length[column] <= code_length(vector_x);
      column_inside[column] <= !position_x[7] && (position_x <= 8'(MAX_X));
    end
  end

  for (genvar row = 0; row < 3; row++) begin : g_row_vector
    logic [6:0] position_y;
    logic [6:0] vector_y;

    assign position_y = {1'b0, moving_y} + 7'(row - 1);
    assign vector_y = position_y - {1'b0, dp_col_y};

    always_ff @(posedge vector_clk) begin
      row_vector[row] <= vector_y;
      row_length[row] <= code_length(8'(signed'(vector_y)));
      row_inside[row] <= !position_y[6] && (position_y <= 7'(MAX_Y));
    end
  end

  logic [7:0] reference1_vector_x;
  logic [6:0] reference1_vector_y;

  assign reference1_vector_x = {1'b0, best_x[1]} - {1'b0, dp_col_x};
  assign reference1_vector_y = {1'b0, best_y[1]} - {1'b0, dp_col_y};

  always_ff @(posedge vector_clk) begin
    if (vector_start_b) begin
      fixed_vector_x <= column_vector[best_column];
      fixed_vector_y <= row_vector[best_row];
      fixed_length_x <= column_length[best_column];
      fixed_length_y <= row_length[best_row];
      winner_a_column <= best_column;
      winner_a_row <= best_row;
    end else begin
      fixed_vector_x <= reference1_vector_x;
      fixed_vector_y <= reference1_vector_y;
      fixed_length_x <= code_length(reference1_vector_x);
      fixed_length_y <= code_length(8'(signed'(reference1_vector_y)));
    end
  end

  // Product stage
  logic                         product_valid;
  logic                         preload_valid;
  logic [SAD_COLUMNS-1:0][11:0] column_product;
  logic [2:0][11:0]             row_product;
  logic [12:0]                  fixed_product;
  logic [4:0]                   fixed_length;
  logic                         product_clk;

  assign fixed_length = 5'({fixed_length_x, 1'b1}) + 5'({fixed_length_y, 1'b1});

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      preload_valid <= 1'b0;
    end else begin
      product_valid <= vector_start;
      preload_valid <= product_valid;
    end
  end

  bme_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int column = 0; column < SAD_COLUMNS; column++) begin
      column_product[column] <= lambda * {column_length[column], 1'b1};
    end
    for (int row = 0; row < 3; row++) begin
      row_product[row] <= lambda * {row_length[row], 1'b1};
    end
    fixed_product <= lambda * fixed_length;
  end

  // Preload stage. An outside position starts with bit 15 set, so it loses
  // every compare against a position inside the window.
  logic preload_clk;

  bme_clock_gate u_preload_gate (
    .clk         (clk),
    .enable      (preload_valid),
    .test_enable (scan_en),
    .gated_clk   (preload_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : g_preload_row
    for (genvar column = 0; column < SAD_COLUMNS; column++) begin : g_preload_column
      logic [13:0] weighted;

      assign weighted = 14'(column_product[column]) + 14'(row_product[row]) + 14'(fixed_product);

      always_ff @(posedge preload_clk) begin
        preload[row][column] <= {!(column_inside[column] && row_inside[row]), 3'b000, weighted[13:2]};
      end
    end
  end

  // Lane row minimum, ties to the lower column
  logic [SAD_COLUMNS-1:0][15:0] group_cost;
  logic [SAD_COLUMNS-1:0]       column_wins;
  logic [15:0]                  group_best_cost;
  logic [2:0]                   group_best_column;
  logic [15:0]                  row_best_cost;
  logic [2:0]                   row_best_column;
  logic [1:0]                   row_best_row;
  logic                         row_best_valid;

  assign group_cost = position_cost[done_group];

  always_comb begin
    column_wins = '1;
    for (int low = 0; low < SAD_COLUMNS; low++) begin
      for (int high = 0; high < SAD_COLUMNS; high++) begin
        if (low < high) begin
          if (group_cost[low] <= group_cost[high]) begin
            column_wins[high] = 1'b0;
          end else begin
            column_wins[low] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    group_best_cost = 16'd0;
    group_best_column = 3'd0;
    for (int column = 0; column < SAD_COLUMNS; column++) begin
      group_best_cost = group_best_cost | (column_wins[column] ? group_cost[column] : 16'd0);
      group_best_column = group_best_column | (column_wins[column] ? 3'(column) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_best_valid <= 1'b0;
    end else begin
      row_best_valid <= group_done;
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      row_best_cost <= group_best_cost;
      row_best_column <= group_best_column;
      row_best_row <= done_group;
    end
  end

  // Phase winner. Rows arrive in index order, so a strict compare keeps the
  // lower index on a tie. The vector cost rides along to keep the preload mux
  // out of the result path.
  logic [SAD_COLUMNS-1:0][15:0] row_preload;
  logic [15:0]                  row_best_preload;

  assign row_preload = preload[row_best_row];
  assign row_best_preload = row_preload[row_best_column];

  always_ff @(posedge clk) begin
    if (row_best_valid && ((row_best_row == 2'd0) || (row_best_cost < best_cost))) begin
      best_cost <= row_best_cost;
      best_vector_cost <= row_best_preload[11:0];
      best_column <= row_best_column;
      best_row <= row_best_row;
    end
  end

  // Result fields
  logic [13:0]  final_sad;
  logic [2:0]   offset_a_x;
  logic [1:0]   offset_a_y;
  logic [2:0]   offset_b_x;
  logic [1:0]   offset_b_y;
  logic [127:0] result;

  assign final_sad = 14'(best_cost[14:0] - {3'b000, best_vector_cost});
  assign offset_a_x = 3'(winner_a_column - 3'(HALF_COLUMNS));
  assign offset_a_y = winner_a_row - 2'd1;
  assign offset_b_x = 3'(best_column - 3'(HALF_COLUMNS));
  assign offset_b_y = best_row - 2'd1;

  assign result = {
    window_change,
    offset_b_y,
    offset_b_x,
    offset_a_y,
    offset_a_x,
    lambda,
    hit_count[1],
    hit_count[0],
    pairing_slot[1],
    pairing_slot[0],
    pairing_sad[1],
    pairing_sad[0],
    final_sad,
    best_cost[14:0],
    row_vector[best_row],
    column_vector[best_column],
    fixed_vector_y,
    fixed_vector_x,
    block_position
  };

  // Result register, zero outside its one valid cycle
  logic result_enable;
  logic result_clk;

  assign result_enable = result_load || res_valid || rst;

  bme_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_load;
    end
  end

  always_ff @(posedge result_clk) begin
    if (rst || !result_load) begin
      res_data <= 128'd0;
    end else begin
      res_data <= result;
    end
  end

endmodule
