=====================================
r12: slice outline and whole sign-off
=====================================

1. Cause
========

The slice of r10 and r11 routed clean, but its cells took 68% of its band
against the specification's 52%. The outline had been derived from the
synthesized area times 1.15, the growth measured at the first placement,
before the scan flops were swapped in. The routed slice of r11 holds
285,570 um2 of cells against 186,048 um2 from synthesis, a growth of 1.54.

2. Fix
======

The growth in ``flow/settings/dtsp_slice.tcl`` is now the measured 1.54. The
band grew from 256.4 to 343.3 um, the slice from 1,608.96 x 1,549.80 um to
1,608.96 x 1,636.74 um, and the strip from 4.89:1 to 4.63:1.

The table below compares the two outlines.

==========================  ==============  ==============
Figure                      r11             r12
==========================  ==============  ==============
Band height (um)            256.4           343.3
Slice utilization           68.0%           51.7%
Strip aspect ratio          4.89:1          4.63:1
Flow setup WNS, slow (ns)   1.515           1.514
Flow hold WNS, fast (ns)    0.076           0.076
==========================  ==============  ==============

3. Whole sign-off run
=====================

The slice's first whole run (``signoff run signoff/dtsp_slice.toml``, 17
minutes on 15 cores) passed every check apart from the items then still on
the pending list, mutants and the record. Lines from its report:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   FAIL  drc          3 of 4 items passed     (a pending row with nothing under it)
   FAIL  lvs          10 of 11 items passed   (a pending row with nothing under it)

Its main figures: setup slack 1.563 ns (func, slow), hold slack 0.083 ns
(func, fast), clock latency 1.06 ns and skew 0.046 ns at the slow corner,
power 8.63 mW on the workload, static IR drop 0.03% with every TopMetal1 pin
shape fed, 10,192 placed cells, no DRC or router violation.

A run just before it, on the same RTL but the earlier outline, failed
gatesim: the retention run of the bench tripped the top's lockstep assertion
while scan shift moved the slice netlist's flops. The assertion and the
slice's bank assertions now hold in functional mode only.

4. Not checked
==============

The five mutant survivors are named in the pending list; none of them can be
seen by the bench, since each changes only the zero written behind a decode
read, the correlator input outside decode, a repeated read of the same bank
word, or the bank enable in scan shift. A second whole run on the same layout,
made with ``--record`` after the first run's folder had been emptied by
mistake, gave the same results: every check passes but mutants, with drc and
lvs clean, and it wrote ``runs/signoff.csv``.
