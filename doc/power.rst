..
   ===========================================================================
   power.rst    Power by phase, group and unit
   ===========================================================================

==================
Melfort-DTSP Power
==================

The power of each level is the sign-off figure ``power_mw``. The final netlist
runs the testbench's sustained workload (``+test=workload``) with its extracted
parasitics, at the grade's ``clk_core`` period, and the power is computed at
the typical corner, typ_1p20V_25C, from the activity of that run. The top
counts each slice at the figure of the slice's own run. Release 2.0 draws
9.070 mW per slice and 42.303 mW for the top at 85 MHz, and 10.669 mW and
49.643 mW at 100 MHz. The tables below take those figures apart by phase of
the workload, by group of cells and by unit.

All figures below are those of the release 2.0 layout, from ``make
power-breakdown`` on the build of be94c23 at both grades
(``POWER_BUILD`` set to that build, ``POWER_COMMIT=be94c23``, and
``GRADE=100mhz`` for the second grade). They are the reference against which a
later layout is compared.


1 Method
========

1.1 Power runs
--------------

``make power-breakdown`` runs the sign-off power check
(``signoff run ... --only power``) four times on each level, one run after the
other, on the layout and sign-off runs of ``POWER_BUILD``. The first run takes
the whole workload and must give the level's sign-off ``power_mw`` within 0.5%,
or the target fails. The other three count the activity only inside the window
of one phase, which ``[power] from_ns`` and ``to_ns`` give in a copy of the
level's sign-off configuration. The copy points ``[files]`` and the slice's
views and report at the chosen build. It is a full copy, because an included
file can add the window to ``[power]`` but cannot set ``[files]`` again. A build
of an earlier commit is read with that commit's sources (``POWER_COMMIT``), and
the target fails where the RTL or the testbench differs from what the build
was signed off with. The tables go to ``POWER_OUT`` (by default
``build/power_breakdown`` and ``build/power_breakdown_100mhz``) as text, TSV
and JSON.

Each figure of a phase is the mean power over its window. The windows are
given in the table below. At the top they are the testbench's FIGURE lines of
the workload run, which the sign-off run resolves itself. The slice testbench
prints no FIGURE, so the slice's windows are taken from its own signals in an
RTL run of the same workload (``region_en``, ``dec_start`` taken at an enabled
edge, and the last fall of ``corr_valid``). The RTL and the netlist run with
the same cycle timing, and the target fails if a sign-off run counted activity
over another window.

==========  =====  ===============================  =======================  =======================
Level       Phase  Window                           85 MHz (ns)              100 MHz (ns)
==========  =====  ===============================  =======================  =======================
dtsp_slice  idle   longest stretch with             392,102 to 792,031       333,307 to 673,267
                   ``region_en`` low before decode
dtsp_slice  acq.   ``region_en`` high over the      989,713 to 1,182,831     841,307 to 1,005,467
                   last own shot before decode
dtsp_slice  dec.   ``dec_start`` taken to the last  1,578,019 to 1,771,594   1,341,397 to 1,505,945
                   fall of ``corr_valid``
dtsp_top    idle   ``idle_start_ns`` to             43,170 to 63,170         39,290 to 59,290
                   ``idle_end_ns``
dtsp_top    acq.   ``acquire_start_ns`` to          64,890 to 1,647,543      60,970 to 1,406,163
                   ``acquire_end_ns``
dtsp_top    dec.   ``acquire_end_ns`` to            1,647,543 to 1,842,850   1,406,163 to 1,572,490
                   ``decode_end_ns``
==========  =====  ===============================  =======================  =======================

The slice's idle window falls over the other code's two shots, and its
acquisition window over a shot that reads and writes every word, since the
first shot of the slice's code writes without reading. The top's acquisition
window holds all eight shots and, at its end, about the first 100 cycles of
decode, because ``acquire_end_ns`` is the first host word.

1.2 Groups
----------

Every instance of the power run falls in one group, as listed below. The
groups hold internal and switching power, and the leakage of every cell and
macro stands in a row of its own, so the groups add up to the run's
``power_mw``. The target fails where they do not, or where a group that the
level must have is empty.

