Release 1.3 (trial patch_trial, run release_13 and its repeat)
==============================================================

Release 1.3 adds the window-change flag in result bit 127 (specification,
section Window-change flag) to release 1.2's layout in metal alone. Its
database is release 1.2's routed database from base/ (run release_12b of
commit b85a82a) with spare cells reconnected and the touched nets rerouted
(integration notes, section Spare cells and metal-only changes). The release
run is ``make record`` in a clean clone, from an empty build folder, on eight
threads.

Trial patch_trial
-----------------

The patch scripts first ran by hand in a work folder of their own, on the
working tree between commits 127b38b and 7a0b766: synthesis of the new RTL,
then ``make patch`` with the report and GDS steps run by hand after the
stock ``do-6_final.sdc`` step stopped for want of a 5_route.sdc (fixed in
7a0b766 by copying the base SDC as 6_final.sdc). The detailed route of the
29 rerouted nets ran over the whole die for 14 min 22 s (peak 23.0 GB) with
122, 12, 5 and 0 markers, and the open check found 0 of 55,902 signal nets
open. ``signoff run signoff/bme.toml -D work=patch/flow`` gave::

    PASS  frozen       12 of 12 items passed
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS bme: 30 passed; not applicable: antenna, rebuilt, levels, faults

but its figures counted ``cells_removed`` 1. The tie cell that held
``res_data[127]`` low (``_92067__1``) had let go of the port and was left on
no net, and sign-off counts such a cell as removed although it stays in
place. With the tie's output on a net of its own with no load, a scratch
copy of that database gave ``cells_removed`` 0 and structure still passed;
commit 9cacfed makes the patch do so. Our outline check also failed on the
trial, because the base database stands in for the floorplan and its
utilization (55.29%) is the routed one, not the starting one that the check
holds to 54% within one point; commit 422e5b0 prints it instead when the
first database is a released layout. The spare check on the trial made the
same case for reporting the reach left after a patch, rather than failing
on it (below).

Run release_13 (commit 9cacfed)
-------------------------------

``make record`` started at 00:00 in a clean clone. Synthesis ended at 00:02,
the patch tables at 00:03, the patched database at 00:18 and the GDS at
00:22. patch_cone.py and patch_assign.py printed::

    patch_cone: 2 new registers: u_cost.res_data[127]$_SDFF_PP0_ u_ctrl.window_change$_SDFFE_PN0P_
    patch_cone: 0 registers with a changed next state: -
    patch_cone: 1 output ports changed: res_data[127]
    patch_cone: 11 cells of the new netlist in the cone, 15 base nets reused (5 inverted)
    patch_cone: mapped on spares: 4 AOI21x1_ASAP7_75t_L, 6 INVx2_ASAP7_75t_L, 3 NAND2x1_ASAP7_75t_L, 4 NOR2x1_ASAP7_75t_L, 1 OAI21x1_ASAP7_75t_L
    patch_assign: 21 spares used in 6 clusters: 4 AOI21x1_ASAP7_75t_L, 1 BUFx2_ASAP7_75t_L, 6 INVx2_ASAP7_75t_L, 3 NAND2x1_ASAP7_75t_L, 4 NOR2x1_ASAP7_75t_L, 1 OAI21x1_ASAP7_75t_L, 2 SDFHx1_ASAP7_75t_L
    patch_assign: u_cost.res_data[127]$_SDFF_PP0_ on spare_c38_sdfh_1, clock leaf clk_leaf_309_out (39.1 um)
    patch_assign: u_ctrl.window_change$_SDFFE_PN0P_ on spare_c26_sdfh_2, clock leaf clk_leaf_465_out (1.7 um)

and patch_apply.tcl::

    patch_apply: _92067__1/L let go of res_data[127] and drives patch_released_tie_1, which has no load
    patch_apply: 21 spares used, 61 pins connected, 20 new nets
    patch_apply: wires taken off 29 signal nets
    patch_apply: 0 router markers after the reroute (0 nets named, 0 markers with no net)
    patch_apply: 0 of 55902 signal nets open after the reroute
    patch_apply: 29 nets rerouted, wire 301.1 um before and 901.1 um after, +599.9 um
    patch_apply: longest new net patch_n15, 77.8 um

The detailed route took 12 min 16 s (peak 23.0 GB) with 122, 12, 5 and 0
markers after its iterations. The setup and hold of the patch's own paths,
on the flow's parasitics of the patched database, one corner a session::

    patch_timing: SS setup, worst of the patch's paths +252.08 ps at spare_c26_sdfh_2/D
    patch_timing: SS hold, worst of the patch's paths +82.84 ps at spare_c38_sdfh_1/D
    patch_timing: FF setup, worst of the patch's paths +389.26 ps at res_data[127]
    patch_timing: FF hold, worst of the patch's paths +32.44 ps at spare_c38_sdfh_1/D

