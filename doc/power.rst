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
counts each slice at the figure of the slice's own run. The figures of release
2.0 and release 2.1 are given below.

==========  =======  ================  ================  ======
Level       Grade    Release 2.0 (mW)  Release 2.1 (mW)  Change
==========  =======  ================  ================  ======
dtsp_slice  85 MHz   9.070             4.355             -52.0%
dtsp_top    85 MHz   42.303            22.440            -47.0%
dtsp_slice  100 MHz  10.669            5.122             -52.0%
dtsp_top    100 MHz  49.643            26.283            -47.1%
==========  =======  ================  ================  ======

The tables below take those figures apart by phase of the workload, by group
of cells and by unit, with the columns headed 2.0 and 2.1 for the two
releases. All of them are the figures of ``make power-breakdown``. Release 2.0
is the build of be94c23 (run r26), read with ``POWER_BUILD`` set to that build
and ``POWER_COMMIT=be94c23``. Release 2.1 is the build of 39da0b1 (run r29),
read in a checkout of that commit on its own build. Its slice is the same
layout as in the first build of release 2.1 (run r28) and gives the same
figures; the top's differ from r28's by the moved spare groups and the top
region placed again around them. Each release was run at
both grades, the second with ``GRADE=100mhz``.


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
over another window. Both releases have the same windows.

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

In release 2.1 the taps' pads are delay cells with small trim buffers, named
as the pads were, so they stay in the trunk group. The local gates of release
2.1 (the correlator's pass gate, the sequencer's count gate and the transport
gates) are ``sg13g2_slgcp_1`` cells behind the same wrapper as the regional
gates, so they fall in the group of regional and local gates. The slice holds
two such cells against one in release 2.0, and the top ten against five.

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
enabled and, in release 2.1, their local gate is open, so the gated power
follows the windows exactly, and the trunk and the ungated flops run in every
window.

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

The slice's region is gated off in the idle window, so the slice then draws
leakage and a little input activity. The flops' clock pins take more than half
of the power in acquisition and decode in release 2.0, and in decode alone in
release 2.1. The slice's power by group at 85 MHz is given below.

========================  =======  =======  =======  =======  =======  =======  =======  =======
\                         Idle              Acquisition       Decode            Whole
------------------------  ----------------  ----------------  ----------------  ----------------
Group (mW)                2.0      2.1      2.0      2.1      2.0      2.1      2.0      2.1
========================  =======  =======  =======  =======  =======  =======  =======  =======
SRAM macros               0.000    0.000    2.891    2.891    2.829    2.828    0.422    0.422
Regional and local gates  0.001    0.001    0.004    0.004    0.004    0.008    0.003    0.003
Tree buffers and wires    0.000    0.000    3.287    1.124    3.287    3.618    1.791    0.886
Flop clock pins           0.000    0.000    11.298   2.274    10.847   10.848   6.114    2.307
Register data             0.011    0.011    0.304    0.299    3.019    2.984    0.473    0.480
Combinational logic       0.013    0.011    0.388    0.374    0.883    0.858    0.258    0.248
Leakage                   0.010    0.010    0.010    0.010    0.010    0.010    0.010    0.010
Total                     0.035    0.033    18.180   6.976    20.878   21.154   9.070    4.355
========================  =======  =======  =======  =======  =======  =======  =======  =======

The slice's power by group at 100 MHz is given below.

========================  =======  =======  =======  =======  =======  =======  =======  =======
\                         Idle              Acquisition       Decode            Whole
------------------------  ----------------  ----------------  ----------------  ----------------
Group (mW)                2.0      2.1      2.0      2.1      2.0      2.1      2.0      2.1
========================  =======  =======  =======  =======  =======  =======  =======  =======
SRAM macros               0.000    0.000    3.401    3.401    3.327    3.327    0.496    0.496
Regional and local gates  0.002    0.002    0.004    0.005    0.004    0.009    0.003    0.004
Tree buffers and wires    0.000    0.000    3.866    1.322    3.866    4.256    2.107    1.042
Flop clock pins           0.000    0.000    13.291   2.675    12.760   12.762   7.193    2.713
Register data             0.013    0.013    0.357    0.352    3.552    3.510    0.556    0.564
Combinational logic       0.015    0.012    0.456    0.440    1.039    1.010    0.303    0.292
Leakage                   0.010    0.010    0.010    0.010    0.010    0.010    0.010    0.010
Total                     0.040    0.037    21.386   8.205    24.559   24.884   10.669   5.122
========================  =======  =======  =======  =======  =======  =======  =======  =======

