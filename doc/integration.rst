Integration notes
=================

``bme`` is the motion search engine of one encoder pipe, a flat ASAP7 macro of
250.56 x 125.28 um with eight SRAMs. The chip has eight pipes, so it places
eight copies in one vertical stack, and the configuration ring threads them by
abutment. These notes are for the chip team: what the chip must provide and
what it gets. Ports, formats and ordering rules are in the interface
description.

Every figure names the run that made it. ``release_full`` is a full rebuild on
the flow inputs of commit cf61b46, from synthesis through the timing ECO to
the hand-off views (``make views``) and a whole sign-off run (see the run
records). ``stack-check`` is ``make -f scripts/checks.mk stack-check`` on
those views at commit cf61b46. ``release_11c`` is the full rebuild of
release 1.1, ``make record`` from an empty build folder at commit 4720a64,
which ran the same views, stack checks and sign-off; the IR drop table below
gives its figures, and the other tables still give release_full's, which
release 1.1's run has not been compared against line by line. When the views
are rebuilt, the same target gives the new figures for the tables below.

Placement in the stack
----------------------

Every copy stands in R0, and copy ``k`` (``k`` = 0 at the bottom) is placed one
die height above copy ``k - 1``, at ``(x0, y0 + 125.28 k)`` um. Copy ``k``'s
north edge is then copy ``k + 1``'s south edge, and the stack is
250.56 x 1,002.24 um. No copy may be mirrored: MX would bring the ring in on
the north edge, and MY would swap the west and east buses. The copy at the
bottom is written by hop 0 of the ring, the next by hop 1, and so on.

The ring enters on the south edge and leaves on the north edge at the same x,
so that each north pin lands on its south twin in the copy above. Each pin is
0.024 x 0.24 um on M5, four M5 tracks from the next:

.. list-table::
   :header-rows: 1

   * - south pin
     - north pin
     - layer
     - x (um)
   * - ``ring_clk_in``
     - ``ring_clk_out``
     - M5
     - 199.500
   * - ``ring_valid_in``
     - ``ring_valid_out``
     - M5
     - 199.692
   * - ``ring_data_in[b]``
     - ``ring_data_out[b]``
     - M5
     - 199.884 + 0.192 ``b``

scripts/stack_geometry.py builds the stack from the LEF alone and checks, at
all seven abutments, that every north ring pin meets its south twin on the
same layer within one track (0.048 um on M5), that no pin shape touches a
shape of another net across an abutment, and that every M9 supply strap runs
on into the copy above. In stack-check all 14 pairs lay 0.000 um apart, and the
12 VDD and 12 VSS straps continued. Its failure test
(``make -f scripts/checks.mk stack-check-bad``) moves ``ring_data_in[7]`` two
tracks east (tests/cases/stack_pin_shifted.py), and the check then fails that
pair at every abutment.

Pins and layers
---------------

Every copy has the same pin order (flow/pin_order.cfg, handed over as
``bme_pin_order.cfg``), so the bundles to fetch, hash build and mode decision
run straight past the stack. The west edge carries every input and the two
readies, 292 pins on M4 from y 2.364 to 122.892 um, with ``clk`` near the
middle at y 64.908 um. The east edge carries ``scan_out``, ``res_valid``
and ``res_data``, 145 pins on M4 from y 2.556 to 122.700 um.

Signals inside the block use M1 to M7. The LEF obstructs M1 to M9 over the
whole outline, so the chip routes no signal across a copy.

Power
-----

M8 and M9 carry the chip's power over the block. The supply pins are the
block's own M9 straps, 12 for VDD and 12 for VSS, 1.6 um wide on a 21.6 um
pitch for each net (VDD from x 8.56 um, VSS from x 5.36 um), and each runs the
full height. The straps of stacked copies therefore join, and the stack shares
one grid, which the stack check confirms at every abutment.

