# Melfort-DTSP

Melfort-DTSP is the trace processor of a Raman distributed temperature sensing
interrogator, built as one hard block on IHP SG13G2. It fires the laser with a
64-bit Golay complementary pair, accumulates the anti-Stokes and Stokes
returns of up to 16,384 shots in four slices, decodes each trace with a fast
Golay correlator, solves for temperature and streams one 16-bit result per
bin to the host. The block has two levels: `dtsp_slice`, hardened once and
placed four times, and `dtsp_top`, which adds the conditioner, sequencer,
register ring, solve unit and host output with 18 SRAM macros in all. One
layout serves two speed grades, given below. The same source tree builds a
derivative with 8,192 bins for fiber up to 10 km, `dtsp8k` (levels
`dtsp8k_slice` and `dtsp8k_top`, `make DESIGN=dtsp8k`), which is described
in its own section below and is not yet released.

| Grade | Converter | `clk_core` | Setup uncertainty | Bin | Fiber in 16,384 bins |
|---|---|---|---|---|---|
| 85 MHz | 170 MS/s | 11.764 ns | 0.353 ns | 1.2 m | 19.7 km |
| 100 MHz | 200 MS/s | 10.0 ns | 0.30 ns | 1.0 m | 16.4 km |

Everything else is the same at both grades: `clk_host` at 20 ns, `clk_ring` at
40 ns, scan shift at 50 ns, every port budget, the cell ceilings, the IR-drop
limit and the outline. Firmware sees the same register map; the times it
programs (SHOT_PERIOD, TRIG_DELAY) count cycles of the grade, and ATTEN and the
offset table follow the grade's bin length (Melfort-DTSP Interface,
section 6.4).

![Routed top level: top region at the west end, four slices eastwards, clock nets drawn](doc/images/dtsp_top.png)

The present tree is release 2.1 with one change of function, which is to
become release 2.2. STATUS.PROFILE_CUT follows the words that the host has
taken (Melfort-DTSP Interface, sections 7 and 8.2): the host output counts
taken words on `clk_host` in a Gray-coded count that only the core reset
clears, and the core side compares it with the words written four cycles
after it has seen a host reset (Melfort-DTSP Specification, sections 9.2 and
10). The slices are those of release 2.1 byte for byte, and the
top is laid out again with the same outline, pins, pin order, cycle counts and
both grades. Sign-off's register proof of RTL and netlist passes at both tops
with no register waived. Release 2.1 took the block's power at 100 MHz down
by half on the layout of release 2.0 (Melfort-DTSP Specification, section 16;
power by phase, group and unit in Melfort-DTSP Power, `doc/power.rst`), and
its clock latency behind the `clk_core` pin, about 0.42 ns longer at the slow
corner than in release 2.0, is kept (Melfort-DTSP Integration Notes, section
4.1).

The power of each level on the sign-off workload is given below, each level
counted as sign-off counts it (the top with each slice at its own run's
figure).

| Level and grade | Release 2.0 (r24) | Release 2.1 (r29) | Present tree (r31) | Goal |
|---|---|---|---|---|
| `dtsp_slice`, 85 MHz | 9.070 mW | 4.355 mW | 4.355 mW | |
| `dtsp_top`, 85 MHz | 42.303 mW | 22.440 mW | 22.635 mW | |
| `dtsp_slice`, 100 MHz | 10.669 mW | 5.122 mW | 5.122 mW | at most 9.60 mW |
| `dtsp_top`, 100 MHz | 49.643 mW | 26.283 mW | 26.510 mW | at most 44.60 mW |

The present tree's layouts were built by `make` in a build folder that was
empty at the start of run r31 (`runs/r31_profile_cut.rst`): the slices from
commit a679240, byte for byte as before, and the tops again on commit 4ccb109.
Each of the eight sign-off configurations of
both designs was then run whole, one at a time: the four slice runs on the
unchanged slices and the four top runs with `--record`, whose records are
commit 759fece. Every run ended in SIGNOFF PASS (the 16,384-bin slice with
30 checks passed at each grade, the 8,192-bin slice with 29, and each top
with 30), and every own check passed at both grades with both designs. The
kit's extra design rules pass on both new top GDS, with no marker on either
(run r31, section 6). `signoff run --release` has not been run on this tree,
so release 2.2 is not yet released.

