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

Summary
-------

On one machine at eight threads: synthesis and floorplan repeat byte for
byte; placement, the clock tree and global route repeat in content, with the
tool's own order of SDC derate lines and of pins on nets as the only
differences; detailed route from one global-route database repeats byte for
byte. Nothing of ours was found to write a time, a path or an unordered set
into a stage result, and every stage of the flow runs at the pinned
``NUM_CORES`` (our hooks' own openroad calls pass ``-threads``; the checks'
single-session scripts write no stage result). The step not yet shown to repeat is detailed
route from two builds' global-route databases that differ only in the order
of pins on nets; the 1.0 difference (15,421 against 15,447 markers) falls
there or in the machines, and its builds are no longer at hand.
