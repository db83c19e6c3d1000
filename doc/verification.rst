Verification
============

The reference is model/bme_model.py, a Python model of the block at its
ports written from the specification and the interface description, exact to
the cycle and to the bit. It runs both clocks on one picosecond timeline and
stops with an error wherever an output would depend on something undefined
(an unwritten window pixel, a table before its first clear, a domain before
its reset). model/gen_cases.py drives it with directed and random traffic and
writes each run's inputs and expected outputs to tests/cases/NAME.core (one
line per core cycle) and NAME.ring (one line per ring cycle). The files are
generated and committed with their generator; ``make cases`` writes them
again, byte for byte.

The testbench tb/bme_tb.sv plays one run, selected by ``+case=NAME``. It
builds both clocks on the run's timeline (the core period from
``+period_ns``, the ring clock at 10 ns with an offset chosen so that no ring
edge meets a core edge), drives the inputs between edges, and compares every
judged output in every cycle: the readies, ``res_valid``, ``res_data`` (zero
when not valid) and the ring outputs. It measures the latency of every
result from the block's last beat and fails if it ever differs within a run.
The model and the bench were written from the documents by an author other
than the RTL's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - blocks every 48 cycles with both loader buses always valid; all nine
       hit combinations; gives ``FIGURE block_interval_cycles`` and the
       activity for power
   * - ``traffic``
     - random gaps, intervals, inserts, clears, window writes and ring writes
   * - ``ties``
     - flat areas, equal pairing SADs, exact cost ties between every offset
       and another position, lambda 0, 4, 6 and 255
   * - ``edges``
     - x 0 and 120, y 0 and 56, segment boundaries, offsets leaving the
       window, clamped headers, entries outside the window; every offset
       winning once in each phase with lane differences of 128 or more
   * - ``table``
     - inserts to one bucket, inserts racing lookups on one bank, headers
       holding an insert back, clears with lookups behind them in low and high
       words, clears against inserts
   * - ``drops``
     - intervals of 40, 47, 48 and 49 cycles, blocks cut short by a header,
       stray rows, idle gaps
   * - ``ring``
     - every hop count, bursts into one node (the newest wins), lambda
       changes across a block's last beat
   * - ``core_reset``
     - core resets with blocks in flight and both buses valid; a header and a
       window write in the first cycle after
   * - ``ring_reset``
     - ring resets with packets in the stage, with a transfer open and with a
       write pending; a packet in the first cycle after
   * - ``long_reset``
     - two ring writes during a 250-cycle core reset
   * - ``cold_start``
     - lambda written in ring mode before ``clk`` has ever run, ``rst_n`` low
       for exactly four cycles, then a block that must use it
   * - ``window_race``
     - window writes before, between and after a block's pairing and
       refinement reads, including reference 1 rows rewritten at slots 17 to
       21

tests/test_model.py holds eleven hand-worked checks of the model (costs,
ties, code lengths, table timing) and is seen to fail when the tie rule or
the insert timing of the model is broken.

Mutants and coverage
--------------------

``signoff run signoff/bme.toml --only coverage,mutants`` on the RTL of the
bench's last change: coverage passes its bars, and 28 of 30 mutants over all
modules and 20 of 20 in control logic are caught. Two mutants survive:

* ``u_cost.row_best_valid`` stuck at 1. The extra compares it adds use a row
  minimum that has already been merged into the running minimum, so the
  winner is unchanged.
* ``u_pair.difference_slot`` stuck at 1. It moves an early pairing decision
  that the decision at slot 21 overwrites before anything reads it.

Both were argued unobservable at the ports by reading the RTL and by
simulation (every reset slot of a block, and four extra random full-rate
runs). Neither has been proved equivalent, and the sign-off tool's own proof
attempt did not decide them.
