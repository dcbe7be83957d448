# Melfort-DTSP

Melfort-DTSP is the trace processor of a Raman distributed temperature sensing
interrogator for 20 km of fiber, built as one hard block on IHP SG13G2 with an
85 MHz core clock. It fires the laser with a 64-bit Golay complementary pair,
accumulates the anti-Stokes and Stokes returns of up to 16,384 shots in four
slices, decodes each trace with a fast Golay correlator, solves for
temperature and streams one 16-bit result per 1.2 m bin to the host. The
block has two levels: `dtsp_slice`, hardened once and placed four times, and
`dtsp_top`, which adds the conditioner, sequencer, register ring, solve unit
and host output with 18 SRAM macros in all.

![Routed top level: top region at the west end, four slices eastwards, clock nets drawn](doc/images/dtsp_top.png)

This is release 1.1. It keeps every drawn shape of both levels inside the
outline that its abstract declares, and adds groups of spare cells at both
levels for metal-only changes, with the RTL still frozen at c3ab9ce. It was
built and signed off from a clean checkout of commit 74dd755 with an empty
`build/` (run r18, `runs/r18_release.rst`). There, `make signoff` ran both
levels from RTL to GDS, ended both whole sign-off runs in SIGNOFF PASS (slice
30 passed, top 31), passed every own check and built and read back the
hand-off views. `signoff run --release` then passed on both levels (slice 30
passed; top 31 passed). No item is pending in `signoff/pending`,
and CI passes 16 of 16 checks on that commit. Later commits change documents
and run records only. The layout and its figures are those of run r17
(`runs/r17_spares_and_outline.rst`), byte for byte. The releases are listed
below.

| Release | Commit | Change |
|---|---|---|
| 1.0 | 1a40101 | first release: the strip at 4.5:1, lanes over the slices (runs r15, r16) |
| 1.1 | 74dd755 | rows inside the outline, spare groups, ground straps in the channels, delay cells at the SRAM inputs (runs r17, r18) |

Release 1.0 stays buildable: `git checkout 1a40101` and `make signoff`
rebuild it as recorded in `runs/r16_release.rst`.

The top's routine design rule check runs the kit's main rules, as a release of
over 10,000 cells does (`[decks]` in `signoff/dtsp_top.toml`); the extra rules
are run once on each release's final top GDS and passed (release 1.0: run r15,
section 5; release 1.1: run r17, section 3).

The RTL is frozen at commit c3ab9ce, whose last change (the register file's
handshake reset in test mode) answers a failing scan shift simulation. Later
RTL changes need a reason from a report, a review or a failing test. The
outline is fixed by the specification's locked limits: the slice at 52%
utilization, and the strip at 4.5:1 around four slices, given below.

| Level | Width (um) | Height (um) | Area (mm2) | Aspect |
|---|---|---|---|---|
| `dtsp_slice` | 1,608.96 | 1,636.74 | 2.633 | |
| `dtsp_top` (strip) | 7,685.28 | 1,704.78 | 13.102 | 4.508:1 |

The top region holds the two offset macros at its west side and its logic in
a column beside channel 0 (picture below). The channels between the slices
hold only the flow's repeaters, transport flops and trunk cells, and every net
over a slice runs on a lane of its own in the slices' Metal5 corridor or in the
bands north and south of them. In release 1.0 the top routed without overflow
or detailed-route violation at placement seeds 1, 2 and 3; seed 2 is kept, and
release 1.1 was built at seed 2 alone.

