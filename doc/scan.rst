Scan
====

Every register in bme is a scan flop, and all of them (8,446 in run
scan_insertion) shift on 16 chains. Chains 0 to 14 hold the core flops, which
are clocked by ``clk`` directly or through a clock gate, and they are balanced
to within one flop. Chain 15 holds the 37 flops of the ring node's own clock
``ring_clk`` in the RTL: the packet stage (13), the ring reset synchronizer
and the node's synchronizer of ``rst_n`` (``u_ring.u_core_held_sync``), 2
each, the request and pending flags, the shadow and pending registers
(8 each) and the acknowledge synchronizer (2). No chain mixes the two clocks.
The scan ports are in the RTL, and the flow inserts the flops and chains.

Shifting
--------

With ``scan_en`` high, every chain moves one bit per rising edge of its
clock, from ``scan_in[k]`` to ``scan_out[k]``. Clock gates are open in shift
because their test enable is ``scan_en``. No flop has an asynchronous reset,
so the reset pins do not disturb a shift. The reset synchronizers are on the
chains, though, so the internal resets follow the shifted data until the
next reset at the pins.

The ASAP7 scan flop (SDFHx1) has only a QN output, and each scan input takes
the QN of the flop before it, so the data is inverted at every hop. A bit
applied to ``scan_in[k]`` before an edge comes back on ``scan_out[k]`` before
the edge L later, where L is the chain length, and it comes back inverted
when L is odd. After L edges, the flop at position i (1 is next to
``scan_in``) holds the bit that was applied at edge L - i, inverted when i is
even. For example, chain 0 has 561 flops, so a 1 shifted in returns as a 0
561 edges later. Chain 11 has 560 flops and returns it as a 1.

The table gives the chains of run scan_insertion (see the run record), which
had 35 flops on chain 15. With the 37 of the RTL, chain 15 returns a bit
inverted, as before.
The wire column is the sum of the distances from pin to flop to flop to pin,
measured between cell centres after global placement.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - scan_out
     - wire (um)
   * - 0 to 10
     - ``clk``
     - 561
     - inverted
     - 703 to 1,072
   * - 11 to 14
     - ``clk``
     - 560
     - not inverted
     - 1,027 to 1,115
   * - 15
     - ``ring_clk``
     - 35
     - inverted
     - 487

Lengths move with the netlist, so the flow writes the lengths of each build
to scan_chains.tsv in its objects folder (build/flow/objects/asap7/bme/base),
with the chain, clock, length, polarity, wire and the first and last flop.

Insertion
---------

Synthesis maps every register to DFFHQNx1. At the end of floorplan,
flow/scripts/scan_swap.tcl replaces each one with the SDFH of the same drive
and Vt (SDFHx1_ASAP7_75t_L), under the same name and on the same nets, with
SE on ``scan_en``. OpenROAD's ``scan_replace`` does not work on ASAP7, and
odb's ``swapMaster`` refuses a master with more pins, so each flop is
deleted and created again in place. Until the chains exist, each SI is tied
to the flop's own QN. Tying them all to one net would give a net of 8,000
pins, which would pull the placement together. The step stops if any storage
cell other than a clock gate is left, such as a DFFHQx4 (which has no scan
twin with a Q output) or a latch.

After global placement, flow/scripts/scan_stitch.tcl builds the chains from
the cell locations. The core flops are cut by height into 15 bands of equal
count, with chain 0 in the southmost band. Inside a band, the flops are
taken in 10 um columns from west to east, nearest neighbour first, so a
chain starts near the west edge, where ``scan_in`` enters, and ends near the
east edge, where ``scan_out`` leaves. The ring flops are ordered the same way.
Each ``scan_in`` gets a buffer at its pin, as every other input does. Each
``scan_out`` is driven from the last QN through a buffer at its pin, and the
tie cells that held it low are removed.

Once the clock tree is built, flow/scripts/scan_restitch.tcl orders each
chain again, with the same flops, leaf buffer by leaf buffer. A shift link
inside one leaf sees almost no skew. A link into a leaf that is clocked later
than its own needs hold delay, so the leaves are visited from the latest
clock arrival at FF down, nearest first among the leaves within 5 ps
(``BME_SCAN_LEAF_SKEW``) of the latest one left. No link then runs into a leaf
clocked more than 5 ps later, and shift setup has nanoseconds to spare at
100 MHz.

