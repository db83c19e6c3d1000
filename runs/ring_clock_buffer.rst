Ring clock pin buffer at the pin
================================

The ``ring_clk_in`` pin is meant to drive one BUFx24 (``ring_clk_root``) right
above it, so that the hand-off model sees one short wire at the pin, and the
tree builder builds the ring clock's tree below that buffer. In run
release_full the buffer stood 62 um north of the pin after the clock tree
step, and the pin drove 65.4 um of routed wire. This run places the buffer
at the floorplan and fixes it there.

Cause
-----

cts.tcl placed the buffer at the pin's x and 3 um inside the core, PLACED.
Nothing at the pin stood in the way. The pin lies 8 um east of the last SRAM
keep-out, there are no placement blockages, ROW_0 to ROW_29 run the full core
width at the south edge, and the nearest tap column is at x = 201.744 um.
Replayed on the release 3_place.odb, detailed placement moved the buffer from
cts.tcl's spot to (198.666, 5.130) um, 0.1 um away.

The move came from clock_tree_synthesis. We replayed the clock tree step on
the release 3_place.odb and read the buffer's origin after each command::

    PROBE after_cts_tcl: BUFx24_ASAP7_75t_SL PLACED 198.69 5.025
    PROBE after_inverters: BUFx24_ASAP7_75t_SL PLACED 198.69 5.025
    PROBE after_tritoncts: BUFx24_ASAP7_75t_SL PLACED 202.867 61.967
    PROBE after_dpl: BUFx24_ASAP7_75t_SL PLACED 202.878 62.1

Before it builds a tree, the tree builder clones clock gates. It takes the
driver of every root net for a gate, and unless that driver is fixed, a pad
or a sink, it puts the driver at the middle of its nearest cluster of sinks.
The ring clock's 35 registers and its forwarding buffer span y = 15 to 109 um,
so the buffer went to the middle, at y = 62 um. The legalizer that ran after
it moved no cell more than 18 um.

Fix
---

flow/scripts/ring_clock.tcl runs at the end of the tapcell step
(``POST_TAPCELL_TCL``). By then the rows are cut and the taps and end caps are
in place, and the power grid has not yet connected any supplies. The script
reads the pin's position from the database, puts the buffer's input pin
right above it on the site grid, in the lowest row within 5 um of the core's
south edge that has a free site within 5 um of the pin's x, and marks the
buffer FIRM (FIXED in DEF). The pin's loads move to ``ring_clk_root_out``. The
cell stays ``$BME_TRUNK_BUFFER`` (BUFx24), since it still drives the whole
ring clock. The old insertion is gone from cts.tcl.

