Release 1.4 sign-off run (run release_14b) and crossing proof run
==================================================================

Run release_14b is the sign-off run of release 1.4: ``make record`` (``make
signoff`` with the run writing runs/signoff.csv) in a clean clone of commit
34db758, from an empty build folder, on eight threads. That commit holds the
Liberty check's fix (4d42906) on top of the layout commit of run release_14
(ac492a3); between the two only documents, the Makefile's ``crossing-proof``
target, tests/formal/ and scripts/liberty_timing.tcl changed, none of which
the flow reads.

Beside it, ``make crossing-proof`` ran in a second clean clone of the same
commit.

Layout run
----------

``make record`` started at 15:14 and ended at 17:03 (1 h 49 min, with the
crossing proof on one more core). Synthesis ended at 15:15, global route at
15:35, detailed route at 16:06 (16,597, 1,685, 906, 18, 1, 1 and 0
markers, 372,544 um of wire), the final database at 16:28. The timing ECO
took back one delay-cell swap for its slew misses (``scan_in_buffer_8``)
and kept one (``scan_in_buffer_11`` to HB2xp67), and rerouted 4 nets with 0
markers. ``make record`` exited with 0.

Sign-off::

    PASS  crossings    9 of 9 items passed, 149 s
    PASS  slack        51 of 51 items passed, 151 s
    PASS  ir           2 of 2 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 650 s
    SIGNOFF PASS bme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.018072 ns (at least 0), blk_valid to u_block_in.u_context_gate.u_icg_3/ENA
    hold/func/FF   0.004062 ns (at least 0), u_refine.reference0_rows[490]$_DFF_P_/QN to u_refine.reference0_rows[885]$_DFF_P_/SI
    setup/shift/SS 2.4296 ns (at least 0), scan_en to u_cost.column_product[31]$_DFF_P_/SE
    drop/VDD 1.0994 %, drop/VSS 1.4533 % (bme); drop/VDD 0.96157 %, drop/VSS 1.8024 % (bme_odd, ir alone)

``lock`` had nothing to compare, since the clone's folder
has no locked copies beside it.

Every check of ours passed: four-state reset, clock check (insertion 297.8
ps, skew 78.6 ps, 45.3 ps between late arrivals), SLVT share 11.44%,
outline, ring pins, stack geometry and stack timing, spare check (47 of 47
clusters, 106.9 um2, farthest cell 23.81 um), open check (0 of 57,348 nets
open), scan shift (chain 15 with 37 flops), Liberty check (worst input setup
arc +4.94 ps at SS), hold classes (1,762 hold buffers) and ir-odd.

===========================  ==============  ==============
figure                       release_14      release_14b
===========================  ==============  ==============
commit                       ac492a3         34db758
our checks                   Liberty failed  all pass
setup worst, SS              +18.7 ps        +18.1 ps
hold worst, FF               +4.06 ps        +4.06 ps
shift setup, SS              +2.43 ns        +2.43 ns
power at TT                  62.18 mW        62.18 mW
cell area                    8,217.3 um2     8,217.3 um2
clock check, SS              297.8, 78.6 ps  297.8, 78.6 ps
IR drop, copy 0 (VSS)        1.45%           1.45%
IR drop, copy 3 (VSS)        1.80%           1.80%
===========================  ==============  ==============

The two runs differ in the setup slack alone among these figures, and in
the second detailed-route pass (908 markers in release_14, 906 here): two
clean builds of one commit do not give the same routed database
(runs/repeat_build.rst).

Crossing proof run
------------------

``make crossing-proof`` at commit 34db758, one task at a time, started at
15:14 and took 20 min 4 s. Every task passed; the eight tasks on release
1.3's node (commit c01afee) failed, as their ``expect fail`` asks, so sby
returned 0 for them. The longest tasks (sby's summary)::

    crossing_write          DONE (PASS)  0:05:40 (340 s)   from power-up, both resets
    crossing_write_ring     DONE (PASS)  0:06:24 (384 s)   ring reset alone
    crossing_write_both     DONE (PASS)  0:03:17 (197 s)   from rest, both resets
    crossing_write_core     DONE (PASS)  0:01:56 (116 s)   core reset alone
    crossing_cover_bring_up DONE (PASS)  0:00:14 (14 s)
    crossing_*_c01afee_*    DONE (FAIL, rc=0), 1 to 24 s each