The static IR drop is at most 2% per rail for the block, counted from the
chip's bumps down to the cells. We assume 16 um pads on a 50 um pitch for each
rail, VDD pads at ``(25 + 50 i, 25 + 50 j)`` um and VSS pads at
``(50 + 50 i, 50 + 50 j)`` um in the coordinates of copy 0, at the foot of
the stack, each feeding the nearest strap of its rail
(scripts/power_sources.py). The drop of the bumps
and package above them is the chip's own share of its limit.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - average drop
     - limit
     - run
   * - VDD, copy 0's bumps
     - 7.7 mV, 1.10%, at (70.57, 58.32) um
     - 2.8 mV
     - 2%
     - release_11c (release 1.1), whole sign-off run
   * - VSS, copy 0's bumps
     - 10.6 mV, 1.52%, at (124.36, 15.66) um
     - 5.0 mV
     - 2%
     - release_11c (release 1.1), whole sign-off run
   * - VDD, copy 3's bumps
     - 6.7 mV, 0.96%, at (142.71, 81.02) um
     - 2.5 mV
     - 2%
     - release_11c (release 1.1), sign-off's ir check with signoff/bme_odd.toml
   * - VSS, copy 3's bumps
     - 12.6 mV, 1.79%, at (32.12, 101.90) um
     - 3.7 mV
     - 2%
     - release_11c (release 1.1), sign-off's ir check with signoff/bme_odd.toml

Both rails meet the limit at both phases of the bumps. The drop is taken at
0.7 V with the workload's power, 61.9 mW at TT, so it is an estimate (the
SRAMs have a typical view only). With copy 0's bumps the worst VDD point is
at a hash table SRAM (``u_hash_r1_b1``) and the worst VSS point at a node
buffer of the clock tree (``clk_node_7``); with copy 3's bumps they are a
window SRAM (``u_pix_r1_even``) and the hash table SRAM ``u_hash_r0_b0``. In
release 1.0 (run release_full) copy 0's bumps read 7.7 mV (1.10%) on VDD and
10.2 mV (1.46%) on VSS.

Note that 125.28 um is not a multiple of 50 um. Copy k stands at y = 125.28 k
um, so a bump row at height Y over the chip crosses it at Y - 125.28 k. Since
125.28 um is two pitches and 25.28 um, each copy sees the rows 25.28 um lower
than the copy below it, modulo the pitch. The even copies therefore see the
rows within 1.7 um of copy 0's, and the odd copies about 25 um off, with VDD
near y 0, 50 and 100 um and VSS near 25, 75 and 125 um, where copy 0 has the
other rail. For copy 1, the VDD row at 125 um over the chip falls at
125 - 125.28 = -0.28 um, and the next ones at 49.72 and 99.72 um. The columns
are the same in every copy, because the copies stand in R0 one above the
other. A pad that overhangs an abutment feeds each copy over the part that
lies on its die.

scripts/power_sources.py writes the feed points of any copy (``--copy K``).
signoff/bme_odd.toml is bme.toml with the feed points of copy 3, the worst of
the odd copies, and ``make ir-odd``, which is part of ``make signoff``, runs
its ir check. Run ir_phases ran sign-off's ir check with the feed points of
every copy on the release 1.0 database (commit 53e530c), and for copy 0 it
gave release_full's figures exactly.

.. list-table::
   :header-rows: 1

   * - copy
     - rows moved down (um)
     - VDD rows (y, um)
     - VSS rows (y, um)
     - VDD worst drop
     - VSS worst drop
   * - 0
     - 0
     - 25, 75, 125
     - 50, 100
     - 7.70 mV, 1.10%
     - 10.24 mV, 1.46%
   * - 1
     - 25.28
     - -0.28, 49.72, 99.72
     - 24.72, 74.72, 124.72
     - 6.70 mV, 0.96%
     - 12.30 mV, 1.76%
   * - 2
     - 0.56
     - 24.44, 74.44, 124.44
     - -0.56, 49.44, 99.44
     - 7.29 mV, 1.04%
     - 9.40 mV, 1.34%
   * - 3
     - 25.84
     - -0.84, 49.16, 99.16
     - 24.16, 74.16, 124.16
     - 6.85 mV, 0.98%
     - 12.59 mV, 1.80%
   * - 4
     - 1.12
     - 23.88, 73.88, 123.88
     - -1.12, 48.88, 98.88
     - 7.66 mV, 1.09%
     - 9.51 mV, 1.36%
   * - 5
     - 26.40
     - -1.40, 48.60, 98.60
     - 23.60, 73.60, 123.60
     - 6.92 mV, 0.99%
     - 9.71 mV, 1.39%
   * - 6
     - 1.68
     - 23.32, 73.32, 123.32
     - -1.68, 48.32, 98.32
     - 8.73 mV, 1.25%
     - 9.57 mV, 1.37%
   * - 7
     - 26.96
     - -1.96, 48.04, 98.04
     - 23.04, 73.04, 123.04
     - 7.09 mV, 1.01%
     - 10.46 mV, 1.49%

