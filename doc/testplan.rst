..
   ===========================================================================
   testplan.rst    Testbenches of both levels and their test plan
   ===========================================================================

======================
Melfort-DTSP Test Plan
======================

The top-level testbench ``dtsp_tb`` drives ``dtsp_top`` as the instance ``dut``
from all of its ports and checks every output in every cycle against the
Melfort-DTSP Interface and the Melfort-DTSP Specification. It is written from
those documents and not from the RTL. The host words are compared with the
reference model's ``expected.memh`` of each test case, so every decoded bin is
checked bit for bit. The testbench uses no DPI, writes no files, overrides no
parameter and never reaches inside the design. It runs in Verilator
(``--binary --timing``) and compiles in the simulator of the tools page. The
probe bench of section 6.2 is the same testbench with a probe bound into every
SRAM macro, for the two checks that must see the banks. The register file
has a unit bench of its own (section 9.1), and the two-cycle SRAM reads are
checked by assertion runs, a proof and a timed SRAM model (section 10).

1 Testbench
===========

1.1 Parts
---------

The testbench is made of the parts below.

+----------------------+----------------------------------------------------------+
| Part                 | Function                                                 |
+======================+==========================================================+
| ``dtsp_tb``          | clocks, resets, register model, the runs and the verdict |
+----------------------+----------------------------------------------------------+
| ``dtsp_tb_shots``    | ADC words by the stimulus rule, laser output checker     |
+----------------------+----------------------------------------------------------+
| ``dtsp_tb_host``     | ``host_ready`` patterns, host stream checker             |
+----------------------+----------------------------------------------------------+
| ``dtsp_tb_ring``     | upstream ring node, returned packet checker              |
+----------------------+----------------------------------------------------------+
| ``dtsp_tb_pkg``      | register map, codes, test case reader, error count       |
+----------------------+----------------------------------------------------------+

1.2 Clocks and resets
---------------------

The clocks are given in the table below. Each part samples the outputs of its
domain and drives its inputs 2 ns after the rising edge. The sign-off command
gives ``+period_ns`` as the grade's ``clk_core`` period, 11.764 ns at 85 MHz and
10.0 ns at 100 MHz. The first edges of the other clocks are offset by odd
picoseconds, so that at either period and the default host and ring clocks no
edge of one clock meets an edge or a sampling point of another, and the order
of events between domains is never decided by the simulator.

+--------------+-----------------------------+-----------------------+
| Clock        | Period                      | First rising edge     |
+==============+=============================+=======================+
| ``clk_core`` | ``+period_ns``, 11.764 ns   | half a period (5.882  |
|              | by default                  | ns at 11.764 ns, 5.0  |
|              |                             | ns at 10.0 ns)        |
+--------------+-----------------------------+-----------------------+
| ``clk_host`` | ``+host_ns``, 20 ns by      | ``+host_phase_ns``,   |
|              | default                     | 3.001 ns by default   |
+--------------+-----------------------------+-----------------------+
| ``clk_ring`` | ``+ring_ns``, 40 ns by      | ``+ring_phase_ns``,   |
|              | default                     | 7.003 ns by default   |
+--------------+-----------------------------+-----------------------+

Three runs take other host and ring clocks, as given in section 6.3.

The resets are applied at the minimum lengths of the Melfort-DTSP
Specification, section 10.2 (640 ns, 320 ns and 640 ns), or longer. Checks start
20 ns after power-up, once the resets have acted.

1.3 Stimulus
------------

The ADC words inside each bin window follow the stimulus rule of the test case
description (Test Cases, section 3), counted from the triggers that the design
actually gives, so a misplaced trigger shows as wrong data as well as a laser
error. Outside the windows, and in every run without case data, the words are
random. Each ring request carries random pass-through bits in CMD, and a read
request carries random DATA, which the node must replace. ``host_ready`` is
driven high, toggling, random or in random stretches, as each run states.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0, except during the
scan shift of the retention run.

1.4 Checks
----------

The checks are listed below. Each one holds in every cycle of its domain, idle
cycles and reset cycles included.

