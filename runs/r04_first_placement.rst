==========================================
r04 to r06: first placement of both levels
==========================================

1. Inputs
=========

Both levels were synthesized from ``rtl/`` with the project's functional
constraints, then floorplanned, given their power grid and placed. The slice
(r04) used the RTL as it stands. The top went through two runs:

- r05 ran on a copy of the top's RTL with two corrections, as the RTL did not
  elaborate then: ``u_host_out`` was connected to a port ``stall_allow`` that
  ``dtsp_host_out`` lacks, and the four slices carry the override
  ``#(.CODE_LENGTH(CODE_LENGTH))``. Both were left out of the copy.
- r06 ran on the RTL as it stands, once the port had been mended. The
  override is still there. The layout's netlist reader stops with a syntax
  error at a parameter on a block instance, so the top's synthesis now reads
  the slice's slow timing view, which makes the slice a plain library cell in
  the netlist and times the top against the slice's pins.

2. Cells
========

The table below gives the standard cells of each level after synthesis and
after detailed placement (r04 and r06). Placed cells include 1,476 tie cells
in each slice (r01), the repair buffers and, at the top, 110 channel
repeaters. The SRAMs and the slice instances are not counted.

===============  ===========  ============  ============  =================
Level            Synthesis    Registers     Placed        Cell area (um2)
===============  ===========  ============  ============  =================
dtsp_slice       6,388        3,191         8,449         201,816
dtsp_top         13,553       2,690         17,057        261,301
Total, 4 slices  39,105       15,454        50,853        1,068,565
===============  ===========  ============  ============  =================

The total stays well below the estimate of 71,000 placed cells (slice 14,000,
top 15,000), mostly because each slice has 6,388 cells where 14,000 were
planned. Scan is not inserted yet.

3. Floorplan figures
====================

The slice's outline follows from the first synthesis. The four banks in two
columns with their 10 um halos fix the width at 2 x (784.48 + 20) =
1,608.96 um (3,352 sites). The band between the macro rows is the only room
for cells, so its height is the expected cell area over 52% of the width:

- synthesized cell area 186,105 um2, times 1.15 for tree and repair,
  gives 214,021 um2;
- band 214,021 / (0.52 x 1,608.96) = 255.8 um, rounded up with the macro
  stack of 1,293.4 um to whole rows: 256.4 um;
- slice 1,608.96 x 1,549.80 um, against the first estimate of
  1,610 x 1,740 um.

At the trial placement the slice holds 201,816 um2 of cells, and a clock tree
of one ``sg13g2_buf_8`` for every 8 sinks adds an estimated 10,850 um2. That
is 51.6% of the band, and a growth of 1.14 over synthesis, close to the 1.15
assumed.

The other figures follow from the slice and are compared with the first
estimate below.

=====================================  ============  ===================
Figure                                 Derived       First estimate
=====================================  ============  ===================
Strap pitch, TopMetal1 (um)            82.08         --
Slice pitch, 20 strap pitches (um)     1,641.60      --
Channel between regions (um)           32.64         40 at most
Metal5 corridor, 225 tracks (um)       189.0         --
Strip height (um)                      1,572.48      1,760
Top region width (um)                  1,116.48      1,330
Strip width (um)                       7,685.28      7,920
Aspect ratio                           4.89 : 1      4.5 : 1
=====================================  ============  ===================

The strip misses its aspect ratio. At 4.5 : 1 the top region would be 507 um
wide, less than one offset macro with its halos (804.48 um). The top region is
therefore held at the width of an offset macro and the top's own cells at 55%
(308 um), and the strip grows to 4.89 : 1. The ratio comes back to 4.5 : 1
only if the slice grows towards its planned size.

4. Timing
=========

Setup is met at both levels after placement. The slice's worst paths run from
the SRAM outputs into their capture flops; the top's run from the transport
flops of slice 1 into ``u_solve``, then inside ``u_solve``:

.. code-block:: text

   slack ns  clock     startpoint -> endpoint
      1.744  clk_core  u_accumulator.u_bank_1.u_macro/A_DOUT[3] -> u_accumulator.capture_word[1][3]$_DFF_P_/D
      0.698  clk_core  corr_data_q[1][7]$_DFF_P_/Q -> u_solve.anti_stokes_1[37]$_DFF_P_/D
      0.785  clk_core  u_solve.stokes_fraction_2[7]$_DFF_P_/Q -> u_solve.stokes_interp_3[10]$_DFF_P_/D

Hold misses by 0.31 ns at the SRAM data pins (hold time 0.37 ns at the fast
corner) at both levels, with ideal clocks. The repair is left to the clock
tree stage.

The static IR drop, at default activities and fed at every strap pin, is
0.32% (VDD) and 0.26% (VSS) in the slice, and 1.38% and 0.57% at the top,
against 1.5% for each level. The top's worst point is the solve region's clock
gate, which drives its whole gated net alone while there is no tree.

5. Not checked
==============

Nothing was routed, so congestion, DRC and antennas are not known. Timing
rests on estimated wires and ideal clocks, and the top on the slice's views
from a trial tree (r02). The IR figures use default activities, not the
workload. The netlists of both levels were proved equal to their RTL by the
equivalence check. The top's constraints leave the three reset inputs without
an input delay and the 16 scan outputs of the slices unconstrained
(``reports/3_global_place.check_setup.rpt``).
