// Battambang-ME shared parameters
package bme_pkg;

  // Horizontal refinement offsets, 3 to 7
  localparam int SAD_COLUMNS = 5;
  localparam int HALF_COLUMNS = SAD_COLUMNS / 2;

  // Cycles from a block's last beat to its result
  localparam int LATENCY = 60;

  // Shortest spacing of accepted blocks' last beats
  localparam int BLOCK_INTERVAL = 48;

  localparam logic [7:0] LAMBDA_RESET = 8'd16;

  // Largest candidate position
  localparam int MAX_X = 120;
  localparam int MAX_Y = 56;

endpackage
