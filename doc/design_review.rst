..
   ===========================================================================
   design_review.rst    Faults found in the plan and their fixes
   ===========================================================================

==========================
Melfort-DTSP Design Review
==========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the hazards of the
design itself. Only faults that could be shown with a failing case were kept.
The table below gives each one with its severity, the fix now in the
Melfort-DTSP Specification, and the testbench run or sign-off script that
covers it. Rows R1 to B3 come from that review, and rows S1 to S4 from a second
reading of the plan. No target was relaxed.

+------+--------------------------------+----------+--------------------------------+----------------------+
| Id   | Failing case                   | Severity | Fix                            | Covered by           |
+======+================================+==========+================================+======================+
| R1   | With L = 64 a reflector at bin | high     | The solve unit drops the first | bench run reflectors |
|      | 100 comes out at bin 163,      |          | L - 1 outputs of each profile  | (bins 0, 1, 100 and  |
|      | because correlator output n    |          | and starts its bin count       | 16,384 - L, checked  |
|      | belongs to bin n - 63. The     |          | there.                         | in the word and the  |
|      | offsets, the attenuation term, |          |                                | half-word)           |
|      | the packing parity and         |          |                                |                      |
|      | ``host_last`` all shift with   |          |                                |                      |
|      | it.                            |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R2   | An offset write from the ring  | high     | The solve region's enable is   | bench run offsets    |
|      | while the block is idle        |          | held on while an offset access |                      |
|      | reaches a macro whose clock is |          | is pending, and the answer     |                      |
|      | gated off. The write is lost   |          | returns after the macro write. |                      |
|      | or the handshake never ends.   |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R3   | The last L - 1 bins lack the   | medium   | Bins above 16,384 - L are sent | bench run limits     |
|      | returns beyond bin 16,383. A   |          | as 0xFFFF, and the interface   |                      |
|      | 10% step at bin 16,360 decodes |          | states which bins are exact.   |                      |
|      | as 1.069 instead of 1.100 and  |          |                                |                      |
|      | still goes out as valid.       |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R4   | The first shot of the B slices | medium   | The first shot of each slice's | bench run first_shot |
|      | is shot 2, which reads before  |          | own code writes without        | (banks filled by a   |
|      | it writes. The first profile   |          | reading.                       | core reset in        |
|      | after power-up then adds       |          |                                | mid-acquisition)     |
|      | whatever the banks held.       |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R5   | At a period of 16,458 cycles   | medium   | The sequencer clamps the       | bench run period     |
|      | the returns of one shot from   |          | period to TD + 16,667 + L +    | (trigger spacing     |
|      | 19.75 km to 20 km land in the  |          | 32.                            | measured on          |
|      | first bins of the next, and    |          |                                | ``laser_trig``)      |
|      | the complement shot does not   |          |                                |                      |
|      | cancel them.                   |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| E1   | A core reset alone clears the  | high     | Both resets clear both sides   | bench runs resets    |
|      | FIFO write pointer while the   |          | of each crossing, each side    | and reset_sweep      |
|      | host side's synchronizers      |          | releases through its own       |                      |
|      | resolve differently, and       |          | synchronizer, and the write    |                      |
|      | ``host_valid`` rises with a    |          | pointer is cleared without     |                      |
|      | stale word. The ring handshake |          | waiting for the gated clock.   |                      |
|      | and a host reset alone fail in |          |                                |                      |
|      | the same way.                  |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| E2   | A transport flop in a channel  | medium   | All flops of the decode path   | bench run stall      |
|      | that runs on the ungated trunk |          | are behind a regional gate,    |                      |
|      | keeps clocking during a stall. |          | and the sequencer's decode     |                      |
|      | One bin is lost and the next   |          | count freezes with the stall.  |                      |
|      | one doubled.                   |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| E3   | A small positive D gives a     | medium   | GAMMA at least 0xFFFF times D  | bench run limits (D  |
|      | quotient above 0xFFFF. A true  |          | gives the invalid code, and    | at the overflow      |
|      | 1,100 K comes out as 76 K and  |          | valid results lie in 0 to      | threshold and just   |
|      | looks valid, and 0xFFFF is     |          | 0xFFFE.                        | above zero)          |
|      | both a value and the invalid   |          |                                |                      |
|      | code.                          |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| E4   | With a trigger delay of 150    | medium   | The period floor includes TD   | bench run period, at |
|      | cycles the light of the next   |          | (merged with R5).              | the largest TD       |
|      | shot reaches the converter     |          |                                |                      |
|      | before the current bin window  |          |                                |                      |
|      | ends.                          |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| B1   | With 15% of the 17,200 core    | medium   | At most about 1,000 core flops | idle-power script on |
|      | flops ungated and only two     |          | (6%) run ungated, and the      | the routed netlist,  |
|      | slices clocked during          |          | register file and the ring     | run by make signoff  |
|      | acquisition, idle power comes  |          | node's core side sit behind    | (planned for the     |
|      | to about 27% of acquisition    |          | local gates.                   | first full layout)   |
|      | power.                         |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| B2   | A stall flag raised only on a  | medium   | The flag is raised at 12 of 16 | bench run stall,     |
|      | full FIFO lets one more edge   |          | words, which covers the flag   | with the FIFO's      |
|      | through the latch-based gates, |          | register and the gate latches  | overflow assertion   |
|      | and a word can be written into |          | with margin.                   |                      |
|      | the full FIFO.                 |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| B3   | A slice of 1,610 x 1,800 um    | medium   | 10 um halos, the slice height  | utilization script   |
|      | comes to 45% utilization, and  |          | derived from 52% at the trial  | on the placed slice, |
|      | the outline does not follow    |          | placement, and the top region  | run by make signoff  |
|      | from 52%.                      |          | sized to keep the strip at     | (planned for the     |
|      |                                |          | 4.5:1.                         | first full layout)   |
+------+--------------------------------+----------+--------------------------------+----------------------+
| S1   | Resets asserted asynchronously | high     | The other domain's reset       | bench runs resets    |
|      | across domains upset logic     |          | enters each side through a     | and reset_sweep      |
|      | that is still running. A core  |          | synchronizer on the local      |                      |
|      | reset alone clears             |          | ungated clock, for assertion   |                      |
|      | ``host_valid`` at an arbitrary |          | as well as release, and        |                      |
|      | point of ``clk_host``. A host  |          | ``host_valid`` is blocked      |                      |
|      | reset alone clears the write   |          | before the write pointer can   |                      |
|      | pointer, which can leave the   |          | look non-empty.                |                      |
|      | stall flag metastable and put  |          |                                |                      |
|      | one slice out of lockstep. The |          |                                |                      |
|      | ring handshake fails likewise. |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| S2   | After a host reset in the      | high     | The rest of the current        | bench run resets     |
|      | middle of a profile the rest   |          | profile is dropped, the stream |                      |
|      | of it would be sent and taken  |          | restarts at word 0 of the next |                      |
|      | as bins 0 and 1 onward. A      |          | profile, and PROFILE_CUT is    |                      |
|      | reset after word 3,000 places  |          | set.                           |                      |
|      | every later temperature 6,000  |          |                                |                      |
|      | bins, about 7.2 km, too near.  |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| S3   | A ring access that the core    | high     | Such accesses are answered     | bench runs ring and  |
|      | side cannot perform (core in   |          | with the refused status,       | resets               |
|      | reset, a reset between request |          | returned without waiting for   |                      |
|      | and acknowledge, an offset     |          | the core side.                 |                      |
|      | write during a profile) has no |          |                                |                      |
|      | defined end and can hang the   |          |                                |                      |
|      | ring.                          |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| S4   | Settings written during a      | medium   | START takes working copies of  | bench run settings   |
|      | measurement can mix two        |          | the settings, which are used   |                      |
|      | configurations in one profile. |          | until the profile's last word. |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+

Review of the 4.5:1 floorplan
=============================

The floorplan was changed for the strip's aspect ratio of 4.5:1 and for a top
route that does not depend on the placement seed (Melfort-DTSP Specification,
sections 12.2 and 12.3). That change was reviewed against the requirements by
working area, routing tracks and timing across the new outline, on the first
layout built from it. The faults found are given below, each with its fix and
the run or check that covers it.

+------+--------------------------------+----------+--------------------------------+----------------------+
| Id   | Failing case                   | Severity | Fix                            | Covered by           |
+======+================================+==========+================================+======================+
| F1   | The placer's own buffers stood | high     | Global placement at the top    | run r15, seeds 1 to  |
|      | over the slices and were       |          | leaves the netlist alone, and  | 3; the bus report's  |
|      | legalized up to 809 um away    |          | cells left over a slice or in  | repeaters and slews  |
|      | into the channels. 81 of 211   |          | a channel return to the top    | per bus, and the     |
|      | nets over ``u_slice_0`` were   |          | region's edge before           | floorplan check's    |
|      | driven by them, such as a 1.6  |          | legalization.                  | keep-outs            |
|      | mm run from a buf_1 on         |          |                                |                      |
|      | ``u_slice_3/corr_data[27]``.   |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| F2   | Only 27 of 84 transport flops  | medium   | The flops drive the slice pins | the global placement |
|      | reached their channels, since  |          | directly once the placer adds  | stage, which fails   |
|      | the search stopped at the      |          | no buffers, and the stage      | unless 84 flops are  |
|      | placer's inverters.            |          | fails unless all 84 are moved. | moved                |
+------+--------------------------------+----------+--------------------------------+----------------------+
| F3   | Channel 0 cannot hold the      | medium   | A fifth of the nets over the   | run r15: global      |
|      | repeaters of about 246 nets on |          | slices take lanes in each band | route tightest at 77 |
|      | the corridor's 46 rows of 5    |          | north and south of the slices, | to 85%, no detailed  |
|      | ``sg13g2_buf_8`` (102%, 137%   |          | with their repeaters in the    | route violation at   |
|      | with its flops, trunk cells    |          | band's rows within the         | seeds 1 to 3         |
|      | and diodes).                   |          | channels.                      |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| F4   | The floorplan check could not  | medium   | The check now holds the die    | make check-floorplan |
|      | fail on the new claims: it did |          | area to the specification's    | and its bad case     |
|      | not hold the die area, and it  |          | limit as well as the aspect.   |                      |
|      | measured channel 0 from the    |          | Cells over a slice already     |                      |
|      | plan's own region width.       |          | fail its keep-out check.       |                      |
|      |                                |          | Channel 0 is still measured    |                      |
|      |                                |          | from the plan.                 |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| F5   | The region's width was derived | low      | The derivation counts the band | make check-floorplan |
|      | from 1.15 times the            |          | between the macros. A top 8.5% | and the sign-off     |
|      | synthesized area, while the    |          | larger would take one more     | goal on the die area |
|      | placed top holds 1.49 times    |          | strap pitch and k = 12, a      |                      |
|      | it. The column alone would     |          | strip of 13.42 mm2 over the    |                      |
|      | need 357 um at 55%.            |          | limit, which the check and the |                      |
|      |                                |          | sign-off goal refuse.          |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| F6   | The trunk's description gave   | low      | Section 11.4 is rewritten from | make trunk-report    |
|      | the port at y = 786.24 um, one |          | the trunk report of r15.       |                      |
|      | solve gate copy per channel    |          |                                |                      |
|      | and the pads of the old strip. |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+

