..
   ===========================================================================
   integration.rst    Hard block notes for chip integration
   ===========================================================================

===============================
Melfort-DTSP Integration Notes
===============================

``dtsp_top`` is the Melfort-DTSP trace processor built as one hard block on
IHP SG13G2. It is a strip between the analog front end to the north and the
host subsystem to the south, and it holds four placed instances of the
hardened slice ``dtsp_slice``, two offset macros and the top's own logic. It
runs from one supply pair and three asynchronous clocks. The behaviour at its
ports and registers is given in the Melfort-DTSP Interface, and its design in
the Melfort-DTSP Specification.

Release 2.0 is one layout of both levels for two speed grades, with
``clk_core`` at 85 MHz (11.764 ns) or at 100 MHz (10.0 ns). It is a full-layer
respin of release 1.2, closed against the 100 MHz constraints and timed at both
grades (Melfort-DTSP Specification, section 15). The die, the signal and supply
pins and the pin order are those of release 1.2, so the chip's floorplan and
its routes to the block stay as they were, while every layer of the layout is
new. The figures of release 2.0 below are those of run r24, which built both
levels from a clean checkout and signed them off at both grades, as the
Melfort-DTSP Specification records them in sections 15.3 and 15.4. The layout
that r24 built and that is handed over is byte-identical to that of run r23.
A figure that r24 does not give is named as not recorded, and a figure of the
layout of release 1.1 (run r17) is marked with its run.

Release 2.1 lowers the power at 100 MHz with local clock gates and smaller
clock pads (Melfort-DTSP Specification, section 16). Its pins, pin order,
outline, supply straps, registers and port budgets are those of release 2.0,
but the clock latency behind the ``clk_core`` pin is longer, and the chip's
clock block must be set again for it (section 4.1). The clock figures of
section 4.1 are those of the layout of release 2.1 at 100 MHz (run r27, made
before the release run). The other figures below are still those of release
2.0.


1 Outline and origin
====================

1.1 Die
-------

The block's origin is the lower left corner of its die, at (0, 0), and all
coordinates below are in um from it. The die is 7,685.28 um wide and
1,704.78 um high (13.10 mm2, aspect 4.508:1). The rows stand 0.48 um inside
the east and west edges and 3.78 um inside the north and south edges, so that
no cell shape reaches the edge. The regions follow the data flow from west to
east. They are listed below as the floorplan places them (Melfort-DTSP
Specification, section 12.2).

=============  ========  ========  ========  ========  =========================================
Region         x from    x to      y from    y to      Contents
=============  ========  ========  ========  ========  =========================================
top region     0.00      1,116.48  0.00      1,704.78  offset macros, the top's logic, signal pins
channel 0      1,116.48  1,149.12  0.00      1,704.78  repeaters, transport flops, clock trunk
``u_slice_0``  1,149.12  2,758.08  34.02     1,670.76  anti-Stokes, code A
channel 1      2,758.08  2,790.72  0.00      1,704.78  as channel 0
``u_slice_1``  2,790.72  4,399.68  34.02     1,670.76  anti-Stokes, code B
channel 2      4,399.68  4,432.32  0.00      1,704.78  as channel 0
``u_slice_2``  4,432.32  6,041.28  34.02     1,670.76  Stokes, code A
channel 3      6,041.28  6,073.92  0.00      1,704.78  as channel 0
``u_slice_3``  6,073.92  7,682.88  34.02     1,670.76  Stokes, code B
east margin    7,682.88  7,685.28  0.00      1,704.78  none
=============  ========  ========  ========  ========  =========================================

The hard instances are placed by the floorplan as given below, by their lower
left corners. Each slice is 1,608.96 x 1,636.74 um and each offset macro
784.48 x 626.70 um.

==================================  ===============  ===========
Instance                            Place (um)       Orientation
==================================  ===============  ===========
``u_slice_0``                       1,149.12, 34.02  R0
``u_slice_1``                       2,790.72, 34.02  R0
``u_slice_2``                       4,432.32, 34.02  R0
``u_slice_3``                       6,073.92, 34.02  R0
``u_cal_store.u_offset_0.u_macro``  10.00, 1,034.06  R0
``u_cal_store.u_offset_1.u_macro``  10.00, 44.02     MX
==================================  ===============  ===========

The slices' logic band lies from y = 680.72 um to y = 1,024.06 um, and the
Metal5 corridor that carries the top's nets over the slices from
y = 757.68 um to y = 946.68 um.

Every drawn shape of both levels must lie within the outline that its LEF
declares. ``make views`` reads each level's GDS, the slices' layouts merged
into the top, against its LEF and fails where a shape on any layer lies
outside (``scripts/check_outline.py``). On run r24 it found every shape of
both levels inside the outline, so the chip needs only the kit's spacing to
the outline.

1.2 Pins
--------

The signal pins lie on three edges, all within the top region. They are
summarized below from the final DEF of release 1.2. ``make frozen-outline``
holds the die and every pin of both levels, the supply pins included, to
those of release 1.2 (``tests/cases/outline_release_1_2/``), shape by shape.
On run r24 both dies and all 77 pins of the slice and 161 of the top were as in
release 1.2.
Every pin is 0.20 um wide along its edge and reaches 0.72 um in from it. The
order, place and port timing of each pin are given in the Melfort-DTSP Pin
Order, sections 1 to 3, which ``make views`` compares with the pin order
written again from the final DEF.

=====  ================  ====  ======  ==============================================
Edge   Faces             Pins  Layer   Extent (um)
=====  ================  ====  ======  ==============================================
north  analog front end  58    Metal2  x = 878.40 to 1,042.56, the ADC pins westmost
south  host subsystem    100   Metal2  x = 817.92 to 1,103.04
west   chip clock block  1     Metal3  ``clk_core`` at y = 852.60
east   none              0     none    none
=====  ================  ====  ======  ==============================================

The ADC pins therefore lie well within the west third of the north edge
(x below 2,561.76 um). The constraints of both grades take every clock pin as
driven by a ``sg13g2_buf_8``, every other input by a ``sg13g2_buf_4``, and
every output as loaded with 20 fF, and the chip's neighbours must drive and
load the pins within these. The supply pins are described in section 3.


2 Hand-off views
================

2.1 Files
---------

``make views`` builds the views of both levels into ``build/views/dtsp_slice/``
and ``build/views/dtsp_top/``. It reads each level's final database and GDS and
the parasitics that the level's 85 MHz sign-off run extracted. Parasitics
depend on the layout alone, so the same files serve both grades. The target
refuses to start when the layout that sign-off read differs from the final
DEF, so the parasitics always belong to the layout handed over. The views are
build output and are never committed. Each folder also holds ``manifest.tsv``
with the size and SHA-256 sum of every file, and ``build/views/pin_order.rst``
is the pin order written again from the final DEF. The files are listed below,
with LEVEL standing for ``dtsp_slice`` or ``dtsp_top``. One set of layout,
netlist, model and parasitic files serves both grades, and only the
constraints differ between them.