========================  ====================================================================
Group                     Instances
========================  ====================================================================
SRAM macros               ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
Clock trunk               instances named ``trunk_*`` (root, hops, entries, taps and pads)
Regional and local gates  ``sg13g2_slgcp_1`` cells
Tree buffers and wires    ``clkbuf_*`` and every other cell that the run lists as driving a
                          clock, with the switching power of the nets they drive
Flop clock pins           internal power that each flop's clock pin costs
Register data             the rest of the flops' power: data pins, outputs and their nets
Combinational logic       every other cell, repeaters and hold buffers among them
Slices (own runs)         at the top, each slice at its own run's ``power_mw``
========================  ====================================================================

The clock pin's share is computed in an OpenROAD session on the run's own
layout, parasitics and activity. Each flop's power is taken as annotated, and
again with every pin but the clock pin at zero transitions and its duty kept,
because the clock pin's power tables depend on the state of the other pins.
The annotated figure must equal the power run's, flop by flop.

A unit is the first part of an instance name (``u_golay_corr`` or
``u_solve``). The level's own module (``dtsp_slice`` or ``dtsp_top``) holds its
input and transport registers and the channel repeaters. A cell that synthesis
or repair named takes the unit of most of its nearest named loads, through
other such cells, else that of its nearest named drivers. The clock network
is a unit of its own, and each flop keeps its clock pin's power in its unit.

1.3 SRAM counts
---------------

Accesses and pin toggles of the SRAM macros are counted in an RTL run of the
same workload, with a probe bound into every ``dtsp_sram_2048x64`` wrapper
(``tests/power``). A read or a write is an enabled edge of ``A_CLK`` with
``A_REN`` or ``A_WEN`` high. A pin toggle counts as one with the macro not
enabled when ``A_MEN`` is low both before and after it. A pin that moves in
the instant that ``A_MEN`` rises or falls belongs to that access. The toggles
are grouped as address (``A_ADDR``), data in (``A_DIN``), write enable and mask
(``A_WEN``, ``A_BM``) and other (``A_REN``, and ``A_CLK`` edges with an enable
high but ``A_MEN`` low). Their energy is that of the kit Liberty's pin tables
for ``!A_MEN`` at typ_1p20V_25C. The macro pins of the netlist run toggle
exactly as often as those of the RTL run in every window, except the data pins,
which carry the bench's noise and differ by under 1% (57,623 against 58,127
toggles in the slice's acquisition window).

A bin in these tables is one bin taken or given by one slice, so one read and
one write per 64-bit word is 0.5 of each per bin. The offset macros are counted
per solved bin, of which each word serves four.

1.4 Limits of the figures
-------------------------

The activity comes from a run without cell delays, so glitch power is left
out. The flops' clock pins and the clock tree run only while their region is
enabled, so the gated regions' power follows the windows exactly, and the
trunk and the ungated flops run in every window.

The sign-off power weighs each of the macro's ``A_CLK`` tables by the product
of the separate duties of ``A_MEN``, ``A_WEN`` and ``A_REN``, which puts an
access at a small fraction of its Liberty energy. The access power of the
counted reads and writes at that energy is therefore given beside the
sign-off figure in sections 2.3 and 3.3. It is about four times the sign-off
figure for the banks and eight times for the offset macros, and it is an
estimate, since it rests on the kit's typical-corner macro model and on the
RTL run's counts.

At the top, the slices stand at their own runs' whole-workload figures in
every phase, as sign-off counts them, so the top's phases differ only in the
top's own cells. The slice's own tables give its power by phase.


2 Slice
=======

2.1 Power by group
------------------

The slice's power by group is given below. Its region is gated off in the
idle window, so the slice then draws leakage and a little input activity. In
acquisition and decode the flops' clock pins take more than half of the power.

