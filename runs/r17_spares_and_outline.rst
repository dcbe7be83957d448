==============================================
r17: spare cells and the layout in its outline
==============================================

1. Change
=========

Release 1.0 drew shapes beyond the outline that its abstract declares, and it
held no spare cells. Read with the project's new outline check
(``scripts/check_outline.py``) on the final GDS and LEF of r16, the slice
failed on two layers and the top on 17:

.. code-block:: text

   check_outline: FAIL dtsp_slice: layer 31/0, 90 polygons up to 0.240 um out, box -0.240 651.910 1609.200 986.970
   check_outline: FAIL dtsp_top: layer 8/0, 2 polygons up to 0.220 um out, box 0.000 -0.220 7685.280 1705.000
   check_outline: FAIL dtsp_top: layer 31/0, 67 polygons up to 0.390 um out, box -0.240 1.750 7685.520 1705.170
   check_outline: FAIL dtsp_top: layer 126/0, 181 polygons up to 0.630 um out, box 18.900 -0.630 7654.540 1705.410

The rows ran from edge to edge of the die. The n-well and p+ implant of a cell
at a row's end reach past the cell, the Metal1 rail on the die's north and
south edges reached 0.22 um past it, and the via stacks from that rail to the
TopMetal1 straps 0.63 um. The rows now stand one site (0.48 um) inside the east
and west edges and one row (3.78 um) inside the north and south edges
(Melfort-DTSP Specification, section 12.6). The die, the macro places, the
signal pins and the pin order are those of release 1.0. The TopMetal1 straps
keep their places and end on the die's edge. The joining stripes moved by one
row with the rows.

Spare groups are inserted and fixed in a stage of their own after the power
grid (``flow/spares.tcl``), on a grid that the floorplan derives from a reach
of 150 um (section 12.7): 14 full groups in the slice's band, and at the top 16
in the logic column, 8 in the band between the offset macros and 6 in each of
channels 1 to 3. Every later stage compares the spares with the list of their
stage and fails where one is lost, moved or rewired.

2. Faults on the way
====================

The first slice with spares failed its sign-off run before any timing. The
final netlist declared each tie net with its tie cell's name, which a Verilog
module cannot hold twice:

