Runs
====

One row per run that decided something; the record named in the first column
has the details. Slack is at the slow corner (SS, 0.63 V, 100 C) in ps; hold at
the fast corner. A dash is a figure the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - synth_size (N = 4 to 7)
     - 0fd3757
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14,386 to 16,662
   * - place_first_rtl
     - 0fd3757
     - detailed placement
     - +19.0
     - 0
     - -4.0 (before repair)
     - 0 (trial global route)
     - \-
     - 6,984 cells + 8,427 macros
   * - scan_insertion
     - 1f57004
     - clock tree (stock)
     - \-
     - \-
     - -485 (scan inputs after the tree)
     - \-
     - \-
     - 17,220 with macros
   * - route_first
     - 75bf523
     - detailed route, not finished
     - -54.6 (global route)
     - -75.7 (global route)
     - +10.1 (global route)
     - 0
     - 2 router markers at iteration 27
     - +4.3% after the tree
   * - route_full
     - 07968d3
     - GDS and whole sign-off run
     - +7.2 (sign-off, every mode)
     - 0
     - -6.0 (sign-off, 11 endpoints)
     - 0
     - 0 (router and sign-off DRC)
     - 17,198 with macros (58%)
   * - route_full, timing ECO
     - f245518
     - flavor swaps on the routed database, whole sign-off run
     - +7.2 (sign-off, every mode)
     - 0
     - -6.0 (sign-off, 11 endpoints)
     - 0
     - 0 (sign-off DRC)
     - 17,198 with macros (58%)
   * - cts_trial (clock_tree_designed)
     - 512192c
     - global route
     - +0.29 (estimated)
     - 0
     - +15.0 (estimated, after repair)
     - 0
     - \-
     - hold cells not counted (the repair printed 836 after the tree, 194 at global route)
   * - ir_drop_grid
     - 70d5256
     - grid rebuilt on route_full's tree database
     - \-
     - \-
     - \-
     - \-
     - \-
     - drop 2.24/2.54% to 1.08/1.37% (VDD/VSS)
   * - hold_eco
     - c2d0565
     - buffer ECO on route_full's routed database, to GDS
     - +7.3 (sign-off timing)
     - 0
     - +2.8 (sign-off timing, func and shift)
     - 0 (router)
     - not run
     - 17,202 with macros, 51 buffers added
   * - ci_time
     - 0bc16e9
     - make ci from a clean build folder, through global placement and the early run
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,194 s before, 1,010 s after, same results
   * - release_full
     - 541d91a (flow), cf61b46 (record)
     - GDS and whole sign-off run
     - +14.5 (sign-off, every mode)
     - 0
     - -0.23 (sign-off, 1 endpoint)
     - 0
     - 0 (router and sign-off DRC)
     - 16,913 with macros (57%)
   * - release_full, timing ECO with delay cells
     - bfee122
     - one BUFx2 made an HB2xp67 on the routed database, sign-off groups slack, routing, DRC, LVS, equiv, structure, electrical, clocks
     - +14.5
     - 0
     - +7.45 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 16,913 with macros (57%)
   * - hold_gap
     - 75506c8
     - hold slack at FF, flow estimates against sign-off's extraction, on release_full's databases
     - \-
     - \-
     - gap p99 4.8 (shift links), 13.4 (core inputs), 6.6 (registers), 22.1 (SRAM inputs)
     - \-
     - \-
     - \-
   * - ir_phases
     - 53e530c (database), fdcea64 (configurations)
     - sign-off's ir check on release_full's database with the bump rows of all eight copies
     - \-
     - \-
     - \-
     - \-
     - \-
     - worst 1.10/1.46% (VDD/VSS) at copy 0, 0.98/1.80% at copy 3
   * - equiv_row_sum
     - d7d2475
     - synthesis and sign-off's rtl check
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0 of 8,510 points on random cycles (148 before), 52,455 logic cells (+149)
   * - ring_clock_buffer
     - dd5fb07
     - tree stage on release_full's synthesis
     - \-
     - \-
     - +14.86 (estimated, after the tree)
     - \-
     - \-
     - ring pin buffer 2.2 um from ring_clk_in (62.1 um before)
   * - hold_trial (hold_recovery)
     - 004c83d
     - tree and global route on release_full's placement
     - +0.36 (estimated)
     - 0
     - +3.0 (estimated, after repair)
     - 0
     - \-
     - 16,487 with macros; 1,315 hold cells against 7,789
   * - release_11
     - fdcea64
     - make record from an empty build folder, GDS and whole sign-off run
     - +25.2 (sign-off, every mode)
     - 0
     - +5.24 (sign-off, func and shift)
     - 0
     - 0 (router and sign-off DRC)
     - 16,524 with macros (55%); 1,725 hold cells; SIGNOFF FAIL on clock pin slew at TT (68.6 ps against 60)
   * - ring_tree_trial (release_11)
     - 4b2cc59, CTS_ARGS on the command line
     - tree stage on release_11's placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - ring synchronizer still on a buffer 80 um away; slew 58.6 ps estimated, unchanged
   * - leaf_trial
     - 36ad311, at four threads
     - tree and global route on release_11's placement
     - +0.84 (estimated)
     - 0
     - +10.04 (estimated)
     - 0
     - \-
     - 16,524.8 with macros; 1,608 hold cells after the tree; worst clock pin slew 31.4 ps estimated (ring synchronizer 10.7, was 58.6)
   * - release_11b
     - 36ad311
     - make record from an empty build folder, GDS and whole sign-off run
     - +18.5 (sign-off, every mode)
     - 0
     - +3.01 (sign-off, func and shift)
     - 0
     - 0 (router and sign-off DRC)
     - 16,524.8 with macros; 1,690 hold cells; clock pin slew 39.3 ps; SIGNOFF FAIL on slew at SS (370.1 ps against 320 on three scan pins)
   * - slew_margin_trial (release_11b)
     - 7e2dda1 and the ECO at HEAD, SLEW_MARGIN on the command line
     - global route to final report and timing ECO on release_11b's tree; sign-off electrical only
     - +24.86 (flow's final report)
     - 0
     - +3.30 (flow's final report)
     - 0
     - 0 (router)
     - 16,537.6 with macros (+12.8); sign-off slew 0 pins over, worst 305.3 ps at FF
   * - release_11c
     - 4720a64
     - make record from an empty build folder, GDS and whole sign-off run
     - +16.3 (sign-off, every mode)
     - 0
     - +7.46 (sign-off, func and shift)
     - 0
     - 0 (router and sign-off DRC)
     - 16,558.8 with macros; cell_area_um2 8,004.2 (target 8,000 missed); 1,875 hold cells; SIGNOFF PASS; release 1.1
   * - grt_no_margin (release_11c)
     - 4720a64, SLEW_MARGIN empty on the command line, at four threads
     - global route on release_11c's tree
     - +3.22 (estimated)
     - 0
     - +9.30 (estimated; release_11c's stage the same)
     - 0
     - \-
     - 16,546 with macros, 13 below the margin's stage; 4 buffers for slew, 148 hold cells at this stage
   * - grt_wire_length (release_11c)
     - 4720a64 with flow/scripts/trial_grt_wire_length.tcl of 7cc26b1, at four threads
     - global route on release_11c's tree
     - -1.43 (estimated)
     - -1.43
     - +9.30 (estimated)
     - 0
     - \-
     - 16,577 with macros, 18 above the margin's stage; 153 buffers on 140 long nets; not taken further
   * - hold_cell_sizing (global route)
     - 4720a64 with flow/scripts/hold_cell_sizing.tcl of 7cc26b1, at four threads
     - global route on release_11c's tree
     - +3.22 (estimated)
     - 0
     - +10.08 (estimated)
     - 0
     - \-
     - 16,492 with macros, 67 below the margin's stage; 1,888 hold cells, 1,352 of them HB1xp67
   * - hold_cell_sizing (routed)
     - 4720a64 with flow/scripts/hold_cell_sizing.tcl of 7cc26b1 at global route, at seven threads
     - detailed route, finish and timing ECO on the trial's global route; sign-off slack and electrical only
     - +3.0 (sign-off, func SS)
     - 0
     - -2.33 (sign-off, func and shift FF, scan_in[12] to its first flop)
     - 0
     - 0 (router)
     - standard cells 7,937.6 (release_11c 8,004.2); 1,891 delay cells, 125.0 um2; sign-off slew 0 pins over; the ECO's HB2xp67 swap at scan_in_buffer_12 opened its net (sign-off routing: 1 open, 2 M1 shorts), which caused the hold miss; not taken into the flow
   * - spare_trial (runs/spare_trial.rst)
     - d0257e3, at four threads
     - global route
     - +10.60 (estimated)
     - 0
     - +10.09 (estimated)
     - 0
     - \-
     - function 7,935.7 and spares 106.9 (47 clusters, 940 cells, 1.35%); 1,790 hold cells; spare check passed, farthest function cell 23.68 um
   * - hold_gap_11c (runs/hold_gap_shift.rst)
     - 4720a64, on release_11c's databases
     - sign-off timing of release_11c against the estimates
     - \-
     - \-
     - shift links: gap at most 5.0 ps on the 128 links estimated under 14 ps, 16.4 ps only on links estimated at 30 ps or more
     - \-
     - \-
     - \-
   * - repeat_grt (runs/repeat_build.rst)
     - 4720a64, at eight threads, against release_11c
     - global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - every stage the same in content; the tool orders SDC derate lines and supply-net pins differently; detailed route not repeated
   * - repeat_grt, second pair (runs/repeat_build.rst)
     - a8945c0, two clean clones side by side at eight threads
     - global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - all 23 stage results the same in content (the tool's SDC line order and supply-net pin order aside); detailed route not repeated
   * - release_12 (runs/release_12.rst)
     - e13bd4b, ``make record``, clean clone, eight threads
     - GDS, timing ECO and whole sign-off run: SIGNOFF FAIL (routing, drc, lvs)
     - +34.1 (sign-off, func SS)
     - 0
     - +1.9 (sign-off, func and shift FF, scan_in[8] to its first flop)
     - 0
     - 0 router markers; sign-off routing 16,167 M2 minimum-area and 3,253 M3 corner-spacing markers, drc 18,019 V1.M2.EN.2, lvs 5 M2 shapes missing: the ECO wrote its database after orderWires had dropped every patch
     - ``cell_area_um2`` 8,042.6, function 7,935.7 and spares 106.9 (1.35%); 1,790 hold cells; 61.86 mW
   * - eco_patch_fix (runs/release_12.rst)
     - b85a82a's timing ECO on release_12's base database, seven threads
     - timing ECO, finish, GDS; sign-off routing, drc, lvs and slack only
     - +34.1 (sign-off, func SS)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0 (sign-off routing, drc, lvs pass)
     - the ECO's database keeps its patches; taken into release_12b
   * - repeat_drt (runs/repeat_build.rst)
     - e13bd4b, ``make -f flow/flow.mk drt-repeat`` from release_12's 5_1_grt.odb, eight threads
     - detailed route
     - \-
     - \-
     - \-
     - \-
     - 0 router markers
     - 5_2_route.odb the same bytes as release_12's; 15,615, 1,466, 814, 31 and 0 markers in both
   * - repeat_grt, third pair (runs/repeat_build.rst)
     - release_12 (e13bd4b) against release_12b (b85a82a), one after the other, eight threads
     - detailed route
     - \-
     - \-
     - \-
     - \-
     - 0 router markers in both
     - all 23 stage results through global route the same in content; detailed routes differ (15,615 against 15,531 markers after iteration 0), from the order in which the tool's repair_design connects its buffers at the tree step
   * - release_12b (runs/release_12.rst), release 1.2
     - b85a82a, ``make record``, clean clone, eight threads
     - GDS, timing ECO and whole sign-off run: SIGNOFF PASS
     - +38.3 (sign-off, func SS)
     - 0
     - +3.12 (sign-off, func and shift FF, scan_in[8] to its first flop)
     - 0
     - 0 (router, sign-off routing and DRC)
     - ``cell_area_um2`` 8,042.6: function 7,935.7 and spares 106.9 (1.35%); 1,790 hold cells; 61.87 mW; base/ archived
   * - hold_gap_12b (runs/hold_gap_shift.rst)
     - b85a82a, on release_12b's databases
     - sign-off timing of release_12b against the estimates
     - \-
     - \-
     - shift links: gap at most 6.5 ps on the 183 links estimated under 14 ps, up to 15.9 ps on links estimated 20 to 30 ps; worst link 4.85 ps at sign-off
     - \-
     - \-
     - \-
   * - patch_trial (runs/release_13.rst)
     - working tree between 127b38b and 7a0b766, by hand in a work folder of its own
     - metal-only patch of base/ and whole sign-off run: SIGNOFF PASS, but ``cells_removed`` 1 (the released tie on no net) and our outline check failing on the base's routed utilization
     - +38.3 (sign-off, func SS)
     - 0
     - +3.11 (sign-off, func and shift FF)
     - 0
     - 0 (router, sign-off routing and DRC)
     - ``cell_area_um2`` 8,042.6; 21 spares used in 6 clusters
   * - release_13 (runs/release_13.rst), release 1.3
     - 9cacfed, ``make record``, clean clone, eight threads
     - metal-only patch of base/, GDS and whole sign-off run: SIGNOFF PASS with ``frozen`` (cells added, removed, resized, moved 0; 50 nets rerouted)
     - +38.3 (sign-off, func SS)
     - 0
     - +3.11 (sign-off, func and shift FF, scan_in[8] to its first flop)
     - 0
     - 0 (router, sign-off routing and DRC)
     - ``cell_area_um2`` 8,042.6; 21 spares used in 6 clusters, 599.9 um of wire added; 61.87 mW
   * - patch_repeat_13 (runs/release_13.rst)
     - 9cacfed, ``make -f flow/flow.mk patch-repeat`` in release_13's clone, eight threads
     - the patch again from base/: tables, synthesis, 6_1_fill.odb, 6_final.odb and 6_final.v the same bytes as release_13's; SPEF only in its date line; GDS only in its header dates (hand-run)
     - \-
     - \-
     - \-
     - \-
     - 0 (router)
     - \-
   * - crossing_trial (runs/release_14.rst)
     - f28686f, ``make signoff``, clean clone, eight threads, cases of 1.3
     - GDS, timing ECO and whole sign-off run: SIGNOFF FAIL (bench, gatesim, coverage and mutants on the old cases; ``shift`` setup)
     - -7166.1 (sign-off, shift SS, scan_en to the ring flops under the 889 ps crossing bound); +32.9 (func SS)
     - \-
     - +4.86 (sign-off, FF)
     - 0
     - 0 (sign-off routing and DRC)
     - ``cell_area_um2`` 8,029.9; 61.86 mW; with the shift fix on its database, shift setup +1.94 ns
   * - release_14 (runs/release_14.rst), release 1.4, first run
     - ac492a3, ``make record``, clean clone, eight threads
     - GDS, timing ECO and whole sign-off run: SIGNOFF PASS; our Liberty check failed on the new SDC variable, passed after commit 4d42906
     - +18.7 (sign-off, func SS)
     - 0
     - +4.06 (sign-off, FF)
     - 0
     - 0 (router, sign-off routing and DRC)
     - ``cell_area_um2`` 8,217.3; 1,762 hold cells; 62.18 mW; shift setup +2.43 ns
   * - release_14b (runs/release_14b.rst), release 1.4 sign-off
     - 34db758, ``make record``, clean clone, eight threads
     - GDS, timing ECO and whole sign-off run: SIGNOFF PASS, every check of ours passed
     - +18.1 (sign-off, func SS)
     - 0
     - +4.06 (sign-off, FF)
     - 0
     - 0 (router, sign-off routing and DRC)
     - ``cell_area_um2`` 8,217.3; 1,762 hold cells; 62.18 mW; shift setup +2.43 ns