========================  =======  =======  =======  =======  =======  =======  =======  =======
\                         85 MHz                              100 MHz
------------------------  ----------------------------------  ----------------------------------
Group (mW)                Idle     Acq.     Decode   Whole    Idle     Acq.     Decode   Whole
========================  =======  =======  =======  =======  =======  =======  =======  =======
SRAM macros               0.000    2.891    2.829    0.422    0.000    3.401    3.327    0.496
Regional and local gates  0.001    0.004    0.004    0.003    0.002    0.004    0.004    0.003
Tree buffers and wires    0.000    3.287    3.287    1.791    0.000    3.866    3.866    2.107
Flop clock pins           0.000    11.298   10.847   6.114    0.000    13.291   12.760   7.193
Register data             0.011    0.304    3.019    0.473    0.013    0.357    3.552    0.556
Combinational logic       0.013    0.388    0.883    0.258    0.015    0.456    1.039    0.303
Leakage                   0.010    0.010    0.010    0.010    0.010    0.010    0.010    0.010
Total                     0.035    18.180   20.878   9.070    0.040    21.386   24.559   10.669
========================  =======  =======  =======  =======  =======  =======  =======  =======

2.2 Power by unit
-----------------

The slice's power by unit is given below. The correlator draws about half
of the acquisition power, while its data stand still until ``dec_start``.

=============================  =======  =======  =======  =======  =======  =======  =======  =======
\                              85 MHz                              100 MHz
-----------------------------  ----------------------------------  ----------------------------------
Unit (mW)                      Idle     Acq.     Decode   Whole    Idle     Acq.     Decode   Whole
=============================  =======  =======  =======  =======  =======  =======  =======  =======
``u_golay_corr``               0.002    9.040    11.556   5.214    0.002    10.635   13.594   6.133
``u_accumulator``              0.008    5.719    5.756    1.967    0.008    6.726    6.770    2.313
clock network                  0.002    3.290    3.291    1.794    0.002    3.871    3.871    2.110
``dtsp_slice``                 0.024    0.131    0.276    0.095    0.028    0.154    0.324    0.112
=============================  =======  =======  =======  =======  =======  =======  =======  =======

2.3 SRAM accesses
-----------------

The four banks' accesses are given below for both grades, whose counts are
the same. The banks take no access and no pin toggle in the idle window. Every
word is read once and written once in each window, and no pin of a bank
toggles while the bank is not enabled, so the banks' idle toggle power is
zero.

=====  =====  ======  =======  =======  =======  =============  =============
Phase  Reads  Writes  Reads    Writes   Idle     Access (mW)    Sign-off (mW)
                      per bin  per bin  toggles  85 / 100 MHz   85 / 100 MHz
=====  =====  ======  =======  =======  =======  =============  =============
acq.   8,192  8,192   0.500    0.500    0        11.78 / 13.86  2.891 / 3.401
dec.   8,192  8,192   0.500    0.500    0        11.76 / 13.83  2.829 / 3.327
=====  =====  ======  =======  =======  =======  =============  =============


3 Top
=====

3.1 Power by group
------------------

The top's power by group is given below. The four slices stand at their own
runs' figures in every phase (section 1.4), and the row of the top's own cells
gives what changes. The trunk and the ungated flops draw the same power in
every phase.

========================  =======  =======  =======  =======  =======  =======  =======  =======
\                         85 MHz                              100 MHz
------------------------  ----------------------------------  ----------------------------------
Group (mW)                Idle     Acq.     Decode   Whole    Idle     Acq.     Decode   Whole
========================  =======  =======  =======  =======  =======  =======  =======  =======
SRAM macros               0.000    0.000    0.332    0.003    0.000    0.000    0.388    0.004
Clock trunk               1.156    1.156    1.156    1.156    1.360    1.360    1.360    1.360
Regional and local gates  0.006    0.010    0.010    0.010    0.008    0.012    0.012    0.012
Tree buffers and wires    0.786    1.276    3.314    1.521    0.885    1.462    3.853    1.747
Flop clock pins           1.241    1.580    6.718    2.260    1.397    1.797    7.834    2.593
Register data             0.098    0.355    2.082    0.545    0.115    0.418    2.443    0.639
Combinational logic       0.030    0.315    2.319    0.519    0.036    0.371    2.714    0.607
Leakage                   0.008    0.008    0.008    0.008    0.008    0.008    0.008    0.008
Own cells                 3.326    4.701    15.940   6.022    3.808    5.427    18.613   6.969
Slices (own runs)         36.281   36.281   36.281   36.281   42.674   42.674   42.674   42.674
Total                     39.607   40.982   52.221   42.303   46.482   48.101   61.287   49.643
========================  =======  =======  =======  =======  =======  =======  =======  =======

