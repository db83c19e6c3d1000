# Battambang-ME

Battambang-ME (`bme`) is the hash-seeded bi-prediction motion search engine of
one encoder pipe. It takes an 8x8 luma block with its 32-bit hash at most every
48 cycles, finds exact hash matches in two reference windows, checks up to two
per reference by SAD, refines the best pair jointly around them, and returns
the best vector pair and its cost exactly 60 cycles after the block's last
beat. It is hardened as one flat ASAP7 macro at 1.125 GHz with eight SRAMs,
and the chip stacks eight copies vertically.

![routed layout](runs/route_full.png)

The routed block, M2 to M7 (run `route_full`): the eight SRAMs in columns
along the north edge, the refinement array and cost stage to the east.

## Targets and results

Nothing is signed off. The figures come from the runs named, and the last
column gives each run's commit. `route_full` is the full flow from a clean
build folder at commit 07968d3; `eco` is the timing ECO on its routed
database (flow/scripts/eco_timing.tcl, commit f245518), which the whole
`signoff run` judged at commit 2f15164 (SIGNOFF OPEN, runs/route_full.rst). Every timing and power figure rests on the SRAMs'
typical-only view, so all are estimates. `bme` is the only level, so its flat
timing is its own timing.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, SS TT FF | at least 0 at 889 ps | +7.2 ps worst at SS | eco |
| hold, every mode, SS TT FF | at least 0 | -6.0 ps at FF in func and shift, 11 of 17,769 endpoints (missed) | eco |
| block interval | at most 48 cycles | 48 cycles (23.4 M blocks/s) | bench `workload` |
| latency | fixed, at most 64 cycles | 60 cycles in every run, spread 0 | bench, all runs |
| size | about 50,000 cells | 52,786 cells after synthesis, `SAD_COLUMNS` = 5 | route_full (07968d3) |
| outline | 2:1 at 54% utilization | 250.56 x 125.28 um, 53.86% at the floorplan, 57.31% routed | route_full |
| SLVT share | at most 25% of cells | 6.24% | eco |
| ring pins | south and north twins within one track | 0 um apart, 14 pairs | eco |
| scan | 16 chains, shift check | 15 x 560 to 561 on clk, 35 on ring_clk; every chain shifts | eco |
| clock insertion, SS | at most 350 ps | 354.3 ps (missed) | route_full |
| clock skew, SS | at most 80 ps | 134.5 ps (missed) | route_full |
| clock slew and port skew | sign-off | clock pin slew 112.2 ps against 60 at TT, port skew up to 51.2 ps against 44.45 (both missed) | eco |
| Liberty models, late and early | each arc within 10 ps | within 8.0 ps at SS, 6.7 at TT, 5.7 at FF (ring-clock arcs the worst) | eco |
| signal layers | M1 to M7 | routing check passes | eco |
| static IR drop | at most 2% per rail | 2.47% on VDD, 2.88% on VSS (missed) | eco |
| DRC, LVS | no error | DRC clean; LVS passes, with metal traced to the cells' pins, since the kit has no LVS deck | eco |
| power | none given | 61.7 mW at TT with the workload's activity | eco |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | eco |
| coverage | 90% of lines and branches | passes | eco |

## What is closed and what is open

Closed: the specification and interface description (doc/), the bit-exact
reference model, the full RTL at five SAD columns, the self-checking bench
with twelve runs that all pass against the model, coverage (also in CI) and
mutants, the constraints of the three modes, full scan with its shift check
on the final netlist, the flow from a clean checkout to a routed GDS with no
router marker, the timing ECO stage, the hand-off views, and these checks of ours:
four-state reset, SLVT share, outline, ring pins and the Liberty models.

Open, each in signoff/pending with its figure: hold at FF on 11 core-input
endpoints (-6.0 ps), clock insertion and skew, clock slew at TT and port skew,
and static IR drop. The whole `signoff run` gives SIGNOFF OPEN: every group
that fails is on that list. Two mutants survive and are argued unobservable,
not proved (doc/verification.rst). The rtl check rests on random cycles for
452 of its 26,454 points, behind the cost stage's length registers that
synthesis trims (listed under `[[retimed]]`).

Weaknesses found in this pass and not yet fixed: the clock balance pass can
move a group below the tree's earliest arrival; the timing ECO cannot slow
LVT cells, so it does not reach the hold misses, and an ECO with inserted
buffers made the incremental detailed route fail; the ring-clock arcs of the
Liberty models keep only 2 ps of margin at SS, because `ring_clk_in` drives
two tree buffers up to 119 um away, a wire that a model gives as one capacitance
(runs/liberty_views_route.rst).

## Building and signing off

`make signoff` rebuilds the block from a clean checkout: synthesis to GDS
(`make -f flow/flow.mk final`), the timing ECO (`eco`), the hand-off views
(`make views`, in build/views), our checks (`make checks scan-check
liberty-check`), and the whole `signoff run`. Its parts took about four hours on eight
threads, 101 minutes of it detailed routing, at up to 24 GB. `make record`
does the same and writes the figures to runs/signoff.csv.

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