==============================  ===============================  ================================================
View                            File in ``build/views/LEVEL/``   Written from
==============================  ===============================  ================================================
layout                          ``LEVEL.gds``                    final GDS, with the kit's cells and macros and,
                                                                 for the top, the slice's layout merged in
abstract                        ``LEVEL.lef``                    ``flow/abstract.tcl`` for the slice (the abstract
                                                                 that the top was built on), ``flow/views.tcl``
                                                                 for the top
timing, slow (1.08 V, 125 C)    ``LEVEL_slow.lib``               ``flow/abstract.tcl`` for the slice,
                                                                 ``flow/views.tcl`` for the top, both with the
                                                                 85 MHz functional constraints
timing, typical (1.20 V, 25 C)  ``LEVEL_typ.lib``                as the slow model
timing, fast (1.32 V, -40 C)    ``LEVEL_fast.lib``               as the slow model
netlist                         ``LEVEL.v``                      final database, without fill, decap, tap and
                                                                 antenna diode cells
netlist with physical cells     ``LEVEL.physical.v``             final database, every instance
parasitics, slow (max RC)       ``LEVEL_slow.spef``              sign-off's extraction of the final layout
parasitics, typical             ``LEVEL_typ.spef``               sign-off's extraction of the final layout
parasitics, fast (min RC)       ``LEVEL_fast.spef``              sign-off's extraction of the final layout
constraints                     ``sdc/LEVEL.*.sdc``              every ``constraints/LEVEL.*.sdc`` but
                                                                 ``LEVEL.flow.sdc``, copied unchanged
                                                                 (section 2.2)
==============================  ===============================  ================================================

2.2 Constraints by grade
------------------------

The views carry the constraints of both grades, as given below. Each grade
has a functional file of its own, which sets the period and setup uncertainty
of ``clk_core`` (and at the slice its port budgets) and then sources the file
that both grades share. The shift mode is the same at both grades. Every
``clk_host`` and ``clk_ring`` setting, the hold uncertainty of 0.05 ns and
every port budget of the top are the same at both grades.

+---------------------------+-----------+--------+----------------------------------------------+
| File                      | Grade     | Mode   | Contents                                     |
+===========================+===========+========+==============================================+
| ``LEVEL.func.sdc``        | 85 MHz    | func   | ``clk_core`` at 11.764 ns with 0.353 ns of   |
|                           |           |        | setup uncertainty, then                      |
|                           |           |        | ``LEVEL.func_shared.sdc``                    |
+---------------------------+-----------+--------+----------------------------------------------+
| ``LEVEL.func_100mhz.sdc`` | 100 MHz   | func   | ``clk_core`` at 10.0 ns with 0.30 ns of      |
|                           |           |        | setup uncertainty, then                      |
|                           |           |        | ``LEVEL.func_shared.sdc``                    |
+---------------------------+-----------+--------+----------------------------------------------+
| ``LEVEL.func_shared.sdc`` | both      | func   | clocks, case analysis, ``LEVEL.ports.sdc``,  |
|                           |           |        | scan ports, the two-cycle SRAM reads         |
|                           |           |        | (section 4.5) and, at the top,               |
|                           |           |        | ``dtsp_top.crossings.sdc``                   |
+---------------------------+-----------+--------+----------------------------------------------+
| ``dtsp_slice.reads.sdc``  | both      | func   | the bank reads of one slice, under           |
|                           |           |        | ``slice_path``                               |
+---------------------------+-----------+--------+----------------------------------------------+
| ``LEVEL.shift.sdc``       | both      | shift  | every clock at 50 ns, then                   |
|                           |           |        | ``LEVEL.ports.sdc``                          |
+---------------------------+-----------+--------+----------------------------------------------+
| ``LEVEL.ports.sdc``       | both      | both   | derates, drivers, loads and port delays      |
+---------------------------+-----------+--------+----------------------------------------------+
| ``dtsp_top.crossings.sdc``| both      | func   | one ``clk_core`` period on every crossing    |
|                           |           |        | and reset path                               |
+---------------------------+-----------+--------+----------------------------------------------+

``LEVEL.flow.sdc`` is not handed over. It is the layout's own file, the 100 MHz
functional constraints with ``scan_en`` and ``test_mode`` left free, so that
the flow also repairs hold on the shift paths. The layout is therefore built
against the tighter grade, and the 85 MHz runs time the same layout at
11.764 ns.

2.3 Sign-off by grade
---------------------

The same GDS and netlists of both levels are signed off once for each grade
with the configurations below. Each includes the locked limits of its own
name, which differ between the grades only in the period and setup
uncertainty of ``clk_core``, and each names a design description with the
grade's ``clk_core``, so that its bench, gate simulations and activity run at
the grade's period. The top times the slices through the slice's abstract and
Liberty models and requires the slice's run of the same grade to have passed.

===================================  =====  =======  ===================================  ======================
Configuration                        Level  Grade    Functional constraints               Slice run read
===================================  =====  =======  ===================================  ======================
``signoff/dtsp_slice.toml``          slice  85 MHz   ``dtsp_slice.func.sdc``              none
``signoff/dtsp_top.toml``            top    85 MHz   ``dtsp_top.func.sdc``                ``dtsp_slice``
``signoff/dtsp_slice_100mhz.toml``   slice  100 MHz  ``dtsp_slice.func_100mhz.sdc``       none
``signoff/dtsp_top_100mhz.toml``     top    100 MHz  ``dtsp_top.func_100mhz.sdc``         ``dtsp_slice_100mhz``
===================================  =====  =======  ===================================  ======================

The shift mode of every configuration reads ``LEVEL.shift.sdc``. The
project's own checks run at either grade, with that grade's functional
constraints and sign-off parasitics: ``make own-checks`` at 85 MHz into
``build/own_checks/``, and ``make own-checks GRADE=100mhz`` at 100 MHz into
``build/own_checks_100mhz/``.

The figures of run r24 are given below (Melfort-DTSP Specification,
sections 15.3 and 15.4). Setup is read at the slow corner and hold at the fast
corner. The shift mode is given in section 4.4.

