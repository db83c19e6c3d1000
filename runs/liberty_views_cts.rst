Hand-off views and the Liberty check on the clock-tree database
===============================================================

No routed database existed when the views flow was written, so we built the
views from the clock-tree database of the current routing run
(``4_cts.odb``, after the post-CTS repair, whose own log gives
``wns max -79.41`` and ``worst slack min 9.19``), with the constraints and
views scripts of commit 07d9502 and the check scripts that land with this
record. The database has scan and a built tree but no
wires, so parasitics were estimated from placement and written out as the
SPEF of each corner. Every figure below rests on those estimates and on the
typical-only SRAM view, so all of them are estimates. Four threads
throughout::

    V=build/views
    make -f flow/views.mk VIEWS_ODB=$V/input/4_cts.odb VIEWS_SPEF= views-models
    make -f flow/views.mk VIEWS_ODB=$V/input/4_cts.odb VIEWS_SPEF= \
        $PWD/$V/bme.lef $PWD/$V/bme_func.sdc $PWD/$V/bme_ring.sdc $PWD/$V/bme_shift.sdc $PWD/$V/bme_pin_order.cfg
    make -f flow/views.mk VIEWS_ODB=$V/input/4_cts.odb VIEWS_SPEF= liberty-check
    make -f flow/views.mk VIEWS_ODB=$V/input/4_cts.odb VIEWS_SPEF= liberty-check-bad

The GDS was not copied, because this database has none, so ``make views``
itself was not run.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - three models and SPEF, one openroad session a corner
     - 187 s
   * - LEF abstract, netlist, three mode SDC files, pin order
     - 66 s
   * - ``liberty-check``, three corners (flat sessions 71 to 82 s, model sessions 7 to 8 s)
     - 257 s
   * - ``liberty-check-bad``, SS only
     - 87 s

The abstract has 33 VDD and 36 VSS pin shapes, all on M9, and the 465 signal
pins on M4 (437) and M5 (28). Reading the estimated SPEF gives 12 warnings
such as ``pin clk_trunk_0:1 not found``: the clock trunk's buffers and their
nets share the names ``clk_trunk_N``, so the SPEF reader takes the trunk
wires' nodes for instance pins. Both the model and the check read the same
SPEF, so the comparison is not affected, but the trunk wires are timed
without those nodes.

What the first models showed
----------------------------

The ring clock is forwarded to ``ring_clk_out`` as a generated clock on that
port. write_timing_model turned it into a rising_edge and a falling_edge arc
from ``ring_clk_out`` to itself, which OpenSTA refuses when it reads the
model::

    Warning 1212: .../bme_SS.lib line 224, timing group from output port.

The check then found no arc for the four edges of ``ring_clk_out``. With
``ring_clk_out`` as a virtual clock of the same name in the model constraints,
the arcs came from ``ring_clk_in``, but each edge arc also carried a table
for the wrong output edge (596 ps where the right one is 141 ps, and -4996 ps
on the falling edge). flow/scripts/views_forward.tcl now keeps the right
table of each edge and writes them as one combinational arc, which the
chip's timer can pass the clock through to the next copy.

The reset pins now carry a bound with hold cut instead of a port budget. The
models follow the constraints, so both resets have setup arcs only, and the
check applies the same exceptions to the layout.

Results
-------

Limit 10 ps on every arc, BUFx4_ASAP7_75t_L on every input and 5 fF on every
output, as for the port budgets. Worst difference, model less layout, and
the count over the limit:

.. list-table::
   :header-rows: 1

   * - arc kind
     - SS
     - TT
     - FF
   * - input setup (556 arcs)
     - -12.6 ps, 32 over
     - -9.9 ps, 0 over
     - -7.5 ps, 0 over
   * - input hold (550 arcs)
     - +11.8 ps, 18 over
     - +9.3 ps, 0 over
     - +7.2 ps, 0 over
   * - clock to output, late (320 arcs)
     - +20.5 ps, 36 over
     - +15.1 ps, 30 over
     - +11.8 ps, 30 over
   * - clock to output, early (320 arcs)
     - +103.6 ps, 320 over
     - +73.1 ps, 320 over
     - +55.1 ps, 320 over

The check fails at every corner. Arcs to ``clk`` alone stay within 2.2 ps
for setup and hold and within 10.6 ps for the late clock to output (6 over
at SS). The misses have three causes.

* Every arc of the ring clock is shifted the same way, by about 12 ps at SS
  and 7 ps at FF. The model gives ``ring_clk_in`` a lumped capacitance,
  while in the layout the driver sees the wire to the first tree buffer. A
  probe at SS with ideal clock edges at both clock pins (data inputs still on
  BUFx4) brought setup and hold on both clocks within 5.7 ps.
* The late clock to output is 3 to 11 ps high on ``clk`` and 10 to 21 ps on
  the ring clock. write_timing_model times the path with no load on the port
  and adds the port driver's table for the load, and in the probe with ideal
  clock edges the late arcs came out 10 to 15 ps high.
* A model holds one delay per arc, the late one, which the chip's timer will
  also use for hold at the receivers. The layout's early arrival lies 24 to
  36 ps below the model at SS on nine outputs in ten (16 to 22 ps at FF), 41
  to 49 ps on some ``scan_out`` bits, and 74 to 104 ps on ``win_hash_ready``
  and ``win_pix_ready``, which are registers ANDed with the synchronized
  reset. An early model of each corner, read with ``read_liberty -min``,
  would carry it. We have not written one.

Shown to fail
-------------

tests/cases/liberty_broken_arcs.tcl adds 20 ps to the setup of
``blk_data[0]`` (rising input) in bme_SS.lib and removes the hold arc of
``blk_data[1]``. The check exits with 1 and names both::

    good model:  pass  blk_data[0] rise, setup to clk rise: model -142.0 ps, layout -141.3 ps, -0.7 ps
    bad model:   FAIL  blk_data[0] rise, setup to clk rise: model -122.0 ps, layout -141.3 ps, +19.3 ps
    liberty_check: SS: FAIL  no arc in the model for blk_data[1] rise, hold to clk rise (268.9 ps in the layout)

Not run or not covered
----------------------

* No routed database, no extracted SPEF and no GDS were used. All figures
  above must be taken again on the routed block.
* The models describe the functional mode. ``scan_en`` is held at 0, so it
  has no arc, and shift and ring mode have no model.
* 28 ports have no timing in either view, as expected: VDD, VSS, the tied
  result bit ``res_data[127]``, ``scan_en``, and the 24 unread bits of
  ``win_hash_data``.
* The check compares arcs at one input slew and one load, the
  specification's. Other slews and the other points of each load table are
  not compared.