The review found the die area (13.10 mm2) and aspect (4.508:1) within the
specification's limits, 60% of the corridor's adjusted Metal5 tracks used over
``u_slice_0``, the south pins within the column with 6.9 um to spare, and a
setup slack of at least 1.43 ns at the slow corner on every path across the
strip. It did not check IR drop, DRC, LVS or shift-mode timing, which the
sign-off run covers.

Review of the spare cells and the outline
=========================================

Release 1.1 keeps every drawn shape within the outline and adds spare cell
groups at both levels (Melfort-DTSP Specification, sections 12.6 and 12.7).
The changed sections were reviewed against the requirements by working a fix
at the far end of ``u_slice_3``, a fix that needs a register, fanout and
tie-offs, equivalence, scan, leakage and the idle-power figure through the
plan, on a slice built with its spares and on the top of release 1.0. The
faults found are given below, each with its fix and the run or check that
covers it.

+------+--------------------------------+----------+--------------------------------+----------------------+
| Id   | Failing case                   | Severity | Fix                            | Covered by           |
+======+================================+==========+================================+======================+
| P1   | Each tie net bore the name of  | high     | A tie net is named after its   | sign-off's netlist   |
|      | its tie cell. The final        |          | tie cell with ``_net`` added,  | reads, gate-level    |
|      | netlist then declared          |          | and every stage from the       | simulation and       |
|      | ``spare_g00_tie_0`` as a wire  |          | spares on fails where a spare  | parasitics at both   |
|      | and as an instance of one      |          | net shares its name with an    | levels (run r17);    |
|      | module, and reading it for     |          | instance.                      | the stages' spare    |
|      | sign-off stopped with          |          |                                | check                |
|      | "Cannot add cell".             |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| P2   | The plan gave a spare flop its | high     | The flop takes its clock       | make spare-report:   |
|      | clock from the nearest leaf    |          | through its group's buffer,    | each group with a    |
|      | net of the tree. 412 of the    |          | hung on a tree net one level   | flop has a clock net |
|      | slice's 413 leaf nets already  |          | up, most of which drive 7      | with a free load     |
|      | drive 8 sinks, the kit's       |          | loads. The report measures the | within the reach     |
|      | fanout limit, so a ninth would |          | way from each group to the     | (29.6 um at the      |
|      | break the electrical check.    |          | nearest clock net with a free  | slice, run r17)      |
|      |                                |          | load.                          |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| P3   | The top region's rows north    | high     | Those rows are placement       | make spare-report:   |
|      | and south of the offset macros |          | blockages from the floorplan   | farthest cell from a |
|      | lay in no group's reach. On    |          | on, as the bands over the      | group at most 150 um |
|      | the layout of release 1.0 the  |          | slices are.                    | at both levels       |
|      | placer left 10 cells there, up |          |                                |                      |
|      | to 621 um from a group.        |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| P4   | The channels have no gated     | medium   | Channel groups within the      | make spare-report    |
|      | tree, and their trunk taps     |          | reach of the band are small    | (channel flops at    |
|      | stand at band height only. A   |          | groups with a flop, which take | most 122.9 um from   |
|      | spare flop 280 um or more      |          | a tap net of the channel, and  | a tap with a free    |
|      | north or south of them had no  |          | the others hold gates alone.   | load, run r17)       |
|      | clock within 350 to 760 um.    |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| P5   | The plan said how a spare flop | low      | The flop's ``RESET_B`` goes to | trial metal change,  |
|      | gets a clock but not a reset,  |          | the nearest reset net of its   | not run              |
|      | and with ``RESET_B`` tied low  |          | domain with a free load, or    |                      |
|      | it stays in reset.             |          | the flop stays in reset.       |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| P6   | ``sg13g2_nor2_2`` is rated for | low      | The text gives the NOR2's      | review of the text   |
|      | 0.3 pF, not 0.6 pF, and the    |          | rating and the AOI's size as a |                      |
|      | kit does have an AOI of drive  |          | choice, to match the OAI.      |                      |
|      | 2.                             |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| P7   | Wells and implants reach up to | low      | The table of section 12.6 and  | make views (outline  |
|      | 0.30 um past a cell's side and |          | the share's count are          | check at both        |
|      | 0.39 um past its top, not      |          | corrected. The insets of one   | levels); make        |
|      | 0.24 um, and the core flops    |          | site and one row cover both.   | gated-flops          |
|      | number 15,539, not 19,000.     |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+

The review found that each slice group ties its 19 inputs on nets of 8, 8 and
3 loads, that no spare output is connected and that every standard cell of the
slice lies within 142.6 um of a group. The slice's netlist with its spares was
proved equal to the RTL, the scan stitch takes no spare flop, and the spares'
leakage at the typical corner (0.2 uW in all) moves the idle-power ratio of
release 1.0 by less than 0.001 points. A one-site and one-row inset keeps every shape
of both levels within the outline without moving a signal pin, a strap or a
band lane.

The bench runs are those of the top-level testbench. The idle-power script
(on the routed netlist) and the utilization script (on the placed slice) run in
make signoff. Both are planned for the first full layout and do not exist yet.

Review of the FLOOR_USED metal change
=====================================

Release 1.2 adds STATUS.FLOOR_USED as a change of the top's metal and via
layers on the spare cells of release 1.1 (Melfort-DTSP Interface, sections 6.2
and 6.3, and Melfort-DTSP Specification, sections 7 and 12.7). The change was
reviewed against the requirements by working its clock, reset, set and clear
terms, read path, hold, scan, equivalence and gating share through the routed
top of release 1.1. The faults found are given below, each with its fix and
the run or check that covers it.

