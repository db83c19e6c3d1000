Release 1.4 (runs crossing_trial and release_14)
=================================================

Release 1.4 repairs the lambda crossing, times ``scan_en`` in ``shift`` and
is a new build from RTL. Both runs are ``make signoff`` in a clean clone, from
an empty build folder, on eight threads.

Trial run crossing_trial (commit f28686f)
-----------------------------------------

The first form of the repair (a ``done`` flag in the node and a held
acknowledge ignored while the node sees the core in reset), with the cases
of release 1.3, so the bench, gatesim, coverage and mutants were expected to
fail. Every check of ours passed and sign-off passed every layout and timing
check but one::

    FAIL  slack        48 of 51 items passed
        fail setup/shift/SS: -7.1661 ns (at least 0), scan_en to u_ring.shadow[1]$_SDFFE_PP0P_/SE; 38 of 26392 endpoints miss

Cause. With ``scan_en`` free in ``shift``, its input delay counts from
``clk``, so its paths to the 38 flops of the ring node are crossings and
took the crossing bound of 889 ps. Fix. ``shift`` also counts ``scan_en``
from ``ring_clk`` with the same 4 ns budget, and the crossing bound is one
core period in every mode (``crossing_delay``, 10 ns in ``shift``). On the
trial's own database ``signoff run --only slack,exceptions,constrained,sdc``
then passed, with ``shift`` setup +1.94 ns at SS. A first try with
``set_max_delay -through [get_ports scan_en]`` passed slack but failed
``exceptions`` (the two lines matched no path), and ``-through [get_nets
scan_en]`` crashed OpenROAD (exit -11).

Figures of the trial: setup +32.9 ps (func, SS), hold +4.86 ps (FF),
61.86 mW, clock check 304.8 ps and 76.1 ps, chain 15 with 38 flops.

The formal proof of the crossing then found that the first form could copy a
changing shadow after overlapping resets, so the second form (commit
ac492a3) drops the ``done`` flag and its special case.

Release run release_14 (commit ac492a3)
---------------------------------------

``make record`` started at 09:34 and ended at 11:09 (1 h 35 min). Synthesis
ended at 09:36, global route at 09:55, detailed route at 10:20 (16,597,
1,685, 908, 18, 1, 1 and 0 markers, 372,543 um of wire). The timing ECO took
back one delay-cell swap for its slew misses and kept one
(``scan_in_buffer_11`` to HB2xp67), and rerouted 4 nets with 0 markers.

Sign-off::

    PASS  crossings    9 of 9 items passed
    PASS  slack        51 of 51 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS bme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    slack setup/func/SS 0.018664 ns, blk_valid to u_block_in.u_context_gate.u_icg_3/ENA
    slack hold/func/FF 0.004062 ns, u_refine.reference0_rows[490]$_DFF_P_/QN to u_refine.reference0_rows[885]$_DFF_P_/SI
    slack setup/shift/SS 2.4296 ns, scan_en to u_cost.column_product[31]$_DFF_P_/SE

Our checks passed (clock check 297.8 ps and 78.6 ps, SLVT 11.44%, spare
check, open check 0 of 57,348 nets, scan shift with chain 15 at 37 flops,
1,762 hold buffers, ir-odd 0.96% and 1.80%) except the Liberty check, whose
three sessions failed with ``can't read "crossing_delay": no such variable``
in scripts/liberty_timing.tcl. That script evaluates only the constraint
lines of the views' SDC. Commit 4d42906 reads the variable's line too, and
``make liberty-check`` in the release clone then passed at SS, TT and FF
(worst input setup arc +4.94 ps at SS). So ``make record`` exited with a
failure at ac492a3. Run release_14b (runs/release_14b.rst), at commit
34db758, is the sign-off run of release 1.4.

==========================  ==============  ==============
figure                      crossing_trial  release_14
==========================  ==============  ==============
setup worst, SS             +32.9 ps        +18.7 ps
hold worst, FF              +4.86 ps        +4.06 ps
shift setup, SS             -7.17 ns        +2.43 ns
power at TT                 61.86 mW        62.18 mW
clock check, SS             304.8, 76.1 ps  297.8, 78.6 ps
IR drop, copy 0 (VSS)       1.39%           1.45%
==========================  ==============  ==============
