======================================
r20: release 1.2 from a clean checkout
======================================

1. Run
======

Release 1.2 was built and signed off from a clean clone of commit 3f480be,
with ``build/`` a link to an empty folder. ``make signoff`` ran in 103
minutes: synthesis and layout of both levels of release 1.1, the metal change
of release 1.2 on that top with the patched RTL synthesized again, the whole
sign-off runs of the slice, of the top of release 1.1 and of the change, the
project's own checks on both tops, the bad cases of the risk reports and the
hand-off views of both tops. No step failed. The final DEF, GDS and netlist of
the slice, of the top of release 1.1 and of the change, and the change's
reference netlist, came out byte-identical to those of r19, and the slice and
top of release 1.1 byte-identical to those of r17 and r18.

The change was then signed off with the release bars in a folder of its own
(``signoff run signoff/dtsp_top_eco.toml --release --out
build/release/dtsp_top_eco``), and the surviving mutants were compared again
(``make mutant-proofs``).

2. Sign-off
===========

Lines from the reports are given below.

.. code-block:: text

   make signoff
   SIGNOFF PASS dtsp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dtsp_top_eco: 32 passed; not applicable: rebuilt, faults

.. code-block:: text

   signoff run signoff/dtsp_top_eco.toml --release --out build/release/dtsp_top_eco   (27 minutes)
   PASS  frozen       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
           note: nets_rerouted = 17, with no bound
   PASS  record       22 of 22 items passed
   SIGNOFF PASS dtsp_top_eco: 32 passed; not applicable: rebuilt, faults

The own checks gave the same lines on the change as in r19, and on the top of
release 1.1 the same as in r18, with the spare report now measuring to the
allowed clock nets only:

.. code-block:: text

   gated_flops: PASS, 95.0% behind regional gates (at least 85%), 239 ungated (at most 1000)
   trunk_report: PASS, insertion at most 5.1 ns, skew at most 0.7 ns, entry spread at most 0.3 ns, every enable path met
   flat_timing: PASS, no negative slack in func, shift at slow, fast
   idle_power: PASS, 11.5% at most 15%
   scan_shift: PASS, dtsp_top: 20 chains of 693 to 798 flops (15539 flops, 3 lockup latches), 830 shift cycles at 50 ns, simulation 2 s
   spare_report: PASS dtsp_top: 42 groups, 390 spares (6 used), farthest cell 142.0 um from a group, farthest free clock load 130.6 um from a flop's group
   check_frontend: PASS, 10 layers identical
   eco_mutants: PASS, 11 mutants killed and 1 equivalent survived as listed, 105 s (build/eco_mutants/run)
   pin_timing: PASS, 2 pins met at slow, fast
   pin_order: doc/pin_order.rst matches the final layout

``make mutant-proofs`` (10 minutes) gave the verdicts of the test plan,
section 6.4:

.. code-block:: text

   slice 24  dtsp_slice       equivalent  synthesis    1.1 s  proof    1.4 s  as expected
   slice 105 dtsp_slice_model equivalent  synthesis    0.8 s  proof   15.2 s  as expected
   top 4     dtsp_top         undecided   synthesis    6.1 s  proof  514.9 s  as expected
   top 11    dtsp_top         different   synthesis    6.5 s  proof   61.9 s  as expected
   mutant_proofs: PASS, 18 proofs as listed, 3 of them equivalent

3. Extra design rules
=====================

The kit's extra rules were run once on the change's final top GDS (SHA-256
beginning with a3f4b0ae), with a copy of the change's configuration that sets
``extra_rules = true`` and ``--only drc`` in a folder of its own (37 minutes).
The drc check passed. The deck's log holds the same four M2.d markers as that
of release 1.1 (run r17, section 3), inside ``u_slice_0``, ``u_slice_1`` and
``u_slice_3`` at the slice's west edge where the run cuts the black box, and
no other marker.

4. CI
=====

CI (``.ci/run``) on a clean clone of 3f480be passed 20 of 20 checks in 17
minutes, among them the change's bench, coverage and mutants on the patched
copy, the register file's bench and the bad cases of the new checks.