+------+--------------------------------+----------+--------------------------------+----------------------+
| Id   | Failing case                   | Severity | Fix                            | Covered by           |
+======+================================+==========+================================+======================+
| M1   | Section 12.7 clocked a spare   | high     | A spare flop takes the clock   | change's sign-off    |
|      | flop from the nearest net of   |          | of the RTL register that it    | (clocks, slack),     |
|      | its region's tree with a free  |          | implements, never a trunk net  | hold of the new      |
|      | load. For                      |          | (section 12.7). FLOOR_USED     | flop, make           |
|      | ``spare_g05_dfrbp_0``, beside  |          | joins the ungated leaf net of  | trunk-report (run    |
|      | the register file, that is the |          | the other sticky bits, 20 um   | r19)                 |
|      | solve region's tree (17.9 um), |          | away (4 loads with it), at     |                      |
|      | whose gate is off while idle,  |          | their depth.                   |                      |
|      | so FLOOR_USED never sets. The  |          |                                |                      |
|      | nearest ungated net with a     |          |                                |                      |
|      | free load is the trunk root    |          |                                |                      |
|      | (4.3 um), which clocks the     |          |                                |                      |
|      | flop 0.93 ns early and misses  |          |                                |                      |
|      | hold into ``ack_data[12]`` by  |          |                                |                      |
|      | 0.51 ns at the fast corner.    |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| M2   | The spare report counted every | medium   | The report measures each flop  | make spare-report    |
|      | clock net with fewer than 8    |          | group to the leaf nets and the | and its bad case     |
|      | loads, trunk repeaters and     |          | nets one level up and, in a    |                      |
|      | nets of other clocks included. |          | channel, to the tap nets and   |                      |
|      | Its 122.9 um for the channel   |          | the nets into the taps. The    |                      |
|      | groups led to a repeater       |          | channel groups lie within      |                      |
|      | inside the chain of            |          | 130.6 um of such a net, and    |                      |
|      | ``trunk_tap_10``, 0.39 ns      |          | integration section 8 gives    |                      |
|      | ahead of the tap's output. The |          | the figures.                   |                      |
|      | nearest tap net with a free    |          |                                |                      |
|      | load lies 191 to 195 um from   |          |                                |                      |
|      | each south channel group,      |          |                                |                      |
|      | beyond the reach of 150 um.    |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| M3   | A FLOOR_USED term ORed into    | medium   | A MUX2 ahead of                | equivalence and RTL  |
|      | the answer's logic after its   |          | ``ack_data[12]`` takes the     | check of the         |
|      | execute qualifier loads 1 into |          | flag in place of the old next  | change's sign-off    |
|      | ``ack_data[12]`` in the        |          | state where a STATUS access    |                      |
|      | unreachable state of an offset |          | executes, selected by a NOR2   |                      |
|      | read at address 0x0003, where  |          | of the existing terms          |                      |
|      | the RTL loads the offset word. |          | not-execute and not-address-3. |                      |
|      | Equivalence, register by       |          |                                |                      |
|      | register, fails there.         |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| M4   | The testbench still expected   | medium   | The bench and the model learn  | sign-off bench and   |
|      | STATUS bit 12 at 0. Run        |          | FLOOR_USED and the clear mask  | gate simulation on   |
|      | workload, at SHOT_PERIOD 0,    |          | 0x1F00 in the same patch as    | the patched RTL and  |
|      | reads 0x00001003 after START   |          | the RTL. The period run ends   | the final netlist,   |
|      | where it expects 0x00000003,   |          | with the FLOOR_USED cases.     | make eco-mutants     |
|      | and every run that ends at or  |          |                                |                      |
|      | below the floor fails          |          |                                |                      |
|      | likewise.                      |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| M5   | Interface section 6.3 said     | low      | The text names the core        | bench run period     |
|      | that an ignored or refused     |          | reset's effect and tells       | (resets of each      |
|      | START leaves FLOOR_USED as it  |          | firmware to clear FLOOR_USED   | domain in the        |
|      | was. A START refused while     |          | before each START.             | FLOOR_USED cases)    |
|      | ``rst_core_n`` is low finds it |          |                                |                      |
|      | cleared by that reset, and     |          |                                |                      |
|      | after a START whose answer a   |          |                                |                      |
|      | ring reset lost, a set         |          |                                |                      |
|      | FLOOR_USED may stem from the   |          |                                |                      |
|      | START before.                  |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| M6   | Section 12.7 said that an      | low      | The text gives 15,269 flops    | make gated-flops and |
|      | ungated spare flop lowers the  |          | and 0.0062 points.             | make idle-power on   |
|      | regional share by 0.0003       |          |                                | the change           |
|      | points of 15,539 core flops.   |          |                                |                      |
|      | The top holds 15,269 core      |          |                                |                      |
|      | flops, 14,509 of them behind   |          |                                |                      |
|      | regional gates, and one        |          |                                |                      |
|      | ungated flop lowers the share  |          |                                |                      |
|      | by 0.0062 points.              |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| M7   | The new flop is in no chain.   | low      | None in metal. Pattern         | bench run period     |
|      | ``spare_g05_a21oi_0/B1`` stuck |          | generation takes the flop as   | (the same steps);    |
|      | at 0, which stops FLOOR_USED   |          | unknown, and a functional test | the chip's           |
|      | from ever setting, is found by |          | step covers it: START at       | production test      |
|      | no scan pattern, and neither   |          | SHOT_PERIOD 0, STATUS read,    |                      |
|      | are about 32 other faults of   |          | clear and read again.          |                      |
|      | the flop and its gates (0.03%  |          |                                |                      |
|      | of the top's).                 |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| M8   | The set term ``_10213_``,      | low      | None. Its slew at the slow     | change's sign-off    |
|      | driven by a NOR2 of drive 1    |          | corner is 1.02 ns against the  | (electrical, slack)  |
|      | with 4 loads, lies 410 um from |          | kit's 2.5 ns, and the new      |                      |
|      | group 5, past the 300 um that  |          | flop's setup slack is 6.8 ns.  |                      |
|      | section 12.6 plans for a       |          | A buffer of group 7 halfway    |                      |
|      | spare's net.                   |          | would take a second group into |                      |
|      |                                |          | the change.                    |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+

The review found every term of the change as a net of the routed netlist of
release 1.1 with a free load: the set term (START accepted with SHOT_PERIOD at
or below the floor) as one NOR2 output, the STATUS write clear, write data bit
12, not-execute and not-address-3. Their inverse copies at the fanout limit of
8 were left alone, and so was the reset net of ``start_ignored`` and
``profile_cut_flag``, which already drives 8 loads. The new flop takes the last
free load of ``done_flag``'s reset net, 1.5 um away. One group, group 5
beside the register file, holds every cell the change needs. A set and a clear
in one cycle cannot come from the ports, because the START's flag is set before
its answer leaves the node and a clear needs a later packet. The register
file's own bench drives that case. The timing figures of the review were
estimates with lumped wires. The routed change was timed at sign-off (run r19).

Review of the 100 MHz grade
===========================

Release 2.0 closes one layout of both levels at 10.0 ns and signs it off at
85 MHz and at 100 MHz (Melfort-DTSP Specification, section 15, with sections
4, 5, 9, 11 and 13, and Melfort-DTSP Interface, sections 1.1, 2 and 6.4). The
grade was reviewed against the requirements and the locked limits of both
grades, which differ only in the period and setup uncertainty of
``clk_core``. Concrete cases were worked through the sign-off, trunk, bank and
bus reports of release 1.2 at 85 MHz and through the stage reports and
sign-off timing of the first layout closed at 10 ns (run r21). A figure at
10 ns derived from an 85 MHz measurement is an estimate, and a figure of the
first 10 ns layout is measured on that layout. The faults found are given
below, each with the fix made for release 2.0 or the reason for none, and the
run or check that covers it on the layout with the two-cycle reads (run r22).
A figure that those runs produced but that is not recorded here is marked as
such.

+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| Id   | Failing case                   | Severity | Fix                                    | Covered by                     |
+======+================================+==========+========================================+================================+
| G1   | Every macro read fails at 10   | high     | Accepted, with another fix. The clock  | r22 sign-off at 100 MHz: slice |
|      | ns. Release 1.2 measured       |          | offset was not taken. Every SRAM read, | setup +1.628 ns (r21 -0.179    |
|      | +1.491 ns (slice sign-off) and |          | at the banks and at the offset macros, | ns), top +1.566 ns (r21 -0.268 |
|      | +1.441 ns (bank report) at the |          | has two cycles, with enabled capture   | ns). r22 flow after routing:   |
|      | banks, +1.372 and +1.350 ns at |          | flops and a multicycle path whose      | slice +1.111 ns, top +1.248    |
|      | the offset macros, about       |          | reason is the RTL assertion and the    | ns. make read-assertions and   |
|      | -0.22, -0.27, -0.34 and -0.36  |          | proof of G5 (Melfort-DTSP              | make read-proof (G5).          |
|      | ns at 10 ns (estimate, with    |          | Specification, section 15.3). The      |                                |
|      | about 9.0 ns from clock to     |          | macro clock pins stay on the tree as   |                                |
|      | ``A_DOUT`` in the slow Liberty |          | built.                                 |                                |
|      | model and 9.48 ns after        |          |                                        |                                |
|      | derate). The first layout      |          |                                        |                                |
|      | closed at 10 ns measures       |          |                                        |                                |
|      | -0.179 ns at the slice (256    |          |                                        |                                |
|      | endpoints) and -0.268 ns at    |          |                                        |                                |
|      | the top (128) in sign-off, and |          |                                        |                                |
|      | the top sees the slice as a    |          |                                        |                                |
|      | minimum period of 10.258 ns.   |          |                                        |                                |
|      | The plan sets the advance      |          |                                        |                                |
|      | against the registers of the   |          |                                        |                                |
|      | region, but a read sees only   |          |                                        |                                |
|      | ``A_CLK`` against its own      |          |                                        |                                |
|      | capture flops. The tree        |          |                                        |                                |
|      | builder put those flops ahead  |          |                                        |                                |
|      | of ``A_CLK`` by 0.08 ns        |          |                                        |                                |
|      | (release 1.2 slice), 0.17 ns   |          |                                        |                                |
|      | (first 10 ns slice) and 0.39   |          |                                        |                                |
|      | ns (first 10 ns top), so a     |          |                                        |                                |
|      | fixed advance of 0.40 to 0.45  |          |                                        |                                |
|      | ns leaves a slack that moves   |          |                                        |                                |
|      | by 0.3 ns from one build to    |          |                                        |                                |
|      | the next.                      |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G2   | The plan's reading of the      | medium   | Closed without action. No macro pin is | Trunk report at 100 MHz on     |
|      | release 1.2 trees is right. In |          | moved, so neither the loaded level 4   | r22: SRAM clock pins at 2.540  |
|      | the slice, the path to the     |          | net nor the lost pessimism removal     | to 2.653 ns, registers at      |
|      | ``A_CLK`` of ``u_bank_2``      |          | arises.                                | 2.467 to 2.713 ns (slow        |
|      | (1.064 ns) passes rising nets  |          |                                        | corner).                       |
|      | at 0.861 ns (level 5, 0.20 ns  |          |                                        |                                |
|      | ahead) and 0.681 ns (level 4,  |          |                                        |                                |
|      | 0.38 ns ahead), and the gate   |          |                                        |                                |
|      | output at 0.164 ns. In the     |          |                                        |                                |
|      | solve region every net between |          |                                        |                                |
|      | the gate output (1.494 ns) and |          |                                        |                                |
|      | the leaf inverter (2.482 ns)   |          |                                        |                                |
|      | is inverted. Two costs are     |          |                                        |                                |
|      | missing. A level 4 net of the  |          |                                        |                                |
|      | slice drives four buffers with |          |                                        |                                |
|      | 140 fF and about a sixteenth   |          |                                        |                                |
|      | of the slice's sinks, so a     |          |                                        |                                |
|      | macro pin and its route hung   |          |                                        |                                |
|      | on it after the tree is built  |          |                                        |                                |
|      | delay every other sink below   |          |                                        |                                |
|      | it. A branch of its own from   |          |                                        |                                |
|      | the solve gate moves the       |          |                                        |                                |
|      | common point with the capture  |          |                                        |                                |
|      | flops from the level 3 buffer  |          |                                        |                                |
|      | (0.215 ns of clock             |          |                                        |                                |
|      | reconvergence pessimism        |          |                                        |                                |
|      | removed) to the gate output    |          |                                        |                                |
|      | (about 0.14 ns), which takes   |          |                                        |                                |
|      | about 0.07 ns from the +0.22   |          |                                        |                                |
|      | to +0.29 ns planned at the     |          |                                        |                                |
|      | offset macros.                 |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G3   | The trunk report's skew is the | high     | Closed without action. With no advance | Trunk report at 100 MHz on     |
|      | spread of late arrivals over   |          | the skew is the tree's own, and the    | r22: skew 0.245 ns (slow) and  |
|      | all core sinks, and it counts  |          | target of 0.7 ns holds with the 18     | 0.210 ns (fast) over all core  |
|      | the 18 ``A_CLK`` pins (15,287  |          | SRAM clock pins counted.               | sinks, with exactly 18 SRAM    |
|      | sinks in release 1.2). That    |          |                                        | clock pins among them, and the |
|      | spread is 0.217 ns at the slow |          |                                        | slice entries within 0.100 and |
|      | corner and 0.243 ns at the     |          |                                        | 0.105 ns.                      |
|      | fast corner, with the macros   |          |                                        |                                |
|      | already at its early end       |          |                                        |                                |
|      | (offset macros at 2.507 ns,    |          |                                        |                                |
|      | earliest sink at 2.500 ns). An |          |                                        |                                |
|      | offset macro advanced by 0.45  |          |                                        |                                |
|      | ns gives 0.66 ns, inside 0.7   |          |                                        |                                |
|      | ns by 0.04 ns. On the first 10 |          |                                        |                                |
|      | ns layout the tree alone has   |          |                                        |                                |
|      | 0.385 ns at the slow corner,   |          |                                        |                                |
|      | from an entry spread of 0.145  |          |                                        |                                |
|      | ns and a spread of 1.02 to     |          |                                        |                                |
|      | 1.26 ns inside the slice       |          |                                        |                                |
|      | (0.056 ns in release 1.2), and |          |                                        |                                |
|      | 0.385 + 0.40 = 0.79 ns misses  |          |                                        |                                |
|      | the target. The plan's limit   |          |                                        |                                |
|      | of 0.45 ns rests on the older  |          |                                        |                                |
|      | tree.                          |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G4   | The advance is buffer delay,   | low      | Closed without action. With no         | Hold in r22 sign-off at 100    |
|      | which at the fast corner is    |          | advance, hold at the SRAM inputs and   | MHz: slice +0.096 ns, top      |
|      | about half the slow figure     |          | at the capture flops is as in release  | +0.112 ns. Flat timing hold    |
|      | (insertion 1.337 ns against    |          | 1.2, and the delay cell step of the    | +0.076 ns. The count of        |
|      | 2.716 ns in release 1.2). An   |          | clock tree stage is unchanged.         | delayed SRAM inputs on r22 is  |
|      | advance of 0.40 ns therefore   |          |                                        | not recorded here.             |
|      | gains about 0.2 ns of hold at  |          |                                        |                                |
|      | the macro inputs, where hold   |          |                                        |                                |
|      | is checked at the fast corner. |          |                                        |                                |
|      | The clock tree stage gives a   |          |                                        |                                |
|      | delay cell to each macro input |          |                                        |                                |
|      | with less than 0.15 ns of hold |          |                                        |                                |
|      | (``macro_hold_margin``), 45    |          |                                        |                                |
|      | per slice in release 1.2 and   |          |                                        |                                |
|      | 53 on the first 10 ns layout,  |          |                                        |                                |
|      | and the plan expects them to   |          |                                        |                                |
|      | become unnecessary. Many will  |          |                                        |                                |
|      | stay. Setup into the macro     |          |                                        |                                |
|      | inputs falls from at least     |          |                                        |                                |
|      | +8.354 ns at 85 MHz to about   |          |                                        |                                |
|      | +6.2 ns at 10 ns, and hold at  |          |                                        |                                |
|      | the capture flops falls by     |          |                                        |                                |
|      | about 0.2 ns against about 3.3 |          |                                        |                                |
|      | ns from clock to ``A_DOUT`` at |          |                                        |                                |
|      | the fast corner (estimates).   |          |                                        |                                |
|      | Both remain safe.              |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G5   | The two-cycle read fits the    | medium   | Accepted, and the two-cycle read is    | make read-assertions (19 bench |
|      | bank schedule with no cycle to |          | the fix of G1. The schedules of the    | runs at 10 ns, all pass on     |
|      | spare. With ``READ_AHEAD`` of  |          | bank read and of the offset store's    | r24), make                     |
|      | two words, the read of word w  |          | decode and ring reads are worked       | check-read-assertions-fails    |
|      | + 2 is loaded at the edge      |          | through (Melfort-DTSP Specification,   | (three bad cases), make        |
|      | after the even bin of w, the   |          | section 15.3). The decode read of an   | read-proof (k-induction of the |
|      | macro reads at the next edge,  |          | offset word is issued without a        | bank property under three      |
|      | the capture flop takes the     |          | register in the cycle that accepts the | stated assumptions, successful |
|      | word one edge later, and the   |          | word's first bin, so it lands for      | on r24) and make               |
|      | sum register needs it two      |          | stage 4 as before. The ring read waits | check-read-proof-fails. The    |
|      | edges after that. Capturing    |          | one cycle more in the new state        | offset store has no proof. The |
|      | one edge later uses that spare |          | SETTLE. The rule of no access in the   | probe bench of the r24         |
|      | cycle. It adds nothing to the  |          | cycle after a read is asserted in the  | sign-off coverage runs counts  |
|      | ADC port to bank write path (7 |          | RTL of the accumulator and the offset  | 7 cycles (odd bins) and 8      |
|      | and 8 cycles) and at most one  |          | store, not in the locked testbench.    | (even bins) from the ADC port  |
|      | cycle to decode. The offset    |          | Neither the ADC port to bank write     | to the bank write at both      |
|      | macros take their address      |          | path nor decode gains a cycle.         | grades.                        |
|      | without a register, and their  |          |                                        |                                |
|      | read-ahead lies in the solve   |          |                                        |                                |
|      | unit and the ring's read       |          |                                        |                                |
|      | state, which the plan does not |          |                                        |                                |
|      | work through. The plan also    |          |                                        |                                |
|      | puts the proving assertion in  |          |                                        |                                |
|      | the testbench, which is locked |          |                                        |                                |
|      | from this release on.          |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G6   | The 16-stage division rests on | medium   | Accepted. The division keeps 8 stages  | r22: top +1.248 ns after       |
|      | an estimate that the first 10  |          | of two steps, and no multicycle path   | routing, top sign-off +1.566   |
|      | ns layout does not bear out.   |          | from GAMMA is added. The gap of 0.345  | ns at 100 MHz, flat timing     |
|      | With 8 stages its worst        |          | ns is explained (run r25). Flat timing | +1.215 ns with the worst path  |
|      | divider path has +0.561 ns at  |          | reads the kit's standard-cell Liberty, | in a slice's correlator (make  |
|      | 10 ns in the top's own final   |          | whose input pins carry capacitance     | own-checks GRADE=100mhz). r25: |
|      | timing, from the START copy of |          | ranges, and the timer takes the upper  | flat timing with the ranges at |
|      | GAMMA into the first           |          | end of each range on late paths and    | nominal gives +1.647 ns on     |
|      | remainder, and +0.696 ns       |          | the lower end on early ones. Sign-off  | this path (sign-off +1.648     |
|      | inside the divider. The        |          | reads the flow platform's views of the | ns), and +3.189 ns on the      |
|      | estimate of -0.41 ns comes     |          | same cells, in which every range is    | worst ``divide_low`` path of   |
|      | from flat timing at 85 MHz     |          | the nominal value. On this path flat   | release 2.0 at 85 MHz          |
|      | (+1.303 ns, ``divide_low`` to  |          | timing has the data path 0.326 ns      | (sign-off +3.191 ns, flat      |
|      | ``divide_remainder``), which   |          | slower, the launch clock 0.030 ns      | timing as built +2.860 ns).    |
|      | took 0.345 ns more than the    |          | later, the capture clock 0.030 ns      |                                |
|      | top's sign-off (+1.648 ns) on  |          | earlier and the setup time 0.002 ns    |                                |
|      | a path entirely inside the     |          | longer, and clock reconvergence        |                                |
|      | top. The change costs about    |          | pessimism removal returns 0.043 ns     |                                |
|      | 520 flops and 8 cycles.        |          | more. Clock tree, derates,             |                                |
|      |                                |          | uncertainty, parasitics and the        |                                |
|      |                                |          | slice's model are alike in both. Flat  |                                |
|      |                                |          | timing still reads the kit's views, so |                                |
|      |                                |          | on such paths its setup slack stays    |                                |
|      |                                |          | about 0.33 ns below sign-off's.        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G7   | The correlation legs into the  | medium   | Risk kept. No register stage was added | r22: -1.495 ns at detail       |
|      | channel sums are not a pass of |          | ahead of the channel sums, and the     | placement before repair,       |
|      | +0.05 ns but a repair case. On |          | legs are closed by the repair of the   | +1.300 ns at global route, top |
|      | the first 10 ns layout they    |          | flow.                                  | +1.248 ns after routing. Flat  |
|      | had -1.142 ns at detail        |          |                                        | timing at 100 MHz, +1.215 ns   |
|      | placement (ideal clocks,       |          |                                        | over all paths.                |
|      | before repair), through a      |          |                                        |                                |
|      | ripple of about 40 AND-OR      |          |                                        |                                |
|      | cells in the 39-bit sum, and   |          |                                        |                                |
|      | about +0.72 ns after the clock |          |                                        |                                |
|      | tree stage's repair. Flat      |          |                                        |                                |
|      | timing took 0.40 ns more than  |          |                                        |                                |
|      | the top's sign-off on this     |          |                                        |                                |
|      | class in release 1.2 (+2.166   |          |                                        |                                |
|      | ns against +1.762 ns in the    |          |                                        |                                |
|      | bus report), so about +0.3 ns  |          |                                        |                                |
|      | remains in flat timing         |          |                                        |                                |
|      | (estimate).                    |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G8   | The other classes at 10 ns, as | low      | Risk kept as stated. The capture flops | r22 sign-off at 100 MHz (slice |
|      | the estimate of release 1.2    |          | were not delayed, so these classes     | +1.628 ns, top +1.566 ns) and  |
|      | less 1.711 ns: correlator      |          | keep their margin.                     | at 85 MHz (slice +2.685 ns,    |
|      | stages +0.36 ns, accumulator   |          |                                        | top +3.277 ns), and flat       |
|      | add +0.58 ns, attenuation term |          |                                        | timing at 100 MHz (+1.215 ns   |
|      | +1.05 ns, recovery from        |          |                                        | setup, +0.076 ns hold).        |
|      | ``rst_core_n`` in the slice    |          |                                        |                                |
|      | +0.58 ns (+0.731 ns measured   |          |                                        |                                |
|      | in the first 10 ns slice       |          |                                        |                                |
|      | sign-off), slice outputs +1.1  |          |                                        |                                |
|      | ns, bin streams +6.8 ns, bin   |          |                                        |                                |
|      | controls +5.9 ns,              |          |                                        |                                |
|      | ``dec_start`` +5.6 ns and the  |          |                                        |                                |
|      | corridor legs of the           |          |                                        |                                |
|      | correlation buses over +4.3    |          |                                        |                                |
|      | ns. All are positive, but the  |          |                                        |                                |
|      | first two are within 0.6 ns    |          |                                        |                                |
|      | and would fail if the capture  |          |                                        |                                |
|      | flops were delayed instead of  |          |                                        |                                |
|      | the macros advanced.           |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G9   | The far enable closes. Release | low      | Accepted. Sections 13 and 15.3 of the  | Trunk report at 100 MHz on     |
|      | 1.2 measured +5.957 ns to the  |          | Melfort-DTSP Specification give the    | r22: +5.103 ns to the gate of  |
|      | gate of ``u_slice_3``, with    |          | measured figure.                       | u_slice_2, hold at least       |
|      | the enable at 6.774 ns through |          |                                        | +0.633 ns.                     |
|      | six cells and the gate clock   |          |                                        |                                |
|      | 1.253 ns ahead of the          |          |                                        |                                |
|      | sequencer flop's. In one cycle |          |                                        |                                |
|      | of 10 ns that is +4.25 ns      |          |                                        |                                |
|      | (estimate). On the first 10 ns |          |                                        |                                |
|      | layout the launch clock is at  |          |                                        |                                |
|      | 2.76 ns and the entry of       |          |                                        |                                |
|      | ``u_slice_2`` at 1.24 ns, 1.5  |          |                                        |                                |
|      | ns early, so about +4.0 ns.    |          |                                        |                                |
|      | The plan gives about 4.7 ns in |          |                                        |                                |
|      | section 13 and +4.2 ns in      |          |                                        |                                |
|      | section 15.3.                  |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G10  | Sign-off counts the port       | low      | Accepted. The Melfort-DTSP             | Port budgets and clock check   |
|      | delays from the register whose |          | Specification (section 13) and the     | of the top's sign-off at both  |
|      | clock arrival is nearest the   |          | Melfort-DTSP Interface (section 2) say | grades. r22 top setup +1.566   |
|      | mean over all ``clk_core``     |          | that the budgets count from the        | ns and hold +0.112 ns at 100   |
|      | registers of the level         |          | register nearest the mean arrival over | MHz. The clock check's own     |
|      | (macros, slices and clock      |          | the level's registers, as the          | figures on r22 are not         |
|      | gates left out), not from the  |          | ``at_mean_arrival`` helper of the      | recorded here.                 |
|      | mean over the port's own       |          | constraints chooses it.                |                                |
|      | registers, as the Melfort-DTSP |          |                                        |                                |
|      | Interface (section 2) and      |          |                                        |                                |
|      | section 13 say. On release 1.2 |          |                                        |                                |
|      | the laser flops see 2.404 ns   |          |                                        |                                |
|      | against a mean of 2.413 ns, so |          |                                        |                                |
|      | the figures hold: the ADC      |          |                                        |                                |
|      | inputs keep about +3.65 ns of  |          |                                        |                                |
|      | 4.4 ns and the laser outputs   |          |                                        |                                |
|      | about +1.75 ns of 3.2 ns       |          |                                        |                                |
|      | (estimates), and ADC hold      |          |                                        |                                |
|      | (+0.331 ns at the fast corner) |          |                                        |                                |
|      | does not change. The clock     |          |                                        |                                |
|      | check holds the port registers |          |                                        |                                |
|      | to 3% of the period from the   |          |                                        |                                |
|      | mean, 0.30 ns at 10 ns. The    |          |                                        |                                |
|      | macro advance does not move    |          |                                        |                                |
|      | the mean.                      |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G11  | Every crossing bound in the    | medium   | Open, a documented risk. No run was    | make read-assertions runs all  |
|      | top's crossing constraints is  |          | added. Three of the twelve top runs    | twelve top runs at 10 ns, and  |
|      | one ``clk_core`` period and    |          | (reflectors, offsets, settings) take   | they pass. No run covers the   |
|      | tightens to 10 ns, and none    |          | ``clk_host`` and ``clk_ring`` off the  | other phases.                  |
|      | loosens. The tightest, through |          | integer ratios, and the other nine     |                                |
|      | a scan lockup latch, had       |          | keep one phase.                        |                                |
|      | +3.948 ns at 85 MHz, about     |          |                                        |                                |
|      | +2.2 ns at 10 ns (estimate).   |          |                                        |                                |
|      | The testbench makes            |          |                                        |                                |
|      | ``clk_core`` from              |          |                                        |                                |
|      | ``+period_ns`` and             |          |                                        |                                |
|      | ``clk_host`` and ``clk_ring``  |          |                                        |                                |
|      | at 20 and 40 ns with first     |          |                                        |                                |
|      | edges at 3.001 and 7.003 ns,   |          |                                        |                                |
|      | so at 10 ns the ratios are     |          |                                        |                                |
|      | exactly 2 and 4, and every     |          |                                        |                                |
|      | ``clk_host`` edge falls 1.999  |          |                                        |                                |
|      | ns before a ``clk_core`` edge  |          |                                        |                                |
|      | for the whole run. Nine of the |          |                                        |                                |
|      | twelve top runs then try the   |          |                                        |                                |
|      | synchronizers at one phase     |          |                                        |                                |
|      | only.                          |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G12  | The grade's bench never runs   | high     | Accepted. The 100 MHz configurations   | dtsp_slice_100mhz sign-off on  |
|      | at 10 ns. Both top             |          | name design descriptions of their own, | r24: SIGNOFF PASS, 29 passed.  |
|      | configurations name            |          | with ``clk_core`` at 10.0 ns.          | dtsp_top_100mhz sign-off on    |
|      | ``designs/dtsp_top.json``, and |          |                                        | r24: SIGNOFF PASS, 30 passed.  |
|      | both slice configurations      |          |                                        | make read-assertions (the      |
|      | ``designs/dtsp_slice.json``,   |          |                                        | bench at 10 ns on the RTL).    |
|      | whose ``clk_core`` has a       |          |                                        |                                |
|      | period and target of 11.764    |          |                                        |                                |
|      | ns. The command passes the     |          |                                        |                                |
|      | design's first clock to the    |          |                                        |                                |
|      | bench as ``+period_ns``, so    |          |                                        |                                |
|      | the bench, gate simulations,   |          |                                        |                                |
|      | coverage, mutants and the      |          |                                        |                                |
|      | activity for power and IR drop |          |                                        |                                |
|      | of the 100 MHz sign-off run at |          |                                        |                                |
|      | 85 MHz, and its profile figure |          |                                        |                                |
|      | is that of 85 MHz. The first   |          |                                        |                                |
|      | sign-off runs at 10 ns ran     |          |                                        |                                |
|      | timing only.                   |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G13  | The project's own checks never | high     | Accepted. make own-checks              | make own-checks GRADE=100mhz   |
|      | run at 10 ns. make signoff     |          | ``GRADE=100mhz`` runs the project's    | on r24: flat timing, trunk     |
|      | calls make own-checks twice,   |          | own checks with the grade's            | report and idle power (G6, G9, |
|      | the second time with           |          | constraints.                           | G17). The bank report (18      |
|      | ``GRADE=100mhz``, but no rule  |          |                                        | macros) and the bus report (12 |
|      | reads ``GRADE``. The trunk,    |          |                                        | buses) at 100 MHz find no      |
|      | flat timing, bank, bus and     |          |                                        | negative slack on r24.         |
|      | idle power scripts all default |          |                                        |                                |
|      | to the 85 MHz top constraints  |          |                                        |                                |
|      | and write to the same folder,  |          |                                        |                                |
|      | so the enable slack in one 10  |          |                                        |                                |
|      | ns cycle, flat timing, the     |          |                                        |                                |
|      | bank and bus reports and the   |          |                                        |                                |
|      | idle share at 100 MHz are      |          |                                        |                                |
|      | never measured.                |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G14  | On the first 10 ns layout      | medium   | Accepted. The trunk script gives a     | Electrical check of the        |
|      | ``trunk_hop_0`` drives 9 loads |          | channel with more taps than its hop    | dtsp_top_100mhz sign-off,      |
|      | against the kit's fanout limit |          | can drive beside the next hop and the  | passed on r24 (SIGNOFF PASS,   |
|      | of 8, in both modes and at     |          | slice entry a branch buffer. On r22    | 30 passed).                    |
|      | every corner of the top's      |          | ``trunk_hop_0`` is back at 8 loads, so |                                |
|      | sign-off. The plan adds clock  |          | no branch was built. No clock branch   |                                |
|      | branches for the offset        |          | is built for the offset macros.        |                                |
|      | macros.                        |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G15  | At 100 MHz decode gives 50 M   | medium   | Open, a documented risk. The           | Workload and stall runs at 10  |
|      | words/s, exactly the host      |          | Melfort-DTSP Specification (section    | ns pass in make                |
|      | port's rate. The host side     |          | 13) and the Melfort-DTSP Interface     | read-assertions with           |
|      | takes a word in every          |          | (section 4.1) state that at 100 MHz    | ``host_ready`` as the bench    |
|      | ``clk_host`` cycle with a word |          | the stream keeps up only while         | drives it. The workload of the |
|      | and ``host_ready`` high, so    |          | ``host_ready`` stays high.             | dtsp_top_100mhz sign-off on    |
|      | the stream keeps up only while |          |                                        | r24 gives 16,492 cycles.       |
|      | ``host_ready`` stays high.     |          |                                        |                                |
|      | Each ``clk_host`` cycle with   |          |                                        |                                |
|      | ``host_ready`` low costs about |          |                                        |                                |
|      | two ``clk_core`` cycles, so    |          |                                        |                                |
|      | the margin of about 500 cycles |          |                                        |                                |
|      | allows about 250 such cycles   |          |                                        |                                |
|      | per profile (estimate). The    |          |                                        |                                |
|      | profile limit of 17,000 cycles |          |                                        |                                |
|      | can be met only with a host    |          |                                        |                                |
|      | that holds ``host_ready`` high |          |                                        |                                |
|      | during decode.                 |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G16  | No stage is added to the       | low      | Accepted. Decode gains no cycle, since | Workload run of the top's      |
|      | acquisition path, which stays  |          | the division keeps 8 stages, no        | sign-off on r24: 16,491 cycles |
|      | at 7 and 8 cycles of 10 at     |          | correlation stage is added and the     | at 85 MHz and 16,492 at 100    |
|      | both grades. The decode        |          | offset word lands as before. The       | MHz, against 17,000.           |
|      | changes add 8 cycles for the   |          | Melfort-DTSP Specification (section    |                                |
|      | division, 1 for an extra       |          | 5.2) gives 16,493 cycles at 85 MHz and |                                |
|      | correlation stage and at most  |          | 16,494 at 100 MHz (estimate), and no   |                                |
|      | 1 for a two-cycle read, so the |          | other total.                           |                                |
|      | profile goes from 16,491       |          |                                        |                                |
|      | cycles (release 1.1 at 85 MHz) |          |                                        |                                |
|      | to at most 16,501 against      |          |                                        |                                |
|      | 17,000. The plan gives 16,499  |          |                                        |                                |
|      | and 16,500 in sections 5.2 and |          |                                        |                                |
|      | 15.3 and 16,501 and 16,502 in  |          |                                        |                                |
|      | the table of section 5.2.      |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G17  | Static IR drop and power grow  | low      | Partly covered. The idle share and the | make own-checks at both grades |
|      | about as 100/85, to about      |          | slice power are measured at 100 MHz.   | on r24: idle share 11.2% at    |
|      | 0.18% (top) and 0.03% (slice)  |          | IR drop at 100 MHz is measured by the  | 100 MHz and 11.5% at 85 MHz.   |
|      | against 1.5% per level, and    |          | sign-off runs of r24.                  | Sign-off on r24 at 100 MHz:    |
|      | the idle share stays near the  |          |                                        | slice 10.669 mW, top 49.64 mW, |
|      | 11.5% of release 1.2, since    |          |                                        | IR drop 0.033% and 0.031%      |
|      | the ungated flops and the      |          |                                        | (slice), 0.090% and 0.100%     |
|      | trunk scale with the clock as  |          |                                        | (top) on VDD and VSS. Flat     |
|      | acquisition does (estimates).  |          |                                        | timing in shift mode: +20.560  |
|      | The 85 MHz sign-off of the     |          |                                        | ns setup, +0.010 ns hold.      |
|      | same GDS uses the 85 MHz       |          |                                        |                                |
|      | constraints and port budgets   |          |                                        |                                |
|      | of the slice (6.0 and 7.0 ns), |          |                                        |                                |
|      | and its hold is that of the    |          |                                        |                                |
|      | 100 MHz layout. Scan shift     |          |                                        |                                |
|      | stays at 50 ns, with +16.66 ns |          |                                        |                                |
|      | (slice) and +20.70 ns (top) of |          |                                        |                                |
|      | setup and +0.108 and +0.127 ns |          |                                        |                                |
|      | of hold at the fast corner on  |          |                                        |                                |
|      | the first 10 ns layout.        |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G18  | The block does not know its    | low      | Open, a documented risk. The           | Review of the text. Firmware   |
|      | grade. At 100 MHz the floor of |          | Melfort-DTSP Interface (section 6.4)   | setting is outside the block.  |
|      | 16,763 cycles (167.6 us at TD  |          | gives the firmware settings of each    |                                |
|      | = 0) keeps only 16.7 km of     |          | grade, and ``FLOOR_USED`` shows only   |                                |
|      | fiber clear, and a 20 km fiber |          | that the floor was used.               |                                |
|      | needs ``SHOT_PERIOD`` of at    |          |                                        |                                |
|      | least TD + 20,096 cycles (L =  |          |                                        |                                |
|      | 64). ATTEN takes 0.85 of its   |          |                                        |                                |
|      | 85 MHz value, and an offset    |          |                                        |                                |
|      | table made for one grade is    |          |                                        |                                |
|      | wrong at the other. Firmware   |          |                                        |                                |
|      | that keeps its 85 MHz settings |          |                                        |                                |
|      | decodes without any error bit. |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| G19  | In the release 1.2 slice the   | low      | Closed by the two-cycle read. Each     | r24 slice sign-off at 100 MHz: |
|      | bank read passes a repair      |          | capture flop now has an enable         | worst setup +1.515 ns over all |
|      | buffer of 0.106 ns             |          | multiplexer in front of it, and a      | paths. The bank report at 100  |
|      | (``rebuffer1538``,             |          | repair buffer of about 0.1 ns on these | MHz on r24 finds no negative   |
|      | ``sg13g2_buf_1``) between      |          | nets is small against a read of two    | slack at the 18 macros, and    |
|      | ``A_DOUT`` and its capture     |          | cycles.                                | its figures are not recorded   |
|      | flop, while the plan says that |          |                                        | here.                          |
|      | only the offset macros have    |          |                                        |                                |
|      | one. The first 10 ns layout    |          |                                        |                                |
|      | has none.                      |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+

The review found the grade's limits locked as described, the nets of the
slice and solve trees as the plan reads them, and the trunk report counting
the 18 SRAM clock pins among the core sinks. The ports, the far enable, the
crossings, the bin streams, IR drop and scan shift keep positive margins at
10 ns by estimate. The plan was wrong in the quantity that sets the macro
advance (G1), in the room left for it in the skew target (G3), in the fate of
the SRAM input delay cells (G4) and in the need for the 16-stage division
(G6), and the sign-off and the project's own checks of the grade did not yet
run at 10 ns (G12, G13). No layout, sign-off or bench run was made for the
review itself, and no target was relaxed.

The grade was then closed with a two-cycle read for both SRAM read classes
instead of the clock offset, and with the division left at 8 stages. On r22
both levels have positive setup and hold at both grades in sign-off, and the
slice's 100 MHz sign-off passes whole. The fanout fault of the trunk (G14) is
fixed in the trunk script. Three rows stay open as documented risks: the
synchronizer phases of the bench (G11), the host rate at 100 MHz (G15) and the
firmware's knowledge of the grade (G18). The gap between flat timing and the
top's sign-off (G6) comes from the capacitance ranges of the kit's
standard-cell views, which flat timing reads and sign-off does not, and that
row is closed.

Review of the power recovery
============================

Release 2.1 takes the block's power at 100 MHz down with a pass gate in each
correlator, gates on the sequencer's counters and on the bin transport, delay
cells as tap pads and smaller buffers in the top's trees (Melfort-DTSP
Specification, section 16, with sections 11, 13 and 15). The change was
reviewed against the requirements and the locked limits of both grades. Cases
were worked through the RTL of the change, the cases of
``make gate-wake-late``, the kit's Liberty models and the reports of the placed
layout, of the routed layout of the change with sign-off's parasitics and of
the slice's 100 MHz sign-off of that layout. A figure of the placed layout
rests on the flow's wire estimate. The faults found are given below, each with
its fix or the reason for none and the test or run that covers it.

+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| Id   | Failing case                   | Severity | Fix or reason for none                 | Test or run                    |
+======+================================+==========+========================================+================================+
| W1   | A pass gate that never closes  | medium   | Not taken. The sign-off's mutant runs  | make gate-idle-clocks (94,     |
|      | changes no output, so no check |          | simulate a netlist that Yosys writes   | 104, top 6 and one held-open   |
|      | of the testbench can see it.   |          | from the mutated RTL, and that netlist | enable each of the sequencer   |
|      | Two control mutants of         |          | holds no assertion, so an RTL          | and transport killed).         |
|      | ``drained`` in                 |          | assertion kills no mutant there. make  | Sign-off mutants of both       |
|      | ``dtsp_golay_corr``,           |          | gate-idle-clocks binds its checker     | levels in run r27: slice 26 of |
|      | ``stage_valid == '0`` stuck at |          | into the three units and kills both    | 30 and 14 of 20, top 27 of 30  |
|      | 0 and ``!trace_valid`` stuck   |          | survivors, and the top's survivor 6    | and 20 of 20.                  |
|      | at 0, keep the correlator      |          | (pass_active stuck at 1 at the gate)   |                                |
|      | clocked for good and survive   |          | as well. The slice's control class     |                                |
|      | the slice's 100 MHz sign-off   |          | stays at 14 of 20, at its bar, which a |                                |
|      | of the changed layout, which   |          | later draw can cross.                  |                                |
|      | then catches 14 of 20 control  |          |                                        |                                |
|      | mutants, exactly the bar of    |          |                                        |                                |
|      | 70% (15 of 20 on r24). make    |          |                                        |                                |
|      | gate-idle-clocks kills both,   |          |                                        |                                |
|      | but outside the sign-off's     |          |                                        |                                |
|      | bench, so one more survivor    |          |                                        |                                |
|      | fails the slice. The count and |          |                                        |                                |
|      | transport gates can give the   |          |                                        |                                |
|      | top survivors of the same      |          |                                        |                                |
|      | kind.                          |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| W2   | The pass gate adds a level     | medium   | Fixed in the documents (faafc88).      | make trunk-report GRADE=100mhz |
|      | above every correlator flop,   |          | Section 16.4 and release 2.1's entry   | on the release layout, set     |
|      | the rest of the slice tree is  |          | in section 17 name the new clock       | against r24. In this review    |
|      | balanced to it, and the top's  |          | latency, and the integration notes     | the routed layout of the       |
|      | taps are padded up to the      |          | (section 4.1) give it from the trunk   | change with sign-off's         |
|      | later slice sinks. On the      |          | report of the release build (e68222e,  | parasitics gives insertion     |
|      | routed layout of the change    |          | run r29): the mean of the top's        | 3.162 and 1.476 ns and skew    |
|      | the core registers see         |          | registers moves by +0.420 ns at the    | 0.245 and 0.213 ns at the slow |
|      | ``clk_core`` 2.917 to 3.162 ns |          | slow corner and +0.142 ns at the fast  | and fast corners, and entries  |
|      | after the pin at the slow      |          | corner against release 2.0. The        | within 0.131 ns.               |
|      | corner (r24 2.498 to 2.740     |          | block's own targets needed no change   |                                |
|      | ns). The mean of the top's     |          | of the tree.                           |                                |
|      | registers, from which the ADC  |          |                                        |                                |
|      | and laser budgets count, moves |          |                                        |                                |
|      | from 2.642 to 3.023 ns at the  |          |                                        |                                |
|      | slow corner and from 1.179 to  |          |                                        |                                |
|      | 1.312 ns at the fast corner. A |          |                                        |                                |
|      | chip clock block set for       |          |                                        |                                |
|      | release 2.0 then leaves the    |          |                                        |                                |
|      | ADC words about 0.27 ns of     |          |                                        |                                |
|      | hold against that mean at the  |          |                                        |                                |
|      | fast corner instead of 0.4 ns, |          |                                        |                                |
|      | and the laser outputs leave    |          |                                        |                                |
|      | 0.38 ns later at the slow      |          |                                        |                                |
|      | corner. Section 16 keeps the   |          |                                        |                                |
|      | pins and every timing target   |          |                                        |                                |
|      | but does not name the latency, |          |                                        |                                |
|      | and the Melfort-DTSP           |          |                                        |                                |
|      | Integration Notes (section     |          |                                        |                                |
|      | 4.1) still give the range of   |          |                                        |                                |
|      | r24.                           |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| W3   | The idle share rises as        | low      | Closed without action, since both      | make idle-power and make       |
|      | acquisition power falls, since |          | grades meet the target. Section 16.3   | idle-power GRADE=100mhz on the |
|      | the trunk and the free-running |          | is to state the bound, and any further | release layout. In this review |
|      | flops stay. On the routed      |          | acquisition saving must take idle      | both pass on the routed layout |
|      | layout of the change it is     |          | power down with it. Of the idle 1.43   | of the change (13.3% and       |
|      | 12.9% at 100 MHz (1.412 of     |          | mW (placed), the 44 free-running flops | 12.9%).                        |
|      | 10.950 mW) and 13.3% at 85 MHz |          | draw 0.41 mW, 0.23 mW of it in one tap |                                |
|      | (1.252 of 9.400 mW), against   |          | and 18 buffers spread over 0.56 by 1.2 |                                |
|      | 12.6% on the placed estimate.  |          | mm for 39 of them, the trunk 0.30 mW,  |                                |
|      | Release 2.0 gave 11.2% placed  |          | the ten taps that feed only a gate     |                                |
|      | and routed. At 85 MHz only     |          | 0.24 mW with their pads, and the       |                                |
|      | 0.16 mW more idle power, or    |          | ``clk_host`` and ``clk_ring`` domains  |                                |
|      | 1.05 mW (11%) less acquisition |          | 0.34 mW. Pads placed below such a gate |                                |
|      | power, takes the share past    |          | stop with it and would save about 0.15 |                                |
|      | 15%. The slice trees alone     |          | mW, at the cost of enable setup.       |                                |
|      | draw about 2.8 mW in a shot at |          |                                        |                                |
|      | 100 MHz, so a later cut there  |          |                                        |                                |
|      | can break the target. Section  |          |                                        |                                |
|      | 16.3 gives the steps but not   |          |                                        |                                |
|      | this bound.                    |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| W4   | The slice's tree is built      | low      | Accepted. A step aimed at 0.25 ns was  | Slice sign-off at both grades  |
|      | again below the new level, and |          | tried on the slice: it delayed 312     | and make flat-timing in run    |
|      | the slice runs no repair after |          | macro inputs and gave +0.057 ns in the | r27.                           |
|      | routing. The slice's 100 MHz   |          | flow's final timing, still at a bank   |                                |
|      | sign-off of the changed layout |          | input, and was not kept. Sign-off      |                                |
|      | holds by +0.044 ns at the fast |          | holds at both grades, and flat timing  |                                |
|      | corner at ``A_DIN[28]`` of     |          | across both levels holds too.          |                                |
|      | ``u_bank_0``, behind two delay |          |                                        |                                |
|      | cells, against +0.122 ns at    |          |                                        |                                |
|      | the banks on r24. The flow's   |          |                                        |                                |
|      | own final timing gives +0.041  |          |                                        |                                |
|      | ns, below its hold margin of   |          |                                        |                                |
|      | 0.10 ns. The delay cell step   |          |                                        |                                |
|      | aims at 0.15 ns on estimated   |          |                                        |                                |
|      | wires, which routing does not  |          |                                        |                                |
|      | keep.                          |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| W5   | Parts of the specification     | low      | Fixed in the documents (faafc88 and    | Review of the text against     |
|      | still describe release 2.0.    |          | 70e2cf2, with the release build's      | make gated-flops and make      |
|      | Section 2 lists the sequencer  |          | figures in e68222e). Sections 2, 11.1, | trunk-report on the release    |
|      | as ungated and the correlator  |          | 11.2, 11.4, 13, 14.3 and 16.2 describe | layout.                        |
|      | in the slice region, and       |          | release 2.1: the sequencer's counters  |                                |
|      | sections 11.1 and 14.3 put the |          | and the bin transport behind local     |                                |
|      | bin transport on the ungated   |          | gates, the flop shares of run r27 with |                                |
|      | clock. The table of section    |          | the counting rule in section 11.2, the |                                |
|      | 11.2 gives 400 ungated flops   |          | gate copies of the trunk, and the      |                                |
|      | (44 measured) and 500 behind   |          | tightest enable path at the transport  |                                |
|      | local gates (718 beside the    |          | gate's copy in channel 3 (run r29).    |                                |
|      | regional gates and 9,892 below |          |                                        |                                |
|      | them), and its text lists what |          |                                        |                                |
|      | a shot clocks as in release    |          |                                        |                                |
|      | 2.0. Section 11.4 gives a copy |          |                                        |                                |
|      | only to the solve and          |          |                                        |                                |
|      | conditioner gates, while the   |          |                                        |                                |
|      | transport gate has three.      |          |                                        |                                |
|      | Section 13 names the far       |          |                                        |                                |
|      | regional enable (+4.708 ns) as |          |                                        |                                |
|      | the tightest, while the copy   |          |                                        |                                |
|      | of the transport gate in       |          |                                        |                                |
|      | channel 3 has +3.095 ns and    |          |                                        |                                |
|      | the far regional enable +4.317 |          |                                        |                                |
|      | ns on the routed layout of the |          |                                        |                                |
|      | change. Section 16.2 cites     |          |                                        |                                |
|      | section 11.2 for a counting    |          |                                        |                                |
|      | rule that it does not state.   |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| W6   | The trunk report now fails on  | low      | Fixed. The trunk report expects each   | make check-trunk-report-fails: |
|      | a missing local gate, but      |          | local gate and each of the transport   | the bad netlists lack every    |
|      | finds each by a part of its    |          | gate's copies in channels 1 to 3 by    | local gate, and the check      |
|      | name. With the copy of         |          | name, and lists every miss on a line   | requires the report's line for |
|      | ``u_transport_gate`` in one    |          | of its own.                            | the copy in channel 3.         |
|      | channel lost and that          |          |                                        |                                |
|      | channel's 21 transport flops   |          |                                        |                                |
|      | hung on another copy's tree    |          |                                        |                                |
|      | along the strip, the name      |          |                                        |                                |
|      | still matches, and the report  |          |                                        |                                |
|      | passes with one enable path    |          |                                        |                                |
|      | fewer.                         |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| W7   | The spare report of the first  | medium   | Fixed in the layout. Each              | make spare-report on the       |
|      | layout of release 2.1 (run     |          | channel's column of groups is          | release layout of release 2.1  |
|      | r28) gave four flop groups     |          | centred on the trunk's height,         | (run r29): farthest free clock |
|      | beyond the 150 um reach of a   |          | eight rows at 201.35 um, and           | load 136.0 um from a flop's    |
|      | clock net with a free load.    |          | the two beside it are small;           | group, the channels' small     |
|      | In channels 1 to 3 (168.5 to   |          | the rest hold gates. The two           | groups 67.0 to 134.5 um, and   |
|      | 172.3 um) the transport flops, |          | groups at the west edge of the         | the farthest cell 146.0 um     |
|      | whose tap nets once reached    |          | band between the offset macros         | from a group.                  |
|      | out along the channel, stand   |          | hold gates alone. The top keeps        |                                |
|      | behind one gate copy whose tap |          | 28 spare flops (was 30) in 48          |                                |
|      | sits at the trunk's height,    |          | groups (was 42).                       |                                |
|      | while the small groups stood   |          |                                        |                                |
|      | at 710.6 and 990.4 um, about   |          |                                        |                                |
|      | 140 um from it. In the band    |          |                                        |                                |
|      | between the offset macros,     |          |                                        |                                |
|      | spare_g00 (179.3 um) stands in |          |                                        |                                |
|      | a strip with no register       |          |                                        |                                |
|      | within 149 um.                 |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+

The review found no case in which the new RTL changes an output. A clear that
arrives while the pass gate is closed finds every correlator register at zero,
since the gate closes only on the edge after the last output, and the first bin
reaches the data path one edge after the clear. A second decode during the
flush finds the gate open, as in release 2.0. A stall or a reset in the first
cycle of a pass stops or clears the gate's enable together with the data path,
and scan shift opens all three gates through ``test_mode``, with the block
reset after shift as in the retention run. Each sed script of
``make gate-wake-late`` delays one wake by exactly one edge, and the count case
then loses the START pulse, which is what a late wake does there. The solve
region is already off through a shot, since its gate output toggles about once
in the shot window. In the functional mode the banks see no pin toggle while
not enabled, and take at most one read and one write per word in each shot and
in decode (the read and clear of the specification), besides the two reads of
words 0 and 1 at the end of a pass. Hold and delay cells draw about 0.06 mW in
a shot. Gating the 341 slice flops that hold still in decode (the sums, the
bank write data and the acquisition inputs) would save about 1.4 mW per slice
while decoding and about 0.15 mW of the slice's sign-off figure (estimates),
and is not needed against the power goals of 9.60 and 44.60 mW.

For the review, sign-off's design and bench checks were run at 100 MHz on both
levels (slice 10 of 10 items, top 17 of 17, profile 16,492 cycles), and the
seven slice runs on copies of the RTL with the assertion and the mutant of W1.
The trunk report, flat timing at both grades and the power of each instance in
the idle and acquisition windows were run on the placed layout, the trunk
report and idle power of release 2.0's placed layout for comparison, and the
trunk report and idle power at both grades on the routed layout of the change.
Flat timing on the placed layout has +0.835 ns of setup at 100 MHz and +2.546
ns at 85 MHz, and +0.100 ns of hold in both modes. The slice's figures of
mutants, hold, equivalence and IR drop come from its 100 MHz sign-off of the
changed layout, which passed every check but the goals and the record (a
pending row that no longer fails and the recorded power of release 2.0). The
top's sign-off and mutants, ``make gate-wake-late`` and
``make gate-idle-clocks`` themselves, the scan shift simulation and the kit's
extra design rules were not run for the review, and no target was relaxed.

Review of the 8,192-bin derivative
==================================

The derivative ``dtsp8k`` (Melfort-DTSP Specification, section 18) was
reviewed against the requirements, the locked limits of its four
configurations and the plan for it, on the RTL as it was being parameterised.
Cases were worked through the RTL, the model, the benches, the floorplan
script run on the derivative's sizes, and the kit's Liberty and LEF of both
SRAM macros, and two faults were shown in simulation (D1 and D3). The faults
found are given below, each with its fix or the reason for none and the test
or run that covers it.

+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| Id   | Failing case                   | Severity | Fix or reason for none                 | Test or run                    |
+======+================================+==========+========================================+================================+
| D1   | At 8,192 bins the read-ahead's | high     | Fixed in the RTL (ede091f). The wrap   | bench runs reflectors and      |
|      | wrap test of the 16,384-bin    |          | test is the last two words of a pass   | first_shot at 8,192 bins, and  |
|      | accumulator (stream_word[12:1] |          | at any BINS,                           | gate-level runs from random    |
|      | all ones) never fires, so the  |          | &stream_word[WORD_BITS-1:1].           | starts in the derivative's     |
|      | first shot of a code issues no |          |                                        | sign-off (run r30)             |
|      | priming read and the           |          |                                        |                                |
|      | complement shot takes words 0  |          |                                        |                                |
|      | and 1 from stale capture       |          |                                        |                                |
|      | flops. In simulation, equal A  |          |                                        |                                |
|      | and A' shots left -100 to -103 |          |                                        |                                |
|      | in bins 0 to 3 instead of 0.   |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D2   | The sequencer ends decode on   | high     | Fixed in the RTL (ede091f). The        | bench runs workload (profile   |
|      | the last host word, which the  |          | accumulator, the solve unit and the    | of 8,298 cycles, bar 8,500)    |
|      | solve unit marks at bin        |          | sequencer take one BINS from the level | and settings (two profiles     |
|      | 16,383. With 8,192 bins no     |          | module, for the last bin, the          | back to back) at 8,192 bins    |
|      | word carries host_last and     |          | exact-bin limit, the bin window and    |                                |
|      | BUSY never clears. With only   |          | host_last.                             |                                |
|      | the accumulator sized, a pass  |          |                                        |                                |
|      | streams 16,384 bins and the    |          |                                        |                                |
|      | next START's first shot meets  |          |                                        |                                |
|      | a running decode.              |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D3   | With OFFSET_LO and OFFSET_HI   | high     | Rule kept, since a refused access      | bench run offsets at 8,192     |
|      | refused at OFFSET_ADDR 2,048   |          | changes nothing and no access may      | bins: a sequential load of all |
|      | and above, a load of all 2,048 |          | reach a lower word. The refusals are   | words, the refused writes at   |
|      | words in sequence leaves the   |          | answered and OFFSET_REFUSED is set,    | 2,048, then OFFSET_ADDR 0 and  |
|      | pointer at 2,048. The          |          | and the Melfort-DTSP Interface         | the FILL procedure, read back  |
|      | interface's load procedure     |          | (section 6.5) tells firmware to write  | and decoded (de6ce22, run r30) |
|      | then has both fill-pattern     |          | OFFSET_ADDR inside the table before    |                                |
|      | writes refused and FILL        |          | the load procedure.                    |                                |
|      | accepted, so every word takes  |          |                                        |                                |
|      | the pair of word 2,047.        |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D4   | The offset store of the        | high     | Fixed in the RTL (ede091f). The macro  | bench runs offsets and ring at |
|      | 16,384-bin design selects its  |          | is word bit 10 with a 10-bit address,  | 8,192 bins (words 0, 1,023,    |
|      | macro by word bit 11 and       |          | FILL writes 1,024 addresses in both    | 1,024 and 2,047, writes at     |
|      | drives 11 address bits, so on  |          | macros, and accesses beyond the table  | 2,048 and 4,095, FILL of 1,024 |
|      | 1024x64 macros bins 4,096 to   |          | are refused.                           | cycles)                        |
|      | 8,191 take the offsets of bins |          |                                        |                                |
|      | 0 to 4,095, and OFFSET_ADDR    |          |                                        |                                |
|      | 2,048 would write word 0. FILL |          |                                        |                                |
|      | would take 2,048 cycles.       |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D5   | The macro wrapper is chosen by | medium   | Fixed in the RTL (ede091f). An         | the derivative's slice bench   |
|      | the define DTSP_SRAM_1024X64   |          | assertion in the accumulator and in    | built without the define fails |
|      | and the sizes by BINS. Built   |          | the offset store holds the macro's     | all seven runs on that         |
|      | without the define,            |          | word count to BINS.                    | assertion (run r30)            |
|      | dtsp8k_slice takes the 2048x64 |          |                                        |                                |
|      | macro on a 10-bit address, and |          |                                        |                                |
|      | the bench passes with only a   |          |                                        |                                |
|      | width warning.                 |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D6   | The read-schedule proof reads  | medium   | Fixed. A second proof runs at BINS     | make DESIGN=dtsp8k read-proof, |
|      | the accumulator at its default |          | 8,192 with the define                  | read-assertions (19 runs),     |
|      | size, and the read checks list |          | (formal/read_schedule_dtsp8k.sby), and | read-timed-mutants and their   |
|      | only the 2048x64 models, so    |          | make read-assertions lists the 1024x64 | bad cases in run r30           |
|      | nothing proves the two-cycle   |          | model for the derivative. The timed    |                                |
|      | read at 8,192 bins.            |          | read checks take a 1024x64 timed model |                                |
|      |                                |          | for the derivative (de6ce22).          |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D7   | The bench's probe binds only   | medium   | Fixed in the bench (dd02cb5). The      | probe bench at 8,192 bins:     |
|      | into the 2048x64 macro, so at  |          | probe binds into the 1024x64 with its  | every bin written 7 (odd) or 8 |
|      | 8,192 bins the ADC port to     |          | 10-bit address, and the peaks lie      | (even) cycles after the ADC    |
|      | bank write bound goes          |          | within the profile.                    | port, limit 10                 |
|      | unmeasured without a word, and |          |                                        |                                |
|      | the headroom peaks lie beyond  |          |                                        |                                |
|      | bin 8,191.                     |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D8   | The period case sets           | low      | No change of the case was needed. The  | bench run period at 8,192      |
|      | SHOT_PERIOD 17,785, above the  |          | derivative's own period case           | bins: trigger spacing 9,453    |
|      | derivative's floor of 9,453 at |          | (tests/cases/dtsp8k) sets SHOT_PERIOD  | cycles on laser_trig and       |
|      | TD 1,023, so the period run at |          | 9,452 at TD 1,023, one below its floor | FLOOR_USED set                 |
|      | 8,192 bins passes a sequencer  |          | of 9,453, and the run now fails where  |                                |
|      | with no clamp.                 |          | a case lies above the floor (de6ce22). |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D9   | The bench's bounds are tied to | medium   | Fixed in the bench (dd02cb5). Bounds,  | bench runs workload, offsets   |
|      | 16,384 bins: a correct profile |          | word counts, FILL time and the least   | and the slice bench at 8,192   |
|      | of 8,299 cycles fails the      |          | gap follow the bench define DTSP8K.    | bins                           |
|      | lower bound, a correct FILL of |          |                                        |                                |
|      | 1,024 cycles fails, and the    |          |                                        |                                |
|      | slice bench never drives the   |          |                                        |                                |
|      | derivative's least gap of 238  |          |                                        |                                |
|      | cycles.                        |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D10  | The requirements ask for a     | medium   | Accepted, as the plan for the          | make DESIGN=dtsp8k             |
|      | 4.5:1 strip. The derivative's  |          | derivative and its locked limits       | check-floorplan (aspect        |
|      | strip cannot be 4.5:1 with     |          | state. The strip keeps the slices in a | reported, not held) and        |
|      | four slices of two 784 um      |          | row with bands of nine rows, 7,685.28  | frozen-outline; top placement  |
|      | banks side by side, and the    |          | x 1,137.78 um (6.755:1, 8.744 mm2, not | without overflow in run r30    |
|      | stock floorplan would have     |          | the 8.4 mm2 estimated), and the        |                                |
|      | given 7,685.28 x 1,704.78 um   |          | specification (section 18.4) gives it  |                                |
|      | with empty bands of 283.5 um   |          | as the derivative's outline.           |                                |
|      | and no saving in area.         |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D11  | The plan checks the 1024x64's  | low      | Fixed in the specification (section    | bank report at the fast corner |
|      | shorter access for hold at the |          | 18.3) and the settings. The            | (+0.143 ns at the SRAM inputs) |
|      | fast corner, where the read    |          | derivative's settings name the 1024x64 | and flat hold (+0.117 ns) in   |
|      | capture keeps about 2.3 ns.    |          | cell, so the delay cells are placed as | run r30                        |
|      | The hold-critical SRAM paths   |          | in the 16,384-bin design, and the SRAM |                                |
|      | are the inputs, whose delay    |          | inputs are the fast-corner hold check. |                                |
|      | cells the flow picks by the    |          |                                        |                                |
|      | macro's cell name.             |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D12  | The interface and the          | low      | Fixed in the documents. The            | model self-tests at 8,192      |
|      | specification give only the    |          | Melfort-DTSP Interface (section 6.5)   | bins; limits and reflectors    |
|      | 16,384-bin figures: host       |          | and the specification (section 18)     | runs                           |
|      | words, exact bins, CONFIG,     |          | give the derivative's values and the   |                                |
|      | OFFSET_ADDR, FILL, the floor,  |          | firmware rule for SHOT_PERIOD at 100   |                                |
|      | the least gap and the profile  |          | MHz.                                   |                                |
|      | limit. At 100 MHz the floor's  |          |                                        |                                |
|      | 8,334 bins keep only 8.3 km of |          |                                        |                                |
|      | the product's 10 km clear.     |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D13  | The plan keeps every power     | low      | Fixed in the specification (section    | make DESIGN=dtsp8k idle-power  |
|      | target of release 2.1, but the |          | 18.5). The idle share of 15% is the    | and power-breakdown at both    |
|      | locked limits of the           |          | bar, and the power at both grades is   | grades in run r30              |
|      | derivative hold no power goal, |          | reported beside release 2.1's goals.   |                                |
|      | and its one-cycle read figure  |          | The one-cycle read figure is 1.6 ns    |                                |
|      | of 1.9 ns is about 1.6 ns.     |          | (section 18.3).                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| D14  | The spare report read its      | low      | Fixed in the scripts (558d740). The    | make DESIGN=dtsp8k             |
|      | settings without the shared    |          | report reads settings through the      | spare-report: farthest cell    |
|      | level of a derivative's        |          | floorplan's reader, which follows the  | 133.8 um at the slice and      |
|      | settings file and stopped with |          | shared level.                          | 145.8 um at the top (reach 150 |
|      | no clock_port.                 |          |                                        | um)                            |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+


