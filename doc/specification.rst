Battambang-ME specification
===========================

Battambang-ME is the bi-prediction motion search engine of one encoder pipe.
It takes one 8x8 luma block at most every 48 cycles, looks up its 32-bit hash
in two reference hash tables, checks up to two exact matches per reference by
SAD, refines the best pair jointly on a small grid of offsets, and returns the
best vector pair with its cost exactly ``LATENCY`` = 60 cycles after the
block's last beat. It is hardened as one flat ASAP7 macro, ``bme``, at
1.125 GHz (0.889 ns), with eight SRAMs, and the chip stacks eight copies
vertically.

Ports, formats and registers are listed in the interface description, which
also settles every case where two requests meet on one resource. This document
explains how the block works and why it is sized as it is.

Normal operation
----------------

Upstream first loads the two reference windows and their hash tables over the
window-load buses, then sends blocks. Each block is nine beats on the block
bus: a header with the hash, the co-located position and a 16-bit block
position, then the eight rows. A block is accepted when its eighth row arrives
at least 48 cycles after the last beat of the previous accepted block. Its
result leaves on the east edge in cycle ``L + 60``, where cycle ``L`` carried
the eighth row. Mode decision schedules against that fixed latency, so it never
depends on the data or on loader traffic.

Cycles are counted by the rising edge that ends them: an input driven during
cycle ``n`` is sampled at edge ``n``, and a register loaded at edge ``n``
drives its output during cycle ``n + 1``. Slot ``s`` of a block is edge
``L + s``.

Example: a block whose eighth row is sampled at edge 1000 reads its pairing
rows at edges 1001 to 1016, its refinement rows at edges 1022 to 1031, and
drives ``res_valid`` high during cycle 1060. The next block may end at edge
1048 at the earliest, which gives 23.4 M blocks/s at 1.125 GHz.

Search
------

Lookup
~~~~~~

The header's hash selects bucket ``hash[8:0]`` (bank ``hash[8]``, word
``hash[7:0]``) in both references. A bucket holds two ways. A way matches when
it is valid, its check equals ``hash[31:16]`` and its position lies in the
window (x 0 to 120, y 0 to 56). Matching ways fill the reference's two
candidate slots in way order, and the hit count (0, 1 or 2) is returned in the
result. With no match, slot 0 holds the co-located position, so every
reference always has a candidate. An empty slot 1 is not evaluated.

Pairing
~~~~~~~

For each reference, each filled slot is scored by the plain SAD of the block
against the 8x8 reference area at the candidate position::

    sad = sum over r, c of | ref(x + c, y + r) - blk[r][c] |

The best candidate is the one with the smaller SAD, with ties going to slot 0.
Its SAD and slot number go into the result.

Joint refinement
~~~~~~~~~~~~~~~~

The refinement array scores bi-predicted positions with the averaged
prediction::

    sad_bi = sum over r, c of | ((m + f + 1) >> 1) - blk[r][c] |

where ``m`` is the moving reference and ``f`` the fixed one. With
``N = SAD_COLUMNS`` and ``h = floor(N / 2)``, the horizontal offsets are
``-h`` to ``N - 1 - h`` and the vertical offsets are -1, 0 and +1, so there are
``3 N`` positions. Position index ``i = (dy + 1) * N + (dx + h)``.

* Phase A moves reference 0 around its best pairing candidate ``(x0, y0)``
  while reference 1 stays at its best candidate ``(x1, y1)``.
* Phase B moves reference 1 around ``(x1, y1)`` while reference 0 stays at the
  phase A winner ``(x0 + dxA, y0 + dyA)``.

A position whose moving block would leave the window (x outside 0 to 120 or y
outside 0 to 56) is never chosen. Offset (0, 0) is always inside, so each
phase has a winner. In each phase the winner is the position of least cost;
among equal costs the lowest index wins. Phase B's centre is phase A's winner,
so the final cost is never above phase A's, unless a window write lands
between the pairing reads and the refinement reads (see the interface
description): phase A's fixed side comes from the pairing reads and phase B's
moving rows from the later reads. Such a block carries the window-change flag
in its result (see Window-change flag below).

Cost
~~~~

Vectors are relative to the co-located position: ``mv = position -
(xc, yc)``, with x in -120 to 120 and y in -56 to 56. Each component is
charged the length of its signed Exp-Golomb code::

    k = 2 v - 1 if v > 0, else -2 v
    len(v) = 2 floor(log2(k + 1)) + 1

so ``len(0) = 1``, ``len(+-1) = 3``, ``len(+-2) = len(+-3) = 5`` and
``len(+-120) = 15``. The cost of a position is::

    cost = sad_bi + ((lambda * (len(mv0x) + len(mv0y) + len(mv1x) + len(mv1y))) >> 2)

