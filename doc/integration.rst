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
the Melfort-DTSP Specification. The figures below come from the final layout
of run r17, the layout of release 1.1, and from the commands named with them.
Both levels passed their whole sign-off runs on that layout (``signoff run
signoff/dtsp_slice.toml`` and ``signoff run signoff/dtsp_top.toml``, SIGNOFF
PASS), and release 1.1 (run r18) rebuilt it byte for byte from a clean
checkout and passed the release runs of both levels. Release 1.1 keeps the
die, the signal pins and the pin order of release 1.0, and adds spare cells
(section 8).


1 Outline and origin
====================

1.1 Die
-------

The block's origin is the lower left corner of its die, at (0, 0), and all
coordinates below are in um from it. The die is 7,685.28 um wide and
1,704.78 um high (13.10 mm2, aspect 4.508:1). The rows stand 0.48 um inside
the east and west edges and 3.78 um inside the north and south edges, so that
no cell shape reaches the edge. The regions follow the data flow from west to
east. They are listed below from the floorplan record of r17
(``build/dtsp_top/floorplan/plan.json``).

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

The hard instances are placed as given below, by their lower left corners in
the final DEF of r17 (``build/dtsp_top/final/dtsp_top.def``). Each slice is
1,608.96 x 1,636.74 um and each offset macro 784.48 x 626.70 um.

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

Every drawn shape of both levels lies within the outline that its LEF
declares. ``make views`` reads each level's GDS, the slices' layouts merged
into the top, against its LEF and fails where a shape on any layer lies
outside (``scripts/check_outline.py``), and it found none on the layouts of
r17. The chip needs only the kit's spacing to the outline. Release 1.0 drew
TopMetal1 via stacks up to 0.63 um and cell wells up to 0.39 um beyond it.

1.2 Pins
--------

The signal pins lie on three edges, all within the top region. They are
summarized below from the final DEF of r17. Every pin is 0.20 um wide along
its edge and reaches 0.72 um in from it. The order, place and port timing of
each pin are given in the Melfort-DTSP Pin Order, sections 1 to 3.

=====  ================  ====  ======  ==============================================
Edge   Faces             Pins  Layer   Extent (um)
=====  ================  ====  ======  ==============================================
north  analog front end  58    Metal2  x = 878.40 to 1,042.56, the ADC pins westmost
south  host subsystem    100   Metal2  x = 817.92 to 1,103.04
west   chip clock block  1     Metal3  ``clk_core`` at y = 852.60
east   none              0     none    none
=====  ================  ====  ======  ==============================================

The ADC pins therefore lie well within the west third of the north edge
(x below 2,561.76 um). The constraints take every clock pin as driven by a
``sg13g2_buf_8``, every other input by a ``sg13g2_buf_4``, and every output as
loaded with 20 fF, and the chip's neighbours must drive and load the pins
within these. The supply pins are described in section 3.


2 Hand-off views
================

2.1 Files
---------

``make views`` builds the views of both levels into ``build/views/dtsp_slice/``
and ``build/views/dtsp_top/``. It reads each level's final database and GDS and
the parasitics that the level's sign-off run extracted. It refuses to start
when the layout that sign-off read differs from the final DEF, so the
parasitics always belong to the layout handed over. The views are build output
and are never committed. Each folder also holds ``manifest.tsv`` with the size
and SHA-256 sum of every file, and ``build/views/pin_order.rst`` is the pin
order written again from the final DEF. The files are listed below, with LEVEL
standing for ``dtsp_slice`` or ``dtsp_top``.

==============================  ===============================  ================================================
View                            File in ``build/views/LEVEL/``   Written from
==============================  ===============================  ================================================
layout                          ``LEVEL.gds``                    final GDS, with the kit's cells and macros and,
                                                                 for the top, the slice's layout merged in
abstract                        ``LEVEL.lef``                    ``flow/abstract.tcl`` for the slice (the abstract
                                                                 that the top was built on), ``flow/views.tcl``
                                                                 for the top
timing, slow (1.08 V, 125 C)    ``LEVEL_slow.lib``               ``flow/abstract.tcl`` for the slice,
                                                                 ``flow/views.tcl`` for the top
timing, typical (1.20 V, 25 C)  ``LEVEL_typ.lib``                as the slow model
timing, fast (1.32 V, -40 C)    ``LEVEL_fast.lib``               as the slow model
netlist                         ``LEVEL.v``                      final database, without fill, decap, tap and
                                                                 antenna diode cells
