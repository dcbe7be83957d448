====================================================
r26: release 2.0's extra design rules and power
====================================================

1. Extra design rules on the top GDS
====================================

The top GDS of release 2.0 was built again in the release run r24 and came out
byte-identical to that of r23 (SHA-256 beginning with 1821643f). A copy of that
GDS was checked with a copy of ``signoff/dtsp_top.toml`` whose common file sets
``[decks] extra_rules = true``, with ``--only drc`` and a folder of its own.

.. code-block:: text

   signoff run dtsp_top20_extra.toml --only drc --out build/extra_drc_20   (211 minutes)
   ERROR drc          2 of 3 items passed, 12630 s
           error run: klayout exited with -9: no output; see .../drc/extra4.log
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
   SIGNOFF FAIL dtsp_top20_extra (not signed off): 0 passed; failed: drc

The run gave no verdict on the rules. Three of the deck's processes were
stopped by the kernel for lack of memory in its first hour, while the
layouts and power runs of the recovery (r27) ran beside it on the 47 GB
machine, one of them that of the extra rules' fifth part. The main part ran to
its end in 177 minutes.

The main part's report holds 16,384 markers, all of rule ``metal1_pin_Offgrid``
of the deck's off-grid table, from x = 1,160.6 um to 7,671.4 um. A sample of
300 of them was traced in the GDS: each lies on a Metal1 pin shape of the
kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, which the kit draws 1 nm off the
5 nm grid inside its own macro (for example the box from 1 to 601 nm in x of
its ``VDD!`` pin). None lies on a shape of the project's layout, and the kit's
macro is not the project's to change. The runs of releases 1.1 and 1.2 (r17,
r20) show no such marker, so which part of the deck or of the GDS merge
changed was not settled. The count of 16,384 looks like the report's limit,
so the full count is not known.

The run is therefore open for release 2.0. It must be made again alone on the
machine, with the rules' verdict on the kit's off-grid pins read from the
sign-off report.

2. Power breakdown
==================

``make power-breakdown`` with ``POWER_BUILD`` set to the build of r24 and
``POWER_COMMIT=be94c23`` gave the tables of release 2.0 at both grades
(Melfort-DTSP Power). Its whole-workload runs reproduce the sign-off's
``power_mw`` exactly at both levels and grades, and each phase's groups add up
to its run's figure. The rows that the recovery of r27 starts from are given
below, at 100 MHz.

====================================  =========  ===========  =======  =======
Row, 100 MHz (mW)                     Idle       Acquisition  Decode   Whole
====================================  =========  ===========  =======  =======
slice, flop clock pins                0          13.291       12.760   7.193
slice, tree buffers and wires         0          3.866        3.866    2.107
slice, ``u_golay_corr``               0.002      10.635       13.594   6.133
slice, total                          0.040      21.386       24.559   10.669
top, trunk                            1.360      1.360        1.360    1.360
top, own cells                        3.808      5.427        18.613   6.969
====================================  =========  ===========  =======  =======

The breakdown also found that the sign-off's SRAM power is about a quarter of
the Liberty energy of the reads and writes that the banks make: 3.40 mW for
the slice's banks in the acquisition window, against 13.86 mW from the counted
accesses at the ``A_CLK`` energy. The sign-off's figure is what the goals are
read against, and the document marks the access figure as an estimate.