Every check of ours passed: clock check (insertion 300.7 ps, skew 75.1 ps),
four-state reset, SLVT share (15.38%), outline (die and core as released),
ring pins, stack geometry and timing, spare check, open check (0 of 55,902
open), the chains traced on base and patch (all 16 the same in clock,
length, inversion and end flops), scan shift on every chain, Liberty models
(worst arc 5.31 ps, with the new arcs to ``res_data[127]``), and sign-off's
ir check with copy 3's bumps (0.96% and 1.79%). The spare check::

    spare_check: PASS  every used flop keeps SE and SI on its cluster's ties, off the scan chains (0 of 4 pins not)
    spare_check: PASS  spare area 104.6 um2 is 1.32% of the function's 7938.0 um2 (from 1% to 3%)
    spare_check: PASS  every function cell within 25 um of a cluster as placed: 0 beyond, farthest _83411_ at 23.68 um
    spare_check: after the change, 41 clusters complete, 2591 function cells beyond 25 um of one, farthest _92046_ at 60.72 um (reported, not judged)

Sign-off at ``bme``::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  frozen       12 of 12 items passed, 111 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 133 s
            note: compared only with scan_en = 0
    PASS  slack        51 of 51 items passed, 162 s
    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught; control: 100 % (at least 70), 20 of 20 caught
    PASS  coverage     3 of 3 items passed (lines 100 %, branches 99.471 %)
    SIGNOFF PASS bme: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with the figures ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 50, equiv 8,447 of 8,447 registers'
next states and 145 of 145 outputs against the resynthesised netlist, rtl
8,511 of 8,511 next states against the RTL, and setup +38.303 ps (func, SS),
hold +3.112 ps (func and shift, FF). ``record`` wrote its 17 figures to
runs/signoff.csv. The whole run took 53 minutes: synthesis 2, the patch 16,
report and GDS 4, views, checks and sign-off 31.

.. list-table::
   :header-rows: 1

   * - figure
     - release_12b (1.2)
     - release_13 (1.3)
   * - sign-off
     - PASS, 28 passed
     - PASS, 28 passed
   * - cells added, removed, resized, moved; nets rerouted
     - \-
     - 0, 0, 0, 0; 50
   * - setup worst, SS
     - +38.271 ps
     - +38.303 ps
   * - hold worst, FF (scan_in[8] to u_refine.lane[227])
     - +3.115 ps
     - +3.112 ps
   * - ``power_mw`` at TT
     - 61.867
     - 61.872
   * - IR drop copy 0 (VDD, VSS); copy 3
     - 1.10%, 1.47%; 0.96%, 1.79%
     - 1.10%, 1.47%; 0.96%, 1.79%
   * - registers proved (equiv)
     - 8,445
     - 8,447

1.2's worst hold path is still the worst and lost 0.003 ps. None of its nets
was rerouted, and where the difference enters was not traced.

The pictures runs/release_13_patch.png (the used spares and the rerouted
wires on the layout, from ``make -f flow/flow.mk patch-image``) and
runs/release_13_route.png (the routed GDS) are from this run.

Repeat
------

``make -f flow/flow.mk patch-repeat`` ran in the release clone right after
the record, at the same eight threads: the patch again from base/, with its
own synthesis, in a work folder of its own (00:54 to 01:19). Every patch
table (cone, mapping, sites, used spares, connections, released ties,
rerouted nets) was the same byte for byte, and so were the synthesised
netlist and every database of the patch variant::

    stage_compare: same  1_2_yosys.v: same bytes
    stage_compare: same  6_1_fill.odb: same bytes
    stage_compare: same  6_final.odb: same bytes
    stage_compare: same  6_final.v: same bytes
    stage_compare: DIFF  6_final.spef: differs in 2 lines
    stage_compare: first difference in content at 6_final.spef

The two SPEF files differ only in their ``*DATE`` header line (00:18:42
against 01:11:57), which the extraction writes; the target therefore exits
with a failure, and that is left as it is. The two GDS files differ in their
bytes, and a hand-run comparison that skipped the date words of the library
and structure headers found all 8,213,954 records the same. The detailed
route of the repeat gave the same markers after each iteration (122, 12, 5,
0). The from-RTL build, whose two detailed routes differ
(runs/repeat_build.rst), is not involved.

Not checked
-----------

The flow's ``hold-classes`` count needs a tree database, which a build from
base/ has not; the patch adds no hold cell. The patch's own timing figures
above use the flow's parasitics, not sign-off's extraction, which judged the
whole block. Sign-off's ``lock`` check had nothing to compare in the release
clone, whose folder has no locked copies beside it; ``signoff lock`` in the
working checkout passes.