Release 2.1 was built and signed off from a clean clone of commit 60b80ab
(run r29): `make signoff SIGNOFF_FLAGS=--record` ended its four whole runs in
SIGNOFF PASS, every own check passed at both grades, and `signoff run
--release` passed on all four configurations against its records (commit
39da0b1). Its first build, from commit 1bba06e (run r28), failed only the
spare report, which commit 60b80ab mended by moving the top's spare groups.

| Release | Commit | Change |
|---|---|---|
| 1.0 | 1a40101 | first release: the strip at 4.5:1, lanes over the slices (runs r15, r16) |
| 1.1 | 74dd755 | rows inside the outline, spare groups, ground straps in the channels, delay cells at the SRAM inputs (runs r17, r18) |
| 1.2 | 3f480be | STATUS.FLOOR_USED as a metal-only change of the top on the spares of 1.1; RTL is `rtl/` with `eco/floor_used.patch` (runs r19, r20) |
| 2.0 | be94c23 | the 100 MHz grade beside the 85 MHz one on one layout, FLOOR_USED in the RTL, two-cycle SRAM reads; RTL is `rtl/` (runs r21 to r24) |
| 2.1 | 39da0b1 | power at 100 MHz halved at both levels: local gates on the correlators, the sequencer's counters and the bin transport, delay cells as clock pads, smaller top trees; the top's spare groups beside the trunk's height (runs r25 to r29) |
| 2.2, not yet released | 759fece | PROFILE_CUT from the count of words the host took, new top layout on the slice of 2.1, register proof with no waiver (run r31) |

Releases 1.0 to 2.0 still rebuild: a checkout of their commit and `make
signoff` remake them as recorded. Their sign-off, however, no longer passes
its lock check against the limits of release 2.1, whose 100 MHz limits carry
the power goals. `signoff lock` on a checkout of be94c23 (release 2.0) says:

    fail files: 2 of 13 locked files are missing or changed: signoff/dtsp_slice_100mhz.limits.toml, signoff/dtsp_top_100mhz.limits.toml
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

and on a checkout of 3f480be (and the same on 1a40101 and 74dd755), checked
in release 2.0:

    fail files: 5 of 13 locked files are missing or changed: signoff/dtsp_slice_100mhz.limits.toml, signoff/dtsp_top_100mhz.limits.toml, tb/dtsp_tb.sv, tb/dtsp_tb_pkg.sv, tb/dtsp_tb_regfile.sv
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

so each older release's SIGNOFF PASS stands in its own run records (r16, r18,
r20, r24) and not against today's lock.

The top's routine design rule check runs the kit's main rules, as a release of
over 10,000 cells does (`[decks]` in `signoff/dtsp_top.common.toml`); the extra
rules are run once on each release's final top GDS (release 1.0: run r15,
section 5; release 1.1: run r17, section 3; release 1.2: run r20, section 3;
release 2.0 and release 2.1: run r29, section 5, 862 rules and no marker on
each, with the slice checked in its own runs; the attempts of runs r26 and r28
gave no verdict, since they checked the slice inside; the present tree: run
r31, on the top GDS of both designs).

