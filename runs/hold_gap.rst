Hold slack gap between the repairs' estimates and sign-off (run hold_gap)
===========================================================================

The flow repairs hold twice with one margin for every endpoint: 15 ps after
the clock tree on placement parasitics (HOLD_SLACK_MARGIN) and 20 ps after
global route on global routing parasitics (BME_GRT_HOLD_MARGIN). Sign-off at
FF then finds most repaired endpoints well above zero, so we measured, per
endpoint, how far each estimate sits from sign-off's extracted hold slack,
and grouped the endpoints by the kind of path that ends there. The aim is a
margin for each class of endpoint at each repair.

How it was run
--------------

Every figure below comes from the release 1.0 build (flow inputs of commit
53e530c) and ``make -f flow/flow.mk hold-gap`` at commit 75506c8, with the release
build's databases passed in::

    make -f flow/flow.mk hold-gap \
        HOLD_GAP_PLACEMENT_ODB=<release>/flow/results/asap7/bme/base/6_final.odb \
        HOLD_GAP_GLOBAL_ROUTE_ODB=<release>/flow/results/asap7/bme/base/5_1_grt.odb \
        HOLD_GAP_FLOW_SDC=<release>/flow/results/asap7/bme/base/4_cts.sdc \
        HOLD_GAP_SIGNOFF_ODB=<release>/flow/results/asap7/bme/eco/6_final.odb \
        HOLD_GAP_SIGNOFF_STA=<release>/signoff/bme/timing/func/FF/sta.tcl

flow/scripts/hold_gap.tcl times one side per run and writes the worst hold
path of every endpoint (pin, class, slack, startpoint). flow/scripts/hold_gap.py
joins each estimate with the extraction into gap_placement.tsv and
gap_global_route.tsv (pin, class, estimated, extracted) and writes the
summary below. The runs used one or two threads each.

.. list-table::
   :header-rows: 1

   * - side
     - database
     - timing
   * - extracted
     - eco variant 6_final.odb, the database sign-off timed
     - sign-off's FF libraries (its SEQ copies), bme_func.sdc, sign-off's
       FF SPEF read before and after the SDC, OCV with recovery and gated
       clock checks, as in sign-off's own FF script
   * - tree (b)
     - base variant 6_final.odb
     - the flow's slow and fast corners, 4_cts.sdc, setRC.tcl with the clock
       wires on M5 as cts.tcl sets them, ``estimate_parasitics -placement``
   * - global route (a)
     - base variant 5_1_grt.odb
     - as the tree side, then fastroute.tcl, ``global_route`` with the
       flow's GLOBAL_ROUTE_ARGS and ``estimate_parasitics -global_routing``

Only the fast scene is read on the estimate sides. The extracted side gives
back sign-off's own figures: 17,989 hold endpoints with the same slack at
every one (largest difference below 0.001 ps against sign-off's table) and
the same worst slack::

    hold_gap: extracted, 17989 hold endpoints, worst 7.45 ps
    hold_gap: placement, 26501 hold endpoints, worst 14.77 ps
    hold_gap: global_route, 26501 hold endpoints, worst 13.33 ps

The netlists agree. 5_1_grt.odb and the eco 6_final.odb hold the same
instances with the same masters and the same signal connections apart from
fill and tap cells and the ECO's one swap (scan_in_buffer_14 from BUFx2 to
HB2xp67). The base and eco 6_final netlists differ only in that swap. The
8,512 endpoints seen only by the estimates are the SE pins, because the flow
SDC leaves scan_en free while func mode holds it at 0.

The classes come from the extracted side's worst path. A scan shift link is
an SI pin fed by a flop. Core inputs start at an input port other than
ring_* and scan_*, and ring inputs at a ring_* port. Register paths end at a
flop's D pin and start at a flop or an SRAM, and SRAM inputs end at an SRAM
pin. Other holds the output ports, the clock gate enables and the SI pins of
the chain heads, which start at scan_in ports.

Results
-------

The gap is estimated minus extracted hold slack, so a positive gap means the
estimate was optimistic. Only endpoints under 30 ps at sign-off are counted.

==========  =========  ===========  =================  ====  ====  ====  =========  ====  ====  ====
class       endpoints  under 30 ps  global route mean  p90   p99   max   tree mean  p90   p99   max
==========  =========  ===========  =================  ====  ====  ====  =========  ====  ====  ====
scan_shift  8429       7213         0.9                1.9   4.8   13.1  0.3        1.2   4.2   13.0
core_input  1415       1197         5.7                9.5   13.4  18.4  3.0        7.0   10.9  14.8
ring_input  31         12           -6.5               -5.4  -4.4  -4.2  -5.9       -4.2  -3.8  -3.8
register    7022       2836         1.0                2.4   6.6   17.9  0.3        1.4   5.7   18.6
sram_input  840        327          7.1                15.7  22.1  26.7  7.1        17.8  21.2  22.7
other       252        15           6.0                9.3   10.9  11.1  5.3        9.9   13.8  14.4
==========  =========  ===========  =================  ====  ====  ====  =========  ====  ====  ====

