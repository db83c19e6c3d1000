Static IR drop: rail ends beside the SRAMs and a denser M8
===========================================================

The whole sign-off run on the route_full timing ECO database read a static
drop of 2.47% on VDD and 2.88% on VSS against the 2% limit, both worst at
(114.75, 92.1) um. That is the west end of the rows beside the SRAM
``u_window.u_pix_r0_odd`` (channel rc0), where the leaf clock buffer
``clkbuf_leaf_7_clk_trunk_0_regs`` (BUFx16f_ASAP7_75t_SL) sits.

How we measured
---------------

flow/scripts/ir_map.tcl (as held by commit b66cdef; since taken out of flow/, as make runs it nowhere) solves one supply net with analyze_power_grid as
sign-off does: the workload's instance power at TT from sign-off's
power/instances.tsv, plus the 3 mW and 2 mW that the specification assumes
for each 256x128 and 256x64 SRAM, 0.7 V, the platform's layer resistances with
M8 and M9 at M7's 0.401 ohm/sq, and the bump feed points of
signoff/bme.toml as 1.6 um squares on M9 (``-vsrc``). With BME_IR_PDN set it
first replaces the grid by the given script, so that a grid can be judged on a
copy of 4_cts.odb. It reads no Liberty, because the solver would add the
timer's own power to the table's. On the route_full databases it gives
sign-off's figures exactly:

.. list-table::
   :header-rows: 1

   * - database (route_full, commit 07968d3)
     - VDD
     - VSS
   * - 4_cts.odb
     - 15.7 mV (2.24%)
     - 17.8 mV (2.54%)
   * - 6_final.odb, before the timing ECO
     - 17.3 mV (2.47%)
     - 20.2 mV (2.88%)
   * - sign-off on the timing ECO's 6_final.odb
     - 17.3 mV (2.47%)
     - 20.2 mV (2.88%)

To see which layer carries the drop, ir_map.tcl also writes the grid as a
SPICE deck (BME_IR_SPICE), ngspice solves it (3 minutes a net), and
scripts/ir_layers.py reads the voltage of the nearest node of each layer
above a cell pin. ngspice reproduced the solver's worst drop to 0.01 mV.

Cause
-----

At the worst VDD pin on 4_cts.odb::

    worst drop 15.68 mV (2.24%), point (114.750, 92.070) um
    layer  node_x   node_y   drop_mV  step_mV
    M9     117.360   92.400     3.20     3.20
    M8     113.034   94.980     5.56     2.36
    M7     112.800   89.457     6.71     1.16
    M6     116.052   89.457     7.22     0.50
    M5     116.052   89.457     7.19    -0.03
    M4     110.652   92.070     8.32     1.13
    M3     110.652   92.070     8.98     0.66
    M2     114.669   92.070    15.47     6.49
    M1     114.750   92.070    15.68     0.20

The M2 node at 110.652 um, on the stack, reads 9.4 mV, so 6.2 mV (40%) falls
along 4.1 um of M1 and M2 rail between the stack and the pin. The rows stop
at the SRAM's halo at 115.5 um, and the next M5 strap (116.05 um) lies over
the halo, where there is no rail, so that rail end hangs 4.8 um off its last
M2-to-M5 stack. The leaf buffer at its very end draws 50.4 uW (72 uA), which
is 84% of the 60.5 uW of the 30 cells on that stretch of rail and about 200
times the mean logic cell (0.24 uW). In the 10 x 5.4 um around the point,
clock cells draw 152 of the 232 uW. The same buffer sets the VSS figure, with 6.7 mV in its
rail.

The second part is M8 and M9, 5.6 mV at the point (36%). It is larger at the
west edge, 30 to 50 um from the first VSS bumps (x = 50 um), where a VSS pin
at (21.0, 96.7) um read 16.3 mV with 12.7 mV of it already on M9. That spot
is also a rail end, beside the west halo of the H0 column.

Six rail ends in the SRAM rows lie more than 1 um from a regular M5 pair:
21.76, 42.48, 60.21, 97.78, 115.50 and 191.52 um (1.8 to 5.3 um).

Fix
---