The review recomputed the following and found them within budget. The
1024x64 gives read data 7.17 to 7.58 ns after its clock at the slow corner,
against 8.88 to 9.29 ns, and its input setup and hold tables and pin
capacitances equal the 2048x64's, so the delay cells at the SRAM inputs keep
their size. A read costs 25% less energy and a write 28.6% less, and the
leakage halves. The idle share does not depend on the macros, since the
idle-power script leaves them out of both windows. The slice's outline at 52%
is 1,608.96 x 1,069.74 um, its 43 outputs need 110.9 um of the 178.4 um half
band at the pin pitch, and the Metal5 corridor of 189 um fits in the band. The
strap pitch, the channels, the far enable, the trunk and the spare grid keep
their figures, since the strip is as long as the 16,384-bin strip. The profile
takes about 8,299 cycles against 8,500, and a bin reaches its bank 7 or 8
cycles after the ADC port. The measured figures are in run r30.

Review of the PROFILE_CUT change
================================

Release 2.2 decides PROFILE_CUT from a count of the words that the host took,
which crosses into ``clk_core`` beside the FIFO pointers (Melfort-DTSP
Specification, sections 9.2 and 10). The change was reviewed against the
requirements, the specification and the interface, on its RTL and on the
routed tops of its first layout. Cases were worked through a bench of the
host output with its reset synchronizers and a gated solve clock at both
grades, and through static timing of both tops. The faults found are given
below.

