=======================================================================
r29: release 2.1 with the top's spare groups moved, and the extra rules
=======================================================================

1. Spare groups of the top
==========================

The spare report of the first build of release 2.1 (run r28, section 2) found
four groups of the top with a flop but no clock net with a free load within
the 150 um reach. Commit 60b80ab changes the top's plan of spare groups and
nothing else (``flow/floorplan.py`` and two settings of the top):

- Each of channels 1 to 3 has a column of eight groups centred on the
  trunk's height (y = 852.39 um, the ``clk_core`` pin's), 201.35 um apart.
  The two beside the trunk's height (751.92 and 953.28 um) are small groups
  with a flop, and the six others hold gates. The column had six groups 282.87
  um apart, its small ones at 710.64 and 990.36 um.
- The two groups at the west edge of the band between the offset macros
  (spare_g00 and spare_g01) hold gates. In r28's layout no register stood
  within 149 um of spare_g00.

The slice's plan is unchanged, and its layout came out byte-identical to
r28's (GDS SHA-256 beginning with c9169bdb). The top's spare report on the
rebuilt top, as in the release build below:

.. code-block:: text

   groups 48 (22 full, 20 gates, 6 small), spares 406 of 20943 standard cells (1.94%), left out 53651 fill and decap cells and 6 macros
   farthest cell channel_repeater28132 at 146.0 um from its nearest group (at most 150 um)
   spare_report: PASS dtsp_top: 48 groups, 406 spares, farthest cell 146.0 um from a group, farthest free clock load 136.0 um from a flop's group

The channels' small groups read 126.8 and 67.0 um (channel 1), 130.8 and
29.1 um (channel 2) and 134.5 and 32.8 um (channel 3) from a tap's net. Before
the build, ``signoff run signoff/dtsp_top_100mhz.toml --only
slack,electrical`` on the rebuilt top gave setup +1.403 ns and hold +0.127 ns
(r28: +1.315 and +0.104 ns).

2. Build and sign-off
=====================

Release 2.1 was built from a clean clone of commit 60b80ab with ``build/`` a
link to an empty folder. ``make signoff SIGNOFF_FLAGS=--record`` ran in 118
minutes and ended with exit 0. It built both levels once, the slice
byte-identical to r28's and the top's final GDS with SHA-256 beginning with
d9395043, identical to the working tree's build of section 1, and ended the
four whole sign-off runs as below.

.. code-block:: text

   SIGNOFF PASS dtsp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dtsp_slice_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtsp_top_100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures of the four runs are given below, against those of release 2.0
(run r24) and of the first build of release 2.1 (run r28). The slice's are
those of r28, since its layout is the same.

=====================  ==========  ==========  ==========  ==========
Figure                 Slice,      Top,        Slice,      Top,
                       85 MHz      85 MHz      100 MHz     100 MHz
=====================  ==========  ==========  ==========  ==========
power, r24 (mW)        9.070       42.303      10.669      49.643
power, r28 (mW)        4.355       22.535      5.122       26.398
power, r29 (mW)        4.355       22.440      5.122       26.283
setup, r29 (ns)        +2.454      +3.114      +1.436      +1.403
hold, r29 (ns)         +0.044      +0.127      +0.044      +0.127
IR drop, r29           0.021%      0.070%      0.024%      0.082%
=====================  ==========  ==========  ==========  ==========

The top's cell area is 366,685 um2 (r28: 367,538 um2), its coverage 99.1% of
lines and 98.6% of branches, and sign-off's mutant draw and its survivors are
those of r28 at both levels (slice 26 of 30 and 14 of 20 control, top 27 of 30
and 20 of 20). The own checks then ran at both grades on the same layout, and
every one passed:

.. code-block:: text

   trunk_report: PASS, ... every regional and local enable path met at 11.764 ns, with the 18 SRAM clock pins among the sinks
   trunk_report: PASS, ... every regional and local enable path met at 10.000 ns, with the 18 SRAM clock pins among the sinks
   flat_timing: PASS, no negative slack in func, shift at slow, fast
   idle_power: PASS, 13.6% at most 15%
   idle_power: PASS, 13.0% at most 15%
   gated_flops: PASS, 95.0% behind regional gates (at least 85%), 44 ungated (at most 1000)
   spare_report: PASS dtsp_slice: 14 groups, 168 spares, farthest cell 142.2 um from a group, farthest free clock load 49.7 um from a flop's group
   spare_report: PASS dtsp_top: 48 groups, 406 spares, farthest cell 146.0 um from a group, farthest free clock load 136.0 um from a flop's group
   bus_report: PASS, 12 buses found, routed and timed, no negative slack
   bank_report: PASS, 18 macros timed, no negative slack, estimates on the SRAM's Liberty model
   gate-idle-clocks: PASS, the RTL passes and every mutant is as listed

