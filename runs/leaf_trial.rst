Clock leaves cut by load, and the ring clock's own leaves (run leaf_trial)
=========================================================================

Run release_11 failed sign-off on one check, the clock pin slew at TT: 68.6 ps
against 60 on the two flops of the ring reset synchronizer, and 60.5 to
61.2 ps on five ``clk`` pins. This trial replays the clock tree stage and the
global route stage of commit 36ad311 on release_11's own placement
(3_place.odb and everything before it, copied with their dates), at four
threads, to judge the fix before a full rebuild. It ran no detailed route and
no sign-off.

Cause, read on release_11's routed database
-------------------------------------------

With a scratch script (not kept) we timed release_11's 6_final.odb (the eco variant) at TT with sign-off's own
TT.spef and the views' func constraints, and listed the worst clock pin slew
under each leaf driver, with the leaf's register count and its span (half
perimeter of its pins):

=================================  =====  =========  =========  ========
leaf net                           pins   span (um)  product    slew (ps)
=================================  =====  =========  =========  ========
clkbuf_2_2_0_ring_clk_root_out     8      76.7       614        68.6
clk_leaf_372_out                   32     39.8       1,274      61.2
clk_leaf_400_out                   32     37.5       1,200      51.0
clk_leaf_397_out                   32     38.0       1,216      49.1
clk_leaf_375_out                   32     39.0       1,248      42.7
clk_leaf_404_out                   32     39.8       1,274      38.1
clk_leaf_368_out                   32     38.6       1,235      36.5
clk_leaf_364_out                   32     37.9       1,213      33.1
=================================  =====  =========  =========  ========

Those are the seven ``clk`` leaves with a product of registers and span above
1,200, all row buffers of ``u_block_in`` near (38, 18) um. Each of the other
471 ``clk`` leaves (products up to 1,125) read 36 ps or less. On clk_leaf_400
the leaf buffer's own output reads 25.5 ps and the slew grows along the wire
(16.7 fF of it, against 8.5 fF on a 32-register leaf that spans 27 um) to
51 ps at the far pins, so a stronger leaf cell would not have helped much.

The ring clock's tree (from the tree builder) put the synchronizer's two flops,
at y = 10.7 and 20.9 um, on the buffer clkbuf_2_2_0 at y = 90.7 um together
with six flops near y = 85 um: 76.7 um of span on one net.

Fix
---

flow/scripts/cts.tcl:

* also cuts a ``clk`` leaf cluster in two when its register count times its
  span exceeds ``BME_CLOCK_LEAF_LOAD`` = 960 um (32 registers over 30 um);
* gives the ring clock's registers leaf buffers of their own
  (``BME_RING_LEAF`` = BUFx6f, at most 12 registers within 20 um), by the same
  median cuts as ``clk``'s leaves, under ``ring_clk_root_out``. The tree
  builder then builds only the levels from ``ring_clk_root_out`` to these
  leaves and the ``ring_clk_out`` output buffer.

Results
-------

Clock tree stage, from the stage's log and databases::

    cts: 102 gates (63 copies) and 13 group buffers over 486 leaf buffers
    cts: 35 ring clock registers on 8 leaf buffers, 1 other loads left on ring_clk_root_out
    [INFO CTS-0010]  Clock net "ring_clk_root_out" has 9 sinks.
    [INFO CTS-0018]     Created 3 clock buffers.

release_11 had 101 gates (62 copies) and 474 ``clk`` leaf buffers. The
synchronizer's leaf ring_leaf_0 stands at (199.6, 15.8) um between its two
flops, below a tree builder buffer at y = 44.1 um.

Worst clock pin slew after the tree, from a scratch script (not kept) that
loads 4_cts.odb with the flow's corners, sets the clock wires to M5, runs
estimate_parasitics -placement and reads the slew at every register clock
pin; the same script read release_11's 4_cts.odb:

======================================  ===========  =========
                                        release_11   leaf_trial
======================================  ===========  =========
ring reset synchronizer                 58.6 ps      10.7 ps
worst ``clk`` pin                       40.5 ps      31.4 ps
======================================  ===========  =========

On release_11 the estimate's worst ``clk`` pin read 40.5 ps where sign-off
read 61.2 ps on the routed block, so the estimate serves only to compare. Hold cells in 4_cts.odb (counted by master HB*):
1,608 against 1,624 in release_11 (164.1 against 165.7 um2). The repairs
printed 755, 358 and 495 for the register, input and shift classes, against
759, 10 and 478; those counts reset whenever the repair undoes an insertion
(runs/hold_recovery.rst), so the count of cells stands.

Global route: 0 overflow (17.02% usage, 452,104 um against 451,560), setup
worst slack +0.84 ps against +6.92 ps in release_11 and hold +10.04 ps
against +10.04 ps, estimated; instance area 16,524.8 against 16,523.7 um2.
The setup figure is 6 ps lower, inside the noise between runs at different
thread counts, and release_11 gained 18 ps from global route to sign-off.

Decision: the fix went into a full rebuild (run release_11b) with no other
change.