No chain may end on the first stage of a synchronizer, which is the
``first_stage`` register of each ``bme_sync`` and ``bme_reset_sync``
(``u_core_reset_sync``, ``u_ring.u_ring_reset_sync``,
``u_ring.u_core_held_sync``, ``u_ring.u_ack_sync`` and
``u_ring.u_request_sync``). Its QN would then drive an output port as well
as the second stage, and the crossings check would no longer see a
synchronizer. If the order ends on one, it changes places with the last flop
that is not one.

flow/scripts/scan_trace.tcl then walks every chain in the database, from
``scan_in[k]`` through buffers and inverters to ``scan_out[k]``, and stops the
flow on any of these faults:

- a net that feeds two scan inputs, a chain that ends anywhere but its own
  ``scan_out``, or another ``scan_out`` tapped from inside a chain
- a flop on no chain, a flop on two chains, or a storage cell that is not a
  scan flop
- a flop whose clock does not trace back to its chain's clock port
  (``clk`` for chains 0 to 14, ``ring_clk_in`` for chain 15), or whose SE does
  not trace back to ``scan_en`` without inversion
- a chain that ends on a synchronizer's first stage
- core chains that differ by more than one flop
- a chain whose polarity does not follow from its length

The stitch runs at the end of global placement, so the database that CI
checks (3_3_place_gp.odb) already carries the chains. The flow's constraints
leave ``scan_en`` free, so the chain hops get hold repair after the clock
tree is built.

Shift check
-----------

scripts/scan_shift_check.py shifts a pattern through every chain of a
netlist or database written by the flow, in Icarus::

    python3 scripts/scan_shift_check.py build/flow/results/asap7/bme/base/6_final.odb \
        build/flow/objects/asap7/bme/base/scan_chains.tsv

It writes the netlist (through OpenROAD, for an .odb), cell models, a
testbench and the pattern to build/scan_check, and prints one line per chain
and then SCAN SHIFT PASS or SCAN SHIFT FAIL. Its exit code is 1 on a failure
and on anything that stops it from running, such as a missing file or tool, a
cell with no model, or a simulation that ends early.

The kit's cell Verilog is installed for RVT cells only, so the script writes
zero-delay models from the Liberty functions of the cells that the netlist
uses. A flop takes its ``next_state``, and its output changes 50 ps after the
clock edge, so a clock that arrives late through buffers and gates in the
same time step still samples the old data. A clock gate passes ``CLK`` while
its latch holds ``ENA | SE``, with the latch open while ``CLK`` is low. SRAM
outputs are unknown. Cells that cannot reach the SI, SE or clock pin of a
scan flop, or ``scan_out``, are left out. On the placed database of run
scan_insertion this kept 8,800 of 56,869 cells. The D pins that they fed
then float, so an unknown value reaches a chain unless the scan mux blocks
it.

The testbench drives ``clk`` and ``ring_clk_in`` from one 100 MHz clock, holds
``scan_en``, ``rst_n`` and ``rst_ring_n`` at 1 and every other input at 0, and
applies L + 64 random bits to each chain. A chain passes when ``scan_out[k]``
is unknown for exactly the first L cycles and then gives back the pattern,
inverted when L is odd. Before simulating, the script also checks that the
netlist holds no storage cell other than scan flops and clock gates, and
that the chain lengths add up to its number of scan flops.

The check does not cover shift timing, which is sign-off's ``shift`` mode,
or capture with ``scan_en`` low, the reset values or fault coverage. Because
both clocks come from one source here, a chain that mixed the clocks would
still shift. The trace in the flow is what rules that out.

tests/cases/scan_broken_chain.tcl makes the failing case. It moves the scan
input of chain 3's 100th flop to the QN of its 98th, which leaves the 99th
out of the chain. On the placed database of run scan_insertion, the trace
stopped with ``chain 3: 2 scan inputs on one net``, and the shift check failed
chain 3 alone (27 wrong samples, the first at cycle 560, where an unknown
was expected). tests/cases/scan_plain_flop.tcl adds a DFFHQx4 to the
synthesized netlist, and the swap stopped on it.
