Battambang-ME interface
=======================

This is what is seen at the ports of ``bme``, stated fully enough to verify
from. Cycle ``n`` ends with rising edge ``n`` of its clock. Inputs are sampled
at the edge, and every output is driven by a register (``ring_clk_out`` and
the readies aside), so an output loaded at edge ``n`` is seen during cycle
``n + 1``. An edge at which the core (or the ring node) is in reset is a reset
edge; nothing is accepted at it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 0.889 ns
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low; low for at least 4 ``clk`` cycles
   * - ``rst_ring_n``
     - in
     - 1
     - west
     - async
     - ring node reset, active low
   * - ``blk_valid``
     - in
     - 1
     - west
     - ``clk``
     - a beat is present; no ready
   * - ``blk_first``
     - in
     - 1
     - west
     - ``clk``
     - the beat is a header
   * - ``blk_data``
     - in
     - 64
     - west
     - ``clk``
     - header or row beat
   * - ``win_pix_valid``
     - in
     - 1
     - west
     - ``clk``
     - a window write is present
   * - ``win_pix_ready``
     - out
     - 1
     - west
     - ``clk``
     - the write is taken at this edge when valid is high
   * - ``win_pix_addr``
     - in
     - 10
     - west
     - ``clk``
     - reference [9], row [8:3], segment [2:0]
   * - ``win_pix_data``
     - in
     - 128
     - west
     - ``clk``
     - 16 pixels, pixel ``i`` of the segment in bits ``[8i+7:8i]``
   * - ``win_hash_valid``
     - in
     - 1
     - west
     - ``clk``
     - a table operation is present
   * - ``win_hash_ready``
     - out
     - 1
     - west
     - ``clk``
     - the operation is taken at this edge when valid is high
   * - ``win_hash_data``
     - in
     - 64
     - west
     - ``clk``
     - table operation
   * - ``scan_en``
     - in
     - 1
     - west
     - ``clk``
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - west
     - ``clk``, ``ring_clk``
     - chain inputs (chain 15 on ``ring_clk``)
   * - ``res_valid``
     - out
     - 1
     - east
     - ``clk``
     - a result is present; never back-pressured
   * - ``res_data``
     - out
     - 128
     - east
     - ``clk``
     - result, zero whenever ``res_valid`` is low
   * - ``scan_out``
     - out
     - 16
     - east
     - ``clk``, ``ring_clk``
     - chain outputs
   * - ``ring_clk_in``
     - in
     - 1
     - south
     -
     - ring clock, 10 ns
   * - ``ring_valid_in``
     - in
     - 1
     - south
     - ``ring_clk``
     - packet present
   * - ``ring_data_in``
     - in
     - 12
     - south
     - ``ring_clk``
     - hop [11:8], lambda [7:0]
   * - ``ring_clk_out``
     - out
     - 1
     - north
     -
     - the ring clock, forwarded
   * - ``ring_valid_out``
     - out
     - 1
     - north
     - ``ring_clk``
     - packet passed on
   * - ``ring_data_out``
     - out
     - 12
     - north
     - ``ring_clk``
     - hop [11:8], lambda [7:0]

Each ring output stands at the same x as its input twin, within one track.

Block bus
---------

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - header (``blk_first`` = 1)
     - [31:0]
     - hash
   * -
     - [38:32]
     - co-located x; values above 120 are taken as 120
   * -
     - [45:40]
     - co-located y; values above 56 are taken as 56
   * -
     - [63:48]
     - block position, returned unchanged
   * - row ``r`` (``blk_first`` = 0)
     - [8c+7:8c]
     - pixel ``c`` of row ``r``

Bits not listed are ignored. Beats may be separated by idle cycles.
``blk_first`` and ``blk_data`` are ignored while ``blk_valid`` is low.

Framing, at each non-reset edge with ``blk_valid`` high:

* A header opens a new block with no rows. If a block was open with fewer than
  eight rows, that block is dropped.
* A row beat with no open block is ignored. Otherwise it is the next row; the
  eighth row completes the block at that edge, called ``L``.
* A completed block is accepted if no block was accepted before since the last
  reset, or if ``L`` is at least 48 edges after the previous accepted block's
  ``L``. Otherwise it is dropped.
* An accepted block gives exactly one result, during cycle ``L + 60``. A
  dropped block gives none.

A core reset drops the open block and every accepted block whose result has
not been driven, and forgets the previous ``L``.

Result
------