netlist with physical cells     ``LEVEL.physical.v``             final database, every instance
parasitics, slow (max RC)       ``LEVEL_slow.spef``              sign-off's extraction of the final layout
parasitics, typical             ``LEVEL_typ.spef``               sign-off's extraction of the final layout
parasitics, fast (min RC)       ``LEVEL_fast.spef``              sign-off's extraction of the final layout
constraints, functional mode    ``sdc/LEVEL.func.sdc``           ``constraints/``
constraints, shift mode         ``sdc/LEVEL.shift.sdc``          ``constraints/``
constraints of both modes       ``sdc/LEVEL.ports.sdc``,         ``constraints/``, sourced by the mode files
                                ``sdc/dtsp_top.crossings.sdc``
==============================  ===============================  ================================================

2.2 Read-back
-------------

Once the files are written, ``make views`` reads every view back and fails on
any error or warning (``scripts/check_views.tcl``). At each corner the LEF and
the Liberty model are linked in a holder netlist that places the level as one
cell. Their pins must match the netlist's ports, the LEF must have supply
pins and the model timing arcs. Both netlists are linked, the one with
physical cells is annotated with the corner's SPEF, and every net with a load
must carry parasitics. At the slow corner the constraints of both modes are
read on the linked netlist. Each GDS must hold its level as its only top cell
and no empty placed cell (``scripts/check_gds.py``). Last, the pin order is
written again from the final DEF and compared with the committed Melfort-DTSP
Pin Order.

2.3 Caveats
-----------

The views carry the caveats below.

- The SPEF files must be read on ``LEVEL.physical.v``. They name the pins of
  the antenna diodes, which ``LEVEL.v`` leaves out.
- ``LEVEL.ports.sdc`` sources ``/opt/signoff/sdc.tcl`` by its absolute path
  for ``at_mean_arrival``. That procedure gives ``-clock CLOCK`` before the
  clock tree is built, and after it adds a reference pin at the mean clock
  arrival of the level's registers. Every port delay therefore counts from that mean
  arrival, not from the clock pin. A session without the sign-off
  installation must supply the file at that path or replace the calls.
- The Liberty models cover the functional mode only, since they are written
  from the functional constraints. Shift-mode timing of the block is taken
  from the netlist, the SPEF and ``LEVEL.shift.sdc``.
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
the whole height of the die, y = 0 to 1,704.78 um, as given below.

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
its own, one in each of channels 0 to 3. The centres and counts are read from
the final DEF of r17. Every strap ends at the die's edge. In release 1.0 the
Metal1 rails also ended on the east and west edges and were exposed as pins;
from release 1.1 on they end inside the die, and only the TopMetal1 straps are
pins. Inside the block each net is one piece, joined by
two Metal5 stripes 2 um wide in the rows north and south of the slices, so no
strap depends on the chip's grid to reach the others. The IR-drop figures of
section 3.3 hold every strap pin at the ideal supply, so the chip's grid must
connect to every strap.

3.2 TopMetal2
-------------

The block draws nothing on TopMetal2, which carries the chip's grid. The
project's check ``python3 scripts/tm2_spacing.py`` (``make tm2-spacing``), run
on both final GDS files of r17, found no shape on TopMetal2 in either.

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
section 12.5). The drops measured by the sign-off runs of r17 are given below, from
the ``ir`` items of ``build/signoff/dtsp_slice/report.json`` and
``build/signoff/dtsp_top/report.json``. Both runs solve the static drop with
ideal supplies on every TopMetal1 pin shape.

===============  ============  =====================  =====================
Level            Share         VDD                    VSS
===============  ============  =====================  =====================
``dtsp_slice``   1.5%, 18 mV   0.028% (0.338 mV)      0.026% (0.314 mV)
``dtsp_top``     1.5%, 18 mV   0.155% (1.85 mV)       0.078% (0.934 mV)
sum              3%, 36 mV     0.183% (2.19 mV)       0.104% (1.25 mV)
===============  ============  =====================  =====================

The sums add the worst point of each level wherever it lies, so they bound
the block's drop from the straps. The drop in the chip's own grid down to the
straps comes on top and is not included.

3.4 Power use
-------------