===========================================  ==============================  ==============================
Figure on r24                                85 MHz                          100 MHz
===========================================  ==============================  ==============================
slice sign-off, setup and hold               +2.646, +0.122 ns               +1.515, +0.122 ns
slice sign-off, whole run                    SIGNOFF PASS, 29 passed         SIGNOFF PASS, 29 passed
top sign-off, setup and hold                 +3.154, +0.122 ns               +1.443, +0.122 ns
top sign-off, whole run                      SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed
flat timing, functional mode, setup, hold    +2.799 ns (``u_slice_1``        +1.088 ns, +0.010 ns
                                             correlator stage 5), +0.010 ns
===========================================  ==============================  ==============================

The worst flat hold is the path from ``u_sequencer.laser_code`` to the
``laser_code`` port, and the top's own sign-off gives +0.122 ns as its worst
hold at both grades. The release runs of all four configurations are in run
r24's record.

2.4 Read-back
-------------

Once the files are written, ``make views`` reads every view back and fails on
any error or warning (``scripts/check_views.tcl``). At each corner the LEF and
the Liberty model are linked in a holder netlist that places the level as one
cell. Their pins must match the netlist's ports, the LEF must have supply
pins and the model timing arcs. Both netlists are linked, the one with
physical cells is annotated with the corner's SPEF, and every net with a load
must carry parasitics. At the slow corner ``LEVEL.func.sdc`` and
``LEVEL.shift.sdc`` are read on the linked netlist. ``LEVEL.func_100mhz.sdc``
is copied but not read back. It differs from the 85 MHz file only in the
values that it sets before it sources the shared file. Each GDS must hold its
level as its only top cell and no empty placed cell
(``scripts/check_gds.py``). Last, the pin order is written again from the
final DEF and compared with the committed Melfort-DTSP Pin Order. On run
r24 every view was read back, the outline check passed at both levels and the
pin order matched.

2.5 Caveats
-----------

The views carry the caveats below.

- The SPEF files must be read on ``LEVEL.physical.v``. They name the pins of
  the antenna diodes, which ``LEVEL.v`` leaves out.
- ``LEVEL.ports.sdc`` sources ``/opt/signoff/sdc.tcl`` by its absolute path
  for ``at_mean_arrival``. While the clocks are ideal that procedure gives
  ``-clock CLOCK`` alone. Once the clocks are propagated it adds as
  ``-reference_pin`` the clock pin of one register, the one whose arrival lies
  nearest the mean arrival over all the level's registers of that clock at
  every corner, with macros and clock gates left out. Every port delay
  therefore counts from the level's mean clock arrival, neither from the clock
  pin nor from the port's own registers. The reference is chosen when the file
  is read, so the netlist, the parasitics and propagated clocks must be in
  place first (``scripts/flat_load.tcl`` sets ``clock_tree_built`` to 1 before
  it reads the constraints). A session without the sign-off installation must
  supply the file at that path or replace the calls.
- The Liberty models cover the functional mode only. They are written from the
  85 MHz functional constraints, and serve the 100 MHz grade as well, because
  their arcs do not depend on the period. Shift-mode timing of the block is
  taken from the netlist, the SPEF and ``LEVEL.shift.sdc``.
- The models are written with the driving cells taken out of a copy of the
  constraints and with the flops' clear arcs disabled, because every reset is
  released through a synchronizer. They hold no arc from a reset port through
  a flop's clear.
- The slice's timing models come from the flow's own extraction of the routed
  slice, scaled by 1.12 at the slow corner and 0.88 at the fast one, and the
  top's models from sign-off's extraction. The top's models time the slices
  through the slice's models.
- The kit has no SRAM view at -40 C, so the SRAM's -55 C view stands in at the
  fast corner of every view.


3 Power
=======

3.1 Supply pins
---------------

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The SRAM
supplies ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block, and
``VSS!`` to ``VSS``. Both nets are pins on north-south TopMetal1 straps over
the whole height of the die, y = 0 to 1,704.78 um, as given below. The straps
are pins, so ``make frozen-outline`` holds them to those of release 1.2.

=====  =========  ==========  =========================  ======
Net    Layer      Width (um)  Centres (um)               Straps
=====  =========  ==========  =========================  ======
VSS    TopMetal1  2.20        x = 20.00 + 82.08 n        94
VSS    TopMetal1  2.20        x = 1,140.80 + 1,641.60 m  4
VDD    TopMetal1  2.20        x = 61.04 + 82.08 n        93
=====  =========  ==========  =========================  ======

The width (2.2 um) and the offset of the first strap (20.0 um) are settings of
the power grid stage (``flow/settings/common.tcl``). The pitch of 82.08 um is
chosen by the floorplan so that every slice starts on it, and both levels use
the same pitch and offset, so the top's straps land on the slices' strap pins
(Melfort-DTSP Specification, section 12.5). The core straps fall at the same
place in every channel, VDD's only, so each channel also holds a VSS strap of
its own, one in each of channels 0 to 3. Every strap ends at the die's edge,
and only the TopMetal1 straps are pins. Inside the block each net is one
piece, joined by two Metal5 stripes 2 um wide in the rows north and south of
the slices, so no strap depends on the chip's grid to reach the others. The
IR-drop figures of section 3.3 hold every strap pin at the ideal supply, so
the chip's grid must connect to every strap.

3.2 TopMetal2
-------------

The block draws nothing on TopMetal2, which carries the chip's grid. The
project's check ``python3 scripts/tm2_spacing.py`` (``make tm2-spacing``) finds
any shape on TopMetal2 in the final GDS files. It passed on run r24.

Over the block the chip's TopMetal2 grid must keep the kit's wide-line rule
TM2.bR (SG13G2 Layout Rules, section 5.25). Two TopMetal2 lines must be at
least 5.00 um apart where at least one of them is wider than 5.0 um and they
run side by side for more than 50.0 um. The rule holds for power straps and
rings too, and the kit does not check it within inductor regions. Given
``--allow-topmetal2``, the same script checks TM2.bR alone on the chip's
merged GDS. It does not leave inductor regions out, so it is stricter there
than the rule.

3.3 Static IR drop
------------------

The specification's static IR-drop limit of 3% per rail is divided between
the two levels, because their drops add: 1.5% (18 mV at 1.2 V) for the slice
from its strap pins to its cells and macros, and 1.5% for the top from the
chip's grid to its cells and to the slice pins (Melfort-DTSP Specification,
section 12.5). Sign-off solves the static drop with ideal supplies on every
TopMetal1 pin shape. The drop grows with the clock, and the figures of run
r24 are given below for VDD and VSS (Melfort-DTSP Specification, section
15.4).

