======================================
r18: release 1.1 from a clean checkout
======================================

1. Run
======

Release 1.1 was built and signed off from a clean clone of commit 74dd755,
with ``build/`` a link to an empty folder. The sources of every built result
at that commit are those of run r17. ``make signoff`` ran in 58 minutes:
synthesis and layout of both levels, the whole sign-off runs of the slice and
of the top, the project's own checks, the bad cases of the risk reports and
the hand-off views. It exited with status 0. The final DEF and GDS of both
levels came out byte-identical to the ones of r17, synthesis included.

Both levels were then signed off with the release bars, each in a folder of
its own (``signoff run signoff/LEVEL.toml --release --out
build/release/LEVEL``).

2. Sign-off
===========

Lines from the reports are given below.

.. code-block:: text

   make signoff
   SIGNOFF PASS dtsp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtsp_top: 31 passed; not applicable: frozen, rebuilt, faults

.. code-block:: text

   signoff run signoff/dtsp_slice.toml --release --out build/release/dtsp_slice   (10 minutes)
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       14 of 14 items passed
   SIGNOFF PASS dtsp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/dtsp_top.toml --release --out build/release/dtsp_top   (25 minutes)
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS dtsp_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs count the sign-off bench alone: the top's coverage is 99.6%
of lines and 99.1% of branches and its mutants 90% and 100% by that bench,
the slice's 100%, 100%, 90% and 80%. The figures of both levels lie within the
record of ``runs/signoff.csv``, which r17 wrote. The kit's extra design rules,
left out of a release at this size, were run on the same top GDS in r17 and
passed.

3. Own checks and views
=======================

Every own check of ``make signoff`` passed, on the final databases and the
sign-off parasitics of the run above.

.. code-block:: text

   reset_xcheck: PASS, 6 outputs known after reset (RTL and netlist)
   gated_flops: PASS, 95.0% behind regional gates (at least 85%), 238 ungated (at most 1000)
   slice_utilization: PASS (52.2% against 52% +- 3)
   trunk_report: PASS, insertion at most 5.1 ns, skew at most 0.7 ns, entry spread at most 0.3 ns, every enable path met
   flat_timing: PASS, no negative slack in func, shift at slow, fast
   idle_power: PASS, 11.5% at most 15%
   scan_shift: PASS, dtsp_slice: 4 chains of 797 to 798 flops
   scan_shift: PASS, dtsp_top: 20 chains of 693 to 798 flops (15539 flops, 3 lockup latches)
   tm2_spacing: PASS, 2 files
   spare_report: PASS dtsp_slice: 14 groups, 168 spares, farthest cell 142.6 um from a group
   spare_report: PASS dtsp_top: 42 groups, 390 spares, farthest cell 142.0 um from a group
   bus_report: PASS, 12 buses found, routed and timed, no negative slack
   bank_report: PASS, 18 macros timed, no negative slack, estimates on the SRAM's Liberty model

The bad cases of the trunk, bus and bank reports were each refused. ``make
views`` built the views of both levels and read each back with no fault (12
read-backs), held each GDS to its LEF's outline with no shape outside, and
found the committed pin order equal to the one written from the final layout.

4. Continuous integration
=========================

``.ci/run`` on a clean clone of 74dd755, with an empty ``HOME``: 16 passed, 0
failed, in 10 minutes.