Every copy meets the limit on both rails, so the chip can carry the assumed
bump grid over the whole stack. The odd copies read less than copy 0 on VDD
and more on VSS. Their worst VSS point is the hash table SRAM
``u_hash_r0_b0`` at (32.12, 101.90) um, about 27 um above the VSS row near
y 74 um, where copy 0 has a row at y 100 um. Copy 3 is the worst of the stack
and leaves 0.20 points of the limit (1.41 mV) on VSS. That margin is small.
With a feed point every 1 um in place of 4 um, the worst drops moved by -0.6
to +1.2 mV, and copy 1 read 13.48 mV (1.93%) on VSS. Each copy was solved
alone, with ideal bumps at the feed points on its own die (see the run record
of ir_phases).

Clocks
------

``clk`` enters mid-west and runs at 1.125 GHz (889 ps) or slower. Its tree is
built by flow/scripts/cts.tcl before the tree builder runs, all of SLVT cells.
A buffer at the pin drives the root of a binary tree of equal depth with eight
taps. Each tap drives the clock gates near it, and every gate is split by
placement region so that each copy drives a few leaf buffers close to its
registers. There is one leaf level, and each of the eight SRAM clock pins has
a leaf of its own. Registers on ``clk`` itself take group buffers in place of
gates, and a balance pass puts delay buffers in front of the early gates. In
run release_full the tree has 102 gates (63 of them copies), 19 group
buffers, 489 leaf buffers and 217 delay buffers.

