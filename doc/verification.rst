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
The model and the bench were written from the documents, not from the RTL.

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

``signoff run signoff/bme.toml --only mutants`` and ``--only coverage`` at
commit e19faae: the runs cover 100% of the lines and 99.5% of the branches,
and 28 of 30 mutants over all modules and 20 of 20 in control logic are
caught. The draw and every verdict are the same as before that commit, which
only narrowed the cost stage's length registers. Two mutants survive:

* ``u_cost.row_best_valid`` stuck at 1. The held row minimum is then
  compared with the phase winner in every cycle, and row 0's is loaded in
  every cycle, not only in the cycle after a lane row is done.
* ``u_pair.difference_slot`` stuck at 1. The pairing unit then also decides
  after the eighth row of candidate slot 0, at slot 13, and the real
  decision at slot 21 overwrites it.

The sign-off tool's own proof attempt does not decide either one, so both
stay survivors in its report. ``make mutant-proofs`` proves both equivalent
to the design at the ports.

Mutant proofs
~~~~~~~~~~~~~

tests/formal/mutants.sby reads the RTL as Yosys does and builds the design
next to a copy in which the mutant's register output is tied to 1. The
ring, the window, the window loader and the hash table are cut out. Their
outputs become inputs that both designs share and their inputs become
outputs that both must drive alike, so the SRAM contents need no model.
Clock gates become enables of ``clk``. Both designs start from zeros, as in
the sign-off tool's own mutant proofs, and then see the same inputs in every
cycle, resets included.

Every register of the mutant that has a partner of the same name in the
design is computed in each cycle from the design's registers and must equal
its partner, and so must every port. Only the registers that a mutant sets
apart for a while keep a copy of their own. For ``row_best_valid`` that is
the phase winner (``best_cost``, ``best_vector_cost``, ``best_column``,
``best_row``). For ``difference_slot`` it is the pairing decision with its
margin and slot 0 SAD, and the refinement shifts that are registered from it
in every cycle. tests/formal/harness.sv states when the copies must agree:

* The phase winners agree from slot 37, after phase A's first row merge, to
  the result at slot 59. Between merges (slots 39 to 51 and 55 to 59) the
  held row minimum is never below the winner, so the mutant's extra compares
  load nothing.
* The pairing decisions agree from slot 22, when the cost and refinement
  units first read them, to the end of the block. Their margins and slot 0
  SADs agree from slot 15, after the first row of candidate slot 1.

With the register pairs these statements are 12-step inductive, and
yosys-smtbmc proves them by k-induction. Both proofs assume that two blocks
in flight are at least 48 slots apart. The ``schedule`` task proves that on
the design alone with ABC's PDR.

Each run has a partner on an input that is known to be wrong, and each of
those fails. With the registers stuck at 0 instead of 1, the mutants' copies
disagree with the design's inside the windows, and bounded model checking
from the start of zeros finds it. A spacing of 49 slots fails with two
blocks exactly 48 slots apart.

.. list-table::
   :header-rows: 1

   * - task
     - checks
     - result at commit e19faae
   * - ``schedule``
     - blocks in flight 48 slots apart
     - proved by PDR, 10 s
   * - ``schedule_49``
     - 49 slots apart (wrong)
     - fails at step 116, 6 s
   * - ``row_best_valid``
     - the mutant stuck at 1
     - proved by 12-step induction, 108 s
   * - ``row_best_valid_0``
     - stuck at 0 (wrong)
     - fails at step 47, the winners differ at slot 37, 330 s
   * - ``difference_slot``
     - the mutant stuck at 1
     - proved by 12-step induction, 107 s
   * - ``difference_slot_0``
     - stuck at 0 (wrong)
     - fails at step 25, the margins differ, 201 s

The proofs leave these out:

* Starts other than all zeros. The bench and the gate-level runs cover
  random starts in simulation only.
* Scan shift. ``scan_en`` is held at 0, as in the sign-off checks, because in
  the RTL it only opens the clock gates.
* Undefined values, such as an index past the end of an array, read as 0 in
  both designs.
* The netlists. The proofs compare RTL with RTL.

Netlist against RTL
-------------------

The rtl sign-off check proves every point on the routed netlist of run
release_11: 8,510 of 8,510 next states, with no ``[[retimed]]`` entry and none
left to random cycles. Up to release 1.0, 148 or 149 points, all ``row_sum``
registers of the refinement array and the pairing unit, rested on 20,000
random cycles. Flattened before ``alumacc``, ``wreduce`` had narrowed the first
partial sum of each row but left its reader with explicit zero bits, so the
sum's eight-operand tree no longer matched the RTL's. The synthesis hook
flow/scripts/synth_canonicalize.tcl narrows both modules before flattening
(runs/equiv_row_sum.rst).