+----------------------+------------------------------------------------------------+
| Port or register     | Check                                                      |
+======================+============================================================+
| ``laser_trig``       | High only in the trigger cycles. The first follows the     |
|                      | START write within 64 cycles (after the request's last     |
|                      | byte, at most 64 cycles after the answer's first byte).    |
|                      | Each later one follows after exactly Peff cycles, and      |
|                      | 4 x G of them come. Low at once when ``rst_core_n`` falls. |
+----------------------+------------------------------------------------------------+
| ``laser_code``       | Code bit k in cycle T + 1 + k, inverted for A' and B', low |
|                      | in every other cycle.                                      |
+----------------------+------------------------------------------------------------+
| ``host_valid``       | Low while no word is due: before the last shot's final bin |
|                      | of an armed profile, after word 8,191, during a host reset |
|                      | and at once when it starts, and from the third clk_host    |
|                      | edge after a core reset until the next profile.            |
+----------------------+------------------------------------------------------------+
| ``host_data``,       | Held with ``host_valid`` until taken. Each taken word      |
| ``host_last``        | equals the expected word, ``host_last`` exactly on word    |
|                      | 8,191. Words taken in the three cycles after a core reset  |
|                      | must still be the right words.                             |
+----------------------+------------------------------------------------------------+
| ``ring_out_valid``,  | Packets of 8 consecutive bytes, at least 8 idle cycles     |
| ``ring_out_data``    | apart, at most 16 cycles from the last request byte, in    |
|                      | request order, with the contents of the node table. No     |
|                      | packet without a request, none for a dropped request, low  |
|                      | during a ring reset and at once when it starts.            |
+----------------------+------------------------------------------------------------+
| registers            | Every read is compared with a register model: reset        |
|                      | values, field widths, last written values, the offset      |
|                      | tables, refusals and the sticky bits they set. A read      |
|                      | answered done carries the register value, also when a core |
|                      | reset follows it before the answer leaves.                 |
+----------------------+------------------------------------------------------------+
| offset tables        | Kept through every reset and through scan shift. After the |
|                      | shift, with random ``scan_in`` and an offset write and a   |
|                      | FILL requested on the ring meanwhile, every single word of |
|                      | the case reads back and the profile matches the model.     |
|                      | After a core reset that cuts an offset write, an offset    |
|                      | read or a START, the next write and read-back of another   |
|                      | word must be done and correct, and no measurement may run. |
+----------------------+------------------------------------------------------------+
| STATUS phases        | BUSY, ACQUIRE, DECODE and FILLING read at points where the |
|                      | phase is certain: after START, during shots, during        |
|                      | decode, after word 8,191 and with the last words held.     |
+----------------------+------------------------------------------------------------+
| profile time         | The workload run prints ``FIGURE profile_cycles N`` and    |
|                      | fails above 17,000 (section 3).                            |
+----------------------+------------------------------------------------------------+

``host_data`` and ``host_last`` while ``host_valid`` is low, ``ring_out_data``
while ``ring_out_valid`` is low and ``scan_out`` carry no meaning in the
functional mode and are not checked. No output is judged during scan shift,
which runs at the functional clock periods. The checks resume when ``scan_en`` and ``test_mode`` fall, 50 ns after the
resets that end the shift have been asserted.

A check that never meets its case proves nothing (Under-Constrained False
Proofs, section 4). Every check therefore counts the cases that it judged, and
each run fails unless its counts reach the run's purpose: host words of every
profile it claims, triggers and code cycles, idle cycles of every port, ring
answers, and backpressure cycles in the stall run. A missing or unreadable test
case fails the run, and a watchdog ends a run that hangs. Each run ends with
``BENCH PASS`` or ``BENCH FAIL``.

2 Profile time
==============

``FIGURE profile_cycles`` counts ``clk_core`` cycles from cycle
``T_last + TD + 16,383``, in which the last shot's final bin is at the ADC port,
to the ``clk_core`` cycle in which the host takes word 8,191. A word is taken at
a ``clk_host`` rising edge. The testbench counts ``clk_core`` rising edges and
records the count at that ``clk_host`` edge, which is the number of the
``clk_core`` cycle in progress. Because no two edges meet, the count is never
off by one through the order of events. The result is therefore exact to the
cycle in which the edge falls, and may read up to one ``clk_core`` cycle later
than the last write into the FIFO plus the crossing. In the workload run
``host_ready`` stays high.

3 Runs
======

The runs are selected by ``+test=NAME``. The twelve runs of the sign-off
command are listed below with their test cases from ``tests/cases``. Two more
stand outside them: floor_used (section 9.1) and groups (section 6.4).

+--------------+-------------------+----------------------------------------------------+
| Run          | Cases             | Content                                            |
+==============+===================+====================================================+
| workload     | workload          | Idle window, two groups, decode with the host      |
|              |                   | always ready. Prints the profile time and the      |
|              |                   | window times for the power run (``FIGURE           |
|              |                   | idle_start_ns``, ``idle_end_ns``,                  |
|              |                   | ``acquire_start_ns``, ``acquire_end_ns``,          |
|              |                   | ``decode_end_ns``).                                |
+--------------+-------------------+----------------------------------------------------+
| reflectors   | reflectors        | Reflectors at bins 0, 1, 100 and 16,320, host      |
|              |                   | ready 85% of cycles.                               |
+--------------+-------------------+----------------------------------------------------+
| offsets      | offsets           | Fill and 64 single words, word 0 through the       |
|              |                   | address wrap after 4,095, read-back of every word, |
|              |                   | offset writes, reads and FILL refused during       |
|              |                   | acquisition and decode, OFFSET_ADDR written during |
|              |                   | the profile, tables and holding register unchanged |
|              |                   | afterwards.                                        |
+--------------+-------------------+----------------------------------------------------+
| limits       | limits            | Far-end step, D on the quotient limit, one above   |
|              |                   | and below, D = 1, 0 and -1.                        |
+--------------+-------------------+----------------------------------------------------+
| first_shot   | first_shot        | Random words in the windows of three shots, core   |
|              |                   | reset in the fourth, then the case.                |
+--------------+-------------------+----------------------------------------------------+
| period       | period            | TD 1,023 and SHOT_PERIOD one below the floor,      |
|              |                   | SHOT_GROUPS written as 0. Then TD 0 and a period   |
|              |                   | one above the floor, three shots, core reset. Then |
|              |                   | SHOT_PERIOD 524,289, at which every bit of the     |
|              |                   | shot counter carries, with the trigger spacing     |
|              |                   | measured. Then the FLOOR_USED cases of section 9.1.|
+--------------+-------------------+----------------------------------------------------+
| stall        | workload          | ``host_ready`` toggling every cycle, then random   |
|              |                   | stretches, a long stop, and a stop that holds the  |
|              |                   | last 10 words in the FIFO while BUSY clears.       |
+--------------+-------------------+----------------------------------------------------+
| resets       | first_shot        | Ring reset inside a request during acquisition,    |
|              |                   | host reset while words flow, four host resets 0.3  |
|              |                   | to 3.0 ns after the take of word 8,191, each with  |
|              |                   | the next ``clk_core`` edge less than 3.5 ns after  |
|              |                   | the take (0.6 to 3.4 ns at 85 MHz, 2.0 ns at 100   |
|              |                   | MHz), START during a host reset, ring reset while  |
|              |                   | an answer leaves, core reset while words flow with |
|              |                   | a request during it, whole profiles after each.    |
+--------------+-------------------+----------------------------------------------------+
| reset_sweep  | first_shot        | Power-up and every reset at the minimum length.    |
|              |                   | Random settings, data, traffic and backpressure,   |
|              |                   | then all resets together. Each reset stepped       |
|              |                   | through a ring access (ring reset 34 steps of one  |
|              |                   | ring cycle, host reset 8, core reset 112 steps of  |
|              |                   | one core cycle, all together 34), with a request   |
|              |                   | at the first edge that must drop or take it. Host  |
|              |                   | and core resets at 4 successive ``clk_host``       |
|              |                   | cycles of a host word, all together once, then     |
|              |                   | host resets 1, 2, 3 and 200 cycles into the wait   |
|              |                   | of word 8,191 with ``host_ready`` low. Each next   |
|              |                   | profile restarts at word 0, and the last one is    |
|              |                   | whole.                                             |
+--------------+-------------------+----------------------------------------------------+
| settings     | settings_a,       | Settings of the second case written during the     |
|              | settings_b        | first one's acquisition and decode, START ignored  |
|              |                   | twice, then START while the first one's last words |
|              |                   | wait in the FIFO. Both profiles checked.           |
+--------------+-------------------+----------------------------------------------------+
| ring         | none              | Reset value and field width of every register,     |
|              |                   | read-only and unmapped addresses, forwarding by    |
|              |                   | HOP and STATUS, cut and short packets, a burst at  |
|              |                   | exactly 8 idle cycles, the address wrap, what      |
|              |                   | FILLING and BUSY refuse, START with FILL, requests |
|              |                   | during a core reset, ring and host reset while     |
|              |                   | idle. A GAMMA write whose last byte arrives around |
|              |                   | the release of a core reset, whose status must say |
|              |                   | whether it took effect.                            |
+--------------+-------------------+----------------------------------------------------+
| retention    | offsets           | Core reset stepped through an OFFSET_HI write (52  |
|              |                   | steps of one core cycle), an offset read and a     |
|              |                   | START (26 steps each), each followed by a write    |
|              |                   | and read-back of another word, then a whole        |
|              |                   | profile. Then 2,700 cycles of scan shift with      |
|              |                   | random ``scan_in`` and an offset write and a FILL  |
|              |                   | requested on the ring, all resets together,        |
|              |                   | read-back of every single word and a whole         |
|              |                   | profile.                                           |
+--------------+-------------------+----------------------------------------------------+

4 Scenarios
===========

Each feature was taken through the four scenario classes of Verification
Methodology, chapter 9 (Scenario Taxonomy: Legal, Boundary, Illegal,
Concurrent). A legal case is the whole documented range and not one example, a
boundary case lies on a limit or just past it, an illegal case has a documented
refusal, and a concurrent case is an overlap of independently timed events
whose outcome the Melfort-DTSP Interface, section 7 fixes. The table below
gives the scenarios and the runs that hold them.

+---------------+----------------------------+----------------------------+----------------------------+----------------------------+
| Feature       | Legal                      | Boundary                   | Illegal                    | Concurrent                 |
+===============+============================+============================+============================+============================+
| Shots and     | groups 1 and 2, TD 16 to   | period one below and one   | SHOT_GROUPS 0 (counts as   | settings written during    |
| laser         | 1,023, period 0, 20,000    | above the floor, TD 0 and  | 1); START during a profile | acquisition (settings);    |
|               | (all data runs)            | 1,023 (period)             | or FILL (settings, ring)   | acquisition with words     |
|               |                            |                            |                            | still in the FIFO          |
|               |                            |                            |                            | (settings)                 |
+---------------+----------------------------+----------------------------+----------------------------+----------------------------+
| Accumulation  | fiber cases, code and      | bins 0 and 16,383, banks   | ADC words outside windows  | core reset in              |
| and decode    | complement (all data runs) | holding an aborted sum     | and before START (all      | mid-acquisition            |
|               |                            | (first_shot)               | runs)                      | (first_shot, resets)       |
+---------------+----------------------------+----------------------------+----------------------------+----------------------------+
| Solve and     | valid and invalid bins,    | bins 0, 1, 100 and 16,320  | AS or S not positive       | GAMMA and ATTEN changed    |
| packing       | two GAMMA scales           | (reflectors); D at the     | (reflectors); bins above   | during decode (settings)   |
|               | (settings)                 | quotient limit and D = 1,  | 16,320 (limits)            |                            |
|               |                            | 0, -1 (limits)             |                            |                            |
+---------------+----------------------------+----------------------------+----------------------------+----------------------------+
| Offsets       | fill, single words,        | words 0, 2047, 2048, 4095, | offset write, read and     | OFFSET_ADDR written during |
|               | read-back (offsets)        | extreme lanes, address     | FILL during a profile or a | a profile (offsets); START |
|               |                            | wrap (offsets, ring)       | FILL (offsets, ring)       | while FILLING (ring); core |
|               |                            |                            |                            | reset in an offset write   |
|               |                            |                            |                            | or read, offset write and  |
|               |                            |                            |                            | FILL during scan shift     |
|               |                            |                            |                            | (retention)                |
+---------------+----------------------------+----------------------------+----------------------------+----------------------------+
| Host stream   | host always ready          | last 10 words held while   | none defined               | backpressure every other   |
|               | (workload)                 | BUSY clears, word 8,191,   |                            | cycle and in stretches     |
|               |                            | profile time (workload,    |                            | (stall); host reset while  |
|               |                            | stall)                     |                            | words flow and just after  |
|               |                            |                            |                            | the last take (resets),    |
|               |                            |                            |                            | and while the last word    |
|               |                            |                            |                            | waits (reset_sweep)        |
+---------------+----------------------------+----------------------------+----------------------------+----------------------------+
| Register ring | every register and field,  | HOP 1 and 255, burst at    | unmapped and read-only     | requests during and right  |
|               | forwarding by HOP and      | exactly 8 idle cycles,     | addresses, START with      | after each reset           |
|               | STATUS (ring)              | first edge that takes a    | FILL, cut and short        | (reset_sweep)              |
|               |                            | packet after a ring reset  | packets (ring)             |                            |
|               |                            | (reset_sweep)              |                            |                            |
+---------------+----------------------------+----------------------------+----------------------------+----------------------------+
| Resets        | each reset alone, all      | minimum lengths, first     | requests during a core     | each reset through every   |
|               | together (resets,          | cycle after release        | reset (ring, resets)       | cycle of a ring access and |
|               | reset_sweep), all together | (resets, reset_sweep)      |                            | of a host word             |
|               | after scan shift           |                            |                            | (reset_sweep); core reset  |
|               | (retention)                |                            |                            | through an offset access   |
|               |                            |                            |                            | and a START (retention)    |
+---------------+----------------------------+----------------------------+----------------------------+----------------------------+

5 Review rows
=============

The rows of the Melfort-DTSP Design Review are covered as given below.

+------+--------------------------------------------------------------+----------------------+
| Row  | Check                                                        | Run                  |
+======+==============================================================+======================+
| R1   | Reflector words 0, 50 and 8,160 against the model, both      | reflectors           |
|      | halves, ``host_last`` on 8,191 only                          |                      |
+------+--------------------------------------------------------------+----------------------+
| R2   | Offsets written while idle and read back, then decoded, also | offsets, retention   |
|      | after scan shift and after core resets in offset accesses    |                      |
+------+--------------------------------------------------------------+----------------------+
| R3   | Bins above 16,320 invalid, bin 16,320 valid                  | limits               |
+------+--------------------------------------------------------------+----------------------+
| R4   | First acquisition over banks that hold an aborted sum        | first_shot           |
+------+--------------------------------------------------------------+----------------------+
| R5   | Trigger spacing Peff at a period below the floor             | period               |
+------+--------------------------------------------------------------+----------------------+
| E1   | Each reset alone and together at its minimum length, in      | resets, reset_sweep  |
|      | mid-transfer and stepped through a ring access and a host    |                      |
|      | word, a request in the first allowed cycle                   |                      |
+------+--------------------------------------------------------------+----------------------+
| E2   | Whole profile with ``host_ready`` toggling and in stretches  | stall                |
+------+--------------------------------------------------------------+----------------------+
| E3   | D on the quotient limit, one above and below, D = 1, 0, -1   | limits               |
+------+--------------------------------------------------------------+----------------------+
| E4   | As R5 at TD 1,023                                            | period               |
+------+--------------------------------------------------------------+----------------------+
| B1   | Activity windows of the workload for the power run. The      | workload (windows    |
|      | ratio itself is not a testbench check.                       | only)                |
+------+--------------------------------------------------------------+----------------------+
| B2   | Stall at the FIFO level with every backpressure pattern; the | stall                |
|      | RTL's overflow assertion fails the run                       |                      |
+------+--------------------------------------------------------------+----------------------+
| B3   | Floorplan only, no testbench check                           | none                 |
+------+--------------------------------------------------------------+----------------------+
| S1   | Resets across domains while logic runs: ``host_valid``,      | resets, reset_sweep  |
|      | ring answers and the next profile checked after each step    |                      |
+------+--------------------------------------------------------------+----------------------+
| S2   | Host reset in mid-profile: PROFILE_CUT, no stale word, next  | resets, reset_sweep  |
|      | profile whole from word 0. Host reset 0.3 to 3.0 ns after    |                      |
|      | the take of word 8,191, with the next ``clk_core`` edge less |                      |
|      | than 3.5 ns after the take: PROFILE_CUT clear (resets). Host |                      |
|      | reset 1, 2, 3 and 200 cycles into the wait of word 8,191     |                      |
|      | with ``host_ready`` low: PROFILE_CUT set, the word never     |                      |
|      | delivered (reset_sweep)                                      |                      |
+------+--------------------------------------------------------------+----------------------+
| S3   | Ring accesses that the core cannot perform are refused       | ring, resets,        |
|      | within the turnaround                                        | reset_sweep,         |
|      |                                                              | retention            |
+------+--------------------------------------------------------------+----------------------+
| S4   | Settings written during a measurement apply from the next    | settings             |
|      | START                                                        |                      |
+------+--------------------------------------------------------------+----------------------+

6 Not covered
=============

The open items are judged as in Verification Methodology, chapter 6
(Coverage-Driven Verification: Closing the Loop): a real gap stays on the list
with the reason it is not closed, an unreachable item is excluded with its
proof, and a reachable item with nothing behind it is waived with the condition
that reopens it.

6.1 Open items
--------------

The items that remain open are listed below.

+----------------------------------------+------------------+------------------------------------------------+
| Item                                   | Judgement        | Reason                                         |
+========================================+==================+================================================+
| SHOT_GROUPS 3 to 256 and 258 to 8,192, | real gap         | One group takes 67,000 cycles, and the runs    |
| the clamp above 8,192                  |                  | must stay within 40 s together. The groups run |
|                                        |                  | of section 6.4 takes 257 groups outside the    |
|                                        |                  | sign-off. Bins near the ends of their range    |
|                                        |                  | are reached through the backdoor instead       |
|                                        |                  | (section 6.2).                                 |
+----------------------------------------+------------------+------------------------------------------------+
| SHOT_PERIOD above 524,289 cycles       | real gap         | The period run reaches 524,289 cycles, at      |
|                                        |                  | which every bit of the shot counter carries. A |
|                                        |                  | longer period costs up to 12 ms of simulated   |
|                                        |                  | time per shot.                                 |
+----------------------------------------+------------------+------------------------------------------------+
| Data with TD 0                         | real gap         | No test case has TD 0. The trigger and code    |
|                                        |                  | timing is checked at TD 0 with random words.   |
+----------------------------------------+------------------+------------------------------------------------+
| Exact cycle of each STATUS change      | unreachable      | A ring read samples somewhere within its       |
|                                        |                  | turnaround, and the Melfort-DTSP Interface,    |
|                                        |                  | section 7, allows either state during a        |
|                                        |                  | change.                                        |
+----------------------------------------+------------------+------------------------------------------------+
| CODE_LENGTH 32                         | unreachable      | The testbench never overrides a parameter. The |
|                                        |                  | codes are derived for any length, and CONFIG   |
|                                        |                  | selects them.                                  |
+----------------------------------------+------------------+------------------------------------------------+
| ``scan_out``, and the shift apart from | hollow           | No meaning in the functional mode, and the     |
| the retention of the offset tables     |                  | chains are stitched by the flow. The scan      |
|                                        |                  | shift has its own script.                      |
+----------------------------------------+------------------+------------------------------------------------+
| Bank contents through scan shift       | unreachable      | The first shots of every measurement overwrite |
|                                        |                  | the banks, so their contents never reach a     |
|                                        |                  | port. The slice testbench checks them (section |
|                                        |                  | 8.2).                                          |
+----------------------------------------+------------------+------------------------------------------------+
| Data outputs while their valid is low  | hollow           | No meaning by the Melfort-DTSP Interface.      |
+----------------------------------------+------------------+------------------------------------------------+
| Either-outcome windows: 5th ring edge  | hollow           | Both outcomes are allowed. The edges on each   |
| after a ring reset, 1 to 3 ring edges  |                  | side of each window are checked, and a write   |
| after a core reset, host reset between |                  | whose last byte arrives in the core reset      |
| the final bin and the first word       |                  | window must leave GAMMA as its answer says     |
|                                        |                  | (ring run).                                    |
+----------------------------------------+------------------+------------------------------------------------+
| Host reset less than 14 ns before the  | hollow           | Both outcomes are allowed (Melfort-DTSP        |
| take of a profile's last word          |                  | Interface, section 7), and in the simulation   |
|                                        |                  | ``host_valid`` falls at once. The resets after |
|                                        |                  | the last take fall 0.3 ns or more after it     |
|                                        |                  | (resets run).                                  |
+----------------------------------------+------------------+------------------------------------------------+
| Offset write or START cut by a ring    | real gap         | The ring reset steps write and read GAMMA      |
| reset                                  |                  | only.                                          |
+----------------------------------------+------------------+------------------------------------------------+
| Word that a cut offset write aims at   | hollow           | It may or may not be stored. It is rewritten   |
|                                        |                  | before the profile.                            |
+----------------------------------------+------------------+------------------------------------------------+
| Sticky bit set in the cycle of its     | real gap         | A ring write cannot be aimed at one core       |
| clearing write, at the ports           |                  | cycle. The register file's unit bench drives   |
|                                        |                  | this case at its own ports (section 9.1).      |
+----------------------------------------+------------------+------------------------------------------------+
| Metastability, unknown values          | unreachable      | Zero-delay two-state simulation. Gate-level    |
|                                        |                  | runs of the sign-off start from random states. |
|                                        |                  | A missing synchronizer stage shows only here   |
|                                        |                  | (top mutant 12, section 6.4).                  |
+----------------------------------------+------------------+------------------------------------------------+
| Clock periods other than the four      | real gap         | Each further pair is a further run, and the    |
| pairs of section 6.3                   |                  | bench has twelve runs at most. At 10.0 ns the  |
|                                        |                  | default host and ring clocks are exactly 2 and |
|                                        |                  | 4 core periods, so the nine runs that keep     |
|                                        |                  | them try each crossing at one phase only.      |
+----------------------------------------+------------------+------------------------------------------------+
| ADC port to bank write and bins near   | real gap         | That bench may not reach inside the design, so |
| the ends of their range in the         |                  | both are checked in the probe bench alone      |
| sign-off's own bench                   |                  | (section 6.2), which binds at no release.      |
+----------------------------------------+------------------+------------------------------------------------+
| Senders that break the ring rules      | hollow           | No defined result.                             |
+----------------------------------------+------------------+------------------------------------------------+

6.2 Bank probe
--------------

``tb/dtsp_tb_probe.sv`` binds a probe into every
``RM_IHPSG13_1P_2048x64_c2_bm_bist`` macro. The probe finds its slice and bank
in its instance path, which holds ``slice_N`` and ``bank_N`` in the RTL and in
both netlists, times each write at the macro pins and serves backdoor reads and
writes of the kit model's array. The testbench files and this file, built with
the same simulator command, form the probe bench, which can take every run of
section 3 and adds the headroom run. The sign-off's own bench leaves the file
out, because that bench may not reach inside the design, and there the headroom
run refuses to run.

ADC port to bank write. The Specification, section 5.1, bounds this path at 10
cycles. In the probe bench each slice must write words 0 to 8,191 of every shot
of its code once and in order, and each bin is timed in ``clk_core`` cycles from
the edge that registers it at the ADC port to the edge that writes its word. A
bin above 10 cycles fails the run. The counts below were measured on release
1.x at 11.764 ns in every bin of every shot. Those of release 2.0 are given in
run r24's record.

+------------------------------------+--------------------------------------+-----------+-----------+
| Build                              | Runs                                 | Odd bin   | Even bin  |
+====================================+======================================+===========+===========+
| RTL                                | all twelve runs and headroom         | 7         | 8         |
+------------------------------------+--------------------------------------+-----------+-----------+
| final top netlist with the slice   | workload, headroom, period, ring and | 7         | 8         |
| RTL, as the sign-off's gate-level  | the three runs of section 6.3, from  |           |           |
| check builds it                    | random starts                        |           |           |
+------------------------------------+--------------------------------------+-----------+-----------+
| final top and slice netlists       | workload and headroom from random    | 7         | 8         |
|                                    | starts, first_shot from all ones     |           |           |
+------------------------------------+--------------------------------------+-----------+-----------+

They match the plan of the Specification, section 5.1, and leave 2 cycles of
margin. The probe samples the pins in the low phase of the macro clock, so the
write is timed at the edge that performs it.

Headroom run. Bins near the ends of their 32-bit range need far more shots than
a run can take, so the headroom run puts them in through the backdoor. It uses
the first_shot case (one group). After the first shot of each code, a peak of
plus or minus M times that code is added at six bins to the banks of the slices
of the code, with M = 2,147,459,072 (2^31 - 2^15 + 2^13). The stored bins then
lie within 2^15 of both ends of their range, stage s of the correlator reaches
2^s M and ``corr_data`` reaches 64 M, close to both ends of its 38 bits. By the
Golay pair property the two correlations of a channel add to 2 L M at the peak
bin and cancel in every other bin, so all other words of the profile stay as
``expected.memh`` gives them. With a peak in both channels AS and S are 2^38 -
2^22 + 2^20 plus the case's own sum, which stays below 2^18 in every fiber case.
log2fix returns one value for the whole span of 2^20 around that sum, so R = 0
and T = floor(GAMMA / (O + A)), or 0xFFFF under the rules of the Specification,
section 6.3. A peak below zero in either channel makes AS or S negative, and a
peak in the anti-Stokes channel alone makes D negative. The peaks are listed
below.

+--------------+--------------+----------+----------------------------+
| Bin          | Anti-Stokes  | Stokes   | T                          |
+==============+==============+==========+============================+
| 4            | +M           | +M       | GAMMA / (O + A), 0x240A    |
+--------------+--------------+----------+----------------------------+
| 8,000        | -M           | -M       | 0xFFFF                     |
+--------------+--------------+----------+----------------------------+
| 12,000       | +M           | -M       | 0xFFFF                     |
+--------------+--------------+----------+----------------------------+
| 12,100       | -M           | +M       | 0xFFFF                     |
+--------------+--------------+----------+----------------------------+
| 14,000       | +M           | none     | 0xFFFF                     |
+--------------+--------------+----------+----------------------------+
| 16,384 - L   | +M           | +M       | GAMMA / (O + A), 0x2D55    |
+--------------+--------------+----------+----------------------------+

The reference model's own functions, run on the case's traces with the peaks
added, give these two values and change no other word. Three faults that pass
the workload and limits runs fail the headroom run: a bin adder of 24 bits, a
correlator output of 37 bits, and bit 37 of the anti-Stokes sum stuck at 0.

6.3 Other clock ratios
----------------------

The Melfort-DTSP Interface gives the nominal periods and lets the three clocks
run asynchronously to one another. Its ring and reset rules are stated in cycles
of each clock, and a host clock that is slower than the decode only adds
backpressure. The three runs below therefore take the host and ring clocks down
to 0.6 times nominal and up to 1.03 times, within the 3% setup uncertainty of
the Specification, section 9.1, each with its own first edge. Their resets last
16 cycles of the slowest clock they reach, as section 10.2 of the Specification
requires. The periods of all runs are given below, with the ratio to nominal in
parentheses.

+------------+---------------+------------+---------------+------------+------------+
| Run        | clk_host (ns) | First edge | clk_ring (ns) | First edge | host_ready |
|            |               | (ns)       |               | (ns)       |            |
+============+===============+============+===============+============+============+
| reflectors | 25.013 (0.8)  | 13.417     | 50.027 (0.8)  | 29.111     | 85%        |
+------------+---------------+------------+---------------+------------+------------+
| offsets    | 33.339 (0.6)  | 0.509      | 38.833 (1.03) | 17.773     | 90%        |
+------------+---------------+------------+---------------+------------+------------+
| settings   | 19.417 (1.03) | 9.187      | 66.673 (0.6)  | 3.631      | 95%        |
+------------+---------------+------------+---------------+------------+------------+
| all others | 20.000        | 3.001      | 40.000        | 7.003      | as section |
|            |               |            |               |            | 3          |
+------------+---------------+------------+---------------+------------+------------+

The bench has twelve runs at most, so these three runs keep the content and
checks of section 3 and only change the clocks (``+host_ns``, ``+ring_ns``,
``+host_phase_ns`` and ``+ring_phase_ns``). At 30 MHz the host takes fewer words
than the decode gives, so in the offsets run the FIFO level stalls the decode
while ``host_ready`` is high.

The worst ring turnaround was 7 or 8 ``clk_ring`` cycles in every run of
release 1.x at 11.764 ns. Release 2.0 adds one ``clk_core`` cycle (state
SETTLE) to a ring read of an offset word, and that figure was not measured
again at 11.764 ns. The assertion runs of release 2.0 at 10.0 ns (section 10.1)
print a worst turnaround of 7 or 8 cycles in every run, and 8 in the offsets
and ring runs, within the 16 cycles of the Melfort-DTSP Interface, section 5.3.

6.4 Surviving mutants
---------------------

The sign-off runs of release 2.1 at 100 MHz left three mutants of the top
alive (5, 6 and 12) and ten of the slice (section 8.5). The sign-off draws its
mutants from the RTL of each release, and the local clock gates of release 2.1
changed that RTL, so the numbers differ from those of release 2.0 in run r24's
record. The mutants of the two releases are matched by their change (file,
expression and kind of fault) and not by number or line. The accumulator's
lines are unchanged, and the sequencer's group counter moved from line 195 to
line 218. Both levels have a mutant 12, so a mutant of the top is always named
as such below, and a bare number is a mutant of the slice. The match is given
in the table below.

+-------------+-------------+------------------------------------------------------+
| Release 2.0 | Release 2.1 | Change                                               |
+=============+=============+======================================================+
| slice 12    | slice 12    | ``read_landing`` of bank 1 inverted                  |
+-------------+-------------+------------------------------------------------------+
| slice 13    | slice 14    | ``bank_read_enable`` of ``u_bank_3`` stuck at 1      |
+-------------+-------------+------------------------------------------------------+
| slice 14    | slice 15    | ``read_settling`` of bank 0 stuck at 1               |
+-------------+-------------+------------------------------------------------------+
| slice 26    | slice 26    | ``~scan_en`` stuck at 1 in ``u_bank_1``'s            |
|             |             | ``macro_enable``                                     |
+-------------+-------------+------------------------------------------------------+
| slice 96    | slice 97    | ``!read_wraps`` stuck at 0 in ``read_request``       |
+-------------+-------------+------------------------------------------------------+
| slice 98    | slice 99    | ``!stream_odd`` stuck at 1 in ``read_request``       |
+-------------+-------------+------------------------------------------------------+
| slice 102   | slice 103   | ``read_settling`` of bank 3 inverted                 |
+-------------+-------------+------------------------------------------------------+
| slice 106   | slice 108   | ``macro_enable`` of ``u_bank_3`` stuck at 1          |
+-------------+-------------+------------------------------------------------------+
| slice 109   | not drawn   | ``read_settling`` of bank 1 inverted                 |
+-------------+-------------+------------------------------------------------------+
| none        | slice 94    | ``stage_valid == '0`` stuck at 0 in the correlator's |
|             |             | ``drained``                                          |
+-------------+-------------+------------------------------------------------------+
| none        | slice 104   | ``!trace_valid`` stuck at 0 in the correlator's      |
|             |             | ``drained``                                          |
+-------------+-------------+------------------------------------------------------+
| top 4       | top 5       | bit 8 of ``group_index + 13'd1`` stuck at 0 in the   |
|             |             | sequencer, at line 195 in release 2.0 and line 218   |
|             |             | in release 2.1                                       |
+-------------+-------------+------------------------------------------------------+
| top 11      | top 12      | ``release_first`` of ``u_host_reset`` never reset    |
+-------------+-------------+------------------------------------------------------+
| none        | top 6       | ``pass_active`` stuck at 1 at the pass gate of       |
|             |             | ``u_slice_2``                                        |
+-------------+-------------+------------------------------------------------------+

Every survivor of release 2.0 but one is drawn again with the same change and
survives again. Release 2.0's mutant 109 of the slice is not in release 2.1's
draw, and its change stays in the timed list under the name ``settling_1``.
Mutants 94 and 104 of the slice and mutant 6 of the top are new and come from
the local gates. Four checks outside the sign-off answer the survivors. A timed
SRAM model shows the mutants that capture the read data too early, the
equivalence checker compares the others with the unchanged RTL, the groups run
reaches the top's group counter, and a checker of the local gated clocks shows
a gate that stays open.

The kit's behavioural model of the macro drives ``A_DOUT`` at the read edge
itself, so a simulation with it cannot tell a capture at the first edge after
the read from one at the second, which is the edge that the multicycle
constraint assumes. ``tests/cases/read_paths/timed_sram_2048x64.sv`` has the
module name and ports of the macro and is used in its place. Its output
becomes unknown 0.5 ns after each access edge and shows a read's word only at
the access time after that edge, unless a later access has begun by then. A
write without ``A_REN`` leaves the output unknown until the next read. The
access time is 12 ns (``+sram_access_ns``), longer than the 10.0 ns period and
shorter than two periods, because the slow corner's 9.45 ns access with the
capture flop's setup and the clock spread exceeds one period. The model stops
the run when the access time does not lie between one and two periods of
``+period_ns``. ``tests/cases/read_paths/timed_sram_1024x64.sv`` is the same
model with the name and 10-bit ports of the derivative's 1024x64 macro, and
with the same rule for the access time. The 1024x64 reads faster (7.58 ns at
the slow corner), but the model keeps 12 ns, so that it shows any capture
before the second edge, which the two-cycle read of both designs requires.

``make read-timed-mutants`` runs the seven runs of the slice testbench with
this model on the RTL, and then on each mutant of
``tests/cases/read_paths/timed_mutants.tsv``, applied by sed to a copy of the
RTL. A mutant counts as killed when a run ends with ``BENCH FAIL``, and as
surviving when every run passes. Any other ending, or an outcome other than
the listed one, fails the target. The unchanged RTL of release 2.1 passes all
seven runs, and the whole target took 65 s. The outcomes are given below,
together with the same mutated copies run by hand with the kit's model. The
list carries release 2.1's numbers and, as 5 and 26, the two survivors of the
present draw that have no row of release 2.1 (section 11.5).

+----------------+---------+--------------------------------+---------------------+---------------------+
| Mutant         | Draw    | Change                         | Timed model         | Kit's model         |
+================+=========+================================+=====================+=====================+
| 12             | all     | ``read_landing`` of bank 1     | killed, 7 of 7 runs | passes              |
|                |         | inverted                       | fail                |                     |
+----------------+---------+--------------------------------+---------------------+---------------------+
| 103            | control | ``read_settling`` of bank 3    | killed, 7 of 7 runs | passes              |
|                |         | inverted                       | fail                |                     |
+----------------+---------+--------------------------------+---------------------+---------------------+
| ``settling_1`` | none    | ``read_settling`` of bank 1    | killed, 7 of 7 runs | passes              |
|                |         | inverted, release 2.0's mutant | fail                |                     |
|                |         | 109                            |                     |                     |
+----------------+---------+--------------------------------+---------------------+---------------------+
| 99             | control | ``read_request`` on odd bins   | killed, 7 of 7 runs | bench passes, the   |
|                |         | too                            | fail                | RTL's assertion     |
|                |         |                                |                     | fails               |
+----------------+---------+--------------------------------+---------------------+---------------------+
| 15             | all     | ``read_settling`` of bank 0    | survives            | passes              |
|                |         | stuck at 1                     |                     |                     |
+----------------+---------+--------------------------------+---------------------+---------------------+
| 14             | all     | ``bank_read_enable`` of        | survives            | passes              |
|                |         | ``u_bank_3`` stuck at 1        |                     |                     |
+----------------+---------+--------------------------------+---------------------+---------------------+
| 97             | control | ``read_request`` not held off  | survives            | passes              |
|                |         | in a first shot                |                     |                     |
+----------------+---------+--------------------------------+---------------------+---------------------+
| 108            | control | ``macro_enable`` of            | survives            | passes              |
|                |         | ``u_bank_3`` stuck at 1        |                     |                     |
+----------------+---------+--------------------------------+---------------------+---------------------+
| 5              | all     | address of bank 0 taken from   | survives            | passes              |
|                |         | the read word at every edge    |                     |                     |
+----------------+---------+--------------------------------+---------------------+---------------------+
| 26             | all     | ``~scan_en`` stuck at 1 in     | killed, reset run   | killed, reset run   |
|                |         | ``u_bank_1``'s                 | fails               | fails               |
|                |         | ``macro_enable``               |                     |                     |
+----------------+---------+--------------------------------+---------------------+---------------------+

In mutants 12 and 103 and in ``settling_1`` the capture flop of the bank loads
at every edge except the landing edge, so it takes the unknown output at the
first edge after the read and keeps it through both bins of the word. Every run
then reports wrong outputs (the first of mutant 12 in the workload run is
``output 10 is 0, expected -2153``). In mutant 99 the odd bin repeats each read
one edge later, so the output is unknown again at the landing edge. The kit's
model returns the same word at once, so there only the RTL's assertion that a
bank takes no access in the cycle after a read fails, 32,770 times in the
workload run. The sign-off's mutants are applied to the logic that synthesis
reads, without that assertion. The timed runs are outside the sign-off's
bench, so the sign-off still counts mutants 12, 99 and 103 as survivors.

The compare is set up as given below.

+----------------------+------------------------------------------------------------+
| Item                 | Setting                                                    |
+======================+============================================================+
| Golden               | Reference of the unchanged RTL, as synthesis writes it     |
+----------------------+------------------------------------------------------------+
| Candidate            | Synthesized netlist of the mutated copy                    |
+----------------------+------------------------------------------------------------+
| Claim                | Every start state of the mutant acts as some start state   |
|                      | of the design, with registers matched by behaviour and not |
|                      | by name                                                    |
+----------------------+------------------------------------------------------------+
| Inputs               | ``scan_en`` and ``test_mode`` held at 0, all others free   |
+----------------------+------------------------------------------------------------+
| Slice                | Compared at its ports on ``clk_core``                      |
+----------------------+------------------------------------------------------------+
| Top                  | Compared flat with its four slices at its ports, on all    |
|                      | three clocks, so that a mutant of one slice instance shows |
+----------------------+------------------------------------------------------------+
| SRAM macros          | Boxes whose pins are compare points                        |
+----------------------+------------------------------------------------------------+
| Model units          | Each macro taken as its behaviour around a boxed array     |
|                      | (``tests/cases/mutants/sram_macro_model.sv``), from a      |
|                      | reset of every domain held for 4 edges of ``clk_core``.    |
|                      | Only a read or write of the array is compared, not the     |
|                      | macro pins.                                                |
+----------------------+------------------------------------------------------------+
| Budget               | 600 s of wall time and 4 threads for each compare          |
+----------------------+------------------------------------------------------------+

``make mutant-proofs`` runs ``scripts/mutant_proofs`` on
``tests/cases/mutants/surviving.tsv``, which holds each change as a sed
expression or a patch together with the verdict that it must give, and fails
when a verdict differs from the list. The unchanged RTL is first proved
against its own reference at each unit, so that a difference comes from the
mutant alone. The read multicycle of release 2.0 names the macro instances,
which a model unit flattens, and synthesis of the model units stops on that
constraint. The model units are therefore synthesized with the slice clock
alone (``tests/cases/mutants/model_clock.sdc``), and the other units with the
grade's constraints. On release 2.1's RTL the target ran two compares side by
side with 2 threads each (``CHECK_THREADS=2 SYNTH_THREADS=2``) and passed in
10 minutes. The verdicts are given below with the first point at which the
two designs differ and the frame of the checker's trace in which they do. Each
time is the checker's wall time, and synthesis added about 1.5 s at the slice
and 10 s at the top.

+--------+--------------+-------------+----------------------------------------+----------+
| Mutant | Unit         | Verdict     | First difference                       | Time (s) |
+========+==============+=============+========================================+==========+
| top 5  | top          | undecided   | None found. The budget ran out while   | 520      |
|        |              |             | bit 8 of ``group_index`` was open.     |          |
+--------+--------------+-------------+----------------------------------------+----------+
| top 12 | top          | different   | ``host_data[0]``, frame 12, from a     | 182      |
|        |              |             | free start state                       |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 14     | slice        | different   | ``A_REN`` of ``u_bank_3``, frame 1     | 4.9      |
+--------+--------------+-------------+----------------------------------------+----------+
| 14     | slice, model | different   | ``corr_data[10]``, frame 69            | 20.3     |
+--------+--------------+-------------+----------------------------------------+----------+
| 15     | slice        | different   | ``A_DIN[63]`` of ``u_bank_0``, frame   | 6.0      |
|        |              |             | 28                                     |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 15     | slice, model | different   | ``corr_data[0]``, frame 56             | 16.3     |
+--------+--------------+-------------+----------------------------------------+----------+
| 26     | slice        | equivalent  |                                        | 1.9      |
+--------+--------------+-------------+----------------------------------------+----------+
| 26     | slice, model | equivalent  |                                        | 2.4      |
+--------+--------------+-------------+----------------------------------------+----------+
| 97     | slice        | different   | ``A_REN`` of ``u_bank_2``, frame 4     | 4.6      |
+--------+--------------+-------------+----------------------------------------+----------+
| 97     | slice, model | different   | Access of the ``u_bank_2`` array,      | 5.2      |
|        |              |             | frame 12                               |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 99     | slice        | different   | ``A_REN`` of ``u_bank_2``, frame 6     | 4.4      |
+--------+--------------+-------------+----------------------------------------+----------+
| 99     | slice, model | different   | Access of the ``u_bank_2`` array,      | 5.2      |
|        |              |             | frame 14                               |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 108    | slice        | different   | ``A_MEN`` of ``u_bank_3``, frame 1     | 5.4      |
+--------+--------------+-------------+----------------------------------------+----------+
| 108    | slice, model | equivalent  |                                        | 21.6     |
+--------+--------------+-------------+----------------------------------------+----------+

Mutants 26 and 108. The checker proves both equal to the design in the
functional mode, 26 at the macro pins and 108 with the macros taken as their
behaviour. What remains is the shift mode, in which both read a bank that the
design leaves idle. Section 8.5 shows that no output can carry such a read.

Mutants 14, 15, 97 and 99. The checker admits any input and finds each one
different. By the arguments of section 8.5, a difference needs an input
sequence that breaks a rule of the Specification, section 14.3, such as a
stream cut by ``acq_first`` or a change of ``acq_init`` within a shot, or a
decode before the first own shot, whose bins section 14.6 leaves undefined.
The differences at ``corr_data`` come at frames 56 and 69, long before a first
own shot of 16,384 bins can end. No compare under those rules was run, because
a pass of 16,384 bins lies far beyond a search from reset. Mutant 99 is killed
by the timed runs. Mutants 14, 15 and 97 rest on the arguments of section 8.5,
and they pass the timed runs as well.

Top mutant 5. The checker gives no answer. The two designs first differ after
256 shot groups, about 17 million cycles after the START, far beyond a search
from reset, and no relation between their registers holds, because they do
differ. The groups run of the top testbench (``+test=groups``) sets
SHOT_GROUPS to 257, holds the host in reset so that the decode of its random
data is dropped, and requires 1,028 triggers and none after them. It was run
by hand at 10.0 ns in a Verilator build of the top testbench with the kit's
simulation models. On release 2.1's RTL it passes with 1,028 triggers in
175 s. On the mutant it fails at cycle
17,232,814 with a trigger where no shot is due, the 1,029th, in 151 s, so the
groups run kills top mutant 5. The groups run is not one of the sign-off's
runs, so the mutant still counts as a survivor there.

Top mutant 12. The checker finds the mutant different at ``host_data[0]`` in
frame 12 of a trace from a free start state, in 182 s with 2 threads and in
80 s in a second run with 4 threads. Release 2.0's compare of the same change
gave no answer within its budget, and release 1.x's found ``host_data[0]``
different 18 frames into a trace from a free start state. The checker names
the missing clear of ``release_first`` as the cause. It compares the two
designs cycle by cycle for the same inputs, whereas the argument below compares
the mutant with the design under an input that rises one ``clk_host`` period
earlier, and the mutant rests on that argument. ``release_first`` drives nothing but
``release_second`` of its own synchronizer, and ``rst_host_n`` reaches the rest
of the design only through ``u_host_reset``. While ``rst_host_n`` is low both
hold ``release_second``, and with it the synchronized host reset, at 0. After
the release the design sets ``release_first`` at the first ``clk_host`` edge
and ``release_second`` at the second. The mutant's ``release_first`` is 1 from
the first edge after power-up, so its ``release_second`` rises at the first
edge. The mutant therefore behaves as the design does when the rising edge of
``rst_host_n`` comes one ``clk_host`` period earlier, and with ``test_mode`` at
1 both pass ``rst_host_n`` straight through. A host reset of the minimum 16
cycles then acts as one of 15, five times the 3 cycles that the Specification,
section 10.2, derives. No port shows the cycle in which the release is seen.
``host_valid`` stays low until the next profile's first word, and whether a
profile is cut depends on when the reset is seen in ``clk_core``
(Melfort-DTSP Interface, section 8.2), which no port shows either. Each output
sequence of the mutant is thus one that the design gives for an allowed input.
What the mutant loses is the time that a metastable first stage has to settle,
which zero-delay simulation does not model.

Mutants 94 and 104 of the slice hold a term of the correlator's ``drained`` at
0, and top mutant 6 holds the enable of ``u_slice_2``'s pass gate at 1. Each
keeps a pass gate open after the pass, which costs power and changes no output.
``make gate-idle-clocks`` binds a checker (``tests/local_gates``) into the
correlator, the sequencer and the top, which fails the run when a local gated
clock rises in an idle run of its unit beyond a small allowance. It allows 2
edges of ``clk_pass`` once the correlator is drained and not cleared, 1 of
``clk_count`` in the idle phase without START and 1 of ``clk_transport`` once
``bin_valid`` has been low for two cycles, of which the RTL uses 1, 0 and 0.
The workloads of both testbenches pass with it on the RTL. It fails each
mutant of ``tests/cases/local_gates/idle_mutants.tsv`` while the testbench
passes: 94, 104, ``top_6`` for top mutant 6 (the enable held at 1 in the
correlator of every slice, since a sed change acts on the module), and one
stuck enable term each of the sequencer and the transport. On release 2.1's
RTL the whole target takes 15 s. Its GATES lines give the rising edges of each
gated clock and of its parent clock for every instance. These runs are outside
the sign-off's bench, so the sign-off still counts all three as survivors.

Release 2.2 changes the host output and the declaration of the solve
unit's division valid bits, so the sign-off draws the top's mutants again;
the slice's RTL and draw are those of release 2.1. Both designs' tops leave
four alive (run r31). Top mutants 5 and 7 are release 2.1's top mutants 5
and 6, with the same answers. Release 2.1's top mutant 12 is not drawn, and
its proof row and argument stand for the change itself. The other two act on
the counts behind PROFILE_CUT: top mutant 11 leaves bit 4 of the
synchronized Gray count of taken words out of bit 2 of its binary value, and
control mutant 111 inverts bit 1 of the written-word count at its
increment. Neither changes what a port shows. PROFILE_CUT reads the written
count less the dropped count less the taken count, and every host reset takes
the dropped count again from the other two. Between two host resets the words
written are whole profiles of 8,192 words (4,096 in the derivative), a
multiple of 32, because the rest of a cut profile is discarded, so the written
count modulo 32 is the same at both and the taken count differs by the k words
left untaken (0 to 17). Mutant 111's error depends on the written count
modulo 32 alone and cancels. Mutant 11's error is 4 in either direction where
the taken count modulo 32 lies in 16 to 31, and the untaken count it computes
is k plus the error at the last reset less the error now, which is zero only
for k of 0 at every one of the 32 counts. ``scripts/cut_counts.py`` models
the three counts over random runs of whole, partly taken and cut profiles. It
gives the same PROFILE_CUT sequence for both mutants as for the design at both
profile lengths, and a different one at a length of 8,191 words, which it
requires. No run can kill either, and both
rest on this argument.

The answers to the survivors of release 2.1 are summed up below. A mutant
whose answer is an argument has no run that kills it and no finished proof.

+--------------+------------------------------------------------------------------+
| Answer       | Mutants                                                          |
+==============+==================================================================+
| Killed       | 12, 99 and 103 by the timed runs, 94, 104 and top mutant 6 by    |
|              | ``make gate-idle-clocks``, and top mutant 5 by the groups run    |
+--------------+------------------------------------------------------------------+
| Proved       | 26 and 108 in the functional mode, with the shift mode argued in |
|              | section 8.5                                                      |
+--------------+------------------------------------------------------------------+
| Argument     | 14, 15 and 97 (section 8.5) and top mutant 12 (above)            |
| only         |                                                                  |
+--------------+------------------------------------------------------------------+
| Argument     | top mutant 11 and control mutant 111 of release 2.2 (above), at  |
| only, 2.2    | both bin counts                                                  |
+--------------+------------------------------------------------------------------+

7 Results
=========

The table below gives release 1.0's results of the twelve runs at 11.764 ns in
the sign-off command's Verilator build (``--binary --timing``) with the kit's
simulation models, from the top's whole sign-off run (run r16), one run after
another on one core. The same runs passed on the synthesized and the final
netlists in that run's gate-level check, and the probe bench's headroom and
workload runs passed as its extra bench. The results of release 2.0 at both
grades are given in run r24's record, and its four-state runs at 10.0 ns in
section 10.1.

+--------------+---------+------------+-----------+
| Run          | Result  | Simulated  | Wall time |
+==============+=========+============+===========+
| workload     | PASS    | 2 ms       | 0.8 s     |
+--------------+---------+------------+-----------+
| reflectors   | PASS    | 1 ms       | 0.5 s     |
+--------------+---------+------------+-----------+
| offsets      | PASS    | 2 ms       | 0.6 s     |
+--------------+---------+------------+-----------+
| limits       | PASS    | 1 ms       | 0.5 s     |
+--------------+---------+------------+-----------+
| first_shot   | PASS    | 2 ms       | 0.7 s     |
+--------------+---------+------------+-----------+
| period       | PASS    | 8 ms       | 3.2 s     |
+--------------+---------+------------+-----------+
| stall        | PASS    | 2 ms       | 1.3 s     |
+--------------+---------+------------+-----------+
| resets       | PASS    | 4 ms       | 1.9 s     |
+--------------+---------+------------+-----------+
| reset_sweep  | PASS    | 11 ms      | 4.8 s     |
+--------------+---------+------------+-----------+
| settings     | PASS    | 3 ms       | 1.3 s     |
+--------------+---------+------------+-----------+
| ring         | PASS    | 0.52 ms    | 0.2 s     |
+--------------+---------+------------+-----------+
| retention    | PASS    | 4 ms       | 1.9 s     |
+--------------+---------+------------+-----------+

In release 1.0 coverage was 99.6% of lines and 99.1% of branches by the
sign-off bench alone, and the mutants caught were 27 of 30 in the main draw and
20 of 20 in the control draw (run r15; the release bars count the sign-off
bench alone). The whole sign-off runs of release 1.1 (runs r17 and r18), whose
netlists hold the spare cells, passed every run of the bench on RTL and
netlists with the same coverage and mutant figures. Release 2.0's coverage and
mutant figures are given in run r24's record, release 2.1's mutant figures in
run r27's record, and the surviving mutants of release 2.1 in section 6.4.

The reset_sweep and retention runs first failed on one fault of the design: a
ring read that a core reset met after the core side had served it, but before
the answer had left the node, was answered done with DATA 0 instead of the
register value. The register file was corrected for this case, and both runs
pass.

8 Slice testbench
=================

The slice has a testbench of its own, ``dtsp_slice_tb`` in ``tb/slice``, which
drives ``dtsp_slice`` as the instance ``dut`` and is the slice level's bench in
the sign-off configuration. It is written from the slice interface of the
Melfort-DTSP Specification, section 14, and not from the RTL. The top's
testbench cannot see a slice's ports, and the top ignores ``corr_data`` in the
cycles that carry no valid output and never decodes the same banks twice, so a
fault that shows only there is found at this level.

8.1 Reference and checks
------------------------

The testbench keeps its own stored bins, accumulated by the rules of the
Specification, section 14.4, and cleared by each pass. At each ``dec_start`` it
computes the 16,447 expected outputs by direct correlation of the stored trace
with the slice's code. The codes are built by passing an impulse through the
add-subtract stages of section 6.2, and they are checked against the laser bits
of the Melfort-DTSP Interface, section 3.3. ``clk_core`` runs at
``+period_ns``, the inputs change 2 ns after its rising edge, and the outputs
are judged at its falling edge with the checks below.

+--------------------------+----------------------------------------------------------+
| Output                   | Check                                                    |
+==========================+==========================================================+
| ``corr_valid``           | At every enabled edge, high exactly at enabled edges 7   |
|                          | to 16,453 after the edge that takes ``dec_start``, and   |
|                          | low at every other one.                                  |
+--------------------------+----------------------------------------------------------+
| ``corr_data``, valid     | Equal to the expected output n at its edge, for n = 0 to |
|                          | 16,446 in order. Each pass must give all 16,447.         |
+--------------------------+----------------------------------------------------------+
| ``corr_data``, not valid | Zero in every cycle from the first reset on, during      |
|                          | shots, idle cycles, stalls and resets.                   |
+--------------------------+----------------------------------------------------------+
| both, blocked edge       | Unchanged at every edge that a low ``region_en`` blocks. |
+--------------------------+----------------------------------------------------------+
| both, in reset           | 0 while ``rst_core_n`` is low.                           |
+--------------------------+----------------------------------------------------------+

Every shot of the slice's own code keeps the least region window of section
14.3 or a wider one, and outside these windows ``region_en`` follows the run's
pattern. Where ``acq_valid`` is low the other acquisition inputs are random, and
in every cycle that no enabled edge ends, reset cycles included, bins and
``dec_start`` pulses are driven at random, which the slice must not take.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0, except in the scan
shift of the reset run.

Each run counts what it judged and fails unless the counts reach its purpose
(Under-Constrained False Proofs, section 4): whole passes, held edges, stall
cycles, other-code bins at enabled edges and resets. A watchdog ends a run after
10 ms of simulated time, and each run ends with ``BENCH PASS`` or
``BENCH FAIL``.

8.2 Runs
--------

The runs are selected by ``+test=NAME`` and listed below with the scenario
class of Verification Methodology, chapter 9 (Scenario Taxonomy: Legal,
Boundary, Illegal, Concurrent) that each one holds. The slice refuses nothing,
so the illegal class is reduced to inputs that it must ignore, which every run
drives.

+----------------+------------------------------------------------------+--------------+
| Run            | Content                                              | Class        |
+================+======================================================+==============+
| workload       | Code A, two groups of fiber-like bins (decaying      | legal        |
|                | backscatter, one reflector, noise), windows wider    |              |
|                | than the least, the region off between shots and     |              |
|                | during code B shots, one pass. It gives the slice's  |              |
|                | activity for power.                                  |              |
+----------------+------------------------------------------------------+--------------+
| decode_twice   | Code A, one group of random bins and a pass, 300     | legal        |
|                | cycles with the region running idle, then a second   |              |
|                | pass with no shot between, which must give 16,447    |              |
|                | zero outputs.                                        |              |
+----------------+------------------------------------------------------+--------------+
| stall          | Code B, the region random during code A shots and    | concurrent   |
|                | gaps. The pass starts within the tail of the last B' |              |
|                | shot and is stalled every other cycle for 3,000      |              |
|                | enabled edges from the cycle after ``dec_start``,    |              |
|                | then in random stretches with one stop of 600        |              |
|                | cycles, and through its tail.                        |              |
+----------------+------------------------------------------------------+--------------+
| code_b         | Code B, two groups with the region high through      | legal        |
|                | every code A shot, one pass.                         |              |
+----------------+------------------------------------------------------+--------------+
| reset          | Code A, core resets at a random bin of A', in a      | concurrent   |
|                | stall at a random point of a pass and in the flush   |              |
|                | of another. Each is followed by bin 0 of a new       |              |
|                | measurement in the first cycle after it, and the     |              |
|                | next pass is whole. Then a measurement, 1,000        |              |
|                | cycles of scan shift ended by a core reset, and a    |              |
|                | whole pass of the bins stored before the shift.      |              |
+----------------+------------------------------------------------------+--------------+
| reset_sweep    | Code B, the core reset stepped through each of the   | concurrent,  |
|                | 21 cycles from the last bin of a first shot to 12    | boundary     |
|                | cycles after ``dec_start``, each step followed by a  |              |
|                | new first shot, then a whole measurement and pass.   |              |
+----------------+------------------------------------------------------+--------------+
| limits         | Code A, bins of +32,766, -32,766 and random, the     | boundary     |
|                | least windows (4 and 12 cycles), gaps of 379 cycles, |              |
|                | ``dec_start`` 8 cycles after the last bin with 2     |              |
|                | cycles of lead, the region off right after the last  |              |
|                | output and the next measurement 4 cycles later.      |              |
+----------------+------------------------------------------------------+--------------+

The scan shift of the reset run holds the slice to the rule of the
Specification, section 14.2, that no bank is read or written while ``scan_en``
is high. ``scan_en`` and ``test_mode`` rise together, and ``scan_in`` and every
other input are random in each cycle, with a valid bin in half of them and a
``dec_start`` in about one of 256. The RTL's flops do not shift, so these
inputs stand in for the random contents that stitched chains give them, and
the bank enables rise as they would in a shift. The core reset is asserted
four cycles before ``scan_en`` and ``test_mode`` fall and is held for 55 more
cycles, as the top's retention run does, so that no shifted state runs in the
functional mode. No output is judged during the shift. The stored bins of the
reference are kept through this reset, and the next pass is compared with
them, so a bank read in the shift shows in the captured word of bank 0 or 1,
and a write anywhere. Stitched chains also shift the capture flops of words 0
and 1. A run in which ``scan_out`` moves during the shift, which happens only
on a netlist with chains, therefore takes bins 0 to 3 as unknown and leaves the
first 67 outputs uncompared, with their timing still checked.

Note that section 14.6 of the Specification leaves the stored bins undefined
after any reset. The pass after the shift therefore checks more than the
specification promises, namely that a core reset between whole shots keeps the
banks and the captured words of banks 0 and 1. The design keeps both, because
the reset clears neither.

8.3 Not covered
---------------

The open items are judged as in Verification Methodology, chapter 6
(Coverage-Driven Verification: Closing the Loop). The mutants named are those of
the sign-off command's default draw.

+------------------------+--------------+----------------------------------------------+
| Item                   | Judgement    | Reason                                       |
+========================+==============+==============================================+
| CODE_LENGTH 32         | unreachable  | The testbench never overrides a parameter.   |
+------------------------+--------------+----------------------------------------------+
| Bin sums above four    | real gap     | A shot takes about 16,800 cycles, so the     |
| full-scale shots       |              | 30-bit range of section 6.1 needs hours. The |
|                        |              | upper bits of the bins and of ``corr_data``  |
|                        |              | are seen only as sign bits.                  |
+------------------------+--------------+----------------------------------------------+
| State after scan shift | hollow       | The scan flops shift their chains, and the   |
|                        |              | slice is defined again only from the core    |
|                        |              | reset that follows. The reset run checks the |
|                        |              | banks through a shift (section 8.2). The     |
|                        |              | chains have their own script.                |
+------------------------+--------------+----------------------------------------------+
| Bank reads and capture | unreachable  | Equivalent under the rules of the            |
| loads that no used     |              | Specification, section 14, as argued in      |
| word sees (release     |              | section 8.5. The checker proves 108 with a   |
| 2.1's mutants 14, 15,  |              | macro model in the functional mode (section  |
| 97 and 108)            |              | 6.4).                                        |
+------------------------+--------------+----------------------------------------------+
| ``test_mode`` high,    | hollow       | No meaning in the functional mode.           |
| ``scan_out``           |              |                                              |
+------------------------+--------------+----------------------------------------------+
| Inputs outside the     | hollow       | No defined result, for example a gap inside  |
| rules of the           |              | a shot or ``dec_start`` during a pass.       |
| Specification, section |              |                                              |
| 14.3                   |              |                                              |
+------------------------+--------------+----------------------------------------------+
| Other clock periods    | real gap     | The runs use the period of each grade only,  |
|                        |              | 11.764 ns and 10.0 ns.                       |
+------------------------+--------------+----------------------------------------------+

8.4 Results
-----------

The runs of release 1.x gave the results below at 11.764 ns in the sign-off
command's Verilator build, and each one also passed in the four-state
simulator. Release 2.0's results are given in run r24's record, and its
four-state runs at 10.0 ns in section 10.1.

+---------------+---------+-----------+------------+---------------------------------------+
| Run           | Result  | Cycles    | Wall time  | Checked                               |
+===============+=========+===========+============+=======================================+
| workload      | PASS    | 150,819   | 0.51 s     | 16,447 outputs, 134,371 zero checks,  |
|               |         |           |            | 68,619 held edges                     |
+---------------+---------+-----------+------------+---------------------------------------+
| decode_twice  | PASS    | 100,142   | 0.35 s     | 32,894 outputs in 2 passes, 33,198    |
|               |         |           |            | quiet enabled edges                   |
+---------------+---------+-----------+------------+---------------------------------------+
| stall         | PASS    | 95,154    | 0.14 s     | 16,447 outputs, 11,542 stall cycles,  |
|               |         |           |            | 15,803 code A bins at enabled edges   |
+---------------+---------+-----------+------------+---------------------------------------+
| code_b        | PASS    | 150,379   | 0.32 s     | 16,447 outputs, 65,536 code A bins at |
|               |         |           |            | enabled edges                         |
+---------------+---------+-----------+------------+---------------------------------------+
| reset         | PASS    | 267,359   | 0.35 s     | 36,122 outputs, 3 resets, 1 whole     |
|               |         |           |            | pass                                  |
+---------------+---------+-----------+------------+---------------------------------------+
| reset_sweep   | PASS    | 428,756   | 1.35 s     | 16,457 outputs, 21 resets, 1 whole    |
|               |         |           |            | pass                                  |
+---------------+---------+-----------+------------+---------------------------------------+
| limits        | PASS    | 166,435   | 0.24 s     | 32,894 outputs in 2 passes            |
+---------------+---------+-----------+------------+---------------------------------------+

The sign-off command's checks of the slice level of release 1.x gave the
results below. The second draw of mutants was taken with another seed.
Release 2.1's draws are discussed in section 8.5.

+------------------------+----------------------------------------------------------+
| Check                  | Result                                                   |
+========================+==========================================================+
| bench                  | 7 of 7 runs pass, about 3 s of simulation together       |
+------------------------+----------------------------------------------------------+
| coverage               | lines 100% (118 of 118), branches 100% (51 of 51)        |
+------------------------+----------------------------------------------------------+
| mutants, all           | 27 of 30 caught (90%, bar 85%), 1 proved equivalent, 2   |
|                        | set aside                                                |
+------------------------+----------------------------------------------------------+
| mutants, control       | 16 of 20 caught (80%, bar 70%), 1 proved equivalent, 1   |
|                        | set aside                                                |
+------------------------+----------------------------------------------------------+
| mutants, second draw   | 30 of 30 and 18 of 20 caught                             |
+------------------------+----------------------------------------------------------+
| gate-level             | every run passes on the synthesized and the final        |
|                        | netlist, from three random starts and from all ones      |
+------------------------+----------------------------------------------------------+

8.5 Surviving mutants
---------------------

Ten mutants of the slice in release 2.1's draws pass every run of the
sign-off's bench, which runs in two-state simulation with the kit's SRAM model.
Eight of them belong to ``dtsp_accumulator``, and each of these changes only
when a bank is read, when a capture flop loads, or a macro enable. The other
two, 94 and 104, keep the correlator's pass gate open after a pass and change
no output (section 6.4). The sign-off command's own proof admits any input and
cuts the macros out, so it counts all ten as survivors. The main draw catches
26 of 30 (86.7%, bar 85%), with one mutant set aside and drawn again. The
control draw catches 14 of 20, exactly its bar of 70%, and one more of its
mutants proved equivalent.

The mutants are listed below with their answer. Section 6.4 gives the runs
and the compares.

+--------+---------+--------------------------------------+-------------------------------+
| Mutant | Draw    | Change                               | Answer                        |
+========+=========+======================================+===============================+
| 12     | all     | ``read_landing`` of bank 1 inverted  | killed by the timed runs      |
+--------+---------+--------------------------------------+-------------------------------+
| 14     | all     | ``bank_read_enable`` of ``u_bank_3`` | argument below                |
|        |         | stuck at 1, at ``A_REN`` and at the  |                               |
|        |         | settle flop                          |                               |
+--------+---------+--------------------------------------+-------------------------------+
| 15     | all     | ``read_settling`` of bank 0 stuck at | argument below                |
|        |         | 1, so that the capture flop loads at |                               |
|        |         | every edge                           |                               |
+--------+---------+--------------------------------------+-------------------------------+
| 26     | all     | ``~scan_en`` stuck at 1 in           | proved in the functional      |
|        |         | ``u_bank_1``'s ``macro_enable``      | mode, killed by the reset     |
|        |         |                                      | run's scan shift (section     |
|        |         |                                      | 11.5)                         |
+--------+---------+--------------------------------------+-------------------------------+
| 94     | control | ``stage_valid == '0`` stuck at 0 in  | killed by ``make              |
|        |         | the correlator's ``drained``         | gate-idle-clocks``            |
+--------+---------+--------------------------------------+-------------------------------+
| 97     | control | ``read_request`` no longer held off  | argument below                |
|        |         | in a first shot                      |                               |
+--------+---------+--------------------------------------+-------------------------------+
| 99     | control | ``read_request`` on odd bins too     | killed by the timed runs      |
+--------+---------+--------------------------------------+-------------------------------+
| 103    | control | ``read_settling`` of bank 3 inverted | killed by the timed runs      |
+--------+---------+--------------------------------------+-------------------------------+
| 104    | control | ``!trace_valid`` stuck at 0 in the   | killed by ``make              |
|        |         | correlator's ``drained``             | gate-idle-clocks``            |
+--------+---------+--------------------------------------+-------------------------------+
| 108    | control | ``macro_enable`` of ``u_bank_3``     | proved with the macros as     |
|        |         | stuck at 1                           | behaviour, shift mode argued  |
|        |         |                                      | below                         |
+--------+---------+--------------------------------------+-------------------------------+

