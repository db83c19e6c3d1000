Hold buffers recovered at their cause (runs hold_trial and release_11)
======================================================================

Release 1.0 (run release_full) carried 7,789 hold buffers, all BUFx2, 568 um2
of its 8,358.7 um2 of cells. 6,138 of them sat on scan shift links, 864 on
core inputs and 600 between registers. A buffer on a shift link switches with
its flop's data in functional mode, so it costs power as well as area. This
record gives the causes we found, the fixes, and the trial that judged them
at the tree and at global route.

Why the repair's count and the cells differ
-------------------------------------------

In release_full the repair after the tree printed ``Inserted 836 hold
buffers`` (RSZ-0032) and left 2,576 cells named ``hold*``; at global route it
printed 573 and added 5,213. The cells are not strings of BUFx2: the class
script finds only 1,183 of the 7,789 driven by another hold buffer, and the
tree repair found 2,539 endpoints to fix for its 2,576 cells. The message is
short because the repair's counter goes back to zero whenever it undoes an
insertion that hurt setup or a slew by more than 20%. We read this in
OpenROAD's hold repair (``RepairHold::repairEndHold`` in the resizer's
source), and the repair's own progress table in release_full shows it: the
buffer column falls while the area does not::

    4_1_cts.log
         1600 |       0 |    1737 |            0 |    +0.8% | -11.805 | -25.495 | ...
         1610 |       0 |       3 |            0 |    +0.8% | -11.805 | -25.495 | ...
    [INFO RSZ-0032] Inserted 836 hold buffers.

    5_1_grt.log
         4950 |       0 |    4639 | ...
         4960 |       0 |       9 | ...
    [INFO RSZ-0032] Inserted 573 hold buffers.

1,737 + 836 is 2,573 and 4,639 + 573 is 5,212, within three and one of the
cells counted. So every hold figure in our records is now a count of cells by
flow/scripts/hold_buffer_classes.tcl, with the repair's lines beside it for
reference (``make hold-classes``).

The cell was BUFx2 because the repair picks one buffer for the whole run, the
one with the most delay per area that is not marked dont-use, and the flow's
list (``*xp*_ASAP7*`` in flow/flow.mk) bars the kit's delay cells HB1xp67 to
HB4xp67.

Causes and fixes
----------------

Margins. Both repairs used one margin for every endpoint, 15 ps after the tree
and 20 ps at global route. Run hold_gap (runs/hold_gap.rst) measured the gap
between each estimate and sign-off's extracted slack at FF on release_full's
databases. Shift links and register paths sit within 5 to 7 ps at the 99th
percentile, core inputs within 13.4 ps and SRAM inputs within 22.1 ps. The
20 ps at global route had pushed 4,983 shift links from 15 to 20 ps, so most
of the shift-link buffers bought nothing at sign-off. flow/scripts/hold_repair.tcl
now repairs hold in passes by class: setup first, then the largest margin with
every class of smaller margin set false for hold, and so on down. The margins
are in flow/config.mk with the gaps beside them: 20 ps for register paths and
SRAM inputs, 18 ps for core inputs and 10 ps for shift links, at both repairs.
The shift-link margin sits between the 99th percentile (4.8 ps) and the
largest gap (13.1 ps), because the timing ECO has no cell to slow a link that
still misses.

Delay cells. hold_repair.tcl clears the dont-use mark on HB1xp67 to HB4xp67
(LVT) for its hold passes only and sets it again afterwards, so synthesis and
setup repair never see them. The repair then picks HB4xp67 (0.102 um2), which
gives several BUFx2 delays in the outline of a BUFx4.

Chain order. The restitch after the tree visited the leaves of a chain
nearest first. It now visits them from the latest clock arrival down,
nearest first among the leaves within 5 ps of the latest one left, so a link
runs into a later clocked leaf by at most 5 ps. The effect is small, because
at FF the leaves of one chain arrive close together:
flow/scripts/scan_crossings.tcl on release_full's tree database gives::

    scan crossings: 8395 links on clk, 1071 between leaves
    scan crossings: 537 into a leaf clocked more than 0 ps later (fast corner)
    scan crossings: 83 into a leaf clocked more than 5 ps later (fast corner)
    scan crossings: 13 into a leaf clocked more than 10 ps later (fast corner)
    scan crossings: 3 into a leaf clocked more than 15 ps later (fast corner)

Shared delay at core inputs. We did not change this. The repair puts one
buffer in front of all the failing loads of a driver on the path, so a core
input whose registers all fail gets one delay at the input. We did not measure
how often a delay is still repeated at the registers of one input.

Trial at the tree and global route (run hold_trial)
---------------------------------------------------

The tree and global route stages of commit 004c83d ran on release_full's
placement (3_place.odb of the release build), with margins of 15 ps
(registers and inputs) and 3 ps (shift links) after the tree, 20 and 3 ps at
global route, and a restitch band of 10 ps. Hold cells by class, counted on
each database:

.. list-table::
   :header-rows: 1

   * - class
     - release_full, tree
     - release_full, global route
     - hold_trial, tree
     - hold_trial, global route
   * - scan shift link
     - 1,155
     - 4,983
     - 132
     - 24
   * - core inputs
     - 800
     - 64
     - 295
     - 95
   * - ring inputs
     - 133
     - 2
     - 42
     - 8
   * - scan_en
     - 1
     - 1
     - 1
     - 0
   * - register to register
     - 439
     - 161
     - 397
     - 296
   * - other
     - 48
     - 2
     - 22
     - 3
   * - total
     - 2,576 BUFx2
     - 5,213 BUFx2
     - 889 HB4xp67
     - 426 HB4xp67

In all 1,315 hold cells (134 um2) against 7,789 (568 um2), 91 of them driven
by another. The design area at global route fell from 16,913 to 16,487 um2
with the SRAMs, setup at global route was met (worst +0.36 ps estimated), and
the hold repair at global route took 215 s against 2,172 s. The repair
printed 272 and 132 after the tree and 402 and 24 at global route, for 889
and 426 cells, so its counter was reset here too.

The trial's shift-link margin of 3 ps lies below the measured gap, so the
release run took 10 ps (see above) and the 20 ps register margin after the
tree as well, which saves the second buffer that a 15 ps repair followed by a
20 ps one leaves on some paths.

Power recovery. ``repair_timing -recover_power 50`` on the trial's global
route database, with placement parasitics, resized 2,058 cells in 74 s,
kept the worst setup slack (+1.64 ps on that estimate) and lowered the worst
hold slack from 3.01 to 2.34 ps. It swaps cells to LVT and smaller sizes where
setup allows, which lowers leakage, so the global route stage runs it before
its hold passes.

Not checked in the trial: detailed routing, sign-off, and whether the HB
cells' short pins route without markers. The release run below is the check.
