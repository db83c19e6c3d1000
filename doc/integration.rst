Integration notes
=================

These notes are for the chip team that places the eight ``bme`` copies of the
encoder. The ports, formats and ordering rules are in the interface
description; this page lists what the chip must provide and what it gets.

Placement in the stack
----------------------

The eight copies stand in one vertical stack with the same orientation. Every
copy has the same pin order (flow/pin_order.cfg): all inputs on the west edge,
facing fetch and hash build, and the results on the east edge, facing mode
decision, so the bundles run straight. The configuration ring enters on the
south edge and leaves on the north edge at the same x, within one track, so
that copy ``k``'s north ring pins abut copy ``k + 1``'s south pins. The copy
at the bottom of the stack is written by hop 0, the next by hop 1, and so on.

The block's supply pins are on M9, and M8 and M9 carry the chip's power over
the block, so the stack shares one grid. Signals use M1 to M7 only.

Clocks and resets
-----------------

* ``clk`` enters mid-west and must run at 1.125 GHz or slower. Its insertion
  delay inside the block is at most 350 ps. The tree is built of SLVT cells
  (clock gates, trunk and tree buffers), and the eight SRAM clock pins hang
  on the register tree, so the SRAMs are clocked with the flops around them.
  The README gives the insertion delay and skew of the current layout.
* ``ring_clk_in`` (10 ns or slower) is forwarded on ``ring_clk_out`` to the
  next copy, with the ring data registered once per copy. Budgets of 4 ns on
  the ring ports count from the ring clock pins of each copy.
* ``rst_n`` must stay low for at least four ``clk`` cycles with ``clk``
  running. This lets a lambda written over the ring in ring mode, before
  ``clk`` first runs, reach the core once the reset ends.
* ``rst_ring_n`` resets the ring node alone; the core keeps its lambda.
* After every core reset the block clears both hash tables, which takes 256
  cycles; ``win_hash_ready`` is low until then. Window contents are kept.

Port budgets
------------

Core inputs are budgeted 360 ps and core outputs 400 ps of the 889 ps cycle,
counted from the mean clock arrival at the block's registers; ring ports
4 ns; every port 4 ns in scan shift. The readies are registers ANDed with the
synchronized reset, and ``res_valid``/``res_data`` come straight from
registers.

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
136 ps on ``win_hash_ready`` at SS (run liberty_views_route).

Every arc of a clock is a table over the slew at the clock pin, and setup and
hold are also tables over the slew at the data pin, from 5 to 320 ps. The
clock-to-output tables run over the load from 1.44 to 92.16 fF. The models
have no input driver and no output load, so the chip times its own drivers
and wires. Note that ``ring_clk_in`` drives a wire of about 120 um inside the
block, which the model gives as one lumped capacitance of 16.8 fF. A driver's
delay into it is overstated, so the ring-clock arcs lie late, by 8 ps at SS
with a BUFx4 driver and by more with a weaker one.

Upstream rules
--------------

* Blocks whose last beats are closer than 48 cycles are dropped, and a dropped
  block gives no result. An accepted block's result comes exactly 60 cycles
  after its last beat.
* A window write or table insert taken while a block is in flight has the
  exact outcome that the interface description gives, so fetch may reload
  rows at the full block rate.
* Lambda written over the ring is used by blocks whose last beat comes at
  least 20 ns after the ring edge that took it.

Test
----

Full scan has 16 chains: ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 14 on
``clk`` and chain 15 on ``ring_clk``. ``scan_en`` also enables every clock
gate. The chains invert at each scan flop, because the kit's scan flop has
only an inverted output; the chain description written by the flow gives each
chain's length, which fixes the parity.