The mutant list numbers ``bank_read_enable`` and ``macro_enable`` from the
other end of the array, so mutants 14 and 108 act on ``u_bank_3`` and mutant
26 on ``u_bank_1``, as the sign-off's mutated netlist shows. The generate
blocks keep the RTL's numbers, so mutant 15 acts on bank 0. The arguments
hold for any bank. The accumulator is unchanged since release 2.0, so they
carry over with the new numbers.

Every flop and bank of the slice runs on the regional clock, so a stall removes
edges and changes nothing else (section 14.2), and the arguments count enabled
edges only. For a word w in bank b, with edge 0 the enabled edge that registers
the even bin of w at the slice input, the design serves the bank as follows.

+-------+--------------------------------------------------------------------+
| Edge  | Bank b                                                             |
+=======+====================================================================+
| -2    | Reads word w, requested by the even bin of word w - 2.             |
+-------+--------------------------------------------------------------------+
| -1    | Takes no access, as the RTL asserts, while the read settles.       |
+-------+--------------------------------------------------------------------+
| 0     | Its capture flop takes word w, at the second edge after the read.  |
+-------+--------------------------------------------------------------------+
| 0, 1  | Bins 2w and 2w + 1 take word w from the capture flop in the cycles |
|       | after these edges.                                                 |
+-------+--------------------------------------------------------------------+
| 4     | Word w is written.                                                 |
+-------+--------------------------------------------------------------------+
| 6, 8  | Word w + 4 is read, and the capture flop takes it.                 |
+-------+--------------------------------------------------------------------+

