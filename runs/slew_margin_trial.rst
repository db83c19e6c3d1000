Slew margin of repair_design (run slew_margin_trial)
====================================================

Run release_11b failed sign-off on slew at SS on three scan pins
(runs/release_11b.rst). This trial judges the slew margin of the stock
repair_design, ``SLEW_MARGIN`` = 25 (commit 7e2dda1), and the timing ECO's
take-back of hold swaps that add a slew or capacitance miss (commits d8d87b0
and the message fix after ee8cd51). It starts from release_11b's own
4_cts.odb (synthesis, floorplan, placement and tree copied from that run,
with their dates), and runs the global route, detailed route and final
report stages at eight threads with ``SLEW_MARGIN=25`` on the command line,
then the timing ECO in the eco variant. Only sign-off's electrical check ran
on the result; no GDS was written, and no other check ran.

The margin reaches only the global route stage here. In a full rebuild it
also acts in repair_design after placement (3_4_place_resized), so a rebuild
will not give these figures exactly.

Global route
------------

repair_design, from the stage's log::

    repair_design -verbose -slew_margin 25
    [INFO RSZ-0034] Found 34 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 62 buffers in 33 nets.

release_11b's own stage found 1 slew violation and inserted 1 buffer. The
estimated worst setup slack after the stage was +0.84 ps and hold +10.04 ps
in both runs, with 0 overflow; the instance area rose from 16,524.8 to
16,537.6 um2 (+12.8 um2).

Detailed route and final report
-------------------------------

15,292, 1,628, 949, 23, 4, 3, 3 and 0 markers after the router's eight
iterations, in 3,570 s at eight threads (release_11b: five iterations in
3,849 s); the global route stage took 623 s and the final report 339 s. The final report read setup +24.86 ps and hold +3.30 ps
(release_11b: +18.55 and +2.17 ps).

Sign-off's electrical check
---------------------------

``signoff run signoff/bme.toml -D work=exp3/m/flow -D variant=base --only
electrical``, on the final database before the timing ECO::

    pass slew/func/SS 0 pins over; worst _63796_/A 0.2928 ns (at most 0.32)
    pass slew/func/TT 0 pins over; worst _63796_/A 0.291 ns (at most 0.32)
    pass slew/func/FF 0 pins over; worst _63796_/A 0.3053 ns (at most 0.32)
    pass capacitance/func/SS 0 pins over; worst _52316_/Y 15.83 fF (at most 23.04)
    fail pending/slew/*: nothing fails under the pending row bme:electrical:slew/*: remove the row

The same holds in the ring and shift modes. release_11b's database before
its ECO had three pins over at SS, up to 382.3 ps in the flow's extraction.
The worst pin now leaves 14.7 ps at FF, so the margin is thin. The failed
item is the pending row of release_11b, which this database no longer needs;
the row stays until a full rebuild.

Timing ECO on the result
------------------------

::

    eco_timing: 0 slew and capacitance misses before the hold swaps
    eco_timing: scan_in_buffer_5 to HB2xp67 taken back, hold at u_refine.block_line[28]$_DFF_P_/SI 44.32 ps with it, 2 slew and capacitance misses with it, 0 without
    eco_timing: scan_in_buffer_6 to HB2xp67 taken back, hold at u_refine.moving[50]$_DFF_P_/SI 48.46 ps with it, 2 slew and capacitance misses with it, 0 without
    eco_timing: 0 slew and capacitance misses after the hold swaps, 0 before
    worst slack max 24.86
    worst slack min 3.36

Both delay-cell swaps on the long scan-input wires are taken back, so the
ECO changes nothing here and the estimated hold slack stays at +3.36 ps.

Decision: both changes go into the next full rebuild.
