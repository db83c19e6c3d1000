Release 1.2 (runs release_12, eco_patch_fix and release_12b)
=============================================================

Release 1.2 adds to the flow of release 1.1 the spare clusters, the hold
cell sizing at global route and the timing ECO's reroute of every net on a
cell whose master it changed (README, section Release 1.2 against release
1.1). The RTL and the locked testbench are those of 1.1. Each release run is
``make record`` (``make signoff`` with the run writing runs/signoff.csv) in
a clean clone, from an empty build folder, on eight threads.

First release run (run release_12, commit e13bd4b)
---------------------------------------------------

Synthesis started at 18:12 and global route ended at 18:33; the detailed
route step took 26 min 48 s (peak 22.4 GB) with 15,615, 1,466, 814, 31 and 0
markers after its five iterations (365,462 um of wire after the first,
363,716 um at the end). The timing ECO kept one delay-cell swap
(``scan_in_buffer_2`` to HB2xp67, hold at its flop's SI 19.24 ps with it),
took back one (``scan_in_buffer_8``: 2 slew misses with it), and rerouted the
4 signal nets of the 2 cells it touched: detailed route over the whole die
for 14 minutes (peak 24.0 GB), 7, 7, 7 and 0 markers, then 0 router markers
and 0 of 55,882 signal nets open.

Every check of ours passed: clock check (insertion 299.2 ps, skew 73.6 ps),
four-state reset, SLVT share (15.38%), outline, ring pins, stack geometry and
timing, spare check (every item), open check (0 of 55,882), scan shift on
all 16 chains, Liberty models (worst arc 5.32 ps), hold classes, and
sign-off's ir check with copy 3's bumps. Sign-off at ``bme`` failed three
checks::

    FAIL  lvs          6 of 7 items passed
        fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 12.843 um, ...
    FAIL  routing      5 of 21 items passed
        fail rules/Corner_Spacing/M3: 3253 ...
        fail rules/Min_Area/M2: 16167 ...
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 8 items passed
        fail rule/V1.M2.EN.2: 18019 of 'enclosure of V1 by M2 on one side : 5nm' ...
        fail rule/M3.S.6: 1184 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF FAIL bme (not signed off): 25 passed; failed: routing, drc, lvs

The other 25 checks passed, among them slack (setup +34.1 ps at SS, hold
+1.9 ps at FF), power (61.86 mW), equiv, rtl, gatesim, structure and
placement with the spares in.

Cause. The ECO's open check (``bme_opens`` in flow/scripts/route_checks.tcl)
runs ``odb::orderWires`` on the block, which rewrites every net's wire in
place, and the ECO wrote its database after that check. Written as DEF, the
base variant's 5_route.odb holds 90,096 patch rectangles (``RECT``) in
1,371,305 lines, the ECO's 5_route.odb 470 in 519,981 lines: every net's
wire re-encoded and the router's minimum-area patches gone. The tests of the
open check (``make -f flow/flow.mk eco-check-bad``) read databases and never
wrote one after the check, so they could not see this.

Fix (commit b85a82a). ``bme_reroute_end`` writes the routed database under a
temporary name after the detailed route and before the open check, and
renames it to 5_route.odb only when no marker and no open is left; the
block in memory is never written after ``orderWires``.

Trial eco_patch_fix
-------------------

The timing ECO of commit b85a82a rerun on release_12's own base database
(its 5_route.odb and 6_final.spef), then the stock finish and GDS steps,
with seven threads, since the second release run used the other eight; then
``signoff run signoff/bme.toml --only routing,drc,lvs,slack``. The ECO made
the same swaps and rerouted the same 4 nets (0 markers, 0 opens), and::

    PASS  lvs          7 of 7 items passed
    PASS  slack        51 of 51 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed

with the same slack as release_12 to the last digit (setup +34.1 ps at SS,
hold +1.9 ps at FF). So the three failures came from the lost patches alone.

Second release run (run release_12b, commit b85a82a)
----------------------------------------------------

``make record`` in a clean clone of commit b85a82a, from an empty build
folder, on eight threads; started at 20:12, while trial eco_patch_fix used
seven other threads for its first 35 minutes. Synthesis ended at 20:13,
global route at 20:33 (tree stage 5 min 16 s, global route stage 7 min 22
s), the detailed route step at 21:01 (27 min 53 s, peak 22.5 GB; 15,531,
1,463, 750, 12, 3 and 0 markers after its six iterations, 365,411 um of wire
after the first, 363,695 um at the end), the timing ECO and its finish at
21:24, and the views, our checks and the sign-off runs at 21:56: 1 h 44 min
in all.

The timing ECO found no slew miss and took no flop slower; it tried one
delay-cell swap (``scan_in_buffer_8`` to HB2xp67, hold at
``u_refine.lane[227]``'s SI 48.8 ps with it) and took it back for its 2 slew
misses, then rerouted the 2 nets of that cell: 14 min 13 s of detailed
route (peak 24.0 GB), 6 and then 0 markers; 0 router markers and 0 of 55,882
signal nets open, and the database written before the open check.

Every check of ours passed: clock check, four-state reset, SLVT share,
outline, ring pins, stack geometry and timing at SS and FF, spare check
(every item), open check, scan shift on all 16 chains (8,445 scan flops, 94
spare flops off them), Liberty models, hold classes, and sign-off's ir check
with copy 3's bumps. Sign-off at ``bme``::

    PASS  lvs          7 of 7 items passed, 113 s
    PASS  slack        51 of 51 items passed, 149 s
    PASS  routing      6 of 6 items passed, 336 s
    PASS  drc          3 of 3 items passed, 556 s
    SIGNOFF PASS bme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    slack hold/func/FF 0.003115 ns (at least 0), scan_in[8] to u_refine.lane[227]$_DFF_P_/SI
    slack setup/func/SS 0.038271 ns (at least 0), u_pair.row_sum[11]$_DFFE_PP_/QN to u_pair.best_y[9]$_DFFE_PP_/D
    electrical slew/func/FF 0 pins over; worst _64502_/A1 0.3131 ns (at most 0.32)

runs/signoff.csv was written by this run's --record. Figures (sign-off,
except where named), against release 1.1's run release_11c:

=========================================  ================  ================
figure                                     release_11c       release_12b
=========================================  ================  ================
sign-off                                   PASS              PASS
setup worst, SS (func)                     +16.3 ps          +38.3 ps
hold worst, FF (func and shift)            +7.46 ps          +3.12 ps
hold worst, ring mode, FF                  \-                +10.8 ps
worst slew, FF                             291.1 ps          313.1 ps
``cell_area_um2``                          8,004.2           8,042.6
spare cells (spare check)                  0                 940, 106.9 um2
function's cells (without the spares)      8,004.2           7,935.7
hold cells (class script)                  1,875 HB4xp67     1,790 (1,220 HB1xp67, 284 HB2xp67,
                                                             77 HB3xp67, 209 HB4xp67)
``power_mw`` at TT                         61.90             61.87
clock pin slew at TT                       35.4 ps           37.4 ps
clock latency, skew, port skew (SS)        263.8, 29.6,      263.7, 38.1,
                                           16.4 ps           20.3 ps
clock insertion, skew (our check, SS)      297.0, 68.3 ps    300.7, 75.3 ps
IR drop copy 0 (VDD, VSS)                  1.10%, 1.52%      1.10%, 1.47%
IR drop copy 3 (VDD, VSS)                  0.96%, 1.79%      0.96%, 1.79%
SLVT share (routed)                        15.65%            15.38%
Liberty models, worst arc                  3.29 ps           5.31 ps
detailed route                             59 min, 15,299    28 min, 15,531
                                           after the first   after the first
=========================================  ================  ================

The two runs were on different machines; the detailed route's time is the
machine's as much as the flow's.

Hold cells by class (flow/scripts/hold_buffer_classes.tcl): shift links 565
after the tree and 17 at global route, core inputs 356 and 5, ring inputs 37
and 4, scan_en 1 and 0, register to register 720 and 61, other 23 and 1;
1,790 in 6_final.odb (119.9 um2), 5 of them driven by another.

The base database of this run is in base/ (``make base-archive
BASE_RUN=release_12b`` in the release clone; base/MANIFEST).

Decision
--------

Release 1.2 is made from run release_12b: sign-off passes with the spares
in, and every target of the release is met (README, section Targets and
results). The worst hold slack, +3.12 ps at FF on the scan input link
``scan_in[8]`` to ``u_refine.lane[227]``, is the least of any release; its
estimate at global route was 16.3 ps (run hold_gap_12b in
runs/hold_gap_shift.rst), and the ECO's delay-cell swap on its port buffer
is refused by the slew rule. It is listed as a weakness.
