# Battambang-ME

Battambang-ME (`bme`) is the hash-seeded bi-prediction motion search engine of
one encoder pipe. It takes an 8x8 luma block with its 32-bit hash at most every
48 cycles, finds exact hash matches in two reference windows, checks up to two
per reference by SAD, refines the best pair jointly around them, and returns
the best vector pair and its cost exactly 60 cycles after the block's last
beat. Result bit 127 flags a block whose window was written between its
pairing and refinement reads. It is hardened as one flat ASAP7 macro at
1.125 GHz with eight SRAMs, and the chip stacks eight copies vertically.


The lambda crossing from the configuration ring keeps every write through a
reset of either clock domain alone.

![release 1.4, routed](runs/release_14b_route.png)

Run `release_14b`: the routed block, 250.56 x 125.28 um, with the eight SRAMs.

## Targets and results

Version 1.4, signed off by run `release_14b`. Release 1.4 repairs the lambda
crossing (a core reset during an open transfer lost the write, and a ring
reset alone could lose one with `clk` slower than the ring clock), times
`scan_en` in the `shift` mode, and corrects three statements of the documents.
It is a new build from RTL. Every figure below comes from run `release_14b`
(runs/release_14b.rst): `make record`, which is `make signoff` with the run
writing runs/signoff.csv, from an empty build folder in a clean clone of
commit 34db758, on eight threads. Sign-off gave SIGNOFF PASS at `bme` (27
checks passed, 7 had nothing to judge, `lock` among them, since the clone's
folder has no locked copies beside it), and every check of ours passed. Every
timing and power figure rests on the SRAMs' typical-only view, so all are
estimates. `bme` is the only level, so its flat timing is its own timing.