At sign-off the repaired endpoints sit far above zero. No endpoint is under
5 ps, and most of those under 30 ps are between 20 and 30 ps:

==========  =========  ==========  ===========  ===========  ==================
class       0 to 5 ps  5 to 10 ps  10 to 20 ps  20 to 30 ps  median under 30 ps
==========  =========  ==========  ===========  ===========  ==================
scan_shift  0          0           346          6867         26.5
core_input  0          1           164          1032         23.5
ring_input  0          0           0            12           28.0
register    0          0           157          2679         22.2
sram_input  0          4           98           225          22.6
other       0          0           11           4            18.4
==========  =========  ==========  ===========  ===========  ==================

Scan shift links and register paths, which hold almost all the hold
buffers, are estimated within 7 ps at the 99th percentile by both methods.
The 20 ps after global route therefore leaves them about 20 ps more delay
than sign-off needs (a median of 26.5 ps for the links). SRAM inputs are the opposite
case. The estimates make the long buffered nets from the window loader to
the SRAM data pins slower than extraction does. On the worst one
(u_win_load.g_entry[1].data[68] to u_window.u_pix_r0_even.u_macro/wd_in[68])
the placement estimate gives place5352 a 15.0 fF load against 9.2 fF
extracted, and the data path after QN 78 ps against 57 ps, while the launch
and capture clocks move together. The SRAMs have a typical view only, so
every SRAM figure here is an estimate.

Core inputs carry a second term. Their budgets refer to the register nearest
the mean clock arrival, which 4_cts.sdc fixed when the tree was built
(u_refine.reference1_rows[357]) and sign-off chooses on its own extraction
(u_refine.row_sum[36]). The gap therefore includes the difference between
those two registers' arrivals. A trial that read bme_flow.sdc afresh on these
databases, so that the reference was chosen again, gave a global route p99
of 8.9 ps for core inputs instead of 13.4 ps, and 6.4 ps instead of
10.9 ps for other, whose chain heads start at scan_in ports with the same
budgets. The remaining classes were unchanged. The figures above use 4_cts.sdc because both repairs timed
against it. Ring inputs under 30 ps are estimated pessimistically at every endpoint.

Proposed margins
----------------

We propose the 99th percentile of the gap plus 2 ps, rounded up to a whole
picosecond. Ring inputs and other have 12 and 15 endpoints under 30 ps, too
few for a percentile, so they take the maximum plus 2 ps, and ring inputs
are held at zero. The 1% beyond the percentile in the large classes (about
72 links, 28 register paths, 12 core inputs and 3 SRAM inputs, with tails up
to the maxima above) is left to the timing ECO and its own margin.

==========  ===========================  ===================
class       after global route (ps)      after the tree (ps)
==========  ===========================  ===================
scan_shift  7                            7
core_input  16                           13
ring_input  0                            0
register    9                            8
sram_input  25                           24
other       14                           17
==========  ===========================  ===================

The margins after global route decide what sign-off sees, because that
repair is the last one before the ECO. SRAM inputs are the only class that
needs more than today's 20 ps there. The repair takes one hold margin for
all endpoints, so these figures need a per-class mechanism before the flow
can use them, and we have not tried one.

Failed run and what was not checked
-----------------------------------

The first global route estimate ran on the base 6_final.odb. Pin access took
33 minutes on two threads, and global route then routed nothing, because it
leaves nets with detailed wires alone::

    [INFO GRT-0019] Found 0 clock nets.
    [INFO GRT-0014] Routed nets: 0

The script now stops on a detailed-routed database, and the estimate runs on
5_1_grt.odb. That database keeps the access points of the stage's own pin
access, so pin access was not run again. The cells that the repair inserted
after it have none, as in the stage itself. A second attempt read the SDC
after global route, so no net was routed as a clock. The SDC now comes
first, and the log shows 855 clock nets as in the stage.

These points remain unchecked:

- The global route here is a fresh route of the stage's final netlist, not
  the stage's own incremental routes. The stage reported a worst hold slack
  of 16.9 ps over both corners and this run 13.3 ps at the fast corner, and
  we did not trace the difference.
- The tree estimate runs on the final netlist, not on the netlist that the
  tree's repair saw.
- Cell locations of 5_1_grt.odb and 6_final.odb were not compared, only
  instances, masters and connections.
- The SE pins (scan_en to every scan flop) are timed by sign-off in shift
  mode, which this run does not read, so their gap is not measured.
- Sign-off's FF script is read for its library and SPEF list only. Its
  checks are not run or repeated here.
