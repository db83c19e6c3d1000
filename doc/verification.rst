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
       activity for power. Writes are made in slots 17 to 21 of every block,
       so all 140 results carry the window-change flag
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
       window write in the first cycle after; a ring write followed by a
       four-cycle core reset whose ``rst_n`` falls at each ``clk`` cycle from
       5.0 to 39.7 ns after the ring edge, each followed by a block (40
       blocks: the write while ``req`` is high or the core still holds its
       acknowledge, 28 of them, lambda 16 for the 12 later ones)
   * - ``ring_reset``
     - ring resets with packets in the stage, with a transfer open and with a
       write pending; a packet in the first cycle after; overlapping resets
       with the acknowledge held high; ring resets alone placed 1 to 11 ring
       cycles after write A, with ``clk`` gated to one edge in 45 cycles
       (40 ns) and with ``clk`` stopped after the core copied A, and write B
       on the first ring cycle after each reset, which the next block must
       use
   * - ``long_reset``
     - two ring writes during a 250-cycle core reset; the sweep of
       ``core_reset`` with 20-cycle resets (40 blocks); a write that waits on
       an acknowledge held through a 100-cycle core reset; a write at the
       second ring edge at which the node sees the core out of reset
   * - ``cold_start``
     - lambda written in ring mode before ``clk`` has ever run (an order
       outside the bring-up rules of the integration notes), ``rst_n`` low
       for exactly four cycles, then a block that must use it
   * - ``window_race``
     - window writes before, between and after a block's pairing and
       refinement reads, including reference 1 rows rewritten at slots 17 to
       21; the blocks with a write made at slots 17 to 21, 46 of the first
       52, carry the window-change flag. The blocks with ``L`` from 4334 to
       6914 are the flag's own groups: one write made at ``L + 17``, one at
       ``L + 21``, and one at each edge from ``L + 17`` to ``L + 21`` (flag
       set); writes made at ``L - 1``, ``L`` and ``L + 32``, the nearest free
       edges outside, and two offered at ``L + 22`` and ``L + 23`` that wait
       out the refinement reads (flag clear); nine blocks 48 cycles apart,
       flagged and unflagged on each slot counter, the unflagged ones with
       writes at their own ``L`` and at ``L + 40``; a full queue taken at
       ``L + 10``, ``L + 11``, ``L + 18`` and ``L + 19`` and made at
       ``L + 17`` to ``L + 20``; an insert and a clear taken at ``L + 16``,
       so that they reach the tables in slots 17 to 21 (flag clear); a write
       made at ``L + 40``, which is slot 20 of a block that ends at ``L + 20``
       and is dropped, with neither this block nor the next one at ``L + 48``
       flagged; reset edges from ``L + 32`` after a write at ``L + 18``; a
       segment taken at ``L + 16`` and a first reset edge at ``L + 17``, where
       it would be written, then a block that pairs on that segment and must
       see its old pixels; reset edges from ``L + 58`` after a write at
       ``L + 21``. Each reset holds ``rst_n`` low for at least four cycles
       and is followed by a block from the first edge after it. On the model
       the generator checks the edge at which every write is made, that
       exactly the listed writes are made between each block's ``L`` and its
       result, each block's flag, and the first reset edge. In all, 77
       results, 56 of them flagged

tests/test_model.py holds 37 hand-worked checks of the model (costs, ties,
code lengths, table timing, the window-change flag, the lambda crossing
through each reset and the reset order rules) and is seen to fail when the
tie rule or the insert timing of the model is broken. The three checks of
the flag have not yet been seen to fail on a broken model.

The model follows the lambda crossing edge by edge. The core's acknowledge
has no reset, so its power-up value is unknown: the model then runs both
values side by side until they reach the same state, and stops with an
error if a block's lambda differs between them. It also stops on a copy of
a shadow that changed since the core's previous edge, and on a timeline that
breaks the reset order rules of the integration notes (section Resets).

The crossing groups of ``core_reset``, ``long_reset`` and ``ring_reset``
were run on a scratch copy with release 1.3's ``bme_ring`` (commit c01afee)
and the new cases: ``core_reset`` fails with 6 mismatches (lambda 16 where
the write is expected, for resets falling 24.6 to 29.0 ns after it),
``long_reset`` stops at 10 mismatches in its sweep, and ``ring_reset`` fails
with 8 (the overlapping group, and the old node keeping A where B is
expected in every slow-clock and stopped-clock group). The other nine runs
pass there.

``signoff run signoff/bme.toml --only lock,design,bench -j 4`` on the working
tree after commit b929fd9, with the regenerated ``window_race``: lock, design
and bench pass, all 12 runs give ``BENCH PASS``, latency 60 cycles and block
interval 48. On a copy of the RTL with ``&& !rst`` taken out of the loader's
write strobe (``pixel_write`` in ``bme_win_load``), the bench's own
simulation passes the other 11 runs and fails ``window_race`` with one
mismatch, at core cycle 6706: the block after the reset at ``L + 17``
reports a reference 0 pairing SAD of 2679 for 2037. With the cases of commit
b929fd9 the same copy passed all 12 runs. On the regenerated cases,
coverage and mutants ran in the release run release_13 (commit 9cacfed),
with the same figures as below: 546 of 546 lines, 188 of 189 branches, 28 of
30 mutants and 20 of 20 in control logic, with the same two survivors.

