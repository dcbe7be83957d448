=========================================================
r14: supply in one piece, timing as sign-off, both levels
=========================================================

1. Causes
=========

The first whole runs (r12, r13) left four faults at the top and one at the
slice.

- Supply. Each slice, with the top's straps drawn over it, and the rows of the
  three channels between slices met the rest of the top's grid only through
  the chip's TopMetal2 grid. Sign-off read VDD in 8 pieces and VSS in 5.
- Scan input slack. ``scan_in[8]`` reached ``u_slice_2`` 0.142 ns late at the
  slow corner, where the flow read +0.810 ns. The flow's extraction took the
  cuts at a tenth of the technology LEF's resistance (the platform's wire file
  sets them so for estimates), and sign-off's slow-corner parasitics carry
  12% more capacitance than the extraction rules give (their ``C_UNIT`` is
  1.12 pF, 0.88 pF at the fast corner). The net itself was a chain of inverters
  of the smallest sizes driving up to 0.46 pF each: timing repair behind the
  tree had taken out the channel repeaters and rebuffered it.
- Scan shift. The new shift simulation failed 2 of the top's 20 chains: the
  register file's handshake reset is the AND of the core reset and a
  synchronizer flop, which is a scan flop in shift mode.
- Slice mutants. 25 of 30 were caught against 26, because the top's bench
  cannot see a slice's outputs in the cycles that the top ignores.

2. Fixes
========

- Two Metal5 stripes of each net, 2 um wide, run the length of the strip in
  the rows north and south of the slices, with a via to every TopMetal1 strap
  of the net. The grid stage now checks each net as one piece.
- Every timed stage sets the cuts to the technology LEF's resistance. The
  final report and the slice's timing views load the extracted parasitics
  scaled by 1.12 at the slow corner and 0.88 at the fast one.
- The channel repeaters are dont_touch, and the channel beside the top region
  gets none. The top repairs behind the tree with 0.2 ns of setup margin, and
  its routed repair aims 1.0 ns above the slack it reads (0.3 ns at the
  slice, whose hold margin there is now 0.08 ns).
- The handshake reset takes ``test_mode``, as the FIFO's resets already did.
- A slice-level bench (seven runs) checks every slice output in every cycle
  and decodes the same banks twice.

3. Top routing
==============

The register file's change moved the top's placement enough that channel 3,
between ``u_slice_1`` and ``u_slice_2``, overflowed on 256 gcell edges with
placement seed 1. The placer draws the solve logic that combines the four
correlator outputs into that channel. The trials below were each judged at
global route, and the ones without overflow in detailed routing. None of
them is kept but the last.

The table below lists the trials in the order they were made.

=======================================================  ==================  ====================
Change from the routed configuration                     Global route        Detailed route
=======================================================  ==================  ====================
register file change only, seed 1                        256 edges over      --
placer's own buffering off                               18 edges over       --
channels between slices held to 25% density              5 edges over        --
the same at 40%                                          3 edges over        91,004 violations
the same, without repeaters beside the top region        7 edges over        --
40%, top placement density 0.45                          5 edges over        --
40%, 150 um of the band beside slice 0 held to 15%       2,267 edges over    --
40%, Metal5 global-route cut 0.15                        none                94,164 violations
40%, slice pins moved out of the corridor's rows         7 edges over        --
the same, top region sized at 45% utilization            11 edges over       --
the same, corridor nets free on Metal2 to TopMetal1      none                423 violations
60%, slice pins in place, region at 45%                  none                196 violations
no limit, seed 2, no repeaters beside the top region     none                none after 2 calls
=======================================================  ==================  ====================

Every trial that limited the channels moved the congestion to the band where
the corridor's nets enter the top region beside ``u_slice_0``, or into the
corridor over that slice. Seed 2 was kept because it routes; the cause, a
channel 33 um wide that the placer fills with the solve logic of the four
slices, is not removed, and a later change can bring it back.

4. Results
==========

The flow's figures below are read at its final stage, for r14 on the scaled
extraction and after the ECO stage, for r13 on the extraction as it was.

==========================  =============  =============
Figure                      r13            r14
==========================  =============  =============
Top setup WNS, slow (ns)    0.810          0.575
Top hold WNS, fast (ns)     0.060          0.072
Top cells                   19,111         19,216
Top cell area (um2)         341,200        343,700
Slice setup WNS, slow (ns)  1.515          1.482
Slice hold WNS, fast (ns)   0.076          0.064
Scan shift, chains passing  --             24 of 24
==========================  =============  =============

Both whole sign-off runs passed (sections 5 and 6).

5. Slice sign-off
=================

The slice's whole run (``signoff run signoff/dtsp_slice.toml --record``, 17
minutes, on commit 2a60066 with the flow settings of this record) passed
every check. The same layout had passed once before, on the slice bench's
commit. Lines from its report:

.. code-block:: text

   PASS  bench        10 of 10 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 518 s
   PASS  slack        42 of 42 items passed, 65 s
   PASS  ir           2 of 2 items passed, 527 s
   PASS  lvs          10 of 10 items passed, 604 s
   PASS  drc          3 of 3 items passed, 1043 s
   figures: synth_cells=6379 die_area_um2=2.6334e+06 core_area_um2=5.4129e+05
     cell_area_um2=2.8559e+05 wire_length_um=6.567e+05 power_mw=9.0125
     period_ns=11.764 setup_slack_ns=1.5623 hold_slack_ns=0.089467
   SIGNOFF PASS dtsp_slice: 28 passed; not applicable: frozen, rebuilt, levels,
     goals, faults, record

The slice's drc ran with the kit's extra rules, since the slice's
configuration does not leave them out.

6. Top sign-off
===============

The top's whole run (``signoff run signoff/dtsp_top.toml --record``, 29
minutes, on commit 1cdecc6) passed every check, levels included, on the
slice's run of section 5 and the same slice GDS. A first run on the layout
before the ECO stage had passed grid, slack, macros, ir and rtl, and failed
one slew limit (``rebuffer2667/A``, 2.525 ns against 2.507 ns at the slow
corner), which the new ECO stage answers by taking its driver from buf_2 to
buf_4; that run was
stopped before its design rule and layout-versus-schematic checks. Lines from
the final run's report:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 116 s
   PASS  electrical   19 of 19 items passed, 190 s
   PASS  slack        45 of 45 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  ir           2 of 2 items passed, 1641 s
   PASS  rtl          7 of 7 items passed, 1657 s
   PASS  mutants      2 of 2 items passed, 1670 s
   PASS  lvs          11 of 11 items passed, 1729 s
   PASS  drc          3 of 3 items passed, 1740 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=13490 die_area_um2=1.2753e+07 cell_area_um2=3.437e+05
     wire_length_um=1.4781e+06 power_mw=41.513 period_ns=11.764
     setup_slack_ns=0.73817 hold_slack_ns=0.085403
   SIGNOFF PASS dtsp_top: 30 passed; not applicable: frozen, rebuilt, faults,
     record

The worst setup path is ``scan_in[13]`` into ``u_slice_3`` (+0.738 ns), the
worst hold +0.085 ns. The static drop is 0.11% on VDD and 0.08% on VSS with
ideal supplies on the 127 strap pins of each net. Coverage reached 99.6% of
lines and 99.1% of branches, and mutants 27 of 30 and 18 of 20 in control
logic. The rtl check rests 23 of 9,051 compare points in ``u_solve`` on
20,000 random cycles.

7. Project scripts
==================

The project's own checks ran on the final netlists of both levels and, where
they time or weigh power, on the parasitics that the sign-off runs of this
record extracted. Each passed. The table below gives their figures.

===========================  ==========================  ==========================
Check                        Target                      Result
===========================  ==========================  ==========================
``make trunk-report``        insertion 5.1 ns, skew      insertion 2.62 ns, skew
                             0.7 ns, entries 0.3 ns      0.22 ns, entries 0.12 ns
                                                         (fast), enables met
``make flat-timing``         no negative slack           func setup +0.601 ns, hold
                                                         +0.041 ns; shift met
``make idle-power``          at most 15%                 10.2%
``make gated-flops``         85% behind regional gates   95.0%, 238 ungated
``make slice-utilization``   52%                         51.7%
``make scan-shift``          every chain in order        24 of 24 chains
``make reset-xcheck``        no unknown control output   6 outputs known (RTL and
                                                         netlist)
===========================  ==========================  ==========================

``make own-checks-fail`` fed each check its bad input, and each refused it.

8. RTL freeze
=============

The RTL is frozen at commit c3ab9ce. Its last change, the register file's
handshake reset in test mode, answers the failing scan shift simulation of
section 1. The outline at the freeze is given below. The strip misses the
specification's 4.5:1 (signoff/pending, ``strip_aspect``).

==============  ==========  ===========  ===========
Level           Width (um)  Height (um)  Area (mm2)
==============  ==========  ===========  ===========
``dtsp_slice``  1,608.96    1,636.74     2.633
``dtsp_top``    7,685.28    1,659.42     12.753
==============  ==========  ===========  ===========

9. Not checked
==============

The top's design rule check ran the kit's main rules only (``[decks]
extra_rules = false``, as a release of over 10,000 cells does); the slice's
ran the extra rules too. The stricter antenna deck was not run on either
level. The scan shift simulation runs without delays, so shift timing rests
on static timing in the shift mode. A release run (``--release``) was not
made.