The trunk report gives an insertion delay of 3.207 ns (r28: 3.162 ns), a skew
over all core sinks of 0.314 ns at the slow corner and 0.149 ns at the fast
(r28: 0.245 and 0.213 ns) and a spread of the slice entries of 0.135 and 0.072
ns. The top's own sinks come later than in r28 (latest 3.207 against 3.162
ns), since the top region was placed again around the moved groups. The
tightest enable is now the copy of the conditioner's gate in the top region
(+5.209 ns at 85 MHz, +3.498 ns at 100 MHz), the copy of the transport gate in
channel 3 has +5.632 and +3.921 ns, the far regional enable +6.165 and +4.454
ns, and every enable holds by +0.375 ns or more (the sequencer's count gate).
Flat timing gives the figures of r28: functional setup +2.721 and +1.010 ns
and hold +0.039 ns. The idle share rose from 13.3% and 12.9% (r28) to 13.6%
and 13.0%. The mean clock arrival over the top's registers, which sets the
ports' reference, lies 2.914 ns behind the pin at the slow corner and 1.251
ns at the fast (r28: 2.856 and 1.236 ns), 0.420 and 0.142 ns later than in
release 2.0 (Melfort-DTSP Integration Notes, section 4.1).

The read assertions passed in all 19 bench runs, the read proof ended in a
successful k-induction, ``make gate-wake-late`` saw each late wake fail the
bench's own checks, the risk reports refused their bad cases and the views
were built and read back.

3. Release runs
===============

The records that the four runs wrote are commit 39da0b1, which differs from
60b80ab in ``runs/signoff.csv`` alone. ``signoff run --release`` was run in that
checkout on each configuration in turn, in a folder of its own, the first two
beside the power breakdown of section 4.

.. code-block:: text

   signoff run signoff/dtsp_slice.toml --release --out build/release/dtsp_slice                (11 minutes)
   SIGNOFF PASS dtsp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/dtsp_slice_100mhz.toml --release --out build/release/dtsp_slice_100mhz  (10 minutes)
   SIGNOFF PASS dtsp_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/dtsp_top.toml --release --out build/release/dtsp_top                    (31 minutes)
   SIGNOFF PASS dtsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff run signoff/dtsp_top_100mhz.toml --release --out build/release/dtsp_top_100mhz      (32 minutes)
   SIGNOFF PASS dtsp_top_100mhz: 31 passed; not applicable: frozen, rebuilt, faults

``signoff/pending`` lists no item, so no release run had an open item to
refuse.

4. Power breakdown and pictures
===============================

``make power-breakdown`` and ``make power-breakdown GRADE=100mhz`` ran on the
release build, in its checkout, beside the release runs (14 and 15 minutes).
Their whole-workload runs reproduce the sign-off's power at both levels and
grades. The slice's tables equal those of r28 figure for figure. The top's
own cells draw 5.795 mW over the whole workload at 100 MHz (r28: 5.910 mW):
the tree buffers and wires 1.357 mW (1.457), the trunk 0.581 mW with 105
cells (0.591 mW, 107), and the idle window 1.732 mW (1.731). The tables of
the Melfort-DTSP Power document are those of this build. The layout pictures
of ``doc/images`` were drawn from the working tree's layouts, byte-identical
to this build's, with a new one of channel 1's spare groups.

5. Extra design rules
=====================

The kit's extra design rules were run on the top GDS of release 2.0 (SHA-256
beginning with 1821643f, the file of r24) and on that of this build (d9395043),
each with a copy of ``signoff/dtsp_top.toml`` whose common file sets
``[decks] extra_rules = true``, ``--only drc``, ``-j 4`` and a folder of its
own, in a checkout of the release's commit with its own build:

.. code-block:: text

   signoff 1.6d: dtsp_top20_extra (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 2423 s
           note: black boxes, not checked inside: dtsp_slice (passed in build/signoff/dtsp_slice/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)

   signoff 1.6d: dtsp_top21b_extra (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 2406 s
           note: black boxes, not checked inside: dtsp_slice (passed in /var/cache/melfort/release21_build/signoff/dtsp_slice/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)

Each deck ran 862 KLayout rules and left no marker. The 2.0 run read release
2.0's build, whose slice run passed on the same slice GDS (437dd7ab). The 2.1
run read the rebuilt top of the working tree, byte-identical to this build's,
and the slice's whole run of r28, made on the same slice GDS (c9169bdb) as
this build's. Each slice's whole runs check it with the extra rules too (862
rules, no marker, in r24, r28 and this build).

Both earlier attempts (r26 on release 2.0, r28 on the first build of 2.1) ran
in the working checkout, whose ``build/signoff/dtsp_slice/report.json`` was a
run on another slice GDS. The sign-off command then did not take the slice as
a black box and checked its layout inside, four times over, with the kit's
SRAM cells inside it: the parallel parts grew to about 15 GB each, and the
16,384 off-grid markers of r26 lay on the kit's SRAM cell
``RM_IHPSG13_1P_BLDRV`` inside the slices. With the slice's own passing run
for the same GDS, the parts of these two runs stayed under 1.5 GB each, and
each run took 40 minutes beside the release build.

6. Excepted endpoints
=====================

The top's ``excepted_endpoints`` grew by 12 in release 2.1 (3,484 in r24,
3,496 in r27, r28 and this build), which run r27 left unexplained. A timing
session on the final netlists of releases 2.0 and 2.1, with the slice's slow
view and the top's constraints of each mode, listed the endpoints of paths
from the three reset pins. In functional mode both releases give the same 9.
In shift mode, where ``test_mode`` takes each reset from its pin, release 2.1
adds six: the reset pin of the transport's new flop ``bin_valid_q`` and the
enable pins of the five new local gates (the sequencer's count gate and the
transport gate with its three copies), whose enables take the core reset.
Each of these six falls under both exceptions on the reset pins (the bound
and the hold false path), and twelve is six under each; that the sign-off
command counts an endpoint once for each exception is inferred from the sum
and was not read in its output. The other eleven pairs of
``-from`` and ``-to`` lists of the crossings and the offset reads reach the
same endpoints in both releases.

7. CI
=====

CI (``.ci/run``) on a clean clone of 60b80ab, with an empty ``HOME``, passed
26 of 26 checks in 17 minutes. The later commits hold the release's records,
documents, this record and pictures.
