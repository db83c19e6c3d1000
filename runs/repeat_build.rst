Two clean builds stage by stage (run repeat_grt)
================================================

Two clean builds of one flow at eight threads did not give the same routed
database: the 1.0 rebuild read 15,421 router markers after detailed route's
first iteration against 15,447, and 359,902 um of wire against 359,910. This
run looks for the first stage whose result differs.

How it was run
--------------

A clean clone of commit 4720a64 in an empty build folder of its own, taken
from synthesis to global route on eight threads (``make -f flow/flow.mk cts``,
then the stock target for 5_1_grt.odb), against the stage results of run
release_11c, the release 1.1 run of the same commit on eight threads.
``scripts/stage_compare.py`` compared every stage's result of the two
folders: each .odb byte for byte, and where the bytes differ, both written
as DEF and compared; .v, .sdc and .spef byte for byte, an SDC also in sorted
line order. The two builds ran one after the other, not side by side (the
release_11c build was finished when this one started).

Result
------

- Synthesis, floorplan, placement and the clock tree: every database the
  same in content. From 3_3_place_gp.odb on the .odb files differ in 35
  bytes, and their DEFs are identical, so the difference lies in what odb
  stores beside the design (not the design).
- SDC files from the clock tree on: the same lines in another order. The
  lines that move are the ``set_timing_derate`` lines on the SRAM library
  cells, which OpenSTA's ``write_sdc`` writes in an order of its own.
- 5_1_grt.odb: the DEFs differ in 16 lines, all in the order in which the
  VDD and VSS special nets list their pins (the pins of buffers that the
  repairs insert, such as ``wire6824``, ``load_slew*`` and ``clk_leaf_0``).
  Sorted, the two DEFs are equal. The resizer connects a new cell's supply
  pins in an order that is not the netlist's; nothing of ours writes that
  order. ``stage_compare.py`` now counts a DEF that differs only in this
  order as the same content, and says how many lines moved; with it, the
  comparison of all stages passes.

So no stage up to global route differs in content between the two builds,
and no file of ours writes a time, a path or an unordered set into a stage
result that the comparison found. The difference between the 1.0 builds
arises in detailed routing or later.

Not done
--------

- Detailed route twice from the same global-route database. A second
  detailed route was started beside another build and was stopped for
  memory (detailed route takes about 22 GB at eight threads on a 48 GB
  machine), and it has not been run since.
- The build folders of this run were on a machine that has since been
  replaced, so the logs and databases are no longer at hand; the figures
  above are those the comparison printed at the time.

Second pair, side by side (commit a8945c0)
------------------------------------------

Two clean clones of commit a8945c0 (spares, hold cell sizing and the ECO's
reroute in the flow), each in an empty build folder, started within a minute
of each other on eight threads each: the release run (``make record``) and
``make -f flow/flow.mk grt``. ``scripts/stage_compare.py`` on the two
results folders at global route printed::

    stage_compare: same  3_3_place_gp.odb: bytes differ, same DEF
    stage_compare: same  3_place.sdc: same bytes
    stage_compare: same  4_1_cts.odb: same DEF but for the order of pins on nets (4 lines)
    stage_compare: same  4_cts.sdc: same lines in another order
    stage_compare: same  5_1_grt.odb: same DEF but for the order of pins on nets (12 lines)
    stage_compare: same  5_1_grt.sdc: same lines in another order
    stage_compare: 23 results the same in content
    stage_compare: PASS

Synthesis and floorplan are the same byte for byte; every later stage is the
same in content, with the same two orders of the tool as in the first pair.
The release run's detailed route from its 5_1_grt.odb read 15,401 markers
after iteration 0 and 1,577 after iteration 1, with 365,398 and 363,843 um of
wire, in 28 minutes (peak 22.7 GB). The second clone's detailed route was
not run: two detailed routes at eight threads do not fit in this machine's
48 GB side by side, and the session ended first.

Detailed route twice from one global-route database (commit e13bd4b)
--------------------------------------------------------------------