Five facts follow from this schedule, the RTL and the rules of section 14.3.
Near the end and the start of a pass, edges are counted from the edge that
registers bin 0 of that pass.

1. A captured word is used only in the cycles after edges 0 and 1 of its word.
   The bank takes no access from edge -1 to edge 3, so its output holds word w
   from the end of the access time, which comes before edge 0, until edge 4.
2. The last two words of a pass read words 0 and 1 at edges 16,382 and 16,384,
   after the last writes to banks 0 and 1 at edges 16,380 and 16,382, and the
   capture flops take them at edges 16,384 and 16,386. Banks 0 and 1 see no
   other operation until the next pass writes words 0 and 1 at its edges 4 and
   6. A pass starts one cycle after the last bin at the earliest, and shots
   are at least 379 cycles apart, so every pass finds words 0 and 1 in those
   capture flops and on the outputs of their banks.
3. Banks 2 and 3 are first read in a pass at edges 2 and 4 and first used after
   edges 4 and 6. What their capture flops hold between passes is never used.
4. A stored bin reaches the ports only through the sum of a shot without
   ``acq_init`` and through ``trace_value`` during decode. A shot with
   ``acq_init`` stores its own bin values whatever word it is given, and decode
   writes zero.
5. A core reset clears the stream position, the pending write, the bank
   enables and the settle and landing flops, and leaves the banks and the
   capture flops as they are. The next own shot then carries ``acq_init``
   (section 14.3). A decode before that shot reads bins that section 14.6
   leaves undefined, so its outputs are free.

