Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second review, also on
paper, followed with three more cases. Each finding below held for the plan as
it stood. The table gives the failing case, its severity, the fix taken into
the specification (or the reason for none), and the bench run or sign-off
check that covers it. Bench runs are named by their ``+case`` argument.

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
       free; sign-off's modes fix them by case analysis.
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
     - The acknowledge is ANDed with the ``rst_n`` pin ahead of the node's
       synchronizer, and ``rst_n`` must stay low for at least four ``clk``
       cycles with ``clk`` running.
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
