Clock tree: SLVT cells and a retap balance pass
===============================================

The first tree (route_first) missed both clock targets by a wide margin,
525 ps of insertion and 207 ps of skew at the slow corner, with the clock
wires estimated at the platform's 51 ohm/um. Most of the skew came from the
gated branches. The tree builder balances each gate's subtree coarsely, and
the refinement array's load gate (about 2,400 sinks) sets the depth that
every other branch is padded to.

We tried three changes, each on a copy of the placed database of the
committed flow (3_place.odb, after the stacked hash SRAMs were moved one halo
apart), in a scratch build folder, eight threads. Each trial built the tree
with flow/scripts/cts.tcl and the CTS_ARGS of flow/config.mk, hung the SRAM
clock pins on the register tree as post_cts.tcl does, and read the late
arrival at every clock pin of ``clk`` at the slow corner, with placement
parasitics and clock wires estimated on M5 (19 ohm/um), the layer the clock
is routed on from this run on.

.. list-table::
   :header-rows: 1

   * - trial
     - late arrivals (ps)
     - spread (ps)
     - what changed
   * - LVT tree, as committed before
     - 365 to 458
     - 93
     - clock wires on M5 in the estimate only
   * - SLVT tree
     - 288 to 412
     - 124
     - ICGx4, trunk BUFx24 and CTS buffers BUFx16f all SLVT
   * - SLVT tree with ``-balance_levels``
     - 288 to 412
     - 124
     - no change, so it was not kept
   * - SLVT tree and clock_balance.tcl
     - 306 to 372
     - 65
     - retaps toward the median arrival, 337 ps

The LVT trial gave the same figures in three runs. SLVT cells took about
55 ps off the slowest branches but also widened the spread, because the
shallow branches lost more in proportion.

clock_balance.tcl works on the built tree. For each clock gate, and then each
leaf buffer, whose late arrival lies off the target, it moves the cell's
input to another net of the same clock at the same inversion parity within
80 um, higher in the tree for a late group and lower for an early one. One
cell moves per net in each pass. A move that leaves its own group further
from the target is undone and not tried again. It runs two gate passes and
six buffer passes, then removes tree buffers left without loads, before the
SDC is read again and timing is repaired.

What is left late are the block-input row gates, whose 64-sink subtrees
have two levels (330 to 372 ps), the hash data gates and some leaves of the
load gate.

In the full run
---------------

The full run from a clean build folder at commit 07968d3 (eight threads)
built a different tree from its own placement, and the pass did less there.
The lines of its log (4_1_cts.log)::

    clock_balance: as built: 8419 sinks, late arrival 285.9 to 394.5 ps, target 329.0
    clock_balance: 10 gates moved, 4 taken back: 8419 sinks, late arrival 289.2 to 394.5 ps, target 329.0
    clock_balance: 14 buffers moved, 11 taken back: 8419 sinks, late arrival 285.8 to 397.6 ps, target 329.0
    clock_balance: 8 buffers moved, 10 taken back: 8419 sinks, late arrival 284.8 to 374.9 ps, target 329.0
    clock_balance: 0 idle buffers removed: 8419 sinks, late arrival 275.6 to 374.9 ps, target 329.0

The late end came down by 20 ps, but the early end went down by 10 ps. A
move is judged by its own group alone, so a group that moves up the tree can
take a few of its sinks below the earliest arrival of the tree. That is a
weakness of the pass as it stands. It should also refuse a move that lowers
the tree's earliest arrival.

``make -f scripts/checks.mk clock-check`` on that run's routed database with
its extracted SPEF (6_final.odb, 6_final.spef)::

    clock_check: 8419 clock pins of clk, 8 of them SRAMs, behind 907 buffers and inverters
    clock_check: buffer levels 8 to 12
    clock_check: latency min 219.8 ps early (u_cost.row_best_column[1]$_DFFE_PP_/CLK), max 354.3 ps late (u_block_in.since_accept[2]$_SDFFE_PP0N_/CLK), mean 298.5 ps late
    clock_check: FAIL insertion delay 354.3 ps (at most 350)
    clock_check: FAIL skew 134.5 ps (at most 80), 101.6 ps between late arrivals alone

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
     - parasitics
   * - route_first, LVT, clock wires at 51 ohm/um
     - 548.2
     - 217.0
     - estimated, 4_cts.odb
   * - this run, after the tree
     - 374.9
     - 135.2
     - estimated with M5 clock wires, 4_cts.odb
   * - this run, routed
     - 354.3
     - 134.5
     - extracted, 6_final.spef

Both clock targets are still missed, insertion by 4.3 ps and skew by
54.5 ps. The skew cost hold buffers: repair after the tree found 6,035 hold
misses, most at registers that take core inputs (budgeted with a minimum
delay of 0 from the mean arrival) and at scan inputs, and inserted 9,277
buffers, and repair after global routing 1,304 more.