2.2 Power by unit
-----------------

In release 2.0 the correlator draws about half of the acquisition power, while
its data stand still until ``dec_start``. In release 2.1 its pass gate stops
it outside decode. The slice's power by unit at 85 MHz is given below.

=============================  =======  =======  =======  =======  =======  =======  =======  =======
\                              Idle              Acquisition       Decode            Whole
-----------------------------  ----------------  ----------------  ----------------  ----------------
Unit (mW)                      2.0      2.1      2.0      2.1      2.0      2.1      2.0      2.1
=============================  =======  =======  =======  =======  =======  =======  =======  =======
``u_golay_corr``               0.002    0.002    9.040    0.014    11.556   11.540   5.214    1.416
``u_accumulator``              0.008    0.007    5.719    5.712    5.756    5.744    1.967    1.963
clock network                  0.002    0.001    3.290    1.129    3.291    3.626    1.794    0.889
``dtsp_slice``                 0.024    0.022    0.131    0.122    0.276    0.244    0.095    0.087
=============================  =======  =======  =======  =======  =======  =======  =======  =======

The slice's power by unit at 100 MHz is given below.

=============================  =======  =======  =======  =======  =======  =======  =======  =======
\                              Idle              Acquisition       Decode            Whole
-----------------------------  ----------------  ----------------  ----------------  ----------------
Unit (mW)                      2.0      2.1      2.0      2.1      2.0      2.1      2.0      2.1
=============================  =======  =======  =======  =======  =======  =======  =======  =======
``u_golay_corr``               0.002    0.002    10.635   0.016    13.594   13.575   6.133    1.666
``u_accumulator``              0.008    0.007    6.726    6.718    6.770    6.756    2.313    2.308
clock network                  0.002    0.002    3.871    1.328    3.871    4.266    2.110    1.046
``dtsp_slice``                 0.028    0.026    0.154    0.143    0.324    0.287    0.112    0.102
=============================  =======  =======  =======  =======  =======  =======  =======  =======

2.3 SRAM accesses
-----------------

The banks take no access and no pin toggle in the idle window. Every word is
read once and written once in each window, and no pin of a bank toggles while
the bank is not enabled, so the banks' idle toggle power is zero. Both grades
and both releases give the same counts and figures, apart from the 85 MHz
sign-off figure in decode, which is 2.829 mW in release 2.0 and 2.828 mW in
release 2.1. The four banks' accesses are given below.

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

The four slices stand at their own runs' figures in every phase (section 1.4),
and the row of the top's own cells gives what changes. The trunk and the
ungated flops draw the same power in every phase. The top's power by group at
85 MHz is given below.

========================  =======  =======  =======  =======  =======  =======  =======  =======
\                         Idle              Acquisition       Decode            Whole
------------------------  ----------------  ----------------  ----------------  ----------------
Group (mW)                2.0      2.1      2.0      2.1      2.0      2.1      2.0      2.1
========================  =======  =======  =======  =======  =======  =======  =======  =======
SRAM macros               0.000    0.000    0.000    0.000    0.332    0.332    0.003    0.003
Clock trunk               1.156    0.494    1.156    0.494    1.156    0.494    1.156    0.494
Regional and local gates  0.006    0.013    0.010    0.030    0.010    0.021    0.010    0.029
Tree buffers and wires    0.786    0.349    1.276    0.968    3.314    2.825    1.521    1.184
Flop clock pins           1.241    0.522    1.580    1.570    6.718    6.390    2.260    2.206
Register data             0.098    0.098    0.355    0.356    2.082    2.205    0.545    0.560
Combinational logic       0.030    0.070    0.315    0.320    2.319    2.422    0.519    0.536
Leakage                   0.008    0.008    0.008    0.008    0.008    0.008    0.008    0.008
Own cells                 3.326    1.554    4.701    3.747    15.940   14.697   6.022    5.019
Slices (own runs)         36.281   17.421   36.281   17.421   36.281   17.421   36.281   17.421
Total                     39.607   18.975   40.982   21.169   52.221   32.118   42.303   22.440
========================  =======  =======  =======  =======  =======  =======  =======  =======

