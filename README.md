# Battambang-ME

Battambang-ME (`bme`) is the hash-seeded bi-prediction motion search engine of
one encoder pipe. It takes an 8x8 luma block with its 32-bit hash at most every
48 cycles, finds exact hash matches in two reference windows, checks up to two
per reference by SAD, refines the best pair jointly around them, and returns
the best vector pair and its cost exactly 60 cycles after the block's last
beat. It is hardened as one flat ASAP7 macro at 1.125 GHz with eight SRAMs,
and the chip stacks eight copies vertically.

![placement and clock tree](runs/release_11b_clock.png)

Run `release_11b` after the clock tree: the trunk from the west `clk` pin, the
three levels of the top tree to eight taps (white squares), the taps' nets to
the clock gates and group buffers (green), the gates' nets to the leaf
buffers (blue), and the leaves' nets to the registers, which are colored by
unit. The ring clock (purple) enters at its south pin, where its pin buffer
stands, and its registers hang on leaf buffers of their own. The routed
layout is in runs/release_11b_route.png.

## Targets and results

Release 1.1 candidate, not signed off; release 1.0 (commit 53e530c) stays
the signed-off release. The figures come from run `release_11b`
(runs/release_11b.rst): `make record`, which is `make signoff` with the run
writing runs/signoff.csv, from an empty build folder in a clean clone of
commit 36ad311. Every check of ours passed, and sign-off gave SIGNOFF FAIL at
`bme`: 27 checks passed, 6 had nothing to judge, and the electrical check
failed on slew at SS on three scan pins (370.1, 362.5 and 333.3 ps against
320). That miss stood in signoff/pending as `bme:electrical:slew/*`; the row
is taken out for the next full rebuild, which must judge it afresh. The
clock pin slew that failed run release_11 now passes (39.3 ps against 60).
The commits after 36ad311 change the timing ECO and the flow's slew margin,
and no full rebuild has run on them. Every timing and power figure rests on
the SRAMs' typical-only view, so all are estimates. `bme` is the only level,
so its flat timing is its own timing.