3.2 Power by unit
-----------------

The top's power by unit is given below. The solve region draws its power in
decode alone, and the conditioner in acquisition. The sequencer and the ring
node draw the same power in every phase.

=============================  =======  =======  =======  =======  =======  =======  =======  =======
\                              85 MHz                              100 MHz
-----------------------------  ----------------------------------  ----------------------------------
Unit (mW)                      Idle     Acq.     Decode   Whole    Idle     Acq.     Decode   Whole
=============================  =======  =======  =======  =======  =======  =======  =======  =======
``u_slice_*`` (own runs)       36.281   36.281   36.281   36.281   42.674   42.674   42.674   42.674
clock network                  1.949    2.443    4.481    2.688    2.253    2.834    5.225    3.119
``u_solve``                    0.002    0.007    5.982    0.742    0.002    0.008    7.023    0.870
``dtsp_top``                   0.310    0.583    1.685    0.691    0.364    0.686    1.979    0.810
``u_conditioner``              0.128    0.714    0.139    0.627    0.151    0.840    0.164    0.735
``u_host_out``                 0.225    0.227    2.019    0.469    0.241    0.243    2.340    0.527
``u_sequencer``                0.438    0.457    0.442    0.441    0.515    0.538    0.520    0.519
``u_ring_node``                0.224    0.218    0.218    0.217    0.224    0.218    0.221    0.219
``u_cal_store``                0.003    0.004    0.904    0.077    0.003    0.004    1.059    0.090
``u_regfile``                  0.034    0.034    0.055    0.056    0.039    0.040    0.065    0.066
``u_core_reset``               0.007    0.007    0.007    0.007    0.009    0.009    0.009    0.009
``u_host_reset``               0.004    0.004    0.005    0.004    0.004    0.004    0.004    0.004
``u_ring_reset``               0.002    0.002    0.002    0.002    0.002    0.002    0.002    0.002
=============================  =======  =======  =======  =======  =======  =======  =======  =======

3.3 SRAM accesses
-----------------

The accesses of the two offset macros (``u_cal_store``) and of the sixteen
slice banks in the top's workload are given below, with the counts of the
100 MHz run. Neither set takes an access in the idle window. The 85 MHz run
differs by a few accesses at the windows' edges. The banks' power is part of
the slices' own figures, so the top's run gives none for them.

=============  =====  =======  =======  =======  =======  =======  =============  =============
Macros         Phase  Reads    Writes   Reads    Writes   Idle     Access (mW)    Sign-off (mW)
                                        per bin  per bin  address  85 / 100 MHz   85 / 100 MHz
                                                          toggles
=============  =====  =======  =======  =======  =======  =======  =============  =============
offset macros  acq.   7        0        0.269    0        20       0.000 / 0.001  0.000 / 0.000
offset macros  dec.   4,089    0        0.250    0        45,036   2.56 / 3.01    0.332 / 0.388
slice banks    acq.   98,504   131,252  0.376    0.501    0        20.50 / 24.12  in the slices
slice banks    dec.   32,576   32,580   0.498    0.498    0        46.34 / 54.41  in the slices
=============  =====  =======  =======  =======  =======  =======  =============  =============

The offset macros share one address bus, so the macro that does not hold the
current bin sees every address change of the other. These 45,036 toggles cost
the kit's ``!A_MEN`` address energy, 3.6 uW at 85 MHz and 4.2 uW at 100 MHz
over the decode window, and no other pin of either set toggles with its macro
not enabled. The slice banks' reads per bin in acquisition are below 0.5
because the window holds each slice's first shot of its code, which writes
without reading.