The first release 1.2 run (run release_12, a clean clone of commit e13bd4b,
whose flow is that of a8945c0) went through detailed route on eight threads.
``make -f flow/flow.mk drt-repeat`` then ran the stock detailed route step
again, on eight threads, from that build's 5_1_grt.odb, .sdc and route
guides and a copy of its objects folder, in a work folder of its own, after
the release run's own detailed route had ended (the two never ran side by
side). The target prints both logs' iterations and runs
``scripts/stage_compare.py`` on the two results folders::

    iteration   markers (both)   wire after it (both)
    0           15,615           365,462 um
    1            1,466           363,829 um
    2              814           363,725 um
    3               31           363,715 um
    4                0           363,716 um

    stage_compare: same  5_1_grt.odb: same bytes
    stage_compare: same  5_1_grt.sdc: same bytes
    stage_compare: same  5_2_route.odb: same bytes
    stage_compare: PASS

Detailed route repeats byte for byte from one global-route database on one
machine at a fixed thread count: 22 min 53 s against 23 min 43 s of routing,
peak 21.8 GB in both.

The same code (a8945c0) routed on the machine of the previous session gave
15,401 markers after iteration 0 and 365,398 um of wire, against 15,615 and
365,462 um here. The machines differ, and that earlier build's databases were
lost with its machine, so which stage first differs between the two machines
was not found; a build compared with another only on the same machine.

Third pair, one after the other (commits e13bd4b and b85a82a)
---------------------------------------------------------------

The second release 1.2 run (run release_12b, commit b85a82a, whose flow
differs from e13bd4b's only in the timing ECO's write order, a stage after
detailed route) is a second clean build on the same machine and thread
count, started 20 minutes after release_12's sign-off had ended.
``scripts/stage_compare.py`` on the two base results folders once
release_12b's global route had ended::

    stage_compare: same  1_synth.sdc: same lines in another order
    stage_compare: same  3_3_place_gp.odb: bytes differ, same DEF
    stage_compare: same  4_1_cts.odb: same DEF but for the order of pins on nets (4 lines)
    stage_compare: same  5_1_grt.odb: same DEF but for the order of pins on nets (16 lines)
    stage_compare: 23 results the same in content
    stage_compare: PASS

Their detailed routes, each from its own 5_1_grt.odb, do not agree:

=========  ====================  ====================
iteration  release_12            release_12b
=========  ====================  ====================
0          15,615 (365,462 um)   15,531 (365,411 um)
1          1,466 (363,829 um)    1,463 (363,787 um)
2          814 (363,725 um)      750 (363,683 um)
3          31 (363,715 um)       12 (363,695 um)
4          0 (363,716 um)        3 (363,695 um)
5          \-                    0 (363,695 um)
=========  ====================  ====================

Since detailed route repeats byte for byte from one global-route database,
the routes part on what differs between the two global-route databases, and
the only difference there is the order in which nets list their pins. It
starts at the tree step: in 4_1_cts.odb the scan enable net that
repair_design buffers lists ``wire6871 A`` in one build where the other
lists ``u_refine.u_lane_gate.u_icg_3 SE``, and the supply nets list the pins
of the buffers ``wire6847`` to ``wire6877`` and ``load_slew6872`` to
``load_slew6876`` in another order. Those buffers, their names, places and
connections are the same in both; only the order in which the tool's
repair_design (the stock command, called by flow/scripts/post_cts.tcl)
connects them differs. No file of ours chooses that order. Rewriting every
net's pins into a fixed order after each repair would hide it, but was not
tried: it would edit the tool's database behind it and would have to be
shown harmless to every later stage.

Summary
-------

On one machine at eight threads: synthesis and floorplan repeat byte for
byte; placement, the clock tree and global route repeat in content, with the
tool's own order of SDC derate lines and of pins on nets as the only
differences; detailed route from one global-route database repeats byte for
byte. Nothing of ours was found to write a time, a path or an unordered set
into a stage result, and every stage of the flow runs at the pinned
``NUM_CORES`` (our hooks' own openroad calls pass ``-threads``; the checks'
single-session scripts write no stage result). Two clean builds do not repeat after
detailed route: the tool's repair_design connects the buffers it inserts in
an order that varies between builds (first seen in 4_1_cts.odb), and the
detailed router's result follows that order. The cause is the tool's, with
the evidence above; it is listed in the README.
