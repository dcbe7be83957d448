===============================
r01: tie cells of the SRAM pins
===============================

1. Cause
========

Each SRAM ties 209 pins (``A_BM`` high, the BIST inputs and ``A_DLY`` as the
wrapper sets them), so the slice's netlist came with two tie nets of several
hundred loads. Repair at placement put 836 buffers behind the tie cells, one
for each tied pin of the four banks. The buffers carry no function and stretch
tie nets along the macro edges.

2. Fix
======

The floorplan stage now gives every tied pin its own tie cell beside it
(``repair_tie_fanout`` with a separation of 1 um, cells from
``flow/settings/common.tcl``). The table below compares the slice placed with
the project's constraints before and after the change.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
Placed cells           8,028        8,449
Cell area (um2)        197,898      201,816
Tie cells              2            1,476
Setup WNS (ns)         1.561        1.744
=====================  ===========  ===========

3. Not checked
==============

Antenna rules on the tie cells and their short nets are not looked at before
routing.