===============  ============  ======================  ======================
Level            Share         85 MHz, VDD and VSS     100 MHz, VDD and VSS
===============  ============  ======================  ======================
``dtsp_slice``   1.5%, 18 mV   0.028%, 0.026%          0.033%, 0.031%
``dtsp_top``     1.5%, 18 mV   0.077%, 0.085%          0.090%, 0.100%
===============  ============  ======================  ======================

The drop in the chip's own grid down to the straps comes on top and is not
included.

3.4 Power use
-------------

The power of run r24 is given below, with the activity of the testbench's
sustained workload run at each grade's period. The top's figure is that of the
whole block, each slice counted with the power of its own run.

=======  ==================  ===================
Grade    One ``dtsp_slice``  Whole ``dtsp_top``
=======  ==================  ===================
85 MHz   9.070 mW            42.30 mW
100 MHz  10.669 mW           49.64 mW
=======  ==================  ===================

With every region gated off, the standard-cell power is 11.5% of the
acquisition power at 85 MHz (2.700 mW against 28.700 mW at the typical corner)
and 11.2% at 100 MHz (``make own-checks`` at both grades, r24), against the
specification's 15%. The activity comes from a simulation
without cell delays, so glitch power is left out.


4 Clocks
========

The three clocks are asynchronous to one another, and every crossing between
them is synchronized inside the block. They are listed below with their pins.
Only ``clk_core`` differs between the grades.

============  =================  ==================  =====  ======  ==========  ===================================
Clock         85 MHz grade (ns)  100 MHz grade (ns)  Edge   Layer   Pin (um)    Source
============  =================  ==================  =====  ======  ==========  ===================================
``clk_core``  11.764             10.0                west   Metal3  y = 852.60  the converter's clock (170 or
                                                                                200 MS/s) halved in the chip's
                                                                                clock block
``clk_host``  20.0               20.0                south  Metal2  x = 817.92  host bus clock
``clk_ring``  40.0               40.0                south  Metal2  x = 921.60  register ring clock
============  =================  ==================  =====  ======  ==========  ===================================

Setup uncertainty is 3% of each period, 0.353 ns or 0.30 ns for ``clk_core``
by grade, 0.6 ns for ``clk_host`` and 1.2 ns for ``clk_ring``. Hold
uncertainty is 0.05 ns at both grades.

4.1 Core clock
--------------

``clk_core`` enters at the west edge on the centre line of the slices' band
and runs east along the band as a buffered trunk with a hop in each channel
(Melfort-DTSP Specification, section 11.4) to every core sink, the 18 SRAM
clock pins among them. Release 2.1 adds a clock gate level above most of each
slice's flops and pads the top's taps up to the later slice sinks, so the
clock latency behind the pin is longer than in release 2.0 (Melfort-DTSP
Specification, section 16.4). Its figures from the trunk report on the layout
of release 2.1, on sign-off's parasitics (run r29,
``make trunk-report GRADE=100mhz`` on the release build), are given below. Each arrival is the late
arrival of the rising edge at a sink, with the derates of the constraints. The
tree is the same at both grades, and so are these figures.

======================================  ==========================  ==========================  ==========
Figure                                  Slow (ns)                   Fast (ns)                   Limit (ns)
======================================  ==========================  ==========================  ==========
insertion delay, port to any core sink  3.207                       1.431                       5.1
skew over all 15,315 core sinks         0.314                       0.149                       0.7
spread of the four slice clock entries  0.135                       0.072                       0.3
slice clock entries, slices 0 to 3      1.521, 1.511, 1.386, 1.453  0.691, 0.714, 0.692, 0.762
register clock pins                     2.898 to 3.207              1.282 to 1.431
SRAM clock pins                         2.893 to 3.079              1.297 to 1.391
======================================  ==========================  ==========================  ==========

The skew over the registers alone is 0.308 ns at the slow corner and the same
as over all core sinks at the fast corner, and the mean arrival at the 18 SRAM
clock pins lies 0.022 ns ahead of that of the registers at the slow corner and
0.028 ns at the fast corner.

