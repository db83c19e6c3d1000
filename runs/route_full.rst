First full route, GDS and whole sign-off run
============================================

We ran ``make -f flow/flow.mk final NUM_CORES=8`` from an empty build folder
at commit 07968d3, from synthesis to the GDS, and then the whole
``signoff run signoff/bme.toml -j 8 --record`` on its routed database. The
SRAM views are typical only, so every timing and power figure that touches
an SRAM is an estimate.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 14 min
     - 16,184 um2 with macros, 54% of the core
   * - clock tree, balance and repair
     - 14 min
     - 9,277 hold buffers, setup WNS 0, hold +11.5 ps (estimated)
   * - global route and repair
     - 23 min
     - no overflow (M2 30.7%, M3 26.9%, M4 17.1%), 1,304 more hold buffers, setup WNS 0
   * - detailed route
     - 101 min, 23.5 GB
     - 16,058 markers after the first iteration, none after the seventh
   * - fill, final report, GDS
     - 7 min
     - 17,198 um2 with macros, 58%

Detailed routing converged on its own, so route_eco.tcl found no marker::

    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    route_eco: 0 markers in 5_route_drc.rpt, 0 nets named, 0 markers with no net

The two markers that stalled route_first at the stacked hash SRAMs did not
come back with the SRAMs one halo apart. The antenna check after routing
found no net and no pin over the rule.

Sign-off
--------