Lambda is the 8-bit value held in the core in cycle ``L`` (a write that lands
at edge ``L`` is used from the next block on). The longest codes are
``len(+-120) = 15`` and ``len(+-56) = 13``, so the largest vector term is
(255 x (15 + 13 + 15 + 13)) >> 2 = 3,570 and the largest cost
16,320 + 3,570 = 19,890, which fits the 15-bit field.

The result carries phase B's winning cost and ``sad_bi``, the two final
vectors, both pairing SADs and slots, the hit counts, lambda, the offsets
chosen in each phase and the window-change flag. The field map is in the
interface description.

Pipeline and schedule
---------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
     - slots
   * - block input
     - ``bme_block_in``
     - frames beats, checks the interval, two block buffers (receiving and
       working), lambda and candidates at the last beat
     - beats
   * - hash table
     - ``bme_hash_table``
     - lookup at the header with priority, insert read-modify-write, clear
     - header + 1 to 4
   * - window
     - ``bme_window``
     - four pixel SRAMs, the read schedule, loader writes in free slots
     - all
   * - window loader
     - ``bme_win_load``
     - two-entry pixel queue, registered readies
     - all
   * - control
     - ``bme_ctrl``
     - slot counters of the blocks in flight, the fixed latency, the
       window-change flag
     - 0 to 60
   * - pairing
     - ``bme_pair``
     - 16 row reads per reference, alignment, SAD, best candidate, capture of
       both reference 1 candidates
     - 1 to 21
   * - refinement
     - ``bme_refine``
     - the ``N x 3 x 8`` lane array, phases A and B
     - 22 to 56
   * - cost
     - ``bme_cost``
     - vector cost, minimum with rank, result formatting
     - per phase, 57 to 59
   * - ring node
     - ``bme_ring``
     - packet stage, lambda shadow, request and acknowledge
     - ring clock

Every pixel SRAM is read at slots 1 to 16 (pairing) and 22 to 31 (refinement)
of each block in flight, and at no other edge. Pairing read ``s`` (1 to 16)
reads row ``i = (s - 1) mod 8`` of slot ``k = (s - 1) div 8`` in both
references. Refinement read ``22 + j`` (``j`` = 0 to 9) reads row ``y0 - 1 +
j`` of reference 0 starting at pixel ``x0 - h``, and row ``y1 - 1 + j`` of
reference 1 starting at pixel ``x1 - h``, both taking ``N + 7`` pixels. Rows
and pixels are taken modulo the window, which only matters for positions that
are never chosen. Each read takes the even and odd SRAMs of the reference at
once, which gives 32 pixels from a 16-pixel boundary; the aligners pick the 8
(pairing) or ``N + 7`` (refinement) pixels needed.

Phase A uses the reference 0 rows as they are read and keeps all ten of them
for phase B's fixed side. In the same slots the reference 1 rows are read into
a buffer, so phase B runs from registers. The span of reads is 31 slots, so
the reads of two blocks 48 cycles apart never meet, and each SRAM has 22 free
edges in every 48 for loader writes. At the full block rate the loader can
write at least 20 pixel segments and complete 8 table inserts per interval;
with no blocks in flight it writes one segment per cycle.

The refinement lane computes ``|((m + f + 1) >> 1) - b|``. Each cycle one
moving row of ``N + 7`` pixels enters, with the fixed and block rows ``r``,
``r - 1`` and ``r - 2`` from three-deep delay lines, because moving row ``j``
serves vertical offset -1 at block row ``j``, offset 0 at row ``j - 1`` and
offset +1 at row ``j - 2``. The fixed rows fan out to every column, which is
the widest net group of the design.

The schedule as built:

.. list-table::
   :header-rows: 1

   * - step
     - slots
   * - pairing reads, align, difference, row sum, accumulate
     - 1 to 21 (decision at 21)
   * - refinement reads; reference 1 rows into the phase B buffer
     - 22 to 31
   * - phase A vector cost and accumulator preload
     - 22 to 24
   * - phase A lanes, row sums, accumulation, minimum
     - 24 to 38
   * - phase B vector cost and preload
     - 39 to 41
   * - phase B lanes, row sums, accumulation, minimum
     - 40 to 54
   * - spare
     - 55 to 58
   * - result register
     - 59, so ``res_valid`` is high in cycle ``L + 60``

Phase B takes its block rows into its delay lines by slot 47, so a block
buffer is free again 48 cycles after its block's last beat, and two buffers
(receiving and working) serve. The accumulators start from the position's
vector cost, with a flag that makes a position outside the window lose every
compare, so each accumulator ends holding the cost. The four spare cycles are
kept in the path to ``LATENCY``, which is the same for every block.

