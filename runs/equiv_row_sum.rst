Row sums in the rtl check
=========================

In release 1.0 the rtl check of sign-off passed, but it proved only 8,361 of
the 8,510 registers' next states. The other 149 compare points, every one a
``row_sum`` bit of the pairing unit (``u_pair``) or the refinement array
(``u_refine``), rested on the check's random runs::

    PASS  rtl
        note: not a full proof: 149 of 26437 compare points rest on 20000 random
        cycles (u_pair.row_sum[10], u_pair.row_sum[14], u_pair.row_sum[15] and 146 more)

Each of these registers takes the sum of eight registered bytes (the absolute
differences in the pairing unit, the lane values in the array). The bits that
failed are bit 2 and up of each sum, so the carry structure of the sum no
longer matched between the two sides.

Cause
-----

The RTL writes each sum as a chain of eight adds starting from zero. The
check's read script also runs alumacc on the RTL, and there, as in a
synthesis of ``bme_pair`` on its own, alumacc folds the whole chain into one
``$macc_v2`` with one operand for each byte. maccmap then builds the same
carry-save tree on both sides.

The flow flattens the design before its coarse passes. In the flattened
design ``wreduce`` narrows the first partial sum (bytes 0 and 1) from 11 to
9 bits, but its reader keeps an 11-bit input with two explicit zero bits
instead of the narrowed wire. ``alumacc`` then leaves that add out of the
sum's macc, as the dump of ``u_pair.g_row_sum[0].total`` after ``synth -run
:fine`` shows::

    cell $macc_v2 $auto$alumacc.cc:399:replace_macc$11909
      parameter \NADDENDS 7
      connect \C { \u_pair.difference [23:16] ... \u_pair.difference [63:56] $auto$wreduce.cc:513:run$11829 [8:0] }
    cell $alu $auto$alumacc.cc:548:replace_alu$16858
      connect \A \u_pair.difference [7:0]
      connect \B \u_pair.difference [15:8]
      connect \Y $auto$wreduce.cc:513:run$11829 [8:0]

A 9-bit adder feeding a seven-operand tree has no internal nodes in common
with the eight-operand tree of the RTL, so the check's SAT calls ran out of
conflicts on the upper bits. We compared the row-sum cones alone with the
RTL's sums, using ABC's ``&fraig`` and ``&sat`` at the check's limit of 3,000
conflicts. The release netlist left 16 of the 22 pairing-unit bits and 129 of
the 165 array bits undecided, and the netlist before ABC mapped it left 16
and 120, so ABC is not the cause.
Without the Kogge-Stone adder map, or with ``-noshare`` or ``-noalumacc``,
the 16 pairing-unit bits stayed undecided. No RTL change is needed.

Fix
---

flow/scripts/synth_canonicalize.tcl runs ``opt_expr``, ``wreduce`` and
``opt_clean`` on ``bme_pair`` and ``bme_refine`` in the canonicalize step,
before flattening, and flow/config.mk sets it as ``SYNTH_CANONICALIZE_TCL``.
In the modules the first partial sum is narrowed in place, and alumacc takes
all eight bytes into each macc, as it does on the RTL side. No other module
is touched.

Results
-------

Both runs are ``make -f flow/flow.mk synth`` followed by ``signoff run
signoff/bme.toml --only rtl``, with the synthesized database (1_synth.odb)
taken as the final one (``-D variant=synth``). ``before`` is the release 1.0
settings, whose netlist is identical to the release's 1_2_yosys.v, and
``after`` has the hook.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - registers' next states proved
     - 8,362 of 8,510
     - 8,510 of 8,510
   * - points on random cycles
     - 148 (17 u_pair, 131 u_refine)
     - 0
   * - rtl check time
     - 407 s
     - 120 s
   * - cells at synthesis
     - 52,314
     - 52,463
   * - cells less buffers and ties
     - 52,306
     - 52,455
   * - flops
     - 8,445
     - 8,445
   * - area at synthesis (um2, macros included)
     - 15,217.3
     - 15,241.7
   * - SLVT share at synthesis
     - 14.8%
     - 19.6%

The release's own run counted 149 points on its routed netlist. The cells
that feed the row sums fell from 762 to 620 in the pairing unit and from
4,979 to 3,453 in the array. ABC mapped the rest of the design differently,
so the whole netlist grew by 149 cells (0.3%) and 24 um2 (0.2%). The SLVT
share at synthesis rose from 14.8% to 19.6%, which is more than the spread
between the earlier syntheses recorded under the cell count and
``SAD_COLUMNS``.

Not run
-------

Only synthesis was run with the hook. Placement, clock tree, routing, the
timing ECO and every other sign-off check were not run on it, so the routed
SLVT share (limit 25%), timing and the rtl check on the routed netlist are
not known. The equiv check was not run, because with the synthesized
database as the final one it would compare a netlist with itself.
