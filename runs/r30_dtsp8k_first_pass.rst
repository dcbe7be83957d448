=====================================================================
r30: first full pass of the 8,192-bin derivative, and its RTL freeze
=====================================================================

1. Build
========

The derivative ``dtsp8k`` (Melfort-DTSP Specification, section 18) was built
from the working tree with ``make DESIGN=dtsp8k slice-final slice-abstract
top-final``. The RTL of the layout is that of commit 8db4f50, and the layout
scripts and settings those of commit b8c1212. The slice's band was derived
from its trial layout, which grew from 191,731 um2 synthesized to 296,894 um2
(1.55 times), and was then fixed at 356.82 um in the settings. The first
route of the slice read 0.080 ns of hold at the fast corner on 29 scan inputs
and 5 bank data pins, so a hold repair on the routed database was added to the
slice's settings (420 cells, final hold +0.130 ns in the flow's timing).

The flow's own timing at placement (estimated wires, ideal clocks, OCV,
uncertainty, scan flops and clock gates in) and on the final layout is given
below, at the slow corner for setup and the fast corner for hold.

==============  ================  ===================  ===================  ==========
Level           Stage             Setup, 85 MHz (ns)   Setup, 100 MHz (ns)  Hold (ns)
==============  ================  ===================  ===================  ==========
dtsp8k_slice    placed            +1.991               +0.956               ideal
dtsp8k_top      placed            +1.627               -0.084 (2 ends)      ideal
dtsp8k_slice    final             +2.522               +0.996               +0.130
dtsp8k_top      final             +2.729               +1.018               +0.124
==============  ================  ===================  ===================  ==========

The placed top missed by 0.084 ns at 100 MHz on two endpoints, below 1% of
the period. Both start at the transport flop ``corr_data_q[2][0]``, which
stands by its lane's input at y = 1,028 um and drives 0.195 pF down to the
Stokes sum's adder at y = 181 um. The clock tree stage's repair mended it, and
the 16,384-bin top has the same path at -0.438 ns when placed. Global route
had no overflow at either level (tightest area 90% in the slice and 79% in
the top), and the router and antenna repair left no violation.

The cell counts are given below.

==============  ============  =======  =======  ================
Level           Synthesized   Placed   Final    Final area (um2)
==============  ============  =======  =======  ================
dtsp8k_slice    6,939         9,962    11,597   300,065
dtsp8k_top      13,970        18,541   22,134   374,948
==============  ============  =======  =======  ================

The outlines are 1,608.96 x 1,069.74 um for the slice (52.3% slice
utilization) and 7,685.28 x 1,137.78 um for the strip (6.755:1, 8.744 mm2),
with the top region at 14 strap pitches as in the 16,384-bin strip. The
pictures are ``doc/images/dtsp8k_top_placed.png`` (placed top),
``doc/images/dtsp8k_top.png`` (routed top, clock nets),
``doc/images/dtsp8k_top_region.png`` and ``doc/images/dtsp8k_slice.png``,
written by ``make DESIGN=dtsp8k doc-images``.

2. First sign-off runs
======================

The four configurations were run whole, one at a time, each into its own
folder under ``build/signoff``, on that first routed GDS at both levels.

