Release 1.1 rebuild and sign-off (run release_11)
=================================================

We cloned commit fdcea64 into a folder of its own with an empty build folder
and the locked limits beside it, and ran ``make record THREADS=8
NUM_CORES=8``: synthesis to GDS, the timing ECO, the views, our checks, the
hold cells by class, sign-off's ir check with the odd copies' bumps
(bme_odd) and the whole ``signoff run --record``. Every stage ran on the flow
inputs of fdcea64. The SRAM views are typical only, so every timing and power
figure that touches an SRAM is an estimate.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 23 min
     - 52,463 cells after synthesis, 53.82% of the core at the start
   * - clock tree, balance, restitch and repair
     - 12 min
     - 1,624 hold cells, all HB4xp67
   * - global route and repair
     - 17 min
     - no overflow, setup worst +6.92 ps estimated, 101 hold cells more
   * - detailed route
     - 70 min, 23.1 GB
     - 14,961 markers after the first iteration, none after the sixth
   * - fill, final report, GDS
     - 7 min
     - 16,524 um2 with the SRAMs (55%)
   * - timing ECO
     - 1 min
     - one port buffer made an HB2xp67; hold +2.84 to +5.24 ps in the flow's own report

Detailed routing converged on its own, so the HB cells' short pins were
reached::

    [INFO DRT-0199]   Number of violations = 14961.
    [INFO DRT-0199]   Number of violations = 1543.
    [INFO DRT-0199]   Number of violations = 797.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The first iteration's markers differ from release_full's (15,447) by less
than the rebuild of release 1.0 at eight threads already showed between two
runs of the same inputs (15,421 against 15,447), so the routed figures below
are compared by margins larger than that noise.

Hold cells
----------

``make hold-classes`` on the ECO's database::

    class                       cts    cts um2      grt    grt um2
    scan shift link             478      48.78       31       3.16
    core inputs                 348      35.52        3       0.31
    ring inputs                  39       3.98        1       0.10
    scan_en                       1       0.10        0       0.00
    register to register        745      76.03       66       6.74
    other                        13       1.33        0       0.00
    total                      1624     165.75      101      10.31
    hold_buffer_classes: 1725 of HB4xp67_ASAP7_75t_L
    hold_buffer_classes: 4 driven by another hold buffer

The repairs printed 759, 10 and 478 (margins 20, 18 and 10 ps) after the
tree and 66, 4 and 31 at global route. The timing ECO's delay-cell step made
``scan_in_buffer_8`` an HB2xp67; it is the port buffer of ``scan_in[8]`` and
is not counted as a hold cell. The restitch reported::

    scan restitch: links between leaves 4287 before, 1082 after, 4 idle buffers removed
    scan restitch: links into a leaf clocked more than 5 ps later 347 before, 5 after

"Before" is the order of the stitch after global placement. Power recovery at
global route resized only 4 cells on global routing parasitics, against
2,058 on placement parasitics in run hold_trial, so it changed little here.

Our checks
----------

On the ECO database: four-state reset PASS, SLVT share 15.65% PASS, outline
PASS (53.82% at the start, 7,969 um2 of cells routed), ring pins PASS (0 um,
14 pairs), stack PASS at every hop at SS and FF, scan shift PASS on all 16
chains, Liberty check PASS (every arc within 3.74 ps), and the clock check::

    clock_check: 8418 clock pins of clk, 8 of them SRAMs, behind 732 buffers and inverters
    clock_check: buffer levels 6 to 10
    clock_check: PASS insertion delay 298.4 ps (at most 350)
    clock_check: PASS skew 70.7 ps (at most 80), 35.6 ps between late arrivals alone

The ring clock's pin buffer stands at (199.48, 2.16) um, FIRM, 2.2 um from
``ring_clk_in``. Its forwarded clock arcs in the Liberty check, model against
layout::

    SS  ring_clk fall -> ring_clk_out fall, early: model 127.8 ps, layout 126.5 ps, +1.3 ps
    SS  ring_clk rise -> ring_clk_out rise, early: model 117.6 ps, layout 116.2 ps, +1.4 ps
    SS  ring_clk fall -> ring_clk_out fall, late: model 131.1 ps, layout 130.9 ps, +0.2 ps
    FF  ring_clk fall -> ring_clk_out fall, early: model 85.4 ps, layout 84.6 ps, +0.7 ps

Sign-off's ir check with copy 3's bumps (signoff/bme_odd.toml)::

    PASS  ir           2 of 2 items passed, 507 s
    drop/VDD  0.95957 % (at most 2), 6.72 mV at u_window.u_pix_r1_even.u_macro (142.712, 81.024)
    drop/VSS  1.7923 % (at most 2), 12.5 mV at u_hash_table.u_hash_r0_b0.u_macro (32.12, 101.904)

