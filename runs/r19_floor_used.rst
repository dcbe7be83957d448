=================================================
r19: STATUS.FLOOR_USED as a metal-only change
=================================================

1. Change
=========

Release 1.2 adds STATUS bit 12, FLOOR_USED, a sticky bit that a START sets
when its copied SHOT_PERIOD is at or below the period floor (Melfort-DTSP
Interface, sections 6.2 and 6.3). The RTL, bench and model change is the patch
``eco/floor_used.patch``, applied by ``make eco-source`` to a copy under
``build/dtsp_top_eco/source``. ``rtl/`` and the layout of release 1.1 stay as
they are. The slice is not touched.

The change was made on the routed top of release 1.1 (``build/dtsp_top/7_final.odb``,
byte for byte that of r17 and r18). ``eco/floor_used.py`` found every term
of the change as a net of that netlist by its logic function, evaluated with
the cells' Liberty functions on 4,096 register states drawn to reach each case
of the terms, and took the spares of the nearest group with a free load on
each net. ``flow/metal_change.tcl`` cut the spares' inputs from their tie nets,
wired them in, destroyed the wires of the touched nets and routed them again
in an incremental global route and a detailed route that loads every sound
wire without routing it anew. The stage compares every instance's master,
place and orientation before and after. The log's summary lines are given
below.

.. code-block:: text

   floor_used: term floor_start: 3 nets _10213_(4) !_10217_(5) !_10244_(4)
   floor_used: term status_clear: 1 nets _10894_(4)
   floor_used: term execute: 8 nets _01332_(5) !_01333_(5) _01334_(6) !_01358_(7) _01494_(3) !_01513_(8) !net35813(4) net35817(5)
   floor_used: term status_address: 2 nets !_01488_(4) _01539_(6)
   floor_used: 6 spares used, 1 pin rewired, clock clknet_leaf_14_trunk_tap_16_net, reset net36436
   metal_change: 73747 cells as before, 17 nets routed again
   spares: 390 spare cells as placed and wired
   final: 0 antenna violations

Release 1.1 draws no metal fill, so the change refills nothing: its filler
cells, the only fill of the layout, are front-end cells and stay as placed.

The six spares used, all of group 5 beside the register file, are given below
with the farthest cell of the logic that each one joins.

=====================  ================  ===========  ===================================  ========
Spare                  Role              Place (um)   Joins (farthest)                     Distance
=====================  ================  ===========  ===================================  ========
``spare_g05_dfrbp_0``  FLOOR_USED flop   491, 937     ``load_slew36436`` (reset)           31.0 um
``spare_g05_nand2_0``  clear term        495, 934     ``fanout35533`` (write data bit 12)  106.0 um
``spare_g05_a21oi_0``  next state        501, 934     ``_20957_`` (set term)               425.0 um
``spare_g05_inv_0``    next state        491, 934     group 5 only                         0.0 um
``spare_g05_nor2_0``   STATUS read       498, 934     ``fanout35813`` (not execute)        91.0 um
``spare_g05_mux2_0``   answer bit 12     505, 934     ``u_regfile.ack_data[12]``           106.5 um
=====================  ================  ===========  ===================================  ========

The flop's next state is the set term, or its own state where no STATUS write
of bit 12 clears it, built from the NAND2, the AOI and the inverter as the
synthesized sticky bits of release 1.1 are. The answer's flop ``u_regfile.ack_data[12]``
is the one cell of release 1.1 whose input was moved: its ``D`` now takes the
MUX2, which passes the old next state (net ``_01725_``) except where a STATUS
access executes. The 17 nets routed again are the five terms and the old
next state, the clock leaf and reset net of the flop, write data bit 12, the
six new nets and the three tie nets of group 5. The clock leaf
``clknet_leaf_14_trunk_tap_16_net`` clocks ``done_flag``, ``start_ignored``
and ``profile_cut_flag`` and now the new flop. The reset net of those two
bits already drove 8 loads, so the flop takes ``done_flag``'s (``net36436``),
which now drives 8.

2. Sign-off
===========

``signoff run signoff/dtsp_top_eco.toml --record`` ran for 29 minutes and
recorded the change's figures in ``runs/signoff.csv``. The configuration takes
the top's locked limits unchanged and adds a ``[frozen]`` table against the
DEF of release 1.1, and the patched RTL synthesized again is the reference of
its equivalence check. Lines from its report are given below.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 281 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 1583 s
   PASS  rtl          7 of 7 items passed, 1672 s
           note: not a full proof: 22 of 9058 compare points rest on 20000 random cycles (u_solve.denominator_5[10], ...)
   PASS  gatesim      24 of 24 items passed, 910 s
   PASS  mutants      2 of 2 items passed, 1676 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        8 of 8 items passed, 0 s
           note: nets_rerouted = 17, with no bound
   SIGNOFF PASS dtsp_top_eco: 31 passed; not applicable: rebuilt, faults, record

