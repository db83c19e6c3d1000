Clock tree by design (runs cts_dev and cts_trial)
==================================================

The three earlier attempts on the clock tree (runs/clock_tree_balance.rst) all
kept the tree builder's structure: a trunk to the sink centroid, then the
builder's own tree, with each clock gate at whatever depth it landed. The
gated subtrees ranged from 58 to 2,400 registers behind one gate, so they
came out 2 to 6 levels deep, and the builder balanced them against the
ungated registers with chains of up to six delay buffers. In route_full an
ungated register sat 12 cells from the port and a gated one 13, and our clock
check read 354.3 ps of insertion and 134.5 ps of skew.

The new tree is built by flow/scripts/cts.tcl before the tree builder runs,
and gives every register the same shape:

- the ``clk`` pin, one BUFx24 at the pin and one wire to the root;
- a binary tree of equal depth whose cuts fall at the median of the gates
  below, with each node at the midpoint of its two children, down to eight
  taps (root and the level below it BUFx24, the rest BUFx16f);
- a clock gate or, for ungated registers and the SRAMs, a group buffer;
- one leaf buffer (BUFx12f) over at most 32 registers within 40 um, and one of
  its own for each SRAM, whose clock pin is 25 fF;
- the register.

Clock gates are split by placement region. The leaves of each gate are cut
into sets of at most six within 80 um, and every set beyond the first gets a
copy of the gate with the same enable and test pins. The 39 gates of the RTL
became 102 (63 copies). flow/scripts/clock_balance.tcl then only adds delay:
a BUFx4f goes in front of every gate that arrives more than 6 ps before the
90th percentile of the gates' arrivals, beside the gate, in up to eight
passes. It never lowers an arrival and never lengthens a net. The tree
builder only builds the ring clock, below a BUFx24 at the ``ring_clk_in`` pin.

Once the tree stands, flow/scripts/scan_restitch.tcl puts each chain's flops
in order leaf by leaf, so that a shift link crosses from one leaf to another
only where it must. The chains keep their flops and lengths.

Runs
----

``cts_dev`` ran the tree alone (flow/scripts/cts.tcl, the builder on the ring,
the balance and a report) on the placed database of route_full, and later on
that of the trial below. ``cts_trial`` is the flow from a clean build folder
through global route at commit 512192c with the new RTL, on the grid of
route_full. Arrivals are late arrivals at SS with the 5% derate, clock wires
estimated on M5.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - late arrivals (ps)
   * - cts_dev 1
     - three trunk buffers, six levels to 32 taps, no balance
     - 315.8 to 401.0
   * - cts_dev 2
     - one trunk buffer at the pin, midpoint nodes, five levels to 16 taps
     - 245.7 to 336.3
   * - cts_dev 4
     - SRAMs on leaves of their own, four levels to 8 taps, balance
     - 266.4 to 307.0
   * - cts_dev A (trial placement)
     - as cts_dev 4, BUFx16f below the top two levels
     - 280.1 to 319.5, median 297.9
   * - cts_dev B
     - five levels to 16 taps
     - 290.4 to 325.6
   * - cts_dev C
     - every node BUFx24
     - 285.3 to 325.3
   * - cts_dev A, balance aimed at the latest gate
     - 442 delay buffers instead of 217
     - 304.6 to 335.8
   * - cts_dev A, taps at the middle of their gates' box
     - instead of their centroid
     - 278.4 to 323.8

Variant A went into the flow. Aiming the balance at the latest gate cut the
spread by 8 ps but raised the latest arrival by 16 ps, because the added
delay buffers load the taps. Taps at the middle of the box left the farthest
gates no earlier. Both were dropped.

In cts_dev 1 each tree stage took 30 to 35 ps at SS, and the three trunk
stages and six levels alone reached 308 ps before the gate. The pin buffer
and one long wire to the root (25 ps of wire) replaced the trunk, and eight
taps instead of 32 took two levels off.

The trial through the tree and global route:

.. list-table::
   :header-rows: 1

   * - figure
     - route_full
     - cts_trial
   * - clock gates (copies)
     - 39
     - 102 (63)
   * - cells from the port to a register
     - 8 to 13
     - 7 to 11
   * - hold buffer cells after the tree
     - 9,277
     - not counted (the repair printed 836)
   * - hold buffer cells added at global route
     - 1,304
     - not counted (the repair printed 194)
   * - shift links between leaves
     - not counted
     - 4,266 before the restitch, 1,074 after
   * - setup at SS after global route
     - met
     - +0.29 ps (estimated)
   * - global route overflow
     - 0
     - 0

The trial's two hold figures are the repair's own ``Inserted N hold
buffers`` lines (RSZ-0032), which this record first gave as buffer counts.
They are not: the repair sets its counter back to zero whenever it undoes an
insertion that hurt setup or slew, so the line counts only the insertions
after the last undo (runs/hold_recovery.rst). The trial's databases were not
kept, so its cells were not counted. Run release_full, on the same tree,
held 2,576 hold cells after the tree where its repair printed 836.

Our clock check on the trial's global-route database, with clock wires
estimated on M5::

    clock_check: 8418 clock pins of clk, 8 of them SRAMs, behind 741 buffers and inverters
    clock_check: buffer levels 6 to 11
    clock_check: PASS insertion delay 319.5 ps (at most 350)
    clock_check: PASS skew 75.4 ps (at most 80), 39.4 ps between late arrivals alone

The late arrivals of the 8,418 registers after the tree, in 5 ps bins::

    280 ps       8
    285 ps     212
    290 ps    2457
    295 ps    2667
    300 ps    2221
    305 ps     614
    310 ps     130
    315 ps     109

and the cells between the port and each register (buffers, delay buffers
and the gate)::

     7 cells   1205 registers
     8 cells   2190
     9 cells   3399
    10 cells   1521
    11 cells    103

The gates of 127 and 77 registers that arrive last (``u_refine.u_lane_gate``
copy 6 and ``u_window.u_data_gate`` copy 3) sit up to 80 um from their tap,
which drives 16 gates. The long tap nets are the tail of the histogram.

A signoff run of equiv, crossings and structure on the trial's tree database
first failed: yosys could not read the netlist, because cts.tcl named each new
net after its driving cell, and a Verilog netlist cannot give a net and a cell
one name. The nets now end in ``_out``, and on a new tree database all three
groups pass, so the split gates are proved equal to the synthesized netlist.

runs/clock_tree_trial.png shows the trial's tree: cells by unit (registers
colored, other logic grey), the SRAMs, the top tree in red from each node to
its loads and the gates' nets in dark grey, drawn as straight L shapes rather
than the routed wires.

Not checked here: the routed and extracted tree, the clock pin slew and the
port skew, and the trial's timing at TT and FF after the tree. The skew at
global route (75.4 ps) is close to its 80 ps limit, and 30 ps of it is the
derates alone on a 300 ps tree.
