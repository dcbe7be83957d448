==========================================================================
r31: PROFILE_CUT from the words the host took, and the register proof bare
==========================================================================

1. Fault
========

STATUS.PROFILE_CUT is set when a host reset discards words of a profile
(Melfort-DTSP Interface, sections 6.2 and 8.2). Release 2.1 decided it on the
core side from the FIFO level, and the level came from the read pointer, which
moves when a word is loaded into ``host_data``, one ``clk_host`` cycle before
the host takes it. Two cases went wrong in both designs:

- A host reset that fell just after the host took a profile's last word, with
  the next ``clk_core`` edge less than about 3.5 ns after the take, cleared the
  read pointer synchronizer while the last move was still in it. The level read
  one word, and STATUS read 0x1900 (DONE, PROFILE_CUT, FLOOR_USED) for a whole
  profile.
- A host reset while the last word waited with ``host_ready`` low found the
  level at zero and the profile closed, so STATUS read 0x1100 although the
  word was discarded.

2. Tests before the fix
=======================

The top bench gained two groups of cases, written from the interface
(commit cbaf7f4). The ``resets`` run takes four profiles whole and lets
``rst_host_n`` fall 0.3 to 3.0 ns after the take of the last word, with the
next ``clk_core`` edge 0.6 to 3.4 ns after the take (2.0 ns at 100 MHz, where
``clk_host`` is two core periods). The ``reset_sweep`` run holds the last word
with ``host_ready`` low and resets 1, 2, 3 and 200 ``clk_host`` cycles later.
On release 2.1's RTL, ``signoff run --only bench`` failed:

.. code-block:: text

   ERROR STATUS 00001900 after a host reset 0.3 ns after the last take, next clk_core edge 0.609 ns after it, expected 00001100
   ERROR STATUS 00001900 after a host reset 3.0 ns after the last take, next clk_core edge 3.413 ns after it, expected 00001100
   ERROR STATUS 00001100 after a host reset while the last word waits (cycle 1), expected 00001900

The first group failed all four cases at 85 MHz at both bin counts and passed
at 100 MHz, where in zero-delay simulation the take reaches ``clk_core`` ahead
of the reset at the fixed phase. The second failed all four cases at both bin
counts and both grades. Every other run passed as before.

3. Fix
======

The host side counts taken words in a Gray-coded count that only the core
reset clears, through a reset synchronizer of ``rst_core_n`` on ``clk_host``
(``u_take_reset``). The count passes a three-stage synchronizer into
``clk_core``. The solve side counts the words written since the core reset.
Four ``clk_core`` cycles after a host reset is seen between profiles, the core
side compares the two and pulses ``profile_cut`` only if a written word was
not taken (Melfort-DTSP Specification, section 9.2). A host reset inside a
profile still cuts it through the solve side's discard path (commits baaa5f3
and a614c25).

A review of the change with a bench of the host output and static timing of
the first routed tops found two faults (design review, rows P1 and P2). The
count had been held in binary and in Gray code, and a reset 4.04 to 4.31 ns
before a take edge at the slow corner could load the two differently, which
left every later host reset one word off. The count is now held in Gray code
alone. A host reset far below its minimum could count a word written after
its release as dropped, so the written count is now taken when the reset is
seen (commit fbcd2f4). The new cases pass on the fixed RTL at both bin counts
and grades, as do all twelve runs of each top bench.

4. Register proof without the waiver
====================================

Sign-off's ``rtl`` check had run on both tops with every solve register
waived under ``[[retimed]]``. Without the entry it failed on both:

.. code-block:: text

   fail registers: 59 of 2762 registers' next states differ from the RTL: u_solve.divide_valid[0], ... and 54 more

Synthesis keeps every solve register one to one. The division's valid bits
were an unpacked array, which the proof's reader flattens with stage 0 as the
top bit while synthesis names stage k's flop ``divide_valid[k]``, so the
stages were paired end to end and the 8 valid flops and the 51 packing
registers behind the last stage read as different. The array is now a packed
vector (commit 7eeea40), the entry is gone (commit 6a2ece0), and the check
passes on both tops. The points that the proof leaves undecided lie in the
interpolation products and the denominator sum, which synthesis restructures,
and rest on 64 random runs of 20,000 cycles (section 6). The equivalence
checker proves the top synthesized from the packed RTL equal to the previous
RTL.

