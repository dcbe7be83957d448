==========================================================
r15: a 4.5:1 strip, planned lanes and a route at any seed
==========================================================

1. Causes
=========

Run r14 signed off both levels on a strip of 4.63:1, against the
specification's window of 4.48 to 4.52. The top region could not be narrower
than an offset macro with its halos plus its logic, and the strip's height was
fixed by the slices alone. Its top route also held at one placement seed only:
with seed 1 the placer drew the solve logic into channel 3 and overflowed it
on 256 gcell edges, and twelve trials that limited the channels moved the
congestion to the corridor's mouth beside ``u_slice_0``.

2. Fixes
========

- Outline. The strip's height now follows its aspect ratio. The slice is
  unchanged (its GDS is byte-identical to r14's), and the slices sit between
  bands of nine rows, 34.02 um high, so the strip is 7,685.28 x 1,704.78 um,
  13.10 mm2, at 4.508:1.
- Top region. The offset macros move to its west side, so that its logic
  stands in one column of the full height at the corridor's mouth.
- Channels. Global placement runs with a placement blockage over each
  channel and leaves the netlist alone. The 84 transport flops, each feeding
  one slice pin, are then moved to their slices' channels, and cells left
  over a slice return to the top region's edge.
- Lanes. Every net over a slice gets a repeater in each channel it passes,
  channel 0 included, and a lane of its own: a fifth of the nets in each
  band, the rest spread over the corridor. The nets between repeaters are
  kept from repair, and nets into the slices may use Metal3 to Metal5.

3. Trials
=========

Each trial below was judged at global route and, where that held, at the
first call of detailed route, all with placement seed 2 unless stated.

+----+-------------------------------------------+----------------------+----------------------+
| #  | Change                                    | Global route         | Detailed route       |
+====+===========================================+======================+======================+
| 1  | 4.5:1 outline, macros west, channel       | 569 edges over, in   | --                   |
|    | fences, transport flops moved             | the south band       |                      |
+----+-------------------------------------------+----------------------+----------------------+
| 2  | bands blocked, repeaters in channel 0,    | 1,309 edges over, in | --                   |
|    | nets over slices kept from repair         | the south band       |                      |
+----+-------------------------------------------+----------------------+----------------------+
| 3  | repeaters held within the corridor        | none                 | 57 shorts at the     |
|    |                                           |                      | corridor's south     |
|    |                                           |                      | edge                 |
+----+-------------------------------------------+----------------------+----------------------+
| 4  | one lane per net over the corridor,       | none (94%)           | none, seeds 1 to 3   |
|    | Metal4 for turns                          |                      |                      |
+----+-------------------------------------------+----------------------+----------------------+
| 5  | placer leaves the netlist alone, all 84   | none (107%)          | 64 violations,       |
|    | transport flops moved                     |                      | Metal5 shorts over   |
|    |                                           |                      | ``u_slice_0``        |
+----+-------------------------------------------+----------------------+----------------------+
| 6  | a fifth of the nets in each band,         | 5 to 36 edges over,  | --                   |
|    | repeaters in the channel rows beside it   | channel 1 at the     |                      |
|    |                                           | band                 |                      |
+----+-------------------------------------------+----------------------+----------------------+
| 7  | band blockages over the slices only,      | 755 edges over,      | --                   |
|    | repeaters in the band's rows              | Metal5 in the band   |                      |
+----+-------------------------------------------+----------------------+----------------------+
| 8  | nets into the slices on Metal3 to Metal5  | none (77%)           | none                 |
+----+-------------------------------------------+----------------------+----------------------+

The percentages are the tightest area of the global route against what
detailed routing can fill. Trial 1 routed nets over the slices through the
south band because repair had placed 144 buffers there, legalized from over
the slices. Trial 2 placed the repeaters at the mean height of their sinks,
which lay anywhere in the new full-height logic column, and the nets between
them could cross a slice only in a band. Trial 4 routed at three seeds, but a
review of its layout found 81 of the 211 nets over ``u_slice_0`` driven by
the placer's own buffers, legalized up to 809 um away, and only 27 of the 84
transport flops moved. Trial 5 removed both and put every net in the
corridor, which then held more than detailed routing could fill. Trial 7 left
the nets into the slices on Metal4 and Metal5, so that in the bands they had
Metal5 alone, beside the supply's joining stripes.

4. Seeds
========

The configuration of trial 8 was built at placement seeds 1, 2 and 3, as
given below (flow figures at the final stage, on the scaled extraction).

+------+------------------+------------------+----------------+----------------+--------------+
| Seed | Global route     | Detailed route,  | Setup WNS,     | Hold WNS, fast | Wire (mm)    |
|      | tightest area    | first call       | slow (ns)      | (ns)           |              |
+======+==================+==================+================+================+==============+
| 1    | 85%              | 0 violations     | 0.881          | 0.115          | 2,211        |
+------+------------------+------------------+----------------+----------------+--------------+
| 2    | 77%              | 0 violations     | 1.026          | 0.095          | 2,199        |
+------+------------------+------------------+----------------+----------------+--------------+
| 3    | 81%              | 0 violations     | 1.113          | 0.113          | 2,202        |
+------+------------------+------------------+----------------+----------------+--------------+

None overflowed in global route, and each routed without a violation on the
detailed router's first call. Seed 2 is kept in the flow's settings. The
results were the same at 4 and 8 threads.

5. Extra design rules at the top
================================

The kit's extra rules were run once on the final top GDS, with a copy of
``signoff/dtsp_top.toml`` that sets ``extra_rules = true`` and ``signoff run
... --only drc`` in a folder of its own (34 minutes, the GDS of commit 3a1796b,
whose SHA-256 the run's folder keeps). Lines from its report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2023 s
           note: black boxes, not checked inside: dtsp_slice (passed in build/signoff/dtsp_slice/report.json)
   Rule M2.d: 1 error(s)     (the deck's log of one of its six parts)

The one marker of the deck, M2.d (Metal2 area at least 0.144 um2), lies on a
polygon inside ``u_slice_0`` at (1149.5, 912.5) um, beside a slice pin: the
run keeps the slices as black boxes checked at their own level and cuts their
shapes at that edge, and the check does not count it. The same polygon in the
final GDS measures 0.1449 um2 (a via landing and its wire, to y = 913.225 um
where the marker stops at 913.18 um), and the slice's own sign-off ran the
extra rules without a marker. An earlier run on the layout of trial 8 before
the tap change gave three such markers at the same spot of three slices, with
polygons of 0.1449, 0.1449 and 0.3129 um2 in the GDS. Routine runs of the top
keep ``extra_rules = false``, as a release at this size does.

6. Sign-off
===========

The slice did not change (its GDS is byte-identical to r14's). Its whole run
(``signoff run signoff/dtsp_slice.toml --record``, 20 minutes, with the
locked outline goal new in its limits) passed again: 29 passed, setup
+1.562 ns, hold +0.089 ns, die area 2,633,450 um2 within the locked window.

The top's first whole run on the 4.5:1 layout (commit f8a0c46) failed two
checks, each fixed at its cause:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 259 s
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst trunk_tap_4/X 21 (at most 8), trunk_tap_5/X 21 (at most 8)
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/strip_aspect: nothing fails under the pending row dtsp_top:goals:strip_aspect: remove the row

The 21 transport flops of each of channels 1 to 3 hung on one tap, which the
tree builder leaves unbuffered when its sinks lie close together. A channel's
group is now split by height into taps of at most 8 sinks (commit 3a1796b).
The pending row was removed, since the strip now meets its goal (commit
cd81c79). The top's whole run on cd81c79 (``signoff run
signoff/dtsp_top.toml --record``, 34 minutes) then passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed   (all 27 of 30, control 20 of 20)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   figures: die_area_um2=1.3102e+07 setup_slack_ns=1.2858 hold_slack_ns=0.12995 strip_aspect=4.5081
   SIGNOFF PASS dtsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The main figures before and after are given below (r14 from its record).

==============================  ==============  ==============
Figure                          r14             r15
==============================  ==============  ==============
Strip (um)                      7,685 x 1,659   7,685 x 1,705
Strip aspect                    4.63            4.508
Die area (mm2)                  12.753          13.102
Top setup slack, sign-off (ns)  +0.738          +1.286
Top hold slack, sign-off (ns)   +0.085          +0.130
Top cell area (um2)             343,700         359,643
Top wire length (mm)            1,478           1,873
Top IR drop (%)                 0.11            0.094
Top mutants, all and control    27/30, 18/20    27/30, 20/20
Flat func setup, hold (ns)      +0.601, +0.041  +1.174, +0.062
Trunk insertion, skew (ns)      2.62, 0.22      2.71, 0.22
Idle power share                10.2%           11.2%
==============================  ==============  ==============

The flat hold margin rose from +0.041 to +0.062 ns, on a slice bank's read
enable at the fast corner. The idle power share rose by a point with the
repeaters and transport flops, which now run on the ungated clock in the
channels; it stays within 15%. The own checks above were run on the final
databases with the sign-off parasitics of the top's check run on 3a1796b
(``make trunk-report flat-timing idle-power gated-flops scan-shift``).

After the tap change of section 6, seeds 1 and 3 were built again: both
routed with no overflow (tightest area 86%) and no detailed-route violation
on the first call, with setup WNS 0.868 and 1.167 ns and hold WNS 0.117 and
0.113 ns at the flow's final stage.

7. Not checked
==============

The lanes' share of a fifth per band was set from one trial and not varied.
Seeds 1 and 3 were built and routed, not signed off.
