# Battambang-ME

Battambang-ME (`bme`) is the hash-seeded bi-prediction motion search engine of
one encoder pipe. It takes an 8x8 luma block with its 32-bit hash at most every
48 cycles, finds exact hash matches in two reference windows, checks up to two
per reference by SAD, refines the best pair jointly around them, and returns
the best vector pair and its cost exactly 60 cycles after the block's last
beat. It is hardened as one flat ASAP7 macro at 1.125 GHz with eight SRAMs,
and the chip stacks eight copies vertically.

![placement](runs/place_first_rtl.png)

Placement of the full RTL at 0.889 ns (run `place_first_rtl`, before scan):
SRAM columns flush with the north edge, the refinement array and cost stage
east of them.

## Targets and results

Figures come from the commits and runs named. Nothing is signed off: the block
has not been fully routed, and no whole `signoff run` has been made. Slack and
clock figures before routing are estimates, and every timing figure rests on
the SRAMs' typical-only view.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 889 ps | placed WNS +19 ps, TNS 0 (ideal clocks, before scan); global route WNS -54.6 ps, TNS -75.7 ps, one endpoint | place_first_rtl (0fd3757), route_first (75bf523) |
| hold, FF | at least 0 | +10.1 ps at global route | route_first |
| block interval | at most 48 cycles | 48 cycles (23.4 M blocks/s) | bench `workload` |
| latency | fixed, at most 64 cycles | 60 cycles in every run, spread 0 | bench, all runs |
| size | about 50,000 cells | 52,794 cells (49,806 less buffers and ties), `SAD_COLUMNS` = 5 | synth_size |
| outline | 2:1 at 54% utilization | 250.56 x 125.28 um, 53.9% with the scan flops | scan_insertion (plan.tcl at 3bcf619) |
| SLVT share | at most 25% of cells | 6.0% placed | place_first_rtl |
| ring pins | south and north twins within one track | 0 um apart | place_first_rtl |
| scan | 16 chains, no domain mixed | 15 x 560 to 561 on clk, 35 on ring_clk; shift check passes | scan_insertion |
| clock insertion | at most 350 ps | 525 ps (missed) | route_first, committed flow at 4_cts |
| clock skew | at most 80 ps | 207 ps (missed) | route_first, committed flow at 4_cts |
| Liberty models | each arc within 10 ps | missed: up to 20.5 ps late and 104 ps early clock-to-output at SS, on the clock-tree database | liberty_views_cts |
| signal layers | M1 to M7 | M7 is the top routing layer; global route used up to M7 | route_first |
| static IR drop | 2% per rail | open: not run | |
| setup and hold in every mode and corner, DRC, LVS | sign-off | open: not routed | |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff `--only mutants` |
| coverage | 90% of lines and branches | passes | signoff `--only coverage` |

## What is closed and what is open

Closed: the specification and interface description (doc/), the bit-exact
reference model, the full RTL at five SAD columns, the self-checking bench
with twelve runs that all pass against the model, coverage and mutants, the
constraints of the three modes, the flow through detailed placement with
`signoff run --early` passing on the placed database, full scan with its shift
check, and the checks of our own (four-state reset, SLVT share, outline, ring
pins, clock insertion and skew, Liberty arcs).

Open: the clock tree misses both its insertion and skew limits; detailed
routing, the GDS and a whole `signoff run` have not been completed; the
Liberty models miss the 10 ps limit on the ring-clock arcs and on early
clock-to-output delays; IR drop has not been run. Two mutants survive and are
argued unobservable, not proved (doc/verification.rst).

## Tools

The project needs the machine's `signoff` command, the project's sign-off:
only SIGNOFF PASS from `signoff run signoff/bme.toml` signs the block off.
It also needs OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 with pytest.

## Test command

```
make ci
```

runs the model's tests, checks that tests/cases is what the generator writes,
the four-state reset check, `signoff run signoff/bme.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its floorplan check, and `signoff run --early` on the placed database.
`.ci/run` installs pytest and calls it. It takes about 30 minutes on eight
threads, most of it synthesis and global placement.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bme` is the top |
| tb/ | the self-checking testbench |
| model/ | the reference model and the case generator |
| tests/ | generated bench cases and the model's tests |
| constraints/ | SDC for the modes `func`, `ring`, `shift`, and the flow's own |
| flow/ | OpenROAD-flow-scripts settings and our hooks |
| scripts/ | checks of our own |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, review, verification |
| runs/ | run table and records |
