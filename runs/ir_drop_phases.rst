Static IR drop with the bump rows of every copy (run ir_phases)
===============================================================

The die is 125.28 um high and the chip's bumps are on a 50 um pitch, so the
eight copies of the stack see the bump rows at eight heights. Copy k sees them
125.28 k um lower than copy 0, modulo the pitch: 25.28, 0.56, 25.84, 1.12,
26.40, 1.68 and 26.96 um for copies 1 to 7. The even copies see the rows close
to copy 0's, and the odd ones about 25 um off, with the VDD and VSS rows
swapped. Release 1.0 was signed off with copy 0's feed points alone.

We ran sign-off's own ir check with the feed points of every copy on the
release 1.0 database (commit 53e530c). The release build's results were read
through links in a build folder of our own and were not written. Each run
also made the power check's workload figures, 62.4 mW at TT as in
release_full. The SRAM views are typical only, so every figure here is an
estimate.

Commands
--------

From the project's root, with build/flow/results/asap7/bme/{base,eco} linking
to the release build::

    scripts/power_sources.py build/flow/results/asap7/bme/base/2_floorplan.odb \
        --copy K --config signoff/bme.toml > build/copies/bme_copyK.toml
    signoff run signoff/bme.toml --only ir -j 2 --out build/signoff/ir_even
    signoff run build/copies/bme_copyK.toml --only ir -j 1 --out build/signoff/ir_copyK
    make ir-odd THREADS=2

Copy 1 ran with -j 2 as bme_odd while that configuration held copy 1's feed
points. ``make ir-odd`` ran the committed bme_odd (copy 3) and gave the same
figures as bme_copy3. For copy 0 the sources lines of scripts/power_sources.py
equal those of signoff/bme.toml, and the check gave release_full's figures
exactly.

Sign-off's lines for copy 0 and for bme_odd, each with the two items of its
report.json::

    PASS  ir           2 of 2 items passed, 599 s
            note: static, with ideal supplies: VDD at the 65 points of power.sources; VSS at the 50 points of power.sources
    drop/VDD  1.1003 % (at most 2), 7.7 mV at u_hash_table.u_hash_r1_b1.u_macro (70.568, 58.32)
    drop/VSS  1.4631 % (at most 2), 10.2 mV at clk_node_1 (76.41, 16.74)

    PASS  ir           2 of 2 items passed, 700 s
            note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 65 points of power.sources
    drop/VDD  0.97914 % (at most 2), 6.85 mV at u_window.u_pix_r1_even.u_macro (142.712, 81.024)
    drop/VSS  1.7979 % (at most 2), 12.6 mV at u_hash_table.u_hash_r0_b0.u_macro (32.12, 101.904)

Results
-------

.. list-table::
   :header-rows: 1

   * - copy
     - rows moved down (um)
     - VDD worst drop
     - VSS worst drop
   * - 0
     - 0
     - 7.70 mV (1.10%), ``u_hash_r1_b1`` (70.57, 58.32)
     - 10.24 mV (1.46%), ``clk_node_1`` (76.41, 16.74)
   * - 1
     - 25.28
     - 6.70 mV (0.96%), ``u_pix_r1_even`` (142.71, 81.02)
     - 12.30 mV (1.76%), ``u_hash_r0_b0`` (32.12, 101.90)
   * - 2
     - 0.56
     - 7.29 mV (1.04%), ``u_hash_r1_b1``
     - 9.40 mV (1.34%), ``u_hash_r0_b0``
   * - 3
     - 25.84
     - 6.85 mV (0.98%), ``u_pix_r1_even``
     - 12.59 mV (1.80%), ``u_hash_r0_b0``
   * - 4
     - 1.12
     - 7.66 mV (1.09%), ``u_hash_r1_b1``
     - 9.51 mV (1.36%), ``u_hash_r0_b0``
   * - 5
     - 26.40
     - 6.92 mV (0.99%), ``u_pix_r1_even``
     - 9.71 mV (1.39%), ``u_hash_r0_b0``
   * - 6
     - 1.68
     - 8.73 mV (1.25%), ``u_hash_r1_b1``
     - 9.57 mV (1.37%), ``u_hash_r0_b0``
   * - 7
     - 26.96
     - 7.09 mV (1.01%), ``u_pix_r1_even``
     - 10.46 mV (1.49%), ``u_hash_r0_b0``

