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

