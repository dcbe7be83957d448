==============================
r10: both levels routed to GDS
==============================

1. Inputs
=========

Both levels were built with ``make top-final`` from the current RTL, the
slice first, its four views next and the top last, with the flow of r07 to r09:
scan chains stitched by location, the slice's tree below its regional gate,
the top's trunk with taps by region, repair behind the trees with the slow and
fast corners loaded, routing, antennas, fill, the final DEF and the merged
GDS. Sign-off's slack and electrical checks were then run on each level.

2. Figures
==========

The table below gives the flow's figures on extracted wires and sign-off's
slack check for each level. Sign-off's worst setup at the top is the lockup
path of section 3; the next is 0.446 ns.

=================================  ===============  ===============
Figure                             dtsp_slice       dtsp_top
=================================  ===============  ===============
Cells (no fill)                    10,026           19,020
Cell area (um2)                    285,570          339,271
Scan flops, chains                 3,191, 4         2,775, 4
Chain lengths (flops)              797 to 798       693 to 694
Lockup latches                     0                3
Flow setup WNS, slow (ns)          1.553            1.182
Flow setup WNS, fast (ns)          3.706            4.480
Flow setup TNS (ns)                0.000            0.000
Flow hold WNS, slow (ns)           0.173            0.101
Flow hold WNS, fast (ns)           0.070            0.045
Sign-off setup, func, slow (ns)    1.570            -4.946
Sign-off setup, func, typ (ns)     3.365            -3.349
Sign-off setup, func, fast (ns)    3.787            -2.444
Sign-off hold, func, fast (ns)     0.062            0.071
Sign-off setup, shift, slow (ns)   16.521           19.148
Sign-off hold, shift, fast (ns)    0.108            0.071
Sign-off electrical                pass             pass
Edges over capacity, global route  0                0
Router violations                  0                0
Antenna violations (router's)      0                0
=================================  ===============  ===============

The slice's tree has a latency of 0.94 to 1.17 ns at the slow corner and 0.41
to 0.52 ns at the fast corner, from its clock pin. The top's trunk figures are
given in the Melfort-DTSP Specification, section 11.4: an insertion delay of
2.493 ns, a skew of 0.397 ns over all core sinks and a slice entry spread of
0.160 ns, all at the slow corner. The 20 chains of the block hold 693 to 798
flops.

3. Open points
==============

The lockup latch from clk_core into clk_host fails sign-off's functional mode:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -4.9461 ns (at least 0), scan_lockup_0/Q to u_host_out.host_data[1]$_DFFE_PN0P_/SCD

The path carries no data while ``scan_en`` is 0, but the kit's scan flops
check their scan input whatever the scan enable, and the functional mode
times the two asynchronous clocks as synchronous. It needs an exception
through the lockup latches in the top's functional constraints.

The slice's cells take 68% of its band (0.680 by the floorplan check, against
0.52 with a tolerance of 0.03), since the scan flops add 20 um2 each and the
floorplan was sized from the netlist without scan. The slice still routed
without a violation.

4. Not checked
==============

Sign-off's other checks (routing, drc, lvs, antenna, crossings, equivalence,
power) were not run. The kit's DRC deck and the stricter antenna deck were not
run on either GDS. The chains were not flushed in simulation. The router
leaves 995 markers of supply vias in the slice's corridor blockage out of its
count.
