# Battambang-ME

Battambang-ME (`bme`) is the hash-seeded bi-prediction motion search engine of
one encoder pipe. It takes an 8x8 luma block with its 32-bit hash at most every
48 cycles, finds exact hash matches in two reference windows, checks up to two
per reference by SAD, refines the best pair jointly around them, and returns
the best vector pair and its cost exactly 60 cycles after the block's last
beat. It is hardened as one flat ASAP7 macro at 1.125 GHz with eight SRAMs,
and the chip stacks eight copies vertically.

![placement with the spare clusters](runs/release_12b_place.png)

Run `release_12b` after placement: the SRAMs (orange), the cells colored by
kind, taps and pins, and the 47 spare clusters in magenta frames on their
grid below the SRAMs and in the channels between them. The routed layout is
in runs/release_12b_route.png.

## Targets and results

Version 1.2, signed off. Every figure below but the last row's comes from run `release_12b`
(runs/release_12.rst): `make record`, which is `make signoff` with the run
writing runs/signoff.csv, from an empty build folder in a clean clone of
commit b85a82a, on eight threads. Sign-off gave SIGNOFF PASS at `bme` (28
checks passed, 6 had nothing to judge) and every check of ours passed. The
release commit adds to b85a82a only run records, pictures, documents and
the archived base database (base/), and takes out of flow/ two scripts that
were only ever run by hand (ir_map.tcl and ir_tracks.tcl, cited by their
run record runs/ir_drop_grid.rst); `make signoff` runs the same files.
Every timing and power figure rests on the SRAMs' typical-only view, so all
are estimates. `bme` is the only level, so its flat timing is its own timing.

