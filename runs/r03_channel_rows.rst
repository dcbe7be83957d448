===================================
r03: channels too narrow for a flop
===================================

1. Cause
========

After r02 the top still missed setup by 19.5 ns. The transport flops of the
far slice and the buffers of the long nets had been placed beside the slices
by global placement, then moved by legalisation into the top region, up to
4,965 um. The moves were read from the DEF of both stages; the largest was:

.. code-block:: text

   corr_data_q[3][28]$_DFF_P_   global (6050.88, 732.38)   legal (1126.08, 725.76)

The rows were cut 10 um back from every block, which left 12.48 um of row in
each 32.64 um channel. A flop (``sg13g2_dfrbpq_1``) is 12.96 um wide, so no
flop fitted in a channel, and the nets over the slices had nowhere to pick up
a repeater.

2. Fix
======

Three changes, all in the floorplan and placement scripts:

- The rows are cut at the slices' own halo of 2 um (``block_halo``), and the
  offset macros keep their 10 um halo as a ring of placement blockages, which
  leaves 28.6 um of row in each channel.
- Nothing but the block halo lies east of the last slice, so no row is left
  there without a strap.
- Before repair, every signal net that crosses a slice gets a repeater
  (``sg13g2_buf_8``) in each channel that it passes, driving all that lies
  beyond. Nets into the slices are also kept to Metal5, the corridor layer,
  for routing and for the wire estimate.

The table below gives the top's placement with the provisional constraints
before and after these changes.

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Setup WNS (ns)                  -19.481      0.830
Setup TNS (ns)                  -693.1       0.0
Largest legalisation move (um)  4,964.9      816.9
==============================  ===========  ===========

3. Not checked
==============

The repeaters are timed on estimated wires only. Their spacing follows the
slice pitch of 1,641.6 um, which has not been checked against the slew limit
on routed Metal5. Moves of up to 800 um remain in legalisation and have not
been traced to their cells.