The top's power by group at 100 MHz is given below.

========================  =======  =======  =======  =======  =======  =======  =======  =======
\                         Idle              Acquisition       Decode            Whole
------------------------  ----------------  ----------------  ----------------  ----------------
Group (mW)                2.0      2.1      2.0      2.1      2.0      2.1      2.0      2.1
========================  =======  =======  =======  =======  =======  =======  =======  =======
SRAM macros               0.000    0.000    0.000    0.000    0.388    0.388    0.004    0.004
Clock trunk               1.360    0.581    1.360    0.581    1.360    0.581    1.360    0.581
Regional and local gates  0.008    0.015    0.012    0.036    0.012    0.025    0.012    0.034
Tree buffers and wires    0.885    0.379    1.462    1.107    3.853    3.285    1.747    1.357
Flop clock pins           1.397    0.551    1.797    1.786    7.834    7.447    2.593    2.528
Register data             0.115    0.115    0.418    0.419    2.443    2.586    0.639    0.656
Combinational logic       0.036    0.083    0.371    0.377    2.714    2.833    0.607    0.627
Leakage                   0.008    0.008    0.008    0.008    0.008    0.008    0.008    0.008
Own cells                 3.808    1.732    5.427    4.314    18.613   17.154   6.969    5.795
Slices (own runs)         42.674   20.487   42.674   20.487   42.674   20.487   42.674   20.487
Total                     46.482   22.219   48.101   24.801   61.287   37.641   49.643   26.283
========================  =======  =======  =======  =======  =======  =======  =======  =======

3.2 Power by unit
-----------------

The solve region draws its power in decode alone, and the conditioner in
acquisition. The ring node draws the same power in every phase. So does the
sequencer in release 2.0, while in release 2.1 its counters stop in the idle
window. The top's power by unit at 85 MHz is given below.

=============================  =======  =======  =======  =======  =======  =======  =======  =======
\                              Idle              Acquisition       Decode            Whole
-----------------------------  ----------------  ----------------  ----------------  ----------------
Unit (mW)                      2.0      2.1      2.0      2.1      2.0      2.1      2.0      2.1
=============================  =======  =======  =======  =======  =======  =======  =======  =======
``u_slice_*`` (own runs)       36.281   17.421   36.281   17.421   36.281   17.421   36.281   17.421
clock network                  1.949    0.856    2.443    1.493    4.481    3.340    2.688    1.707
``u_solve``                    0.002    0.002    0.007    0.007    5.982    6.073    0.742    0.752
``dtsp_top``                   0.310    0.002    0.583    0.573    1.685    1.438    0.691    0.658
``u_conditioner``              0.128    0.168    0.714    0.725    0.139    0.172    0.627    0.641
``u_host_out``                 0.225    0.224    0.227    0.226    2.019    2.035    0.469    0.469
``u_sequencer``                0.438    0.030    0.457    0.455    0.442    0.440    0.441    0.427
``u_ring_node``                0.224    0.222    0.218    0.216    0.218    0.214    0.217    0.215
``u_cal_store``                0.003    0.003    0.004    0.004    0.904    0.913    0.077    0.078
``u_regfile``                  0.034    0.034    0.034    0.035    0.055    0.057    0.056    0.058
``u_core_reset``               0.007    0.007    0.007    0.007    0.007    0.007    0.007    0.007
``u_host_reset``               0.004    0.004    0.004    0.004    0.005    0.005    0.004    0.004
``u_ring_reset``               0.002    0.002    0.002    0.002    0.002    0.002    0.002    0.002
=============================  =======  =======  =======  =======  =======  =======  =======  =======

The top's power by unit at 100 MHz is given below.

