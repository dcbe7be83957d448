=============================================================
r21: the folded RTL at 100 MHz with the flow of release 1.2
=============================================================

1. Run
======

Release 2.0 starts from release 1.2 with FLOOR_USED folded into ``rtl/`` and
the 100 MHz grade's constraints (``constraints/*.func_100mhz.sdc``, clk_core
at 10.0 ns with 0.30 ns of setup uncertainty). Both levels were synthesized
and laid out with the floorplan, settings and stages of release 1.2 unchanged,
so that the paths that miss the shorter period show where the grade needs
work. ``make slice top`` then ``signoff run --only slack,electrical`` on both
100 MHz configurations. The slice synthesized to 6,366 cells and the top to
13,640.

2. Flow
=======

The flow's figures at the slow corner are given below by stage.

================  ==============  ==============  ==============  ==============
Stage             Slice setup     Slice hold      Top setup       Top hold
                  WNS (ns)        WNS (ns)        WNS (ns)        WNS (ns)
================  ==============  ==============  ==============  ==============
detail place      -0.095          -0.270          -1.142          -0.239
clock tree        -0.208          0.103           -0.352          0.100
global route      -0.240          0.032           -0.316          -0.000
final             -0.205          0.085           -0.333          0.112
================  ==============  ==============  ==============  ==============

The worst paths by unit (``flow/paths_by_unit.py`` on the stage's 200 worst
endpoints) are given below. A class missing from the 200 worst endpoints of a
stage is marked with a dash.

=====================================  ============  ============  ============
Class                                  Detail place  Global route  Final
=====================================  ============  ============  ============
slice bank reads (u_accumulator)       -0.095        -0.240        -0.205
top offset reads (u_cal_store)         -0.379        -0.316        -0.333
correlation legs into u_solve          -1.142        +0.848        --
solve pipeline (u_solve to u_solve)    -0.377        +0.865        +0.662
START copy into u_solve (u_regfile)    --            +0.807        +0.561
=====================================  ============  ============  ============

Every one of the slice's 200 worst endpoints at the final stage is a capture
flop of a bank read, and the top's worst 128 are the capture flops of the two
offset macros. The correlation legs start from the transport flops and end in
the 39-bit channel sums. They miss at placement and are met by the repair
behind the tree.

3. Sign-off slack
=================

Lines from the two slack runs are given below.

.. code-block:: text

   dtsp_slice_100mhz
   fail setup/func/slow_1p08V_125C: -0.17901 ns (at least 0), u_accumulator.u_bank_2.u_macro/A_DOUT[16] to u_accumulator.capture_word[2][16]$_DFF_P_/D; 256 of 6695 endpoints miss, by 34.81 ns in all
   figures: setup_slack_ns=-0.17901 hold_slack_ns=0.10717

   dtsp_top_100mhz
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst trunk_hop_0/X 9 (at most 8)
   fail setup/func/slow_1p08V_125C: -0.26812 ns (at least 0), u_cal_store.u_offset_0.u_macro/A_DOUT[60] to u_cal_store.capture_0[60]$_DFF_P_/D; 128 of 5823 endpoints miss, by 18.53 ns in all
   fail min_period/func/slow_1p08V_125C: -0.25799 ns (at least 0), u_slice_0/clk_core; 4 of 4 endpoints miss, by 1.032 ns in all
   figures: setup_slack_ns=-0.26812 hold_slack_ns=0.12731

The slice's minimum period at the top is its own bank read seen through its
timing view. The fanout fault is the trunk's first hop, which drove the next
hop, slice 0's entry and seven taps of channel 0 once that channel's free
sinks took a fifth tap.

4. Findings
===========

Only the SRAM reads miss at 10 ns. A read takes 9.48 ns from the macro's clock
to ``A_DOUT`` at the slow corner, with 5% derate, and the capture flop's setup
of 0.32 ns and the uncertainty of 0.30 ns leave no room in one cycle. The
design review of the grade (rows G1 to G3) found that an advance of the
macros' clock pins, set against their own capture flops, would need at least
0.25 ns and would take the skew over all core sinks to about 0.64 ns of the
0.7 ns bound on this tree, while the 0.40 ns of the first grade plan would
break it. The reads were therefore made two-cycle reads in run r22, which
costs no clock skew. The divider and the correlation legs are met by the flow,
so the 16-stage divider that the first grade plan named was not made.
