// Window loader. Pixel writes wait in a two-entry queue, and the head is
// written to the window at every edge that the datapath does not read. The
// ready register is loaded with (entries after the edge <= 1), which keeps a
// full queue from taking a third write.

module bme_win_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         win_pix_valid,
  output logic         win_pix_ready,
  input  logic [9:0]   win_pix_addr,
  input  logic [127:0] win_pix_data,

  input  logic         rd_en,

  output logic         pixel_write,
  output logic [9:0]   pixel_write_addr,
  output logic [127:0] pixel_write_data
);

  logic       ready;
  logic [1:0] count;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;
  logic [1:0] count_next;

  assign win_pix_ready = ready && !rst;
  assign push = win_pix_valid && win_pix_ready;
  assign pixel_write = (count != 2'd0) && !rd_en && !rst;
  assign count_next = count + {1'b0, push} - {1'b0, pixel_write};

  // Queue control
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ready <= (count_next <= 2'd1);
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pixel_write;
    end
  end

  // Queue entries
  logic [1:0][9:0]   entry_addr;
  logic [1:0][127:0] entry_data;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    logic [9:0]   addr;
    logic [127:0] data;

    assign entry_enable = push && (write_pointer == 1'(index));

    bme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= win_pix_addr;
      data <= win_pix_data;
    end

    assign entry_addr[index] = addr;
    assign entry_data[index] = data;
  end

  assign pixel_write_addr = entry_addr[read_pointer];
  assign pixel_write_data = entry_data[read_pointer];

endmodule
