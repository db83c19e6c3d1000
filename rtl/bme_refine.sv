// Joint refinement array. Each load step brings one moving row of
// SAD_COLUMNS + 7 pixels, and the fixed and block rows r, r - 1 and r - 2
// from three-deep delay lines, so lane row g scores vertical offset g - 1
// against block row step - g. Phase A moves reference 0 as it is read and
// keeps its ten rows, and phase B moves the ten reference 1 rows that were
// read into a buffer during phase A, with the kept reference 0 rows at phase
// A's winner as the fixed side. Every position's accumulator starts from its
// vector cost, so it ends holding the full cost.

module bme_refine
  import bme_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic [511:0]                         dp_pixels,
  input  logic [255:0]                         rd_data0,
  input  logic [255:0]                         rd_data1,

  input  logic                                 refine_load_a,
  input  logic                                 refine_load_b,
  input  logic [3:0]                           load_index,

  input  logic [1:0][6:0]                      best_x,
  input  logic [7:0][7:0]                      fixed_row,
  input  logic [1:0]                           winner_a_row,
  input  logic [2:0]                           winner_a_column,

  input  logic [2:0][SAD_COLUMNS-1:0][15:0]    preload,
  output logic [2:0][SAD_COLUMNS-1:0][15:0]    position_cost,
  output logic                                 group_done,
  output logic [1:0]                           done_group
);

  localparam int ROW_PIXELS = SAD_COLUMNS + 7;
  localparam int STEPS = 10;

  typedef logic [ROW_PIXELS-1:0][7:0] moving_row_t;

  logic [7:0][63:0] block_rows;

  assign block_rows = dp_pixels;

  function automatic logic [7:0] lane_difference(input logic [7:0] moving, input logic [7:0] fixed, input logic [7:0] block);
    logic [8:0] sum;
    logic [7:0] average;

    sum = {1'b0, moving} + {1'b0, fixed} + 9'd1;
    average = sum[8:1];
    return (average > block) ? average - block : block - average;
  endfunction

  // Aligners
  logic                 load;
  logic [1:0][255:0]    read_data;
  moving_row_t [1:0]    aligned;

  assign load = refine_load_a || refine_load_b;
  assign read_data = {rd_data1, rd_data0};

  // The best positions hold from slot 21, so we register the shifts next to
  // the aligners they select
  for (genvar reference = 0; reference < 2; reference++) begin : g_align
    logic [3:0]   shift;
    logic [255:0] shifted;

    always_ff @(posedge clk) begin
      shift <= 4'(best_x[reference] - 7'(HALF_COLUMNS));
    end

    assign shifted = read_data[reference] >> {shift, 3'b000};
    assign aligned[reference] = shifted[ROW_PIXELS*8-1:0];
  end

  // Row stores, shifted at every load step
  moving_row_t [STEPS-1:0] reference0_rows;
  moving_row_t [STEPS-1:0] reference1_rows;
  logic                    load_clk;

  bme_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    reference0_rows <= {aligned[0], reference0_rows[STEPS-1:1]};
    reference1_rows <= {aligned[1], reference1_rows[STEPS-1:1]};
  end

  // Phase B fixed row from the kept reference 0 rows at phase A's winner
  moving_row_t     winner_row;
  moving_row_t     winner_shifted;
  logic [7:0][7:0] phase_b_fixed;

  assign winner_row = reference0_rows[winner_a_row];
  assign winner_shifted = winner_row >> {winner_a_column, 3'b000};
  assign phase_b_fixed = winner_shifted[7:0];

  // Array inputs
  moving_row_t          moving;
  logic [2:0][7:0][7:0] fixed_line;
  logic [2:0][7:0][7:0] block_line;

  // Steps 8 and 9 load rows that no lane row uses into the first stage
  always_ff @(posedge load_clk) begin
    moving <= refine_load_b ? reference1_rows[0] : aligned[0];
    fixed_line <= {fixed_line[1:0], refine_load_b ? phase_b_fixed : fixed_row};
    block_line <= {block_line[1:0], block_rows[load_index[2:0]]};
  end

  // Stage tags
  logic       lane_valid;
  logic       sum_valid;
  logic       accumulate_valid;
  logic [3:0] lane_step;
  logic [3:0] sum_step;
  logic [3:0] accumulate_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      sum_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      group_done <= 1'b0;
    end else begin
      lane_valid <= load;
      sum_valid <= lane_valid;
      accumulate_valid <= sum_valid;
      group_done <= accumulate_valid && (accumulate_step >= 4'd7);
    end
  end

  // The first-row flags are decoded a stage early because each one selects
  // the preload of a whole lane row
  logic [2:0] first_row;

  always_ff @(posedge clk) begin
    lane_step <= load_index;
    sum_step <= lane_step;
    accumulate_step <= sum_step;
    done_group <= 2'(accumulate_step - 4'd7);
    for (int row = 0; row < 3; row++) begin
      first_row[row] <= (sum_step == 4'(row));
    end
  end

  // Lane stage
  logic [2:0][SAD_COLUMNS-1:0][7:0][7:0] lane;
  logic                                  lane_clk;

  bme_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : g_lane_row
    for (genvar column = 0; column < SAD_COLUMNS; column++) begin : g_lane_column
      for (genvar pixel = 0; pixel < 8; pixel++) begin : g_lane
        always_ff @(posedge lane_clk) begin
          lane[row][column][pixel] <= lane_difference(moving[column + pixel], fixed_line[row][pixel], block_line[row][pixel]);
        end
      end
    end
  end

  // Row sum stage
  logic [2:0][SAD_COLUMNS-1:0][10:0] row_sum;
  logic                              sum_clk;

  bme_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : g_sum_row
    for (genvar column = 0; column < SAD_COLUMNS; column++) begin : g_sum_column
      logic [10:0] total;

      always_comb begin
        total = 11'd0;
        for (int pixel = 0; pixel < 8; pixel++) begin
          total = total + 11'(lane[row][column][pixel]);
        end
      end

      always_ff @(posedge sum_clk) begin
        row_sum[row][column] <= total;
      end
    end
  end

  // Accumulate stage, lane row g at steps g to g + 7
  for (genvar row = 0; row < 3; row++) begin : g_accumulate
    logic [3:0]                   block_row_number;
    logic                         accumulate_enable;
    logic                         accumulate_clk;
    logic [SAD_COLUMNS-1:0][15:0] cost;

    assign block_row_number = accumulate_step - 4'(row);
    assign accumulate_enable = accumulate_valid && (block_row_number <= 4'd7);

    bme_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (accumulate_enable),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    for (genvar column = 0; column < SAD_COLUMNS; column++) begin : g_column
      always_ff @(posedge accumulate_clk) begin
        if (first_row[row]) begin
          cost[column] <= preload[row][column] + 16'(row_sum[row][column]);
        end else begin
          cost[column] <= cost[column] + 16'(row_sum[row][column]);
        end
      end
    end

    assign position_cost[row] = cost;
  end

endmodule
