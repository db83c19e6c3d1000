Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second review, also on
paper, followed with three more cases. Each finding below held for the plan as
it stood. The table gives the failing case, its severity, the fix taken into
the specification (or the reason for none), and the bench run or sign-off
check that covers it. Bench runs are named by their ``+case`` argument.

Release 1.3 turns result bit 127, reserved under R7, into the window-change
flag (specification, section Window-change flag). That change is later work
on the architecture. It was reviewed in full (RTL, model, bench cases and
documents) by one reviewer who had no part in it, and the review found no
serious fault. Its seven minor findings are rows F1 to F7. Rows W1 to W5 are
cases of the flag worked through the RTL and the documents by the documents'
writer ahead of that review, so they are not review findings. Where a case
does not fail, the fix column gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A clear walks one word a cycle, so a header 32 cycles after a clear of
       its reference hits an entry near word 200 that the clear has not
       reached. A header right after a core reset reads a stale entry.
     - serious
     - Lookups in a reference find nothing while its clear runs, and
       ``win_hash_ready`` stays low, so a clear is seen by every header taken
       at or after its edge. The same clear runs after every core reset.
     - ``table``, ``core_reset``
   * - R2
     - With the ring clock stopped in ``func``, the ring flops and the lambda
       crossing are timed only in a secondary mode.
     - serious
     - ``func`` runs both clocks and bounds the crossing with
       ``set_max_delay -ignore_clock_latency`` and a cut hold check. ``ring``
       is bring-up configuration with the core clock stopped.
     - sign-off timing in all three modes; ``signoff run --early``
   * - R3
     - A ready registered high at the edge where the synchronized reset rises
       completes a handshake at the next edge, while every register takes its
       reset value, so the beat is lost.
     - serious
     - Each ready is its register ANDed with the inverted synchronized reset.
     - ``core_reset``
   * - R4
     - With ``scan_en`` held at 1, the timer passes no edge through a clock
       gate, so the flow never repairs hold on gated shift paths.
     - serious
     - The flow times one constraint file with ``scan_en`` and the resets
       free. Sign-off's ``shift`` mode fixes the resets by case analysis and
       times ``scan_en`` as a port, so the gates pass the clock there too.
     - shift-mode hold at the fast corner in the full sign-off run; the scan
       shift simulation
   * - R5
     - The locked ceiling of 100,000 cells lets the netlist grow to three
       times the estimate.
     - serious as reported
     - None to the limit, which is a ceiling at twice the estimate. The size
       is held by the cell count of the first synthesis and the choice of
       ``SAD_COLUMNS`` nearest 50,000 cells.
     - the cell-count run record; the utilization check
   * - R6
     - During a long core reset a second ring write to the same node was
       dropped, and the core ended with the first.
     - minor
     - A pending register takes a write that arrives while a transfer is
       open, the newest wins, and it is sent when the transfer closes.
     - ``ring``, ``long_reset``
   * - R7
     - The listed result fields fill about 125 of 128 bits, so a result with
       no constant bit cannot be built.
     - minor
     - Each reference's winning pairing slot was added; bit 127 is reserved,
       tied low, and listed as a constant output with that reason.
     - the structure check of the full sign-off run
   * - S1
     - In ring mode at bring-up, the core's acknowledge flop powers up at 1
       before ``clk`` has run. The node leaves its reset, takes a write,
       sees the stale acknowledge and drops its request, so the core never
       takes the write and keeps lambda at its reset value.
     - serious
     - The node reads ``rst_n`` through a synchronizer of its own. A ring
       reset at an edge where it sees the core in reset clears the node's
       handshake and sets the shadow to 16, so a power-up acknowledge that
       the core takes after its reset finds 16 or the waiting write.
       ``rst_n`` must stay low for at least four ``clk`` cycles with ``clk``
       running, and ``rst_ring_n`` rise only after a ring edge that follows
       the third ``clk`` edge with ``rst_n`` low (integration notes, section
       Resets).
     - ``cold_start``
   * - S2
     - At the full block rate a block is always in flight, so upstream cannot
       keep from rewriting window rows that a block uses, and the plan gave
       no outcome for such a write.
     - serious
     - The outcome is defined: every read of a block sees the window as it is
       at its own edge, so a segment written between the pairing and the
       refinement reads is seen by the later reads only. The model follows
       this cycle by cycle.
     - ``window_race``
   * - S3
     - A clear taken behind unfinished inserts was either seen late by a
       header or left the later insert's entry valid.
     - serious
     - One table operation at a time: ``win_hash_ready`` stays low until an
       insert has written its word, so a clear is never taken behind an
       unfinished insert, and starts at once when taken.
     - ``table``
   * - W1
     - A pixel write at ``L + 17`` while the other slot counter is at its
       result slot (59), so that one edge both sets and clears the shared
       flag, or a flag set for one block ends up in the other's result.
     - does not fail
     - None needed. The other block would have ended at ``L - 42``, which the
       accept rule drops. At edges ``L + 17`` to ``L + 21`` the other counter
       is idle: the block before loaded its result by ``L + 11``, and the next
       block opens its gap at ``L + 65`` at the earliest, six edges after this
       block's result load at ``L + 59``.
     - the ``flag`` proof (no write in a gap meets a result load, and the
       other counter is idle then); ``window_race`` (nine blocks at the full
       rate, flagged and unflagged on each counter)
   * - W2
     - A core reset whose first reset edge is the edge at which a write would
       be made in a block's gap (``L + 17`` to ``L + 21``).
     - does not fail
     - None needed. At a reset edge the loader's write strobe is held low and
       its queue emptied, and the flag, both slot counters and the result
       register are cleared, so the write is not made and the block gives no
       result.
     - ``window_race`` (first reset edge at ``L + 17`` with a segment queued,
       added for F3; resets from ``L + 32`` after a write at ``L + 18`` and
       from ``L + 58`` after one at ``L + 21``)
   * - W3
     - A flagged block whose result never comes leaves the flag set for the
       next block. A core reset drops it, also one whose reset edges start at
       ``L + 58``, so that the result load at ``L + 59`` falls on a reset edge.
     - does not fail
     - None needed. The first reset edge clears the flag. A block that the
       accept rule drops never gets a slot counter, so it has no gap and sets
       nothing.
     - ``window_race`` (after the first two of its three resets an
       unflagged block, and after the last a block flagged by its own write
       followed by an unflagged one; a write in the would-be gap of a dropped
       block, added for F4)
   * - W4
     - Upstream that keeps its writes off edges ``L + 17`` to ``L + 21``
       still gets flagged blocks: a write taken into an empty queue at any
       edge from ``L`` to ``L + 16`` waits out the pairing reads and is made
       at ``L + 17``.
     - minor
     - The interface description (section Window writes) states the flag by
       the edge at which a write is made and gives the edges at which it is
       taken, ``L`` to ``L + 20`` into an empty queue, with an example. A
       write taken at ``L + 21`` is made at ``L + 32`` and sets nothing.
     - ``window_race`` (writes made at ``L - 1``, ``L`` and ``L + 32``,
       writes offered at ``L + 22`` and ``L + 23``, a full queue drained at
       ``L + 17`` to ``L + 20``)
   * - W5
     - With ``win_pix_valid`` always high at the full block rate a write is
       made in every gap, so every result carries the flag, whether or not
       the write touched a segment that the block reads. The model's expected
       results for ``workload`` flag all 140 blocks.
     - minor
     - None in the block, since the flag is defined for any pixel write. A
       loader that wants unflagged blocks must have its writes made at edges
       ``L`` and ``L + 32`` to ``L + 47`` of each block, 17 of every 48 at
       the full rate, against the 22 free edges. The integration notes
       (section Latency and upstream rules) say so, see F6.
     - ``workload``
   * - F1
     - The verification description and rows W1 to W5 named a bench run
       ``window_change``, which does not exist. The bench takes at most
       twelve runs, so the flag's groups are in ``window_race``.
     - minor
     - Both name ``window_race`` and its blocks with ``L`` from 4334 on, and
       give its figures as regenerated: 77 results, 56 of them flagged. At
       commit b929fd9 it gave 74 results, 56 flagged, where the description
       still said 46 of 52.
     - ``window_race``
   * - F2
     - The verification description said that coverage and mutants had not
       been run since the flag was added. They had, at commit b929fd9.
     - minor
     - The verification description (section Mutants and coverage) gives
       that run: lines 100% (546 of 546), branches 99.471% (188 of 189),
       mutants 28 of 30 over all modules and 20 of 20 in control logic, with
       the same two survivors, both proved equal to the design at the ports.
     - ``signoff run --only lock,design,bench,coverage,mutants`` at commit
       b929fd9; the mutant proofs
   * - F3
     - No run has a core reset whose first reset edge is the edge at which
       the loader queue's head would be written. With ``&& !rst`` taken out
       of the loader's write strobe (``pixel_write``), all 12 runs passed.
     - minor
     - ``window_race`` gained a group: a segment taken at ``L + 16``,
       ``rst_n`` low from cycle ``L + 15`` for four cycles so that the first
       reset edge is ``L + 17``, where the segment would be written, then a
       block from the first edge after the reset that pairs on that segment,
       whose new pixels differ from the old. The generator checks each of
       these edges. The same RTL copy now fails ``window_race`` (reference 0
       pairing SAD 2679 for 2037).
     - ``window_race``
   * - F4
     - No run has a write made at edges ``D + 17`` to ``D + 21`` of a block
       ``D`` that the accept rule drops, so a slot counter started by a
       dropped block would go unseen.
     - minor
     - ``window_race`` gained a group: an accepted block ``A``, a block
       ending at ``A + 20`` and dropped, a write made at ``A + 40``, and an
       accepted block at ``A + 48``, neither of them flagged. The interface
       description (section Window writes) states that a dropped block has
       no gap.
     - ``window_race``
   * - F5
     - The last reset of the flag's groups held ``rst_n`` low for three
       cycles, and the model check of a flagged block dropped by a core reset
       held it for two, against the four cycles that the interface requires
       (S1).
     - minor
     - Both hold it low for four cycles, with the next header at the first
       edge after the reset, six cycles after ``rst_n`` falls.
     - ``window_race``; tests/test_model.py
       (``test_core_reset_drops_a_flagged_block``)
   * - F6
     - The integration notes (section Latency and upstream rules) said that
       fetch may reload rows at the full block rate and never mentioned bit
       127. At the full rate with writes always pending every block is
       flagged (``workload``, 140 of 140 results).
     - minor
     - The section gives the meaning of bit 127, that a write taken into an
       empty queue at ``L`` to ``L + 20`` flags the block, and that writes
       made at ``L`` and at ``L + 32`` to ``L + 47`` do not.
     - ``workload``, ``window_race``
   * - F7
     - The sign-off configuration of the odd copies of the stack still
       allowed ``res_data[127]`` as a constant output, an allowance that the
       main configuration dropped at commit b929fd9.
     - minor
     - The odd configuration is written from the main one by
       ``make odd-config``. In the working tree after b929fd9 it has been
       written again and no longer has the allowance, and it differs from the
       main one in its sources lines alone, as ``make odd-config-check``
       requires.
     - ``make odd-config-check``
