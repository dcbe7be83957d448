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

Both levels are signed off: the whole sign-off runs of the slice and of the
top each end in SIGNOFF PASS (run r14, `runs/r14_second_pass.rst`), and the
project's own checks pass. The top's design rule check runs the kit's main
rules only, as a release of over 10,000 cells does (`[decks]` in
`signoff/dtsp_top.toml`); the slice's runs the extra rules too. One target of
the specification is missed and stands in `signoff/pending`: the strip's
aspect ratio.

The RTL is frozen at commit c3ab9ce, whose last change (the register file's
handshake reset in test mode) answers a failing scan shift simulation. Later
RTL changes need a reason from a report, a review or a failing test. The
outline at the freeze, derived from 52% slice utilization and the strip's
aspect ratio, is given below.

| Level | Width (um) | Height (um) | Area (mm2) |
|---|---|---|---|
| `dtsp_slice` | 1,608.96 | 1,636.74 | 2.633 |
| `dtsp_top` (strip) | 7,685.28 | 1,659.42 | 12.753 |

The table below compares the specification's targets with the measured
figures of run r14 (commit 1cdecc6 and its successors with unchanged RTL and
layout).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Profile latency, last bin to last word | at most 17,000 cycles | 16,491 cycles | sign-off bench, workload run |
| Setup and hold, slice, every mode and corner | 11.764 ns, no negative slack | setup +1.562 ns, hold +0.089 ns | slice sign-off, r14 |
| Setup and hold, top, every mode and corner | 11.764 ns, no negative slack | setup +0.738 ns, hold +0.085 ns | top sign-off, r14 |
| Flat setup and hold across both levels | no negative slack | func setup +0.601 ns, hold +0.041 ns; shift met | `make flat-timing`, r14 |
| Cells, whole block | about 71,000 (estimate) | 59,980 placed (4 x 10,191 + 19,216) | flow, final databases |
| Slice utilization | 52% | 51.7% | `make slice-utilization` |
| Strip aspect ratio | 4.5:1 | 4.63:1 (1,609 x 1,637 um slices) | `make check-floorplan` |
| Trunk insertion, port to any core sink | at most 5.1 ns | 2.62 ns (slow) | `make trunk-report`, sign-off parasitics |
| Skew over all core sinks | at most 0.7 ns | 0.22 ns (slow) | `make trunk-report`, sign-off parasitics |
| Slice clock entries | within 0.3 ns | 0.08 ns slow, 0.12 ns fast | `make trunk-report`, sign-off parasitics |
| Core flops behind regional gates | at least 85% | 95.0% (14,509 of 15,269), 238 ungated | `make gated-flops` |
| Idle standard-cell power | at most 15% of acquisition | 10.2% (typical corner, sign-off parasitics) | `make idle-power`, sign-off parasitics |
| Static IR drop per level | 1.5% | slice 0.03%, top 0.11% | sign-off, r14 |
| Scan chains, shift at 20 MHz | every chain flushes in order | 24 of 24 chains (4 slice, 20 top) | `make scan-shift` |
| Bench coverage, lines and branches | 90% | top 99.6% and 99.1%, slice 100% and 100% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | top 90% and 90%; slice 90% and 80% | sign-off mutants |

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
| `doc/` | specification, interface, design review, test plan |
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
| `make own-checks` | trunk report, flat timing, gating share, utilization, idle power, reset check, scan shift |
| `signoff run signoff/dtsp_slice.toml` | whole sign-off of the slice, then the same for `dtsp_top` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Size against the plan

The plan estimated 14,000 cells per slice and 71,000 in all. With
`CODE_LENGTH` at 64, the largest legal value and the one that sizes the
design most, a slice synthesizes to 6,379 cells and places at 10,191 with
scan, tree and repair buffers, so the block comes to about 60,000 cells. The
gap is the plan's estimate, not cut function: every unit of the plan is in,
at full size, and no logic was added to reach a size.
