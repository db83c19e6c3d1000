First clock tree and global route
=================================

We took the scan-inserted netlist from floorplan to global route in a build
folder of its own (build/route), with the clock tree of flow/scripts/cts.tcl
and post_cts.tcl on eight threads. The synthesized netlist is the one that
``make -f flow/flow.mk synth`` wrote from commit 75bf523. Floorplan and
placement ran with the scan hooks on make's command line::

    BME_RESULTS=build/route/results/asap7/bme/base BME_OBJECTS=build/route/objects/asap7/bme/base \
        openroad -no_init -exit flow/scripts/plan.tcl
    make -C . -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/route NUM_CORES=8 \
        DONT_USE_CELLS='<the list in flow/flow.mk>' \
        POST_FLOORPLAN_TCL=flow/scripts/scan_swap.tcl POST_GLOBAL_PLACE_TCL=flow/scripts/scan_stitch.tcl \
        do-floorplan do-place

and the tree and global route with these settings added::

    PRE_CTS_TCL=flow/scripts/cts.tcl POST_CTS_TCL=flow/scripts/post_cts.tcl
    BME_FLOW_SDC=<flow SDC, see below> SKIP_CTS_REPAIR_TIMING=1 HOLD_SLACK_MARGIN=15
    CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list BUFx16f_ASAP7_75t_L
              -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 40 -sink_clustering_max_diameter 50'
    do-cts, then do-grt

The SRAM timing rests on the typical view, so every slack here is an
estimate.

Clock tree
----------

The tree has a BUFx24 at the clk pin, whose M5 trunk runs east to the root of
the balanced tree near the sink centroid (103, 31 um). The eight SRAM clock
pins are taken off before the tree is built and hung on the nearest leaf of
the register tree afterwards, 11 to 37 um away. Every clock gate is taken
from ICGx1 to ICGx4.

Four trials were judged on the database that clock_tree_synthesis wrote,
before any repair, with slow-corner libraries, M5 clock wires and the late
arrival at each clock pin of clk:

.. list-table::
   :header-rows: 1

   * - trial
     - flops (ps)
     - SRAMs (ps)
     - what changed
   * - 1
     - 523 to 633
     - 611 to 637
     - four BUFx16f trunk stages, BUFx12 tree, ICGx1
   * - 2
     - 460 to 583
     - 543 to 600
     - three BUFx24 trunk stages, BUFx16f tree, leaf clusters of 40
   * - 3 (used)
     - 336 to 438
     - 400 to 458
     - one trunk buffer, ICGx4
   * - 3 with gates split
     - 316 to 416
     - about the same
     - the load and lane gates split into copies of at most 400 sinks

The tree builder balances every gated branch to the slowest one. In trial 1
the register tree carried eight delay buffers (180 ps) to match the branch
behind ``u_refine.u_load_gate`` (2,400 sinks, 214 ps below the gate), and
ICGx1 gave 120 ps of slew into each gated root. Larger macro clusters for the
gates (12 at 120 um) changed nothing. Splitting the two largest gates took
about 20 ps off, and was not kept, because the copies change the netlist that
equivalence checking sees.

``make -f scripts/checks.mk clock-check`` on 4_cts.odb, which estimates clock
wires at the platform's 51 ohm/um and not at M5's 19::

    clock_check: 8419 clock pins of clk, 8 of them SRAMs, behind 907 buffers and inverters
    clock_check: buffer levels 8 to 13
    clock_check: FAIL insertion delay 548.2 ps (at most 350)
    clock_check: FAIL skew 217.0 ps (at most 80), 164.6 ps between late arrivals alone

The same check on the stock tree of the scan run gave 571.0 ps and 235.6 ps
behind 1,340 buffers. Both clock targets are missed. The clock-pin slew at the
typical corner was not measured.

Flow constraints
----------------

Timing repair after the tree did not converge with the flow SDC as it
stands. Before repair, 2,889 of the 2,905 setup misses were ``SE`` pins fed
from ``scan_en``, which gets the 360 ps core input budget across its fanout
of 8,446 pins (worst -316.6 ps). After 1,700 iterations and 14 minutes the
slack stood at -181.2 ps and we stopped the run. Sign-off times ``scan_en``
in the shift mode alone, with 4 ns at 10 ns. The run went on with a scratch
copy of the flow SDC that adds ``set_false_path -setup -from [get_ports
scan_en]`` and keeps its hold paths. That copy is not part of the project,
and the constraint must be settled in constraints/bme_flow.sdc first.

One setup miss is left, from ``rst_n`` to
``u_ring.u_ack_sync.first_stage`` across the lambda crossing. The
set_max_delay of 889 ps drops the clock latency, but the input delay is taken
from the registers' mean arrival (about 400 ps), so the path has about 130 ps
in which to cross the die.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps, slow)
     - hold WNS (ps, fast)
     - notes
   * - placement
     - -86.6 / -45,692 (ideal clocks)
     - \-
     - 
   * - clock tree, after repair
     - -79.4 / -126.2
     - +9.2
     - 9,602 hold buffers, +4.3% cell area
   * - global route
     - -54.6 / -75.7
     - +10.1
     - 722 more hold buffers, no overflow

Global route used 30.9% of M2, 28.5% of M3 and 17.7% of M4, with no
overflow on any layer, 447,867 um of wire and 63,821 nets. The channel mouths
needed no adjustment. Antenna repair found no violation (ASAP7 has no
antenna rules).

Not reached
-----------

Detailed route, fill, the final report and the GDS had not finished when this
record was written, so there is no DRC count, extracted timing, layout
picture or sign-off run from this database yet. The clock figures above rest
on placement estimates, and the typical-corner clock slew was not measured.

Detailed route
--------------

Detailed routing of ``5_1_grt.odb`` started on eight threads with the same
settings. Its first pass ended with 15,524 violations::

    [INFO DRT-0199]   Number of violations = 15524.

The violations fell over the following passes, then stalled at two::

    iteration   0      1     2    3   4   5   6   7 to 26
    violations  15524  1768  857  13  10  9   9   2

The router was still working on the last two markers at iteration 27, about
two hours after it started, when the session ended, so no routed database,
GDS or sign-off run came out of this run. The two markers were not located.
The first pass took about 25 minutes alone, with the cores shared; the next
run should save the database at a fixed end iteration and clear the last
markers by an ECO on the routed database instead of waiting for the router.

The same clock-tree settings, now in flow/config.mk, were run once more from
synthesis in build/flow (commit 3bcf619, with the reset bound and the
scan_en setup cut in the committed constraints). Its tree, measured by
scripts/clock_check.tcl on ``4_cts.odb`` with estimated parasitics::

    clock_check: 8419 clock pins of clk, 8 of them SRAMs, behind 901 buffers and inverters
    clock_check: buffer levels 7 to 12
    clock_check: FAIL insertion delay 524.7 ps (at most 350)
    clock_check: FAIL skew 206.6 ps (at most 80), 154.9 ps between late arrivals alone

The tree builder balances every branch to the deepest gated branch, the load
gate of the refinement array with about 2,400 sinks and 214 ps below the
gate, so the whole tree carries its depth. Splitting that gate by row group
in the RTL, so that no gate drives more than a few hundred flops, is the next
change for the tree; it was not made in this run. That run was stopped during
global route to free the cores for the detailed route above.