A lookup reads its banks at edge ``H + 1``, registers the SRAM data at
``H + 2``, matches the ways at ``H + 3`` and fills the candidate slots at
``H + 4``, so the candidates are ready well before the eighth row.

Window-change flag
~~~~~~~~~~~~~~~~~~

Edges ``L + 17`` to ``L + 21``, the block's gap, lie between its last pairing
read (``L + 16``) and its first refinement read (``L + 22``). No block reads
the window in a gap, so a queued pixel write is always made there, and it is
seen by the block's refinement reads but not by its pairing reads. Mode
decision needs to know, so that it can distrust such a block or search it
again, and the result carries a flag for it in bit 127.

The flag is one register in ``bme_ctrl`` (``window_change``). It is set at
every edge in a gap (either slot counter at 17 to 21) at which the loader
queue's head is written to one of the four pixel SRAMs, whatever the segment
holds. It is cleared at the edge at which the result is loaded (slot 59) and
at every reset edge, and the result loaded at that edge takes the flag as it
stood before the edge. Table inserts and clears never set it.

One register serves both slot counters because a result load always falls
between the gaps of two blocks. The block before ended at least 48 edges
earlier, so it loaded its result by ``L + 11``, and the block after opens its
gap at ``L + 65`` at the earliest, six edges after this block's load at
``L + 59``. During a gap the other counter is idle, and a write in a gap never
meets a result load at one edge. The ``flag`` task of the mutant proofs
proves both on the RTL, from a start of zeros and for any inputs
(verification description, section Mutant proofs). For the block of the
example under Normal operation (``L`` = 1000), a write made at edge 1019 sets
the flag, the result loaded at edge 1059 takes it and clears the register,
and a next block ending at edge 1048 has its gap at edges 1065 to 1069. A
core reset drops the blocks in flight and clears the flag with them.

Size
~~~~

``SAD_COLUMNS`` sets the number of horizontal offsets (3 to 7). Throughput and
the schedule do not change with it. The array has ``3 x N x 8`` lanes, 120 at
``N = 5``. The value is chosen at the first synthesis so that the cell count
comes nearest the estimate of about 50,000 cells, and the run that set it is
recorded in the run records.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - contents
   * - ``u_pix_r0_even``, ``u_pix_r0_odd``, ``u_pix_r1_even``,
       ``u_pix_r1_odd``
     - ``fakeram_256x128``
     - even and odd 16-pixel segments of each reference window, 64 rows by 4
       segments
   * - ``u_hash_r0_b0``, ``u_hash_r0_b1``, ``u_hash_r1_b0``, ``u_hash_r1_b1``
     - ``fakeram_256x64``
     - two banks per reference, 256 two-way buckets each

Segment ``s`` of row ``y`` is word ``4 y + s div 2`` of the even SRAM when
``s`` is even and of the odd one otherwise. Every SRAM is instantiated through
``bme_sram_256x128`` or ``bme_sram_256x64``, and its read data go straight
into a register. The kit gives only a typical view (clock to output 218 ps,
setup 50 ps), so sign-off derates the macros by 10% and every timing figure
that rests on them is an estimate. The window contents are undefined until
written. The tables are cleared by hardware after every core reset.

Clocks and resets
-----------------

``clk`` (0.889 ns) runs the core. ``ring_clk`` (10 ns, port ``ring_clk_in``)
runs the configuration ring node and is forwarded north on ``ring_clk_out``.
The two are asynchronous.

Lambda crosses from the ring to the core as held data. The node writes the
shadow register and raises a request; the core synchronizes the request with
two flops, copies the shadow once when it sees the synchronized request high
and returns the synchronized request as the acknowledge; the node synchronizes
the acknowledge with two flops and drops the request when it sees it high.
The transfer stays open until the node has seen the acknowledge low again. A
write that arrives while a transfer is open goes to a pending register, where
a newer write replaces it, and starts the next transfer when the open one
closes. No write is lost,
and the core always ends with the newest one. The pending register has no
reset, and the shadow changes only while the transfer is closed or both sides
are in reset, so it is stable while the core can sample it.

The core's acknowledge and request synchronizer have no reset, and the
acknowledge holds its value while the core is in reset, so a transfer that is
open when a core reset begins is still open, with the shadow unchanged, when
the reset ends. A ring reset clears the request only at an edge at which the
node sees the core in reset, through a two-flop synchronizer of its own on
the ``rst_n`` pin, and then also sets the shadow to 16. So at power-up, where
the core's acknowledge flop keeps its power-up value, or the value its first
edges load before the reset acts, until the core leaves its first reset, a
core that takes the shadow on that acknowledge finds 16, and a write in ring
mode either opens a transfer at once or, if that acknowledge is high, waits
in the pending register until the core has dropped it. ``rst_n`` must be held low for at least four ``clk`` cycles with
``clk`` running. The core is then in reset at four edges or more, whatever its
reset synchronizer held before, and the request synchronizer follows the
node's request before the reset ends.