Every enable of a regional or local clock gate closes in one cycle. At 100 MHz
on r29 the tightest setup is +3.498 ns, to the copy of the conditioner's gate
in the top region, the copy of the bin transport's gate in channel 3 has
+3.921 ns, and the far regional enable, to the gate of ``u_slice_3``, has
+4.454 ns. Every enable holds by at least +0.375 ns at the fast corner (the
sequencer's count gate). The far slice's gate clock arrives 1.742 ns before
the clock of the flop that launches its enable at the slow corner. At 85 MHz on
the same build the tightest setup is +5.209 ns at the same copy and the far
regional enable +6.165 ns. On release 2.0 (run r24) the tightest
enable had +6.420 ns at 85 MHz and +4.708 ns at 100 MHz.

The ADC and laser budgets of the Melfort-DTSP Interface, section 2, count
from the clock arrival of one register of the top, the one whose arrival lies
nearest the mean arrival over all the top's ``clk_core`` registers at every
corner (the slices, the macros and the clock gates left out). The arrival of
each register is taken midway between its early and late arrival. The budgets
count neither from the pin nor from the port's own registers. The chip's clock
block must therefore expect the block's clock latency behind the clock pin and
time the front end's side of the ADC and laser ports against that mean. The
mean is given below for release 2.0 and release 2.1 (the ``clocks`` items of
the top's 100 MHz sign-off, runs r24 and r29), with the mean late arrival of
the same registers from the trunk report.

==================================  =========  =========  ========  =========  =========  ========
Mean over the top's registers       r24, slow  r29, slow  Change    r24, fast  r29, fast  Change
==================================  =========  =========  ========  =========  =========  ========
midway between early and late (ns)  2.494      2.914      +0.420    1.109      1.251      +0.142
late arrival (ns)                   2.642      3.085      +0.443    1.179      1.328      +0.149
==================================  =========  =========  ========  =========  =========  ========

A chip clock block set for release 2.0 must be set again for release 2.1.
Left as it was, it would give the ADC words about 0.26 ns of hold against the
block's reference at the fast corner instead of the 0.4 ns of the interface,
and the laser outputs would reach their pins 0.42 to 0.44 ns later at the
slow corner than it expects. The clock block must therefore advance
``clk_core`` at the block's pin against the converter's sample clock and the
laser driver's clock, or delay those two clocks, by the change of the mean,
0.42 ns at the slow corner and 0.14 ns at the fast corner. The first build of
release 2.1 (runs r27 and r28) moved the mean by 0.36 and 0.13 ns; its top
region was placed again when the top's spare groups moved, and the figures
above are those of the release. The port budgets themselves are unchanged,
and the block meets them against the new mean in the top's 100 MHz sign-off
of r29 (+1.403 ns of setup and +0.127 ns of hold as its worst figures).

4.2 Port timing
---------------

The port budgets of the top are the same at both grades (Melfort-DTSP
Interface, section 2). Those of ``clk_core`` do not scale with the period, so
the 100 MHz grade leaves less time inside the block, as given below after the
setup uncertainty (Melfort-DTSP Specification, sections 13 and 15.3). The
input budget of 5.3 ns comes with 0.4 ns of hold, and the output budget is
6.5 ns.

================================  ==========================  ==============  ================  ==========================
Ports                             Time inside                 85 MHz          100 MHz           Slack at 100 MHz
================================  ==========================  ==============  ================  ==========================
``adc_as_data``, ``adc_st_data``  to the input registers      6.1 ns          4.4 ns            about +3.65 ns (estimate)
``laser_trig``, ``laser_code``    from the clock edge to the  4.911 ns        3.2 ns            about +1.75 ns (estimate)
                                  pin
================================  ==========================  ==============  ================  ==========================

The estimates take the slack of the release 1.1 layout at 85 MHz (run r17),
+5.360 ns at the ADC inputs and +3.461 ns at the laser outputs, less the
1.711 ns that the shorter period takes from every ``clk_core`` path. ADC hold
(+0.331 ns at the fast corner, run r17) does not depend on the period. The
port slacks of r24 are not recorded one by one, but the worst setup of the
top's sign-off on r24, +3.154 ns at 85 MHz and +1.443 ns at 100 MHz, bounds
every port path from below. The host and ring
ports keep their clocks, budgets and time at both grades.

The slice is signed off against port budgets of its own, which stand for the
top's transport routes to and from each slice pin. Those routes take the same
time at both grades, so both budgets are 1.0 ns lower at 100 MHz, as given
below (Melfort-DTSP Specification, section 15.4). They concern only a user of
the slice alone, since the top keeps them inside the block.

=======  ========================================================================  ======  =======
Slice    Ports                                                                     85 MHz  100 MHz
=======  ========================================================================  ======  =======
inputs   ``rst_core_n``, ``region_en``, ``code_sel``, ``acq_*``, ``dec_start``     6.0 ns  5.0 ns
outputs  ``corr_valid``, ``corr_data``                                             7.0 ns  6.0 ns
=======  ========================================================================  ======  =======

4.3 Host and ring clocks
------------------------

``clk_host`` and ``clk_ring`` enter on the south edge, and each has its own
tree in the top region. Their port budgets count in the same way, from the
register of the top nearest the mean arrival over all the top's registers of
that clock. Their phases against each other and against ``clk_core`` are
free. Every crossing is bounded by one ``clk_core`` period, 11.764 ns or
10.0 ns by grade. The tightest path under these bounds, through a scan lockup
latch between ``clk_core`` and ``clk_host``, had +3.948 ns at 85 MHz (run
r17), about +2.2 ns at 10 ns (estimate).

4.4 Shift mode
--------------

In the shift mode the tester drives all three clock pins in phase at 50 ns
(20 MHz), at either grade. Paths between the three clocks, the lockup latches
included, are then timed as synchronous, with 1.5 ns of setup uncertainty and
50 ps of hold uncertainty. ``test_mode`` opens every clock gate through its
test enable, so every flop is clocked in every shift cycle. Flat timing of
both levels in the shift mode gives the figures below on run r24, the same at
both grades.

======  ==========  =========
Corner  Setup (ns)  Hold (ns)
======  ==========  =========
slow    +20.560     +0.314
fast    +22.235     +0.010
======  ==========  =========

4.5 Two-cycle SRAM reads
------------------------

Every SRAM read has two ``clk_core`` cycles from release 2.0 on, at both
grades. A macro reads at a clock edge and holds its output until its next
access, and its capture flops load only at the second edge after the read
edge (Melfort-DTSP Specification, section 15.3). The functional constraints
of both levels declare each such path a multicycle path, ``-setup 2`` with
``-hold 1``, so that setup is checked at the second edge and hold stays at the
launching edge. The exceptions are listed below. The slice's cell names are
preceded by ``slice_path``, which is empty for the slice alone.

=============  ========  ===================================  =================================  ================================
Reads          Capture   From                                 To                                 Set in
               flops
=============  ========  ===================================  =================================  ================================
slice banks    256 in    ``u_accumulator.u_bank_*.u_macro``   ``u_accumulator.capture_word*``    ``dtsp_slice.reads.sdc``
               each
               slice
offset macros  128       ``u_cal_store.u_offset_*.u_macro``   ``u_cal_store.capture_*``          ``dtsp_top.func_shared.sdc``,
                                                                                                 section Offset reads
=============  ========  ===================================  =================================  ================================

The exception is true only while the macro takes no access at the edge after
a read, because such an access would change its output before the capture.
The RTL asserts this for each bank and each offset macro, with the assertions
off in scan shift, where both kinds of macro are held idle. The checks below
justify it.

- ``make read-assertions`` runs the 19 bench runs of both levels (7 of the
  slice, 12 of the top) on the RTL at 10 ns with the kit's SRAM model and the
  assertions, and all 19 pass on run r24. ``make check-read-assertions-fails`` runs three
  bad copies of the RTL, each of which fails through an assertion alone.
- ``make read-proof`` proves by k-induction that no bank takes an access in
  the cycle after its read, under three assumptions stated in its checker.
  The k-induction succeeded on run r24.
  ``make check-read-proof-fails`` shows that the proof refuses a held bank
  enable. The offset store's property rests on the bench runs and the bad
  copies alone.

The slice's sign-off reads its exception through ``dtsp_slice.func_shared.sdc``
with ``slice_path`` empty, and the top's sign-off times the slices through
their Liberty models, which hold no path inside a slice. A flat analysis of
the top with the slices' netlists must apply the slice's file once under each
slice instance, with ``slice_path`` set to the instance name and a slash, as
``scripts/flat_load.tcl`` does after it reads the top's functional
constraints of the grade.

.. code-block:: tcl

   foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
     set slice_path $slice/
     source constraints/dtsp_slice.reads.sdc
   }

Where the chip times the block flat under an instance of its own,
``slice_path`` must hold the whole path of each slice instance, and the
offset read exception must be given again with the block's instance path in
front of its cell names, because the top's file names them from the top.
Without these exceptions every read is checked in one cycle, against about
9.0 ns from clock to ``A_DOUT`` in the macro's slow Liberty model (9.48 ns
with derate), and the reads fail at 100 MHz. The shift constraints carry no
read exception. In the functional sign-off of run r24 the slice has 6 timing
exceptions, 3 of them multicycle paths, covering 512 endpoints, and the top
has 32, 3 of them multicycle paths, covering 3,484 endpoints.


