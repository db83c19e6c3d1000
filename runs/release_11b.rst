Release 1.1, second full rebuild (run release_11b)
==================================================

``make record`` (``make signoff`` with the run writing runs/signoff.csv) in a
clean clone of commit 36ad311, from an empty build folder, on eight threads.
36ad311 differs from release_11's commit in the clock tree alone: cts.tcl
gives the ring clock's registers leaf buffers of their own and cuts a ``clk``
leaf whose registers times span exceed 960 um (runs/leaf_trial.rst).

Synthesis started at 20:29 and the flow's final report was written at 22:24;
the timing ECO ended at 22:32, and the views, our checks and the sign-off
runs at 23:21: 2 h 52 min in all. The global route stage took 868 s and the
detailed route 3,849 s, with 15,466, 1,489, 789, 8 and 0 markers after its
five iterations (release_11: 14,961 after the first and 0 after the sixth).

Result
------

Every check of ours passed (clock check, four-state reset, SLVT share,
outline, ring pins, stack, Liberty models, scan shift, hold classes, and
sign-off's ir check with copy 3's bumps). Sign-off at ``bme``::

    FAIL  electrical   16 of 19 items passed, 305 s
    PASS  clocks       21 of 21 items passed, 841 s
    SIGNOFF FAIL bme (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

    fail slew/func/SS: 3 pins over; worst u_refine.moving[50]$_DFF_P_/SI 0.3701 ns (at most 0.32), scan_in_buffer_6/Y 0.3625 ns (at most 0.32)
    pass slew/func/TT 39.267 ps (at most 60), u_refine.lane[637]$_DFF_P_/CLK; 0 of 8445 pins over
    pass slew/ring/TT 11.848 ps (at most 60), u_ring.shadow[5]$_DFFE_PP_/CLK; 0 of 35 pins over

The clock pin slew that failed release_11 (68.6 ps) now reads 39.3 ps, and
11.8 ps on the ring clock. The same three SS slew misses stand in all three
modes. runs/signoff.csv was written by this run's --record.

Figures (sign-off, except where named):

=========================================  ================  ================
figure                                     release_11        release_11b
=========================================  ================  ================
setup worst, SS                            +25.2 ps          +18.5 ps
hold worst, FF                             +5.24 ps          +3.01 ps
``cell_area_um2``                          7,969.1           7,970.2
``power_mw`` at TT                         61.82             61.79
hold cells (class script)                  1,725             1,690
clock pin slew at TT                       68.6 ps           39.3 ps
clock insertion, skew (our check, SS)      298.4, 70.7 ps    298.7, 73.6 ps
port skew, SS                              19.2 ps           18.4 ps
IR drop copy 0 (VDD, VSS)                  1.10%, 1.42%      1.10%, 1.44%
IR drop copy 3 (VDD, VSS)                  0.96%, 1.79%      0.96%, 1.79%
SLVT share (routed)                        15.65%            15.66%
Liberty models, worst arc                  3.74 ps           3.27 ps
=========================================  ================  ================

Hold cells by class (flow/scripts/hold_buffer_classes.tcl, all HB4xp67,
none driven by another): shift links 495 after the tree and 27 at global
route, core inputs 326 and 0, ring inputs 32 and 0, scan_en 1 and 0,
register to register 730 and 55, other 24 and 0; 1,690 in 6_final.odb. The
repairs printed 755, 358 and 495 after the tree and 55 and 27 at global
route.

Cause of the three slew misses
------------------------------

Two come from the timing ECO. Its delay-cell step made ``scan_in_buffer_6``,
the BUFx2 at the ``scan_in[6]`` port that drives 150 um of wire to its
chain's first flop ``u_refine.moving[50]`` at (131.7, 27.4) um, a HB2xp67 to
raise that SI's hold slack from 2.10 to 45.41 ps. The step did not check the
slew that the weaker cell gives; the ECO's own report after it lists both
pins over the limit.

The third, ``u_window.g_reference[1].odd_data[63]$_DFF_P_/SI`` at 333.3 ps,
is a 121 um scan link from ``u_block_in.g_buffer[0].g_row[7].row_data[43]``
at (46.1, 53.1) um. The ECO's slew step took that flop one flavor faster
(L to SL), from 382.3 ps to 333.3 ps, and no swap of the same outline goes
further. The flow's repair_design at global route found one slew miss and
left this net alone, because the global route's estimate read 291.7 ps here:
1.31 times less than the flow's own extraction of the routed block.

Fixes, after this run
---------------------

* flow/scripts/eco_timing.tcl takes back every hold swap that raises the
  block's count of slew and capacitance misses. Rerun on this run's routed
  database, its log reads::

      eco_timing: 1 slew and capacitance misses before the hold swaps
      eco_timing: scan_in_buffer_6 to HB2xp67 taken back, hold at u_refine.moving[50]$_DFF_P_/SI 45.41 ps, 1 slew and capacitance misses
      eco_timing: hold, 1 buffers made delay cells
      eco_timing: 1 slew and capacitance misses after the hold swaps, 1 before

  The worst estimated hold slack then stays at +2.10 ps in that session.
* flow/config.mk sets ``SLEW_MARGIN`` = 25 for the stock repair_design
  (after placement and at global route): 240 ps of the 320 ps limit, against
  the 1.31 measured. Of the other 52 input pins on other nets that the global
  route estimated over 240 ps, sign-off read 0.77 to 1.11 times the estimate.
  Run slew_margin_trial judges it.

Neither fix has been through a full rebuild.
