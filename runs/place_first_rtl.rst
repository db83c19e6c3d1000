First placement of the full RTL
===============================

The first run of the whole flow on the full-size RTL (commit 0fd3757, five
columns) at 0.889 ns, from a clean build folder, through detailed placement::

    make -f flow/flow.mk flow-clean
    make -f flow/flow.mk place-report

No scan flops and no clock tree yet; clocks are ideal and the SRAM timing
rests on their typical view, so every figure here is an estimate.

The outline came out at 246.24 x 123.12 um (2:1) with 53.7% starting
utilization (6,999 um2 of cells and 8,427 um2 of macros over a
241.92 x 118.80 um core). The channels hch, rc0 and rc1 are each 21.6 um,
the floor that the sizing step allows; 54.7 um of core lies east of the
SRAMs for the refinement array and the cost stage.

Global placement's own estimate was poor (``GPL-0106 Timing-driven: worst
slack -3.6e-10``), but repair after placement closed it::

    corner slow  setup WNS     19.0 ps  TNS        0.0 ps  hold WNS      9.2 ps
    corner fast  setup WNS    240.8 ps  TNS        0.0 ps  hold WNS     -4.0 ps
    placed cells 52187 (taps left out), 6983.8 um2, SLVT 3142 (6.0%)

The worst path runs from ``u_ctrl.vector_start_b`` to
``u_cost.row_length[1]``: the flop, two fanout buffers (fanout 15) and 19
AND-OR gates of the code-length sum, 835 ps against 854 ps required. The next
thirteen endpoints are the other length registers of the same flop. A trial
global route had no overflow on any layer (M2 27.7%, M3 23.5% used).

``signoff run signoff/bme.toml --early`` on the placed database passed lock,
taps, sdc, constrained and exceptions in all three modes (18,982 timed
endpoints, 10 exceptions).

The picture shows the array and cost logic east of the SRAM columns and the
block buffers spread along the south band; the input area at the west edge
is nearly empty, because the block input's registers were drawn south toward
the pairing logic.

.. image:: place_first_rtl.png

Not checked here: scan, the clock tree, hold after repair, routing, and the
power grid's DRC and IR drop.