| target | limit | measured (release_14b) |
|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 27 passed |
| function | bench against the model | 12 runs pass, with the new crossing groups in core_reset, long_reset and ring_reset; gatesim passes from three random starts and all ones; equiv 8,450 of 8,450 registers and 145 of 145 outputs; rtl 8,514 of 8,514 next states |
| lambda crossing (formal, our proof) | no lost write, no copy of a changing shadow | four properties proved unbounded with either reset alone; from power-up and with both resets only under three more reset-order rules that the integration notes now give (doc/verification.rst) |
| setup, every mode, SS TT FF | at least 0 at 889 ps | +18.1 ps worst (func, SS, blk_valid to a clock gate's enable) |
| hold, every mode, SS TT FF | at least 0 | +4.06 ps worst (func and shift, FF) |
| `scan_en` in `shift` | 4 ns budget against each clock, 10 ns | setup +2.43 ns worst at SS (scan_en to a scan flop's SE); hold met, not the worst path |
| power | below 62.4 mW at TT | 62.18 mW with the workload's activity |
| clock insertion, SS (our check) | at most 350 ps | 297.8 ps, routed and extracted |
| clock skew, SS (our check) | at most 80 ps | 78.6 ps (45.3 ps between late arrivals) |
| clock skew, port skew, clock slew (sign-off) | sign-off's bars | 40.7 ps, 26.5 ps (limit 44.45), 39.9 ps (limit 60) |
| slew and capacitance (sign-off) | Liberty limits (320 ps, 23.04 fF) | 255.6 ps at SS; 16.96 fF |
| static IR drop, copies 0, 2, 4, 6 (sign-off `bme`) | at most 2% per rail | 1.10% on VDD, 1.45% on VSS |
| static IR drop, copies 1, 3, 5, 7 (sign-off `bme_odd`) | at most 2% per rail | 0.96% on VDD, 1.80% on VSS |
| SLVT share | at most 25% of cells | 11.44% |
| spare cells (our spare check) | every item | passes: 47 of 47 clusters complete, 106.9 um2 (1.32%), every function cell within 25 um (farthest 23.81 um) |
| latency, interval | 60 cycles, 48 cycles | 60 and 48 in every run |
| ring pins, stack | south and north twins within one track | 0 um; eight-copy stack passes at every hop, SS and FF |
| scan | 16 chains, shift check | every chain shifts; chain 15 has 37 flops; 1,762 hold buffers |
| Liberty models, late and early | each arc within 10 ps | passes at SS, TT and FF (worst input setup +4.94 ps at SS) |
| DRC, LVS | no error | DRC clean; LVS passes, with metal traced to the cells' pins |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 |
| coverage | 90% of lines and branches | 100% of lines, 99.48% of branches |

## Release 1.4 against release 1.3

| figure | release_13 (1.3) | release_14b (1.4) |
|---|---|---|
| commit | 9cacfed | 34db758 |
| built from | base/ and the metal-only patch | RTL |
| setup worst, SS | +38.3 ps | +18.1 ps |
| hold worst, FF | +3.11 ps | +4.06 ps |
| `shift` setup | `scan_en` held at 1 | +2.43 ns with `scan_en` timed |
| `power_mw` at TT | 61.87 | 62.18 |
| `cell_area_um2` | 8,042.6 | 8,217.3 |
| clock insertion and skew (our check, SS) | 300.7 ps, 75.1 ps | 297.8 ps, 78.6 ps |
| IR drop, copy 0's and copy 3's bumps (worst rail) | 1.47%, 1.79% | 1.45%, 1.80% |
| registers proved (equiv) | 8,447 | 8,450 |

## The lambda crossing

The node keeps the shadow still while a transfer is open, and the core's
acknowledge and request synchronizer have no reset: the acknowledge holds
while the core is in reset, and the core takes the shadow again at its first
edge after a reset that left its request or acknowledge high. A ring reset
alone drops the packet in the stage and the pending write and lets the open
transfer finish, at any clock ratio. A ring reset clears the request and
sets the shadow to 16 only while the node, through a synchronizer of its own
on `rst_n`, sees the core in reset. The integration notes (section Resets)
give the order that resets of both domains must keep. The specification
(section Clocks and resets) and the interface description (section Resets)
give the outcomes.

## The metal-only patch of release 1.3

Release 1.3 was release 1.2's layout with the window-change flag made in
metal alone. Its flow (`make patch` and its checks in flow/flow.mk and
scripts/checks.mk, flow/scripts/patch_*.tcl and patch_*.py) stays in the
tree, outside `make signoff` and CI; it ran for release 1.3 at commit
9cacfed (record runs/release_13.rst). base/ still holds release 1.2's
database, which that flow reads; release 1.4 does not use it.

## What is closed and what is open

Closed: the specification and interface description (doc/), the bit-exact
reference model, the RTL, the self-checking bench with twelve runs that all
pass against the model, coverage and mutants, formal proofs of the two
surviving mutants, of the flag's schedule and of the lambda crossing, the
constraints of the three modes with `scan_en` timed in `shift`, full scan
with its shift check, the flow from a clean checkout to a routed GDS with its
timing ECO, the clock tree, the power grid with both bump phases, the spare
clusters and their check, the hand-off views, the eight-copy stack checks,
and our checks (clock, four-state reset, SLVT share, outline, ring pins,
stack, Liberty models, spare check, open check, scan shift). Release 1.4
(run release_14b) passes sign-off and every check of ours.

Open:

- Two clean builds of one commit from RTL do not give the same routed
  database (runs/repeat_build.rst); the cause is the tool's.

Weaknesses found and not fixed: a ring reset must begin at least three ring
cycles after `rst_n` rose, a core reset at least one ring edge after
`rst_ring_n` rose, and overlapping resets must keep the bring-up order with
the clock-edge counts of the integration notes (section Resets), since each
side sees the other's reset pin two or three edges late; a bring-up that
releases `rst_ring_n` before `clk` has made three edges with `rst_n` low
breaks that order, and a ring write taken then can be lost, the core keeping
an older one; a ring-mode write waits up to four ring cycles after the reset
when the acknowledge flop came up high; the skew of our clock check (78.6 ps)
is close to its 80 ps limit, and power (62.18 mW) close to 62.4 mW; the worst
hold slack is +4.06 ps; with the pixel bus always valid every result is
flagged (workload: 140 of 140).

## Building and signing off

`make signoff` builds the block from a clean checkout: synthesis through the
timing ECO (`make eco`), the hand-off views (`make views`), our checks
(`make checks`, `eco-check`, `scan-check`, `liberty-check`, `hold-classes`
and `ir-odd`, whose configuration signoff/bme_odd.toml is written by
scripts/power_sources.py from signoff/bme.toml), and then the whole
`signoff run signoff/bme.toml`. Run release_14b took 1 h 49 min on eight
threads, with detailed routing 31 min, beside the crossing proof on one
more core. `make record` is the same with the
run writing its figures to runs/signoff.csv. `make crossing-proof` runs the
crossing proof, one task at a time (20 min 4 s at commit 34db758).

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