+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| Id   | Failing case                   | Severity | Fix or reason for none                 | Test or run                    |
+======+================================+==========+========================================+================================+
| P1   | The take count was held twice, | high     | Fixed in the RTL. The count is held in | RTL assertion that the Gray    |
|      | in binary and in Gray code,    |          | Gray code alone and read in binary     | count changes at most one bit  |
|      | and a host reset leaves both.  |          | through a decoder, so a late enable    | per ``clk_host`` edge, in      |
|      | ``rst_host_n`` clears          |          | puts only the one flop that the take   | every top bench run at both    |
|      | ``host_valid`` 4.04 ns before  |          | changes in doubt, and it settles to    | bin counts and grades, and     |
|      | it reaches bits 4:1 of the     |          | the old or the new count.              | run r31's sign-off             |
|      | binary count at the slow       |          |                                        |                                |
|      | corner. A reset 4.04 to 4.31   |          |                                        |                                |
|      | ns before the edge of take 8   |          |                                        |                                |
|      | loaded 9 into the binary count |          |                                        |                                |
|      | and gray(8) into the Gray one. |          |                                        |                                |
|      | That reset lies in the window  |          |                                        |                                |
|      | of Interface section 7, but    |          |                                        |                                |
|      | every later host reset between |          |                                        |                                |
|      | profiles was then judged one   |          |                                        |                                |
|      | word off.                      |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+
| P2   | A low pulse of 1 to 3 ns on    | low      | Fixed in the RTL. The written count is | Review bench of the host       |
|      | ``rst_host_n`` 18 to 26 ns     |          | taken when the host reset is seen, and | output, scenario 10; not a     |
|      | before word 0, far below the   |          | the comparison and the dropped count   | case of the top bench, since   |
|      | minimum length, was seen for   |          | use that copy, so a word written after | the pulse is outside the       |
|      | about 3 ``clk_core`` cycles.   |          | an early release is never counted as   | specification                  |
|      | Word 0 was written before the  |          | dropped.                               |                                |
|      | comparison, counted as         |          |                                        |                                |
|      | dropped, and a later host      |          |                                        |                                |
|      | reset with every word taken    |          |                                        |                                |
|      | set PROFILE_CUT.               |          |                                        |                                |
+------+--------------------------------+----------+----------------------------------------+--------------------------------+

The review found no fault in the following and recomputed them. Host resets
0.1 to 19.9 ns after the last take, ``host_ready`` low at the last word for
1, 2, 3 and 200 cycles, a reset while the FIFO level stalls the decode, resets
at word 0, a START during a reset, back-to-back resets, host and core resets
overlapping in five orders, and 40 profiles with 80 wraps of the count all
gave the outcome of Interface section 8.2. At most 17 words can be untaken, so
the five-bit counts cannot alias. The take count reaches its synchronizer
0.39 ns after its edge against the bound of one ``clk_core`` period, and the
sample comes two periods after the host reset arrives there. PROFILE_CUT
follows the fall of ``rst_host_n`` by 6 or 7 ``clk_core`` cycles, within the
10 of Interface section 8.2, and the minimum of 320 ns is at least 27
``clk_core`` cycles against the 8 needed. ``u_take_reset`` releases before
``core_running`` can rise, its recovery and removal are timed, and its
``test_mode`` bypass is that of the other reset synchronizers.
``rst_host_n`` reaches the ``host_valid`` port in 3.58 ns on the 16,384-bin
top and 3.54 ns on the derivative's, inside the 14 ns window of Interface
section 7. That figure is not timed by the constraints, so a later layout
could move it unseen.
