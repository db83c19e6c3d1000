Scan insertion through the clock tree
=====================================

We took the synthesized netlist of run synth_size at ``SAD_COLUMNS`` = 5 (the
RTL of commit 0fd3757, which is unchanged at 1f57004) through the floorplan,
placement and the clock tree in a build folder of its own. The two scan hooks
were given on make's command line, with the flow settings of flow/config.mk
and four threads. plan.tcl wrote the outline first::

    BME_RESULTS=build/scan/results/asap7/bme/base BME_OBJECTS=build/scan/objects/asap7/bme/base \
        openroad -no_init -exit flow/scripts/plan.tcl
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/scan NUM_CORES=4 \
        DONT_USE_CELLS='<the list in flow/flow.mk>' \
        POST_FLOORPLAN_TCL=flow/scripts/scan_swap.tcl POST_GLOBAL_PLACE_TCL=flow/scripts/scan_stitch.tcl \
        do-floorplan do-place do-4_1_cts

The placement steps were run one at a time. Floorplan and global placement
were run again at the end with the scripts as they stand and gave the same
chains, and the later steps come from the run before that, which differed
only in comments.

The swap and the stitch passed their own checks::

    scan swap: 8446 DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L
    scan swap: 8446 scan flops
    scan stitch: 16 tie cells on scan_out replaced
    scan chains: 8446 scan flops, core chains 560 to 561 long, written to .../scan_chains.tsv

Global placement took 5 to 7 minutes, of which the stitch took 6 seconds. Chains 0 to 10 have 561 flops, chains 11 to 14 have 560, and chain
15 has the 35 ring flops. Their wire from pin to pin, between cell centres
after global placement, is 703 to 1,115 um on the core chains and 487 um on
chain 15.

.. list-table::
   :header-rows: 1

   * - step
     - cell area (um2, macros included)
     - utilization
   * - floorplan, before the swap
     - 15,427
     - 53.7%
   * - after the swap
     - 16,043
     - 56%
   * - global placement, stitched
     - 16,192
     - 56%
   * - clock tree, with hold repair
     - 17,220
     - 60%

The swap adds 0.073 um2 to each flop (SDFHx1 0.3645 against DFFHQNx1 0.2916),
or 616 um2 in all. plan.tcl sizes the outline from the netlist before the
swap, so the core starts at 56% with scan flops. To start at 54% with them,
plan.tcl would have to count each flop at the area of its scan twin.

Shift check
-----------

scripts/scan_shift_check.py passed on every database of the run, and failed
on the database that tests/cases/scan_broken_chain.tcl breaks (chain 3's
100th scan input moved to the 98th flop's QN).

.. list-table::
   :header-rows: 1

   * - database
     - cells simulated
     - result
     - time
   * - 3_3_place_gp.odb
     - 8,800 of 56,869
     - pass, 16 chains
     - 37 s
   * - 3_place.odb
     - 8,805 of 56,874
     - pass, 16 chains
     - 31 s
   * - 4_1_cts.odb
     - 12,098 of 66,213
     - pass, 16 chains
     - 36 s
   * - 3_3_place_gp.odb, chain 3 broken
     - 8,800 of 56,869
     - fail, chain 3 only
     - 34 s, with the swap and trace cases
   * - 4_1_cts.odb, chain 3 broken
     - 12,098 of 66,213
     - fail, chain 3 only
     - not timed

On both broken databases the trace stopped with this line::

    scan chains: chain 3: 2 scan inputs on one net after u_refine.reference0_rows\[302\]$_DFF_P_

The shift check reported 27 wrong samples on chain 3, the first at cycle 560,
where an unknown value was expected::

    scan shift: chain 3 (561 flops) FAIL, 27 wrong samples: cycle 560 gave 1, expected x; ...
    SCAN SHIFT FAIL

Hold on the chains
------------------

The clock tree step found 12,481 endpoints with hold misses and inserted
3,415 hold buffers, and it still ended with misses (RSZ-0066, hold slack
-485 ps, setup slack -242 ps at ``win_pix_ready``). A timing probe of
4_1_cts.odb at the slow corner showed two causes on the chains:

- The first scan input of every core chain misses by 351 to 485 ps. The path
  from ``scan_in`` is timed from an ideal clock, while the capture clock
  arrives through about 560 ps of tree. The flow does not read its
  constraints again once the tree is built, so every input port is judged
  the same way at this step.
- 661 of the 8,430 hops between flops still miss, by up to 126 ps (median
  slack of all hops +16 ps). The worst runs from a flop behind
  ``u_block_in.u_context_gate``, whose clock arrives at 359 ps, to a free flop
  clocked at 557 ps. The stock tree leaves about 200 ps between gated and
  free branches.

Both are open. The first needs the constraints read again after the tree
(with ``::clock_tree_built`` set), and the second a tree that balances the
gated branches. The insertion delay is also above the specification's 350 ps.

Not done
--------

Routing, the final netlist and sign-off were not run, so the shift check has
not been run on 6_final.odb. Shift timing (sign-off's ``shift`` mode),
crossings in the ``shift`` mode, capture with ``scan_en`` low and fault
coverage were not checked.

Fix that followed
-----------------

The swap raised the starting utilization from 53.7% to 56%, because the
outline was sized from the synthesized flops. plan.tcl now sizes each flop as
its scan twin, which gives a 250.56 x 125.28 um die at 53.9% for the same
netlist. The hold misses on the chains' first inputs come from timing
``scan_in`` against an ideal clock after the tree; the clock-tree hooks source
the constraints again once the tree is built.
