=================
Melfort-DTSP runs
=================

1. Table of runs
================

Each run below was made with ``make`` from the repository's flow. Setup is
read at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V,
-40 C, the SRAM at -55 C), both with 5% OCV and the specification's
uncertainty. Up to r06 timing is the placed timing on estimated wires with
ideal clocks, and overflow is the final density overflow of global placement.
From r07 on, timing is read behind the built clock tree, on extracted wires
once a level is routed, and overflow counts the gcell edges over capacity
after global route. DRC counts the router's own violations after detailed
routing; the kit's DRC deck was not run. Area is the standard-cell area of the
level, without macros, blocks and fill. A dash marks a figure that no run
produced, and n/r one that was not recorded.

The runs are listed in the order they were made.

=====  ==============  ===============  ==========  =========  ===========  ========  =====  ===========
Run    Level           Stage reached    Setup WNS   Setup TNS  Hold WNS     Overflow  DRC    Area (um2)
                                        (ns)        (ns)       (ns)
=====  ==============  ===============  ==========  =========  ===========  ========  =====  ===========
r01    dtsp_slice      detail place     1.639       0.000      -0.309       0.0993    --     220,417
r02    dtsp_top        detail place     -27.554     -861.402   -0.302       0.0997    --     255,685
r03    dtsp_top        detail place     0.830       0.000      -0.304       n/r       --     247,196
r04    dtsp_slice      detail place     1.744       0.000      -0.306       0.0984    --     201,816
r05    dtsp_top        detail place     0.267       0.000      -0.297       0.0985    --     261,139
r06    dtsp_top        detail place     0.698       0.000      -0.306       0.0999    --     261,301
r07    dtsp_slice      GDS              1.553       0.000      0.070        0         0      285,570
r08    dtsp_top        clock tree       1.440       0.000      0.100        --        --     342,385
r09    dtsp_top        GDS              1.177       0.000      0.054        0         0      339,850
r10    dtsp_slice      GDS              1.553       0.000      0.070        0         0      285,570
r10    dtsp_top        GDS              1.182       0.000      0.045        0         0      339,271
r11    dtsp_slice      GDS              1.515       0.000      0.076        0         0      285,597
r11    dtsp_top        GDS              0.810       0.000      0.060        0         0      341,200
r12    dtsp_slice      sign-off         1.563       0.000      0.083        0         0      285,597
r13    dtsp_top        sign-off         -0.142      -0.142     0.067        0         0      341,200
r14    dtsp_slice      sign-off         1.562       0.000      0.089        0         0      285,592
r14    dtsp_top        sign-off         0.738       0.000      0.085        0         0      343,700
r15    dtsp_slice      sign-off         1.562       0.000      0.089        0         0      285,592
r15    dtsp_top        sign-off         1.286       0.000      0.130        0         0      359,643
r16    dtsp_slice      release          1.562       0.000      0.089        0         0      285,592
r16    dtsp_top        release          1.286       0.000      0.130        0         0      359,643
r17    dtsp_slice      sign-off         1.491       0.000      0.113        0         0      288,101
r17    dtsp_top        sign-off         1.372       0.000      0.110        0         0      365,500
r18    dtsp_slice      release          1.491       0.000      0.113        0         0      288,101
r18    dtsp_top        release          1.372       0.000      0.110        0         0      365,500
r19    dtsp_top        metal change     1.372       0.000      0.110        0         0      365,500
r20    dtsp_top        release          1.372       0.000      0.110        0         0      365,500
r21    dtsp_slice      sign-off slack   -0.179      -34.810    0.107        0         0      288,735
r21    dtsp_top        sign-off slack   -0.268      -18.530    0.127        0         0      366,200
r22    dtsp_slice      sign-off         1.628       0.000      0.096        0         0      296,068
r22    dtsp_top        sign-off         1.566       0.000      0.112        0         0      367,969
r23    dtsp_slice      GDS              1.003       0.000      0.087        0         0      295,448
r23    dtsp_top        GDS              1.017       0.000      0.113        0         0      368,164
r24    dtsp_slice      release          1.515       0.000      0.122        0         0      295,448
r24    dtsp_top        release          1.443       0.000      0.122        0         0      368,164
r27    dtsp_slice      sign-off         1.436       0.000      0.044        0         0      297,059
r27    dtsp_top        sign-off         1.315       0.000      0.104        0         0      367,538
r28    dtsp_slice      release          1.436       0.000      0.044        0         0      297,059
r28    dtsp_top        release          1.315       0.000      0.104        0         0      367,538
r29    dtsp_slice      release          1.436       0.000      0.044        0         0      297,059
r29    dtsp_top        release          1.403       0.000      0.127        0         0      366,685
r30    dtsp8k_slice    placed           0.956       0.000      --           --        --     278,692
r30    dtsp8k_top      placed           -0.084      -0.128     --           --        --     339,066
r30    dtsp8k_slice    sign-off         1.443       0.000      0.141        0         0      300,065
r30    dtsp8k_top      sign-off         1.392       0.000      0.127        0         0      374,948
r31    dtsp_top        sign-off         1.519       0.000      0.121        0         0      370,270
r31    dtsp8k_top      sign-off         1.263       0.000      0.125        0         0      375,525
=====  ==============  ===============  ==========  =========  ===========  ========  =====  ===========