The frozen check compared the placement, base layers, pins, pin order,
outline, ports and clock tree with release 1.1, and the layers of the chip's
grid (TopMetal2, TopVia2). The new flop is the one change of the clock tree,
and the one that ``except`` allows. The goals hold 0 cells added, removed,
moved and resized. The mutant check drew the survivors of release 1.1 again
(top 4, 11 and 27).

3. Own checks
=============

``make eco-checks`` ran every own check of the top on the change's final
database with sign-off's parasitics, the patched RTL and bench, and the slice
of release 1.1, and then the register file's bench, the front-end comparison,
the mutants of the new logic and the timing of the new endpoints.

.. code-block:: text

   gated_flops: PASS, 95.0% behind regional gates (at least 85%), 239 ungated (at most 1000)
   trunk_report: PASS, insertion at most 5.1 ns, skew at most 0.7 ns, entry spread at most 0.3 ns, every enable path met
   flat_timing: PASS, no negative slack in func, shift at slow, fast
   slow    setup       6.878  spare_g05_dfrbp_0/D, from u_regfile.trig_delay[6]$_DFFE_PP0P_/Q
   fast    hold        0.171  spare_g05_dfrbp_0/D, from spare_g05_dfrbp_0/Q
   slow    setup       6.844  u_regfile.ack_data[12]$_DFFE_PP_/D, from u_ring_node.address[12]$_DFFE_PP_/Q
   fast    hold        0.146  u_regfile.ack_data[12]$_DFFE_PP_/D, from spare_g05_dfrbp_0/Q
   idle_power: PASS, 11.5% at most 15%
   spare_report: PASS dtsp_top: 42 groups, 390 spares (6 used), farthest cell 142.0 um from a group, farthest free clock load 130.6 um from a flop's group
   check_frontend: PASS, 10 layers identical
   eco_mutants: PASS, 11 mutants killed and 1 equivalent survived as listed, 90 s (build/eco_mutants/run)

Every other own check passed as well (reset check, scan shift, TopMetal2
spacing, bus and bank reports), and so did the hand-off views of the change
(``make eco-views``), each read back, the GDS within its outline and the pin
order unchanged. The front-end comparison XORed Activ, GatPoly, Cont, pSD,
NWell, the boundary and recognition layers and the labels of both top GDS
files in 2.5 minutes. The idle power ratio stays at 11.5% (2.661 mW idle
against 23.100 mW in acquisition, the same to the microwatt as release 1.1).

4. Figures
==========

The table below compares release 1.1 (r17) with the change. Timing is read
with sign-off's parasitics, the new flop's figures from ``make eco-timing``.

===========================================  ===================  ====================
Figure                                       Release 1.1 (r17)    Change (r19)
===========================================  ===================  ====================
Top setup, sign-off (slow)                   +1.372 ns            +1.372 ns
Top hold, sign-off (fast)                    +0.110 ns            +0.110 ns
Flat setup, func (slow)                      +1.303 ns            +1.303 ns
Flat hold, func (fast)                       +0.073 ns            +0.073 ns
New flop, setup (slow) and hold (fast)       --                   +6.878 ns, +0.171 ns
Answer bit 12, setup (slow) and hold (fast)  n/r                  +6.844 ns, +0.146 ns
Static IR drop, VDD and VSS                  0.155%, 0.078%       0.155%, 0.078%
Core flops behind regional gates             95.0% (238 ungated)  95.0% (239 ungated)
Trunk insertion, skew (slow)                 2.716 ns, 0.217 ns   2.716 ns, 0.217 ns
Tightest enable setup (slow)                 +5.957 ns            +5.957 ns
Power on the workload (typical)              42.04 mW             42.04 mW
Cells, nets routed again                     20,319               20,319, 17 nets
===========================================  ===================  ====================

5. Not run
==========

The kit's extra design rules were not run in this run (``[decks]
extra_rules = false``, as for every routine run of the top). They ran once on
the change's GDS afterwards (run r20, section 3). A set and a clear
of FLOOR_USED in one cycle cannot come from the ports, so it is driven by the
register file's own bench on the patched RTL only, never on a netlist. The new
flop is outside every scan chain.
