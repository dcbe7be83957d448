===========================================================
r22 and r23: two-cycle SRAM reads and the outline of 1.2
===========================================================

1. Change
=========

Run r21 showed every SRAM read missing its capture flop at 10 ns. The RTL now
gives each read two cycles, as follows.

- In each slice a bank's read is issued with the even bin of word w for word
  w + 2. The macro takes it at the next edge, and the capture flops load at
  the second edge after that, under a strobe that two flops delay from the
  read enable. The word lands just as the even bin of w + 2 needs it. No
  access reaches the bank in the cycle after a read.
- In the top the solve unit issues the offset read in the cycle in which the
  word's first bin is accepted, one cycle earlier than before, so that the
  read lands for stage 4 of that bin. The capture flops of each macro load two
  edges after its read. A ring read of an offset word passes a SETTLE state
  before its data are taken, one ``clk_core`` cycle more.

No cycle is added to the acquisition or the decode path. The constraints give
the macro to capture paths two cycles (``constraints/dtsp_slice.reads.sdc``
and the offset reads section of ``constraints/dtsp_top.func_shared.sdc``,
``-setup 2`` and ``-hold 1``). The RTL asserts that a macro takes no access in
the cycle after a read. ``make read-assertions`` ran all 19 bench runs on the
RTL at 10 ns with the assertions and passed them all, ``make read-proof``
proved the bank schedule by k-induction under the three assumptions stated in
``formal/read_schedule_check.sv``, and three bad read schedules each failed
the assertion run and one failed the proof, as they must.

The trunk gives a channel's taps a branch buffer where its hop would pass the
fanout limit of 8. In r22 channel 0 had six taps again, so no branch was
placed.

2. Results of r22
=================

The slice synthesized to 6,969 cells and 3,199 registers (6,366 and 3,191 in
r21). The flow's worst setup after routing was +1.111 ns at the slice and
+1.248 ns at the top. At detail placement the top's correlation legs still
missed by 1.495 ns and were met by the repair behind the tree (+1.300 ns at
global route). Lines from the sign-off runs are given below.

.. code-block:: text

   dtsp_slice_100mhz --only slack,electrical   figures: setup_slack_ns=1.6284 hold_slack_ns=0.095757
   dtsp_top_100mhz --only slack,electrical     figures: setup_slack_ns=1.5661 hold_slack_ns=0.11246
   dtsp_slice --only slack,electrical          figures: period_ns=11.764 setup_slack_ns=2.6847 hold_slack_ns=0.095757
   dtsp_top --only slack,electrical            figures: period_ns=11.764 setup_slack_ns=3.2771 hold_slack_ns=0.11246
   signoff run signoff/dtsp_slice_100mhz.toml --record   (19 minutes)
   SIGNOFF PASS dtsp_slice_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/dtsp_top_100mhz.toml --record     (32 minutes)
   SIGNOFF PASS dtsp_top_100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks at 100 MHz gave flat setup +1.215 ns (a slice correlator stage)
and hold +0.076 ns, trunk insertion 2.713 ns and skew 0.245 ns at the slow
corner over all core sinks with the 18 SRAM clock pins, and an idle share of
10.6%. The slice's first whole run at 100 MHz failed its power check because
the configuration listed the shift mode first, so that the workload's 10 ns
met the shift mode's 50 ns. The functional mode now comes first in every
configuration.

3. Outline, r23
===============

The record of r22 gave the slice a die area of 2.6517 mm2 against 2.6334 mm2
in release 1.2. The slice's outline follows from its synthesized area unless
a band height is set, and the capture enables had grown the band by one row
(1,608.96 x 1,648.08 um) and moved every west pin by 5.88 um. The band is now
fixed at release 1.2's 343.34 um. Run r23 laid both levels out again: the
slice is 1,608.96 x 1,636.74 um and the strip 7,685.28 x 1,704.78 um, ``make
frozen-outline`` finds the die and every pin of both levels as in release 1.2,
and the pin order document matches the layout. The flow's worst setup after
routing is +1.003 ns at the slice and +1.017 ns at the top, with hold
+0.087 ns and +0.113 ns. The records of all four configurations were renewed by the release run r24,
whose whole runs give every recorded figure, the top's power among them, which
counts each slice with its own run's power.