5 Resets
========

Each clock domain has its own active-low reset port on the south edge. A reset
is asserted asynchronously and released through a two-flop reset synchronizer
(``dtsp_reset_sync``) on its own clock, so its release at the port need not
meet any clock edge. The constraints bound only the propagation from each
reset port, to one ``clk_core`` period (11.764 ns at 85 MHz and 10.0 ns at
100 MHz in the functional mode, 50 ns in the shift mode), without a hold
check. The resets are listed below with the time each must clear and its
minimum length (Melfort-DTSP Specification, section 10.2). They are the same
at both grades.

==============  ============  ================  ==============================  ===============================
Reset           Domain        Synchronizer      Needed                          Minimum low
==============  ============  ================  ==============================  ===============================
``rst_core_n``  ``clk_core``  ``u_core_reset``  4 ``clk_ring`` cycles (160 ns)  16 ``clk_ring`` cycles (640 ns)
``rst_host_n``  ``clk_host``  ``u_host_reset``  3 ``clk_host`` cycles (60 ns)   16 ``clk_host`` cycles (320 ns)
``rst_ring_n``  ``clk_ring``  ``u_ring_reset``  2 ``clk_ring`` cycles (80 ns)   16 ``clk_ring`` cycles (640 ns)
==============  ============  ================  ==============================  ===============================

All three clocks must run while a reset is low, because the other domains see
it through their own synchronizers. At power-up all three resets must be
asserted for at least these lengths. The slices take the synchronized core
reset from the top. With ``test_mode`` at 1 each synchronizer passes its raw
reset port, and each reset then acts on its own domain alone.

What the ports and registers show while each reset is low and after its
release is given in the Melfort-DTSP Interface, section 8.2, and for resets
that overlap in section 8.3. A ring packet whose first byte arrives at the
sixth ``clk_ring`` edge after the last release or later is handled normally.


6 Scan
======

The block has 20 scan chains. Chains 0 to 15 run through the slices, four in
each, on ``scan_in[15:0]`` and ``scan_out[15:0]``, where bits 4i to 4i + 3
belong to ``u_slice_i``. Chains 16 to 19 are the top's own, on
``scan_in[19:16]`` and ``scan_out[19:16]``. Every chain begins and ends on a
``clk_core`` flop, and the chains of each level are of about equal length.
The flow writes the chain orders to
``build/dtsp_slice/reports/3_scan.order.tsv``, the same in all four slices,
and ``build/dtsp_top/reports/3_scan.order.tsv``. On run r24 the slice's 4
chains hold 799 to 800 flops each, and the top's 20 chains hold 691 to 800
flops, 15,562 in all, with 3 lockup latches. From release 2.0 the FLOOR_USED flop is an
ordinary scan flop on one of the top's chains.

A chain of the top that passes from one clock to another does so through a
lockup latch (``sg13g2_dllrq_1``) clocked by the launching clock, open while
that clock is low, which adds no shift cycle. ``make scan-shift`` shifts every
chain in order (20 chains at the top, the slice's 4 on its own) in a
simulation without delays. On run r24 all 24 chains shifted, the top's in 832
shift cycles at 50 ns. Shift timing rests on static timing in the shift
mode (section 4.4).

``scan_en`` at 1 selects the scan input of every flop. ``test_mode`` at 1 opens
every clock gate, passes the raw reset ports through the reset synchronizers
and bypasses the clears between domains. Both are 1 in the shift mode and 0 in
the functional mode. Each is held by case analysis in both modes and never
timed as a signal, so both must change only while the clocks are stopped. The
resets stay released while the chains shift. In the shift mode ``scan_in``
and ``scan_out`` have 20 ns of the 50 ns cycle each way. The banks and the
offset tables keep their contents through a shift (Melfort-DTSP Interface,
section 1.5), while every flop keeps its shifted value, so the functional mode
must start again from a reset.


7 Keep-outs and halos
=====================

The block keeps the keep-outs below inside its outline. They serve its own
placement and routing, and are listed from the flow's settings and the
floorplan (Melfort-DTSP Specification, sections 12.2 and 12.3).

===============  =========  ==================================================================
Keep-out         Size (um)  Where
===============  =========  ==================================================================
macro halo       10.0       every side of each of the 18 SRAM macros, 16 in the slices and 2
                            in the top region
slice halo       2.0        every side of each slice instance, cut from the top's rows
east margin      2.40       x = 7,682.88 to 7,685.28, east of ``u_slice_3``
bands            34.02      y = 0 to 34.02 and y = 1,670.76 to 1,704.78 over each slice's
                            width and over the offset macros (x = 0 to 804.48), blocked
                            for placement and used for wires, the supply's joining
                            stripes and, within the channels, repeaters
row inset        0.48,      no rows within 0.48 um of the east and west edges and 3.78 um
                 3.78       of the north and south edges
channels         32.64      four, between the regions (section 1.1)
Metal5 corridor  189.00     y = 757.68 to 946.68 over the slices, for the top's nets
===============  =========  ==================================================================

For the chip, the top's abstract (``dtsp_top.lef``, written by
``flow/views.tcl``) obstructs the layers as given below. The chip can
therefore place nothing over the block and can route over it on TopMetal2
alone. Its signal wires reach the pins from outside the outline. The bands,
channels and corridor are the block's own and are closed to the chip.

===========  ======================================================================
Layer        Obstruction in ``dtsp_top.lef``
===========  ======================================================================
Metal1       the whole die
Metal2       the whole die but a strip 1.0 um deep along the north, south and west
             edges, which holds the signal pins
Metal3       as Metal2
Metal4       as Metal2
Metal5       as Metal2
TopMetal1    the whole die but the supply straps, each with 1.64 um clear on either
             side
TopMetal2    none
===========  ======================================================================


8 Spare cells
=============

Both levels hold groups of spare cells for a fix by a change of the metal and
via layers alone (Melfort-DTSP Specification, section 12.7). Every standard
cell of a level has a group within 150 um. The groups are listed below by
kind.

========  ============  ============================================================  ======
Kind      Level         Cells of one group                                            Cells
========  ============  ============================================================  ======
full      slice, top    ``sg13g2_dfrbp_1``, 2 ``sg13g2_inv_2``, ``sg13g2_nand2_2``,   12
                        ``sg13g2_nor2_2``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
                        ``sg13g2_mux2_2``, ``sg13g2_buf_4``, 3 ``sg13g2_tielo``
small     top           ``sg13g2_dfrbp_1``, ``sg13g2_inv_2``, ``sg13g2_nand2_2``,     7
                        ``sg13g2_nor2_2``, ``sg13g2_buf_4``, 2 ``sg13g2_tielo``