The chip balances its own tree to the copies against the insertion delay that
the Liberty models give (their ``min_clock_tree_path`` and
``max_clock_tree_path`` tables). The figures
below are read from the views of run release_full at a 20 ps edge on the
clock pin, rising, with no derate. The tables run from 5 to 320 ps of slew,
and at 80 ps the SS maximum of ``clk`` is 280.3 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` earliest (ps)
     - ``clk`` latest (ps)
     - ``ring_clk_in`` earliest (ps)
     - ``ring_clk_in`` latest (ps)
   * - SS
     - 223.0
     - 269.9
     - 93.4
     - 100.3
   * - TT
     - 178.2
     - 218.2
     - 75.9
     - 82.0
   * - FF
     - 154.1
     - 191.9
     - 67.0
     - 72.8

The specification limits the insertion delay to 350 ps and the skew to 80 ps
at SS. On the routed database of run release_full, with its extracted
parasitics and the 5% derates, our clock check read 287.1 ps and 73.1 ps
(38.9 ps between late arrivals alone), so both limits are met.

``ring_clk_in`` runs at 100 MHz (10 ns) or slower and is asynchronous to
``clk``. Each copy registers the ring data once on the rising edge and
forwards the clock through buffers on ``ring_clk_out``, so the ring is timed
hop by hop against its own forwarded clock. The chip drives only the bottom
copy's south pins. The 4 ns budgets of the ring ports count from the ring
clock pin of each copy.

Ring timing through the stack
-----------------------------

scripts/stack_timing.py writes a netlist of the eight copies, with each copy's
north ring pins wired to the next copy's south pins and no wire between them,
and times it in OpenSTA from the late model (setup) and the early model
(hold), one session per corner. The ring clock is 10 ns at the bottom copy's
``ring_clk_in``, with 27 ps of setup and 8 ps of hold uncertainty, 5% derates
and a BUFx4 driver on the chip's inputs. The chip's ports at the bottom and
top get the same 4 ns budgets as one copy's ring ports. Hops 1 to 6 gave the
same figures, so they share a row.

Results of stack-check on run release_full, in ps. The clock is the ring
clock's late arrival at the copy's south pin. The forwarded delay runs from
the copy's south clock pin to its north one (late and early), and the skew is
how long the data at the north pins follow the forwarded clock (early against
early, late against late). Slack is at the receiving copy, or at the chip's
ports after copy 7.

.. list-table::
   :header-rows: 1

   * - corner
     - hop
     - clock at the copy
     - forwarded delay
     - data after clock
     - setup slack
     - hold slack
   * - SS
     - chip into copy 0
     - \-
     - \-
     - \-
     - 5,618.0
     - 102.1
   * - SS
     - 0
     - 14.1
     - 124.9 / 110.8
     - 142.2 / 193.4
     - 9,407.7
     - 249.0
   * - SS
     - 1 to 6
     - 139.0 to 787.9
     - 129.8 / 115.3
     - 142.4 / 193.6
     - 9,408.5
     - 250.1
   * - SS
     - 7, to the chip
     - 917.7
     - 119.4 / 105.9
     - 161.0 / 216.6
     - 5,742.9
     - 139.4
   * - FF
     - chip into copy 0
     - \-
     - \-
     - \-
     - 5,798.3
     - 32.4
   * - FF
     - 0
     - 7.1
     - 80.7 / 71.2
     - 76.9 / 104.0
     - 9,680.8
     - 107.6
   * - FF
     - 1 to 6
     - 87.8 to 501.0
     - 82.7 / 73.1
     - 76.9 / 104.0
     - 9,681.4
     - 108.1
   * - FF
     - 7, to the chip
     - 583.7
     - 77.0 / 68.0
     - 86.8 / 115.3
     - 5,848.7
     - 69.8

Every hop passes at both corners. The ring clock reaches copy 7 about 904 ps
after copy 0 at SS, which does not matter inside the stack, because each hop
is timed against the clock that travels with its data. Its high phase grows by
up to 6.5 ps per copy, to 5,044.1 ps at copy 7 at SS and 5,022.0 ps at FF. The
data follow the forwarded clock by 142 to 194 ps at SS and 77 to 104 ps at FF,
which leaves at least 100 ps of hold at every hop between copies. Hold is what
a longer wire on the forwarded clock would break. In the failure test
(tests/cases/stack_long_hop.tcl) on the views of run release_full, 250 fF on
the clock of hop 3 alone, about 1.5 mm of M5, took hop 3's hold to -547.4 ps
at SS and -246.5 ps at FF, and no other hop failed.

Note that ``ring_clk_in`` drives one BUFx24 (``ring_clk_root``), and the ring
clock's tree hangs below it. flow/scripts/ring_clock.tcl places the buffer in
the first row right above the pin and fixes it before placement, so that
neither the placer nor the tree builder moves it. In run release_11 it stands
at (199.48, 2.16) um, 2.2 um from the pin, where release_full had it 62 um
north. The ring clock's registers (37 in the RTL, 35 in run release_11) hang
on BUFx6f leaf buffers, eight in that run, that cts.tcl places at the
centroids of clusters of at most 12 registers within 20 um, as it does for
``clk``, and the tree builder builds only the levels from the pin buffer to
those leaves and to the ``ring_clk_out`` output
buffer. Before that, the tree builder clustered the registers itself and
hung the ring reset synchronizer, beside the south pin, on a buffer 80 um
away (run release_11, 68.6 ps of clock slew at TT). The Liberty check of run release_11 finds the model's forwarded clock
(``ring_clk_in`` to ``ring_clk_out``) within 0.2 ps of the routed macro's own
timing in the late model and within 1.4 ps in the early one at SS (0.2 and
0.9 ps at TT, 0.1 and 0.7 ps at FF), against 2.0 to 2.8 ps in release_full.

Resets
------

Both resets are active low and asynchronous at the pin, and each is
synchronized with two flops in its own domain. ``rst_n`` is also synchronized
in the ring domain, where the lambda crossing reads it. Every register has a
synchronous reset or none, so each domain needs its clock running while its
reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - alone, it does this
     - the chip must
   * - ``rst_n`` (core)
     - drops the blocks in flight and the open block (no result), queued
       window writes and a table operation in progress; holds both readies
       low, ``res_valid`` low and ``res_data`` at zero; sets lambda to 16;
       clears both hash tables after the reset (256 cycles, with
       ``win_hash_ready`` low); keeps the window contents; leaves the ring
       node's transfer open, and the core takes an open ring write at its
       first ``clk`` edge after the reset
     - hold it low for at least four ``clk`` cycles with ``clk`` running
   * - ``rst_ring_n`` (ring node)
     - drops the packet in the node's stage (both ring outputs go to zero)
       and the pending write, and takes no write; lets an open transfer
       finish, so the core takes its write and otherwise keeps its lambda; a
       write after the reset waits until that transfer closes. This holds with
       ``clk`` at any rate, running or stopped
     - hold it low across at least two ``ring_clk`` edges with the ring clock
       running, so that the synchronizer gives the node at least one reset
       edge, and begin it at least three ring cycles after ``rst_n`` last rose

With four ``clk`` cycles low, the core is in reset at four edges or more,
whatever its reset synchronizer held when ``clk`` started, and the core's
request synchronizer, which has no reset, holds the node's request by the
time the reset ends.

The node sees ``rst_n`` through two flops of its own, two or three ring
edges late, and a ring reset at an edge where it sees the core in reset
clears the request and sets the shadow to 16. So a ring reset must begin at
least three ring cycles after ``rst_n`` last rose, and when both resets are
low together, as at bring-up, ``rst_n`` must fall at least two ``clk`` cycles
before ``rst_ring_n`` (or both be low from power-up) and stay low until at
least three ring cycles after ``rst_ring_n`` rises. The crossing proof
(Verification, section Crossing proof) also needs three more rules, which
the bring-up below keeps: a core reset begins at least one ring edge after
``rst_ring_n`` last rose; while both pins are low, ``rst_ring_n`` rises only
after a ring edge that follows the third ``clk`` edge with ``rst_n`` low; and
``rst_n`` rises only after three ``clk`` edges that follow the third ring edge
with ``rst_ring_n`` high.

We suggest one ``rst_ring_n`` net for all eight copies. Each node then leaves
reset within one ring edge of the others, and a packet sent on the bottom
copy's first ring cycle out of reset reaches copy ``k`` ``k`` edges later,
after that copy has left reset.

Ring configuration at bring-up
------------------------------

Lambda is written over the ring while the core is in reset, with ``clk``
stopped or running (ring mode times it stopped). A packet is
``ring_valid_in`` high with ``ring_data_in = {hop[3:0], lambda[7:0]}``. Each node takes a packet with hop 0 as its own write and
passes every other packet north with the hop decremented.

1. Hold ``rst_n`` and ``rst_ring_n`` low, run ``ring_clk_in``, run ``clk``
   for at least three edges, and release ``rst_ring_n`` after a later ring
   edge. ``clk`` may then be stopped, with ``rst_n`` still low.
2. Send the eight packets with hop 0 to 7 on eight consecutive ring cycles.
   The packet with hop ``k`` is taken by copy ``k`` ``k`` ring edges after it
   enters copy 0, so the last write lands 14 ring edges after the first packet
   enters. A write opens a lambda transfer, which stays open until the core
   has taken it. If the core's acknowledge is high after its first edges,
   the node sees a transfer open already, and the write waits in the
   pending register until the core has dropped that acknowledge after its
   reset. A second write to the same copy waits in its pending register,
   and the newest one wins.
3. Run ``clk`` (start it again if it was stopped), hold ``rst_n`` low for at
   least four more ``clk`` cycles, and release it at least three ring cycles
   after ``rst_ring_n`` rose. Each core copies a waiting write at its first
   ``clk`` edge after the reset ends, because its request synchronizer has
   no reset and already holds the request. A write that waited in the
   pending register is copied once the core has dropped that acknowledge:
   at the rated clocks, within four ring cycles after ``rst_n`` rises for
   one write to a copy and within seven for two. Both hash tables clear in the 256 cycles after the reset.

A copy that gets no write keeps lambda at 16. A write taken while the core
runs, to a copy with no open transfer, is used by blocks whose last beat comes
at least one ring cycle and four ``clk`` cycles after the ring edge that took
it, 13.6 ns at the rated clocks.

Latency and upstream rules
--------------------------

* An accepted block's result comes exactly 60 ``clk`` cycles after its last
  beat, for every block, against the specification's limit of 64. Mode
  decision may schedule against it.
* Blocks whose last beats are closer than 48 cycles are dropped, and a dropped
  block gives no result.
* A window write or table insert taken while a block is in flight has the
  exact outcome that the interface description gives (section Window
  writes). Fetch may reload rows at the full block rate, but a reload can
  flag the blocks it lands on.
* Result bit 127 is the window-change flag. It is 1 when a pixel write was
  made at an edge from ``L + 17`` to ``L + 21`` of the block, after its last
  pairing read and before its first refinement read, whatever segment the
  write held. The block's refinement then saw other window contents than its
  pairing, and mode decision can distrust it or search it again.
* A write taken into an empty queue at any edge from ``L`` to ``L + 20``
  flags the block, because the queue's head waits out the pairing reads and
  is written at ``L + 17`` at the earliest. Writes made at ``L`` and at
  ``L + 32`` to ``L + 47`` flag nothing. At the full block rate these are 17
  of every 48 edges.
* With ``win_pix_valid`` held high at the full block rate a write is made at
  ``L + 17`` to ``L + 21`` of every block, so every result is flagged (all
  140 results of the bench run ``workload``).

Port budgets
------------

Core inputs are budgeted 360 ps and core outputs 400 ps of the 889 ps cycle,
counted from the mean clock arrival at the block's registers. Ring ports have
4 ns, and every port has 4 ns in scan shift. The readies are registers ANDed
with the synchronized reset, and ``res_valid`` and ``res_data`` come straight
from registers.

Timing models
-------------

Each corner has a late and an early Liberty model of the block,
``bme_SS.lib`` and ``bme_SS_early.lib``, and the same for TT and FF. The chip
reads the pair as the late and the early library of that corner, for example
in OpenSTA::

    read_liberty -max bme_SS.lib
    read_liberty -min bme_SS_early.lib

The two models have the same arcs and differ only in their clock-to-output
tables. The late model gives the latest arrival at each output, for setup at
the receivers, and the early model the earliest, for hold. A top that reads
the late model alone overstates the hold margin at the receivers, by up to
80 ps on ``win_hash_ready`` at SS (the two models of run release_full).

Every arc of a clock is a table over the slew at the clock pin, and setup and
hold are also tables over the slew at the data pin, from 5 to 320 ps. The
clock-to-output tables run over the load from 1.44 to 92.16 fF. The models
have no input driver, no output load and no derate, so the chip times its own
drivers, wires and margins. The forwarded clock is a combinational arc from
``ring_clk_in`` to ``ring_clk_out``, so a timer passes the ring clock on to the
next copy, as the stack check does.

Scan
----

Full scan has 16 chains, ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 14 on
``clk`` and chain 15 on ``ring_clk``. In shift mode both clocks run at 100 MHz
(10 ns), ``scan_en`` is high, which also opens every clock gate, and both
resets are held high. The lengths below are those of run release_full, from
the chain description that the flow writes (scan_chains.tsv in its objects
folder).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out``
   * - 0 to 9
     - ``clk``
     - 561
     - inverted
   * - 10 to 14
     - ``clk``
     - 560
     - not inverted
   * - 15
     - ``ring_clk``
     - 35
     - inverted

A full load takes 561 shifts, 5.61 us at 100 MHz. The chains invert at each
scan flop, because the kit's scan flop has only an inverted output, so the
parity follows from the length. In the stack, chain 15 of copy ``k`` shifts
on the forwarded ring clock, which reaches copy 7 about 904 ps after copy 0 at
SS (stack-check), so the chip times each copy's ``scan_in[15]`` and
``scan_out[15]`` against that copy's own ``ring_clk_in``.

Spare cells and metal-only changes
----------------------------------

The block holds 47 clusters of spare cells for a fix in metal alone, on a
grid that puts every function cell within 25 um of a complete cluster. The
specification gives the mix and the grid. Each cluster ``spare_cNN`` holds:

.. list-table::
   :header-rows: 1

   * - instances
     - cell
   * - ``spare_cNN_inv_1`` to ``_4``
     - INVx2_ASAP7_75t_L
   * - ``spare_cNN_nand2_1`` to ``_4``
     - NAND2x1_ASAP7_75t_L
   * - ``spare_cNN_nor2_1``, ``_2``
     - NOR2x1_ASAP7_75t_L
   * - ``spare_cNN_aoi21_1``
     - AOI21x1_ASAP7_75t_L
   * - ``spare_cNN_oai21_1``
     - OAI21x1_ASAP7_75t_L
   * - ``spare_cNN_xnor2_1``
     - XNOR2x2_ASAP7_75t_L
   * - ``spare_cNN_maj_1``
     - MAJx2_ASAP7_75t_L
   * - ``spare_cNN_buf_1``
     - BUFx2_ASAP7_75t_L
   * - ``spare_cNN_hb4_1``
     - HB4xp67_ASAP7_75t_L
   * - ``spare_cNN_sdfh_1``, ``_2``
     - SDFHx1_ASAP7_75t_L
   * - ``spare_cNN_tiehi_1``, ``spare_cNN_tielo_1``
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L

Inputs are tied through the cluster's nets ``spare_cNN_low`` and
``spare_cNN_high``, outputs are open, and the flops' clocks are tied low, so
the spares draw leakage only. They are fixed in place, and the combinational
spares and ties are don't-touch. ``make -f scripts/checks.mk spare-check``
holds a database to the clusters as placed: masters, places, ties, open
outputs and the 25 um reach.

The spare flops are on no scan chain. A fix that uses one takes that register
out of scan: the chains keep their lengths and test patterns, and the new
register is neither loaded nor observed in shift mode.

A metal-only change starts from the released layout, whose base masks exist,
never from a rebuild. ``make base-unpack`` unpacks the release's routed
database, its SDC, netlist and the flow's parasitics from base/ into
build/base and checks each file against its checksum (base/MANIFEST gives the
run and commit that made them: for release 1.2, run release_12b of commit
b85a82a). Release 1.3 is such a change, and ``make patch`` makes it:

1. ``make synth`` synthesises the new RTL with the flow's own settings. That
   netlist is the one that sign-off's equiv check compares with.
2. flow/scripts/patch_cone.py reads it and the base netlist, and takes every
   register that the base lacks or whose next state changed, and every output
   port whose function changed. It walks back from them through the new
   netlist and stops at nets that the base already carries, found by
   simulating both netlists on the same random words. It maps that cone on
   the spare masters with Yosys (patch_cone/mapped.v).
3. flow/scripts/patch_sites.tcl lists the free spares, the reused nets, the
   clock tree's leaves and the changed ports of the base database, and
   flow/scripts/patch_assign.py gives each cell of the cone a free spare near
   what it connects to, each new register the nearest leaf of its own clock
   (the clock port's tree, or the tree under the clock gate that the new
   netlist names), and each changed port a spare BUFx2 as its driver. It
   writes used_spares.tsv, connections.tsv and ties_released.tsv, and fails
   when a cell has no free spare of its master within 60 um.
4. flow/scripts/patch_apply.tcl reconnects the spares on a copy of the base
   database after ``global_route -start_incremental``, takes the wires off
   every net whose pins changed, and runs ``global_route -end_incremental``
   and ``detailed_route``. It writes 6_1_fill.odb of the patch variant before
   the open check, because ``odb::orderWires`` rewrites every wire in place and
   drops the router's patches (this failed sign-off's routing, drc and lvs
   checks in run release_12), and keeps it only when no router marker and no
   open net is left.
5. The stock report and GDS steps run on that database (``do-6_report
   do-gds`` with ``FLOW_VARIANT=patch``).

Signals stay on M1 to M7 with their vias. M8 and M9 carry the chip's power,
and nothing on them or on V7 and V8 may change. No cell may be added,
removed, moved or resized. A used spare loses its don't-touch, since it is a
function cell from then on, and a used spare flop keeps SE and SI on its
cluster's ties, so the new register stays out of scan and the chains keep
their lengths. ``make signoff`` judges the change against the base with
these settings in its configuration:

.. code-block:: toml

   [frozen]
   start = "build/base/6_final.odb"
   keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
   layers = ["V7", "M8", "V8", "M9"]
   except = ["spare_c26_sdfh_2", "spare_c38_sdfh_1"]

The two names under ``except`` are the spare flops that release 1.3 uses.
Each joins the clock tree's sinks, which ``clock_tree`` would otherwise
refuse. ``equiv`` compares the patched netlist with the resynthesised RTL.

After a change the spare check takes the patch's used_spares.tsv. It holds
every unused spare as before, judges the 25 um reach of the grid as placed,
and reports the clusters that are no longer complete and the reach of the
complete ones left, which is what the next change can count on. A rebuild of
release 1.3 from its RTL (``make eco``) is a respin with new base layers: its
placement, tree and routing differ from the released layout's.

Estimates
---------

The kit gives the SRAMs a typical view only, which stands in at every corner
with a 10% derate in sign-off. Every figure that rests on an SRAM is therefore
an estimate: core-clock setup and hold, the arcs of the models that reach an
SRAM, the power and the IR drop. The ring figures of the stack check involve
no SRAM. The clock insertion delays involve the SRAMs only through the
capacitance of their clock pins, which is the typical view's at every corner.