``res_valid`` is high for one cycle per accepted block. ``res_data`` is zero
in every cycle in which ``res_valid`` is low. Both are registers, cleared at
every reset edge, so a result loaded at the last edge before a reset is still
driven during the first cycle of the reset.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - block position
   * - [23:16]
     - reference 0 vector x, signed
   * - [30:24]
     - reference 0 vector y, signed
   * - [38:31]
     - reference 1 vector x, signed
   * - [45:39]
     - reference 1 vector y, signed
   * - [60:46]
     - final cost (phase B winner)
   * - [74:61]
     - final ``sad_bi`` (phase B winner)
   * - [88:75]
     - reference 0 best pairing SAD
   * - [102:89]
     - reference 1 best pairing SAD
   * - [103]
     - reference 0 winning pairing slot
   * - [104]
     - reference 1 winning pairing slot
   * - [106:105]
     - reference 0 hit count
   * - [108:107]
     - reference 1 hit count
   * - [116:109]
     - lambda used
   * - [119:117]
     - phase A horizontal offset, signed
   * - [121:120]
     - phase A vertical offset, signed
   * - [124:122]
     - phase B horizontal offset, signed
   * - [126:125]
     - phase B vertical offset, signed
   * - [127]
     - window change: 1 when a pixel write was made at an edge from ``L + 17``
       to ``L + 21`` of this block (see Window writes)

Vectors are final positions minus the co-located position.

Window writes
-------------

A write is taken at a non-reset edge at which ``win_pix_valid`` and
``win_pix_ready`` are both high, and enters a two-entry queue. The queue's
head is written to its SRAM at each non-reset edge that is not a read edge,
that is, not slot 1 to 16 or 22 to 31 of any accepted block in flight. A
write taken at edge ``a`` can be written at edge ``a + 1`` at the earliest.

``win_pix_ready`` is a register ANDed with the inverted synchronized reset.
At every non-reset edge the register is loaded with 1 if the queue holds at
most one entry after that edge, else 0; it is 1 after reset. So the first
write after a reset can be taken at the first non-reset edge.

Reads see every write made at an earlier edge. Each pairing read and each
refinement read (the slots are in the specification) takes the window as it
is at its own edge, so a segment written between two reads of one block is
seen by the later read only. Writes made while a block is in flight are
allowed, and their outcome is exactly this.

Edges ``L + 17`` to ``L + 21`` of an accepted block fall between its last
pairing read and its first refinement read, and no block reads at them. A
write made at one of these edges sets the block's window-change flag (result
bit 127), whatever reference and segment it holds and whether or not the
block reads that segment. A write made at any other edge does not set it,
and neither does a table insert or clear. A block that is dropped for ending
less than 48 cycles after the last accepted one has no such edges of its own.
A write made 17 to 21 edges after its last beat flags only an accepted block
for which it falls at ``L + 17`` to ``L + 21``. The flag goes by the edge at
which the write is made, not the one at which it was taken. Because the
queue's head waits out the pairing reads, every write taken into an empty
queue at an edge from ``L`` to ``L + 20`` sets it.

Example, for a block with ``L`` = 1000 and an empty queue:

.. list-table::
   :header-rows: 1

   * - write taken at edge
     - made at edge
     - seen by
     - bit 127
   * - 999
     - 1000
     - every read of the block
     - 0
   * - 1000
     - 1017, after the pairing reads at 1001 to 1016
     - the refinement reads only
     - 1
   * - 1020
     - 1021
     - the refinement reads only
     - 1
   * - 1021
     - 1032, after the refinement reads at 1022 to 1031
     - no read of the block
     - 0

Table operations
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [8:0]
     - bucket: bank [8], word [7:0]
   * - [24:9]
     - check
   * - [31:25]
     - x
   * - [37:32]
     - y
   * - [40]
     - reference
   * - [41]
     - 1 clears the reference's table; 0 inserts

Bits not listed are ignored. A table entry is 32 bits: valid [31], check
[30:15], x [14:8], y [7:2], zero [1:0]. A bucket word is way 1 in [63:32] and
way 0 in [31:0].

``win_hash_ready`` is a register ANDed with the inverted synchronized reset.
The register is cleared at the edge that takes an operation and at every reset
edge, and set at the edge at which the operation, or the clear after a reset,
ends. One operation is handled at a time.

A lookup reads bank ``hash[8]`` of both references at edge ``H + 1``, where
``H`` is the edge that took the header. It sees every table write made at an
edge up to ``H``. Lookups have priority: an operation never uses a bank at an
edge at which a lookup reads it.

* An insert taken at edge ``a`` reads its bucket word at the first edge from
  ``a + 1`` on at which no lookup reads that bank number, and writes it at the
  first edge from two edges after the read on with the same condition. The
  written word holds the new entry in way 0 and the old way 0 in way 1; the
  old way 1 is lost. The insert ends at the write.
* A clear taken at edge ``a`` writes zero to word ``k`` of both banks of its
  reference at the ``k``-th edge from ``a + 1`` on at which no lookup takes
  place (``k`` = 0 to 255), and ends at the last of these. A lookup at edge
  ``e`` finds no entry in that reference when ``a < e`` and the clear has not
  ended before ``e``.
* After every core reset both references are cleared in the same way, as if
  taken at the last reset edge.