Mutant 15. The capture flop of bank 0 loads at every enabled edge from the
second edge after a reset, and not only at edge 0. Its loads at edge 0 are
those of the design. Its load at edge 1 takes word w again, because the bank's
output holds word w until edge 4 (fact 1), so both bins of the word see the
same value in both designs. Every other load, the unknown output at edge -1
of the timed model among them, is replaced at edge 0 of the bank's next word
before that word is used, because the design loads at that edge too. Between
passes the output of bank 0 holds word 0 from its priming read until the next
pass writes it (fact 2), so the repeated loads take word 0. A stall or a
stopped region only removes edges and gives the access more time, and a reset
leads to fact 5. ``capture_word`` feeds nothing but ``stored_bin``, so every
sum, every ``trace_value`` and every output is the same in both designs, with
the macro's access time of the slow corner as well as with none. The mutant is
therefore equivalent under the specification, and it passes the timed runs.

Mutant 14. ``A_REN`` of ``u_bank_3`` is held high and the settle flop of bank 3
is loaded with 1, so its capture flop loads at every edge as in mutant 15.
``A_REN`` does nothing while ``A_MEN`` is low, so the array sees the same
accesses. During a write both models put the written word on the output, the
timed one after the access time, and write the array as before. The capture
flop thus takes the written word after edge 4, and nothing uses it before the
load at edge 8, which follows the read of word w + 4 at edge 6. The rest of the
argument for mutant 15 applies. The RTL's assertion that a bank takes no access
in the cycle after a read would fail at each access of ``u_bank_3`` if it saw
the stuck value, but the sign-off applies its mutants to the logic that
synthesis reads, without assertions, and the sed copy keeps the flop in the
assertion.