![Top region: offset macros at the west, logic column at the corridor's mouth, routed signal nets](doc/images/dtsp_top_region.png)

The table below compares the specification's targets with the measured
figures of release 1.1 (run r18, the same as r17's; own checks on the final
databases and sign-off parasitics).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Profile latency, last bin to last word | at most 17,000 cycles | 16,491 cycles | sign-off bench, workload run |
| ADC port to bank write | at most 10 cycles | 7 (odd bins) and 8 (even bins) | probe bench, RTL and final netlists |
| Setup and hold, slice, every mode and corner | 11.764 ns, no negative slack | setup +1.491 ns, hold +0.113 ns | slice sign-off, r17 |
| Setup and hold, top, every mode and corner | 11.764 ns, no negative slack | setup +1.372 ns, hold +0.110 ns | top sign-off, r17 |
| Flat setup and hold across both levels | no negative slack | func setup +1.303 ns, hold +0.073 ns; shift met | `make flat-timing` |
| Cells, whole block | about 71,000 (estimate) | 61,771 placed (4 x 10,363 + 20,319), 1,062 of them spares | flow, final databases |
| Slice utilization | 52% | 52.2% | `make slice-utilization` |
| Strip aspect ratio and area | 4.48 to 4.52:1, at most 13.15 mm2 | 4.508:1, 13.102 mm2 | sign-off goals, `make check-floorplan` |
| Trunk insertion, port to any core sink | at most 5.1 ns | 2.72 ns (slow) | `make trunk-report` |
| Skew over all core sinks | at most 0.7 ns | 0.22 ns (slow) | `make trunk-report` |
| Slice clock entries | within 0.3 ns | 0.12 ns slow, 0.12 ns fast | `make trunk-report` |
| Far slice's enable path | one cycle | setup +5.96 ns slow, hold +0.69 ns fast (tightest enable) | `make trunk-report` |
| Core flops behind regional gates | at least 85% | 95.0% (14,509 of 15,269), 238 ungated; 86 tied spare flops apart | `make gated-flops` |
| Idle standard-cell power | at most 15% of acquisition | 11.5% (typical corner) | `make idle-power` |
| Static IR drop per level | 1.5% | slice 0.03%, top 0.15% | sign-off, r17 |
| TopMetal2 under the chip's grid | nothing drawn; TM2.bR kept | no shape on TopMetal2 at either level | `make tm2-spacing` |
| Drawn layout within the outline | every shape inside the LEF's outline | no shape outside at either level | `make views` (`scripts/check_outline.py`) |
| Spare groups within reach | a group within about 150 um of every cell | slice 142.6 um, top 142.0 um at most | `make spare-report` |
| Scan chains, shift at 20 MHz | every chain flushes in order | 24 of 24 chains (4 slice, 20 top) | `make scan-shift` |
| Bench coverage, lines and branches | 90% | top 99.6% and 99.1%, slice 100% and 100% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | top 90% and 100%; slice 90% and 80% | sign-off mutants |
## Hand-off

The hand-off list is the following, each built by `make signoff` or committed:

| Item | Where |
|---|---|
| GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF of both levels | `make views`, into `build/views/LEVEL` |
| Constraints of both modes | `constraints/LEVEL.func.sdc`, `constraints/LEVEL.shift.sdc` |
| Trunk plan and report | specification, sections 11.3 and 11.4; `make trunk-report` |
| Pin orders of both neighbours | `doc/pin_order.rst` (generated by `scripts/pin_order.py`) |
| Ring register map | Melfort-DTSP Interface (`doc/interface.rst`) |
| Integration notes, spare cells for metal-only changes | `doc/integration.rst` (spares in section 8) |

## Known limits

The items below were not run in full or rest on an argument rather than a
tool's proof. Each is written up where the run record or test plan names it.

- The top's sign-off proves 9,033 of 9,055 compare points between RTL and
  netlist and rests 22 of the solve unit on 20,000 random cycles.
- The surviving mutants (top 4, 11 and 27; slice seven in all) are argued
  equivalent under the specification in the test plan, sections 6.4 and 8.5,
  without a formal proof. Mutant 4 is killed only by a groups run too long
  for sign-off.
- The scan shift simulation is zero-delay; shift timing rests on static
  timing in both modes.
- The probe bench (ADC to bank latency, bins near their range ends) runs in
  sign-off as an extra bench, which a `--release` run leaves out.
- Both benches run at `CODE_LENGTH` 64 only, and the clock pairs other than
  nominal are those of three runs (test plan, section 6.3).
- The kit's extra design rules ran once on the top's final GDS; routine top
  runs use the main rules.
- No metal-only change has been made with the spares. Their clock and reset
  ways rest on the spare report's distances to clock nets with a free load,
  not on a routed change.
- The flat hold margin rests on a delay cell at each SRAM input of the slice
  short of 0.15 ns; the slice's other hold paths keep the margin of 0.10 ns.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbenches: the top's twelve runs, and the slice's seven in `tb/slice/` |
| `model/` | bit-exact Python reference model, its self-tests and the case generator |
| `tests/` | generated bench cases, bad inputs for the project's own checks, small harnesses |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout stages in OpenROAD Tcl, with Python for floorplan, pins and the GDS merge |
| `scripts/` | the project's own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, test plan, integration notes, pin order |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts'
platform files in `$FLOW_HOME`, KLayout, Verilator, Python 3 with NumPy, and
the sign-off command `signoff`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are given in
`tools/README.rst`.

| Command | Result |
|---|---|
| `make ci` | every check of a landing, ending with `N passed, N failed` (the test command) |
| `make slice` / `make top` | each level from RTL to routed database, DEF and GDS in `build/` |
| `make own-checks` | trunk, bus and bank reports, flat timing, gating share, utilization, idle power, reset check, scan shift, TopMetal2 spacing, spare report |
| `make views` | hand-off views of both levels into `build/views`, read back, each GDS held to its LEF's outline, and the pin order checked |
| `make doc-images` | the layout pictures of `doc/images` from the final layouts |
| `make signoff` | both levels from RTL, the whole sign-off of each, the own checks and the views |
| `signoff run signoff/dtsp_slice.toml` | whole sign-off of the slice, then the same for `dtsp_top` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Size against the plan

The plan estimated 14,000 cells per slice and 71,000 in all. With
`CODE_LENGTH` at 64, the largest legal value and the one that sizes the
design most, a slice synthesizes to 6,379 cells and places at 10,363 with
scan, tree and repair buffers and 168 spares, so the block comes to about
61,800 cells, 1,062 of them spares. The
gap is the plan's estimate, not cut function: every unit of the plan is in,
at full size, and no logic was added to reach a size.