Every register is a D flop with a synchronous reset or none, so that every
register can be a scan flop. Each domain synchronizes its own reset pin with
two flops, and the ring domain also synchronizes ``rst_n``. The pins are
asynchronous. If ``rst_n`` is low in cycle ``c`` the core is in reset at edge
``c + 2`` and after, and if it is high again in cycle ``d`` the last reset
edge is ``d + 1``. The ring domain behaves alike on its own edges.

A core reset alone drops the blocks in flight and the partial block, empties
the pixel queue and drops a table operation in progress, holds both readies
low, holds ``res_valid`` low and ``res_data`` at zero, returns lambda to 16,
and starts the clear of both tables when it ends. If the core's synchronized
request or its acknowledge is high when the reset ends, as it is whenever
``rst_n`` falls while the request is high, the core copies the shadow at its
first edge after the reset, so a write in transfer is not lost. A ring reset
alone drops the packet in its stage and the pending write and takes no write,
but lets an open transfer run to its end, so the core takes that write and
otherwise keeps its lambda, and a write after the reset waits until the
transfer closes. Neither outcome depends on the ratio of the two clocks, and
``clk`` may be stopped during a ring reset. Because the node sees ``rst_n``
two or three ring edges late, a ring reset must begin at least three ring
cycles after ``rst_n`` last rose. When the two resets are low together (at
power-up and bring-up), ``rst_n`` must fall at least two ``clk`` cycles before
``rst_ring_n`` (or both be low from power-up) and rise at least three ring
cycles after ``rst_ring_n`` rises, so that the node's reset edges that clear
the request and the shadow all fall while the core is in reset, and
``rst_ring_n`` must rise only after a ring edge that follows the third ``clk``
edge with ``rst_n`` low, so that the acknowledge that the core's first edges
load before its reset acts has settled while the node is still in reset. The
integration notes (section Resets) give these rules with the two more that
the crossing proof needs. No port accepts a transfer while the logic behind
it is in reset, because each ready is its register ANDed with the inverted
synchronized reset.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - port budgets
   * - ``func``
     - ``clk`` 0.889 ns, ``ring_clk`` 10 ns
     - ``scan_en`` 0
     - core ports: input 360 ps, output 400 ps; ring ports 4 ns at the pins
   * - ``ring``
     - ``ring_clk`` 10 ns, ``clk`` stopped
     - ``clk`` 0, ``scan_en`` 0
     - ring ports as in ``func``
   * - ``shift``
     - ``clk`` and ``ring_clk`` 10 ns
     - ``rst_n`` and ``rst_ring_n`` 1
     - every port 4 ns; ``scan_en`` 4 ns against each clock

Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode, with 5%
derates. The crossing is bounded to one core period (889 ps, 10 ns in
``shift``) by ``set_max_delay -ignore_clock_latency`` with its hold check
cut. The flow times one constraint file in which
``scan_en`` and both resets are free, so that shift paths get hold repair.
Sign-off's modes fix ``scan_en`` at 0 in ``func`` and ``ring`` and the resets
inactive in ``shift`` by case analysis, and ``shift`` times ``scan_en`` as a
port, against ``clk`` for the core's flops and clock gates and against
``ring_clk`` for the node's flops.

Full scan uses 16 chains: 15 balanced chains on ``clk`` and one on
``ring_clk``, so that no chain mixes domains, and no chain ends on the first
stage of a synchronizer. The scan ports are in the RTL, with ``scan_out`` tied
low until the chains are stitched. Clock gates are instantiated through
``bme_clock_gate`` (an ICGx1 with its test enable on ``scan_en``) on the block
buffers, the SRAM read registers, the pairing and refinement registers, the
cost stage and the loader queue, since the array works about 30 cycles in
every 48. Registers behind a gate hold data only and have no reset, except the
result register, whose gate is enabled in reset.

Floorplan and power
-------------------

Data flow west to east. All inputs enter on the west edge, results leave on
the east edge, and the ring enters south and leaves north at the same x. The
outline is 2:1, width to height, sized at 54% utilization (standard cells and
macros over the core) from the first synthesis.

::

   north  (ring out at x_r)
   +------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----------------+------+
   | in   | H0a |     | H1a | P0e |     | P0o | P1e |     | P1o | refinement      | cost |
   | regs | H0b | hch | H1b |     | rc0 |     |     | rc1 |     | array           | res  |
   +------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----------------+------+
   south  (ring in at x_r, east of the macros)

