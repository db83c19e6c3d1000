# Battambang-ME

Battambang-ME (`bme`) is the hash-seeded bi-prediction motion search engine of
one encoder pipe. It takes an 8x8 luma block with its 32-bit hash at most every
48 cycles, finds exact hash matches in two reference windows, checks up to two
per reference by SAD, refines the best pair jointly around them, and returns
the best vector pair and its cost exactly 60 cycles after the block's last
beat. Result bit 127 flags a block whose window was written between its
pairing and refinement reads. It is hardened as one flat ASAP7 macro at
1.125 GHz with eight SRAMs, and the chip stacks eight copies vertically.

![the metal-only patch of release 1.3](runs/release_13_patch.png)

Run `release_13`: release 1.2's layout with the SRAMs (orange), the function
cells (grey) and the unused spares (magenta), and the 21 spare cells that
release 1.3 uses (red, each in a red frame) with the 50 nets that its patch
rerouted (black). The routed layout is in runs/release_13_route.png.

## Targets and results

Version 1.3, signed off. Release 1.3 adds the window-change flag
(specification, section Window-change flag) to release 1.2's layout in metal
alone: release 1.2's routed database from base/ is patched with spare cells
and rerouted, and no cell is added, removed, moved or resized. Every figure
below comes from run `release_13` (runs/release_13.rst): `make record`, which
is `make signoff` with the run writing runs/signoff.csv, from an empty build
folder in a clean clone of commit 9cacfed, on eight threads. Sign-off gave
SIGNOFF PASS at `bme` (28 checks passed, 6 had nothing to judge, `lock`
among them, since the clone's folder has no locked copies beside it), with
`frozen` passing, and every check of ours passed. The release commit adds to
9cacfed only run records, pictures and documents; `make signoff` runs the same
files. Every timing and power figure rests on the SRAMs' typical-only view,
so all are estimates. `bme` is the only level, so its flat timing is its own
timing.

| target | limit | measured (release_13) |
|---|---|---|
| sign-off | SIGNOFF PASS with `frozen` passing | PASS, 28 passed; `frozen` 12 of 12 items: cells added 0, removed 0, resized 0, moved 0; 50 nets rerouted |
| metal only | no base-layer change; V7, M8, V8 and M9 as they were | `frozen` base_layers, placement, clock tree (2 spare flops excepted), V7, M8, V8, M9: 0 changes |
| function | bit 127 set by a pixel write at `L + 17` to `L + 21` | bench: 12 runs pass (window_race 77 results, 56 flagged); equiv 8,447 of 8,447 registers and 145 of 145 outputs against the resynthesised RTL; rtl 8,511 of 8,511 next states; gatesim passes |
| setup, every mode, SS TT FF | at least 0 at 889 ps | +38.3 ps worst (func, SS); the patch's own paths +252.1 ps at SS on the flow's parasitics |
| hold, every mode, SS TT FF | at least 0 | +3.11 ps worst (func and shift, FF, scan_in[8] to u_refine.lane[227], as in 1.2); the patch's own paths +32.4 ps at FF on the flow's parasitics |
| power | below 62.4 mW at TT | 61.87 mW with the workload's activity |
| clock insertion, SS (our check) | at most 350 ps | 300.7 ps, routed and extracted |
| clock skew, SS (our check) | at most 80 ps | 75.1 ps (41.1 ps between late arrivals) |
| clock skew, port skew, clock slew (sign-off) | sign-off's bars | 37.9 ps, 20.3 ps (limit 44.45), 37.4 ps (limit 60) |
| slew and capacitance (sign-off) | Liberty limits (320 ps, 23.04 fF) | 313.1 ps at FF, 305.6 ps at SS; 18.68 fF |
| static IR drop, copies 0, 2, 4, 6 (sign-off `bme`) | at most 2% per rail | 1.10% on VDD, 1.47% on VSS |
| static IR drop, copies 1, 3, 5, 7 (sign-off `bme_odd`, copy 3's bumps) | at most 2% per rail | 0.96% on VDD, 1.79% on VSS |
| SLVT share | at most 25% of cells | 15.38% |
| function's cell area | unchanged from 1.2 (7,935.7 um2) | no cell added, removed or resized; the 21 used spares (2.3 um2) now count as function cells (spare check: 7,938.0 um2 function, 104.6 um2 spares, 1.32%) |
| spare cells (our spare check) | every unused spare tied, open and in place; 25 um reach of the clusters as placed | passes every item; after the patch 41 of 47 clusters are complete, and 2,591 function cells lie beyond 25 um of one (farthest 60.72 um), reported |
| latency, interval | 60 cycles, 48 cycles | 60 and 48 in every run, spread 0 |
| outline | 2:1, as released | 250.56 x 125.28 um, die and core as in 1.2, 55.29% |
| ring pins, stack | south and north twins within one track | 0 um, 14 pairs; eight-copy stack passes at every hop, SS and FF |
| scan | 16 chains unchanged, shift check | every chain's clock, length, inversion and end flops equal to 1.2's; every chain shifts; both used spare flops off the chains |
| Liberty models, late and early | each arc within 10 ps | within 5.31 ps at SS, TT and FF, with the new arcs to `res_data[127]` |
| DRC, LVS | no error | DRC clean; LVS passes, with metal traced to the cells' pins, since the kit has no LVS deck |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20; the two survivors proved equal at the ports |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches |
| patch twice from base/ | the same database | the same bytes for the patch tables, the synthesised netlist, 6_1_fill.odb, 6_final.odb and 6_final.v (run patch_repeat_13); SPEF and GDS differ only in their date stamps |

## Release 1.3 against release 1.2

| figure | release_12b (1.2) | release_13 (1.3) |
|---|---|---|
| commit | b85a82a | 9cacfed |
| built from | RTL, `make record` | base/ (release_12b's database) and the patch, `make record` |
| result bit 127 | reserved, tied low by a tie cell | window-change flag |
| sign-off | PASS, 28 passed | PASS, 28 passed, `frozen` among them |
| cells added, removed, resized, moved | \- | 0, 0, 0, 0 |
| spares used | 0 of 940 | 21 of 940, in 6 clusters |
| complete spare clusters | 47 of 47 | 41 of 47 |
| `cell_area_um2` | 8,042.6 | 8,042.6 |
| `power_mw` at TT | 61.867 | 61.872 |
| setup worst, SS | +38.27 ps | +38.30 ps |
| hold worst, FF | +3.115 ps | +3.112 ps |
| clock insertion and skew (our check, SS) | 300.7 ps, 75.3 ps | 300.7 ps, 75.1 ps |
| IR drop, copy 0's bumps (VDD, VSS) | 1.10%, 1.47% | 1.10%, 1.47% |
| IR drop, copy 3's bumps (VDD, VSS) | 0.96%, 1.79% | 0.96%, 1.79% |
| register next states proved (equiv) | 8,445 | 8,447 |
| detailed route | 28 min over the whole die | 12 min 16 s over the whole die for 29 nets, 122, 12, 5 and 0 markers |

The worst hold path of 1.2, the scan input link from scan_in[8] to
u_refine.lane[227], is the block's worst in 1.3 too, at +3.112 ps against
+3.115 ps, 0.003 ps less. None of its nets was rerouted; where the
difference enters was not traced.

## The patch

`make patch` (integration notes, section Spare cells and metal-only changes)
takes the cone of every register that the resynthesised netlist has and the
base lacks, or whose next state changed, expresses it on nets that the base
already carries, maps it on the spare masters and gives each cell a free
spare. Release 1.3 adds two registers, `u_ctrl.window_change` and
`u_cost.res_data[127]`, changes no other register, and changes one output,
`res_data[127]`. Eleven cells of the new netlist form the cone; fifteen base
nets are reused (the slot decode of both counters among them, five of them
inverted). Mapped on the spare masters it takes 18 gates, and with the two
flops and a port buffer the patch uses 21 spares:

| cluster | cells used |
|---|---|
| spare_c17 | AOI21x1 |
| spare_c18 | 2 INVx2, 3 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1 (the slot decode) |
| spare_c19 | AOI21x1 |
| spare_c26 | 2 INVx2, NOR2x1, AOI21x1, SDFHx1 (`u_ctrl.window_change`, clocked from clk_leaf_465_out) |
| spare_c38 | 2 INVx2, NOR2x1, SDFHx1 (`res_data[127]`, clocked from clk_leaf_309_out under the result register's clock gate) |
| spare_c46 | BUFx2 (the port's driver) |

By type: 6 INVx2, 3 NAND2x1, 4 NOR2x1, 4 AOI21x1, 1 OAI21x1, 1 BUFx2 and
2 SDFHx1. The tie cell that held `res_data[127]` low lets go of the port and
keeps a net of its own with no load. 29 signal nets lost their wires and were
routed again with the 20 new ones (`frozen` counts 50 rerouted nets, the
released tie's stub among them). Their wire went from 301.1 um to 901.1 um,
599.9 um added; the longest new net is 77.8 um (patch_n15, from spare_c19's
AOI21, the end of the slot decode, to spare_c26's AOI21 beside the flag's
flop). The patch's tables are in the run's
build/flow/results/asap7/bme/patch/patch/ (used_spares.tsv, connections.tsv,
ties_released.tsv, nets_rerouted.tsv); `make -f flow/flow.mk patch-bad`
sees the assignment fail when no OAI21 spare is left within 60 um.

## Base database for metal-only changes

base/ holds release 1.2's signed database and stays release 1.2's: release
1.3 is rebuilt from it and the patch by `make signoff` and is not archived.
base/ was written by `make base-archive BASE_RUN=release_12b` in the release
clone of commit b85a82a. `make base-unpack` unpacks it into build/base and
checks every file against base/files.sha256 (the archives against
base/archive.sha256); base/MANIFEST gives each file's size and sum. Because
every 1.3 build starts from these files, two builds of 1.3 do not depend on
the tool's varying detailed route of a whole block (below).

| file | what it is | size | compressed |
|---|---|---|---|
| 6_final.odb | the timing ECO's routed, filled database, as signed off | 105.9 MB | 11.5 MB |
| 6_final.sdc | the flow's SDC of that database | 0.22 MB | 3.8 kB |
| 6_final.v | its netlist | 6.5 MB | 0.44 MB |
| 6_final.spef | the flow's extracted parasitics | 82.8 MB | 17.4 MB |

A build of 1.3 from its RTL (`make -f flow/flow.mk eco`, which CI runs
through global placement) is a respin with new base layers: its placement,
clock tree and routing are its own, and it is not the released layout.

## What is closed and what is open

Closed: the specification and interface description (doc/), the bit-exact
reference model with the window-change flag, the RTL at five SAD columns, the
self-checking bench with twelve runs that all pass against the model,
coverage and mutants with formal proofs of the two survivors and of the
flag's schedule (runs/mutant_proofs.rst, doc/verification.rst), the
constraints of the three modes, full scan with its shift check on the final
netlist, the flow from a clean checkout to a routed GDS, the designed clock
tree, the power grid with both bump phases of the stack, the hold repair by
class, the timing ECO with its reroute, the spare clusters and their check,
the archived base database, the metal-only patch from base/ with its own
checks, the hand-off views and the eight-copy stack checks, and these checks
of ours: clock check, four-state reset, SLVT share, outline, ring pins,
stack, Liberty models, spare check, open check, scan chains against the base
and scan shift. Release 1.3 (run release_13) passes sign-off with `frozen`
and meets every bar that release 1.2 met. The flag change was reviewed in
full by one reviewer who had no part in it: no serious fault, seven minor
ones, all fixed or covered (doc/design_review.rst).

Open:

- Two clean builds of one commit from RTL do not give the same routed
  database: the tool's repair_design connects the buffers it inserts at the
  tree step in an order that varies between builds, and the detailed routes
  then differ (runs/repeat_build.rst). The cause is the tool's. Release 1.3
  does not meet it, since every 1.3 build starts from base/: the patch run
  twice from base/ gave the same databases byte for byte (run
  patch_repeat_13). `make patch-repeat` still exits with a failure, because
  the SPEF's date line differs between the two runs.
- The flag's bench cases are groups of the run window_race rather than a
  run of their own, because sign-off allows at most twelve bench runs and
  a thirteenth failed its design check.

Weaknesses found and not fixed: after the patch six clusters are incomplete
and 2,591 function cells lie more than 25 um from a complete one (farthest
60.72 um), so a second metal-only change has less to work with near the
decode and the result register; with the pixel bus always valid at the full
block rate every result is flagged (workload: 140 of 140), which the
integration notes tell mode decision; patch_cone.py finds reusable nets and
changed registers by simulating both netlists on 4,096 random words, so a
change that shows only on rarer inputs would be missed there and caught only
by sign-off's equiv check; the 39 um clock stub of `res_data[127]`'s flop
(from clk_leaf_309_out) is the patch's longest clock wire; the worst hold
slack (+3.11 ps at FF) is still the scan input link that global route
estimated 13.2 ps too well in 1.2 (run hold_gap_12b), and no base-layer fix
can reach it now; the skew of our clock check (75.1 ps) is close to its 80 ps
limit; the worst slew at FF is 313.1 ps against 320.

## Building and signing off

`make signoff` builds release 1.3 from a clean checkout: it unpacks base/
and checks its sums (`make base-unpack`), synthesises the RTL with the
flow's settings (`make synth`), makes the patch on the base database and
reroutes it (`make patch`, which also runs the stock report and GDS steps in
the patch variant), writes the hand-off views (`make views`, in
build/views), runs our checks (`make checks`, the stack checks among them;
`eco-check`, the open check of the patched database; `scan-chains-base`,
which traces the chains on base and patch and compares them;
`scan-check`; `liberty-check`; sign-off's ir check with the odd copies'
bumps, `ir-odd`, whose configuration signoff/bme_odd.toml is written by
scripts/power_sources.py from signoff/bme.toml; and `patch-timing`, the
setup and hold of the patch's own paths), and then the whole `signoff run
signoff/bme.toml`. The hold cells by class (`hold-classes`) need the tree
database of a build from RTL and are no longer part of it; the patch adds no
hold cell, so 1.2's count (1,790) stands. In run release_13 synthesis took
2 minutes, the patch tables under 1, the patch's reroute 15 (12 of them its
detailed route over the whole die, at up to 23.0 GB), report and GDS 4, and
the views, checks and sign-off runs 31 minutes more: 53 minutes in all
(release_12b took 1 h 44 min from RTL).
`make record` is the same with the run writing its figures to
runs/signoff.csv. `make patch-repeat` runs the patch a second time from
base/ in a work folder of its own and compares the two.

The flow from RTL stays runnable: `make -f flow/flow.mk eco` builds the
block from synthesis through the timing ECO, as release 1.2 did, and CI runs
it through global placement.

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