flow/scripts/pdn.tcl now finds the rail ends from the placed SRAMs and the
halo and adds an M5 pair 0.15 um inside the channel where the nearest
regular pair is over 1 um away. It adds the six pairs above. M8 straps are
2.0 um wide (the rules' maximum, M8.W.5) on a 10.8 um pitch, where they were
1.6 um on 21.6 um. M8 carries no signals. M9, the block's supply pins, is
unchanged, so scripts/power_sources.py gives the same feed points from the new
grid (we compared its output with signoff/bme.toml).

Each step was judged on a copy of 4_cts.odb with its grid replaced:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as committed before (a6506fd), rebuilt
     - 2.24%
     - 2.54%
   * - M8 and M9 2.0 um, M8 pitch 10.8, no new M5 pairs
     - 1.78%
     - 1.92%
   * - new M5 pairs only
     - 1.56%
     - 2.14%
   * - new M5 pairs, M8 pitch 10.8 at 1.6 um
     - 1.18%
     - 1.52%
   * - new M5 pairs, M8 2.0 um on 10.8 (committed)
     - 1.08% (7.56 mV)
     - 1.37% (9.61 mV)
   * - as committed, M9 also 2.0 um
     - 0.98%
     - 1.30%
   * - as committed, M9 also 2.0 um, M8 pitch 7.2
     - 0.88%
     - 1.03%

We kept M9 at 1.6 um, because its straps are the pins that the chip and the
stack check see, and the committed grid already leaves 31% of the limit at
the CTS stage on VSS. The routed database read 10% (VDD) and 13% (VSS) above
the CTS one in route_full. All of that difference lies in the M1 and M2 rails
at the worst point, where the upper layers read the same within 0.03 mV, so it
should shrink now that the rail ends have stacks. We have not traced why the
rails read higher on the routed database.

After the fix the worst pins are SRAM supply nodes and the clock trunk buffer
``clk_trunk_buffer_0`` at the west edge (9.5 mV on VSS). The old spot reads
6.5 mV on VDD and 7.7 mV on VSS, and the VSS pin at (21.0, 96.7) um 8.9 mV.
The rail term at the old spot fell from 6.7 to 1.1 mV (VDD, committed grid)::

    M9     117.360   92.400     3.37     3.37
    M8     113.034   94.785     3.77     0.40
    M7     112.800   89.457     3.33    -0.44
    M6     115.294   89.457     3.94     0.61
    M5     115.294   92.070     4.60     0.65
    M4     115.294   92.070     4.95     0.35
    M3     115.294   92.070     5.46     0.51
    M2     114.669   92.070     6.43     0.97
    M1     114.750   92.070     6.53     0.10

The new pair at 115.10 um carries the buffer now. A leaf buffer in mid-channel
(``clkbuf_leaf_5_clk_trunk_0_regs`` at 53.4 um, 2.1 um from its stack) keeps
2.2 mV in its rail, the largest rail term left.

.. image:: ir_drop_before.png

.. image:: ir_drop_after.png

Worst cell-pin drop in each 1 um square of the die on 4_cts.odb, before and
after, VDD above VSS. White is no drop, yellow half the limit, red the limit
(14 mV), and black over it. The SRAMs and their halos are white, because
each SRAM is one node in the solver.

Tracks
------

flow/scripts/ir_tracks.tcl (as held by commit b66cdef; since taken out of flow/) counts the share of each layer's track length
within the core that lies within minimum spacing plus half a minimum wire of a
supply shape, straps and via pads alike:

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
   * - M1 (rails across the tracks)
     - 17.62%
     - 17.62%
   * - M2
     - 9.46%
     - 9.46%
   * - M3
     - 0.58%
     - 0.69%
   * - M4
     - 0.96%
     - 1.09%
   * - M5
     - 6.26%
     - 7.11%
   * - M6
     - 14.42%
     - 14.42%
   * - M7
     - 11.52%
     - 11.52%

The new pairs cost 0.85 points of M5 and about 0.1 of M3 and M4, the last of
them in front of the SRAM pin edges of hch and rc0, where M4 routes into the
pins now cross one more column of stack pads.

Clock cells
-----------

The clock tree's large cells are the local current, and the rail end turned
it into a drop. With stacks at every rail end, a BUFx16f leaf buffer at the
workload's 50 uW dropped 1 to 2 mV in its rail in the trials. Should the
tree grow hotter cells, placement padding that keeps two of the large tree
cells (BUFx16f, BUFx24, ICGx4) out of one 5.4 um rail stretch between stacks
in a row, about 2.7 um each side, would cap the rail term near that figure.
That is a recommendation for the clock scripts and has not been tried.

Commands
--------

In /var/cache/bme-work/ir-grid, with PLATFORM_DIR, BME_ROOT, BME_PLAN_TCL and
BME_IR_POWER (sign-off's power/instances.tsv) set::

    BME_IR_DB=4_cts.odb BME_IR_NET=VDD BME_IR_OUT=base_cts openroad -threads 1 -exit flow/scripts/ir_map.tcl
    BME_IR_DB=4_cts.odb BME_IR_NET=VDD BME_IR_OUT=fix_cts BME_IR_PDN=flow/scripts/pdn.tcl BME_IR_SPICE=1 \
        BME_IR_DB_OUT=fix_cts/grid.odb openroad -threads 1 -exit flow/scripts/ir_map.tcl
    ngspice -b -r fix_cts/VDD.raw fix_cts/VDD.cir      # the deck less its .SAVE and .OPTION lines
    scripts/ir_layers.py fix_cts/VDD.raw 0.7 114.75 92.07
    BME_IR_DB=fix_cts/grid.odb openroad -exit flow/scripts/ir_tracks.tcl
    scripts/ir_image.py runs/ir_drop_after.png 2.0 fix_cts/VDD.voltage.csv fix_cts/VSS.voltage.csv

and the same for VSS, with 0 in place of 0.7 for ir_layers.py.

Not checked
-----------

- No flow run has been made with the new grid, so there is no routed figure,
  no router or sign-off DRC result and no timing effect of the lost M5, M3 and
  M4 tracks. The routed drop is estimated from the CTS figure only.
- The 2.0 um M8 straps and their larger V7 and V8 arrays are new to the
  sign-off DRC, which passed 1.6 um straps on route_full. As a first look we
  ran the platform's KLayout deck over the whole die on the grid alone (M5 to
  M9 and V5 to V8, streamed from the DEF of the regridded CTS database). The
  old grid gave V5.M6.AUX.2 (2), V6.M7.AUX.2 (28) and V7.M8.AUX.2 (147), the
  new one the same with V7.M8.AUX.2 at 182, all rules that sign-off counts
  as stock markers, and no M8, M9 or V8 marker. The layers below M5, the
  cells and the signal wires were not in that run.
- The power is route_full's workload table. The new tree of the next run will
  put its buffers elsewhere, and only rail ends beside SRAMs are covered.
- The drop of the bumps and package above M9 is the chip's share and is not
  modelled here.