The top's sign-off run of r17 gives 42.04 mW for the whole block at the
typical corner (1.20 V, 25 C), with the activity of the testbench's sustained
workload in the functional mode and each slice counted with the 9.01 mW of its
own run, so the four slices take 36.05 mW of it. That is about 35 mA from
the supply. The activity comes from a simulation without cell delays, so
glitch power is left out.


4 Clocks
========

The three clocks are asynchronous to one another, and every crossing between
them is synchronized inside the block. They are listed below with their pins
from the final DEF of r17.

============  ===========  =====  ======  ==========  =======================================
Clock         Period (ns)  Edge   Layer   Pin (um)    Source
============  ===========  =====  ======  ==========  =======================================
``clk_core``  11.764       west   Metal3  y = 852.60  the converter's 170 MS/s clock divided
                                                      by two in the chip's clock block
``clk_host``  20.0         south  Metal2  x = 817.92  host bus clock
``clk_ring``  40.0         south  Metal2  x = 921.60  register ring clock
============  ===========  =====  ======  ==========  =======================================

4.1 Core clock
--------------

``clk_core`` enters at the west edge on the centre line of the slices' band
and runs east along the band as a buffered trunk with a hop in each channel
(Melfort-DTSP Specification, section 11.4), to 15,287 sinks in all. Its
figures from ``make trunk-report`` of run r17, on sign-off's parasitics
(``build/own_checks/trunk/``), are given below. Each arrival is the late
arrival of the rising edge at a sink, with the derates of the constraints.

=========================================  ===========  ===========  ===========
Figure                                     Slow (ns)    Fast (ns)    Limit (ns)
=========================================  ===========  ===========  ===========
insertion delay, port to any core sink     2.716        1.337        5.1
earliest core sink                         2.499        1.094
skew over all core sinks                   0.217        0.243        0.7
spread of the four slice clock entries     0.115        0.118        0.3
=========================================  ===========  ===========  ===========

The ADC and laser budgets of the Melfort-DTSP Interface, section 2, count from
the mean arrival of ``clk_core`` at the block's port registers, not from the
pin. The chip's clock block must therefore expect the latencies below behind
the block's clock pins, and time the front end's side of the ADC and laser
ports against the mean. The means are those of the top's sign-off run of r17
(its ``clocks`` items).

============  ==============  =========  ============  =========  ======================
Clock         Port registers  Slow (ns)  Typical (ns)  Fast (ns)  Farthest from the mean
============  ==============  =========  ============  =========  ======================
``clk_core``  66              2.413      1.553         1.075      0.122 ns, fast
``clk_host``  44              0.444      0.284         0.195      0.004 ns, slow
``clk_ring``  135             0.795      0.506         0.349      0.005 ns, slow
============  ==============  =========  ============  =========  ======================

4.2 Host and ring clocks
------------------------

``clk_host`` and ``clk_ring`` enter on the south edge, and each has its own
tree in the top region. Their port budgets also count from the mean arrival at
their port registers, given in the table above. Their phases against each
other and against ``clk_core`` are free.

4.3 Shift mode
--------------

In the shift mode the tester drives all three clock pins in phase at 50 ns
(20 MHz). Paths between the three clocks, the lockup latches included, are
then timed as synchronous, with 1.5 ns of setup uncertainty and 50 ps of hold
uncertainty. ``test_mode`` opens every clock gate through its test enable, so
every flop is clocked in every shift cycle.


5 Resets
========

Each clock domain has its own active-low reset port on the south edge. A reset
is asserted asynchronously and released through a two-flop reset synchronizer
(``dtsp_reset_sync``) on its own clock, so its release at the port need not
meet any clock edge. The constraints bound only the propagation from each
reset port, to one ``clk_core`` period (11.764 ns in the functional mode,
50 ns in the shift mode), without a hold check. The resets are listed below
with the time each must clear and its minimum length (Melfort-DTSP
Specification, section 10.2).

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
``clk_core`` flop. The lengths are given below from the chain orders of r17
(``build/dtsp_slice/reports/3_scan.order.tsv``, the same in all four slices,
and ``build/dtsp_top/reports/3_scan.order.tsv``).

=========================================  =====================  =====  ==============
Ports                                      Chain                  Flops  Lockup latches
=========================================  =====================  =====  ==============
``scan_in[4i]``, ``scan_out[4i]``          ``u_slice_i``, 0       797    0
``scan_in[4i+1]`` to ``[4i+3]``, the same  ``u_slice_i``, 1 to 3  798    0
``scan_in[16]``, ``scan_out[16]``          top, 16                693    0
``scan_in[17]``, ``scan_out[17]``          top, 17                694    0
``scan_in[18]``, ``scan_out[18]``          top, 18                694    0
``scan_in[19]``, ``scan_out[19]``          top, 19                694    3
=========================================  =====================  =====  ==============