Mutants 26 and 108. With ``scan_en`` low, the mutated expression of mutant 26
has the value of the original. Mutant 108 holds ``A_MEN`` high, but ``A_WEN``
and ``A_REN`` come from flops that are loaded at the same edge as
``bank_enable`` from its two terms and reset with it. Both are therefore low
whenever ``bank_enable`` is low, and the macro stays idle in either design. In
the functional mode both mutants equal the original under any inputs. With
``scan_en`` high they read the bank where the original leaves it idle. Neither
writes, because ``macro_store`` keeps its own ``~scan_en`` term, so only the
macro output differs. ``scan_en`` is high only in the shift mode (sections 9.3
and 14.2), in which every scan flop of the slice shifts its chain. The
specification does not define the state that a shift leaves, and the slice is
defined again only from the core reset that ends the shift. From there facts 2,
3 and 5 apply. The first own shot uses no captured word, its last two words
prime banks 0 and 1 with fresh reads, and banks 2 and 3 are read before their
first use, so no output can carry a macro output of the shift. A decode after
the shift and the reset with no shot between would take words 0 and 1 from the
capture flops, but section 14.6 leaves those bins undefined. The reset run
now makes exactly this decode (section 8.2), and it kills mutant 26 in both
designs, while mutant 108 reads only bank 3 in the shift, whose words the
pass reads again before it uses them.

Mutant 97. A shot with ``acq_init`` now reads like any later shot, at the same
edges, so its reads keep the schedule above. These reads change only capture
flops whose words the shot does not use (fact 4). After the shot, the priming
reads set banks 0 and 1 alike in both designs, and banks 2 and 3 are read again
before their first use (fact 3). The mutant passes the timed runs.

Mutants 12, 99 and 103. Each loads a capture flop before the access time has
passed, at the first edge after a read or at the landing edge of a read that
was repeated one edge later, and the timed runs kill all three (section 6.4).
With the kit's model the word is on the output at the read edge itself, so the
early load takes the right word, which is why the sign-off's bench passes them.

Within the rules, every word that a sum or ``trace_value`` takes is therefore
the same in mutants 14, 15, 26, 97 and 108 as in the original, and so are every
bank write and every output at every enabled edge. For 26 and 108 the
equivalence checker proves this in the functional mode. For 14, 15 and 97 these
are proofs by argument over the RTL and the specification alone, and no
compare under the rules was run.


9 FLOOR_USED
============

STATUS.FLOOR_USED (bit 12, Melfort-DTSP Interface, sections 6.2 and 6.3) came
with release 1.2 as a metal-only change of the top. Release 2.0 builds it from
the RTL as an ordinary sticky bit of the register file, whose flop lies on a
scan chain, so it is tested on the RTL and the netlists like every other
register. The cases below were written from the interface, not from the RTL.

9.1 Runs
--------

The bench's model of the sticky bits sets FLOOR_USED at each START that it
expects to start a measurement at or below the floor and clears it with bit 12
of a STATUS write, so every run checks the bit wherever it reads STATUS. The
sign-off command allows twelve runs, so the FLOOR_USED cases follow the period
run's own cases in the same run. ``+test=floor_used`` selects them alone,
outside the sign-off's runs. The cases are listed below.

+------------------------------------+---------------------------------------------------+
| Case                               | Check                                             |
+====================================+===================================================+
| SHOT_PERIOD 0, floor - 1, floor    | Flag set, STATUS and every other register read    |
| and floor + 1, at TD 0 and 1,023   | exactly, trigger spacing equal to the floor or    |
|                                    | SHOT_PERIOD, flag clear after a core reset        |
+------------------------------------+---------------------------------------------------+
| SHOT_PERIOD 0xFFF00000 written and | Field masking, flag set by the read-back value 0; |
| 0xFFFFF                            | flag clear above the floor                        |
+------------------------------------+---------------------------------------------------+
| Settings written or flag cleared   | Flag follows the working copies of the START      |
| during a measurement               | only                                              |
+------------------------------------+---------------------------------------------------+
| START while BUSY, while FILLING,   | Flag stays clear (SHOT_PERIOD 0)                  |
| and with FILL                      |                                                   |
+------------------------------------+---------------------------------------------------+
| STATUS writes of 0, of bit 12 with | Only bit 12 clears, and only by its own bit       |
| every sticky bit set, of bits 11   |                                                   |
| to 8                               |                                                   |
+------------------------------------+---------------------------------------------------+
| Ring reset in acquisition, host    | Flag kept, and cleared by a core reset            |
| reset in decode                    |                                                   |
+------------------------------------+---------------------------------------------------+

A set and a clear in one cycle cannot come from the ports. The START's set
comes before its answer leaves the node, and a clear needs a later packet,
which is carried across to the core clock before it executes. The register
file's unit bench (``tb/dtsp_tb_regfile.sv``, run by ``make regfile-bench`` on
the register file of ``rtl/`` and in CI) therefore drives the register file's
ports directly. It drives the set inputs of FLOOR_USED, DONE and PROFILE_CUT
into each edge from three before to two after the edge of a STATUS write that
clears all three, and each bit must stay set from the clearing edge on. It also
clears bit 12 alone and beside the other sticky bits, writes every other bit,
holds the set input against a clear, and applies a ring reset, which keeps the
flag, and a core reset, which clears it. A stand-in for the sequencer checks
that a START at the floor sets the flag and that one above the floor or while
BUSY leaves it. The bench counts edges, so it runs at 11.764 ns for both
grades.

9.2 Results and mutants
-----------------------

In release 1.2 every run passed on the RTL and on the synthesized and final
netlists of the change (run r19), and every run failed on the RTL without the
bit at its first STATUS read after a START at or below the floor, and
``+test=floor_used`` failed with 22 errors. Eleven of twelve mutants written
by hand for the change's logic were caught, and the twelfth was equivalent.
That list went with the change.

In release 2.0 the logic of FLOOR_USED is part of the RTL from which the
sign-off command draws its mutants, and it has no mutant list of its own. The
period run, with the FLOOR_USED cases, passes among the assertion runs at
10.0 ns (section 10.1), and ``make regfile-bench`` passes on the RTL with 0
errors in 6.3 us of simulated time. The results of the sign-off runs at both
grades are given in run r24's record. ``+test=floor_used`` was not run alone on
release 2.0.

10 Two-cycle reads
==================

From release 2.0 every SRAM read takes two cycles (Melfort-DTSP Specification,
section 15.3). The capture flops load at the second edge after the macro's read
edge, and the constraints declare a multicycle path from each macro to its
capture flops. The exception holds only while the macro takes no access in the
cycle after a read, because that access would change its output before the
capture. The RTL asserts this for each bank of the accumulator and for each
offset macro of the offset store, with the assertions off in scan shift, where
the macros are held idle. The locked testbench has no check of its own for
it, so the checks in the table below stand beside the sign-off's bench.