=============================  =======  =======  =======  =======  =======  =======  =======  =======
\                              Idle              Acquisition       Decode            Whole
-----------------------------  ----------------  ----------------  ----------------  ----------------
Unit (mW)                      2.0      2.1      2.0      2.1      2.0      2.1      2.0      2.1
=============================  =======  =======  =======  =======  =======  =======  =======  =======
``u_slice_*`` (own runs)       42.674   20.487   42.674   20.487   42.674   20.487   42.674   20.487
clock network                  2.253    0.975    2.834    1.724    5.225    3.892    3.119    1.973
``u_solve``                    0.002    0.002    0.008    0.008    7.023    7.129    0.870    0.881
``dtsp_top``                   0.364    0.002    0.686    0.674    1.979    1.689    0.810    0.772
``u_conditioner``              0.151    0.198    0.840    0.853    0.164    0.202    0.735    0.752
``u_host_out``                 0.241    0.240    0.243    0.242    2.340    2.356    0.527    0.527
``u_sequencer``                0.515    0.035    0.538    0.535    0.520    0.516    0.519    0.500
``u_ring_node``                0.224    0.222    0.218    0.217    0.221    0.217    0.219    0.216
``u_cal_store``                0.003    0.003    0.004    0.004    1.059    1.070    0.090    0.091
``u_regfile``                  0.039    0.039    0.040    0.041    0.065    0.067    0.066    0.068
``u_core_reset``               0.009    0.009    0.009    0.009    0.009    0.009    0.009    0.009
``u_host_reset``               0.004    0.004    0.004    0.004    0.004    0.005    0.004    0.004
``u_ring_reset``               0.002    0.002    0.002    0.002    0.002    0.002    0.002    0.002
=============================  =======  =======  =======  =======  =======  =======  =======  =======

3.3 SRAM accesses
-----------------

The accesses of the two offset macros (``u_cal_store``) and of the sixteen
slice banks in the top's workload are given below, with the counts of the 100
MHz run. Neither set takes an access in the idle window. The 85 MHz run
differs by a few accesses at the windows' edges. Both releases give the same
counts and figures at both grades. The banks' power is part of the slices' own
figures, so the top's run gives none for them.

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


4 Release 2.1 against release 2.0
=================================

The slice's power falls by 52% at both grades, almost all of it in
acquisition. At 100 MHz the acquisition window falls from 21.386 to 8.205 mW,
because the pass gate stops the clock of the correlator's 2,473 registers
outside decode. There the correlator falls from 10.635 to 0.016 mW, the flops'
clock pins from 13.291 to 2.675 mW, and the tree buffers and wires from 3.866
to 1.322 mW, since the tree below the pass gate stops with it. The decode
window rises from 24.559 to 24.884 mW. Its tree buffers and wires draw 4.256
against 3.866 mW, because the pass gate adds a gate level with its own tree
above the correlator's registers and the rest of the slice tree is balanced to
it, and the gate cells draw 0.009 against 0.004 mW. At 85 MHz acquisition
falls from 18.180 to 6.976 mW and decode rises from 20.878 to 21.154 mW.

The top falls by about 47% at both grades, mostly through its four slices
(42.674 to 20.487 mW at 100 MHz). Its own cells fall from 6.969 to 5.795 mW
over the whole workload and from 3.808 to 1.732 mW in the idle window. The
trunk draws 0.581 against 1.360 mW in every phase, because delay cells and
small buffers have replaced the chains of ``sg13g2_buf_4`` that padded the
taps (105 trunk cells against 234). In idle the flops' clock pins fall from
1.397 to 0.551 mW, as the sequencer's counters and the transport registers
stop behind their local gates (the sequencer falls from 0.515 to 0.035 mW and
``dtsp_top`` from 0.364 to 0.002 mW). The tree buffers and wires fall there
from 0.885 to 0.379 mW, with fewer free-running sinks and trees of ``buf_2``
to ``buf_8``. The transport gates also take 0.290 mW off ``dtsp_top`` in
decode. A few rows rise. The gate cells draw 0.034 against 0.012 mW over the
whole workload, with ten cells against five. Combinational logic rises from
0.607 to 0.627 mW (0.036 to 0.083 mW in idle), register data in decode from
2.443 to 2.586 mW, and the conditioner in idle from 0.151 to 0.198 mW. These
tables do not show the cause of those three rises. At 85 MHz the own cells'
idle power falls from 3.326 to 1.554 mW and the trunk from 1.156 to 0.494 mW.
