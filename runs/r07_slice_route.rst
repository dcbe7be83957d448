=====================================
r07: slice scan, clock tree and route
=====================================

1. Inputs
=========

The slice was taken from synthesis to a routed and filled GDS by the new
stages: scan flops after the floorplan, four chains stitched by location
after the first global placement, the tree below ``u_region_gate`` with the
gate moved to the clock pin, repair behind the tree with both corners loaded,
global and detailed route, antennas, fill and the GDS merge. The flow times
the functional constraints with ``scan_en`` and ``test_mode`` left free
(``constraints/dtsp_slice.flow.sdc``).

2. Port buffers
===============

The first routed slice met every slack of sign-off's slack check but failed
its electrical check:

.. code-block:: text

   fail port_buffers: 56 ports meet logic with no buffer or pad between: acq_code, acq_comp, acq_data[0], acq_data[10], acq_data[11] and 51 more

The flow had no step that buffers ports. Detailed placement now runs
``buffer_ports`` on inputs and outputs before its repair, and the clock port is
left to the tree. The next run passed the electrical check, and setup rose by
0.43 ns, since the input registers no longer load the ports' long wires.

3. Overflow
===========

With the global-route cuts of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
one to five gcell edges in the band stayed over their cut capacity by one
track each:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:11 usage:12 congestion:1
       bbox = (756.0000, 864.0000) - (763.2000, 871.2000) on Layer -

The detailed router closed that route without a violation, but no overflow
is allowed ahead of it. A cut of 0.3 on Metal2 and Metal3, 0.1 on Metal4 and
Metal5 and none on TopMetal1 left no edge over capacity, and the route stage
now stops on any entry in the congestion report.

4. Figures
==========

The table below compares the first routed slice with the run that has port
buffers and the new cuts. Flow figures are on extracted wires, setup at the
slow corner and hold at the fast corner.

===============================  ===========  ===========
Figure                           First        Buffered
===============================  ===========  ===========
Cells                            10,027       10,026
Cell area (um2)                  284,899      285,570
Setup WNS, flow (ns)             1.123        1.553
Hold WNS, flow (ns)              0.055        0.070
Setup WNS, sign-off (ns)         not run      1.576
Hold WNS, sign-off (ns)          not run      0.065
Edges over capacity              5            0
Router violations                0            0
Port buffers missing             56           0
===============================  ===========  ===========

The flow read setup within 25 ps and hold within 12 ps of sign-off's slack
check.

5. Not checked
==============

The router leaves 995 markers out of its count: the supply vias of the
TopMetal1 straps that pass through the Metal5 corridor blockage. Sign-off's
routing, drc and lvs checks were not run, nor were the chains flushed in
simulation.
