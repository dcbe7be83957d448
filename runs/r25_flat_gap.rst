==============================================================
r25: flat timing against the top's sign-off on the divider
==============================================================

1. Path
=======

Design review row G6 records a divider path of the solve unit on which flat
timing at 85 MHz gave +1.303 ns and the top's own sign-off +1.648 ns, although
the path lies entirely inside the top. It is ``u_solve.divide_low[5][15]`` to
``u_solve.divide_remainder[6][0]`` of release 1.2, and the same two figures
stand in the stored results of the release 1.2 build (run r20). Release 2.0
(run r24) keeps the gap. Its worst ``divide_low`` path,
``u_solve.divide_low[1][15]`` to ``u_solve.divide_remainder[2][21]``, has
+2.860 ns in flat timing and +3.191 ns in sign-off at 85 MHz.

2. Runs
=======

Every session timed the stored netlists and sign-off parasitics of the r20 and
r24 builds, with the constraints of each release's commit (3f480be and
be94c23). No layout was rebuilt and no sign-off run was made.

- Flat timing with the arguments of ``make flat-timing`` on the r24 build,
  85 MHz. It repeated the release figures exactly (func setup +2.799 ns,
  hold +0.270 ns slow and +0.010 ns fast).
- A session that sources ``scripts/flat_load.tcl`` as flat timing does and
  prints the path with ``report_checks -format full_clock_expanded``, on both
  builds, at 85 MHz and, for release 2.0, at 100 MHz.
- The top's saved sign-off timing script of the functional mode at the slow
  corner, run by hand with its output in a scratch folder and one report line
  added. It repeated the stored worst setup and hold of that session for
  both releases at 85 MHz and for release 2.0 at 100 MHz to the last digit.
- The same flat session with a scratch copy of the kit's standard-cell views
  from which the capacitance ranges were removed, and once with the flow
  platform's views that sign-off reads.

3. Stages
=========

The stages of the path of row G6 (release 1.2) and of the worst
``divide_low`` path of release 2.0 are given below at 85 MHz, in ns. Clock
arrivals count from the ``clk_core`` port, and the capture arrival is given
less the period.

==============================  =======  ========  =======  =======  ========  =======
Stage                           1.2      1.2       1.2      2.0      2.0       2.0
                                flat     sign-off  flat,    flat     sign-off  flat,
                                                   nominal                     nominal
==============================  =======  ========  =======  =======  ========  =======
launch clock at flop            2.546    2.516     2.516    2.673    2.647     2.647
clock to Q and logic            9.703    9.377     9.378    8.083    7.777     7.778
capture clock at flop           2.245    2.274     2.274    2.340    2.367     2.367
clock uncertainty               -0.353   -0.353    -0.353   -0.353   -0.353    -0.353
reconvergence pessimism         +0.258   +0.215    +0.215   +0.221   +0.191    +0.191
setup time                      -0.362   -0.360    -0.360   -0.356   -0.354    -0.354
slack                           +1.303   +1.648    +1.647   +2.860   +3.191    +3.189
==============================  =======  ========  =======  =======  ========  =======

Both tools propagate the clock from the ``clk_core`` port through the trunk
root, the delay chain of ``trunk_tap_17``, the solve gate and the solve tree,
with no source latency. Both take the derates of 0.95 and 1.05 of the
constraints on cells, nets and clocks, the setup uncertainty of 0.353 ns, the
same driving cells and loads, and the same parasitics file of the top. The
slice enters only through the trunk hops, which this path does not pass, so
its netlist in flat timing and its Liberty view in sign-off do not touch the
path. What differs is the cells' own load. Flat timing reads the standard-cell
Liberty of the kit (revision 0.1.4), in which 392 of the 412 rise and fall
capacitance ranges of the pins are wider than a point, and the timer loads
late paths with the upper end and early paths with the lower end, typically
10% on either side of the nominal value. Sign-off reads the flow platform's
copy (revision 0.1.3), in which every range is the nominal value. The lines
below are from the reports of release 2.0.

.. code-block:: text

   flat timing, report_net of the net of _17026_/Y
    Pin capacitance: 0.00853-0.01141
    Wire capacitance: 0.00229

   Fanout       Cap      Slew     Delay      Time   Description
   flat timing
        2    0.0137    0.2568    0.2929    4.0677 ^ _17026_/Y (sg13g2_o21ai_1)
   sign-off
        2    0.0126    0.2406    0.2764    4.0036 ^ _17026_/Y (sg13g2_o21ai_1)

On the path of release 1.2 the 53 cells of the data path are 0.322 ns slower
in flat timing and its wires 0.004 ns. The launch clock is 0.030 ns later and
the capture clock 0.030 ns earlier, of which removal of reconvergence
pessimism returns 0.043 ns on the common part of the tree. With the ranges at
nominal, flat timing gives sign-off's figures within 1.4 ps. The same loading
in OpenSTA gives +3.1907 ns on the path of release 2.0, as sign-off does, so
the last 1.4 ps come from the delay calculation of the project's timing
session.

4. Other paths
==============

The ranges account for the whole gap on every path compared, as listed below
(slack in ns at the slow corner, hold at the fast corner).

===============================================  =========  =========  ========
Path                                             Flat       Flat,      Sign-off
                                                            nominal
===============================================  =========  =========  ========
1.2, row G6 path, 85 MHz                         +1.303     +1.647     +1.648
1.2, ``corr_data_q[1][1]`` to                    +1.762     +2.166     +2.166
``u_solve.anti_stokes_1[37]``, 85 MHz
2.0, worst ``divide_low`` path, 85 MHz           +2.860     +3.189     +3.191
2.0, ``divide_divisor[5][0]`` to                 +2.839     +3.168     +3.168
``divide_remainder[6][13]``, 85 MHz
2.0, worst ``divide_low`` path, 100 MHz          +1.149     +1.478     +1.480
2.0, ``divide_divisor[5][0]`` path, 100 MHz      +1.128     +1.457     +1.457
2.0, worst setup, 85 MHz                         +2.799     +3.154     +3.154
2.0, worst setup, 100 MHz                        +1.088     +1.443     +1.443
2.0, worst hold (``laser_code``), 85 MHz         +0.010     +0.055     +0.122
===============================================  =========  =========  ========

The second line is the correlation leg of design review row G7, whose gap of
0.40 ns between the bus report and sign-off has the same cause. With nominal
ranges the worst flat setup path is the top's own worst
(``corr_data_q[3][1]`` to ``u_solve.stokes_1[37]``) and no longer a slice
correlator stage. The hold figure at ``laser_code`` keeps 0.067 ns of
difference, which run r24 puts down to the mean clock arrival that the port
budget counts from. That part was not checked here, and the sign-off hold
figure is the stored one of run r24.

5. Fix
======

No script was changed. Flat timing, and the trunk, bus and bank reports that
load the same session, can read the flow platform's standard-cell views that
sign-off reads, in ``scripts/flat_load.tcl`` alone, so that the flow keeps its
own views. The SRAM view needs no change, since sign-off's run-time copy of
it is the kit's view that flat timing already reads. Until then the setup
slack of these checks lies 3.5 to 4% of the data path's delay below
sign-off's, on the safe side.

6. Not checked
==============

Only the functional mode was compared, and only the setup paths above stage by
stage. Hold was compared by its worst figure alone, and the trunk, bus and
bank reports were not run again. The flow's own timing reads the kit's views
as well, and its figures were not compared with sign-off's here. The release
1.1 build, where the gap was first seen, was not timed again, since its stored
figures on this path equal those of release 1.2.
