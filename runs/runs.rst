=================
Melfort-DTSP runs
=================

1. Table of runs
================

Each run below was made with ``make`` from the repository's flow. Timing is
the placed timing on estimated wires with ideal clocks: setup at the slow
corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C, the SRAM at
-55 C), both with 5% OCV and the specification's uncertainty. Overflow is the
final density overflow of global placement, as no level has been routed. No
run reached routing, so no DRC count exists yet. Area is the standard-cell
area of the level, without macros and blocks. A dash marks a figure that no
run produced, and n/r one that was not recorded.

The runs are listed in the order they were made.

=====  ==========  ===============  ==========  =========  ===========  ========  =====  ===========
Run    Level       Stage reached    Setup WNS   Setup TNS  Hold WNS     Overflow  DRC    Area (um2)
                                    (ns)        (ns)       (ns)
=====  ==========  ===============  ==========  =========  ===========  ========  =====  ===========
r01    dtsp_slice  detail place     1.639       0.000      -0.309       0.0993    --     220,417
r02    dtsp_top    detail place     -27.554     -861.402   -0.302       0.0997    --     255,685
r03    dtsp_top    detail place     0.830       0.000      -0.304       n/r       --     247,196
r04    dtsp_slice  detail place     1.744       0.000      -0.306       0.0984    --     201,816
r05    dtsp_top    detail place     0.267       0.000      -0.297       0.0985    --     261,139
r06    dtsp_top    detail place     0.698       0.000      -0.306       0.0999    --     261,301
=====  ==========  ===============  ==========  =========  ===========  ========  =====  ===========

Runs r01 to r03 used provisional constraints with the specification's clocks
and port delays of 5 ns, as the project's constraints did not exist yet. Runs
r04 to r06 used the project's constraints (``constraints/*.func.sdc``). The top
of r02, r03 and r05 was synthesized from a copy of its RTL with two local
corrections, named in the record of r04 to r06; r06 used the RTL as it stands.

2. Records
==========

The runs that decided something have a record of their own:

- r01: ``r01_tie_cells.rst``, one tie cell for each tied SRAM pin.
- r02: ``r02_slice_views.rst``, timing views of the placed slice.
- r03: ``r03_channel_rows.rst``, channels too narrow for a flop.
- r04 to r06: ``r04_first_placement.rst``, first placement of both levels and
  the floorplan figures derived from the first synthesis.
