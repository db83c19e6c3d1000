// A header's lookup reads bank hash[8] of both references one edge after
// the header, and its candidates are registered three edges later. Loader
// operations run one at a time on the edges that lookups leave free. An
// insert reads its bucket and writes it back with the new entry in way 0 and
// the old way 0 in way 1. A clear zeroes one word of both banks per free
// edge, and both references are cleared after every reset.

module bme_hash_table
  import bme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  lookup_request,
  input  logic [15:0]           header_check,
  input  logic [8:0]            header_bucket,
  input  logic [6:0]            header_col_x,
  input  logic [5:0]            header_col_y,

  input  logic                  win_hash_valid,
  output logic                  win_hash_ready,
  input  logic [63:0]           win_hash_data,

  output logic [1:0][1:0][6:0]  lookup_x,
  output logic [1:0][1:0][5:0]  lookup_y,
  output logic [1:0][1:0]       lookup_hits
);

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_READ,
    OP_CAPTURE,
    OP_FIRST_WRITE,
    OP_WRITE,
    OP_CLEAR
  } operation_state_t;

  operation_state_t state;

  logic        ready;
  logic        clear_both;
  logic        operation_reference;
  logic        operation_bank;
  logic [7:0]  operation_word;
  logic [28:0] operation_entry;
  logic [31:0] held_way;

  logic [1:0][1:0][63:0] bank_data;

  // Bank conflicts with the lookup
  logic       lookup_bank;
  logic       insert_free;
  logic       clear_free;
  logic       operation_taken;
  logic       clear_request;
  logic [31:0] old_way;

  assign lookup_bank = header_bucket[8];
  assign insert_free = !(lookup_request && (lookup_bank == operation_bank));
  assign clear_free = !lookup_request;

  assign win_hash_ready = ready && !rst;
  assign operation_taken = win_hash_valid && win_hash_ready;
  assign clear_request = win_hash_data[41];

  always_comb begin
    case ({operation_reference, operation_bank})
      2'b00: old_way = bank_data[0][0][31:0];
      2'b01: old_way = bank_data[0][1][31:0];
      2'b10: old_way = bank_data[1][0][31:0];
      default: old_way = bank_data[1][1][31:0];
    endcase
  end

  // Operation sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= OP_CLEAR;
      ready <= 1'b0;
      clear_both <= 1'b1;
      operation_word <= 8'd0;
    end else if (operation_taken && clear_request) begin
      state <= OP_CLEAR;
      ready <= 1'b0;
      clear_both <= 1'b0;
      operation_word <= 8'd0;
    end else if (operation_taken) begin
      state <= OP_READ;
      ready <= 1'b0;
      clear_both <= 1'b0;
      operation_word <= win_hash_data[7:0];
    end else begin
      case (state)
        OP_READ: begin
          if (insert_free) begin
            state <= OP_CAPTURE;
          end
        end

        OP_CAPTURE: begin
          state <= OP_FIRST_WRITE;
        end

        OP_FIRST_WRITE: begin
          if (insert_free) begin
            state <= OP_IDLE;
            ready <= 1'b1;
          end else begin
            state <= OP_WRITE;
          end
        end

        OP_WRITE: begin
          if (insert_free) begin
            state <= OP_IDLE;
            ready <= 1'b1;
          end
        end

        OP_CLEAR: begin
          if (clear_free) begin
            operation_word <= operation_word + 8'd1;
            if (operation_word == 8'hff) begin
              state <= OP_IDLE;
              ready <= 1'b1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (operation_taken) begin
      operation_reference <= win_hash_data[40];
      operation_bank <= win_hash_data[8];
      operation_entry <= {win_hash_data[24:9], win_hash_data[31:25], win_hash_data[37:32]};
    end
  end

  // The old way 0 stays in the bank register only until the next lookup of
  // that bank, so we keep a copy when the write has to wait.
  always_ff @(posedge clk) begin
    if (state == OP_FIRST_WRITE) begin
      held_way <= old_way;
    end
  end

  // Bank access
  logic        insert_reading;
  logic        insert_writing;
  logic        clearing;
  logic [63:0] write_word;

  assign insert_reading = (state == OP_READ) && insert_free;
  assign insert_writing = ((state == OP_FIRST_WRITE) || (state == OP_WRITE)) && insert_free;
  assign clearing = (state == OP_CLEAR) && clear_free;

  always_comb begin
    if (state == OP_CLEAR) begin
      write_word = 64'd0;
    end else if (state == OP_FIRST_WRITE) begin
      write_word = {old_way, 1'b1, operation_entry, 2'b00};
    end else begin
      write_word = {held_way, 1'b1, operation_entry, 2'b00};
    end
  end

  logic [1:0][1:0]       bank_enable;
  logic [1:0][1:0]       bank_write;
  logic [1:0][1:0][7:0]  bank_address;
  logic [1:0][1:0][63:0] bank_read_word;

  for (genvar reference = 0; reference < 2; reference++) begin : g_reference
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic        lookup_read;
      logic        insert_here;
      logic        clear_here;
      logic        read;
      logic        read_done;
      logic        data_clk;
      logic [63:0] data;

      assign lookup_read = lookup_request && (lookup_bank == 1'(bank));
      assign insert_here = (operation_reference == 1'(reference)) && (operation_bank == 1'(bank));
      assign clear_here = clear_both || (operation_reference == 1'(reference));
      assign read = lookup_read || (insert_reading && insert_here);
      assign bank_write[reference][bank] = (insert_writing && insert_here) || (clearing && clear_here);
      assign bank_enable[reference][bank] = (read || bank_write[reference][bank]) && !rst;
      assign bank_address[reference][bank] = lookup_read ? header_bucket[7:0] : operation_word;

      // Read data register, clocked only after a read
      always_ff @(posedge clk) begin
        if (rst) begin
          read_done <= 1'b0;
        end else begin
          read_done <= read;
        end
      end

      bme_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data <= bank_read_word[reference][bank];
      end

      assign bank_data[reference][bank] = data;
    end
  end

  // Bank SRAMs
  bme_sram_256x64 u_hash_r0_b0 (
    .clk   (clk),
    .ce    (bank_enable[0][0]),
    .we    (bank_write[0][0]),
    .addr  (bank_address[0][0]),
    .wdata (write_word),
    .rdata (bank_read_word[0][0])
  );

  bme_sram_256x64 u_hash_r0_b1 (
    .clk   (clk),
    .ce    (bank_enable[0][1]),
    .we    (bank_write[0][1]),
    .addr  (bank_address[0][1]),
    .wdata (write_word),
    .rdata (bank_read_word[0][1])
  );

  bme_sram_256x64 u_hash_r1_b0 (
    .clk   (clk),
    .ce    (bank_enable[1][0]),
    .we    (bank_write[1][0]),
    .addr  (bank_address[1][0]),
    .wdata (write_word),
    .rdata (bank_read_word[1][0])
  );

  bme_sram_256x64 u_hash_r1_b1 (
    .clk   (clk),
    .ce    (bank_enable[1][1]),
    .we    (bank_write[1][1]),
    .addr  (bank_address[1][1]),
    .wdata (write_word),
    .rdata (bank_read_word[1][1])
  );

  // Lookup pipeline
  logic       lookup_capture;
  logic       lookup_match;
  logic       lookup_fill;
  logic [1:0] lookup_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_capture <= 1'b0;
      lookup_match <= 1'b0;
      lookup_fill <= 1'b0;
    end else begin
      lookup_capture <= lookup_request;
      lookup_match <= lookup_capture;
      lookup_fill <= lookup_match;
    end
  end

  // A reference reads as empty while its clear runs
  always_ff @(posedge clk) begin
    if (lookup_request) begin
      lookup_empty[0] <= (state == OP_CLEAR) && (clear_both || !operation_reference);
      lookup_empty[1] <= (state == OP_CLEAR) && (clear_both || operation_reference);
    end
  end

  // The match and fill stages read the header and the empty flags as they
  // stand. A newer header can change them under a lookup in flight, but that
  // lookup's block is then dropped and the newer result lands before any
  // block can complete.
  for (genvar reference = 0; reference < 2; reference++) begin : g_lookup
    logic [63:0]     word;
    logic [1:0]      hit;
    logic [1:0][6:0] way_x;
    logic [1:0][5:0] way_y;
    logic [1:0][6:0] slot_x;
    logic [1:0][5:0] slot_y;
    logic [1:0]      hits;

    assign word = lookup_bank ? bank_data[reference][1] : bank_data[reference][0];

    // Way match
    for (genvar way = 0; way < 2; way++) begin : g_way
      logic [31:0] entry;
      logic        match;
      logic [6:0]  match_x;
      logic [5:0]  match_y;

      assign entry = word[32 * way +: 32];

      always_ff @(posedge clk) begin
        if (lookup_match) begin
          match <= entry[31]
              && (entry[30:15] == header_check)
              && (entry[14:8] <= 7'(MAX_X))
              && (entry[7:2] <= 6'(MAX_Y))
              && !lookup_empty[reference];
          match_x <= entry[14:8];
          match_y <= entry[7:2];
        end
      end

      assign hit[way] = match;
      assign way_x[way] = match_x;
      assign way_y[way] = match_y;
    end

    // Candidate fill in way order
    always_ff @(posedge clk) begin
      if (lookup_fill) begin
        if (hit[0]) begin
          slot_x[0] <= way_x[0];
          slot_y[0] <= way_y[0];
        end else if (hit[1]) begin
          slot_x[0] <= way_x[1];
          slot_y[0] <= way_y[1];
        end else begin
          slot_x[0] <= header_col_x;
          slot_y[0] <= header_col_y;
        end

        if (hit[1]) begin
          slot_x[1] <= way_x[1];
          slot_y[1] <= way_y[1];
        end else if (hit[0]) begin
          slot_x[1] <= way_x[0];
          slot_y[1] <= way_y[0];
        end else begin
          slot_x[1] <= header_col_x;
          slot_y[1] <= header_col_y;
        end

        hits <= {1'b0, hit[0]} + {1'b0, hit[1]};
      end
    end

    assign lookup_x[reference] = slot_x;
    assign lookup_y[reference] = slot_y;
    assign lookup_hits[reference] = hits;
  end

endmodule