gates     top           ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,      5
                        ``sg13g2_buf_4``, ``sg13g2_tielo``
========  ============  ============================================================  ======

The groups stand where the logic is, as given below. Each group takes two
adjacent rows, with its flop and tie cells on the upper row. The top's counts
do not include the slices' spares.

============  ==========================================  ========================  =============
Level         Area                                        Groups                    Spare cells
============  ==========================================  ========================  =============
slice         logic band                                  14 full (7 x 2)           168 (1.6%)
top           logic column with channel 0                 16 full (2 x 8)           406 (1.9%)
top           band between the offset macros, gates at    6 full, 2 gates (4 x 2)
              the west edge
top           channels 1 to 3, two small groups beside    6 small, 18 gates (1 x 8
              the trunk's height, gates elsewhere         each)
============  ==========================================  ========================  =============

Every spare of release 2.1 is unused, the six of the top's group 5 among them
(section 8.1). The pictures below show the groups (highlighted) in the slice's
band and in the top region, from ``make doc-images``.

.. figure:: images/dtsp_slice_spares.png
   :width: 50%

   Spare groups of ``dtsp_slice``, in two rows of seven in the band.

.. figure:: images/dtsp_top_region_spares.png
   :width: 50%

   Spare groups of the top region: two columns of eight in the logic column
   and two rows of four between the offset macros, the two at the west edge
   groups of gates.

.. figure:: images/dtsp_top_channel_spares.png
   :width: 30%

   Spare groups of channel 1 (highlighted) with the channel's tap nets: the
   two small groups stand beside the trunk's height, where the tap and the
   transport gate's copy are, and groups of gates above and below.

The spares are named ``spare_gNN_KIND_I``, with NN the group's number on its
level (numbered from the south-west), KIND the cell (``inv``, ``nand2``,
``nor2``, ``a21oi``, ``o21ai``, ``mux2``, ``buf``, ``dfrbp`` or ``tie``) and I
its index in the group, for example ``spare_g07_nand2_0`` or, in a slice of
the top, ``u_slice_2/spare_g07_nand2_0``. Every input, the flop's ``D``,
``CLK`` and ``RESET_B`` among them, is tied low by one of the group's own tie
cells, at most 8 inputs to a tie cell, on a net named after the tie cell with
``_net`` added (``spare_g07_tie_0_net``). Every output is open. The flops are
in no scan chain. The spares are fixed in place, and every stage of the flow
from their insertion on fails where one is lost, moved or wired anew.

A metal-only change may alter Metal1 to Metal5, TopMetal1 and the vias between
them (Via1 to Via4 and TopVia1). The front-end layers (NWell, Activ, GatPoly,
the implants and Cont) stay as they are. It cuts a spare's input from its tie
net and wires it to the logic, and takes the spare's output to its loads. A
spare flop takes the clock of the register that it implements: the leaf net of
that register's neighbours where it has a free load, or else the net one level
up through the group's ``sg13g2_buf_4`` (its ``sg13g2_inv_2`` where the leaf
cells invert), and in a channel a tap's output net or, through the buffer, the
net into the tap. ``make spare-report`` gives, for each group with a flop, the
distance to the nearest such net. The flop's ``RESET_B`` goes to the nearest
reset net of its clock domain with a free load, or the flop stays in reset.
Each such change must be timed again at both grades and run through the
sign-off command with the frozen base layers.

The spare report of run r24 gave the figures below.

=====  ======  ======  ===================  ==========================
Level  Groups  Spares  Farthest cell (um)   Farthest free clock load
                                            from a flop's group (um)
=====  ======  ======  ===================  ==========================
slice  14      168     143.0                not recorded
top    42      390     142.1                146.7
=====  ======  ======  ===================  ==========================

8.1 History
-----------

Release 1.2 added STATUS.FLOOR_USED as a metal-only change of the top on six
spares of group 5, beside the register file, of the release 1.1 layout. From
release 2.0 the bit is ordinary RTL, a sticky scan flop of the register file,
so that change, its configuration and its stages are gone, and group 5 holds
all its cells free again. Release 1.2 is rebuilt from commit 3f480be.


9 Register ring and host stream
===============================

9.1 Register map
----------------

The block is one node of the chip's register ring. The packets, the node's
behaviour and its turnaround are specified in the Melfort-DTSP Interface,
section 5, and the registers, their fields and the START and FILL commands in
section 6 (6.1 to 6.3). Requests that meet on one register or resource are
given in section 7. The register map is the same at both grades, and the
firmware settings that depend on the grade are given in section 6.4.

A ring read of an offset word (OFFSET_LO or OFFSET_HI) takes one ``clk_core``
cycle more inside the block than in release 1.2, in the state SETTLE that the
two-cycle read adds between READ and CAPTURE. The node's turnaround of at most
16 ``clk_ring`` cycles is unchanged, and so are the host and ring interfaces.

9.2 Host rate
-------------

Decode yields one temperature per ``clk_core`` cycle, packed two to a word,
and the host port moves at most one word per ``clk_host`` cycle, 50 M
words/s. The rates of the two grades are given below (Melfort-DTSP
Specification, section 13).

=======  ==================  ===================  =================================================
Grade    Decode (M words/s)  Host port            ``host_ready`` during decode
=======  ==================  ===================  =================================================
85 MHz   42.5                50 M words/s         may be low for at most 8 of any 54 consecutive
                                                  ``clk_host`` cycles
100 MHz  50                  50 M words/s         should stay high throughout
=======  ==================  ===================  =================================================

At 100 MHz the decode fills the host port exactly. The FIFO absorbs a few
words up to its almost-full level, and beyond that every ``clk_host`` cycle
with ``host_ready`` low stalls the decode, which lengthens the profile by
about two ``clk_core`` cycles. The margin of about 500 cycles to the profile
limit of 17,000 cycles then allows about 250 such cycles during one decode
(estimate). The host subsystem should therefore hold ``host_ready`` high while
the block decodes at 100 MHz. No data is lost when it does not, but the
profile limit can be missed (Melfort-DTSP Design Review, row G15).


10 Changes from release 1.2
===========================

The changes that reach the chip are listed below. Nothing changes at the
ports, the pins, the pin order, the outline, the supply straps or the
registers.