Every copy passes on both rails. The worst of the stack is VSS in copy 3,
which leaves 0.20 points (1.41 mV) of the limit, so bme_odd takes copy 3's
feed points.

Diagnosis
---------

The odd copies have two full VSS rows and part of a third on their north edge,
where copy 0 has two, and their VDD drop is lower than copy 0's. Their VSS
drop is worst at the hash table SRAM ``u_hash_r0_b0`` in the north-west, some
27 um above the row near y 74 um. Copy 0 has a VSS row at y 100 um there.

The figure moves a good deal between copies whose rows differ by 0.56 um.
Copy 3 reads 12.59 mV and copy 5 9.71 mV, and copy 3 is higher over the whole
die, by 3.4 mV on average north of y 113 um and west of x 50 um. The last M8
VSS strap below the north edge spans y 113.16 to 115.16 um, and the next one
would lie outside the die. The north VSS pad of copies 1 and 3 starts at
y 116.72 and 116.16 um, above that strap, so its current must run down the
M9 strap to reach M8, while the pads of copies 5 and 7 reach down over it (from 115.60 and
115.04 um). Copy 6's VDD figure, the highest VDD of the stack, has a like
pattern: the last VDD M8 strap spans 116.36 to 118.36 um, and none of the
feed points of copy 6's north VDD pad (115.32, 119.32 and 123.32 um, each a
1.6 um square) overlaps it, though the pad does.

To see how much the 4 um spacing of the feed points decides, we also ran five
copies with a point every 1 um along each pad (a copy of the generator with
that one value changed, not committed). The 1.6 um squares then overlap.

.. list-table::
   :header-rows: 1

   * - copy
     - VDD, 4 um
     - VDD, 1 um
     - VSS, 4 um
     - VSS, 1 um
   * - 0
     - 7.70 mV
     - 7.08 mV
     - 10.24 mV
     - 10.15 mV
   * - 1
     - 6.70 mV
     - 6.67 mV
     - 12.30 mV
     - 13.48 mV (1.93%)
   * - 3
     - 6.85 mV
     - 6.78 mV
     - 12.59 mV
     - 12.47 mV
   * - 5
     - 6.92 mV
     - 6.89 mV
     - 9.71 mV
     - 9.72 mV
   * - 6
     - 8.73 mV
     - 8.42 mV
     - 9.57 mV
     - 9.30 mV

The worst points stay where they were. Copy 6 falls by 0.31 mV on VDD, which
fits its north pad now reaching the last M8 strap, and copy 0 by 0.62 mV.
Copy 1 rises on VSS, on average by 0.1 to 1.2 mV in every part of the die,
which more ideal sources alone could not do. We
have not traced how the solver takes overlapping source squares, so the 1 um
figures are no better a model than the 4 um ones. They show that the layout of
the feed points moves the worst drop by -0.6 to +1.2 mV, which is about the
0.20 points of margin that the odd copies leave on VSS. Every figure stayed
within the limit, and we made no grid change.

Not checked
-----------

- Each copy is solved alone with ideal bumps at the points on its own die. The
  part of an overhanging pad that lies on the next copy, and any current
  across the abutment through the joined M9 straps, are left out. The whole
  stack was not solved as one grid.
- The drop of the bumps and the package above M9 is the chip's share and is
  not modelled.
- The bump grid is the one assumed for copy 0, carried over the stack. The
  chip's real bump map was not available.
- Copy 1 ran as bme_odd at commit ce7187f. Copies 2 to 7 ran from
  configurations in the build folder, written by the committed generator, and
  copy 3 ran again as the committed bme_odd. Only copies 0 (bme) and 3
  (bme_odd) have committed configurations.
- An M8 strap pair near the north edge, which would put the last strap under
  every north pad, was not tried, because no figure exceeded the limit.