Outcomes where requests meet:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lookup against insert on one bank
     - the lookup goes first; the insert's read or write moves to the next
       free edge. A lookup between the insert's read and write sees the old
       word
   * - two inserts to one bucket
     - taken one after the other; the second holds the first's entry in way 1
   * - clear against lookups
     - a header taken at or after the clear's edge finds no entry in that
       reference until the clear ends
   * - clear against inserts
     - an insert cannot be taken while a clear runs, and a clear cannot be
       taken while an insert runs, so an earlier insert is cleared and a later
       one survives
   * - window write against a block's reads
     - each read sees the writes made at earlier edges; a write made at
       ``L + 17`` to ``L + 21`` sets the block's window-change flag (above)
   * - ring write to a node with an open transfer
     - the write waits in the pending register; the newest pending write wins
       and is sent at the first ring edge at which the transfer is closed
   * - core reset during a transfer
     - described under Resets

At most one header in any two consecutive edges, the normal case, lets an
insert taken at edge ``a`` end by edge ``a + 5``; the lookups of headers taken
from edge ``a + 5`` on then see it. Headers on every edge can hold an
operation back for as long as they last.

Configuration ring
------------------

At each non-reset ring edge the node loads ``ring_valid_out`` with
``ring_valid_in`` AND (hop is not 0), and ``ring_data_out`` with ``{hop - 1
(mod 16), lambda}`` from ``ring_data_in``. A valid packet with hop 0 is a
write to this node. The node at position ``k`` from the bottom of the stack is
written by hop ``k``. In reset both outputs are loaded with zero.
``ring_clk_out`` is ``ring_clk_in`` through buffers.

Lambda crossing, ring side, at each non-reset ring edge (values before the
edge; the transfer is open when ``req`` or ``ack_sync`` is high):

* a write to a closed transfer loads the shadow and raises ``req``, and
  forgets any pending write;
* a write to an open transfer loads the pending register;
* with no write, a closed transfer and a pending write, the pending value
  loads the shadow and raises ``req``;
* ``req`` falls at an edge where ``req`` and ``ack_sync`` are both high;
* ``ack_sync`` is ``ack`` through two flops with no reset.

A ring reset clears the packet stage and the pending flag and takes no
write, and leaves ``req``, the shadow and ``ack_sync`` running, so an open
transfer finishes. The node also sees the core's reset (``core_held``)
through two flops of its own on ``rst_n``: if ``rst_n`` is low in ring cycle
``c``, at ring edge ``c + 2`` and after, and if it is high again in ring
cycle ``d``, up to ring edge ``d + 1``. A ring reset edge at which the node
sees the core in reset also clears ``req`` and loads the shadow with 16.

Core side: ``req`` passes through two flops with no reset to ``req_sync``,
which follows ``req`` through a core reset. At each non-reset core edge
``ack`` is loaded with ``req_sync``, and lambda is loaded with the shadow at
the first non-reset edge at which ``req_sync`` or ``ack`` is high, and again
only after an edge at which both were low. A core reset sets lambda to 16 and
leaves ``ack`` holding its value, so the first edge after the reset copies the
shadow when ``req_sync`` or ``ack`` is high.

A block uses the lambda held during its cycle ``L``. A write taken at ring
edge ``t`` to a closed transfer is used by blocks whose ``L`` is at least one
ring cycle and four core cycles after ``t`` (13.6 ns at the rated clocks). A
write that goes through the pending register loads the shadow and raises
``req`` at the first ring edge at which the transfer is closed, and is used
by blocks whose ``L`` is at least one ring cycle and four core cycles after
that edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset
     - blocks in flight and the open block dropped, no result; queued window
       writes dropped; a table operation in progress dropped; both readies low;
       ``res_valid`` low and ``res_data`` zero; lambda 16, and after the
       reset the shadow if a transfer is open (next row); both tables cleared
       after the reset, ``win_hash_ready`` low until the clear ends
   * - core reset during a ring transfer
     - the node keeps the transfer open and the shadow unchanged, and the core
       takes the shadow at its first edge after the reset. A reset whose
       ``rst_n`` falls while ``req`` is high always ends with that write, and
       a write taken during the reset reaches the core after it. A reset that
       begins after the core has dropped ``ack``, with no write during it,
       ends with lambda 16
   * - first cycle after a core reset
     - ``win_pix_ready`` is high and a header is taken; its lookup finds no
       entry, since the clear is running
   * - ring reset
     - the packet stage and pending write dropped, no write taken; an open
       transfer finishes and the core takes its write, and the core's lambda
       is otherwise kept; a later write waits until that transfer closes. This
       holds at any clock ratio, with ``clk`` running or stopped
   * - first ring cycle after a ring reset
     - a packet is taken and passed on
   * - window contents across a core reset
     - kept; only the tables are cleared

Scan
----

``scan_en`` high shifts every chain by one bit per clock edge of its own
domain. Chains 0 to 14 run on ``clk`` and chain 15 on ``ring_clk``.
``scan_out`` is low when the chains are not stitched.
