Liberty models with early tables and slew axes
==============================================

The models of the earlier record (liberty_views_cts) missed the 10 ps limit at
every corner. We rebuilt them on the clock-tree database of the run in
route_full (commit 07968d3), with estimated parasitics as before, and then
made them and took the check on that run's routed database
(``6_final.odb``) with its extracted ``6_final.spef``. The routed figures are
the ones that count. Every figure rests on the typical-only SRAM view, so all
of them are estimates. Four threads throughout::

    V=build/views_dev
    ODB="VIEWS_ODB=$PWD/$V/input/6_final.odb VIEWS_SPEF=$PWD/$V/input/6_final.spef VIEWS_DIR=$PWD/$V/final"
    make -f flow/views.mk $ODB views-models
    make -f flow/views.mk $ODB liberty-check
    make -f flow/views.mk $ODB liberty-check-bad

On the clock-tree database the same commands ran with
``VIEWS_ODB=$PWD/$V/input/4_cts.odb VIEWS_SPEF=``. The figures before the
change come from the views scripts of commit 07968d3, run on the same
databases with the same commands. The GDS was not copied, so ``make views``
itself was not run.

.. list-table::
   :header-rows: 1

   * - step
     - routed
     - clock tree
   * - SPEF, one session when estimated
     - copied
     - 1 min
   * - late and early model of one corner, one session
     - 6.5 to 7.5 min
     - 4.2 to 4.8 min
   * - ``liberty-check``, three corners
     - 6 min
     - 4.2 min
   * - ``liberty-check-bad``, SS only
     - 2 min
     - 1.5 min

What changed
------------

*Double-counted load.* The model session timed the design before
write_timing_model, which reduced the output nets with the SDC's 5 fF on them.
write_timing_model sets the loads aside but keeps those reduced nets, and then
adds its driver table for the load, so every clock-to-output arc counted the
load twice (the late arcs of ``clk`` up to 11.1 ps high at SS). The model is
now written before any timing update. Its clock-to-output tables are then
replaced by arrivals timed through the layout's own wires at each point of
the kit's load axis (1.44 to 92.16 fF). The SPEF is read again after each
load, because an output net keeps the load it was first reduced with (on the
flow's gcd example, one arrival at 50 fF moved from 488.8 to 490.9 ps when
the SPEF was read again).

*Early model.* A model holds one table per arc, and write_timing_model fills
it with the latest arrival. On the routed block the earliest arrival lies
136 ps lower on ``win_hash_ready`` fall at SS, and 17 ps lower at the median
output. The session now keeps the latest and the earliest arrival of every
output, and views_tables.tcl writes them into ``bme_CORNER.lib`` and
``bme_CORNER_early.lib``, which the check reads with ``read_liberty -max``
and ``-min``. The two have the same arcs.

*Slews at the pins.* write_timing_model times every arc from an ideal edge.
With a driver on a clock pin, the edge reaches the first buffer of the tree
with a slew, and on the gcd example the clock-to-output arcs came out 4.9 ps
early. A data input's slew moves its setup and hold the same way. The session
now times the shift of each clock's latency at its registers at
each point of the kit's slew axis (5 to 320 ps) set on the clock pins, and
writes one model for each slew set on the data inputs. Every clock arc
becomes a table over the clock pin's slew, and setup and hold tables over
both slews. On the clock-tree database the latency shift was the same at
every register within 0.1 ps up to 40 ps of slew, and within 3 ps at 320 ps::

    views_model: clk rise at 20 ps: latency shift 4.78 ps (4.78 to 4.86) at 8419 registers
    views_model: ring_clk fall at 320 ps: latency shift 36.25 ps (36.24 to 36.25) at 35 registers

The estimated SPEF is now written in a session of its own, after the clocks
are read, so that the clock nets get the kit's clock wire resistance and
capacitance.

Results on the routed database
------------------------------

Limit 10 ps on every arc, BUFx4_ASAP7_75t_L on every input and 5 fF on every
output. Worst difference, model less layout, and the number of arcs over the
limit, before and after:

.. list-table::
   :header-rows: 1

   * - arc kind
     - clock
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - input setup
     - clk (524)
     - -2.2, 0
     - -1.4, 0
     - -1.4, 0
     - -0.9, 0
     - -1.0, 0
     - -0.7, 0
   * - input setup
     - ring_clk (32)
     - -6.4, 0
     - -7.3, 0
     - -6.4, 0
     - -6.4, 0
     - -5.4, 0
     - -5.3, 0
   * - input hold
     - clk (522)
     - -1.0, 0
     - -0.9, 0
     - +0.5, 0
     - -0.7, 0
     - +0.3, 0
     - -0.6, 0
   * - input hold
     - ring_clk (28)
     - +5.3, 0
     - +6.1, 0
     - +5.8, 0
     - +5.8, 0
     - +5.0, 0
     - +4.9, 0
   * - clock to output, late
     - clk (290)
     - +11.1, 47
     - +0.2, 0
     - +7.2, 0
     - +0.2, 0
     - +5.2, 0
     - +0.2, 0
   * - clock to output, late
     - ring_clk (30)
     - +15.1, 30
     - +6.6, 0
     - +12.3, 29
     - +6.0, 0
     - +9.8, 0
     - +5.2, 0
   * - clock to output, early
     - clk (290)
     - +144.6, 290
     - +1.5, 0
     - +104.7, 290
     - +1.0, 0
     - +88.1, 290
     - +0.7, 0
   * - clock to output, early
     - ring_clk (30)
     - +27.4, 30
     - +8.0, 0
     - +21.3, 30
     - +6.7, 0
     - +16.8, 30
     - +5.7, 0

The check passes at all three corners::

    liberty_check: SS: input setup               556 arcs,    0 over, worst   -7.25 ps (rst_n fall, setup to ring_clk rise)
    liberty_check: SS: clock to output, early    320 arcs,    0 over, worst   +7.96 ps (ring_clk fall -> ring_clk_out fall, early)
    liberty_check: SS: PASS
    liberty_check: TT: PASS
    liberty_check: FF: PASS
    liberty_check: PASS

Every arc of ``clk`` lies within 1.5 ps. The ring clock's arcs are all
shifted the same way, by up to 8.0 ps at SS, for the reason below.

Results on the clock-tree database
----------------------------------

Limit 10 ps on every arc, BUFx4_ASAP7_75t_L on every input and 5 fF on every
output. Worst difference, model less layout, and the number of arcs over the
limit, before and after:

.. list-table::
   :header-rows: 1

   * - arc kind
     - clock
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - input setup
     - clk (524)
     - -2.8, 0
     - -1.5, 0
     - -1.8, 0
     - -1.0, 0
     - -1.2, 0
     - -0.7, 0
   * - input setup
     - ring_clk (32)
     - -14.1, 32
     - -12.2, 32
     - -10.6, 16
     - -8.8, 0
     - -7.9, 0
     - -6.6, 0
   * - input hold
     - clk (522)
     - +1.4, 0
     - -1.1, 0
     - +0.9, 0
     - -0.9, 0
     - +0.6, 0
     - -0.8, 0
   * - input hold
     - ring_clk (28)
     - +13.5, 28
     - +11.5, 28
     - +10.1, 7
     - +8.2, 0
     - +7.6, 0
     - +6.3, 0
   * - clock to output, late
     - clk (290)
     - +11.6, 43
     - +0.3, 0
     - +7.5, 0
     - +0.3, 0
     - +5.5, 0
     - +0.3, 0
   * - clock to output, late
     - ring_clk (30)
     - +23.0, 30
     - +11.8, 30
     - +16.4, 30
     - +8.5, 0
     - +12.3, 30
     - +6.7, 0
   * - clock to output, early
     - clk (290)
     - +150.3, 290
     - +1.5, 0
     - +105.1, 290
     - +1.0, 0
     - +81.3, 290
     - +0.8, 0
   * - clock to output, early
     - ring_clk (30)
     - +37.7, 30
     - +12.6, 30
     - +28.1, 30
     - +9.1, 0
     - +22.2, 30
     - +6.8, 0

