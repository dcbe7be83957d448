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

The block is **not signed off**. The slice's whole sign-off run passes every
check, design rules and layout against schematic included, but mutants (25 of
30 caught against 26). The top's whole
run fails the supply connection of `u_slice_0` and one functional setup path
from `scan_in[8]` into `u_slice_2`, and its design rule and layout-versus-
schematic checks had not finished at the time of writing. Every open item
stands in `signoff/pending` with its figure and cause. The RTL is not frozen
yet.

The table below compares the specification's targets with the latest
measured figures. Runs are recorded in `runs/`; r12 and r13 are the whole
sign-off runs of the slice and the top on commit 0195303 and its successors
with unchanged RTL and layout. Figures marked "flow extraction" or
"estimated wires" come from the flow's own parasitics, not sign-off's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Profile latency, last bin to last word | at most 17,000 cycles | 16,491 cycles | sign-off bench, workload run |
| Setup and hold, slice, every mode and corner | 11.764 ns, no negative slack | setup +1.563 ns, hold +0.083 ns | slice sign-off, r12 |
| Setup and hold, top, every mode and corner | 11.764 ns, no negative slack | setup -0.142 ns on `scan_in[8]` only, hold met | top sign-off, r13 |
| Cells, whole block | about 71,000 (estimate) | 59,879 placed (4 x 10,192 + 19,111); 38,933 after synthesis (4 x 6,383 + 13,401) | flow, final databases |
| Slice utilization | 52% | 51.7% | `make slice-utilization` |
| Strip aspect ratio | 4.5:1 | 4.63:1 (1,609 x 1,637 um slices) | `make check-floorplan` |
| Trunk insertion, port to any core sink | at most 5.1 ns | 2.37 ns (flow extraction) | `make trunk-report` |
| Skew over all core sinks | at most 0.7 ns | 0.42 ns (flow extraction) | `make trunk-report` |
| Slice clock entries | within 0.3 ns | 0.19 ns (flow extraction) | `make trunk-report` |
| Core flops behind regional gates | at least 85% | 95.0% (14,509 of 15,269), 238 ungated | `make gated-flops` |
| Idle standard-cell power | at most 15% of acquisition | 9.7% (estimated wires) | `make idle-power` |
| Static IR drop per level | 1.5% | slice 0.03% | slice sign-off, r12 |
| Bench coverage, lines and branches | 90% | top 99.6% and 98.8%, slice 100% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | top 86.7% and 80%; slice 83.3% and 80% | sign-off mutants |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench with twelve runs |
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
| `make own-checks` | trunk report, flat timing, gating share, utilization, idle power, reset check |
| `signoff run signoff/dtsp_slice.toml` | whole sign-off of the slice, then the same for `dtsp_top` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Size against the plan

The plan estimated 14,000 cells per slice and 71,000 in all. With
`CODE_LENGTH` at 64, the largest legal value and the one that sizes the
design most, a slice synthesizes to 6,383 cells and places at 10,192 with
scan, tree and repair buffers, so the block comes to about 59,900 cells. The
gap is the plan's estimate, not cut function: every unit of the plan is in,
at full size, and no logic was added to reach a size.
