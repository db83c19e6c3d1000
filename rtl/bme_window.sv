// Each reference window is held in an even and an odd SRAM of 16-pixel
// segments, and one read of both returns segments s and s + 1 of a row.
// Datapath reads have priority and loader writes take the other edges. The
// read data are registered and then swapped so that segment s comes first.

module bme_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rd_en,
  input  logic [5:0]   rd_row0,
  input  logic [2:0]   rd_seg0,
  input  logic [5:0]   rd_row1,
  input  logic [2:0]   rd_seg1,
  output logic [255:0] rd_data0,
  output logic [255:0] rd_data1,

  input  logic         pixel_write,
  input  logic [9:0]   pixel_write_addr,
  input  logic [127:0] pixel_write_data
);

  // Write target
  logic       write_reference;
  logic [7:0] write_word;
  logic       write_odd;

  assign write_reference = pixel_write_addr[9];
  assign write_word = {pixel_write_addr[8:3], pixel_write_addr[2:1]};
  assign write_odd = pixel_write_addr[0];

  // Read data register, clocked only after a read
  logic read_done;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= rd_en;
    end
  end

  bme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Addresses and enables
  logic [1:0][5:0]   read_row;
  logic [1:0][2:0]   read_segment;
  logic [1:0][7:0]   even_address;
  logic [1:0][7:0]   odd_address;
  logic [1:0]        even_enable;
  logic [1:0]        odd_enable;
  logic [1:0]        even_write;
  logic [1:0]        odd_write;
  logic [1:0][127:0] even_read_word;
  logic [1:0][127:0] odd_read_word;
  logic [1:0][255:0] read_data;

  assign read_row = {rd_row1, rd_row0};
  assign read_segment = {rd_seg1, rd_seg0};

  for (genvar reference = 0; reference < 2; reference++) begin : g_reference
    logic [1:0]   even_half;
    logic         odd_first;
    logic         swap;
    logic [127:0] even_data;
    logic [127:0] odd_data;

    // Segment s + 1 wraps to segment 0 of the same row
    assign even_half = read_segment[reference][2:1] + {1'b0, read_segment[reference][0]};
    assign even_address[reference] = rd_en ? {read_row[reference], even_half} : write_word;
    assign odd_address[reference] = rd_en ? {read_row[reference], read_segment[reference][2:1]} : write_word;

    assign even_write[reference] = pixel_write && (write_reference == 1'(reference)) && !write_odd;
    assign odd_write[reference] = pixel_write && (write_reference == 1'(reference)) && write_odd;
    assign even_enable[reference] = rd_en || even_write[reference];
    assign odd_enable[reference] = rd_en || odd_write[reference];

    always_ff @(posedge clk) begin
      odd_first <= read_segment[reference][0];
    end

    always_ff @(posedge data_clk) begin
      even_data <= even_read_word[reference];
      odd_data <= odd_read_word[reference];
      swap <= odd_first;
    end

    assign read_data[reference] = swap ? {even_data, odd_data} : {odd_data, even_data};
  end

  // Window SRAMs
  bme_sram_256x128 u_pix_r0_even (
    .clk   (clk),
    .ce    (even_enable[0]),
    .we    (even_write[0]),
    .addr  (even_address[0]),
    .wdata (pixel_write_data),
    .rdata (even_read_word[0])
  );

  bme_sram_256x128 u_pix_r0_odd (
    .clk   (clk),
    .ce    (odd_enable[0]),
    .we    (odd_write[0]),
    .addr  (odd_address[0]),
    .wdata (pixel_write_data),
    .rdata (odd_read_word[0])
  );

  bme_sram_256x128 u_pix_r1_even (
    .clk   (clk),
    .ce    (even_enable[1]),
    .we    (even_write[1]),
    .addr  (even_address[1]),
    .wdata (pixel_write_data),
    .rdata (even_read_word[1])
  );

  bme_sram_256x128 u_pix_r1_odd (
    .clk   (clk),
    .ce    (odd_enable[1]),
    .we    (odd_write[1]),
    .addr  (odd_address[1]),
    .wdata (pixel_write_data),
    .rdata (odd_read_word[1])
  );

  assign rd_data0 = read_data[0];
  assign rd_data1 = read_data[1];

endmodule
