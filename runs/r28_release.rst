==========================================
r28: release 2.1 from a clean checkout
==========================================

1. Build and sign-off
=====================

Release 2.1 was built from a clean clone of commit 1bba06e with ``build/`` a
link to an empty folder. ``make signoff SIGNOFF_FLAGS=--record`` ran in 119
minutes. It built both levels once, with final GDS files byte-identical to
those of the working tree of r27 (SHA-256 beginning with c9169bdb for the
slice and fc54fcc1 for the top), and ended the four whole sign-off runs as
below.

.. code-block:: text

   SIGNOFF PASS dtsp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dtsp_slice_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtsp_top_100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures of the four runs are given below, against those of release 2.0
(run r24).

=====================  ==========  ==========  ==========  ==========
Figure                 Slice,      Top,        Slice,      Top,
                       85 MHz      85 MHz      100 MHz     100 MHz
=====================  ==========  ==========  ==========  ==========
power, r24 (mW)        9.070       42.303      10.669      49.643
power, r28 (mW)        4.355       22.535      5.122       26.398
setup, r28 (ns)        +2.454      +3.026      +1.436      +1.315
hold, r28 (ns)         +0.044      +0.104      +0.044      +0.104
IR drop, r28           0.021%      0.069%      0.024%      0.081%
=====================  ==========  ==========  ==========  ==========

The own checks then ran at both grades on the same layout. Every one passed
except the spare report, as below.

.. code-block:: text

   trunk_report: PASS, ... every regional and local enable path met at 11.764 ns, with the 18 SRAM clock pins among the sinks
   trunk_report: PASS, ... every regional and local enable path met at 10.000 ns, with the 18 SRAM clock pins among the sinks
   flat_timing: PASS, no negative slack in func, shift at slow, fast
   idle_power: PASS, 13.3% at most 15%
   idle_power: PASS, 12.9% at most 15%
   gated_flops: PASS, 95.0% behind regional gates (at least 85%), 44 ungated (at most 1000)
   spare_report: FAIL dtsp_top: spare_g00 has no leaf or above-leaf clock net with a free load
   spare_report: FAIL dtsp_top: spare_g26 has no trunk tap net or tap input of channel 1 with a free load

The read assertions passed in all 19 bench runs, the read proof ended in a
successful k-induction, ``make gate-wake-late`` saw each late wake fail the
bench's own checks, ``make gate-idle-clocks`` passed, the risk reports refused
their bad cases and the views were built and read back. ``make signoff``
therefore ended with exit 2, on the spare report alone.

2. Spare report
===============

The spare report stopped its trace of the clock at the taps' new pads, since
it took only buffers, inverters and clock gates as cells that pass a clock on,
and so found no clock net for any group of the top. A later commit (3c9af84)
lets the clock pass through the delay cells. Run on the release build, the
report then finds a clock net for every group but four, which lie too far
from a free-running clock net with a free load:

.. code-block:: text

   spare_report: FAIL dtsp_top: spare_g00 is 179.3 um from clknet_3_0__f__00301_, its nearest leaf or above-leaf clock net with a free load, above 150 um
   spare_report: FAIL dtsp_top: spare_g26 is 168.7 um from trunk_tap_7_trim_net35026, its nearest trunk tap net or tap input of channel 1 with a free load, above 150 um
   spare_report: FAIL dtsp_top: spare_g32 is 168.5 um from trunk_tap_8_net, its nearest trunk tap net or tap input of channel 2 with a free load, above 150 um
   spare_report: FAIL dtsp_top: spare_g38 is 172.3 um from trunk_tap_9_net, its nearest trunk tap net or tap input of channel 3 with a free load, above 150 um

In release 2.0 each channel held three taps of free-running transport flops
at different heights, and the top region a larger free tree. Release 2.1 gates
both, so a channel keeps one tap, that of its copy of the transport gate. The
item stands in ``signoff/pending`` with these figures. No change of the layout
was made for it in this release.

3. Release runs
===============

The records that the four runs wrote are commit 9826ca0, which differs from
1bba06e in ``runs/signoff.csv`` alone. ``signoff run --release`` was run in that
checkout on each configuration in turn, in a folder of its own.

.. code-block:: text

   signoff run signoff/dtsp_slice.toml --release --out build/release/dtsp_slice                (10 minutes)
   SIGNOFF PASS dtsp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/dtsp_slice_100mhz.toml --release --out build/release/dtsp_slice_100mhz  (12 minutes)
   SIGNOFF PASS dtsp_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/dtsp_top.toml --release --out build/release/dtsp_top                    (35 minutes)
   SIGNOFF PASS dtsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff run signoff/dtsp_top_100mhz.toml --release --out build/release/dtsp_top_100mhz      (38 minutes)
   SIGNOFF PASS dtsp_top_100mhz: 31 passed; not applicable: frozen, rebuilt, faults

4. Power breakdown and pictures
===============================

``make power-breakdown`` and ``make power-breakdown GRADE=100mhz`` ran on the
release build. Their whole-workload runs reproduce the sign-off's power at
both levels and grades, and their tables stand beside release 2.0's in the
Melfort-DTSP Power document. At 100 MHz the slice's acquisition window fell
from 21.386 to 8.205 mW and its correlator there from 10.635 to 0.016 mW,
while its decode window stayed at 24.884 mW (24.559 mW in release 2.0). The
layout pictures of ``doc/images`` were drawn from the same layouts.

5. Extra design rules
=====================

The kit's extra design rules were run on the top GDS of release 2.1 (SHA-256
beginning with fc54fcc1) after the release runs, alone on the machine, with a
copy of ``signoff/dtsp_top.toml`` whose common file sets ``[decks]
extra_rules = true``, ``--only drc`` and a folder of its own. An earlier start
beside the release runs had been stopped after 14 minutes, before its rule
deck began, to leave the release runs their memory.

The run wrote its checked GDS in 19 minutes and then started the extra rules'
parts side by side, each of which grew to about 15 GB. About five minutes later
the kernel stopped the first part for lack of memory (``Out of memory: Killed
process ... (klayout.bin) ... anon-rss:12582684kB``), with three more parts at
15 GB each and the machine's 47 GB taken. The run could no longer give a
verdict, and it was stopped at 26 minutes. The extra rules therefore have no
verdict on release 2.1 either. On this machine they need the parts one after
the other, which the sign-off command does not offer, so the next run must be
made with nothing else running and its memory watched, or the parts' memory
found another way.

6. CI
=====

CI (``.ci/run``) on a clean clone of 3c9af84, with the power breakdown's and
the local gates' checks, passed 25 of 26 checks in 18 minutes. It failed the
checks of the own checks, since the scan shift bad case named three flops
whose chain order the new layout changed, so the bad case changed nothing.
The bad case was renamed to the new order (6d14d7f), and CI on a clean clone
of 62da5af passed 26 of 26 checks in 19 minutes.