.. code-block:: text

   SIGNOFF FAIL dtsp8k_slice (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL dtsp8k_slice_100mhz (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL dtsp8k_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL dtsp8k_top_100mhz (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

The failures fall in three classes, and no layout check failed:

- Mutants (slice). The draw catches 25 of 30 (bar 26) and 15 of 20 in control.
  The draw follows each expression's text, and the accumulator's text changed
  with ``BINS``, so the same draw and the same miss came up on the 16,384-bin
  slice (``signoff run signoff/dtsp_slice.toml --only mutants``). Survivor 26,
  a bank enable left on in scan shift, changes the banks' contents, and no run
  of the slice bench shifted with data in the banks.
- Levels (top). The top's check of its hardened block needs the slice's run to
  say PASS on the same GDS.
- Record. runs/signoff.csv had no row for the derivative's configurations.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   fail dtsp8k_slice: build/signoff/dtsp8k_slice/report.json says FAIL
   error run: runs/signoff.csv has no row for dtsp8k_top: run once with --record, and commit it

3. Fixes
========

The slice bench's reset run now ends with a measurement, a scan-shift window
of 1,000 cycles with random inputs and a core reset inside it, and a decode
that must return the bins stored before the shift (commit de6ce22). That kills
survivor 26 at both sizes, and the slice draw catches 26 of 30 (control 15 of
20) on ``dtsp_slice``, ``dtsp8k_slice`` and ``dtsp8k_slice_100mhz``, with
lines and branches at 100%. Survivors 5, 13, 15 and 16 of the main draw are
argued in the test plan (section 11.5), and 13 is killed by the timed SRAM
model of ``make read-timed-mutants``. On the release build of 2.1 the
16,384-bin slice's bench, coverage, mutants, gate-level runs, power and
record pass with the new bench (``--only`` run in a clean checkout of
a960197, power 4.3553 mW as recorded), and so do the 16,384-bin top's bench,
gate-level runs (24 of 24) and record. The top's power check of that run
could not run, since the checkout held no whole run of the slice, and is not
claimed. The derivative's slice runs were then made again whole with
``--record``, and then the top's.

.. code-block:: text

   SIGNOFF PASS dtsp8k_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dtsp8k_slice_100mhz: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dtsp8k_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dtsp8k_top_100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run that writes the records, and the
records are committed with this run. The figures of the four runs are given
below. The layout is that of the first runs, so their timing, power and IR
figures are the same.

=====================  ==============  ==============  ==============  ==============
Figure                 Slice, 85 MHz   Top, 85 MHz     Slice, 100 MHz  Top, 100 MHz
=====================  ==============  ==============  ==============  ==============
setup slack (ns)       +2.592          +3.103          +1.443          +1.392
hold slack (ns)        +0.141          +0.127          +0.141          +0.127
power (mW)             4.252           21.864          5.001           25.589
IR drop                0.025%          0.072%          0.030%          0.084%
mutants, all           86.7%           90.0%           86.7%           90.0%
mutants, control       75.0%           100%            75.0%           100%
lines, branches        100%, 100%      99.1%, 98.6%    100%, 100%      99.1%, 98.6%
profile (cycles)       --              8,298           --              8,299
placed cells           11,597          22,134          11,597          22,134
=====================  ==============  ==============  ==============  ==============

The top's power counts each slice at its own run's figure. The kit's extra
design rules were then run once on the top GDS (SHA-256 beginning with
f469d4b0), with ``[decks] extra_rules = true`` in a copy of the top's
configuration and ``--only drc``: 862 rules, no marker, in 2,027 s, with the
slice a black box that passed in its own run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2027 s
           note: black boxes, not checked inside: dtsp8k_slice (passed in build/signoff/dtsp8k_slice/report.json)

4. Own checks and power
=======================

``make DESIGN=dtsp8k -k own-checks`` and the same with ``GRADE=100mhz`` read
the parasitics of the whole runs above, and both ended with exit 0. Their
figures are given below.

=======================  ================================  ================================
Check                    85 MHz                            100 MHz
=======================  ================================  ================================
reset check              6 outputs known, RTL and netlist  the same
gated flops              95.0%, 44 ungated                 the same
slice utilization        52.3%                             the same
trunk report             insertion 3.076 ns, skew 0.246    the same tree; tightest enable
                         ns, entries 0.140 ns; tightest    +4.396 ns
                         enable +6.107 ns, enable hold
                         +0.300 ns
flat timing              func +2.802 / +0.117 ns           func +1.091 / +0.117 ns
idle power               13.6%                             13.0%
scan shift               24 of 24 chains                   the same
TopMetal2 spacing        no shape                          the same
spare report             slice 133.8 um, top 145.8 um      the same
frozen outline           both DEFs as at the freeze        the same
bus and bank reports     no negative slack                 no negative slack
=======================  ================================  ================================

``make DESIGN=dtsp8k views`` wrote and read back the hand-off views of both
levels, found every shape inside each outline and the generated pin order
document equal to the final top's.

``make DESIGN=dtsp8k power-breakdown`` and the same at ``GRADE=100mhz`` passed
at both levels, each within 0.000% of its sign-off run. The top's own cells
draw 4.857 mW of its 21.864 mW at 85 MHz and 5.587 of 25.589 mW at 100 MHz,
the four slices the rest at their own runs' figure. A slice draws 0.036 mW
idle, 6.330 mW in acquisition and 20.878 mW in decode at 85 MHz, and 0.041,
7.446 and 24.560 mW at 100 MHz. The tables are written into
``build/power_breakdown_dtsp8k`` and ``build/power_breakdown_dtsp8k_100mhz``
and are not committed.

5. The released design
======================

Both levels of the 16,384-bin design were rebuilt from a clean clone of commit
558d740 (every RTL, flow, constraint and Make change of the derivative in)
with ``make slice top``, into an empty build folder. Every final DEF,
netlist, abstract view and GDS is byte-identical to release 2.1's (run r29):

.. code-block:: text

   c9169bdb925db476ab2068224d4ef1d1a45a2592fc70ac41243f2df06fb9dc50  build/dtsp_slice/final/dtsp_slice.gds
   d9395043ad0d5c7d1e79505355484e838a8f752e38aaaaa6ac5c01d7a73d07aa  build/dtsp_top/final/dtsp_top.gds

The synthesized netlists and register records of both levels are identical
to release 2.1's after every RTL commit (``cmp``). A second clean clone, of
commit c6912af, rebuilt both designs with ``make slice top`` and ``make
DESIGN=dtsp8k slice top`` in 81 and 91 s: the 16,384-bin GDS are again
c9169bdb... and d9395043..., and the derivative's are byte-identical to those
signed off above (slice d19a4fb3..., top f469d4b0...).

6. Checks of our own on bad inputs
==================================

Built without the define ``DTSP_SRAM_1024X64``, the derivative's slice takes
the 2048x64 wrapper on a 10-bit address, and every one of its seven bench runs
fails on the accumulator's size assertion (``signoff run --only
design,bench`` on a copy of ``designs/dtsp8k_slice.json`` without the
define, by hand):

.. code-block:: text

   fail run/test=workload: %Error: dtsp_accumulator.sv:251: Assertion failed in dtsp_slice_tb.dut.u_accumulator: 'assert' failed.

The bad cases of the read checks fail as they must at 8,192 bins (``make
DESIGN=dtsp8k check-read-assertions-fails check-read-proof-fails``), and the
timed read mutants end as listed.

7. CI
=====

CI (``.ci/run`` in a clean clone of commit 7ad7b57, with an empty HOME) ended
with ``35 passed, 0 failed`` in 15 minutes. Its nine new checks are the
derivative's lock, design and bench checks at both levels (25 and 24 s), its
flow through global placement with its equivalence and floorplan check, and
the early sign-off of its four configurations; ``slice_function`` passes the
16,384-bin slice's mutants again at 26 of 30.

8. Not run
==========

The kit's extra design rules were run on the top GDS only, with the slice a
black box, as for the releases. The checks
of the local gates (``make gate-wake-late`` and ``make gate-idle-clocks``)
exist for the 16,384-bin levels and benches only. The own checks' bad cases
were run for the 16,384-bin design in CI and not with ``DESIGN=dtsp8k``. No
``--release`` run was made for the derivative.