The macros stand in columns flush with the north core edge, with their pin
edges facing a channel. The hash channel ``hch`` holds the lookup and insert
logic; the read channels ``rc0`` and ``rc1`` hold each reference's aligners,
pairing sums and capture buffers. The H0 column, P0e and P1e are mirrored (MY,
pins east); the H1 column, P0o and P1o are in R0 (pins west). The band south
of the macros carries the east-west buses. The clock enters mid-west and is
built as a trunk east with a balanced tree; the SRAM clock pins hang on the
register tree. Insertion delay is at most 350 ps and skew at most 80 ps.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 to M7 straps and
the chip's M8 and M9 straps, with the block's supply pins on M9 so that the
stack shares one grid. M5 straps cross every SRAM's M4 supply pins. Static IR
drop is at most 2% per rail, with 3 mW for each 256x128 and 2 mW for each
256x64 SRAM, fed at the chip's bumps (16 um pads on a 50 um pitch for each
rail).

Sizes and margins
-----------------

This section derives the outline, the channels, the clock tree and the power
grid from the cells and the kit. Each figure that comes from a run names it.

Outline
~~~~~~~

The SRAMs cover 4 x (16.72 x 84) + 4 x (16.72 x 42) = 8,426.9 um2.
flow/scripts/plan.tcl sums the standard cells of the synthesized netlist with
every flop counted as its scan twin, because the flops are swapped for SDFHx1
only after the floorplan. A DFFHQNx1 is 1.08 x 0.27 um and its twin
1.35 x 0.27 um, so each of the 8,446 flops adds 0.0729 um2, 616 um2 in all.
On the netlist of run route_full this gives 7,614.7 um2 of standard cells, of
which the scan flops alone are 3,079 um2.

At 54% the core needs (7,614.7 + 8,426.9) / 0.54 = 29,706.6 um2. The core
keeps a margin m of 2.16 um (eight rows) on every side, so that rows, SRAM
pins and M4 and M5 tracks meet a 2.16 um grid at the core edge. A 2:1 die of
height H has a core of (2H - 2m)(H - 2m), which reaches 29,706.6 um2 at
H = 125.1 um, and H is then rounded to the grid:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - area (um2)
   * - die
     - 250.56 x 125.28 (2:1, 58 grid steps high)
     - 31,390.16
   * - core
     - 246.24 x 120.96
     - 29,785.19
   * - standard cells and SRAMs at the floorplan
     - \-
     - 16,041.6, 53.86% of the core

Example: with 1,000 um2 more logic the core would need 31,558 um2, H would
come out at 128.9 um and round to 129.60 um, and the die would be
259.20 x 129.60 um.

SRAM columns and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

plan.tcl gives each channel the logic of the units beside its SRAMs, in
proportion to their flop area, spread over the core height (120.96 um) at a
placement density of 60%, plus a 2 um keep-out on each SRAM edge. A channel
between SRAMs stays between 20 and 30 um, which leaves room for the hold
buffers on every SRAM input. The input area west of the first column stays
between 15 and 40 um. Widths are rounded up to the 2.16 um grid. The areas are
those of run route_full.

.. list-table::
   :header-rows: 1

   * - channel
     - units
     - logic (um2)
     - width from the logic (um)
     - width taken (um)
   * - input area
     - ``bme_block_in``, ``bme_win_load``
     - 1,328.7
     - 1,328.7 / (120.96 x 0.6) = 18.3
     - 19.44
   * - ``hch``
     - ``bme_hash_table``
     - 404.3
     - 5.6 + 2 x 2 = 9.6
     - 21.60 (20 um floor)
   * - ``rc0``, ``rc1`` each
     - half of ``bme_pair`` and ``bme_window``
     - 905.6
     - 12.5 + 2 x 2 = 16.5
     - 21.60 (20 um floor)

Both kinds of channel sit at the floor, so their width is set by the hold
buffers and not by the logic. Each column is 16.72 um wide and its x is
rounded up to the 0.432 um grid that the sites and the M5 tracks share:

.. list-table::
   :header-rows: 1

   * - column
     - orientation
     - x (um)
   * - H0
     - MY
     - 23.760
   * - H1
     - R0
     - 62.208
   * - P0e
     - MY
     - 79.056
   * - P0o
     - R0
     - 117.504
   * - P1e
     - MY
     - 134.352
   * - P1o
     - R0
     - 172.800