The first whole run of ``dtsp_top`` on the new layout then failed the same
check on the offset macros' clock pins:

.. code-block:: text

   fail macros: 2 of 704 macro inputs differ from the RTL: u_cal_store.u_offset_1.u_macro/A_CLK, u_cal_store.u_offset_0.u_macro/A_CLK
   note: 1 registers of the final netlist have no partner: u_solve_gate.u_cell_region_top

Placement had left the solve region's gate within 20 um of channel 0's west
edge, so the trunk stage counted it in the channel and gave the top region's
flops and both offset macros to a copy that the RTL does not name. A gate now
serves the region that holds most of its loads and is moved to their centre
when placement left it elsewhere (commit 4ccb109). On both tops the solve
gate and the conditioner's gate move into the top region, each with a copy in
channel 0. That run was stopped, and the layouts were built again with the
fix of section 3.

5. Build
========

The build folder was empty at the start of this run. ``make slice top`` and
``make DESIGN=dtsp8k slice top`` built both designs from commit a679240, with
GDS byte for byte those of release 2.1 and of run r30 (SHA-256 c9169bdb...
and d9395043..., d19a4fb3... and f469d4b0...). The tops were then built again
on commit 4ccb109. The slices' synthesized netlists and GDS did not change.
The flow's own timing of the tops at 100 MHz is given below, at the slow
corner for setup and the fast corner for hold.

==============  ===========  =======  =======  ============  ==========
Level           Synthesized  Placed   Final    Final setup   Final hold
==============  ===========  =======  =======  ============  ==========
dtsp_top        14,103       18,823   21,153   +1.086 ns     +0.117 ns
dtsp8k_top      14,125       18,717   21,979   +0.942 ns     +0.116 ns
==============  ===========  =======  =======  ============  ==========

6. Sign-off
===========

Each configuration was run whole, one at a time, into its own folder under
``build/signoff``: the four slice runs on the unchanged slices, then the four
top runs with ``--record``, whose records are committed with this run.

.. code-block:: text

   SIGNOFF PASS dtsp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtsp_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtsp8k_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dtsp8k_slice_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dtsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dtsp_top_100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dtsp8k_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dtsp8k_top_100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

The register proof of each top passes with no ``[[retimed]]`` entry:

.. code-block:: text

   note: not a full proof: 20 of 9159 compare points rest on 20000 random cycles (u_solve.anti_stokes_interpolation_4[0], ...
   note: not a full proof: 23 of 9146 compare points rest on 20000 random cycles (u_solve.anti_stokes_interpolation_4[0], ...

The tops' figures are given below before, on the layouts of release 2.1 (r29)
and of the derivative's first pass (r30), and after. The slices' figures are
those of r29 and r30, since their layouts did not change.

=====================  ==================  ==================  ==================  ==================
Figure                 dtsp_top, 85 MHz    dtsp_top, 100 MHz   dtsp8k_top, 85 MHz  dtsp8k_top, 100
                                                                                   MHz
=====================  ==================  ==================  ==================  ==================
setup slack (ns)       +3.114, +3.230      +1.403, +1.519      +3.103, +2.974      +1.392, +1.263
hold slack (ns)        +0.127, +0.121      +0.127, +0.121      +0.127, +0.125      +0.127, +0.125
power (mW)             22.440, 22.635      26.283, 26.510      21.864, 22.002      25.589, 25.746
IR drop                0.070%, 0.072%      0.082%, 0.085%      0.072%, 0.081%      0.084%, 0.096%
profile (cycles)       16,491, 16,491      16,492, 16,492      8,298, 8,298        8,299, 8,299
mutants, all           90.0%, 90.0%        90.0%, 90.0%        90.0%, 90.0%        90.0%, 90.0%
mutants, control       100%, 95.0%         100%, 95.0%         100%, 95.0%         100%, 95.0%
lines, branches        99.1%, 98.6% and    99.1%, 98.6% and    99.1%, 98.6% and    99.1%, 98.6% and
                       99.2%, 98.6%        99.2%, 98.6%        99.2%, 98.6%        99.2%, 98.6%
placed cells           20,943, 21,153      20,943, 21,153      22,134, 21,979      22,134, 21,979
=====================  ==================  ==================  ==================  ==================

Each cell gives the figure before (r29 or r30) and after (r31). The control
draw lost one kill, control mutant 111 of the new write count, which the test
plan argues changes no port (section 6.4); its bar is 70%.

The top's power counts each slice at its own run's figure. The kit's extra
design rules were run once on each new top GDS with ``[decks] extra_rules =
true`` in a copy of the top's configuration and ``--only drc``, the slice a
black box that passed in its own runs: no marker at either design (3,673 s
and 2,670 s).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3673 s
   PASS  drc          3 of 3 items passed, 2670 s

7. Own checks
=============

``make -k own-checks`` and ``make -k own-checks GRADE=100mhz`` passed with
both designs on these layouts, and so did ``make views`` and ``make
DESIGN=dtsp8k views``. Their figures are in the README's tables. The idle
share of the 16,384-bin design rose from 13.6% to 14.0% at 85 MHz, since the
count of taken words, its synchronizer and the cut decision add 30 ungated
core flops (74 in all, 94.8% behind the regional gates).

The own checks' figures are given below (slow corner for setup, insertion
and skew, fast corner for hold).

=============================  ===============  ===============  ===============  ===============
Figure                         dtsp, 85 MHz     dtsp, 100 MHz    dtsp8k, 85 MHz   dtsp8k, 100 MHz
=============================  ===============  ===============  ===============  ===============
flat setup, hold (ns)          +2.721, +0.039   +1.010, +0.039   +2.773, +0.112   +1.062, +0.112
trunk insertion, skew (ns)     3.155, 0.216     3.155, 0.216     3.041, 0.228     3.041, 0.228
slice entries spread (ns)      0.113            0.113            0.122            0.122
tightest enable setup (ns)     +5.203           +3.492           +5.741           +4.030
far slice enable setup (ns)    +6.354           +4.643           +7.106           +5.395
tightest enable hold (ns)      +0.381           +0.381           +0.324           +0.324
flops behind regional gates    94.8%            94.8%            94.8%            94.8%
idle share                     14.0%            13.5%            13.5%            13.1%
top spare reach (um)           145.9, 139.0     145.9, 139.0     145.9, 119.5     145.9, 119.5
=============================  ===============  ===============  ===============  ===============

The tightest enable setup is the transport gate's copy in channel 3 in every
column, and the tightest hold the conditioner's gate, now in the top region.
Scan shift flushed all 24 chains of each design, the reset check found every
control output known after reset on RTL and netlist, and the outlines and
pins match release 1.2 and the derivative's RTL freeze.

8. CI
=====

CI (``.ci/run`` in a clean clone of commit 631dcb2, with an empty HOME)
ended with ``35 passed, 0 failed`` in 32 minutes, while a whole sign-off run
and both extra rule checks ran beside it. The four levels' function checks
now run side by side, with coverage and mutants of the derivative's levels
(``top8k_function`` 832 s, ``top_function`` 950 s on the loaded machine).

9. Not run
==========

``signoff run --release`` was not run on either design, and the power
breakdown by phase and unit (``make power-breakdown``) was not run again. The
top bench has no case for a host reset shorter than its minimum (design
review, row P2), which the specification leaves out. The figure of 3.9 ns from
``rst_host_n`` to ``host_valid`` that the window of Interface section 7 rests
on is not held by a constraint.

10. Later correction of Interface section 8.2
=============================================

After this run, the sentence of Interface section 8.2 that gave PROFILE_CUT
a settle time of 10 ``clk_core`` cycles from the fall of ``rst_host_n`` was
found to hold for only two of the section's three cases: a reset seen while a
profile's words are written, and a reset while a written word waits for the
host. In the third case, a reset that is still seen when the profile's first
word is ready, the block cannot know at the fall that the profile will be
cut. In ``dtsp_host_out`` the cut is then taken when the word arrives with the
host side not running (``cut_now``), and PROFILE_CUT follows in the next
cycles. Section 8.2 now says so. The RTL was read for this; no run was made,
and the layouts and figures above are unchanged.