The whole run took 23 minutes on eight threads. Its last lines::

    FAIL  electrical   13 of 19 items passed, 411 s
            fail slew/func/SS: 2 pins over; worst place6014/A 0.3243 ns (at most 0.32), place6013/A 0.3243 ns (at most 0.32)
            fail slew/func/FF: 9 pins over; worst _65311_/A 0.3217 ns (at most 0.32), _65313_/A1 0.3217 ns (at most 0.32)
    FAIL  slack        49 of 51 items passed, 414 s
            fail hold/func/FF: -0.005998 ns (at least 0), win_hash_data[19] to u_hash_table.operation_entry[23]$_DFFE_PP_/D; 11 of 17769 endpoints miss, by 0.02654 ns in all
    FAIL  clocks       15 of 21 items passed, 853 s
            fail port_skew/func/SS/clk: 0.051225 ns (at most 0.04445), u_block_in.since_accept[0]$_SDFFE_PN0P_/CLK at 0.3284, mean 0.2772; 32 of 1552 port registers over
            fail slew/func/TT: 112.22 ps (at most 60), u_block_in.dp_lambda[6]$_DFF_P_/CLK; 163 of 8446 pins over
            fail slew/ring/TT: 63.231 ps (at most 60), u_ring.u_ring_reset_sync.first_stage$_DFF_P_/CLK; 1 of 35 pins over
    FAIL  ir           0 of 2 items passed, 892 s
            fail drop/VDD: 2.4714 % (at most 2), 17.3 mV at clkbuf_leaf_7_clk_trunk_0_regs (114.75, 92.07)
            fail drop/VSS: 2.8847 % (at most 2), 20.2 mV at clkbuf_3_7_0_u_block_in.context_clk (114.75, 92.34)
    FAIL  rtl          5 of 6 items passed, 983 s
            fail registers: 274 of 8515 registers' next states differ from the RTL: u_cost.column_product[0], ...
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  mutants      2 of 2 items passed, 1373 s
    SIGNOFF FAIL bme (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical

The electrical, slack and clock items fail the same way in the ring and
shift modes. Setup passes in every mode at SS, TT and FF (worst +7.2 ps at
SS), and DRC, LVS (the kit has no LVS deck, so signoff traces metal to the
cells' pins), equivalence, crossings, gate-level simulation, routing,
placement, macros and the grid pass.

What each miss comes from:

* Hold at FF, 11 endpoints, all from core inputs. The last hold repair ran
  at global route with estimated parasitics and a 15 ps margin, and the
  extracted wires took up to 9.5 ps more (the flow's own final report reads
  -9.54 ps).
* Data slew, 2 pins at SS and 9 at FF, up to 4.3 ps over 320 ps, on nets
  that repair after global routing sized with estimated wires.
* Clock slew at TT, 163 pins over 60 ps on the net
  clknet_3_7_0_u_block_in.context_clk. Its BUFx16f driver stands at
  (114.2, 92.3) and its 12 loads, flops among them, spread east to x 206 um,
  so the net is about 100 um long. The ring clock's level-2 net runs the
  full height of the block (y 10.8 to 118.5 um) and is 3 ps over.
* Port skew, 24 to 32 core port registers more than 5% of the period from
  the mean, and insertion delay and skew (scripts/clock_check.tcl, 354.3 ps
  and 134.5 ps): the tree, see the clock tree record.
* Static IR drop of 2.47% on VDD and 2.88% on VSS, both at (114.75, 92.1),
  the driver of the long clock net above. We have not looked further into
  the grid there.
* rtl: synthesis drops the constant low bit of the code-length registers in
  the cost stage (code_length gives odd values only), and 274 registers fed
  by them could not be matched. The configuration now lists those
  registers under [[retimed]].

The figures written by ``--record`` are in runs/signoff.csv.

Timing ECO
----------

The hold and slew misses are small, so we fixed them on the routed database
(``make -f flow/flow.mk eco``, flow/scripts/eco_timing.tcl, in the flow
variant ``eco``). The script reads the routed database with the SPEF that the
final report extracted, so it starts from sign-off's view: the flow read
-9.54 ps of hold at FF where sign-off read -6.0.

The first version inserted hold buffers with repair_timing and resized for
slew (68 hold buffers, 3 slew buffers), legalized, took the wires off the 377
nets that changed, and ran global and detailed routing incrementally. The
detailed router then reported 626,105 markers at 30% of its first iteration,
so it was not routing the changed nets alone, and we stopped it. We have not
found why.

The version used swaps threshold-voltage flavors only. The kit's L, R and SL
cells of one function have the same outline and pins, so no wire and no
placement changes. The driver of every pin over its slew limit goes one
flavor faster, and the cells on the shortest path to every endpoint under a
hold margin of 5 ps go one flavor slower, while each swap raises that
endpoint's slack and setup stays met. The flow loads the LVT and SLVT
libraries only, so the only slower step is SL to L.

Its first run walked each path back through the launch clock's tree, since
a path's pins run on to the clock source, and slowed tree buffers: the
clock check then read 372.7 ps of insertion and 153.0 ps of skew, against
354.3 and 134.5 before. The walk now ends at the start register or input
port.

Run again with that fix, the slew swaps took two drivers from LVT to SLVT
(``place6013`` and ``place6014`` drivers, and the FF misses with them), and
the hold pass found nothing to swap::

    eco_timing: slew, 2 drivers, 2 taken one flavor faster
    eco_timing: hold, 0 cells taken slower, 0 swaps taken back
    worst slack max 7.21
    worst slack min -9.54

Every cell on those hold paths is already LVT (the hold buffers among them),
and the flow has no RVT library loaded, so a swap cannot reach them. The
hold misses stay. Fixing them needs either buffers with a working
incremental route, or a larger hold margin in the repair after global
routing, where the estimate ran up to 9.5 ps short of the extracted wires.

Views and our checks on the ECO database
----------------------------------------

``make views`` wrote every hand-off view from the eco variant (GDS, LEF,
netlist, the late and early model and the SPEF of each corner, the SDC of
each mode, the pin order), and ``make liberty-check`` passed at every
corner::

    liberty_check: SS: clock to output, early    320 arcs,    0 over, worst   +7.96 ps (ring_clk fall -> ring_clk_out fall, early)
    liberty_check: TT: clock to output, early    320 arcs,    0 over, worst   +6.68 ps (ring_clk fall -> ring_clk_out fall, early)
    liberty_check: FF: clock to output, early    320 arcs,    0 over, worst   +5.71 ps (ring_clk fall -> ring_clk_out fall, early)
    liberty_check: PASS

``make checks scan-check`` passed the four-state reset, SLVT share (6.24%),
outline and ring pin checks and the shift through all 16 chains, and failed
the clock check with the figures of the routed database (354.3 ps and
134.5 ps), since the ECO left the tree alone.

Whole sign-off run on the ECO database
--------------------------------------

``signoff run signoff/bme.toml -j 8 --record`` at commit 2f15164, with the
misses in signoff/pending, took 23 minutes::

    OPEN  slack        49 of 51 items passed, 358 s
    OPEN  clocks       15 of 21 items passed, 801 s
    OPEN  ir           0 of 2 items passed, 1091 s
    PASS  rtl          7 of 7 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 1392 s
    SIGNOFF OPEN bme (not signed off): 25 passed; open: ir, slack, clocks

Against the run before the ECO, electrical now passes (the slew swaps) and
rtl passes (the length registers under [[retimed]]). Slack, clock and IR
figures are those of the table above.
