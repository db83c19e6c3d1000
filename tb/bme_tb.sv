// Self-checking testbench of bme, playing one run of tests/cases/

module bme_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int MISMATCH_LIMIT = 10;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic blk_valid = 1'b0;
  logic blk_first = 1'b0;
  logic [63:0] blk_data = '0;
  logic win_pix_valid = 1'b0;
  logic [9:0] win_pix_addr = '0;
  logic [127:0] win_pix_data = '0;
  logic win_hash_valid = 1'b0;
  logic [63:0] win_hash_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic ring_clk_in = 1'b0;
  logic ring_valid_in = 1'b0;
  logic [11:0] ring_data_in = '0;
  wire win_pix_ready;
  wire win_hash_ready;
  wire res_valid;
  wire [127:0] res_data;
  wire [15:0] scan_out;
  wire ring_clk_out;
  wire ring_valid_out;
  wire [11:0] ring_data_out;

  bme dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .blk_valid(blk_valid),
    .blk_first(blk_first),
    .blk_data(blk_data),
    .win_pix_valid(win_pix_valid),
    .win_pix_ready(win_pix_ready),
    .win_pix_addr(win_pix_addr),
    .win_pix_data(win_pix_data),
    .win_hash_valid(win_hash_valid),
    .win_hash_ready(win_hash_ready),
    .win_hash_data(win_hash_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .res_valid(res_valid),
    .res_data(res_data),
    .ring_clk_in(ring_clk_in),
    .ring_valid_in(ring_valid_in),
    .ring_data_in(ring_data_in),
    .ring_clk_out(ring_clk_out),
    .ring_valid_out(ring_valid_out),
    .ring_data_out(ring_data_out)
  );

  // Run description
  string case_name;
  int core_file;
  int ring_file;
  longint core_period;
  longint core_first;
  longint ring_period;
  longint ring_first;
  int core_cycles;
  int ring_cycles;
  longint end_time;
  bit ready_to_run = 1'b0;

  // Verdict
  int mismatches = 0;
  string first_mismatch = "";
  string failure = "";
  longint last_core_rise = -1;
  longint last_ring_rise = -1;

  // Latency and interval figures
  int last_beats[$];
  int latency_first = -1;
  int latency_count = 0;
  bit latency_varies = 1'b0;
  int steady_from = -1;
  int steady_to = -1;
  int steady_results = 0;
  int steady_previous = -1;
  int steady_gap = 0;

  function automatic void fail(string text);
    if (failure == "")
      failure = text;
  endfunction

  function automatic void compare(string domain, int cycle, string signal, logic [127:0] expected, logic [127:0] got);
    string text;
    if (got === expected)
      return;
    mismatches++;
    text = $sformatf("%s cycle %0d %s expected %0h got %0h", domain, cycle, signal, expected, got);
    if (mismatches == 1)
      first_mismatch = text;
    if (mismatches <= MISMATCH_LIMIT)
      $display("MISMATCH %s", text);
  endfunction

  function automatic bit next_line(int file, output string line);
    while ($fgets(line, file)) begin
      if (line.len() > 1 && line[0] != "#")
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_until(longint moment);
    if (moment > $time)
      #(moment - $time);
  endtask

  // Core side
  task automatic core_loop();
    string line;
    bit more;
    byte kind;
    int cycle;
    int count;
    int fields;
    logic [127:0] first_field;
    logic [127:0] second_field;
    logic [127:0] third_field;
    bit clock_on = 1'b1;
    bit judged = 1'b0;
    logic expect_pix_ready = 1'b0;
    logic expect_hash_ready = 1'b0;
    logic expect_valid;
    logic [127:0] expect_data;
    logic next_rst_n = 1'b0;
    logic [65:0] next_blk = '0;
    logic [138:0] next_pix = '0;
    logic [64:0] next_hash = '0;
    longint edge_time;

    more = next_line(core_file, line);
    for (int n = 0; n < core_cycles && mismatches < MISMATCH_LIMIT; n++) begin
      edge_time = core_first + n * core_period;
      wait_until(edge_time - (core_period - core_period / 2));
      clk = 1'b0;
      expect_valid = 1'b0;
      expect_data = '0;

      // Events of this cycle
      while (more) begin
        first_field = '0;
        second_field = '0;
        third_field = '0;
        count = $sscanf(line, "%c %d", kind, cycle);
        if (count != 2) begin
          fail($sformatf("unreadable line in %s.core: %s", case_name, line));
          more = 1'b0;
          break;
        end
        if (cycle > n)
          break;
        case (kind)
          "c", "r", "j", "v": begin
            fields = 3;
            count = $sscanf(line, "%c %d %h", kind, cycle, first_field);
          end
          "h", "y": begin
            fields = 4;
            count = $sscanf(line, "%c %d %h %h", kind, cycle, first_field, second_field);
          end
          "b", "p": begin
            fields = 5;
            count = $sscanf(line, "%c %d %h %h %h", kind, cycle, first_field, second_field, third_field);
          end
          "s": begin
            fields = 3;
            count = $sscanf(line, "%c %d %d", kind, steady_from, steady_to);
          end
          default: fields = 2;
        endcase
        if (count != fields)
          fail($sformatf("unreadable line in %s.core: %s", case_name, line));
        case (kind)
          "c": clock_on = first_field[0];
          "r": next_rst_n = first_field[0];
          "b": next_blk = {first_field[0], second_field[0], third_field[63:0]};
          "p": next_pix = {first_field[0], second_field[9:0], third_field};
          "h": next_hash = {first_field[0], second_field[63:0]};
          "j": judged = first_field[0];
          "y": {expect_pix_ready, expect_hash_ready} = {first_field[0], second_field[0]};
          "v": {expect_valid, expect_data} = {1'b1, first_field};
          "l": last_beats.push_back(cycle);
          "s": ;
          default: fail($sformatf("unknown line in %s.core: %s", case_name, line));
        endcase
        more = next_line(core_file, line);
      end

      // Outputs of this cycle
      if (judged) begin
        compare("core", n, "res_valid", 128'(expect_valid), 128'(res_valid));
        compare("core", n, "res_data", expect_data, res_data);
        compare("core", n, "win_pix_ready", 128'(expect_pix_ready), 128'(win_pix_ready));
        compare("core", n, "win_hash_ready", 128'(expect_hash_ready), 128'(win_hash_ready));
        if (res_valid === 1'b1)
          measure(n);
      end

      // Inputs of this cycle
      rst_n = next_rst_n;
      {blk_valid, blk_first, blk_data} = next_blk;
      {win_pix_valid, win_pix_addr, win_pix_data} = next_pix;
      {win_hash_valid, win_hash_data} = next_hash;

      wait_until(edge_time);
      if (clock_on) begin
        clk = 1'b1;
        last_core_rise = $time;
        if (last_core_rise == last_ring_rise)
          fail($sformatf("core and ring edges coincide at %0d ps", $time));
      end
    end
  endtask

  function automatic void measure(int cycle);
    int latency;
    if (last_beats.size() == 0) begin
      fail($sformatf("result in core cycle %0d with no block to measure from", cycle));
      return;
    end
    latency = cycle - last_beats.pop_front();
    if (latency_count == 0)
      latency_first = latency;
    else if (latency != latency_first)
      latency_varies = 1'b1;
    latency_count++;
    if (cycle >= steady_from && cycle <= steady_to) begin
      if (steady_previous >= 0 && cycle - steady_previous > steady_gap)
        steady_gap = cycle - steady_previous;
      steady_previous = cycle;
      steady_results++;
    end
  endfunction

  // Ring side
  task automatic ring_loop();
    string line;
    bit more;
    byte kind;
    int cycle;
    int count;
    int fields;
    logic [11:0] first_field;
    logic [11:0] second_field;
    bit judged = 1'b0;
    logic expect_valid = 1'b0;
    logic [11:0] expect_data = '0;
    logic next_rst_ring_n = 1'b0;
    logic [12:0] next_packet = '0;
    longint edge_time;

    more = next_line(ring_file, line);
    for (int m = 0; m < ring_cycles && mismatches < MISMATCH_LIMIT; m++) begin
      edge_time = ring_first + m * ring_period;
      wait_until(edge_time - (ring_period - ring_period / 2));
      ring_clk_in = 1'b0;

      while (more) begin
        first_field = '0;
        second_field = '0;
        count = $sscanf(line, "%c %d", kind, cycle);
        if (count != 2) begin
          fail($sformatf("unreadable line in %s.ring: %s", case_name, line));
          more = 1'b0;
          break;
        end
        if (cycle > m)
          break;
        if (kind == "i" || kind == "o") begin
          fields = 4;
          count = $sscanf(line, "%c %d %h %h", kind, cycle, first_field, second_field);
        end
        else begin
          fields = 3;
          count = $sscanf(line, "%c %d %h", kind, cycle, first_field);
        end
        if (count != fields)
          fail($sformatf("unreadable line in %s.ring: %s", case_name, line));
        case (kind)
          "r": next_rst_ring_n = first_field[0];
          "i": next_packet = {first_field[0], second_field};
          "j": judged = first_field[0];
          "o": {expect_valid, expect_data} = {first_field[0], second_field};
          default: fail($sformatf("unknown line in %s.ring: %s", case_name, line));
        endcase
        more = next_line(ring_file, line);
      end

      if (judged) begin
        compare("ring", m, "ring_valid_out", 128'(expect_valid), 128'(ring_valid_out));
        compare("ring", m, "ring_data_out", 128'(expect_data), 128'(ring_data_out));
      end
      compare("ring", m, "ring_clk_out", 128'(1'b0), 128'(ring_clk_out));

      rst_ring_n = next_rst_ring_n;
      {ring_valid_in, ring_data_in} = next_packet;

      wait_until(edge_time);
      ring_clk_in = 1'b1;
      last_ring_rise = $time;
      if (last_ring_rise == last_core_rise)
        fail($sformatf("core and ring edges coincide at %0d ps", $time));
      wait_until(edge_time + ring_period / 4);
      compare("ring", m, "ring_clk_out", 128'(1'b1), 128'(ring_clk_out));
    end
  endtask

  // Run
  function automatic bit open_run();
    string line;
    real period_ns;
    byte kind;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL no +case=NAME given");
      return 1'b0;
    end
    core_file = $fopen({"tests/cases/", case_name, ".core"}, "r");
    ring_file = $fopen({"tests/cases/", case_name, ".ring"}, "r");
    if (core_file == 0 || ring_file == 0) begin
      $display("BENCH FAIL cannot open tests/cases/%s.core and .ring", case_name);
      return 1'b0;
    end
    if (!next_line(core_file, line) || $sscanf(line, "%c %d %d %d %d %d %d", kind, core_cycles, core_period,
                                               core_first, ring_period, ring_first, ring_cycles) != 7 || kind != "t") begin
      $display("BENCH FAIL %s.core does not start with its timeline", case_name);
      return 1'b0;
    end

    // Core period from the sign-off tool
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns * 1000.0 > core_period + 1.0 || period_ns * 1000.0 < core_period - 1.0) begin
        $display("BENCH FAIL +period_ns=%f does not match the run's core period of %0d ps", period_ns, core_period);
        return 1'b0;
      end
      core_period = longint'(period_ns * 1000.0);
    end
    end_time = core_first + core_cycles * core_period;
    if (ring_first + ring_cycles * ring_period > end_time)
      end_time = ring_first + ring_cycles * ring_period;
    $display("case %s: %0d core cycles of %0d ps, %0d ring cycles of %0d ps", case_name, core_cycles, core_period,
             ring_cycles, ring_period);
    return 1'b1;
  endfunction

  task automatic play();
    ready_to_run = 1'b1;
    fork
      core_loop();
      ring_loop();
    join

    // Figures and verdict
    if (latency_count == 0)
      fail("no result to measure the latency from");
    else begin
      $display("FIGURE latency_cycles %0d", latency_first);
      if (latency_varies)
        fail("the latency differs between blocks");
    end
    if (steady_from >= 0) begin
      if (steady_results < 2)
        fail("too few results in the sustained part to measure the block interval");
      else
        $display("FIGURE block_interval_cycles %0d", steady_gap);
    end
    if (mismatches > 0)
      $display("BENCH FAIL %0d mismatches, first: %s", mismatches, first_mismatch);
    else if (failure != "")
      $display("BENCH FAIL %s", failure);
    else
      $display("BENCH PASS");
  endtask

  initial begin
    if (open_run())
      play();
    $finish;
  end

  // Watchdog
  initial begin
    wait (ready_to_run);
    wait_until(end_time + 50 * ring_period);
    if (ready_to_run) begin
      $display("BENCH FAIL watchdog: the run did not end by %0d ps", $time);
      $finish;
    end
  end

endmodule
