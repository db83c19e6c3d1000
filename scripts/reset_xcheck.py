#!/usr/bin/env python3
"""Four-state reset check of the bme RTL in Icarus."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORE_OUTPUTS = ["win_pix_ready", "win_hash_ready", "res_valid", "res_data"]
RING_OUTPUTS = ["ring_clk_out", "ring_valid_out", "ring_data_out"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", default=str(ROOT / "build/checks/reset_xcheck"), help="work folder")
parser.add_argument("--core-reset-cycles", type=int, default=4)
parser.add_argument("--ring-reset-cycles", type=int, default=4)
parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after rst_n rises")
parser.add_argument("--swap", action="append", default=[], metavar="RTL=FILE",
                    help="compile FILE in place of the design file RTL")
args = parser.parse_args()


def fail(message):
    print(f"reset_xcheck: {message}")
    print("reset_xcheck: FAIL")
    sys.exit(1)


# Design files
design = json.loads((ROOT / "design.json").read_text())
files = [ROOT / name for name in design["files"]]
for swap in args.swap:
    original, _, replacement = swap.partition("=")
    matched = [index for index, path in enumerate(files) if path == (ROOT / original).resolve()]
    if not matched or not Path(replacement).is_file():
        fail(f"cannot swap '{swap}'")
    files[matched[0]] = Path(replacement).resolve()
missing = [str(path) for path in files if not path.is_file()]
if missing:
    fail(f"missing design files {missing}")

# Kit cell models
# The SRAM words start unknown and a write replaces the word. The kit's own
# model ORs each write into the old word, so it is not used. As in the kit's
# model, read data are unknown after a cycle without ce_in, and an unknown
# write corrupts every word.
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
sram = """
module {name} (
  input  logic               clk,
  input  logic               ce_in,
  input  logic               we_in,
  input  logic [7:0]         addr_in,
  input  logic [{msb}:0]     wd_in,
  output logic [{msb}:0]     rd_out
);

  logic [{msb}:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || we_in !== 1'b0 && ^addr_in === 1'bx) begin
      for (int word = 0; word < 256; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end else begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
"""
icg = """
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""
models = out / "kit_models.sv"
models.write_text(icg + sram.format(name="fakeram_256x128", msb=127) + sram.format(name="fakeram_256x64", msb=63))

# Testbench
# Data inputs are left unknown while their valid is low, since the interface
# ignores them. The ring's south inputs are tied low as at the bottom of the stack.
watch_core = " ".join(f'check("{name}", {name});' for name in CORE_OUTPUTS)
watch_ring = " ".join(f'check("{name}", {name});' for name in RING_OUTPUTS if name != "ring_clk_out")
bench = out / "reset_xcheck_tb.sv"
bench.write_text(f"""`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk_in = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic blk_valid = 1'b0;
  logic blk_first = 1'bx;
  logic [63:0] blk_data = 'x;
  logic win_pix_valid = 1'b0;
  logic [9:0] win_pix_addr = 'x;
  logic [127:0] win_pix_data = 'x;
  logic win_hash_valid = 1'b0;
  logic [63:0] win_hash_data = 'x;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic ring_valid_in = 1'b0;
  logic [11:0] ring_data_in = '0;
  wire win_pix_ready, win_hash_ready, res_valid, ring_clk_out, ring_valid_out;
  wire [127:0] res_data;
  wire [15:0] scan_out;
  wire [11:0] ring_data_out;

  bme dut (.*);

  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  initial begin
    #3.0;
    forever begin
      #5.0 ring_clk_in = 1'b1;
      #5.0 ring_clk_in = 1'b0;
    end
  end

  // Reset sequence
  integer core_cycle = -1;
  integer ring_cycle = -1;
  integer first_x = 0;

  initial begin
    repeat ({args.core_reset_cycles}) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    core_cycle = 0;
  end

  initial begin
    repeat ({args.ring_reset_cycles}) @(posedge ring_clk_in);
    @(negedge ring_clk_in) rst_ring_n = 1'b1;
    ring_cycle = 0;
  end

  task automatic check(input string name, input logic [127:0] value);
    if (^value === 1'bx && !first_x) begin
      first_x = 1;
      $display("XCHECK first_x %s at %0.3f ns, core cycle %0d, ring cycle %0d", name, $realtime, core_cycle, ring_cycle);
    end
  endtask

  // Outputs are sampled mid-cycle
  always @(negedge clk) begin
    if (core_cycle >= 0) begin
      {watch_core}
      core_cycle <= core_cycle + 1;
    end
  end

  always @(negedge ring_clk_in) begin
    if (ring_cycle >= 0) begin
      {watch_ring}
      ring_cycle <= ring_cycle + 1;
    end
  end

  always @(ring_clk_in or ring_clk_out) begin
    #0.1;
    if (ring_cycle >= 0) check("ring_clk_out", ring_clk_out);
  end

  integer hash_ready_cycle = -1;

  always @(negedge clk) begin
    if (core_cycle >= 0 && hash_ready_cycle < 0 && win_hash_ready === 1'b1)
      hash_ready_cycle = core_cycle;
  end

  initial begin
    wait (core_cycle == {args.cycles});
    $display("XCHECK core_cycles %0d", core_cycle);
    $display("XCHECK ring_cycles %0d", ring_cycle);
    $display("XCHECK hash_ready_cycle %0d", hash_ready_cycle);
    $display("XCHECK done");
    $finish;
  end

endmodule
""")

# Compile and run
for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"{tool} not found")
image = out / "reset_xcheck.vvp"
compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb", str(models), *map(str, files), str(bench)]
try:
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=300)
except subprocess.TimeoutExpired:
    fail("iverilog timed out")
(out / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode:
    print(compiled.stderr[-3000:])
    fail(f"iverilog exited with {compiled.returncode}")

try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=300, cwd=out)
except subprocess.TimeoutExpired:
    fail("vvp timed out")
(out / "run.log").write_text(run.stdout + run.stderr)
if run.returncode:
    fail(f"vvp exited with {run.returncode}")

# Results
figures = {}
first_x = None
for line in run.stdout.splitlines():
    if match := re.fullmatch(r"XCHECK first_x (.+)", line):
        first_x = match[1]
    elif match := re.fullmatch(r"XCHECK (\w+) (-?\d+)", line):
        figures[match[1]] = int(match[2])
    elif line == "XCHECK done":
        figures["done"] = 1
    elif not re.match(r"\S+:\d+: \$finish called at", line):
        fail(f"unexpected line from the simulation: {line}")
if "done" not in figures:
    fail("the simulation did not reach its end")

sources = ", ".join(str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path) for path in files)
print(f"reset_xcheck: RTL {sources}")
print(f"reset_xcheck: rst_n low for {args.core_reset_cycles} clk cycles, rst_ring_n low for {args.ring_reset_cycles} ring_clk cycles")
print(f"reset_xcheck: checked {figures['core_cycles']} core cycles and {figures['ring_cycles']} ring cycles after reset")
print(f"reset_xcheck: outputs {', '.join(CORE_OUTPUTS + RING_OUTPUTS)}")
if figures["hash_ready_cycle"] >= 0:
    print(f"reset_xcheck: win_hash_ready first high {figures['hash_ready_cycle']} cycles after rst_n rose")
else:
    print("reset_xcheck: win_hash_ready never high in the run")
if first_x:
    fail(f"first unknown output: {first_x}")
print("reset_xcheck: PASS, no unknown output after reset")