.. code-block:: text

   ERROR rtl          0 of 1 items passed
           error run: yosys exited with 1: .../layout/final.v:25941: ERROR: Cannot add cell `\spare_g00_tie_0'
           because a signal with the same name was already created at .../layout/final.v:7269.7-7269.22!

The tie nets now take the suffix ``_net``, and the stages' check fails where a
spare net shares its name with an instance (design review, P1).

The first top with spares failed the spare report. The placer had put nine
cells in the rows north and south of the offset macros, which no group
reaches:

.. code-block:: text

   spare_report: FAIL dtsp_top: corr_data_q[2][14]$_DFF_P__445 is 462.0 um from the nearest group, above 150 um

Those rows are now blocked for placement like the bands over the slices (P3).
The review of the plan also found the channel groups far from any clock (P4),
so only the two channel groups at band height keep a flop.

The floorplan check then failed its IR estimates:

.. code-block:: text

   dtsp_slice  IR drop VDD            FAIL  3.65% against 1.5% (estimate)
   dtsp_top    IR drop VSS            FAIL  1.84% against 1.5% (estimate)

In release 1.0 the rails' ends on the die's edges were pins, and the estimate,
which feeds every pin of the supply nets, fed the rails there. The rails now
end inside the die, and two weak spots showed. In the slice the region gate
stands 55 um west of the first VDD strap and, before the tree is built, its
cell carries the switching of all 3,200 clock sinks (40 mV). At the top the
rows of channel 0 beside the north band meet only one VSS strap, 60 um to the
west, under about 40 band repeaters (17 mV behind the tree). The estimate now
runs after the tree, where the gate drives a few buffers, and each channel has
a VSS strap of its own, as the core grid gives it a VDD strap only:

.. code-block:: text

   dtsp_slice  IR drop VDD            PASS  0.17% against 1.5% (estimate)
   dtsp_slice  IR drop VSS            PASS  0.22% against 1.5% (estimate)
   dtsp_top    IR drop VDD            PASS  0.53% against 1.5% (estimate)
   dtsp_top    IR drop VSS            PASS  0.52% against 1.5% (estimate)

With both levels signed off on that layout (slice setup +1.493 and hold
+0.075 ns, top +1.406 and +0.092 ns), every own check passed, but the flat
hold margin had fallen from +0.062 to +0.036 ns:

.. code-block:: text

   fast	hold	0.0360	0.0000	0	u_slice_3/u_accumulator.bank_read_enable[0]$_DFF_PN0_/Q	u_slice_3/u_accumulator.u_bank_0.u_macro/A_REN

The slice's worst hold paths all end at SRAM inputs, and across the levels
they lose about 40 ps, since the trunk drives the slice's tree with another
slew than the slice's own constraints. A trial with the slice's hold margin
at 0.15 ns instead of 0.10 ns raised the flat margin to +0.072 ns, but it put
772 delay cells in each slice, 1,017 of the 1,322 hold cells then on flop and
scan inputs that did not need them. The repair after the tree now gives each
SRAM input short of 0.15 ns hold (and with at least 1 ns of setup slack) a
delay cell of its own. 45 inputs of the slice get one, and the slice grows by
46 cells (commit 6154e39).

3. Sign-off
===========

Both whole runs were made again on the final layouts with ``--record``
(``signoff run signoff/dtsp_slice.toml --record``, 19 minutes, then the same
for the top, 32 minutes), which wrote ``runs/signoff.csv``:

.. code-block:: text

   figures: die_area_um2=2.6334e+06 core_area_um2=5.4096e+05 cell_area_um2=2.881e+05 power_mw=9.0119 setup_slack_ns=1.4911 hold_slack_ns=0.11263
   SIGNOFF PASS dtsp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   figures: die_area_um2=1.3102e+07 core_area_um2=1.3042e+07 cell_area_um2=3.655e+05 power_mw=42.039 setup_slack_ns=1.3724 hold_slack_ns=0.11028 strip_aspect=4.5081
   SIGNOFF PASS dtsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's design rule check ran the kit's main rules, as routine top runs do.
The kit's extra rules were then run once on the final top GDS, with a copy of
``signoff/dtsp_top.toml`` that sets ``extra_rules = true`` and ``--only drc``
in a folder of its own (37 minutes, on the GDS whose SHA-256 begins with
0a919251):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2213 s
           note: black boxes, not checked inside: dtsp_slice (passed in build/signoff/dtsp_slice/report.json)
   Rule M2.d: 4 error(s)     (the deck's log of one of its six parts)

The four M2.d markers (Metal2 area at least 0.144 um2) lie inside
``u_slice_0``, ``u_slice_1`` (two) and ``u_slice_3``, each within 3 um of the
slice's west edge, on shapes of the slice that the run keeps as a black box
and cuts at its edge. It does not count them. Each whole polygon in the final
GDS measures 0.1449 um2 (merged Metal2 read with KLayout at the four marker
places), and the slice's own whole run, which runs the extra rules, found no
marker. Release 1.0 showed the same kind of marker once (run r15).

4. Figures before and after
===========================

The main figures of r15 (release 1.0), of the first layout with spares and
of the final one are given below.

================================  ===============  ===============  ===============
Figure                            r15              r17, first       r17, final
================================  ===============  ===============  ===============
Slice cells, placed               10,191           10,317           10,363
Top cells, placed                 19,887           19,899           20,319
Spare cells, slice and top        none             168 and 390      168 and 390
Slice setup, hold, sign-off (ns)  +1.562, +0.089   +1.493, +0.075   +1.491, +0.113
Top setup, hold, sign-off (ns)    +1.286, +0.130   +1.406, +0.092   +1.372, +0.110
Flat func setup, hold (ns)        +1.174, +0.062   +1.350, +0.036   +1.303, +0.073
Flat shift setup, hold (ns)       +20.633, +0.101  not recorded     +20.700, +0.099
Slice cell area (um2)             285,592          287,443          288,101
Slice utilization                 51.7%            52.0%            52.2%
IR drop, slice VDD and VSS        0.028%, 0.026%   0.028%, 0.026%   0.028%, 0.026%
IR drop, top VDD and VSS          0.077%, 0.094%   0.106%, 0.077%   0.155%, 0.078%
Core flops behind regional gates  95.0%            95.0%            95.0%
Idle power share                  11.2%            10.8%            11.5%
Top power, typical (mW)           41.88            41.67            42.04
Trunk insertion, skew, slow (ns)  2.71, 0.22       not recorded     2.72, 0.22
Tightest enable setup (ns)        +7.075           not recorded     +5.957
Farthest cell from a spare group  none             142.6 and 142.0  142.6 and 142.0
Shapes beyond the outline         2 and 17 layers  none             none
================================  ===============  ===============  ===============

5. Own checks
=============

Every own check passed on the final databases and the sign-off parasitics of
the runs above (``make own-checks``), and so did the risk reports' and the
own checks' bad cases (``make risk-report-fails own-checks-fail``). ``make
views`` built and read back the views of both levels with no fault, held both
GDS files to their LEF outlines and matched the committed pin order.

.. code-block:: text

   gated_flops: PASS, 95.0% behind regional gates (at least 85%), 238 ungated (at most 1000)
   86 spare flops with their clock tied off, not counted
   slice_utilization: PASS (52.2% against 52% +- 3)
   flat_timing: PASS, no negative slack in func, shift at slow, fast
   idle_power: PASS, 11.5% at most 15%
   scan_shift: PASS, dtsp_top: 20 chains of 693 to 798 flops (15539 flops, 3 lockup latches)
   spare_report: PASS dtsp_slice: 14 groups, 168 spares, farthest cell 142.6 um from a group, farthest free clock load 29.6 um from a flop's group
   spare_report: PASS dtsp_top: 42 groups, 390 spares, farthest cell 142.0 um from a group, farthest free clock load 123.2 um from a flop's group
   check_outline: dtsp_top: every shape inside the outline
   pin_order: doc/pin_order.rst matches the final layout

The idle power share moved by 0.7 points between the two layouts of this run,
with the placement, and stays within its limit. The top's VDD drop rose to
0.155% at the trunk's entry buffer in channel 2, a tenth of its share. The far
enable's setup fell by 1.1 ns with the new placement, the enable reaching the
gate at 6.77 ns through the same six cells, and stays at half the cycle.

6. Not checked
==============

No metal-only change was made to prove the spares in use: the clock and reset
ways of section 12.7 rest on the spare report's distances, not on a routed
change. The spare flops' clock tie-off was seen by the flow's constraint check
and by sign-off's timing run, and the equivalence of the netlists with spares
rests on sign-off's checks. The placement seed was not varied.
