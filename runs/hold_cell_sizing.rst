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

Routed, ECO and sign-off's timing
---------------------------------

The trial went on from that global route, on seven threads: detailed route,
finish, and the timing ECO with its finish, as ``make signoff`` runs them
(flow/flow.mk, target ``eco``), then ``signoff run signoff/bme.toml -D
work=exp4/s/flow -D variant=eco --only slack,electrical``. The detailed
route took 4,375 s, beside other runs, with 15,349, 1,544, 854, 20 and 0
markers after its five iterations. The ECO found no slew miss and made three
port buffers HB2xp67 for hold (``scan_in_buffer_0``, ``_12`` and ``_14``).

The routed database holds 1,352 HB1xp67, 273 HB2xp67 (three of them the
ECO's port buffers), 64 HB3xp67 and 202 HB4xp67, 125.0 um2 of delay cells
against release_11c's 191.4 um2 of hold cells and one HB2xp67 port buffer. Its standard cells sum to 7,937.6 um2
(release_11c: 8,004.2), by the sum that matches sign-off's
``cell_area_um2`` on release_11c's database; sign-off's own figure was not
run on this one.

Sign-off, from its log::

    PASS  electrical   19 of 19 items passed, 272 s
    FAIL  slack        49 of 51 items passed, 274 s
        fail hold/func/FF: -0.002325 ns (at least 0), scan_in[12] to u_win_load.g_entry[0].data[0]$_DFF_P_/SI; 1 of 17833 endpoints miss, by 0.002325 ns in all
        fail hold/shift/FF: -0.002325 ns (at least 0), scan_in[12] to u_win_load.g_entry[0].data[0]$_DFF_P_/SI; 1 of 17833 endpoints miss, by 0.002325 ns in all
    figures: period_ns=0.889 setup_slack_ns=0.003022 hold_slack_ns=-0.002325

One endpoint misses hold at FF by 2.3 ps, and setup at SS is +3.0 ps
(release_11c: +16.3). The failing path runs from ``scan_in[12]`` through the
hold cell ``hold8140``, which the sizing made a HB3xp67, and the port buffer
``scan_in_buffer_12``, which the ECO made a HB2xp67, to the chain's first
flop. The ECO's log gives that SI +28.93 ps after its swap; sign-off reads
-2.33 ps, about 31 ps less. The cause of that gap on scan-input paths was not
found in this session. In release_11c, without the sizing, sign-off read
+12.2 ps at SS on ``scan_in[10]``'s first flop, so the scan inputs are the
thin class there too.

Decision
--------

Not taken into the flow as it stands. The area it recovers (66.6 um2 at
the routed database) would meet the 8,000 um2 target with room, but it
brings paths down to their class margin, and on a scan-input path sign-off
then misses. Next: find why the ECO's hold estimate on scan-input paths
exceeds sign-off's by about 31 ps, and keep the hold cells on scan-input
paths at their repaired size (or size them with a margin that covers that
gap), then judge again at global route and through sign-off's timing before
a full rebuild.

Weakness: the shift-link margin (10 ps) lies below the largest gap measured
between the flow's estimate and sign-off's extraction at FF (13.1 ps,
runs/hold_gap.rst), and the sizing brings many more shift links down to that
margin.
