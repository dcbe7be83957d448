=============================
r08: top clock trunk and taps
=============================

1. First trunk
==============

The first trunk stage built the chain of hops along the band, padded the
slice branches and hung every other ``clk_core`` sink of the top on one tap
in the top region. The tree builder then built the top's trees on that tap
and behind each clock gate. The slice entries met their spread, but the
top's own sinks did not:

.. code-block:: text

   Clock net "trunk_top_tap_net" has 241 sinks.   Latency 1952.9 - 1972.5 ps
   Clock net "_00302_" has 1748 sinks.           Latency 2329.0 - 2392.2 ps
   slow u_solve      n= 904 min 5.466 max 5.532
   slow corr_data_q  n= 152 min 5.479 max 5.527
   slow u_slice_0/clk_core  1.288

2. Cause
========

Both trees spanned the strip. The tap's tree reached the bin transport flops
in all four channels, up to 6 mm from the tap, and ``u_solve_gate`` in the top
region clocked the correlation transport flops of every channel, so its tree
(``_00302_``) had to run the same length and balance the whole solve region
to its farthest flop. The solve region's flops saw their clock 5.5 ns after
the port edge, over the limit of 5.1 ns, while the slice sinks saw theirs at
about 2.4 ns, a skew of 4.6 ns.

3. Fix
======

The top's sinks are now grouped by region (top region or channel) and by the
clock gate ahead of them, and each group has its own tap: the top region's on
the root, a channel's on its hop. A gate whose loads lie in several regions is
copied into each further region with the same enable and test enable. The
solve gate got a copy in each channel and the conditioner's gate one in the
top region. Once the trees stand, each tap is padded until its group's mean
arrival meets the slice sinks' (slice entry plus the slice's own latency of
1.20 ns at the slow corner).

4. Figures
==========

The table below gives the trunk figures on estimated wires after the tree,
before and after the change.

========================================  ===========  ===========
Figure (slow corner)                      One tap      Region taps
========================================  ===========  ===========
Insertion delay, port to core sink (ns)   5.532        2.447
Skew over core sinks (ns)                 4.586        0.140
Slice entry spread (ns)                   0.09         0.08
Setup WNS (ns)                            0.049        1.440
Hold WNS (ns)                             0.109        0.100
Cells                                     20,979       18,794
========================================  ===========  ===========

The entry spread was first balanced at the slow corner alone and then read
0.28 ns at the fast corner, since the pads scale with the corner and the wire
does not. Pads now go to the earliest entry of the corner with the wider
spread, with the wire rule set first, which gave 0.09 ns (slow) and 0.14 ns
(fast) on estimated wires.

5. Not checked
==============

The copied gates are proved only by sign-off's equivalence check, which was
not run. The enable nets to the copies in the far channels run up to 6 mm and
are timed, not simulated.