Runs r01 to r03 used provisional constraints with the specification's clocks
and port delays of 5 ns, as the project's constraints did not exist yet. Runs
r04 to r06 used the project's constraints (``constraints/*.func.sdc``). The top
of r02, r03 and r05 was synthesized from a copy of its RTL with two local
corrections, named in the record of r04 to r06; r06 used the RTL as it stands.
From r07 on, the layout times the functional constraints with ``scan_en`` and
``test_mode`` left free (``constraints/*.flow.sdc``), and sign-off's slack
check was run on each routed level beside the flow.

From r21 on, the layout is built against the 100 MHz grade, and the figures
of the table are those of that grade: ``clk_core`` at 10.0 ns with 0.30 ns of
setup uncertainty. r21 and r22 give sign-off's slack check (TNS is its total
of missing slack), r23 the flow's final figures and r24 the release's whole
sign-off runs at 100 MHz. r27 and r28 give the whole sign-off runs at 100 MHz
of release 2.1's first layout, in the working tree and in the release's clean
checkout, and r29 those of release 2.1's layout with the top's spare groups
moved, in its clean checkout.

r30 is the first full pass of the 8,192-bin derivative (levels
``dtsp8k_slice`` and ``dtsp8k_top``): the placed rows give the flow's timing
at placement at 100 MHz with ideal clocks, and the sign-off rows the whole
sign-off runs at 100 MHz of its first routed layout.

r31 lays out the top of both designs again with the host output's count of
taken words, on the unchanged slices. Its rows give the whole sign-off runs at
100 MHz of the two new tops.

2. Records
==========

The runs that decided something have a record of their own:

- r01: ``r01_tie_cells.rst``, one tie cell for each tied SRAM pin.
- r02: ``r02_slice_views.rst``, timing views of the placed slice.
- r03: ``r03_channel_rows.rst``, channels too narrow for a flop.
- r04 to r06: ``r04_first_placement.rst``, first placement of both levels and
  the floorplan figures derived from the first synthesis.
- r07: ``r07_slice_route.rst``, scan, clock tree and route of the slice, port
  buffers and the global-route cuts.
- r08: ``r08_top_trunk.rst``, the clock trunk and the top's taps by region.
- r09: ``r09_top_route.rst``, the top's global-route cuts and its scan chains
  between clocks.
- r10: ``r10_both_routed.rst``, both levels routed to GDS, with sign-off's
  slack check beside the flow's figures.
- r11: ``r11_routed_repair.rst``, repair of the routed top on extracted
  wires, after changed RTL moved its placement.
- r12: ``r12_slice_signoff.rst``, the slice re-derived to 52% utilization and
  its first whole sign-off run.
- r13: ``r13_top_signoff.rst``, the top's first whole sign-off run.
- r14: ``r14_second_pass.rst``, the top's supply in one piece, the flow's
  timing brought to sign-off's, the scan shift simulation, the slice's own
  bench, the RTL freeze and both whole sign-off runs.
- r15: ``r15_strip_and_lanes.rst``, the strip at 4.5:1, the channels fenced
  and the nets over the slices on planned lanes, a top route at placement
  seeds 1 to 3, the extra design rules at the top and both whole sign-off
  runs.
- r16: ``r16_release.rst``, release 1.0 from a clean checkout: ``make
  signoff``, the release runs of both levels and CI.
- r17: ``r17_spares_and_outline.rst``, rows inside the outline, spare groups
  at both levels, ground straps in the channels, delay cells at the SRAM
  inputs, and both whole sign-off runs.
- r18: ``r18_release.rst``, release 1.1 from a clean checkout: ``make
  signoff``, the release runs of both levels and CI.
- r19: ``r19_floor_used.rst``, STATUS.FLOOR_USED as a metal-only change of
  the top on the spares of release 1.1, and its whole sign-off run.
- r20: ``r20_release.rst``, release 1.2 from a clean checkout: ``make
  signoff`` with the change, its release run, the extra design rules on the
  change's GDS, the mutant proofs and CI.
- r21: ``r21_grade_baseline.rst``, the RTL with FLOOR_USED folded in, laid
  out at 100 MHz with the flow of release 1.2, and the paths that miss.
- r22 and r23: ``r22_two_cycle_reads.rst``, two-cycle SRAM reads, sign-off
  at both grades, and the slice's outline held to release 1.2.
- r24: ``r24_release.rst``, release 2.0 from a clean checkout: ``make
  signoff`` at both grades with the records, the release runs of all four
  configurations and CI.
- r25: ``r25_flat_gap.rst``, the gap between flat timing and the top's
  sign-off on the divider (design review row G6), on the stored builds of
  releases 1.2 and 2.0. It built no layout and has no row in the table.
- r26: ``r26_release_20_items.rst``, release 2.0's open items: the kit's
  extra design rules on its top GDS, which ended without a verdict, and its
  power breakdown, the before column of release 2.1. It built no layout.
- r27: ``r27_power_recovery.rst``, the power recovery at 100 MHz: local gates,
  delay cells as pads and smaller top trees, judged on the placed layout by
  the idle share, and the working tree's whole sign-off at 100 MHz.
- r28: ``r28_release.rst``, release 2.1 from a clean checkout: ``make
  signoff`` at both grades with the records, the release runs of all four
  configurations, the power breakdown after, the extra design rules and CI.
- r29: ``r29_release.rst``, release 2.1 with the top's spare groups beside
  the trunk's height: ``make signoff`` at both grades with the records, the
  release runs of all four configurations, the power breakdown after, the
  extra design rules on the top GDS of releases 2.0 and 2.1, the top's excepted
  endpoints and CI.
- r30: ``r30_dtsp8k_first_pass.rst``, the first full pass of the 8,192-bin
  derivative: its placement, the whole sign-off runs of its four
  configurations, the slice's mutant draw and its better test, the RTL freeze
  and outline, every own check and the power breakdown at both grades, and the
  16,384-bin design rebuilt byte for byte.
- r31: ``r31_profile_cut.rst``, PROFILE_CUT from the count of words the host
  took, the bench's cases at a profile's last word, the register proof
  without a waiver, the trunk's gate copies, and the whole sign-off runs of
  all eight configurations of both designs with both new tops.
