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
