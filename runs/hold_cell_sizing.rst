Hold cell sizing at global route (run hold_cell_sizing)
=======================================================

Run release_11c missed the cell area target by 4.2 um2, with 1,875 hold
cells, every one a HB4xp67 (0.102 um2; HB1xp67 is 0.058, HB2xp67 0.073,
HB3xp67 0.087, all of the same x0.67 drive). The hold repair puts the
largest delay cell wherever it adds delay, also where a few ps would meet
the margin. This trial sizes each hold cell to its need after the repair.

Setup
-----

The global route stage replayed on four threads from release_11c's
4_cts.odb, in a work folder of its own, with flow/scripts/hold_cell_sizing.tcl
as PRE_GLOBAL_ROUTE_TCL and the flow's settings otherwise (``SLEW_MARGIN`` =
25 among them). After the stage's setup repair, power recovery and hold
repair by class, each HB4xp67 named ``hold*`` takes the smallest of HB1xp67,
HB2xp67 and HB3xp67 that keeps the estimated hold slack at its output at
least its class's margin (10 ps where every load is an SI pin, 20 ps
otherwise, the input class included, whose own margin is 18) and the setup
slack there not negative. The global route is updated for the changed pins,
the parasitics are estimated again, and the hold passes by class run once
more. The run used the script's first text, which differs from the committed
one in its messages alone.

Result at global route
----------------------

From the stage's log::

    worst slack min 10.079          (after the stage's own repair)
    worst slack max 3.224
    Design area 16559 um^2 56% utilization.
    trial sizing: 1875 hold cells, 22 s
    trial sizing: HB1xp67_ASAP7_75t_L 1352
    trial sizing: HB2xp67_ASAP7_75t_L 270
    trial sizing: HB3xp67_ASAP7_75t_L 64
    trial sizing: HB4xp67_ASAP7_75t_L 189
    worst slack min 9.509           (after the new global route and estimate)
    [INFO RSZ-0032] Inserted 9 hold buffers.      (margin 20)
    [INFO RSZ-0033] No hold violations found.     (margin 18)
    [INFO RSZ-0032] Inserted 4 hold buffers.      (margin 10)
    worst slack min 10.079
    worst slack max 3.224
    Design area 16492 um^2 55% utilization.
    trial: 1888 hold cells after re-repair

The stage ends 67 um2 below release_11c's own (16,559 um2, macros
included), which would put ``cell_area_um2`` near 7,937, with 1,888 hold
cells and the estimated hold and setup slack of the stage unchanged. A
first attempt that timed straight after the swaps, without updating the
global route, read -3.94 ps of hold slack from stale parasitics; with the
update the worst reads +9.51 ps before the second hold pass.

Weakness: the sizing brings many more paths down to their class margin. The
shift-link margin (10 ps) lies below the largest gap measured between the
flow's estimate and sign-off's extraction at FF (13.1 ps, runs/hold_gap.rst),
so sign-off's hold at FF must be read before the sizing goes into the flow.

Not in make signoff: the routed result and sign-off's timing on it decide
whether it goes into the flow.
