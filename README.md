# Battambang-ME

Battambang-ME (`bme`) is the hash-seeded bi-prediction motion search engine of
one encoder pipe. It takes an 8x8 luma block with its 32-bit hash at most every
48 cycles, finds exact hash matches in two reference windows, checks up to two
per reference by SAD, refines the best pair jointly around them, and returns
the best vector pair and its cost exactly 60 cycles after the block's last
beat. It is hardened as one flat ASAP7 macro at 1.125 GHz with eight SRAMs,
and the chip stacks eight copies vertically.

![placement and clock tree](runs/release_11_clock.png)

Run `release_11` after the clock tree: the trunk from the west `clk` pin, the
three levels of the top tree to eight taps (white squares), the taps' nets to
the clock gates and group buffers (green), the gates' nets to the leaf
buffers (blue), and the leaves' nets to the registers, which are colored by
unit. The ring clock (purple) enters at its south pin and its pin buffer
stands at the pin. The routed layout is in runs/release_11_route.png.

## Targets and results

Release 1.1 candidate, not signed off; release 1.0 (commit 53e530c) stays
the signed-off release. The figures come from run `release_11`
(runs/release_11.rst): `make record`, which is `make signoff` with the run
writing runs/signoff.csv, from an empty build folder in a clean clone of
commit fdcea64. Every check of ours passed, and sign-off gave SIGNOFF FAIL at
`bme`: 27 checks passed, 5 had nothing to judge, and the clocks check failed
on the clock pin slew at TT (68.6 ps against 60 on the ring reset
synchronizer, 61.2 ps on five `clk` pins). That miss stands in
signoff/pending. Every timing and power figure rests on the SRAMs'
typical-only view, so all are estimates. `bme` is the only level, so its
flat timing is its own timing.