The channels then measure 21.728 um between SRAM edges, 17.7 um of it outside
the keep-outs. The back-to-back pairs (H1 with P0e, P0o with P1e) stand
0.128 um apart, with their keep-outs overlapping. The columns end at
x 189.52 um, which leaves 56.88 um of core east of the last keep-out for the
refinement array and the cost stage (plan.tcl stops below 30 um). The ring
pins stand 8 um east of that keep-out on an M5 track, at x 199.500 um. The
pixel columns reach down to y 39.12 um and the hash columns to 37.15 um,
which leaves a band about 33 um high, keep-outs aside, for the east-west
buses.

Clock tree
~~~~~~~~~~

The insertion delay is at most 350 ps and the skew at most 80 ps at SS, with
the 5% derates. Skew is counted from the earliest arrival (early derate) to the
latest (late derate), so a perfectly balanced tree of 300 ps already shows
0.10 x 300 = 30 ps. About 50 ps is left for the spread of late arrivals, and
every register must therefore see the same kind and number of stages.

The tree is built by flow/scripts/cts.tcl and gives every register the same
path: a BUFx24 at the ``clk`` pin, one wire to the root, a binary tree of
equal depth to eight taps, a clock gate (or a group buffer for the ungated
registers and the SRAMs), one leaf buffer and the register. Clock gates are
split by placement region, so that no gate drives more than six leaves within
80 um, and a leaf takes at most 32 registers within 40 um (half perimeter),
and no more than registers times span of 960 um: the slew at a leaf's far
pins follows its wire's resistance, which grows with the span, times its
load, which grows with both (runs/leaf_trial.rst). Each SRAM, whose clock pin is 25 fF against a register's 0.46 fF, has a leaf
of its own. The stage delays at SS, from the tree of run cts_trial with clock
wires on M5 (19.3 ohm/um and 0.17 fF/um in the platform's RC table), are
these, with the late derate:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - delay (ps)
   * - ``clk`` pin and the pin buffer
     - BUFx24
     - 31
   * - wire to the root, about 150 um of M5
     - \-
     - 25
   * - root and first level, each
     - BUFx24
     - 30 to 33
   * - second level and tap, each
     - BUFx16f
     - 25 to 30, up to 90 on the longest tap nets
   * - clock gate or group buffer
     - ICGx4 or BUFx12f
     - 30 to 50
   * - leaf
     - BUFx12f
     - 22 to 28

The sum is about 250 ps for a register near its tap and 320 ps for the one
farthest from it. A level more (16 taps) costs 25 to 30 ps on every path and
saved less than that on the tap nets in run cts_dev. The balance pass
(flow/scripts/clock_balance.tcl) then puts a BUFx4f (about 12 ps) in front of
every gate that arrives more than 6 ps before the 90th percentile of the
gates, until none does, and never makes an arrival earlier.

The 8,418 registers and SRAMs of ``clk`` need at least 8,418 / 32 = 264
leaves, and the split gives 489 leaves under 102 gates and 19 group buffers in
run cts_trial. Eight taps then carry up to 16 gates each. In that run the late
arrivals after global route spread from 280 to 320 ps, and our clock check
read 319.5 ps of insertion and 75.4 ps of skew (runs/clock_tree_designed.rst).
The 80 ps limit leaves little room: the derates alone take 30 ps of it.

Hold repair
~~~~~~~~~~~

Hold is repaired twice, after the tree on placement parasitics and at global
route on global routing parasitics, each time to a margin above the 8 ps of
hold uncertainty. The margin covers the gap between the flow's estimate and
sign-off's extracted slack at FF, which depends on the kind of path, so each
class of endpoint gets its own (flow/scripts/hold_repair.tcl). The gaps were
measured on run release_full (runs/hold_gap.rst):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - gap at global route, p99 and largest (ps)
     - margin (ps)
   * - shift links (SI pins)
     - 8,429
     - 4.8, 13.1
     - 10
   * - core inputs
     - 1,415
     - 13.4, 18.4
     - 18
   * - register paths and SRAM inputs
     - 7,862
     - 6.6, 17.9 (registers), 22.1, 26.7 (SRAM inputs)
     - 20

A shift link has no cell that the timing ECO could slow. Its margin lies
below the largest gap measured on the class, because the gap grows with the
estimate: in run release_11c (runs/hold_gap_shift.rst) the links estimated
under 14 ps, the only ones the margin binds, read at most 5.0 ps less at
sign-off, while the gaps up to 16.4 ps sat on long links estimated at 30 ps
or more. SRAM inputs keep the 20 ps that left every one of
them at 5 ps or more at sign-off in release_full. Only the hold passes may use
the kit's delay cells (HB1xp67 to HB4xp67), and the repair picks HB4xp67, the
most delay per area.

The timing ECO on the routed block (flow/scripts/eco_timing.tcl) swaps cells
of the same outline only. A swap for hold stands only while setup stays met
and the block's count of slew and capacitance misses does not rise: a
delay cell is a weak driver, and on a long wire it breaks the slew limit
(run release_11b). The stock repair_design aims 25% under the Liberty slew
limit, since the global route's estimate read a routed scan link 1.31 times
too low (runs/release_11b.rst).

Power grid
~~~~~~~~~~

The static drop is at most 2% per rail, 14 mV at the 0.7 V of the IR
analysis. The grid is fed at the chip's bumps, 16 um pads on a 50 um pitch for
each rail. Each strap layer collects the current of a strip as wide as its
own pitch for one net and is fed from the layer above at points spaced by that
layer's pitch. For a current density ``j``, a strap of resistance ``r`` per um
collecting a strip ``p`` wide between feeds ``s`` apart drops at most::

    dV = j p r s^2 / 8

halfway between two feeds. We take ``j`` from the workload's power in run eco,
61.7 mW at 0.7 V over the 29,785 um2 core, which is 2.96 uA/um2. Sheet
resistances come from the platform's RC table, the resistance per um at the
minimum width times that width: M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7
0.40 ohm/sq. The kit gives no figure for M8 and M9, and we take M7's.

M8 and M9 form one mesh, fed at points on a 50 um grid. M9 carries the
supply pins and keeps 1.6 um straps on a 21.6 um pitch, 5.41 ohm/sq
(0.40 x 21.6 / 1.6) in its direction. M8 carries no signals, and its straps
are 2.0 um (the widest the rules allow) on a 10.8 um pitch, 2.16 ohm/sq. We
take the mesh as the geometric mean of the two, 3.42 ohm/sq. A cell of that grid, taken as a disc
of the same area (radius ``R`` = 28.2 um) fed at its centre through a contact
of radius ``r0``, drops::

    dV = (j R_mesh / 2) (R^2 ln(R / r0) - (R^2 - r0^2) / 2)

A 16 um pad lands on one 1.6 um strap, which we count as a contact of 4 to
8 um radius.

The table gives the widths and pitches that flow/scripts/pdn.tcl sets at
commit 70d5256. A change of width or pitch changes only its own row, through
the formulas above.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch, one net (um)
     - fed from
     - feed spacing (um)
     - resistance
     - drop (mV)
   * - M1 and M2 rails
     - 0.018 each
     - 0.54
     - M5
     - 5.4
     - 27.9 ohm/um together
     - 0.16
   * - M5
     - 0.12
     - 5.4
     - M6
     - 5.4
     - 3.86 ohm/um
     - 0.23
   * - M6
     - 0.288
     - 5.4
     - M7
     - 10.8
     - 1.32 ohm/um
     - 0.31
   * - M7
     - 0.544
     - 10.8
     - M8
     - 10.8
     - 0.74 ohm/um
     - 0.34
   * - M8 and M9
     - 2.0 and 1.6
     - 10.8 and 21.6
     - bumps
     - 50
     - 3.42 ohm/sq
     - 3.2 to 5.9
   * - all
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4.2 to 6.9 (0.6 to 1.0%)

At the mean current the grid uses 0.6% to 1.0% of the 2%, most of it in the
M8 and M9 mesh, which the bump pitch sets. Vias and local currents are left
out, and they decide the worst point. In run eco the worst drop (2.47% on
VDD, 2.88% on VSS) sat where an M1 rail ended against an SRAM keep-out 4.8 um
from its last M2 to M5 via stack, under a BUFx16f of the clock tree that drew
84% of that rail's current (runs/ir_drop_grid.rst). pdn.tcl therefore adds an
M5 pair at every rail end beside an SRAM whose nearest pair is more than 1 um
away, six pairs in all. With that and the M8 above, the drop on the tree
database of run route_full fell to 1.08% on VDD and 1.37% on VSS.

The whole sign-off run on run eco read an average drop of 5.2 mV on VDD and
7.8 mV on VSS, in line with this estimate, but a worst drop of 17.3 mV (2.47%)
and 20.2 mV (2.88%), both beside the driver of a long clock net at
(114.75, 92.1) um, where the local current is several times the mean. VSS is
the worse rail because only two rows of VSS pads (y 50 and 100 um) fall on the
die, against two and a half of VDD, and the 42 um south of the lower VSS row
is fed from one side. In run release_full, on the new grid and the new
clock tree, sign-off read a worst drop of 7.7 mV (1.10%) on VDD and 10.2 mV
(1.46%) on VSS, with averages of 2.8 and 5.0 mV.

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a fix found after the base layers are
fixed can be made in metal alone. They stand in 47 clusters of 20 cells,
fixed in place before global placement (flow/scripts/spares.tcl), and every
function cell lies within 25 um (Manhattan, from the cell's centre to the
cluster's centre) of a complete cluster. The mix covers the functions that
the synthesized netlist uses most, counted in run release_11c, and what a
fix for an unknown fault needs: a way to invert, to combine, to compare, to
buffer, to delay and to store. The reach belongs to the clusters as placed:
a metal-only change that uses some spares leaves fewer complete clusters,
and the spare check then reports the reach of those that are left.

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - per cluster
     - reason
   * - inverter
     - INVx2
     - 4
     - the most used function after the flop (5,995 cells); fixes polarity
       and, with a NAND2 or NOR2, makes AND and OR
   * - two-input NAND
     - NAND2x1
     - 4
     - the most used two-input inverting gate (2,884); any function can be
       built from it
   * - two-input NOR
     - NOR2x1
     - 2
     - the other universal gate (1,751)
   * - AND-OR-invert
     - AOI21x1
     - 1
     - AO21 is the most used complex gate (4,526); an added enable or term
   * - OR-AND-invert
     - OAI21x1
     - 1
     - OA21 and OA211 follow (2,196 and 1,853)
   * - XNOR
     - XNOR2x2
     - 1
     - the differences, hashes and compares use XNOR and XOR (5,509 and
       1,655); with an inverter it is an XOR
   * - majority
     - MAJx2
     - 1
     - the carries of the cost adders (3,469)
   * - buffer
     - BUFx2
     - 1
     - drives a longer repair wire or restores a slew
   * - delay cell
     - HB4xp67
     - 1
     - the hold repair's cell, the most delay per area
   * - flop
     - SDFHx1
     - 2
     - every function flop is an SDFHx1 after the scan swap; two allow a
       two-bit register or a stage on a two-wire path
   * - tie high and tie low
     - TIEHIx1, TIELOx1
     - 1 each
     - tie the cluster's inputs; a fix that needs a constant takes one

Every cell is LVT, the flow's lower-leakage flavor, at x1 or x2 drive. A
cluster is 2.27 um2, so the 47 clusters take 106.9 um2, 1.3% of the function's
8,004 um2 in run release_11c, inside the 1% to 3% the block allows. Each
input is tied through the cluster's own tie cells: first inputs (A, A1, A2),
the flops' D, SI, SE and CLK low, and the other inputs (B, C) high. Every
output is left open, and no spare is clocked, so the spares draw leakage
only. The combinational spares and the ties are don't-touch, so that no
repair, resizing, power recovery or hold repair touches them. The flops are
left free, since a don't-touch flop stops the tree builder, and with the clock
tied low they are on no timing path that a repair could reach.

Spare flops stay off the scan chains. On a chain a spare flop would need the
clock and would then draw clock power, and a fix that uses it would break
its chain. A fix that uses a spare flop therefore leaves that register out
of scan.

The grid follows the floorplan. Below the SRAMs the core is free across its
width, 33 um tall, and two rows of 9 clusters cover it. Above, a column of
clusters runs up each channel between SRAM columns, and up the open east part
of the core, 4 or 5 to a column (3 in the 6 um strip west of the ring pins).
A cluster reaches a diamond, so rows ``2d`` apart leave ``2 (r - d)`` between
clusters along them, and the script picks the number of rows (or columns)
that needs the fewest clusters for ``r`` = 22 um. The 3 um that remain of the
25 um allow for the cluster's own size and for cell outlines. Clusters stay
off the SRAMs and their halo, 2 um off the ring pins' column (x 197.5 to 204
um), and 5 um off the west and east edges along the pin bundles. On the
placement of run release_11c the farthest function cell lay 23.6 um from a
cluster's centre, and the farthest row site 23.8 um.

Cycle budget
~~~~~~~~~~~~

A core cycle is 889 ps. Setup uncertainty takes 27 ps and a 5% derate about
40 ps of a full path, which leaves about 820 ps of clock-to-output, logic,
wire and setup. An SRAM read takes 218 ps plus the 10% derate, 240 ps, which
is why every read lands in a register before any logic.

A block is 48 cycles apart at most, so 1,000 / (0.889 x 48) = 23.4 M blocks/s,
against 23.33 M needed for three 4K60 streams (3 x 3840 x 2160 / 64 x 60).

Verification
------------

The bit-exact reference is the Python model in the repository, which follows
this document and the interface description cycle by cycle at the ports. A
generator writes the stimulus and expected outputs of every bench run to
tests/cases/, and the self-checking testbench plays them against the RTL and
compares every output in every cycle. Each run prints ``FIGURE
latency_cycles`` and fails if the latency differs within it; the sustained
workload also prints ``FIGURE block_interval_cycles``, measured from its
results.