| target | limit | measured (release_11b) |
|---|---|---|
| setup, every mode, SS TT FF | at least 0 at 889 ps | +18.5 ps worst (func, SS) |
| hold, every mode, SS TT FF | at least 0 | +3.01 ps worst (func and shift, FF) |
| block interval | at most 48 cycles | 48 cycles (23.4 M blocks/s), bench `workload` |
| latency | fixed, at most 64 cycles | 60 cycles in every run, spread 0 |
| size | about 50,000 cells | 52,455 cells after synthesis, `SAD_COLUMNS` = 5 |
| outline | 2:1 at 54% utilization | 250.56 x 125.28 um, 53.82% at the start, 55.5% routed |
| clock insertion, SS (our check) | at most 350 ps | 298.7 ps, routed and extracted |
| clock skew, SS (our check) | at most 80 ps | 73.6 ps (38.1 ps between late arrivals) |
| clock skew, port skew, clock slew (sign-off) | sign-off's bars | 35.1 ps, 18.4 ps (limit 44.45), 39.3 ps (limit 60) |
| slew and capacitance (sign-off) | Liberty limits (320 ps, 23.04 fF) | **370.1 ps at SS on three scan pins, missed**; capacitance 18.96 fF at most |
| static IR drop, copies 0, 2, 4, 6 (sign-off `bme`) | at most 2% per rail | 1.10% on VDD, 1.44% on VSS |
| static IR drop, copies 1, 3, 5, 7 (sign-off `bme_odd`, copy 3's bumps) | at most 2% per rail | 0.96% on VDD, 1.79% on VSS |
| SLVT share | at most 25% of cells | 15.66% |
| ring pins, stack | south and north twins within one track | 0 um, 14 pairs; eight-copy stack passes at every hop, SS and FF |
| scan | 16 chains, shift check | 15 x 560 to 561 on clk, 35 on ring_clk; every chain shifts |
| Liberty models, late and early | each arc within 10 ps | within 3.27 ps at SS, TT and FF; clock-to-output arcs, the ring clock's among them, within 1.44 ps |
| DRC, LVS | no error | DRC clean; LVS passes, with metal traced to the cells' pins, since the kit has no LVS deck |
| equivalence | every point proved | netlist to RTL: 8,510 of 8,510 next states proved, none left to random cycles; layout to netlist: every point proved |
| hold cells | at most 2,000 | 1,690 HB4xp67 (172 um2): 522 on shift links, 326 on core inputs, 32 on ring inputs, 785 between registers, 1 on scan_en, 24 other |
| cell area | at most 8,000 um2 | 7,970.2 um2 |
| power | below 62.4 mW at TT | 61.79 mW with the workload's activity |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20; the two survivors proved equal at the ports |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches |

## Release 1.1 against release 1.0

Release 1.1 keeps the RTL of 1.0 and changes the flow: hold repair by
endpoint class with the kit's delay cells (runs/hold_recovery.rst), the ring
clock's pin buffer fixed at its pin (runs/ring_clock_buffer.rst), the ring
clock's own leaf buffers and the leaf cut by registers times span
(runs/leaf_trial.rst), the row sums narrowed before flattening in synthesis
(runs/equiv_row_sum.rst), and a second sign-off configuration for the odd
copies' bumps (runs/ir_drop_phases.rst). The columns are the full rebuilds
of release 1.0 and of the last two candidates; only release_full passed
sign-off.

| figure | release_full (1.0) | release_11 | release_11b |
|---|---|---|---|
| commit | 53e530c | fdcea64 | 36ad311 |
| sign-off | PASS | FAIL: clock pin slew at TT | FAIL: slew at SS on three scan pins |
| hold cells, shift links | 6,138 | 509 | 522 |
| hold cells, core inputs | 864 | 351 | 326 |
| hold cells, ring inputs | 135 | 40 | 32 |
| hold cells, scan_en | 2 | 1 | 1 |
| hold cells, register to register | 600 | 811 | 785 |
| hold cells, other | 50 | 13 | 24 |
| hold cells, total | 7,789 BUFx2, 568 um2 | 1,725 HB4xp67, 176 um2 | 1,690 HB4xp67, 172 um2 |
| repairs' own counts (RSZ-0032), tree and global route | 836 and 573 | 759, 10, 478 and 66, 4, 31 (passes by class) | 755, 358, 495 and 55, 27 |
| `cell_area_um2` | 8,358.7 | 7,969.1 | 7,970.2 |
| `power_mw` at TT | 62.37 | 61.82 | 61.79 |
| setup worst, SS | +14.5 ps | +25.2 ps | +18.5 ps |
| hold worst, FF | +7.45 ps | +5.24 ps | +3.01 ps |
| clock insertion and skew (our check) | 287.1 ps, 73.1 ps | 298.4 ps, 70.7 ps | 298.7 ps, 73.6 ps |
| clock pin slew at TT (sign-off) | 40.1 ps | 68.6 ps | 39.3 ps |
| IR drop, copy 0's bumps (VDD, VSS) | 1.10%, 1.46% | 1.10%, 1.42% | 1.10%, 1.44% |
| IR drop, copy 3's bumps (VDD, VSS) | 0.98%, 1.80% (run ir_phases) | 0.96%, 1.79% | 0.96%, 1.79% |
| SLVT share | 10.04% | 15.65% | 15.66% |
| global route stage | 50 min | 17 min | 14 min |
| detailed route | 70 min, 15,447 markers after the first iteration, 0 after the seventh | 70 min, 14,961 markers after the first iteration, 0 after the sixth | 64 min, 15,466 after the first, 0 after the fifth |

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
pins, stack and the Liberty models. In run release_11b the hold cell, cell
area and power targets of release 1.1 are met, the rtl check proves every
point with none left to random cycles, the ring clock's pin buffer stands at
its pin and its registers on leaves of their own, the clock pin slew passes
at TT, and both bump phases of the stack pass the IR drop limit.

Open: sign-off of release_11b (commit 36ad311) fails on slew at SS, on
three scan pins (the row `bme:electrical:slew/*` of signoff/pending, taken
out for the next full rebuild). Two of them,
370.1 ps on `u_refine.moving[50]`'s SI and 362.5 ps at `scan_in_buffer_6`,
came from the timing ECO, which turned the buffer that drives `scan_in[6]`'s
150 um wire into a weaker delay cell for hold margin without checking slew.
The third, 333.3 ps, is a 121 um scan link that the global route estimated
at 291.7 ps and that read 382.3 ps routed, before the ECO took its driver
one flavor faster. Since 36ad311 the ECO takes back any hold swap that adds
a slew or capacitance miss (on release_11b's routed database it takes this
one back), and repair_design aims 25% under the slew limit (`SLEW_MARGIN`).
In run slew_margin_trial, from release_11b's tree through the detailed route,
sign-off's electrical check found no slew miss (worst 305.3 ps at FF against
320) for 12.8 um2 of buffers. Neither change has been through a full
rebuild, so this commit is not signed off. Release 1.0 (commit 53e530c) remains the
signed-off release.

Weaknesses found and not fixed: the skew of our clock check (73.6 ps) is
close to its 80 ps limit, and 30 ps of it comes from the derates alone; the
shift-link hold margin (10 ps) lies below the largest gap measured between
estimate and sign-off (13.1 ps), and the timing ECO can only slow such a link
by a flavor swap; the cell area is 30 um2 under its 8,000 um2 target, and
the slew margin adds about 13 um2 (run slew_margin_trial); the sign-off
hold slack is only +3.01 ps; long scan links between units remain, up to
150 um from a scan input to its chain's first flop; the
synthesized SLVT share rose from 14.8% to 19.6% with the row-sum change
(runs/equiv_row_sum.rst), and the routed share from 10.04% to 15.66%; power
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
release_11b the flow took 1 h 55 min on eight threads, 64 minutes of it
detailed routing at up to 22 GB, the timing ECO 8 minutes, and the views,
checks and sign-off runs 49 minutes more. `make record` is the same with the run writing its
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
