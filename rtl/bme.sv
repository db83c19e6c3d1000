// Battambang-ME motion search engine

module bme
  import bme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_ring_n,

  input  logic         blk_valid,
  input  logic         blk_first,
  input  logic [63:0]  blk_data,

  input  logic         win_pix_valid,
  output logic         win_pix_ready,
  input  logic [9:0]   win_pix_addr,
  input  logic [127:0] win_pix_data,

  input  logic         win_hash_valid,
  output logic         win_hash_ready,
  input  logic [63:0]  win_hash_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,

  output logic         res_valid,
  output logic [127:0] res_data,
  output logic [15:0]  scan_out,

  input  logic         ring_clk_in,
  input  logic         ring_valid_in,
  input  logic [11:0]  ring_data_in,
  output logic         ring_clk_out,
  output logic         ring_valid_out,
  output logic [11:0]  ring_data_out
);

  // Core reset
  logic rst;

  bme_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  // Configuration ring and lambda
  logic [7:0] lambda;

  assign ring_clk_out = ring_clk_in;

  bme_ring u_ring (
    .clk            (clk),
    .rst            (rst),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk_in),
    .rst_ring_n     (rst_ring_n),
    .ring_valid_in  (ring_valid_in),
    .ring_data_in   (ring_data_in),
    .ring_valid_out (ring_valid_out),
    .ring_data_out  (ring_data_out),
    .lambda         (lambda)
  );

  // Block input
  logic                 lookup_request;
  logic [15:0]          header_check;
  logic [8:0]           header_bucket;
  logic [6:0]           header_col_x;
  logic [5:0]           header_col_y;
  logic [1:0][1:0][6:0] lookup_x;
  logic [1:0][1:0][5:0] lookup_y;
  logic [1:0][1:0]      lookup_hits;

  logic         dp_start;
  logic [511:0] dp_pixels;
  logic [6:0]   dp_col_x;
  logic [5:0]   dp_col_y;
  logic [15:0]  dp_blk_pos;
  logic [7:0]   dp_lambda;
  logic [6:0]   dp_cand_x0_0;
  logic [5:0]   dp_cand_y0_0;
  logic [6:0]   dp_cand_x0_1;
  logic [5:0]   dp_cand_y0_1;
  logic [1:0]   dp_hits0;
  logic [6:0]   dp_cand_x1_0;
  logic [5:0]   dp_cand_y1_0;
  logic [6:0]   dp_cand_x1_1;
  logic [5:0]   dp_cand_y1_1;
  logic [1:0]   dp_hits1;

  bme_block_in u_block_in (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .blk_valid      (blk_valid),
    .blk_first      (blk_first),
    .blk_data       (blk_data),
    .lambda         (lambda),
    .lookup_request (lookup_request),
    .header_check   (header_check),
    .header_bucket  (header_bucket),
    .header_col_x   (header_col_x),
    .header_col_y   (header_col_y),
    .lookup_x       (lookup_x),
    .lookup_y       (lookup_y),
    .lookup_hits    (lookup_hits),
    .dp_start       (dp_start),
    .dp_pixels      (dp_pixels),
    .dp_col_x       (dp_col_x),
    .dp_col_y       (dp_col_y),
    .dp_blk_pos     (dp_blk_pos),
    .dp_lambda      (dp_lambda),
    .dp_cand_x0_0   (dp_cand_x0_0),
    .dp_cand_y0_0   (dp_cand_y0_0),
    .dp_cand_x0_1   (dp_cand_x0_1),
    .dp_cand_y0_1   (dp_cand_y0_1),
    .dp_hits0       (dp_hits0),
    .dp_cand_x1_0   (dp_cand_x1_0),
    .dp_cand_y1_0   (dp_cand_y1_0),
    .dp_cand_x1_1   (dp_cand_x1_1),
    .dp_cand_y1_1   (dp_cand_y1_1),
    .dp_hits1       (dp_hits1)
  );

  // Hash tables
  bme_hash_table u_hash_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lookup_request (lookup_request),
    .header_check   (header_check),
    .header_bucket  (header_bucket),
    .header_col_x   (header_col_x),
    .header_col_y   (header_col_y),
    .win_hash_valid (win_hash_valid),
    .win_hash_ready (win_hash_ready),
    .win_hash_data  (win_hash_data),
    .lookup_x       (lookup_x),
    .lookup_y       (lookup_y),
    .lookup_hits    (lookup_hits)
  );

  // Window reads, driven by the datapath
  logic         rd_en;
  logic [5:0]   rd_row0;
  logic [2:0]   rd_seg0;
  logic [5:0]   rd_row1;
  logic [2:0]   rd_seg1;
  logic [255:0] rd_data0;
  logic [255:0] rd_data1;

  // Window loader
  logic         pixel_write;
  logic [9:0]   pixel_write_addr;
  logic [127:0] pixel_write_data;

  bme_win_load u_win_load (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .win_pix_valid    (win_pix_valid),
    .win_pix_ready    (win_pix_ready),
    .win_pix_addr     (win_pix_addr),
    .win_pix_data     (win_pix_data),
    .rd_en            (rd_en),
    .pixel_write      (pixel_write),
    .pixel_write_addr (pixel_write_addr),
    .pixel_write_data (pixel_write_data)
  );

  // Reference windows
  bme_window u_window (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rd_en            (rd_en),
    .rd_row0          (rd_row0),
    .rd_seg0          (rd_seg0),
    .rd_row1          (rd_row1),
    .rd_seg1          (rd_seg1),
    .rd_data0         (rd_data0),
    .rd_data1         (rd_data1),
    .pixel_write      (pixel_write),
    .pixel_write_addr (pixel_write_addr),
    .pixel_write_data (pixel_write_data)
  );

  // Datapath
  logic                                 refine_read;
  logic [3:0]                           read_index;
  logic                                 pair_load;
  logic                                 refine_load_a;
  logic                                 refine_load_b;
  logic [3:0]                           load_index;
  logic                                 vector_start_a;
  logic                                 vector_start_b;
  logic                                 result_load;
  logic                                 window_change;
  logic [1:0][6:0]                      best_x;
  logic [1:0][5:0]                      best_y;
  logic [1:0]                           best_slot;
  logic [1:0][13:0]                     pair_sad;
  logic [7:0][7:0]                      fixed_row;
  logic [1:0]                           winner_a_row;
  logic [2:0]                           winner_a_column;
  logic [2:0][SAD_COLUMNS-1:0][15:0] preload;
  logic [2:0][SAD_COLUMNS-1:0][15:0] position_cost;
  logic                                 group_done;
  logic [1:0]                           done_group;

  bme_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .dp_start       (dp_start),
    .pixel_write    (pixel_write),
    .rd_en          (rd_en),
    .refine_read    (refine_read),
    .read_index     (read_index),
    .pair_load      (pair_load),
    .refine_load_a  (refine_load_a),
    .refine_load_b  (refine_load_b),
    .load_index     (load_index),
    .vector_start_a (vector_start_a),
    .vector_start_b (vector_start_b),
    .result_load    (result_load),
    .window_change  (window_change)
  );

  bme_pair u_pair (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .dp_pixels     (dp_pixels),
    .dp_cand_x0_0  (dp_cand_x0_0),
    .dp_cand_y0_0  (dp_cand_y0_0),
    .dp_cand_x0_1  (dp_cand_x0_1),
    .dp_cand_y0_1  (dp_cand_y0_1),
    .dp_cand_x1_0  (dp_cand_x1_0),
    .dp_cand_y1_0  (dp_cand_y1_0),
    .dp_cand_x1_1  (dp_cand_x1_1),
    .dp_cand_y1_1  (dp_cand_y1_1),
    .refine_read   (refine_read),
    .read_index    (read_index),
    .pair_load     (pair_load),
    .refine_load_a (refine_load_a),
    .load_index    (load_index),
    .rd_row0       (rd_row0),
    .rd_seg0       (rd_seg0),
    .rd_row1       (rd_row1),
    .rd_seg1       (rd_seg1),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .best_x        (best_x),
    .best_y        (best_y),
    .best_slot     (best_slot),
    .pair_sad      (pair_sad),
    .fixed_row     (fixed_row)
  );

  bme_refine u_refine (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .dp_pixels       (dp_pixels),
    .rd_data0        (rd_data0),
    .rd_data1        (rd_data1),
    .refine_load_a   (refine_load_a),
    .refine_load_b   (refine_load_b),
    .load_index      (load_index),
    .best_x          (best_x),
    .fixed_row       (fixed_row),
    .winner_a_row    (winner_a_row),
    .winner_a_column (winner_a_column),
    .preload         (preload),
    .position_cost   (position_cost),
    .group_done      (group_done),
    .done_group      (done_group)
  );

  bme_cost u_cost (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .vector_start_a  (vector_start_a),
    .vector_start_b  (vector_start_b),
    .result_load     (result_load),
    .window_change   (window_change),
    .dp_col_x        (dp_col_x),
    .dp_col_y        (dp_col_y),
    .dp_blk_pos      (dp_blk_pos),
    .dp_lambda       (dp_lambda),
    .dp_hits0        (dp_hits0),
    .dp_hits1        (dp_hits1),
    .best_x          (best_x),
    .best_y          (best_y),
    .best_slot       (best_slot),
    .pair_sad        (pair_sad),
    .position_cost   (position_cost),
    .group_done      (group_done),
    .done_group      (done_group),
    .preload         (preload),
    .winner_a_row    (winner_a_row),
    .winner_a_column (winner_a_column),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
