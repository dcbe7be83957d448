======================================
r24: release 2.0 from a clean checkout
======================================

1. Run
======

Release 2.0 was built and signed off from a clean clone of commit eeeaf43,
with ``build/`` a link to an empty folder. ``make signoff
SIGNOFF_FLAGS=--record`` ran in 118 minutes: synthesis and layout of both
levels once, the whole sign-off runs of the slice and the top at 85 MHz and at
100 MHz, each writing its figures into ``runs/signoff.csv``, the project's own
checks at both grades with the bad cases of the risk reports, the read
assertions and the read proof, and the hand-off views. No step failed. The
final DEF, GDS and netlist of both levels came out byte-identical to those of
run r23 in the working tree. The records written by the runs were committed as
be94c23, which differs from eeeaf43 in ``runs/signoff.csv`` and in the removal
of two files that no build reads (the picture of release 1.2's metal change
and an unused mutant patch; its commit message names only the records), and
the clone was moved to that commit. Each configuration was then signed off with
the release bars in a folder of its own (``signoff run signoff/NAME.toml
--release --out build/release/NAME``), comparing the records.

2. Sign-off
===========

Lines from the whole runs are given below.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS dtsp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dtsp_slice_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtsp_top_100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures of the four runs are given below.

=======================  ==========  ==========  ==========  ==========  ===========  ==========
Configuration            Setup (ns)  Hold (ns)   Power (mW)  Profile     IR drop VDD  Cells
                                                             (cycles)    / VSS (%)    (synth)
=======================  ==========  ==========  ==========  ==========  ===========  ==========
``dtsp_slice``           +2.646      +0.122      9.070       --          0.028/0.026  6,965
``dtsp_top``             +3.154      +0.122      42.30       16,491      0.077/0.085  13,936
``dtsp_slice_100mhz``    +1.515      +0.122      10.669      --          0.033/0.031  6,965
``dtsp_top_100mhz``      +1.443      +0.122      49.64       16,492      0.090/0.100  13,936
=======================  ==========  ==========  ==========  ==========  ===========  ==========

The top's power counts each slice with its own run's power. Coverage and
mutants are the same at both grades: lines and branches 99.6% and 99.1% at the
top and 100% at the slice, mutants 93.3% (all) and 100% (control) at the top
and 86.7% and 75% at the slice. The slice's survivors are 12, 13, 14, 26, 96,
98, 102, 106 and 109 and the top's 4 and 11 (test plan, sections 6.4 and 8.5).
The probe bench counted 7 cycles from the ADC port to the bank write for odd
bins and 8 for even ones at both grades.

The release runs are given below.

.. code-block:: text

   signoff run signoff/dtsp_slice.toml --release --out build/release/dtsp_slice           (10 minutes)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dtsp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/dtsp_slice_100mhz.toml --release --out build/release/dtsp_slice_100mhz   (10 minutes)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dtsp_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/dtsp_top.toml --release --out build/release/dtsp_top               (30 minutes)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dtsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff run signoff/dtsp_top_100mhz.toml --release --out build/release/dtsp_top_100mhz   (31 minutes)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dtsp_top_100mhz: 31 passed; not applicable: frozen, rebuilt, faults

3. Own checks
=============

The own checks passed at both grades. Their lines are given below, at 85 MHz
and then at 100 MHz where they differ.

.. code-block:: text

   trunk_report: PASS, insertion at most 5.1 ns, skew at most 0.7 ns, entry spread at most 0.3 ns, every enable path met at 11.764 ns, with the 18 SRAM clock pins among the sinks
   slow    all         15310           2.740      0.242      18      15292           2.740      0.242
   fast    all         15310           1.320      0.238      18      15292           1.320      0.238
   slow    u_slice_2/u_region_gate.u_cell/GATE       6.420      3.815  (85 MHz)
   slow    u_slice_2/u_region_gate.u_cell/GATE       4.708      3.815  (100 MHz)
   flat_timing 85 MHz:  func slow setup 2.799, slow hold 0.270, fast setup 4.476, fast hold 0.010
   flat_timing 100 MHz: func slow setup 1.088, slow hold 0.270, fast setup 2.765, fast hold 0.010
   idle_power: PASS, 11.5% at most 15%   (85 MHz)
   idle_power: PASS, 11.2% at most 15%   (100 MHz)
   gated_flops: PASS, 95.0% behind regional gates (at least 85%), 239 ungated (at most 1000)
   utilization 53.5% against 52% +- 3
   scan_shift: PASS, dtsp_top: 20 chains of 691 to 800 flops (15562 flops, 3 lockup latches), 832 shift cycles at 50 ns, simulation 2 s
   spare_report: PASS dtsp_top: 42 groups, 390 spares, farthest cell 142.1 um from a group, farthest free clock load 146.7 um from a flop's group
   check_frozen_outline: dtsp_slice die 1608.96 x 1636.74 um and 77 pins as in release 1.2
   check_frozen_outline: dtsp_top die 7685.28 x 1704.78 um and 161 pins as in release 1.2
   bus_report: PASS, 12 buses found, routed and timed, no negative slack
   bank_report: PASS, 18 macros timed, no negative slack, estimates on the SRAM's Liberty model
   pin_order: doc/pin_order.rst matches the final layout

The worst flat hold, +0.010 ns at the fast corner, is the ``laser_code`` output,
timed against the mean clock arrival over both levels' registers. The top's
own sign-off, which takes the mean over its own registers, gives it
+0.122 ns. The read assertions passed in all 19 bench runs at 10 ns, and the
read proof ended in a successful k-induction.

4. Not run
==========

The kit's extra design rules were not run on the top GDS of release 2.0. A run
on the GDS of r23 (SHA-256 beginning with 1821643f) with a copy of the
configuration that sets ``extra_rules = true`` was stopped after 66 minutes,
since its rule deck held 27 GB while the release runs' own rule checks were
due, on a machine of 47 GB. A second run on the same GDS, started after the
release runs, was stopped after 10 minutes, before its rule deck began, since
it could not end within the time left for this release. ``make mutant-proofs`` was run on the working
tree after its model units were given the slice clock alone (a later commit):
14 proofs as listed, three of them equivalent.

5. CI
=====

CI (``.ci/run``) on a clean clone of eeeaf43 passed 24 of 24 checks in 12.4
minutes, among them the read assertions, the read proof, their bad cases and
the early runs of both levels at 100 MHz. On a clean clone of ab90402, the
commit of this record's first version, CI passed the same 24 checks in 15
minutes.
