==============================
r09: top route and scan chains
==============================

1. Overflow in the channels
===========================

With the slice's global-route cuts, the top's global route ended with edges
over their cut capacity at the mouths of the channels, where the corridor
meets them:

.. code-block:: text

   [INFO GRT-9010] 530 gcell edges exceed the adjusted capacity by 911 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (4420.8, 648.0) (4449.6, 676.8) um: 115% of what detailed routing can fill
   violation type: Vertical congestion
       srcs: ... net:corr_data_q\[2\]\[24\] ... net:trunk_hop_2_net net:u_solve.stokes_1\[0\] ...
       comment: capacity:12 usage:21 congestion:9

Each channel holds its repeaters, transport flops, trunk hop, pads, taps,
gate copy and the diodes at the slice pins in 32.6 um. Some of the solve
logic that adds the correlation words (``u_solve.stokes_1``) was also placed
in channel 2, beside its transport flops. Cuts were tried on the same
database, with the count of congestion report entries:

================================================  ==============
Cuts (Metal2, Metal3, Metal4, Metal5, TopMetal1)  Edges over
================================================  ==============
0.30, 0.30, 0.10, 0.10, 0.00                      33
0.20, 0.20, 0.05, 0.05, 0.00                      10
0.10, 0.10, 0.00, 0.00, 0.00                      0, then 2
0.00, 0.00, 0.00, 0.00, 0.00                      0
0.00, 0.00, 0.00, 0.20, 0.00                      0
================================================  ==============

The 0.1 cuts passed on one placement and left two edges over on the next.
With no cut at all, the global route filled the Metal5 corridor over the
slices, and the detailed router stopped with 52 shorts there:

.. code-block:: text

   [WARNING DRT-9910] 52 violations are left after 11 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over u_slice_2)

The top now keeps a cut of 0.2 on Metal5 alone. Its route has no edge over
capacity, and the detailed router closed it in about 11 minutes, against 2.5
minutes with the slice's cuts.

2. Chains between clocks
========================

The first chains were cut from one list of all top flops, clk_core first,
then clk_host and clk_ring, so two chains passed from one clock to the next
through a lockup latch, and the last chain ended on a clk_ring flop.
Sign-off's functional mode times the scan input of every flop (the kit's
scan flops have no condition on their SCD checks), and times clk_core against
clk_host as synchronous, so the latch's path read an edge pair a few ps
apart:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -4.8973 ns (at least 0), scan_lockup_0/Q to u_host_out.host_data[0]$_DFFE_PN0P_/SCD

Two other orders were tried. Three chains on clk_core and one on clk_host and
clk_ring (835, 835, 835 and 270 flops) put a clk_ring flop at the end of a
chain, whose scan output the constraints time against clk_core; the flow read
-0.693 ns of hold there on one placement, and that placement did not route
clean either. The chains are now four of 693 and 694 flops, and the clk_host
and clk_ring flops lie in the middle of the last one, so that every chain
begins and ends on a clk_core flop, as the constraints assume. That takes
three lockup latches (clk_core to clk_host, clk_host to clk_ring, clk_ring to
clk_core). The path from clk_core into clk_host still fails the functional
mode as above, and can only be cleared by an exception in the functional
constraints, which are not part of the layout flow.

The flow's constraints keep only the hold check on the scan data pins, since
shift setup is sign-off's shift mode's to judge.

3. Figures
==========

The table below gives the routed top of r09, with the cuts of section 1 and
the first chains, and that of r10 with the final chains. Both reached the
GDS.

=======================================  ===========  ===========
Figure                                   r09          r10
=======================================  ===========  ===========
Edges over capacity after global route   0            0
Router violations after routing          0            0
Detailed route calls                     1            3
Sign-off setup WNS, func, slow (ns)      -4.897       -4.946
Sign-off hold WNS, fast (ns)             0.065        0.071
Lockup latches                           2            3
Chain lengths (flops)                    693 to 694   693 to 694
=======================================  ===========  ===========

4. Not checked
==============

The solve logic placed in channel 2 was not fenced back into the top region.
The chains were not flushed in simulation, and no lockup latch was checked in
shift mode beyond sign-off's slack check. The router closed the top only on
its third call on this placement; another placement left 55 shorts on Metal5
over the slices after three calls.