Mutants and coverage
--------------------

``signoff run signoff/bme.toml --only lock,design,bench,coverage,mutants``
on the cases of commit ac492a3, which repaired the lambda crossing: lock,
design and bench pass. The runs cover 100% of the lines (552 of 552) and
99.48% of the branches (193 of 194; the one not covered is the ``else`` at
line 115 of bme_hash_table.sv). 28 of 30 mutants over all modules are
caught, and 20 of 20 in control logic, one of them proved equivalent. The
three drawn in the crossing are caught. Five mutants of the crossing made
by hand were run on the bench as well; the one that survived the first
cases (the request falling only once the node sees the core out of reset)
is caught by the last group of ``long_reset``. The two survivors are the
same as at commit e19faae:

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

The ``flag`` task (``make flag-proof``) proves the timing of the
window-change flag on the design alone, also with PDR and with the same cuts,
so the loader's write strobe is a free input in every cycle. Whenever a
pixel write falls in a gap (``u_ctrl.window_write`` high), ``result_load``
is low and the other slot counter reads 0. So the flag register is never set
and cleared at one edge, and a write in a gap belongs to one block.

Each proof but ``flag`` has a partner task on an input that is known to be
wrong, and each of those fails. With the registers stuck at 0 instead of 1,
the mutants' copies disagree with the design's inside the windows, and bounded
model checking from the start of zeros finds it. A spacing of 49 slots fails
with two blocks exactly 48 slots apart. The ``flag`` task was run once on a
copy of the RTL whose gap runs from slot 17 to 60 and failed at step 123: slot
counter 1 is at 59 with a pixel write while counter 0 is idle, so
``window_write`` and ``result_load`` are high together. It was also run once
with its assertions replaced by a constant failure, which fails at step 27
with ``window_write`` high, so the proof does not hold vacuously.

.. list-table::
   :header-rows: 1

   * - task
     - checks
     - result on the working tree after commit b929fd9
   * - ``schedule``
     - blocks in flight 48 slots apart
     - proved by PDR, 8 s
   * - ``schedule_49``
     - 49 slots apart (wrong)
     - fails at step 116, 2 s
   * - ``flag``
     - no pixel write in a gap meets a result load, and the other counter
       is idle then
     - proved by PDR, 7 s
   * - ``row_best_valid``
     - the mutant stuck at 1
     - proved by 12-step induction, 40 s
   * - ``row_best_valid_0``
     - stuck at 0 (wrong)
     - fails at step 47, the winners differ, 261 s
   * - ``difference_slot``
     - the mutant stuck at 1
     - proved by 12-step induction, 36 s
   * - ``difference_slot_0``
     - stuck at 0 (wrong)
     - fails at step 25, the margins differ, 69 s

The seven tasks ran as separate sby calls, four at a time, so the times are
wall-clock times on a shared machine. At commit e19faae the six older tasks
gave the same outcomes, failing at the same steps.

The proofs leave these out:

* Starts other than all zeros. The bench and the gate-level runs cover
  random starts in simulation only.
* Scan shift. ``scan_en`` is held at 0, as in the sign-off checks, because in
  the RTL it only opens the clock gates.
* Undefined values, such as an index past the end of an array, read as 0 in
  both designs.
* The netlists. The proofs compare RTL with RTL.

Crossing proof
~~~~~~~~~~~~~~

tests/formal/crossing.sby (``make crossing-proof``) proves ``bme_ring`` alone
on two free clocks under one global clock, with power-up values free and a
first synchronizer stage that may keep its old value when its input has just
changed (tests/formal/crossing_sync.sv stands in for ``bme_sync`` and
``bme_reset_sync``). The reset order rules of the integration notes (section
Resets), three of which were found by the proof itself (each, taken out,
gives a counterexample), are its assumptions. It checks four properties: no
core copy reads a shadow that changed since the core's previous edge; the
shadow changes only while the core is in reset or the handshake is idle; after 26 quiet rounds of
both clocks lambda equals the newest write that no reset dropped; and a
request falls only after the core has copied its transfer. Each is proved by
PDR, unbounded, from power-up (with both resets), from rest with both
resets, and from rest with either reset alone. The newest-write property
is proved with three lemmas on the pending register and the shadow. The same
checks on release 1.3's node (commit c01afee) fail, as the tasks marked
``bad`` expect. ``make crossing-proof`` in a clean clone of commit 34db758
passed every task, one at a time on one thread each beside an eight-thread
layout run, in 20 min 4 s; the longest were the newest-write property with
a ring reset alone (384 s) and from power-up (340 s). Without the three
added rules the proofs from power-up and with both resets fail, and the
proofs with one reset alone still hold.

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