Whole sign-off run
------------------

``signoff run signoff/bme.toml -j 8 --record`` on the ECO database gave
SIGNOFF FAIL: 27 groups passed, five had nothing to judge, and the clocks
group failed on the clock pin slew at TT::

    PASS  slack        51 of 51 items passed, 394 s
    PASS  power        4 of 4 items passed, 588 s
    PASS  rtl          6 of 6 items passed, 674 s
    PASS  ir           2 of 2 items passed, 838 s
    FAIL  clocks       18 of 21 items passed, 934 s
            fail slew/func/TT: 68.622 ps (at most 60), u_ring.u_ring_reset_sync.first_stage$_DFF_P_/CLK; 7 of 8445 pins over
            fail slew/ring/TT: 68.622 ps (at most 60), u_ring.u_ring_reset_sync.first_stage$_DFF_P_/CLK; 2 of 35 pins over
            fail slew/shift/TT: 68.622 ps (at most 60), u_ring.u_ring_reset_sync.first_stage$_DFF_P_/CLK; 7 of 8445 pins over
    PASS  drc          3 of 3 items passed, 1431 s
    SIGNOFF FAIL bme (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's TT table (timing/func/TT/sta.tsv) names the seven pins over
60 ps: both flops of ``u_ring.u_ring_reset_sync`` at 67.1 and 68.6 ps, and
``u_block_in.g_buffer[1].g_row[3].row_data[48]`` to ``[52]`` at 60.5 to
61.2 ps. The two synchronizer flops sit at y 10.5 um, and the tree builder
hung them on ``clkbuf_2_2_0_ring_clk_root_out_regs`` (BUFx16f, SLVT) at y
90.7 um, with eight other loads, so they end an 80 um wire. In release_full
the pin buffer stood amid the ring clock's sinks at y 62 um and every clock
pin stayed at 40.1 ps or less. The five clk pins share one leaf of 32 flops
under a BUFx12f (SLVT). The timing ECO only swaps flavors in one outline and
both drivers are already SLVT, so it could not repair them. The miss is the
row ``bme:clocks:slew/*`` of signoff/pending. The fix is in the tree: cts.tcl
should build the ring clock's leaves itself, as it does for ``clk``, instead
of leaving them to the tree builder, and the ``clk`` leaves need some slew
margin at TT (fewer flops a leaf or a stronger leaf cell). Neither was tried
in this session. The rtl check proved all 8,510 next states, so no point is
left to random cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - release_full
     - release_11
   * - hold cells
     - 7,789 BUFx2, 568 um2
     - 1,725 HB4xp67, 176 um2
   * - ``cell_area_um2``
     - 8,358.7
     - 7,969.1
   * - ``power_mw`` at TT (leakage)
     - 62.37 (1.18)
     - 61.82 (1.20)
   * - setup, worst
     - +14.5 ps (func, SS)
     - +25.2 ps (func, SS)
   * - hold, worst
     - +7.45 ps (func and shift, FF)
     - +5.24 ps (func and shift, FF)
   * - clock latency, skew, port skew (sign-off)
     - 251.5, 34.6, 14.6 ps
     - 264.4, 32.3, 19.2 ps
   * - clock pin slew at TT
     - 40.1 ps
     - 68.6 ps (limit 60)
   * - static IR drop, copy 0's bumps
     - 1.10% VDD, 1.46% VSS
     - 1.10% VDD, 1.42% VSS
   * - static IR drop, copy 3's bumps
     - 0.98% VDD, 1.80% VSS (run ir_phases)
     - 0.96% VDD, 1.79% VSS
   * - wire length
     - 359,910 um
     - 362,254 um
   * - cells after synthesis
     - 52,306
     - 52,455

One quick trial (run ring_tree_trial) tested whether the tree builder's own
options can keep the synchronizer near its driver. The tree stage ran again on
release_11's placement with ``CTS_ARGS`` given on the make command line and
``-sink_clustering_size 12 -sink_clustering_max_diameter 25`` in place of 40
and 50. The tree builder built the same H-tree for the ring clock's 35
sinks::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 12 and with maximum cluster diameter of 25.0 um.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The two flops stayed on ``clkbuf_2_2_0_ring_clk_root_out_regs`` at y 90.7 um.
With placement parasitics, the slew at their clock pins was unchanged at
58.6 ps, the worst of every clock pin (the worst ``clk`` pin read 40.5 ps),
against 68.6 ps at TT in sign-off. The options do not reach so small a tree,
so the fix must build the ring clock's leaves in cts.tcl.

runs/signoff.csv holds this run's figures. Beside it, CI's test command
(``make ci``) ran in a clean clone of commit fdcea64 with four flow threads
and passed in 22 min.
