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

This is release 1.2. It adds the status bit FLOOR_USED (Melfort-DTSP
Interface, section 6.2) as a change of the top's metal and via layers alone,
made on six spare cells of release 1.1: the cells, their places, every
front-end layer, the pins and the slice's GDS are those of release 1.1. The
RTL of release 1.2 is `rtl/` with the patch `eco/floor_used.patch` applied,
which also carries the bench's and the model's change. `make signoff` builds
the layout of release 1.1 from RTL, applies the change to its routed top and
runs the sign-off command on the slice, on the top of release 1.1 and on the
change's own configuration (`signoff/dtsp_top_eco.toml`), which adds a
`[frozen]` table against the layout of release 1.1. Run r19
(`runs/r19_floor_used.rst`) made the change: 17 nets routed again, no cell
added, removed, moved or resized, and the front-end layers of both top GDS
files identical by XOR (`make frontend-xor`). Release 1.2 was built and
signed off from a clean checkout of commit 3f480be with an empty `build/` (run
r20, `runs/r20_release.rst`). There, `make signoff` ran in 103 minutes and
ended the whole sign-off runs in SIGNOFF PASS (slice 30 passed, top of release
1.1 31, the change 32), passed every own check and built and read back the
views of both tops, with every layout byte-identical to r19's. `signoff run
--release` then passed on the change's configuration (32 passed). No item is
pending in `signoff/pending`, and CI passes 20 of 20 checks on that commit.
Later commits change documents and run records only. The releases are listed
below.

| Release | Commit | Change |
|---|---|---|
| 1.0 | 1a40101 | first release: the strip at 4.5:1, lanes over the slices (runs r15, r16) |
| 1.1 | 74dd755 | rows inside the outline, spare groups, ground straps in the channels, delay cells at the SRAM inputs (runs r17, r18) |
| 1.2 | 3f480be | STATUS.FLOOR_USED as a metal-only change of the top on the spares of 1.1; RTL is `rtl/` with `eco/floor_used.patch` (runs r19, r20) |

Releases 1.0 and 1.1 stay buildable: `git checkout 1a40101` or `git checkout
74dd755` and `make signoff` rebuild them as recorded in `runs/r16_release.rst`
and `runs/r18_release.rst`.

A full-layer respin would take the change from `eco/`: apply
`eco/floor_used.patch` to `rtl/`, `tb/` and `model/` and commit it, drop the
change's stages, configuration and design file, and run `make signoff`. The
flow would then synthesize FLOOR_USED as an ordinary register, stitch it into a
scan chain, place and route both levels anew and give group 5 its spares
back, and the top would be signed off with `signoff/dtsp_top.toml` alone.

The top's routine design rule check runs the kit's main rules, as a release of
over 10,000 cells does (`[decks]` in `signoff/dtsp_top.common.toml`); the extra rules
are run once on each release's final top GDS and passed (release 1.0: run r15,
section 5; release 1.1: run r17, section 3; release 1.2: run r20, section 3).

The RTL is frozen at commit c3ab9ce, whose last change (the register file's
handshake reset in test mode) answers a failing scan shift simulation. Later
RTL changes need a reason from a report, a review or a failing test, and after
tape-out they come as a patch in `eco/` with a metal-only change, as FLOOR_USED
did. The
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
figures of release 1.2 (run r19; own checks on the change's final database
and sign-off parasitics with the slice of release 1.1). Every figure not named
below is that of release 1.1.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Profile latency, last bin to last word | at most 17,000 cycles | 16,491 cycles | sign-off bench, workload run |
| ADC port to bank write | at most 10 cycles | 7 (odd bins) and 8 (even bins) | probe bench, RTL and final netlists |
| Setup and hold, slice, every mode and corner | 11.764 ns, no negative slack | setup +1.491 ns, hold +0.113 ns | slice sign-off, r17 |
| Setup and hold, top, every mode and corner | 11.764 ns, no negative slack | setup +1.372 ns, hold +0.110 ns; FLOOR_USED flop +6.88 ns, +0.17 ns | change's sign-off, `make eco-timing`, r19 |
| Flat setup and hold across both levels | no negative slack | func setup +1.303 ns, hold +0.073 ns; shift met | `make flat-timing` |
| Cells, whole block | about 71,000 (estimate) | 61,771 placed (4 x 10,363 + 20,319), 1,062 of them spares | flow, final databases |
| Slice utilization | 52% | 52.2% | `make slice-utilization` |
| Strip aspect ratio and area | 4.48 to 4.52:1, at most 13.15 mm2 | 4.508:1, 13.102 mm2 | sign-off goals, `make check-floorplan` |
| Trunk insertion, port to any core sink | at most 5.1 ns | 2.72 ns (slow) | `make trunk-report` |
| Skew over all core sinks | at most 0.7 ns | 0.22 ns (slow) | `make trunk-report` |
| Slice clock entries | within 0.3 ns | 0.12 ns slow, 0.12 ns fast | `make trunk-report` |
| Far slice's enable path | one cycle | setup +5.96 ns slow, hold +0.69 ns fast (tightest enable) | `make trunk-report` |
| Core flops behind regional gates | at least 85% | 95.0% (14,509 of 15,270), 239 ungated with FLOOR_USED; 85 tied spare flops apart | `make gated-flops` |
| Idle standard-cell power | at most 15% of acquisition | 11.5% (typical corner) | `make idle-power` |
| Static IR drop per level | 1.5% | slice 0.03%, top 0.15% | sign-off, r17 and r19 |
| TopMetal2 under the chip's grid | nothing drawn; TM2.bR kept | no shape on TopMetal2 at either level | `make tm2-spacing` |
| Drawn layout within the outline | every shape inside the LEF's outline | no shape outside at either level | `make views` (`scripts/check_outline.py`) |
| Spare groups within reach | a group within about 150 um of every cell | slice 142.6 um, top 142.0 um at most; a spare flop's clock net within 130.6 um; 6 spares used, 384 left at the top | `make spare-report` |
| Scan chains, shift at 20 MHz | every chain flushes in order | 24 of 24 chains (4 slice, 20 top) | `make scan-shift` |
| Bench coverage, lines and branches | 90% | top 99.6% and 99.1%, slice 100% and 100% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | top 90% and 100%; slice 90% and 80%; 11 of 11 mutants of the FLOOR_USED logic, one more equivalent | sign-off mutants, `make eco-mutants` |
| Front-end layers of the metal change | unchanged | 10 layers identical to release 1.1 by XOR | `make frontend-xor` |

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

- The change's sign-off proves 9,036 of 9,058 compare points between RTL and
  netlist and rests 22 of the solve unit on 20,000 random cycles.
- Of the surviving mutants (top 4, 11 and 27; slice seven in all) the
  equivalence checker proves slice mutant 24, and 105 only with a model of the
  SRAM macro written for the proof (`make mutant-proofs`). The others rest on
  the arguments of the test plan, sections 6.4 and 8.5. Mutant 4 is killed
  only by a groups run too long for sign-off.
- The FLOOR_USED flop is in no scan chain, so about 33 stuck-at faults of it
  and its gates (the design review's estimate) rest on a functional test. A set and a clear of it in one
  cycle cannot come from the ports and is covered by the register file's own
  bench on RTL only.
- The change's set term runs 425 um on a NOR2 of drive 1 (slew 1.02 ns at the
  slow corner), past the 300 um that the spare plan assumes for a spare's net.
- The spare report of release 1.1 measured the channel groups' clock reach to
  repeaters inside the trunk; with the allowed nets only it is 130.6 um
  (design review, row M2).
- The scan shift simulation is zero-delay; shift timing rests on static
  timing in both modes.
- The probe bench (ADC to bank latency, bins near their range ends) runs in
  sign-off as an extra bench, which a `--release` run leaves out.
- Both benches run at `CODE_LENGTH` 64 only, and the clock pairs other than
  nominal are those of three runs (test plan, section 6.3).
- The kit's extra design rules ran once on the top's final GDS; routine top
  runs use the main rules.
- The flat hold margin rests on a delay cell at each SRAM input of the slice
  short of 0.15 ns; the slice's other hold paths keep the margin of 0.10 ns.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbenches: the top's twelve runs, and the slice's seven in `tb/slice/` |
| `model/` | bit-exact Python reference model, its self-tests and the case generator |
| `tests/` | generated bench cases, bad inputs for the project's own checks, mutants, small harnesses |
| `eco/` | the change of release 1.2: the RTL, bench and model patch, and its spare cell plan |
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
| `make eco` | the change of release 1.2 on the routed top: patched sources, their synthesis, the metal change and its GDS |
| `make eco-checks` / `make eco-views` | the own checks, the FLOOR_USED benches and mutants, the front-end XOR and the views of the change |
| `make mutant-proofs` | the equivalence checker on the surviving mutants of sign-off |
| `make signoff` | both levels of release 1.1 from RTL and the change of release 1.2, the whole sign-off of the slice, the top and the change, the own checks and the views |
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