With the estimated wires, TT and FF pass and SS fails on the 120 arcs of the
ring clock, and on nothing else::

    liberty_check: SS: input setup               556 arcs,   32 over, worst  -12.16 ps (ring_data_in[11] fall, setup to ring_clk rise)
    liberty_check: SS: clock to output, early    320 arcs,   30 over, worst  +12.59 ps (ring_clk rise -> ring_data_out[8] rise, early)
    liberty_check: TT: PASS
    liberty_check: FF: PASS

The ring clock
--------------

Every arc of the ring clock is shifted the same way, the model's clock late.
``ring_clk_in`` enters at the south edge and drives two tree buffers directly,
at 65 um and at 119 um. On the routed database the port sees 12.1 fF of wire
and 16.8 fF in all (17.6 and 22.3 fF estimated on the clock-tree database).
The model can only give the pin that total as one lumped capacitance, and a
driver's delay into it is longer than into the resistive wire, which shields
much of its capacitance. On the clock-tree database BUFx4 took 31.8 ps into
the lumped pin, while on the layout's wire the edge reached the ring
registers only 23.5 ps later than an ideal edge. ``clk`` drives its trunk
buffer 5 um from the pin, and its arcs agree within 1.5 ps.

To confirm this, we put a BUFx16f_ASAP7_75t_SL at the ``ring_clk_in`` pin of
a copy of the clock-tree database (build/views_dev/input/4_cts_ring_buffer.odb,
made by hand, not by the flow) and ran the same commands. The pin's
capacitance fell to 2.7 fF and the check passed at all three corners, with
every arc within 1.5 ps. We also ran the check at SS with its driver and load
changed in a copy of scripts/liberty_check.py, as a probe of other points of
the tables:

.. list-table::
   :header-rows: 1

   * - database
     - driver, load
     - worst on clk
     - worst on ring_clk
   * - routed
     - BUFx2_ASAP7_75t_L, 20 fF
     - +2.5 ps
     - +10.8 ps (3 arcs over)
   * - routed
     - BUFx12f_ASAP7_75t_L, 1 fF
     - +0.8 ps
     - +4.8 ps
   * - clock tree
     - BUFx2_ASAP7_75t_L, 20 fF
     - +2.6 ps
     - -19.5 ps
   * - clock tree
     - BUFx12f_ASAP7_75t_L, 1 fF
     - +0.8 ps
     - +6.0 ps
   * - clock tree, with the ring clock buffer
     - BUFx2_ASAP7_75t_L, 20 fF
     - +2.6 ps
     - +2.6 ps

The ring-clock error grows as the driver weakens, as a lumped capacitance
predicts. On the routed block it stays within the limit with the
specification's BUFx4, 2 ps short of it at SS, but a weaker driver on
``ring_clk_in`` takes it over. A buffer at the ring clock pin in the
clock-tree step, as ``clk`` has, would remove the cause. The models cannot
correct it without fitting the pin to one driver, and we have not done that.

Shown to fail
-------------

tests/cases/liberty_broken_arcs.tcl now shifts every point of the
``blk_data[0]`` setup table by 20 ps and removes the ``blk_data[1]`` hold arc,
in the late and the early model alike. On the routed models the check exits
with 1 and names both::

    FAIL  blk_data[0] rise, setup to clk rise: model -64.5 ps, layout -83.2 ps, +18.8 ps
    liberty_check: SS: FAIL  no arc in the model for blk_data[1] rise, hold to clk rise (149.1 ps in the layout)

Not run or not covered
----------------------

* ``make views`` was not run, and the GDS was not copied. The LEF, netlist
  and mode SDC files were not made again, because their scripts did not
  change.
* The check compares one slew (BUFx4 into the model's pin) and one load
  (5 fF) at each arc. Two other points were probed at SS only, as above, and
  the rest of each table was not compared with the layout. The setup and hold
  tables add the clock's latency shift to the data slew's effect, which was
  not checked point by point.
* With ``VIEWS_CLOCKS=ideal`` (a database without a tree), the check on the
  placed database failed on every clock-to-output arc by up to 5.7 ns,
  because the model's clock-tree-path arcs hold the unbuffered clock net's
  delay. That mode was not used for the models here and was not fixed.
* The models describe the functional mode only. Shift and ring mode have no
  model, and ``scan_en`` has no arc.