The RTL was frozen at commit c3ab9ce. Each later RTL change names the report or
test that called for it. In release 2.0 these are the fold-in of FLOOR_USED
(release 1.2's change, commit ee2cead) and the two-cycle SRAM reads (commit
214cf75), called for by the sign-off slack of run r21 at 100 MHz: -0.179 ns
on the slice's bank reads (256 endpoints) and -0.268 ns on the top's offset
reads (128 endpoints). In release 2.1 they are the correlator's pass gate (commit
66d7c2d), called for by the breakdown row of the correlator's registers (6.13
of the slice's 10.669 mW at 100 MHz, clocked through acquisition), and the
gates on the sequencer's counters and on the bin transport (commit dc2caff),
called for by the idle power check, which gave 25.6% of acquisition power on
the placed layout with the correlator gated (runs r26 and r27). On the
present tree they are the host output's count of taken words (commits baaa5f3
and fbcd2f4), called for by the bench's cases at a profile's last word, which
fail on release 2.1's RTL, and by the review rows P1 and P2, and the solve
unit's valid bits as a packed vector (commit 7eeea40), called for by the
register proof without a waiver, which read 59 next-state differences in the
unpacked array's bit order (run r31). The outline is fixed by the specification's locked
limits and held to that of release 1.2 (`make frozen-outline`), as given
below.

| Level | Width (um) | Height (um) | Area (mm2) | Aspect |
|---|---|---|---|---|
| `dtsp_slice` | 1,608.96 | 1,636.74 | 2.633 | |
| `dtsp_top` (strip) | 7,685.28 | 1,704.78 | 13.102 | 4.508:1 |

The top region holds the two offset macros at its west side and its logic in
a column beside channel 0 (picture below). The channels between the slices
hold only the flow's repeaters, transport flops and trunk cells, and every net
over a slice runs on a lane of its own in the slices' Metal5 corridor or in the
bands north and south of them. Each slice's banks take their clock from the
slice's tree below its regional gate (second picture, bank clock nets
highlighted).