| target | limit | measured (release_12b) |
|---|---|---|
| spare cells (our spare check on the final database) | every function cell within 25 um of a complete cluster's centre; spares 1% to 3% of the function's area | 47 of 47 clusters complete (940 cells), farthest function cell 23.68 um; 106.9 um2, 1.35% of 7,935.7 um2; every spare keeps its master, place and tied inputs, outputs open |
| function's cell area (`cell_area_um2` without the spares) | at most 8,000 um2 | 7,935.7 um2 (`cell_area_um2` 8,042.6 with the spares) |
| hold cells | at most 2,000 | 1,790 (1,220 HB1xp67, 284 HB2xp67, 77 HB3xp67, 209 HB4xp67; 119.9 um2) |
| power | below 62.4 mW at TT, spares in | 61.87 mW with the workload's activity |
| setup, every mode, SS TT FF | at least 0 at 889 ps | +38.3 ps worst (func, SS) |
| hold, every mode, SS TT FF | at least 0 | +3.12 ps worst (func and shift, FF, scan_in[8] to u_refine.lane[227]) |
| block interval | at most 48 cycles | 48 cycles (23.4 M blocks/s), bench `workload` |
| latency | fixed, at most 64 cycles | 60 cycles in every run, spread 0 |
| size | about 50,000 cells | 52,455 cells after synthesis, `SAD_COLUMNS` = 5 |
| outline | 2:1 at 54% utilization | 250.56 x 125.28 um, 54.18% at the start, 55.29% routed |
| clock insertion, SS (our check) | at most 350 ps | 300.7 ps, routed and extracted |
| clock skew, SS (our check) | at most 80 ps | 75.3 ps (41.4 ps between late arrivals) |
| clock skew, port skew, clock slew (sign-off) | sign-off's bars | 38.1 ps, 20.3 ps (limit 44.45), 37.4 ps (limit 60) |
| slew and capacitance (sign-off) | Liberty limits (320 ps, 23.04 fF) | 313.1 ps at FF, 305.6 ps at SS; 18.68 fF |
| static IR drop, copies 0, 2, 4, 6 (sign-off `bme`) | at most 2% per rail | 1.10% on VDD, 1.47% on VSS |
| static IR drop, copies 1, 3, 5, 7 (sign-off `bme_odd`, copy 3's bumps) | at most 2% per rail | 0.96% on VDD, 1.79% on VSS |
| SLVT share | at most 25% of cells | 15.38% |
| ring pins, stack | south and north twins within one track | 0 um, 14 pairs; eight-copy stack passes at every hop, SS and FF |
| scan | 16 chains, shift check | 15 x 560 to 561 on clk, 35 on ring_clk; every chain shifts; the 94 spare flops stay off the chains |
| Liberty models, late and early | each arc within 10 ps | within 5.31 ps at SS, TT and FF; clock-to-output arcs within 1.52 ps |
| DRC, LVS | no error | DRC clean; LVS passes, with metal traced to the cells' pins, since the kit has no LVS deck |
| equivalence | every point proved | netlist to RTL: 8,510 of 8,510 next states proved; layout to netlist: 8,445 of 8,445 registers and 145 of 145 outputs |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20; the two survivors proved equal at the ports |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches |
| base database | committed with checksums, run and commit | base/, from run release_12b of b85a82a (below) |
| two builds of one commit | the same result | the same in content through global route; detailed route differs, from the tool (below) |

## Release 1.2 against release 1.1

Release 1.2 keeps the RTL and the locked testbench of 1.1 and changes the
flow: 47 spare clusters placed on a grid from the floorplan (specification,
section Spare cells), the hold cells sized at global route to the smallest
delay cell that keeps their class's margin, and a timing ECO that reroutes
every net of a cell whose master it changed and writes its database only
with no router marker and no open. Both columns are `make record` from an
empty build folder on eight threads, on two different machines.

| figure | release_11c (1.1) | release_12b (1.2) |
|---|---|---|
| commit | 4720a64 | b85a82a |
| sign-off | PASS | PASS |
| spare cells | none | 940 in 47 clusters, 106.9 um2 |
| function's cell area | 8,004.2 um2 | 7,935.7 um2 |
| `cell_area_um2` | 8,004.2 | 8,042.6 |
| hold cells | 1,875 HB4xp67, 191.4 um2 | 1,790 of four sizes, 119.9 um2 |
| `power_mw` at TT | 61.90 | 61.87 |
| setup worst, SS | +16.3 ps | +38.3 ps |
| hold worst, FF | +7.46 ps | +3.12 ps |
| clock insertion and skew (our check, SS) | 297.0 ps, 68.3 ps | 300.7 ps, 75.3 ps |
| clock latency, skew, port skew (sign-off, SS) | 263.8, 29.6, 16.4 ps | 263.7, 38.1, 20.3 ps |
| IR drop, copy 0's bumps (VDD, VSS) | 1.10%, 1.52% | 1.10%, 1.47% |
| IR drop, copy 3's bumps (VDD, VSS) | 0.96%, 1.79% | 0.96%, 1.79% |
| detailed route | 59 min; 15,299 markers after the first iteration, 0 after the seventh | 28 min; 15,531 after the first, 0 after the sixth |
| timing ECO | 1 port buffer swapped, no reroute | 1 swap tried and taken back; 2 nets rerouted in 14 min, 0 markers, 0 opens |
| two builds agree | not tested | through global route in content; detailed route from one global-route database byte for byte; two builds' detailed routes differ (runs/repeat_build.rst) |

The first release run of 1.2 (run release_12, commit e13bd4b) failed
sign-off's routing, drc and lvs checks: the ECO's open check runs
`odb::orderWires`, which rewrites every wire in place and drops the router's
patches, and the ECO wrote its database after it (16,167 M2 minimum-area
markers). Commit b85a82a writes the database before the check; trial
eco_patch_fix passed routing, drc and lvs with it on release_12's own base
database (runs/release_12.rst). Release 1.1 against 1.0 is in
runs/release_11c.rst and this file's history.

## Base database for metal-only changes

base/ holds release 1.2's signed database and what a metal-only change reads
beside it, written by `make base-archive BASE_RUN=release_12b` in the
release clone of commit b85a82a. `make base-unpack` unpacks them into
build/base and checks every file against base/files.sha256 (the archives
against base/archive.sha256); base/MANIFEST gives each file's size and sum.
The procedure is in the integration notes, section Spare cells and
metal-only changes.

| file | what it is | size | compressed |
|---|---|---|---|
| 6_final.odb | the timing ECO's routed, filled database, as signed off | 105.9 MB | 11.5 MB |
| 6_final.sdc | the flow's SDC of that database | 0.22 MB | 3.8 kB |
| 6_final.v | its netlist | 6.5 MB | 0.44 MB |
| 6_final.spef | the flow's extracted parasitics | 82.8 MB | 17.4 MB |

## What is closed and what is open

Closed: the specification and interface description (doc/), the bit-exact
reference model, the RTL at five SAD columns (frozen), the self-checking
bench with twelve runs that all pass against the model, coverage and mutants
with formal proofs of the two survivors (runs/mutant_proofs.rst), the
constraints of the three modes, full scan with its shift check on the final
netlist, the flow from a clean checkout to a routed GDS with no router
marker, the designed clock tree (runs/clock_tree_designed.rst), the power
grid with both bump phases of the stack, the hold repair by class with the
hold cells sized at global route, the timing ECO with its reroute, the
spare clusters and their check, the hand-off views and the eight-copy stack
checks, the archived base database, and these checks of ours: clock check,
four-state reset, SLVT share, outline, ring pins, stack, Liberty models,
spare check and open check. Release 1.2 (run release_12b) passes sign-off
with the spares in and meets every target of 1.2 and every bar of 1.1; the
function's area target, missed by 1.1 by 4.2 um2, is met with 64.3 um2 to
spare.

Open:

- Two clean builds of one commit do not give the same routed database. On
  one machine at eight threads, every stage through global route is the
  same in content, and detailed route from one global-route database
  repeats byte for byte (run repeat_drt); but the tool's repair_design
  connects the buffers it inserts at the tree step in an order that varies
  between builds, and the detailed routes of two builds then differ (15,615
  against 15,531 markers after the first iteration; runs/repeat_build.rst).
  The cause is the tool's; nothing of ours writes that order. A fixed pin
  order imposed after each repair was not tried.
- The same code routed on another machine gave other markers (15,401 after
  the first iteration); that machine's databases are gone, so the first
  stage that differs between machines is not known.

Weaknesses found and not fixed: the worst hold slack (+3.12 ps at FF) is a
scan input link estimated at 16.3 ps at global route, a gap of 13.2 ps that
no repair pass sees (run hold_gap_12b); the shift-link margin stays at 10
ps, since where it binds the gap was at most 6.5 ps, but links estimated
between 14 and 30 ps reach sign-off with as little as 4.85 ps; the timing
ECO can only slow such a link by a flavor swap or a port buffer's delay-cell
swap, and it refused the one it tried for its slew misses; the skew of our
clock check (75.3 ps) is close to its 80 ps limit; the worst slew at FF is
313.1 ps against 320; long scan links between units remain, up to 150 um
from a scan input to its chain's first flop; the open check of the timing
ECO had no test that wrote a database after it, which let release_12 fail;
the slew margin is blunt (release_11c: 12 BUFx24 and 4 BUFx16f of its 72
buffers went to nets of up to 84 loads); the repair's own hold counts are
reset whenever it undoes an insertion, so only the class script's counts
stand; the hold ECO by buffers (`make -f flow/flow.mk eco-hold`) is not part
of `make signoff`; the odd copies' drop depends on the bump model (a feed
point every 1 um instead of 4 um read 1.93% on VSS for copy 1 in run
ir_phases), and each copy is solved alone, without the package.

## Building and signing off

`make signoff` rebuilds the block from a clean checkout: synthesis to GDS
(`make -f flow/flow.mk final`), the timing ECO (`eco`), the hand-off views
(`make views`, in build/views), our checks (`make checks scan-check
liberty-check`, the stack checks among them), the hold cells by class
(`hold-classes`), sign-off's ir check with the odd copies' bumps (`ir-odd`,
configuration signoff/bme_odd.toml, which scripts/power_sources.py writes
from signoff/bme.toml), and the whole `signoff run signoff/bme.toml`. In run
release_12b the flow to GDS took 50 minutes on eight threads, 28 minutes of
it detailed routing at up to 22.5 GB, the timing ECO and its finish 22
minutes (14 of them its detailed route, at up to 24 GB), and the views,
checks and sign-off runs 32 minutes more: 1 h 44 min (release_11c took 3 h
13 min on a slower machine). `make record` is the same with the run writing its
figures to runs/signoff.csv.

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
its floorplan check, `signoff run --early` on the placed database, and
the check that signoff/bme_odd.toml differs from signoff/bme.toml in its
feed points alone.
`.ci/run` installs pytest and calls it. The RTL checks run beside the flow,
and the whole command took 1,010 s on this machine (runs/ci_time.rst).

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