+--------------------------+--------------------------------------------------------------+
| Item                     | Release 2.0                                                  |
+==========================+==============================================================+
| layout                   | Full-layer respin of both levels, closed at 100 MHz. Every   |
|                          | view is written anew, and only the abstract's outline and    |
|                          | pins are those of release 1.2.                               |
+--------------------------+--------------------------------------------------------------+
| speed grades             | 85 MHz and 100 MHz from one GDS, each with its own           |
|                          | functional constraints and sign-off configurations           |
|                          | (sections 2.2 and 2.3).                                      |
+--------------------------+--------------------------------------------------------------+
| SRAM reads               | Two cycles, with multicycle exceptions that a flat analysis  |
|                          | must apply (section 4.5). The slice has 6,965 cells after    |
|                          | synthesis in run r24 and 11,050 placed cells after routing.  |
+--------------------------+--------------------------------------------------------------+
| ring read of an offset   | One ``clk_core`` cycle more inside the block, with the same  |
| word                     | turnaround (section 9.1).                                    |
+--------------------------+--------------------------------------------------------------+
| host rate                | ``host_ready`` should stay high during decode at 100 MHz     |
|                          | (section 9.2).                                               |
+--------------------------+--------------------------------------------------------------+
| STATUS.FLOOR_USED        | Built from the RTL as a scan flop. The metal change of       |
|                          | release 1.2 and its stages are gone, and every spare is free |
|                          | (section 8.1).                                               |
+--------------------------+--------------------------------------------------------------+
| hand-off constraints     | Both grades' files, the shared functional files and the      |
|                          | slice's read exceptions (section 2.2).                       |
+--------------------------+--------------------------------------------------------------+

Release 2.1 changes nothing at the ports, the pins, the pin order, the
outline, the supply straps or the registers either. Of its changes, the chip
must act on one: the longer clock latency behind the ``clk_core`` pin, for
which the clock block is set again (section 4.1).


11 Open items
=============

The items below were not run, not recorded, not fully proved, or are left to
the chip, each with its reason. The open rows of the Melfort-DTSP Design
Review come first.

=======================  ========================================  ==============================================
Item                     State                                     Reason
=======================  ========================================  ==============================================
host rate at 100 MHz     Open, design review row G15. The profile  The decode rate equals the host port's rate at
                         limit holds only with ``host_ready``      100 MHz (section 9.2). The sustained workload
                         high during decode.                       of the 100 MHz top sign-off on run r24 gives
                                                                   16,492 cycles with ``host_ready`` as the bench
                                                                   drives it.
grade in firmware        Open, design review row G18. The block    Firmware takes the grade from the product
                         does not know its grade.                  (Melfort-DTSP Interface, section 6.4). A
                                                                   firmware that keeps its 85 MHz settings at 100
                                                                   MHz decodes without any error bit.
synchronizer phases      Open, design review row G11. Nine of the  At 10 ns the bench's clock ratios are exact,
                         twelve top runs try the crossings at one  and only three runs take ``clk_host`` and
                         phase only.                               ``clk_ring`` off the integer ratios.
flat against sign-off    Closed, design review row G6. Flat        The project's timing session reads the kit's
                         timing took 0.345 ns more than the top's  Liberty, whose pin capacitance ranges load
                         sign-off on the divider at 85 MHz.        late paths more than sign-off's Liberty does
                                                                   (run r25). Flat timing is the safer figure.
release runs             The release runs of all four              The whole runs of all four configurations pass
                         configurations are in run r24's record.   on r24 (section 2.3), and this document gives
                                                                   no figure of the release runs.
slice view's period      The minimum period at which the top sees  On r21, before the two-cycle reads, it lay
                         the slice view is not recorded on r24.    0.258 ns above 10 ns, set by the bank read.
                                                                   The top's 100 MHz sign-off passes whole on
                                                                   r24.
offset read exception    Covered by bench runs and bad copies,     The proof covers the banks alone, under three
                         without a proof.                          assumptions stated in its checker.
port slack at 100 MHz    The ADC and laser figures are estimates   The worst setup of the top's sign-off bounds
                         from release 1.1 (section 4.2).           them from below. The bank and bus reports at
                                                                   100 MHz find no negative slack on r24.
dynamic IR drop          No dynamic drop or current density is     The sign-off command judges neither. The
                         checked.                                  static drop of r24 is given in section 3.3.
100 MHz constraints      ``LEVEL.func_100mhz.sdc`` is copied into  The timing models come from the 85 MHz
                         the views but not read back (section      constraints, and their arcs do not depend on
                         2.4).                                     the period.
RTL against netlist      On r31, 20 of the top's 9,159 compare     Synthesis restructures the solve unit's
                         points (23 of 9,146 in the derivative)    interpolation products and its
                         rest on 20,000 random cycles, and the     denominator sum, so the proof leaves those
                         rest are proved, with no register         points undecided.
                         waived.
surviving mutants        On r31 the top kills 27 of 30 mutants     The equivalence checker proves some of them,
                         and 19 of 20 control mutants at both bin  others are caught by runs outside sign-off,
                         counts, the slice 26 of 30 and 15 of 20.  and two of the top change no port
                         The survivors rest on arguments.          (Melfort-DTSP Test Plan, sections 6.4, 8.5
                                                                   and 11.5).
shift mode               The scan shift simulation runs without    Shift timing rests on static timing in the
                         delays. No capture mode is timed and no   shift mode. Equivalence is proved with
                         test patterns exist.                      ``scan_en`` and ``test_mode`` at 0 only, and
                                                                   the shift mode is not searched for crossings.
benches                  Both benches run at ``CODE_LENGTH`` 64    The test plan covers the other clock ratios
                         only, and other clock ratios in three     with those three runs (Melfort-DTSP Test Plan,
                         runs.                                     section 6.3).
probe bench              The ADC port to bank write latency and    Sign-off runs the probe bench as an extra
                         the bins near their range ends are        bench, which a ``--release`` run leaves out.
                         checked in the probe bench alone.         On r24 it counted 7 cycles for odd bins and 8
                                                                   for even bins at both grades.
hold at the SRAM inputs  The flat hold margin rests on a delay     Their count on r24 is not recorded (design
                         cell at each SRAM input short of 0.15 ns  review, row G4).
                         of hold.
extra design rules       Not run on the top GDS of release 2.0. A  Routine top runs use the main rules, as a
                         run on the GDS of r23 was stopped after   release of over 10,000 cells does. The kit's
                         66 minutes, because it held 27 GB of      extra rules are meant to run once on each
                         memory beside the release runs.           release's final top GDS.
stricter antenna deck    Not run on either level.                  Sign-off does not run it. Its own antenna
                                                                   check runs on the routed wires.
metal density and fill   The GDS holds no metal fill, and no       Fill and density are left to the chip.
                         density rule is checked.
macros                   The SRAM macros are checked as black      They are the kit's own layouts. The slices are
                         boxes in the design rule and layout       checked inside by their own sign-off run.
                         versus schematic checks.
=======================  ========================================  ==============================================