+--------------------------------+----------------------------------------------------+------------------+
| Target                         | Check                                              | Run by           |
+================================+====================================================+==================+
| ``make read-assertions``       | The 19 bench runs of both levels (7 of the slice,  | CI, ``make       |
|                                | 12 of the top) on the RTL at 10.0 ns in the        | signoff``        |
|                                | four-state simulator, with the kit's SRAM model    |                  |
|                                | and the RTL assertions. A run passes only when the |                  |
|                                | simulator exits with 0, which a failed assertion   |                  |
|                                | prevents, and its last line is ``BENCH PASS``.     |                  |
+--------------------------------+----------------------------------------------------+------------------+
| ``make                         | Three bad read schedules (section 10.2), each of   | CI               |
| check-read-assertions-fails``  | which must fail at the guarded assertion alone     |                  |
|                                | while the bench's own checks pass.                 |                  |
+--------------------------------+----------------------------------------------------+------------------+
| ``make read-proof``            | The bank schedule of the accumulator, proved by    | CI, ``make       |
|                                | k-induction (section 10.3).                        | signoff``        |
+--------------------------------+----------------------------------------------------+------------------+
| ``make                         | The same proof on the first bad schedule, which    | CI               |
| check-read-proof-fails``       | must end with the checker's assertion failed.      |                  |
+--------------------------------+----------------------------------------------------+------------------+
| ``make read-timed-mutants``    | The slice runs with a timed SRAM model, on the RTL | by hand          |
|                                | and on the slice's read-path mutants (section      |                  |
|                                | 6.4).                                              |                  |
+--------------------------------+----------------------------------------------------+------------------+

10.1 Assertion runs
-------------------

All 19 runs pass at 10.0 ns with no assertion failed. The top's runs take
36.4 ms of simulated time together and the slice's 13.6 ms. The workload run
prints ``FIGURE profile_cycles 16492``. The top's runs are given below with the
worst ring turnaround that each printed.

+--------------+----------+------------------+------------------+
| Run          | Result   | Simulated (us)   | Worst turnaround |
|              |          |                  | (clk_ring)       |
+==============+==========+==================+==================+
| workload     | PASS     | 1,574.1          | 7                |
+--------------+----------+------------------+------------------+
| reflectors   | PASS     | 958.1            | 7                |
+--------------+----------+------------------+------------------+
| offsets      | PASS     | 1,388.3          | 8                |
+--------------+----------+------------------+------------------+
| limits       | PASS     | 898.1            | 7                |
+--------------+----------+------------------+------------------+
| first_shot   | PASS     | 1,345.7          | 8                |
+--------------+----------+------------------+------------------+
| period       | PASS     | 9,543.1          | 8                |
+--------------+----------+------------------+------------------+
| stall        | PASS     | 1,798.0          | 7                |
+--------------+----------+------------------+------------------+
| resets       | PASS     | 3,342.5          | 8                |
+--------------+----------+------------------+------------------+
| reset_sweep  | PASS     | 9,342.9          | 8                |
+--------------+----------+------------------+------------------+
| settings     | PASS     | 2,515.3          | 7                |
+--------------+----------+------------------+------------------+
| ring         | PASS     | 483.2            | 8                |
+--------------+----------+------------------+------------------+
| retention    | PASS     | 3,213.6          | 8                |
+--------------+----------+------------------+------------------+

10.2 Bad read schedules
-----------------------

Each bad case is a sed script in ``tests/cases/read_paths`` applied to a copy
of the RTL, and runs one bench run. The kit's SRAM model changes its output only
on a read, so a repeated read returns the same word and the bench's own checks
still pass. Only the assertion can see these faults. The target finds the
assertion by its consequent in the unchanged RTL and fails if any other source
line reports a failure. The cases are listed below.

+-----------------------+-------------------------------------+-------------+----------------------+----------+
| Case                  | Change                              | Run         | Assertion that fails | Failures |
+=======================+=====================================+=============+======================+==========+
| ``bank_enable_held``  | Bank enable held for one cycle      | slice       | accumulator, bank    | 32,770   |
|                       | after each read                     | workload    |                      |          |
+-----------------------+-------------------------------------+-------------+----------------------+----------+
| ``ring_read_twice``   | Ring read of the offset store       | top offsets | offset store, macro  | 166      |
|                       | repeated in state SETTLE            |             |                      |          |
+-----------------------+-------------------------------------+-------------+----------------------+----------+
| ``offset_read_twice`` | Each offset word read on two bins   | top         | offset store, macro  | 4,096    |
|                       | in a row                            | workload    |                      |          |
+-----------------------+-------------------------------------+-------------+----------------------+----------+

The counts are one failure for each read: 32,770 reads of three accumulating
shots, the priming reads and one decode pass, one for each of the 4,096 offset
words of the profile, and one for each ring read of an offset word in the
offsets run.

10.3 Proof of the bank schedule
-------------------------------

The proof binds a checker (``formal/read_schedule_check.sv``) into
``dtsp_accumulator`` and claims that, outside reset, no bank is enabled in the
cycle after its read. The proof's front end takes no implication in a
concurrent assertion, so it reads a copy of the RTL without its assertions,
and the checker restates the property. The SRAM macros are boxed, so their
outputs are free in every cycle. The proof runs in SymbiYosys on smtbmc with
z3 at depth 4 and ends with a successful proof by k-induction in under one
second. On the copy with ``bank_enable_held`` its base case fails at step 3 on
the checker's assertion, and the target requires that failure. The proof rests
on the three assumptions below.

+---------------------------------+---------------------------------------------------------+
| Assumption                      | Why it holds                                            |
+=================================+=========================================================+
| ``rst_n`` is low in the first   | The slice is defined only from a core reset             |
| cycle                           | (Specification, section 14.6), and every power-up and   |
|                                 | every scan shift ends with one.                         |
+---------------------------------+---------------------------------------------------------+
| ``scan_en`` is low              | The functional mode holds ``scan_en`` at 0. In the      |
|                                 | shift mode the RTL gates every macro enable with        |
|                                 | ``~scan_en``, so no macro takes an access and the       |
|                                 | exception is not needed.                                |
+---------------------------------+---------------------------------------------------------+
| No ``stream_first`` in the      | A shot and a decode pass each stream bins 0 to 16,383   |
| cycle after an even bin of the  | on successive enabled edges (Specification, section     |
| stream                          | 14.3), so bin 0 follows an odd bin or a cycle without a |
|                                 | bin. ``dec_start`` during a pass lies outside those     |
|                                 | rules. Without the assumption two decode starts in a    |
|                                 | row read bank 2 twice in a row.                         |
+---------------------------------+---------------------------------------------------------+

A stall or a region switched off removes edges from the accumulator and its
banks alike, since both run on the regional clock, so it only gives a read more
time. The proof covers the accumulator alone. That the top keeps the rule of
the third assumption is not proved, and rests on the top's runs, in which the
bank assertion would fail on a read repeated by a restarted pass.

10.4 Not covered
----------------

The open items are judged as in section 6 and listed below.

+-------------------------------+--------------+----------------------------------------------------+
| Item                          | Judgement    | Reason                                             |
+===============================+==============+====================================================+
| Offset store read schedule    | real gap     | It has no proof and rests on the RTL assertion in  |
|                               |              | the twelve top runs, with the two bad cases that   |
|                               |              | show that the assertion can fail. A schedule that  |
|                               |              | those runs do not reach is not checked.            |
+-------------------------------+--------------+----------------------------------------------------+
| Access time in the bench      | real gap     | The kit's SRAM model has no access time and shows  |
|                               |              | the word at the read edge itself, so a capture one |
|                               |              | edge early passes every bench run, at RTL and gate |
|                               |              | level, in the sign-off's bench too. Only the RTL   |
|                               |              | assertions and the timed model guard the two-cycle |
|                               |              | timing in simulation.                              |
+-------------------------------+--------------+----------------------------------------------------+
| Offset reads with the timed   | real gap     | ``make read-timed-mutants`` replaces the macros of |
| model                         |              | the slice bench only, so no timed run sees the     |
|                               |              | offset store's capture.                            |
+-------------------------------+--------------+----------------------------------------------------+
| Assertions on netlists        | unreachable  | Synthesis drops the assertions, so the gate-level  |
|                               |              | runs do not check them. The netlists rest on the   |
|                               |              | sign-off's equivalence check against the RTL.      |
+-------------------------------+--------------+----------------------------------------------------+


11 The 8,192-bin derivative
===========================

The derivative ``dtsp8k`` is verified by the two testbenches of sections 1 and
8, built with the bench define ``DTSP8K`` that the bench block of its design
files sets. With the define, ``dut`` is ``dtsp8k_top`` or ``dtsp8k_slice`` and
every number tied to the bin count follows the derivative. Without it, the
benches are those of sections 1 to 10, with the same runs, arguments, checks
and results. At both sizes the benches override no parameter and never reach
inside the design, and the reference model takes the bin count as an option
(``--bins``, 16,384 by default).

11.1 Sizes
----------

The values that the define selects are given below. Points inside a profile
or a pass (the host words at which a run changes ``host_ready``, asserts a
reset or writes settings, and the bins and edges at which the slice testbench
cuts a shot or a pass or stalls it) are given for 16,384 bins and halved.

+--------------------------------------+------------------------+------------------------+
| Item                                 | 16,384 bins            | 8,192 bins             |
+======================================+========================+========================+
| Bins per shot and profile            | 16,384                 | 8,192                  |
+--------------------------------------+------------------------+------------------------+
| Host words, ``host_last`` on         | 8,192, word 8,191      | 4,096, word 4,095      |
+--------------------------------------+------------------------+------------------------+
| Exact bins at L = 64                 | 0 to 16,320            | 0 to 8,128             |
+--------------------------------------+------------------------+------------------------+
| Shot-period floor                    | TD + 16,667 + L + 32   | TD + 8,334 + L + 32    |
+--------------------------------------+------------------------+------------------------+
| Least gap between shots, slice bench | 379 cycles             | 238 cycles             |
+--------------------------------------+------------------------+------------------------+
| Correlator outputs per pass          | 16,447                 | 8,255                  |
+--------------------------------------+------------------------+------------------------+
| ``FIGURE profile_cycles``, fails     | above 17,000 or below  | above 8,500 or below   |
|                                      | 16,384                 | 8,192                  |
+--------------------------------------+------------------------+------------------------+
| Offset table words, FILL time        | 4,096, 2,048 cycles    | 2,048, 1,024 cycles    |
+--------------------------------------+------------------------+------------------------+
| CONFIG at L = 64                     | 0x40000440             | 0x20000440             |
+--------------------------------------+------------------------+------------------------+
| Macro of the bank probe              | 2048x64, 11-bit        | 1024x64, 10-bit        |
|                                      | address                | address                |
+--------------------------------------+------------------------+------------------------+
| Headroom peaks                       | bins 4, 8,000, 12,000, | bins 4, 4,000, 6,000,  |
|                                      | 12,100, 14,000, 16,320 | 6,100, 7,000, 8,128    |
+--------------------------------------+------------------------+------------------------+
| T at the valid headroom peaks        | 0x240A, 0x2D55         | 0x240A, 0x2823         |
+--------------------------------------+------------------------+------------------------+
| Test cases                           | ``tests/cases/NAME``   | ``tests/cases/dtsp8k/  |
|                                      |                        | NAME``                 |
+--------------------------------------+------------------------+------------------------+

The headroom peaks keep 100 bins or more between them, so no two of them share
a bin. The reference model's self-tests add the same peaks to the first_shot
case of each size and find these two values and no other changed word. The
derivative's cases are described in Test Cases, section 1. The bench compares
CONFIG with its own size at power-up, so a bench of one size fails on the
design of the other.

11.2 Offsets beyond the table
-----------------------------

OFFSET_ADDR keeps its 12 bits in the derivative, and the table holds words 0 to
2,047. An OFFSET_LO or OFFSET_HI read or write with OFFSET_ADDR at 2,048 or
above is refused. A refused write sets OFFSET_REFUSED and changes neither the
table nor the address nor a holding register. An OFFSET_HI write to word
2,047 steps the address to 2,048, and FILL writes the 2,048 words at any
address. The register model of the bench applies this rule to every offset
access of every run, so the register patterns of the ring run and its address
wrap at word 4,095 meet the refusal. The runs below add the cases of the
table's end, which are skipped at 16,384 bins, where no address lies beyond
the table.

+------------+---------------------------------------------------------------+
| Run        | Cases added at 8,192 bins                                     |
+============+===============================================================+
| ring       | OFFSET_HI at word 2,047 and the step to 2,048, reads and      |
|            | writes of both halves at 2,048 refused, OFFSET_REFUSED set    |
|            | and cleared, the address unchanged, the holding register      |
|            | unchanged by the refused OFFSET_LO write (read back through a |
|            | word written after it), FILL with the address beyond the      |
|            | table                                                         |
+------------+---------------------------------------------------------------+
| offsets    | First all 2,048 words written in sequence from OFFSET_ADDR 0, |
|            | OFFSET_ADDR read as 2,048, and an OFFSET_LO and an OFFSET_HI  |
|            | write of the fill pattern refused, each setting               |
|            | OFFSET_REFUSED. Then OFFSET_ADDR 0, the load procedure of the |
|            | Melfort-DTSP Interface, section 6.3, with the case's fill     |
|            | pattern, and words 0, 1,023, 1,024 and 2,047 read back after  |
|            | the FILL. After the single words, writes of both halves to    |
|            | the address 2,048 above twelve of them (the ends of both      |
|            | macros among them) refused, then every single word read back  |
|            | and the profile decoded, so a write that wrapped onto a lower |
|            | word would show in the read-back and in the host words        |
+------------+---------------------------------------------------------------+

The sequential load is the case in which a FILL after a full table, with both
holding writes refused beyond it, would store the holding pair of word 2,047
everywhere. The sequence pattern differs from the fill pattern in every word,
so the four read-backs and every filled bin of the decoded profile show such a
FILL. The load takes 4,096 ring writes and adds about 3.6 ms of simulated time
to the run. The wrap of OFFSET_ADDR after word 4,095 cannot be reached in the
derivative, because only a stored word steps the address.

11.3 Cases
----------