The chains hold 15,539 flops in all, and the longest needs 798 shift cycles
for a load, 39.9 us at 50 ns. Chain 19 passes from ``clk_core`` to
``clk_host``, on to ``clk_ring`` and back to ``clk_core``, each time through a
lockup latch (``scan_lockup_0`` to ``scan_lockup_2``, ``sg13g2_dllrq_1``). The
latch is clocked by the launching clock, open while that clock is low, and
adds no shift cycle. ``make scan-shift`` shifted every chain in order in r17
(20 chains at the top, the slice's 4 on its own), in a simulation without
delays.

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
floorplan record of r17.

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
kind, from ``make spare-report`` on the final layouts of r17.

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
adjacent rows, about 24 um wide, with its flop and tie cells on the upper row.
The top's counts do not include the slices' spares.

============  ==========================================  ========================  =============
Level         Area                                        Groups                    Spare cells
============  ==========================================  ========================  =============
slice         band, at y = 729.54 and 903.42 um           14 full (7 x 2), from     168 (1.6%)
                                                          x = 115.2 to 1,493.5 um
top           logic column, x = 890.64 and 1,062.96 um    16 full (2 x 8)           390 (1.9%)
top           band between the offset macros,             8 full (4 x 2)
              y = 763.56 and 937.44 um
top           channels 1 to 3, at y = 710.6 and           6 small, 12 gates
              990.4 um small, elsewhere gates
============  ==========================================  ========================  =============

The pictures below show the groups (highlighted) in the slice's band and in
the top region, from ``make doc-images``.

.. figure:: images/dtsp_slice_spares.png
   :width: 50%

   Spare groups of ``dtsp_slice``, in two rows of seven in the band.

.. figure:: images/dtsp_top_region_spares.png
   :width: 50%

   Spare groups of the top region: two columns of eight in the logic column
   and two rows of four between the offset macros.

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
net into the tap. Such a net lies within 29.6 um of every slice group, 117.4 um
of every group in the top region and 130.6 um of every channel group with a
flop (``make spare-report``, release 1.1). Its ``RESET_B`` goes to the nearest
reset net of its clock domain with a free load, or the flop stays in reset. Each such change must be timed again and run through the sign-off
command with the frozen base layers.

Release 1.2 is the first such change (Melfort-DTSP Specification, section 7,
STATUS.FLOOR_USED). It changes Metal1 to Metal5, TopMetal1 and Via1 to Via4 of
the top alone. The cells, their places, the fill cells, the pins, the pin
order, the outline and every front-end layer are those of release 1.1, and the
slice's GDS is unchanged. The spares that it uses, all of the top's group 5
beside the register file, are listed below with the farthest cell that each
one joins (``build/dtsp_top_eco/change/spares_used.tsv``).

=====================  ==================  ===================================  ========
Spare                  Function            Joins (farthest)                     Distance
=====================  ==================  ===================================  ========
``spare_g05_dfrbp_0``  FLOOR_USED flop     reset buffer ``load_slew36436``      31.0 um
``spare_g05_nand2_0``  clear term          write data bit 12 (``fanout35533``)  106.0 um
``spare_g05_a21oi_0``  next state          set term (``_20957_``, sequencer)    425.0 um
``spare_g05_inv_0``    next state          group 5 only                         0.0 um
``spare_g05_nor2_0``   STATUS read select  not-execute (``fanout35813``)        91.0 um
``spare_g05_mux2_0``   answer bit 12       ``u_regfile.ack_data[12]``           106.5 um
=====================  ==================  ===================================  ========

The flop's clock is the ungated leaf net of the other sticky status bits
(``clknet_leaf_14_trunk_tap_16_net``, 4 loads), and its reset the net of
``done_flag`` (``net36436``, 8 loads). Group 5 keeps one ``sg13g2_inv_2``, the
``sg13g2_o21ai_1``, the ``sg13g2_buf_4`` and its three tie cells. Every other
group of the top (384 spares in all) and every slice group (168 in each
instance) is unused.

The picture below shows the register file's corner of the top region with the
spare groups highlighted and the 17 nets of the change in the second colour,
from ``make doc-images``. The long net to the east is the set term from the
sequencer.

.. figure:: images/dtsp_top_eco.png
   :width: 50%

   Release 1.2: the nets of the FLOOR_USED change around group 5.


9 Register map
==============

The block is one node of the chip's register ring. The packets, the node's
behaviour and its turnaround are specified in the Melfort-DTSP Interface,
section 5, and the registers, their fields and the START and FILL commands in
section 6 (6.1 to 6.3). Requests that meet on one register or resource are
given in section 7.


10 Open items
=============

No item of either level stands in the sign-off pending list after r20. The
items below were not run, not fully proved, or are left to the chip, each
with its reason.

======================  ========================================  ==============================================
Item                    State                                     Reason
======================  ========================================  ==============================================
RTL against netlist     The change's sign-off of r20 proves       Synthesis merges and moves registers of the
                        9,036 of 9,058 compare points and rests   solve pipeline, so those points have no
                        22 of the solve unit on 64 random runs    partner in the RTL.
                        of 20,000 cycles.
surviving mutants       Top 4, 11 and 27 and seven of the slice   The equivalence checker proves slice mutant
                        are not caught.                           24, and 105 with a model of the macro. The
                                                                  others rest on the arguments of the
                                                                  Melfort-DTSP Test Plan, sections 6.4 and 8.5.
                                                                  Mutant 4 is caught only by a run with more
                                                                  shot groups than sign-off can run.
shift mode              The scan shift simulation runs without    Shift timing rests on static timing in the
                        delays. No capture mode is timed and no   shift mode, which passed at both levels.
                        test patterns exist.
scan in sign-off        Equivalence is proved with ``scan_en``    The sign-off command compares the functional
                        and ``test_mode`` at 0 only, and the      mode alone, and it does not search the shift
                        shift mode is not searched for clock      mode, which only shifts chains.
                        crossings.
release run             Release 1.2 (run r20) passed              The release bars count the sign-off bench
                        ``signoff run --release`` on the          alone, so the probe bench's latency and
                        change's configuration, and release 1.1   headroom runs do not bind there.
                        (run r18) at both levels.
benches                 Both benches run at ``CODE_LENGTH`` 64    The test plan covers the other clock ratios
                        only, and other clock ratios in three     with those three runs (Melfort-DTSP Test Plan,
                        runs.                                     section 6.3).
extra design rules      The kit's extra rules ran once on the     Routine top runs use the main rules, as a
                        top's final GDS of r17 and of r19 and     release of over 10,000 cells does. The
                        four M2.d markers lie inside slices 0,    markers are cut at a slice's edge, which the
                        1 and 3 and are not counted.              top's run keeps as a black box; each whole
                                                                  polygon measures 0.1449 um2, and the slice's
                                                                  own run of the extra rules is clean.
stricter antenna deck   The stricter copy of the kit's antenna    Sign-off does not run it. Its own antenna
                        deck was not run on either level.         check on the routed wires passed at both
                                                                  levels.
metal density and fill  The GDS holds no metal fill, and no       Fill and density are left to the chip.
                        density rule was checked.
macros                  The SRAM macros are checked as black      They are the kit's own layouts. The slices
                        boxes in the design rule and layout       are checked inside by their own sign-off run.
                        versus schematic checks.
flat timing             The top's sign-off times the slices       ``make flat-timing`` of r17 times both levels
                        through their Liberty models.             flat, with setup +1.303 ns and hold +0.073 ns
                                                                  in the functional mode, and setup +20.700 ns
                                                                  and hold +0.099 ns in the shift mode.
IR drop                 Only the static drop with ideal supplies  The sign-off command judges neither dynamic
                        is checked, with no dynamic drop and no   drop nor current density.
                        current density check.
FLOOR_USED              The flop of release 1.2 is in no scan     A metal change cannot stitch a chain. A
                        chain, and its set against a clear in     functional test step covers the flop, and the
                        one cycle is driven by the register       case of one cycle cannot come from the ports
                        file's bench on RTL only.                 (Melfort-DTSP Test Plan, section 9).
top placement seeds     Release 1.0 was built and routed at       The handed-over layout is that of seed 2. The
                        seeds 1 and 3 without violation, and      earlier seeds show that the route does not hang
                        release 1.1 at seed 2 alone.              on the placement seed.
======================  ========================================  ==============================================
