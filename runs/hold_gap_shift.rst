Shift-link hold gap on release 1.1 (run hold_gap_11c)
=====================================================

The shift links' hold margin at both repairs is 10 ps, and run hold_gap
(release_full) measured a largest gap of 13.1 ps between the global route's
estimate and sign-off's extracted hold slack on that class. We measured the
gap again on release 1.1 to see whether the margin holds where it binds.

How it was run
--------------

``make -f flow/flow.mk hold-gap`` on the build of run release_11c (commit
4720a64), with two threads, from its own clone, with the hold-gap folder
moved out of the build::

    make -f flow/flow.mk hold-gap NUM_CORES=2 HOLD_GAP_DIR=<folder>

The three sides are the ones the target names: the base variant's final
database for the tree's estimate, 5_1_grt.odb for the global route's, and the
timing ECO's 6_final.odb with sign-off's FF setup (func mode) for the
extraction. The split by estimated slack below was read from
gap_global_route.tsv with a few lines of Python, not by a committed script.

Result
------

From the summary (estimated minus extracted hold slack, ps, endpoints under
30 ps at sign-off)::

    class       endpoints  under 30 ps  global route mean  p90   p99   max   tree mean  p90   p99   max
    scan_shift  8429       7382         0.6                1.4   3.7   16.4  0.3        1.1   3.5   13.9
    core_input  1381       157          5.7                9.0   12.4  14.7  2.0        7.5   13.6  14.6
    register    7057       2129         1.1                2.2   6.4   12.9  0.5        1.3   6.4   15.7
    sram_input  840        107          4.4                9.1   25.6  26.4  8.9        18.0  23.5  23.6

The largest shift gap is now 16.4 ps, over the margin. It does not fall
where the margin binds. Split by the global route's estimate, over all 8,429
shift links:

.. list-table::
   :header-rows: 1

   * - estimated hold slack (ps)
     - links
     - largest gap (ps)
     - worst sign-off slack (ps)
   * - under 12
     - 42
     - 4.5
     - 7.46
   * - 12 to 14
     - 86
     - 5.0
     - 7.92
   * - 14 to 17
     - 2,893
     - 5.5
     - 8.82
   * - 17 to 20
     - 1,977
     - 4.8
     - 12.81
   * - 20 to 30
     - 2,300
     - 7.5
     - 14.20
   * - 30 and over
     - 1,131
     - 26.1
     - 13.63

The gap grows with the estimate. The large gaps sit on long links estimated
at 30 ps or more, where the wire the estimate understates is longest, and
those links still read 13.6 ps or more at sign-off. On the 128 links
estimated under 14 ps, the only ones the margin binds, the gap was at most
5.0 ps, and the worst shift link at sign-off read 7.46 ps
(u_refine.lane[12]/SI). So the 10 ps margin stays, with about 5 ps over the
largest gap where it binds. Raising it to the largest gap overall (17 ps)
would add delay to the 2,893 links estimated between 14 and 17 ps, which no
sign-off figure asks for, at a cost in hold cells against their limit of
2,000 (release_11c had 1,875). That cost was not measured.

Not checked: the split comes from one run. Hold cell sizing, new in release
1.2, moves more links close to the margin, so the release run repeats this
measurement.

Release 1.2 (run hold_gap_12b)
------------------------------

The same measurement on run release_12b (commit b85a82a), after its
sign-off, from the release clone, on two threads::

    make -f flow/flow.mk hold-gap NUM_CORES=2 HOLD_GAP_DIR=<folder>

The split by estimate was again read from gap_global_route.tsv with a few
lines of Python, not by a committed script. Summary (estimated minus
extracted hold slack, ps, endpoints under 30 ps at sign-off)::

    class       endpoints  under 30 ps  global route mean  p90   p99   max   tree mean  p90   p99   max
    scan_shift  8429       7823         0.6                1.5   3.9   15.9  0.3        1.2   4.0   19.2
    core_input  1399       870          5.3                10.4  13.3  14.7  2.4        8.3   12.2  14.7
    register    7041       2663         1.4                2.9   7.9   18.0  0.6        1.7   7.2   16.3
    other       255        19           6.8                13.6  15.6  15.7  9.2        18.2  28.6  30.5

Shift links split by the global route's estimate:

.. list-table::
   :header-rows: 1

   * - estimated hold slack (ps)
     - links
     - largest gap (ps)
     - worst sign-off slack (ps)
   * - under 12
     - 47
     - 3.7
     - 8.09
   * - 12 to 14
     - 136
     - 6.5
     - 7.01
   * - 14 to 17
     - 3,113
     - 8.5
     - 6.28
   * - 17 to 20
     - 2,027
     - 11.3
     - 7.33
   * - 20 to 30
     - 2,433
     - 15.9
     - 4.85
   * - 30 and over
     - 673
     - 15.1
     - 17.84

Where the margin binds (estimates under 14 ps) the gap was at most 6.5 ps,
so the 10 ps margin again covers it with 3.5 ps to spare, and no shift link
missed at sign-off. But with hold cell sizing the links sit closer to the
margin than in 1.1, and gaps of 8.5 to 15.9 ps on links estimated between
14 and 30 ps, which no repair pass touches, leave sign-off slack as low as
4.85 ps (``u_hash_table.g_reference[1].g_bank[1].data[48]``, estimated 20.8
ps). The worst hold endpoint of the block is a scan input link (class
other): ``scan_in[8]`` to ``u_refine.lane[227]``, estimated 16.3 ps and 3.1
ps at sign-off, a gap of 13.2 ps on a long wire from the port. The margin
stays at 10 ps; raising it to the largest gap (16 ps) would add delay on the
3,113 links estimated between 14 and 17 ps, a cost in hold cells that was
not measured. Both slacks are listed as weaknesses in the README.