The derivative's cases are generated by the same ``model/gen_cases.py`` run as
those of 16,384 bins. Its fiber is the first 9.8 km of the same fiber, so its
returns never fall as low as those of the last kilometres of 20 km. Its period
case therefore takes a third of the return, and the model's self-tests require
that the derivative's cases reach every leading bit of the channel sums
(2^11 to 2^16 for anti-Stokes, 2^13 to 2^17 for Stokes) that the 16,384-bin
cases reach. Without it, a stuck condition of the leading-one search at bit 14
of the Stokes sum passed every run at 8,192 bins.

The period case has TD 1,023 and SHOT_PERIOD 9,452, one cycle below the
derivative's floor of 1,023 + 8,334 + 64 + 32 = 9,453, so its shots must
follow one another at the floor and the START must set FLOOR_USED. The period
run fails at once when its case lies above the floor. It checks every trigger
spacing on ``laser_trig`` against the floor and FLOOR_USED in STATUS after the
profile, and it prints the case's period, the floor and the spacing. A
sequencer without the clamp gives a spacing of 9,452 and fails (section 11.4).

11.4 Results
------------

The runs of both benches were taken by the sign-off command (checks design,
bench and coverage) at 11.764 ns on the RTL of the derivative. All twelve runs
of the top bench pass, as given below. The workload prints ``FIGURE
profile_cycles 8298`` (limit 8,500), and the runs take 21.5 s of simulation
together. The offsets run holds the load of the whole table (section 11.2).
The worst ring turnaround is the one that each run printed.

+--------------+---------+------------------+-----------+------------------+
| Run          | Result  | Simulated (us)   | Wall (s)  | Worst turnaround |
|              |         |                  |           | (clk_ring)       |
+==============+=========+==================+===========+==================+
| workload     | PASS    | 953.3            | 0.6       | 8                |
+--------------+---------+------------------+-----------+------------------+
| reflectors   | PASS    | 556.7            | 0.5       | 7                |
+--------------+---------+------------------+-----------+------------------+
| offsets      | PASS    | 4,766.2          | 3.8       | 9                |
+--------------+---------+------------------+-----------+------------------+
| limits       | PASS    | 551.8            | 0.3       | 8                |
+--------------+---------+------------------+-----------+------------------+
| first_shot   | PASS    | 819.5            | 0.5       | 8                |
+--------------+---------+------------------+-----------+------------------+
| period       | PASS    | 8,887.7          | 6.7       | 8                |
+--------------+---------+------------------+-----------+------------------+
| stall        | PASS    | 1,042.0          | 1.0       | 8                |
+--------------+---------+------------------+-----------+------------------+
| resets       | PASS    | 2,006.8          | 1.5       | 8                |
+--------------+---------+------------------+-----------+------------------+
| reset_sweep  | PASS    | 6,010.4          | 3.9       | 8                |
+--------------+---------+------------------+-----------+------------------+
| settings     | PASS    | 1,504.4          | 0.9       | 7                |
+--------------+---------+------------------+-----------+------------------+
| ring         | PASS    | 433.1            | 0.3       | 8                |
+--------------+---------+------------------+-----------+------------------+
| retention    | PASS    | 2,535.4          | 1.7       | 8                |
+--------------+---------+------------------+-----------+------------------+

The period run prints ``SUMMARY period case: TD 1023, SHOT_PERIOD 9452, floor
9453, 4 triggers at 9453 cycles``. On a copy of the RTL whose sequencer never
clamps, the same run fails at its second trigger with ``laser_trig 9452 cycles
after the previous one, expected 9453``.

The seven runs of the slice bench pass in 2.6 s of simulation together. Each
pass gives its 8,255 outputs, and the stall run counts 5,990 stall cycles
(16,384 bins: 11,542), above its bar of 4,000. The reset run takes 183,217
cycles with its scan shift (16,384 bins: 355,894) and checks 28,118 outputs,
two passes of them whole, and ``scan_out`` stays quiet in the shift, as the RTL
ties it low.

The probe bench, built by hand with the define and the kit's 1024x64 model,
passes all twelve runs and the headroom run. Every bin of every shot of every
run is written 7 cycles (odd bin) or 8 cycles (even bin) after the ADC port,
as at 16,384 bins. With the design files of the 100 MHz grade (10.0 ns), every
run of both benches passes as well, and the workload prints ``FIGURE
profile_cycles 8299``.

The two-cycle read checks of section 10 were run at 8,192 bins in the
four-state simulator, with the derivative's design files, its defines, the
kit's 1024x64 model and, for the timed runs, the 1024x64 timed model. The
recipes of ``check-read-assertions-fails``, ``check-read-proof-fails`` and
``read-timed-mutants`` still name the 16,384-bin levels, the 2048x64 timed
model and the 16,384-bin proof, so their commands were run with the
derivative's files in place of those. The results are given below.

+--------------------------------+------------------------------------------------------------+
| Check                          | Result at 8,192 bins                                       |
+================================+============================================================+
| assertion runs                 | all 19 runs pass at 10.0 ns, exit 0, no assertion failed   |
+--------------------------------+------------------------------------------------------------+
| bad read schedules             | each fails at its guarded assertion alone, with the        |
|                                | bench's own checks passing: ``bank_enable_held`` 16,386    |
|                                | times, ``ring_read_twice`` 302 and ``offset_read_twice``   |
|                                | 2,048                                                      |
+--------------------------------+------------------------------------------------------------+
| proof of the bank schedule     | successful proof by k-induction, and on the copy with      |
|                                | ``bank_enable_held`` the checker's assertion fails at step |
|                                | 3                                                          |
+--------------------------------+------------------------------------------------------------+
| timed runs                     | the RTL passes all seven slice runs, and every mutant of   |
|                                | the list ends as listed, as it does at 16,384 bins         |
+--------------------------------+------------------------------------------------------------+

The counts are one failure for each read, as in section 10.2: 2 + 4 x 4,096
bank reads, one for each of the 2,048 offset words of the profile, and each ring
read of an offset word in the offsets run. That run reads 136 more words than at
16,384 bins, the four macro ends after its FILL and every single word again
after the writes beyond the table.

11.5 Coverage and mutants
-------------------------

The sign-off command's coverage and mutant checks gave the results below. Both
designs share one RTL, and the command draws its mutants from the text of the
RTL, so both sizes and both grades have the same draw. The slice figures were
taken at both sizes and, at 8,192 bins, at both grades. The top figures of
16,384 bins are those of the same bench before the offsets change, which does
not run at that size, and its top mutants are those of release 2.1 (5, 6 and
12).

+--------------------------+-------------------------+-------------------------+
| Check                    | 16,384 bins             | 8,192 bins              |
+==========================+=========================+=========================+
| top, lines and branches  | 99.1% (815 of 822),     | 99.1% (815 of 822),     |
|                          | 98.6% (344 of 349)      | 98.6% (344 of 349)      |
+--------------------------+-------------------------+-------------------------+
| slice, lines and         | 100% (133 of 133),      | 100% (133 of 133),      |
| branches                 | 100% (59 of 59)         | 100% (59 of 59)         |
+--------------------------+-------------------------+-------------------------+
| top mutants, all and     | 27 of 30 (90.0%), 20 of | 27 of 30 (90.0%), 20 of |
| control                  | 20 (100%)               | 20 (100%)               |
+--------------------------+-------------------------+-------------------------+
| slice mutants, all and   | 26 of 30 (86.7%), 15 of | 26 of 30 (86.7%), 15 of |
| control                  | 20 (75%)                | 20 (75%), at both       |
|                          |                         | grades                  |
+--------------------------+-------------------------+-------------------------+

The clears of two correlator stages are now reached in the slice, during the
scan shift of the reset run, where ``test_mode`` opens the pass gate and a
random ``dec_start`` comes with the gate open. They stay unreached in the top,
whose shift starts no decode. The top also leaves a default item of the
register file, an else of the ring node and the clamp of SHOT_GROUPS above
8,192 unreached. The top's survivors at 8,192 bins are those of release 2.1
(section 6.4): the group counter's bit 8 (mutant 5), the pass gate of
``u_slice_2`` held open (mutant 6) and ``release_first`` of ``u_host_reset``
never reset (mutant 12). The groups run, outside the sign-off's runs, passes
at 8,192 bins with 1,028 triggers in 70 s, and on the sed copy of mutant 5 it
fails at cycle 8,666,434 with the 1,029th trigger, as at 16,384 bins.

The bin-count parameter changed the text of the accumulator, so the slice's
draw is not release 2.1's. It caught 25 of its 30 main mutants with the
benches of release 2.1, one below the bar. Mutant 26 holds ``~scan_en`` at 1 in
the ``macro_enable`` of ``u_bank_1``, so that bank is read in a scan shift. The
reset run's scan shift (section 8.2) now kills it at both sizes, because the
pass after the shift takes bins 2 and 3 from a word of bank 1 that the shift
read (``output 2 is -49582, expected -56272`` at 16,384 bins). The survivors of
both draws, and why no legal input of the sign-off's bench changes an output
of them, are listed below. The arguments use the schedule and the facts of
section 8.5, which hold at both sizes. Only the runs named in the table were
run, and no proof was run.

+--------+---------+------------------------------------+----------------------------------------+
| Mutant | Draw    | Change (release 2.1's mutant)      | Why it passes the sign-off's bench     |
+========+=========+====================================+========================================+
| 5      | all     | address register of bank 0 takes   | At the edge that sets up a write of    |
|        |         | the read word's address at every   | word 4a the stream stands at the even  |
|        |         | edge (none)                        | bin of word 4a + 1, because no bin 0   |
|        |         |                                    | and no ``dec_start`` follows an odd    |
|        |         |                                    | bin of a bank 0 word, and a reset      |
|        |         |                                    | clears the pending write. The read     |
|        |         |                                    | word 4a + 3 then has the same address  |
|        |         |                                    | a, so only the idle bank's address     |
|        |         |                                    | pins differ. The timed runs pass it.   |
+--------+---------+------------------------------------+----------------------------------------+
| 13     | all     | ``read_landing`` of bank 1         | Changes outputs, but only where the    |
|        |         | inverted (12)                      | macro's word comes later than the next |
|        |         |                                    | edge. The kit's model shows it at the  |
|        |         |                                    | read edge, so the early load takes the |
|        |         |                                    | right word. The timed runs kill it.    |
+--------+---------+------------------------------------+----------------------------------------+
| 15     | all     | ``bank_read_enable`` of            | Equivalent under the rules (section    |
|        |         | ``u_bank_3`` stuck at 1 (14)       | 8.5).                                  |
+--------+---------+------------------------------------+----------------------------------------+
| 16     | all     | ``read_settling`` of bank 0 stuck  | Equivalent under the rules (section    |
|        |         | at 1 (15)                          | 8.5).                                  |
+--------+---------+------------------------------------+----------------------------------------+
| 96,    | control | ``stage_valid == '0`` and          | The pass gate stays open after a pass, |
| 108    |         | ``!trace_valid`` stuck at 0 in the | while every correlator register holds  |
|        |         | correlator's ``drained`` (94,      | zero, so no output changes. ``make     |
|        |         | 104)                               | gate-idle-clocks`` kills both.         |
+--------+---------+------------------------------------+----------------------------------------+
| 100    | control | ``read_request`` not held off in a | Equivalent under the rules (section    |
|        |         | first shot (97)                    | 8.5).                                  |
+--------+---------+------------------------------------+----------------------------------------+
| 102    | control | ``read_request`` on odd bins too   | Changes outputs only with an access    |
|        |         | (99)                               | time, like 13. The timed runs kill it, |
|        |         |                                    | and so does the RTL's assertion, which |
|        |         |                                    | the sign-off leaves out of its         |
|        |         |                                    | mutants.                               |
+--------+---------+------------------------------------+----------------------------------------+
| 107    | control | ``read_settling`` of bank 3        | Changes outputs only with an access    |
|        |         | inverted (103)                     | time, like 13. The timed runs kill it. |
+--------+---------+------------------------------------+----------------------------------------+

Mutants 5, 15, 16 and 100 therefore change no output under legal inputs, and
96 and 108 change only the clock power. Mutants 13, 102 and 107 are faults that
the sign-off's bench cannot see, because its SRAM model has no access time.
The timed list of section 6.4 holds a row for each of them under release 2.1's
number and a row for mutants 5 and 26, and ``make read-timed-mutants`` passes
at both sizes. The sign-off set aside one more mutant without proof, by its
rule for RAM pins and unused reads (12, ``bank_enable`` of ``u_bank_3`` stuck
at 1 in ``macro_enable``), and drew another in its place.

11.6 Not covered
----------------

The items below are specific to the derivative and judged as in section 6.

+--------------------------------+--------------+----------------------------------------------+
| Item                           | Judgement    | Reason                                       |
+================================+==============+==============================================+
| OFFSET_ADDR wrap after 4,095   | unreachable  | Only a stored word steps the address, and    |
| through an increment           |              | no word is stored beyond 2,047.              |
+--------------------------------+--------------+----------------------------------------------+
| Slice mutants 5, 15, 16 and    | unreachable  | Equal to the design at every bank access     |
| 100                            |              | under the read schedule (section 11.5). No   |
|                                |              | compare was run.                             |
+--------------------------------+--------------+----------------------------------------------+
| Slice mutants 13, 102 and 107  | real gap     | The sign-off's bench has the kit's SRAM      |
| in the sign-off                |              | model, which has no access time. The timed   |
|                                |              | runs kill them outside the sign-off.         |
+--------------------------------+--------------+----------------------------------------------+
| Bins 0 to 3 after scan shift   | hollow       | Stitched chains shift the capture flops of   |
| on a netlist with chains       |              | words 0 and 1, so these bins are defined     |
|                                |              | again only by the next first shot. The other |
|                                |              | bins of that pass are compared.              |
+--------------------------------+--------------+----------------------------------------------+
| Read-path targets with         | real gap     | Three recipes still take the 16,384-bin      |
| ``DESIGN=dtsp8k``              |              | levels and files (section 11.4), so they     |
|                                |              | check the 16,384-bin design when asked for   |
|                                |              | the derivative.                              |
+--------------------------------+--------------+----------------------------------------------+