![Top region: offset macros at the west, logic column at the corridor's mouth, routed signal nets](doc/images/dtsp_top_region.png)

![One slice: four banks, the cell band between them, clock nets drawn and the banks' clock nets highlighted](doc/images/dtsp_slice_bank_clocks.png)

From release 2.1 the correlator's flops in the cell band take their clock from
a tree below the correlator's pass gate, which stops outside decode (third
picture, that tree highlighted over the rest of the slice's tree).

![One slice: the clock tree below the correlator's pass gate highlighted](doc/images/dtsp_slice_pass_gate.png)

The table below compares the specification's targets with the measured
figures of the present tree at each grade. Every figure is from run r31: the
whole sign-off runs at the two grades and `make own-checks` with and without
`GRADE=100mhz` on the same layout.

| Target | Specification | 85 MHz | 100 MHz | Check |
|---|---|---|---|---|
| Power on the sign-off workload, slice | at most 9.60 mW at 100 MHz | 4.355 mW | 5.122 mW | slice sign-off |
| Power on the sign-off workload, top | at most 44.60 mW at 100 MHz | 22.635 mW | 26.510 mW | top sign-off |
| Profile latency, last bin to last word | at most 17,000 cycles | 16,491 cycles | 26.510 mWROF | sign-off bench, workload run |
| ADC port to bank write | at most 10 cycles | 7 (odd bins) and 8 (even bins) | 7 and 8 | probe bench in sign-off |
| Setup and hold, slice, every mode and corner | no negative slack | setup +2.454 ns, hold +0.044 ns | setup +1.436 ns, hold +0.044 ns | slice sign-off |
| Setup and hold, top, every mode and corner | no negative slack | setup +3.230 ns, hold +0.121 ns | setup +1.519 ns, hold +0.121 ns | top sign-off |
| Flat setup and hold across both levels | no negative slack | func setup +2.721 ns, hold +0.039 ns; shift met | func setup +1.010 ns, hold +0.039 ns; shift met | `make flat-timing` |
| Trunk insertion, port to any core sink | at most 5.1 ns | 3.155 ns (slow) | the same tree | `make trunk-report` |
| Skew over all core sinks, the 18 SRAM clock pins among them | at most 0.7 ns | 0.216 ns slow, 0.173 ns fast | the same | `make trunk-report` |
| Slice clock entries | within 0.3 ns | 0.113 ns slow, 0.112 ns fast | the same | `make trunk-report` |
| Every enable path in one cycle, regional and local gates | 11.764 ns or 10.0 ns | setup +5.203 ns (the transport gate's copy in channel 3, slow), far slice +6.354 ns; hold +0.381 ns (the conditioner's gate, fast) | setup +3.492 ns, far slice +4.643 ns; hold +0.381 ns | `make trunk-report` |
| Core flops behind regional gates | at least 85% | 94.8% (74 ungated) | the same | `make gated-flops` |
| Idle standard-cell power | at most 15% of acquisition | 14.0% | 13.5% | `make idle-power` |
| Static IR drop per level | 1.5% | slice 0.021%, top 0.072% | slice 0.024%, top 0.085% | sign-off |
| Slice utilization | 52% | 53.8%, inside the floorplan's 3 points | the same | `make slice-utilization` |
| Strip aspect ratio and area | 4.48 to 4.52:1, at most 13.15 mm2 | 4.508:1, 13.102 mm2 | the same | sign-off goals |
| Outline, pins and pin order of release 1.2 | unchanged | die and all 77 and 161 pins as in release 1.2 | the same layout | `make frozen-outline` |
| TopMetal2 under the chip's grid | nothing drawn; TM2.bR kept | no shape on TopMetal2 at either level | the same | `make tm2-spacing` |
| Spare groups within reach | a group within about 150 um of every cell, and a free clock net within reach of each group's flop | top: cells within 145.9 um of a group, a clock net with a free load within 139.0 um of each flop's group; slice: 142.2 and 49.7 um | the same | `make spare-report` |
| Scan chains, shift at 20 MHz | every chain flushes in order | 24 of 24 chains (4 slice, 20 top) | the same | `make scan-shift` |
| Bench coverage, lines and branches | 90% | top 99.2% and 98.6%, slice 100% and 100% | the same | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | top 90.0% and 95.0%, slice 86.7% and 75.0% | the same | sign-off mutants |

Release 2.0 closed the 100 MHz grade. The worst setup path of each class at
the slow corner, from the flow's reports at 100 MHz, is given below for the
first layout with the flow of release 1.2 (run r21) and for the layout of
release 2.0 (run r23, built again in r24). A class with no endpoint among a
stage's 200 worst is marked "not listed". Release 2.1 keeps the classes
closed (the slice correlator's stage 3 is the worst setup path in flat timing,
+1.010 ns at 100 MHz in r29).

| Class | r21 placed | r21 routed | r23 placed | r23 routed |
|---|---|---|---|---|
| bank reads, slice | -0.095 ns | -0.205 ns | not listed | not listed |
| offset reads, top | -0.379 ns | -0.333 ns | not listed | not listed |
| solve pipeline | -0.377 ns | +0.662 ns | -0.322 ns | +1.017 ns |
| START copy into the divider | not listed | +0.561 ns | +1.005 ns | +1.045 ns |
| correlation legs into the solve unit | -1.142 ns | not listed | +0.356 ns | +1.028 ns |
| slice correlator and its inputs | not listed | +0.664 ns | +1.199 ns | +1.003 ns |

Sign-off at 100 MHz on r21 missed by 0.179 ns at the slice and 0.268 ns at the
top, on the SRAM reads alone. The other classes were met by the flow's repair
behind the clock tree, so the reads were the only class fixed in the RTL.

## The 8,192-bin derivative

`dtsp8k` is the block with 8,192 bins on 18 `RM_IHPSG13_1P_1024x64_c2_bm_bist`
macros, for a short-range interrogator (9.8 km at 85 MHz, 8.2 km at
100 MHz). Every unit, `CODE_LENGTH` 64, the four slices, the clocks, both
grades on one layout, the modes, the port budgets, the ring protocol and the
register map are those of release 2.1 (Melfort-DTSP Specification,
section 18; register differences in Melfort-DTSP Interface, section 6.5).
Its strip keeps the four slices in a row and is not 4.5:1 (design review, row
D10).

![Routed top of the derivative: top region at the west end, four slices eastwards, clock nets drawn](doc/images/dtsp8k_top.png)

The derivative reached its first full pass in run r30 and was frozen there
(RTL at commit 8db4f50; slice 1,608.96 x 1,069.74 um, 1.721 mm2; strip
7,685.28 x 1,137.78 um, 8.744 mm2; `make DESIGN=dtsp8k frozen-outline`). It
takes the host output of the present tree, so its top was laid out again on
the unchanged slice, and its four configurations were run whole again (run
r31). It is not released: its configurations have not been run with
`--release`. The whole runs of both passes are given below.

| Configuration | First runs (r30) | Runs with `--record` (r30) | Present tree (r31) |
|---|---|---|---|
| `dtsp8k_slice` | FAIL: 27 passed; mutants (25 of 30, bar 26), record (no row yet) | PASS: 28 passed | PASS: 29 passed |
| `dtsp8k_slice_100mhz` | FAIL: 27 passed; mutants, record | PASS: 28 passed | PASS: 29 passed |
| `dtsp8k_top` | FAIL: 29 passed; levels (the slice's run said FAIL), record | PASS: 30 passed | PASS: 30 passed |
| `dtsp8k_top_100mhz` | FAIL: 29 passed; levels, record | PASS: 30 passed | PASS: 30 passed |

No layout, timing, electrical, power, IR, DRC or LVS check failed in any of
them. In r30 the slice's draw had moved with the accumulator's parameterised
text, and a scan-shift window in the slice bench's reset run now catches the
bank enable left on in shift (commit de6ce22).

Its figures at both grades on the present layout are given below (run r31).

| Target | Specification | 85 MHz | 100 MHz | Check |
|---|---|---|---|---|
| Profile latency, last bin to last word | at most 8,500 cycles | 8,298 cycles | 8,299 cycles | sign-off bench, workload run |
| ADC port to bank write | at most 10 cycles | 7 (odd bins) and 8 (even bins) | 7 and 8 | probe bench in sign-off |
| Setup and hold, slice | no negative slack | setup +2.592 ns, hold +0.141 ns | setup +1.443 ns, hold +0.141 ns | slice sign-off |
| Setup and hold, top | no negative slack | setup +2.974 ns, hold +0.125 ns | setup +1.263 ns, hold +0.125 ns | top sign-off |
| Flat setup and hold across both levels | no negative slack | setup +2.773 ns, hold +0.112 ns | setup +1.062 ns, hold +0.112 ns | `make DESIGN=dtsp8k flat-timing` |
| Trunk insertion, skew, slice entries | 5.1, 0.7 and 0.3 ns at most | 3.041, 0.228 and 0.122 ns (slow) | the same tree | `make DESIGN=dtsp8k trunk-report` |
| Every enable path in one cycle | 11.764 ns or 10.0 ns | tightest +5.741 ns (the transport gate's copy in channel 3, slow), far slice +7.106 ns, hold +0.324 ns | tightest +4.030 ns, far slice +5.395 ns, hold +0.324 ns | `make DESIGN=dtsp8k trunk-report` |
| Core flops behind regional gates | at least 85% | 94.8% (74 ungated) | the same | `make DESIGN=dtsp8k gated-flops` |
| Idle standard-cell power | at most 15% of acquisition | 13.5% | 13.1% | `make DESIGN=dtsp8k idle-power` |
| Power on the sign-off workload, slice and top | reported (release 2.1's goals at 100 MHz: 9.60 and 44.60 mW) | 4.252 and 22.002 mW | 5.001 and 25.746 mW | sign-off |
| Static IR drop per level, slice and top | 1.5% | 0.025% and 0.081% | 0.030% and 0.096% | sign-off |
| Slice utilization | 52% | 52.3% | the same | `make DESIGN=dtsp8k slice-utilization` |
| Outline at the RTL freeze | fixed at freeze | slice 1.721 mm2, strip 8.744 mm2, 6.755:1 | the same layout | `make DESIGN=dtsp8k frozen-outline` |
| TopMetal2 under the chip's grid | nothing drawn | no shape at either level | the same | `make DESIGN=dtsp8k tm2-spacing` |
| Spare groups within reach | about 150 um | slice 133.8 um, top 145.9 um | the same | `make DESIGN=dtsp8k spare-report` |
| Scan chains, shift at 20 MHz | every chain flushes in order | 24 of 24 chains (4 slice, 20 top) | the same | `make DESIGN=dtsp8k scan-shift` |
| Bench coverage, lines and branches | 90% | top 99.2% and 98.6%, slice 100% and 100% | the same | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | top 90.0% and 95.0%, slice 86.7% and 75.0% | the same | sign-off mutants |

The kit's extra design rules pass on the derivative's new top GDS (run r31,
no marker, the slice a black box that passed in its own run). Open for the
derivative: the local gate checks (`make gate-wake-late`, `make gate-idle-clocks`), which exist for
the 16,384-bin levels only, the own checks' bad cases with `DESIGN=dtsp8k`,
and a `--release` run. The slice's main mutant draw sits exactly at its bar
(26 of 30), as does the 16,384-bin slice's after its draw moved (below). The
level modules `dtsp8k_slice` and `dtsp8k_top` follow `dtsp_slice` and
`dtsp_top` line for line, so a change to one level is made to both.

## Hand-off

The hand-off list is the following, each built by `make signoff` or committed:

| Item | Where |
|---|---|
| GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF of both levels, one set for both grades | `make views`, into `build/views/LEVEL` |
| Constraints of both grades and both modes | `constraints/LEVEL.func.sdc` (85 MHz), `constraints/LEVEL.func_100mhz.sdc` (100 MHz), their shared body and the slice's read exceptions, `constraints/LEVEL.shift.sdc`; all copied by `make views` |
| Sign-off configurations of each grade | `signoff/dtsp_slice.toml`, `signoff/dtsp_top.toml` (85 MHz), `signoff/dtsp_slice_100mhz.toml`, `signoff/dtsp_top_100mhz.toml` |
| Trunk plan and report | specification, sections 11.3 and 11.4; `make trunk-report` and `make trunk-report GRADE=100mhz` |
| Pin orders of both neighbours | `doc/pin_order.rst` (generated by `scripts/pin_order.py`), unchanged from release 1.2 |
| Ring register map | Melfort-DTSP Interface (`doc/interface.rst`) |
| Integration notes, the two-cycle read exceptions for flat timing, spare cells | `doc/integration.rst` |
| The same items of the 8,192-bin derivative (first pass, not released) | `make DESIGN=dtsp8k views` into `build/views_dtsp8k`; `constraints/dtsp8k_*.sdc`, `signoff/dtsp8k_*.toml`, `doc/pin_order_dtsp8k.rst` (generated) |

## Known limits

The items below were not run in full or rest on an argument rather than a
tool's proof. Each is written up where the run record or test plan names it.

- Sign-off's register proof of RTL and netlist at the top runs with no
  register waived. It proves all but 20 of 9,159 compare points of
  `dtsp_top` and 23 of 9,146 of `dtsp8k_top`, which lie in the solve unit's
  interpolation products and denominator sum, whose arithmetic synthesis
  restructures, and rest on 64 random runs of 20,000 cycles (run r31).
- CI runs sign-off's lock, design, bench, coverage and mutant checks on all
  four levels of both designs, side by side, and took 32 minutes on a machine
  that was running a whole sign-off run beside it, against its aim of 20.
- Sign-off's mutant draw of the slice, which moved with the accumulator's
  parameterised text, is the same at both bin counts: it catches 26 of 30 and
  15 of 20, exactly at its bar, and leaves 5, 13, 15 and 16 of the main draw
  and 96, 100, 102, 107 and 108 of control alive (test plan, section 11.5).
  The timed SRAM model kills 13, 102 and 107 (`make read-timed-mutants`), and
  96 and 108 only hold the correlator's gate open. The top's draw of release
  2.2 leaves top mutants 5, 7 and 11 and control mutant 111 alive at both bin
  counts. The groups run kills 5 (too long for sign-off, run by hand), the
  checker of the local gated clocks kills 7, which only holds a gate open
  (`make gate-idle-clocks`), and 11 and 111, which act on the counts behind
  PROFILE_CUT, change no port and rest on the test plan's argument and
  `scripts/cut_counts.py` (section 6.4).
- The two-cycle reads rest on RTL assertions, seen in every bench run, and on
  a proof of the bank schedule under three stated assumptions. The offset
  store's read schedule has no proof and rests on its assertion in the top's
  runs. The kit's SRAM model has no access time, so only the assertions and
  our timed model guard a capture one edge early in simulation.
- At 100 MHz decode yields 50 M words/s, the host port's full rate, so the
  host must keep `host_ready` high through decode; each cycle it is low
  lengthens the profile (design review, row G15). The block does not know its
  grade, and firmware must program the grade's cycle counts and calibration
  (row G18).
- Flat timing reads the kit's Liberty, whose pin capacitance ranges make
  late paths about 0.33 ns slower than in sign-off on the divider (row G6,
  run r25). Flat timing is the pessimistic side of that gap.
- The scan shift simulation is zero-delay; shift timing rests on static
  timing in both modes.
- The probe bench (ADC to bank latency, bins near their range ends) runs in
  sign-off as an extra bench, which a `--release` run leaves out.
- Both benches run at `CODE_LENGTH` 64 only, and the clock pairs other than
  nominal are those of three runs (test plan, section 6.3; row G11).
- The slice's hold into its banks is +0.044 ns at the fast corner in
  sign-off, and flat timing across both levels gives +0.039 ns on the same
  path (`A_DIN[28]` of bank 0 in `u_slice_3`), against +0.122 ns in release
  2.0's sign-off. The slice's tree was built again below the correlator's
  gate, and the slice is not repaired after routing (design review, row W4).
- The clock latency behind the `clk_core` pin grew by about 0.42 ns at the
  slow corner and 0.14 ns at the fast corner, so a chip clock block set for
  release 2.0 must be set again (Melfort-DTSP Integration Notes, section
  4.1).
- The idle share keeps 1.0 point to its limit of 15% at 85 MHz (14.0%, run
  r31), since the count of taken words added 30 ungated flops, so a later
  saving of acquisition power must take idle power down with it (design
  review, row W3).
- The top's farthest cell stands 145.9 um from a spare group, 4 um inside
  the reach, at an end of a channel's column, and the nearest clock net with
  a free load lies 139.0 um from a flop's group (run r31). The top keeps 28
  spare flops, two fewer than in release 2.0, since the western strip of the
  band between the offset macros holds no register (run r29, section 1).
- The window of Melfort-DTSP Interface, section 7, for a host reset near a
  take edge rests on the 3.6 to 3.9 ns from `rst_host_n` to `host_valid`
  measured on the new tops, which no constraint holds.
- The sign-off's SRAM power is about a quarter of the Liberty energy of the
  banks' counted accesses (Melfort-DTSP Power, section 1.4). Both levels meet
  their power goals at 100 MHz by either figure.
- The correlator's clear branches are reached only when a decode starts
  inside a pass, which neither testbench does in the functional mode, so the
  slice's coverage of release 2.1 is 97.0% of lines and 96.6% of branches.
  On the present tree the reset run reaches them in a scan-shift window,
  where `test_mode` opens the pass gate, so the figure reads 100% without a
  functional case for them.
- The flat hold margin rests on delay cells at the slice's SRAM inputs short
  of 0.15 ns; the slice's other hold paths keep the margin of 0.10 ns.
- The bank report accepts up to two logic cells between a macro's read data
  and its capture flop, since the capture enable now stands there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbenches: the top's twelve runs, the register file's unit bench, and the slice's seven in `tb/slice/` |
| `model/` | bit-exact Python reference model, its self-tests and the case generator |
| `tests/` | generated bench cases, bad inputs for the project's own checks, mutants, small harnesses |
| `formal/` | the proof of the banks' read schedule |
| `constraints/` | SDC by level, grade and mode (`func`, `func_100mhz`, `shift`) |
| `flow/` | layout stages in OpenROAD Tcl, with Python for floorplan, pins and the GDS merge |
| `scripts/` | the project's own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configurations of each grade, the specification's locked limits and the pending list |
| `designs/` | design descriptions read by sign-off, one for each level and grade |
| `doc/` | specification, interface, design review, test plan, integration notes, pin order |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts'
platform files in `$FLOW_HOME`, KLayout, Verilator, SymbiYosys, Python 3 with
NumPy, and the sign-off command `signoff`. The synthesis, layout, simulation
and equivalence tools, their versions and the step each one runs are given in
`tools/README.rst`.

| Command | Result |
|---|---|
| `make ci` | every check of a landing, ending with `N passed, N failed` (the test command) |
| `make slice` / `make top` | each level from RTL to routed database, DEF and GDS in `build/`, built against the 100 MHz grade |
| `make own-checks` / `make own-checks GRADE=100mhz` | at the grade: trunk, bus and bank reports, flat timing, gating share, utilization, idle power, reset check, scan shift, TopMetal2 spacing, spare report, outline and pins against release 1.2 |
| `make read-assertions` / `make read-proof` | the bench runs with the read assertions, and the proof of the bank schedule |
| `make read-timed-mutants` | the slice bench on our SRAM model with its access time, on the design and on the read strobe's surviving mutants |
| `make gate-wake-late` / `make gate-idle-clocks` | the benches on RTL copies whose local gates wake one edge late, and with a checker that fails a gated clock left running in idle, on the design and on the gates' surviving mutants |
| `make power-breakdown` / `make power-breakdown GRADE=100mhz` | sign-off's power of each level by phase of the workload, by group and by unit, with the SRAM accesses (Melfort-DTSP Power) |
| `make views` | hand-off views of both levels into `build/views`, read back, each GDS held to its LEF's outline, and the pin order checked |
| `make doc-images` | the layout pictures of `doc/images` from the final layouts |
| `make mutant-proofs` | the equivalence checker on the surviving mutants of sign-off |
| `make signoff` | both levels from RTL once, the whole sign-off of each level at both grades, the own checks at both grades, the read checks, the local gate checks and the views |
| `signoff run signoff/dtsp_slice.toml` | whole sign-off of the slice at 85 MHz; the same for `dtsp_top`, and `_100mhz` for the other grade |
| `make DESIGN=dtsp8k TARGET` | the build, check, view and sign-off targets above for the 8,192-bin derivative, in `build/dtsp8k_slice`, `build/dtsp8k_top` and folders of its own; its configurations are `signoff/dtsp8k_*.toml` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Size against the plan

The plan estimated 14,000 cells per slice and 71,000 in all. With
`CODE_LENGTH` at 64, the largest legal value and the one that sizes the
design most, the cell counts of both designs are given below (sign-off's
counts; the placed figures include scan, tree, repair and hold buffers and
the spares).

| Design | Slice, synthesized | Slice, placed | Top's own, synthesized | Top's own, placed | Block, placed | Run |
|---|---|---|---|---|---|---|
| 16,384 bins, release 2.1 | 6,955 | 11,186 | 13,946 | 20,943 | 65,687 | r29 |
| 16,384 bins, present tree | 6,955 | 11,186 | 14,097 | 21,153 | 65,897 | r31 |
| 8,192 bins, `dtsp8k` | 6,935 | 11,597 | 13,964 | 22,134 | 68,522 | r30 |
| 8,192 bins, present tree | 6,935 | 11,597 | 14,119 | 21,979 | 68,367 | r31 |

The derivative loses only address bits at synthesis, and places more cells
because its slice is repaired for hold after routing and its top region is
denser. The gap to the plan is the plan's estimate, not cut function: every
unit of the plan is in, at full size, and no logic was added to reach a
size.