| target | limit | measured (release_11) |
|---|---|---|
| setup, every mode, SS TT FF | at least 0 at 889 ps | +25.2 ps worst (func, SS) |
| hold, every mode, SS TT FF | at least 0 | +5.24 ps worst (func and shift, FF) |
| block interval | at most 48 cycles | 48 cycles (23.4 M blocks/s), bench `workload` |
| latency | fixed, at most 64 cycles | 60 cycles in every run, spread 0 |
| size | about 50,000 cells | 52,455 cells after synthesis, `SAD_COLUMNS` = 5 |
| outline | 2:1 at 54% utilization | 250.56 x 125.28 um, 53.82% at the start, 55.5% routed |
| clock insertion, SS (our check) | at most 350 ps | 298.4 ps, routed and extracted |
| clock skew, SS (our check) | at most 80 ps | 70.7 ps (35.6 ps between late arrivals) |
| clock skew, port skew, clock slew (sign-off) | sign-off's bars | 32.3 ps, 19.2 ps (limit 44.45), **68.6 ps (limit 60), missed** |
| static IR drop, copies 0, 2, 4, 6 (sign-off `bme`) | at most 2% per rail | 1.10% on VDD, 1.42% on VSS |
| static IR drop, copies 1, 3, 5, 7 (sign-off `bme_odd`, copy 3's bumps) | at most 2% per rail | 0.96% on VDD, 1.79% on VSS |
| SLVT share | at most 25% of cells | 15.65% |
| ring pins, stack | south and north twins within one track | 0 um, 14 pairs; eight-copy stack passes at every hop, SS and FF |
| scan | 16 chains, shift check | 15 x 560 to 561 on clk, 35 on ring_clk; every chain shifts |
| Liberty models, late and early | each arc within 10 ps | within 3.74 ps at SS, TT and FF; ring clock arcs within 1.4 ps |
| DRC, LVS | no error | DRC clean; LVS passes, with metal traced to the cells' pins, since the kit has no LVS deck |
| equivalence | every point proved | netlist to RTL: 8,510 of 8,510 next states proved, none left to random cycles; layout to netlist: every point proved |
| hold cells | at most 2,000 | 1,725 HB4xp67 (176 um2): 509 on shift links, 351 on core inputs, 40 on ring inputs, 811 between registers, 1 on scan_en, 13 other |
| cell area | at most 8,000 um2 | 7,969.1 um2 |
| power | below 62.4 mW at TT | 61.8 mW with the workload's activity |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20; the two survivors proved equal at the ports |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches |

## Release 1.1 against release 1.0

Release 1.1 keeps the RTL of 1.0 and changes the flow: hold repair by
endpoint class with the kit's delay cells (runs/hold_recovery.rst), the ring
clock's pin buffer fixed at its pin (runs/ring_clock_buffer.rst), the row sums
narrowed before flattening in synthesis (runs/equiv_row_sum.rst), and a second
sign-off configuration for the odd copies' bumps (runs/ir_drop_phases.rst).

| figure | release_full (1.0) | release_11 (1.1) |
|---|---|---|
| hold cells, shift links | 6,138 | 509 |
| hold cells, core inputs | 864 | 351 |
| hold cells, ring inputs | 135 | 40 |
| hold cells, scan_en | 2 | 1 |
| hold cells, register to register | 600 | 811 |
| hold cells, other | 50 | 13 |
| hold cells, total | 7,789 BUFx2, 568 um2 | 1,725 HB4xp67, 176 um2 |
| repairs' own counts (RSZ-0032), tree and global route | 836 and 573 | 759, 10, 478 and 66, 4, 31 (passes by class) |
| `cell_area_um2` | 8,358.7 | 7,969.1 |
| `power_mw` at TT | 62.37 | 61.82 |
| setup worst, SS | +14.5 ps | +25.2 ps |
| hold worst, FF | +7.45 ps | +5.24 ps |
| clock insertion and skew (our check) | 287.1 ps, 73.1 ps | 298.4 ps, 70.7 ps |
| IR drop, copy 0's bumps (VDD, VSS) | 1.10%, 1.46% | 1.10%, 1.42% |
| IR drop, copy 3's bumps (VDD, VSS) | 0.98%, 1.80% (run ir_phases) | 0.96%, 1.79% |
| SLVT share | 10.04% | 15.65% |
| global route stage | 50 min | 17 min |
| detailed route | 70 min, 15,447 markers after the first iteration, 0 after the seventh | 70 min, 14,961 markers after the first iteration, 0 after the sixth |

## What is closed and what is open

Closed: the specification and interface description (doc/), the bit-exact
reference model, the RTL at five SAD columns (frozen), the self-checking
bench with twelve runs that all pass against the model, coverage and mutants
with formal proofs of the two survivors (runs/mutant_proofs.rst), the
constraints of the three modes, full scan with its shift check on the final
netlist, the flow from a clean checkout to a routed GDS with no router
marker, the designed clock tree (runs/clock_tree_designed.rst), the power
grid with both bump phases of the stack, the hold repair by class, the timing
ECO stage, the hand-off views and the eight-copy stack checks, and these
checks of ours: clock check, four-state reset, SLVT share, outline, ring
pins, stack and the Liberty models. In run release_11 the hold cell, cell
area and power targets of release 1.1 are met, the rtl check proves every
point with none left to random cycles, the ring clock's pin buffer stands
2.2 um from its pin, and both bump phases of the stack pass the IR drop
limit.

Open: release_11 failed sign-off on the clock pin slew at TT. The tree
builder hung the ring reset synchronizer's two flops, at the south edge, on a
ring clock buffer 80 um north of them, once the ring clock's pin buffer stood
at its pin, and one `clk` leaf of 32 flops over 39.8 um read 61.2 ps. From
this commit cts.tcl cuts the ring clock's registers into leaves of its own
and also cuts a `clk` leaf whose registers times span exceed 960 um; on
release_11's placement (run leaf_trial) the worst estimated clock pin slew
fell from 58.6 to 31.4 ps. The figures above are still release_11's, and
this commit is not signed off until a full rebuild passes; the row
`bme:clocks:slew/*` is taken out of signoff/pending for that rebuild.
Release 1.0 (commit 53e530c) remains the signed-off release.

Weaknesses found and not fixed: the skew of our clock check (70.7 ps) is
close to its 80 ps limit, and 30 ps of it comes from the derates alone; the
shift-link hold margin (10 ps) lies below the largest gap measured between
estimate and sign-off (13.1 ps), and the timing ECO can only slow such a link
by a flavor swap; the cell area is 31 um2 under its 8,000 um2 target; the
synthesized SLVT share rose from 14.8% to 19.6% with the row-sum change
(runs/equiv_row_sum.rst), and the routed share from 10.04% to 15.65%; power
recovery at global route resized only 4 cells; the repair's own hold counts are reset whenever it undoes an insertion, so only
the class script's counts stand; the timing ECO's delay-cell step uses
HB2xp67, whose output pin is shorter than the BUFx2 it replaces, so only
sign-off's routing, LVS and DRC checks show that the wire still meets it;
the hold ECO by buffers (`make -f flow/flow.mk eco-hold`) is not part of
`make signoff`; the odd copies' drop depends on the bump model (a feed point
every 1 um instead of 4 um read 1.93% on VSS for copy 1 in run ir_phases),
and each copy is solved alone, without the package.

## Building and signing off

`make signoff` rebuilds the block from a clean checkout: synthesis to GDS
(`make -f flow/flow.mk final`), the timing ECO (`eco`), the hand-off views
(`make views`, in build/views), our checks (`make checks scan-check
liberty-check`, the stack checks among them), the hold cells by class
(`hold-classes`), sign-off's ir check with the odd copies' bumps (`ir-odd`,
configuration signoff/bme_odd.toml, which scripts/power_sources.py writes
from signoff/bme.toml), and the whole `signoff run signoff/bme.toml`. In run
release_11 the flow took 2 h 10 min on eight threads, 70 minutes of it
detailed routing at up to 23 GB, and the views, checks and sign-off runs
about 75 minutes more. `make record` is the same with the run writing its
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
