====================================================
r27: power recovery at 100 MHz, local gates and pads
====================================================

1. Cause
========

The power breakdown of release 2.0 at 100 MHz (``make power-breakdown
GRADE=100mhz`` on the build of be94c23, Melfort-DTSP Power) gave the rows
below. The correlator's registers hold zero through every acquisition cycle,
yet the slice's regional gate clocks them, and the top's idle power sat in
pads and trees that run in every phase.

======================================================  ==============
Row (release 2.0, 100 MHz, typical corner)              Power (mW)
======================================================  ==============
slice, ``u_golay_corr``, whole workload                 6.133 of 10.669
slice, ``u_golay_corr``, acquisition window             10.635 of 21.386
slice, clock tree buffers and wires, whole workload     2.107
top, trunk, every phase                                 1.360
top, idle window, own cells                             3.808
======================================================  ==============

2. Changes
==========

Each change was judged on the placed layout with the project's idle power
check (``make idle-power-placed GRADE=100mhz``, estimated parasitics) and on
the routed layout with the sign-off's power check alone, before any whole
sign-off run.

- A pass gate in each correlator (commit 66d7c2d), open from the edge after
  ``dec_start``'s register until the pass's last output has left. The slice's
  sign-off power fell from 10.669 to 5.209 mW (``--only power`` on the first
  routed layout). The idle share on the placed layout rose from 11.2% to
  25.6%, because acquisition power fell and idle power did not.
- Delay cells as the taps' pads (``sg13g2_dlygate4sd3_1``, trimmed with
  ``sg13g2_buf_1``), in place of chains of ``sg13g2_buf_4`` (commit 203cb8a).
  The pads went from 196 buffers to 1 to 3 delay cells and 2 to 7 small
  buffers per tap.
- A gate on the sequencer's counters for the idle phase and a gate on the bin
  transport between bins, copied into each channel by the trunk stage
  (commit dc2caff). Ungated core flops fell from 239 to 44, and the taps from
  19 to 12.
- The top's trees built from ``buf_2`` to ``buf_8`` (commit 203cb8a).

The idle share on the placed layout after each step is given below.

==========================================  =========  ================  ======
Layout                                      Idle (mW)  Acquisition (mW)  Share
==========================================  =========  ================  ======
release 2.0 (r24, routed)                   2.84       26.85             11.2%
pass gates                                  3.161      12.350            25.6%
and delay cells as pads                     2.341      11.550            20.3%
and the sequencer and transport gates       1.552      11.950            13.0%
and the top's trees up to ``buf_8``         1.431      11.350            12.6%
==========================================  =========  ================  ======

A larger hold step at the SRAM inputs (0.25 ns in place of 0.15 ns) was tried
on the slice for design review row W4. It delayed 312 macro inputs and raised
the flow's final hold by 0.016 ns, still at a bank input, and was not kept.

3. Sign-off of the working tree at 100 MHz
==========================================

Both levels were run whole at 100 MHz on the last layout of the table. Every
check passed apart from the ones that compare with release 2.0, as below.

.. code-block:: text

   signoff run signoff/dtsp_slice_100mhz.toml                (21 minutes)
   PASS  mutants      2 of 2 items passed
   FAIL  goals        3 of 4 items passed
           fail pending/power_mw: nothing fails under the pending row dtsp_slice_100mhz:goals:power_mw: remove the row
   FAIL  record       14 of 15 items passed
           fail power_mw: 5.1219, recorded as 10.668 (within 0.213)
   figures: power_mw=5.1219 setup_slack_ns=1.436 hold_slack_ns=0.043825
   signoff run signoff/dtsp_top_100mhz.toml                  (35 minutes)
   FAIL  levels       0 of 1 items passed
           fail dtsp_slice: build/signoff/dtsp_slice_100mhz/report.json says FAIL
   FAIL  goals        5 of 6 items passed
           fail pending/power_mw: nothing fails under the pending row dtsp_top_100mhz:goals:power_mw: remove the row
   FAIL  record       21 of 23 items passed
           fail excepted_endpoints: 3496, recorded as 3484 (within 0.02)
           fail power_mw: 26.398, recorded as 49.643 (within 0.993)

The figures against release 2.0 are given below.

============================  ===================  ===================
Figure, 100 MHz               Release 2.0 (r24)    r27
============================  ===================  ===================
slice power                   10.669 mW            5.122 mW
slice clock power             2.110 mW             1.046 mW
slice sequential power        7.751 mW             3.280 mW
top power                     49.643 mW            26.398 mW
top's own cells               6.962 mW             5.903 mW
slice setup, hold             +1.515, +0.122 ns    +1.436, +0.044 ns
top setup, hold               +1.443, +0.122 ns    +1.315, +0.104 ns
slice cell area               295,448 um2          297,059 um2
top cell area                 368,164 um2          367,538 um2
top IR drop                   0.100%               0.081%
============================  ===================  ===================

The pending rows of both power goals were removed after these runs. The
recorded figures are replaced at the release's run (r28). The top's
``excepted_endpoints`` grew by 12, from 3,484 to 3,496. Which endpoints were
added was not looked into. All 32 exceptions keep their reasons and match
paths.

The slice's mutant check kept 26 of 30 (86.7%) and 14 of 20 control mutants
(70%, its bar), the top's 27 of 30 and 20 of 20. Three survivors are new and
come from the gates: 94 and 104 of the slice (terms of the correlator's
``drained`` stuck at 0) and 6 of the top (a pass gate's enable stuck at 1).
Each holds a gate open and changes no output. ``make gate-idle-clocks`` binds
a checker into the gated units that kills all three and one held-open enable
each of the sequencer and the transport. ``make gate-wake-late`` shows that a
gate opening one edge late fails the locked bench's own checks in the slice
and top workloads.

4. Not run here
===============

The 85 MHz configurations, the project's own checks on the routed layout and
the kit's extra design rules were not run on this working tree. They are part
of the release run, r28. The breakdown after the change is in the Melfort-DTSP
Power document, from the release build.
