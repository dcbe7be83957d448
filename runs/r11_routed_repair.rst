=======================================
r11: limits on routed wires and new RTL
=======================================

1. Cause
========

A rebuild of the top after r10, on RTL that had changed meanwhile, placed the
top differently and failed sign-off's electrical check on two pins that the
estimates had met:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst output7291/A 2.717 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4999/X 686.3 fF (at most 600)

The flow's own final report showed the load and also a fanout of 10 on a
buffer that timing repair had added, against the limit of 8. Both nets run
across the strip, and their routes were longer than their estimates.

2. Fix
======

Three ways were tried on the top, each judged at global route:

======================================================  =====================
Change                                                  Edges over capacity
======================================================  =====================
20% of each slew and load limit kept in hand in repair  17
placement driven by routes as well as timing            86 (no change)
solve unit's registers held to the top region           placement refused
                                                        (GPL-0301)
======================================================  =====================

The margins added buffers in channel 2, whose mouth below the band already
carries some of the solve logic, and the region left too little room outside
it for the other cells. None was kept. The top is now repaired once more on
extracted wires after its detailed route (``repair_routed_timing``, with a
hold margin of 0.05 ns), and routed again. The slice, which met every limit,
is left as it was. The detailed router on the new top placement needed more
than three calls (57, 52 and 16 violations), so up to five calls are now
made.

3. Figures
==========

The table below compares the rebuilt top before the fix with the run that
ends this record (both on the RTL of that day, flow figures on extracted
wires). The slice of this run passed sign-off's slack and electrical checks
(setup 1.563 ns, hold 0.083 ns).

=========================================  ===========  ===========
Figure (top)                               Before       After
=========================================  ===========  ===========
Cells                                      19,600       19,111
Cell area (um2)                            345,514      341,200
Flow setup WNS, slow (ns)                  0.872        0.810
Flow hold WNS, fast (ns)                   0.057        0.060
Sign-off electrical, pins over             2            0
Sign-off setup, func, slow (ns)            -3.601       -3.578
Sign-off hold, fast (ns)                   0.047        0.067
Sign-off setup, shift, slow (ns)           n/r          18.947
Detailed route calls                       1            4, then 1
=========================================  ===========  ===========

Three endpoints now miss setup in sign-off's functional mode at the slow
corner: the two lockup latches into clk_host (-3.578 ns) and into clk_core
(-0.184 ns), which need the exception of r10, and the scan input
``scan_in[8]`` into ``u_slice_2`` (-0.142 ns), which the flow read as met
(its worst setup slack was 0.810 ns). The flow extracts with the nominal
rules at every corner, where sign-off takes the maximum ones at the slow
corner, which is the likely cause on the 4.4 mm of this net. It was not
traced further.

4. Not checked
==============

The channels are still the top's tightest area for routing. A fence for the
solve logic that leaves the channels to the transport flops and repeaters was
not found in the time.