We tried marking the buffer don't-touch as well, but global_connect then
skipped it (``ODB-0383 ring_clk_root is marked do not touch and will be skipped
in global connections``) and its VDD and VSS pins stayed open. FIRM alone
keeps remove_buffers off it (checked on this run's 2_floorplan.odb). The mark
does not guard its size. It is still a BUFx24 in 4_cts.odb, after the repair
of post_cts.tcl, but a repair after routing was not run.

The first clock tree run then failed with ``CTS-0056 Error when finding
-clk_nets in DB``. remove_buffers at the start of global placement had taken
out the synthesized forwarding buffer between ``ring_clk_root_out`` and
``ring_clk_out``, which merged the two nets under the port's name, and port
buffering then put the new output buffer's input on ``net415``. In release_full
the forwarding buffer stayed, because both of its nets had ports. cts.tcl now
gives the output net of ``ring_clk_root`` its name back before the tree
builder runs, and fails if the buffer is missing or not fixed. The forwarded
clock still passes one BUFx2, the port buffer instead of the synthesized one.

A guard was seen to fail. With a fixed SRAM placed over the pin's corner of
the release 2_3_floorplan_tapcell.odb, the script stops with ``ring clock: no
free site within 5 um of the ring_clk_in pin``. Without the SRAM it places
the buffer exactly where this run has it.

Results
-------

The floorplan step logs::

    ring clock: ring_clk_root (BUFx24_ASAP7_75t_SL) at (199.476, 2.160) in ROW_0, input 0.013 um from the pin in x and 2.175 um in y, 36 loads

and the tree builder builds below the buffer as before::

    [INFO CTS-0095] Net "ring_clk_root_out" found.
    [INFO CTS-0011]  Clock net "ring_clk_root_out" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "ring_clk_root_out_regs" for registers has 35 sinks.
    [INFO CTS-0098] Clock net "ring_clk_root_out_regs"
    [INFO CTS-0099]  Sinks 38
    [INFO CTS-0101]  Average sink wire length 48.39 um
    [INFO CTS-0102]  Path depth 2 - 2

Distances are from the pin's centre (199.500, 0.120) um to the buffer's input
pin. Wire lengths are half-perimeters of the placed pins, except the routed
figure of release_full, read from its 6_final.def.

.. list-table::
   :header-rows: 1

   * - figure
     - release_full
     - ring_clock_buffer
   * - buffer after placement
     - not yet inserted
     - FIRM at (199.476, 2.160) um, ROW_0
   * - buffer after the clock tree step
     - PLACED at (202.878, 62.100) um
     - FIRM at (199.476, 2.160) um
   * - input pin from the pin, x and y (um)
     - 3.4 and 62.1
     - 0.013 and 2.175
   * - ``ring_clk_in`` half-perimeter (um)
     - 65.5
     - 2.2
   * - ``ring_clk_in`` routed (um)
     - 65.4
     - not routed
   * - ``ring_clk_root_out`` half-perimeter after the tree (um)
     - 51.7
     - 114.6
   * - ring_clk setup skew after the tree (ps)
     - 33.45
     - 32.84
   * - worst hold slack after the tree's repair (ps)
     - 14.91
     - 14.86

Detailed placement reported no violations (``Placement violations .``), the
check_placement of post_cts.tcl passed, and check_placement -verbose found
nothing on 3_place.odb and 4_cts.odb when run again on its own. The ring chain is unchanged in
length (``scan chains: chain 15, ring_clk, 35 flops, inverted yes, 473 um``),
since the scan scripts trace a clock back through single-input cells to its
port.

Note that the wire did not vanish. It moved from the pin's net to the
buffer's output, which now runs from the south edge to the register tree's
top buffer at (205.1, 63.9) um and the forwarding tree's root at
(199.6, 111.4) um. The BUFx24 drives it instead of the ring's upstream copy.

What ran
--------

The release's synthesis results (1_1_yosys_canonicalize.rtlil, 1_2_yosys.v,
1_2_yosys.sdc, 1_synth.odb, 1_synth.sdc, clock_period.txt) were copied into
an empty build and made newer than the sources, then, with four threads::

    make -f flow/flow.mk floorplan place NUM_CORES=4
    make -f flow/flow.mk cts NUM_CORES=4
    make -f flow/flow.mk ci-place NUM_CORES=4
    signoff run signoff/bme.toml --early build/flow/objects/asap7/bme/base/3_3_place_gp_legal.odb -j 4 --out build/signoff/ci_early

CI's part of the flow passed::

    check_place: PASS, 8 SRAMs, constraints and supplies clean
    check_floorplan: PASS
    SIGNOFF PARTIAL bme (not signed off): 4 passed; not applicable: lock; ...

The early run's lock group was not applicable, because the worktree has no
locked copy of the limits beside it.

Not checked
-----------

The design was not routed, so the routed wire of ``ring_clk_in``, the
forwarded clock's delay and the Liberty check of the ring clock's arcs
(``make -f flow/views.mk liberty-check``, scripts/liberty_check.py) are still
to be taken on a routed database. The routed hold and the ring's stack
timing were not taken either.
flow/config.mk gives the tapcell step no dependency on ring_clock.tcl, so a
change to the script alone does not rebuild the floorplan.
