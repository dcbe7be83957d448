=====================================
r02: timing views of the placed slice
=====================================

1. Cause
========

The top's first placement against the slice's views, under provisional
constraints with the specification's clocks, missed setup by 27.6 ns at a
slice input pin whose setup in the view was 32 ns:

.. code-block:: text

   11.411 ^ u_slice_3/clk_core (dtsp_slice)
  -32.111  -20.700   library setup time
  -27.554   slack (VIOLATED)

The view also gave the slice a least period of 82.7 ns, where the placed slice
itself times at 10.1 ns. Two things were found. The placed slice has no clock
tree, so the gated clock net drives some 3,000 flops unbuffered and its delay
enters every clock arc of the view. And the flops' clear arcs carry paths from
``rst_core_n`` through the correlator's adders into the view's reset setup.

2. Fix
======

The view stage (``flow/abstract.tcl``) disables the clear arcs of the flops,
since every reset is released through a synchronizer, and builds a trial clock
tree in its own session before the views are written. The tree is not saved.
The routing blockages of the abstract are drawn after the views, since they
bend the wire estimates. The table below gives the slow view before and after.

==============================  ===========  ===========
Figure of the slow view         Before       After
==============================  ===========  ===========
Least period, ``clk_core``      82.68 ns     9.99 ns
Setup of ``rst_core_n``         32.03 ns     1.68 ns
Clock tree path, late           none         1.35 to 1.42 ns
Top setup WNS after placement   -27.554 ns   -19.481 ns
==============================  ===========  ===========

3. Not checked
==============

The view rests on a trial tree built with the tree builder's defaults and a
fan-out of 8 at the leaves. It is an estimate until the slice's own clock tree
stage exists. The fast view is written in a session of its own, as the views
of both corners in one session would mix the corners.
