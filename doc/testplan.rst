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
SRAM macro, for the two checks that must see the banks.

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
domain and drives its inputs 2 ns after the rising edge. The first edges are
offset by odd picoseconds, so that at the default period no edge of one clock
meets an edge or a sampling point of another, and the order of events between
domains is never decided by the simulator.

+--------------+-----------------------------+-----------------------+
| Clock        | Period                      | First rising edge     |
+==============+=============================+=======================+
| ``clk_core`` | ``+period_ns``, 11.764 ns   | 5.882 ns              |
|              | by default                  |                       |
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

The runs are selected by ``+test=NAME``. Each one is listed below with its test
cases from ``tests/cases``.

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
|              |                   | measured.                                          |
+--------------+-------------------+----------------------------------------------------+
| stall        | workload          | ``host_ready`` toggling every cycle, then random   |
|              |                   | stretches, a long stop, and a stop that holds the  |
|              |                   | last 10 words in the FIFO while BUSY clears.       |
+--------------+-------------------+----------------------------------------------------+
| resets       | first_shot        | Ring reset inside a request during acquisition,    |
|              |                   | host reset while words flow, START during a host   |
|              |                   | reset, ring reset while an answer leaves, core     |
|              |                   | reset while words flow with a request during it,   |
|              |                   | whole profiles after each.                         |
+--------------+-------------------+----------------------------------------------------+
| reset_sweep  | first_shot        | Power-up and every reset at the minimum length.    |
|              |                   | Random settings, data, traffic and backpressure,   |
|              |                   | then all resets together. Each reset stepped       |
|              |                   | through a ring access (ring reset 34 steps of one  |
|              |                   | ring cycle, host reset 8, core reset 112 steps of  |
|              |                   | one core cycle, all together 34), with a request   |
|              |                   | at the first edge that must drop or take it. Host  |
|              |                   | and core resets at 4 successive ``clk_host``       |
|              |                   | cycles of a host word, all together once, and a    |
|              |                   | whole profile after each.                          |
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
|               |                            | stall)                     |                            | words flow (resets)        |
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
|      | profile whole from word 0                                    |                      |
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
|                                        |                  | port.                                          |
+----------------------------------------+------------------+------------------------------------------------+
| Data outputs while their valid is low  | hollow           | No meaning by the Melfort-DTSP Interface.      |
+----------------------------------------+------------------+------------------------------------------------+
| Either-outcome windows: 5th ring edge  | hollow           | Both outcomes are allowed. The edges on each   |
| after a ring reset, 1 to 3 ring edges  |                  | side of each window are checked, and a write   |
| after a core reset, host reset between |                  | whose last byte arrives in the core reset      |
| the final bin and the first word       |                  | window must leave GAMMA as its answer says     |
|                                        |                  | (ring run).                                    |
+----------------------------------------+------------------+------------------------------------------------+
| Offset write or START cut by a ring    | real gap         | The ring reset steps write and read GAMMA      |
| reset                                  |                  | only.                                          |
+----------------------------------------+------------------+------------------------------------------------+
| Word that a cut offset write aims at   | hollow           | It may or may not be stored. It is rewritten   |
|                                        |                  | before the profile.                            |
+----------------------------------------+------------------+------------------------------------------------+
| Sticky bit set in the cycle of its     | real gap         | A ring write cannot be aimed at one core       |
| clearing write                         |                  | cycle.                                         |
+----------------------------------------+------------------+------------------------------------------------+
| Metastability, unknown values          | unreachable      | Zero-delay two-state simulation. Gate-level    |
|                                        |                  | runs of the sign-off start from random states. |
|                                        |                  | A missing synchronizer stage shows only here   |
|                                        |                  | (mutant 11, section 6.4).                      |
+----------------------------------------+------------------+------------------------------------------------+
| Clock periods other than the four      | real gap         | Each further pair is a further run, and the    |
| pairs of section 6.3                   |                  | bench has twelve runs at most.                 |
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
bin above 10 cycles fails the run. The counts measured in every bin of every
shot are given below.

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
while ``host_ready`` is high. The worst ring turnaround is 7 or 8 cycles in
every run.

6.4 Surviving mutants
---------------------

The last sign-off run left three mutants of the top alive (4, 11 and 27) and
seven of the slice (section 8.5). Mutants 102 and 106 of the top's control
draw, which an earlier run left alive, are killed by the period and ring runs.
Each of the ten is applied to its own copy of the RTL, and the equivalence
checker compares the copy with the unchanged RTL.
``make mutant-proofs`` runs ``scripts/mutant_proofs`` on
``tests/cases/mutants/surviving.tsv``, which holds each change as a sed
expression or a patch together with the verdict that it must give, and fails
when a verdict differs from the list.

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

The unchanged RTL is first proved against its own reference at each unit, so
that a difference comes from the mutant alone. The verdicts are given below with
the first point at which the two designs differ and the frame of the checker's
trace in which they do. Each time is the checker's wall time, and synthesis
added about 1 s at the slice and 6 to 7 s at the top. The whole list runs in 9.6
minutes with two compares side by side.

+--------+--------------+-------------+----------------------------------------+----------+
| Mutant | Unit         | Verdict     | First difference                       | Time (s) |
+========+==============+=============+========================================+==========+
| 4      | top          | undecided   | None found. The budget ran out while   | 513      |
|        |              |             | bit 8 of ``group_index`` was open.     |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 11     | top          | different   | ``host_data[0]``, frame 18             | 73       |
+--------+--------------+-------------+----------------------------------------+----------+
| 27     | top          | different   | ``A_REN`` of bank 2 of ``u_slice_2``,  | 68       |
|        |              |             | frame 5                                |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 27     | top, model   | different   | Access of the same bank's array,       | 38       |
|        |              |             | frame 12                               |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 12     | slice        | different   | ``A_REN`` of ``u_bank_3``, frame 1     | 3.0      |
+--------+--------------+-------------+----------------------------------------+----------+
| 12     | slice, model | different   | Write data of the ``u_bank_3`` array,  | 18.4     |
|        |              |             | frame 269                              |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 19     | slice        | different   | ``A_ADDR[0]`` of ``u_bank_0``,         | 2.7      |
|        |              |             | frame 12                               |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 19     | slice, model | different   | Access of the ``u_bank_0`` array,      | 3.8      |
|        |              |             | frame 20                               |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 24     | slice        | equivalent  |                                        | 1.5      |
+--------+--------------+-------------+----------------------------------------+----------+
| 24     | slice, model | equivalent  |                                        | 1.9      |
+--------+--------------+-------------+----------------------------------------+----------+
| 96     | slice        | different   | ``A_REN`` of ``u_bank_2``, frame 4     | 2.7      |
+--------+--------------+-------------+----------------------------------------+----------+
| 96     | slice, model | different   | Access of the ``u_bank_2`` array,      | 3.3      |
|        |              |             | frame 12                               |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 98     | slice        | different   | ``A_REN`` of ``u_bank_2``, frame 6     | 2.9      |
+--------+--------------+-------------+----------------------------------------+----------+
| 98     | slice, model | different   | Access of the ``u_bank_2`` array,      | 3.3      |
|        |              |             | frame 14                               |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 101    | slice        | different   | ``A_REN`` of ``u_bank_2``, frame 3     | 2.8      |
+--------+--------------+-------------+----------------------------------------+----------+
| 101    | slice, model | different   | Access of the ``u_bank_2`` array,      | 3.9      |
|        |              |             | frame 10                               |          |
+--------+--------------+-------------+----------------------------------------+----------+
| 105    | slice        | different   | ``A_MEN`` of ``u_bank_3``, frame 1     | 3.9      |
+--------+--------------+-------------+----------------------------------------+----------+
| 105    | slice, model | equivalent  |                                        | 16.8     |
+--------+--------------+-------------+----------------------------------------+----------+

Some further compares were run by hand within the same budget. Mutant 4 was
compared with every reset named, once with the claim above and once with both
designs started from the reset, and mutant 11 in the second way. None of these
runs gave an answer (4 after 543 s and 537 s, 11 after 504 s). Mutants 24 and
105 were compared with ``scan_en`` free, and both differ at ``A_MEN`` of their
bank in frame 1. The slice mutants other than 24 were also compared at the macro
pins from a reset, and each differs there within 20 frames.

Mutants 24 and 105. The checker proves both equal to the design in the
functional mode, 24 at the macro pins and 105 with the macros taken as their
behaviour. The same compares with the roles swapped, the mutant's reference
against the design's netlist, were run by hand and prove as well, so both hold
in both directions. Each proof keeps its certificate beside its job, and the
checker accepts the certificate again without a search. What remains is the
shift mode, in which both read a bank that the design leaves idle. Section 8.5
shows that no output can carry such a read.

Mutant 4. The checker gives no answer. The two designs first differ after 256
shot groups, about 17 million cycles after the START, far beyond a search from
reset, and no relation between their registers holds, because they do differ.
The groups run fails at the 1,029th trigger. It takes 17 million cycles
(130 s) and is not one of the sign-off's runs, so the mutant still counts as a
survivor there. The groups run is selected with ``+test=groups``. It sets
SHOT_GROUPS to 257, holds the host in reset so that the decode of its random
data is dropped, and requires 1,028 triggers and none after them.

Mutant 11. The checker finds ``host_data[0]`` different 18 frames into a trace
from a free start state and names the flop ``release_first`` of
``u_host_reset``. This is the one-edge shift that the argument below allows,
because the checker compares cycle by cycle for the same inputs, while the
argument compares the mutant with the design under an input that rises one
``clk_host`` period earlier. ``release_first`` drives nothing but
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

Mutant 27. The checker finishes on the flat top in about a minute. It finds the
change at the read enable of bank 2 of ``u_slice_2`` and, with the macros taken
as their behaviour, an array read that the design does not make. Both are reads
that, by the argument below, no output uses under the rules of the
Specification, section 14.3. The mutated request is ``!(stream_valid &
!stream_odd) & !(bin_valid & bin_init & !read_wraps)``. A stream is always a
whole pass of 16,384 bins, because acquisition is never stalled and a stall
stops the slice clock, or it is cut by a core reset, which clears
``next_index``. ``next_index`` is therefore 0 whenever the stream is idle. The
mutant differs in three cases. At an even bin of word w the design requests
word w + 2 and the mutant requests nothing. At the odd bin the mutant requests
the same word w + 2, one cycle later, and in a first shot both request only
where ``read_wraps`` holds. In an idle cycle with the region clock running the
mutant reads word 2 (bank 2, address 0). A bank is written in the cycle after
an odd bin, which holds no mutant read except the idle read of bank 2 after bin
16,383, when bank 3 is written, so no bank gets a read and a write request in
one cycle. A capture flop copies its macro output in every cycle, and that
output changes only after a read of the same bank. A read reaches the capture
flop three cycles after its request, so the mutant's read of word w + 2 is
there in the cycle of its even bin, four cycles after the even bin of word w.
The next read of that bank, for word w + 6, comes long after both bins of word
w + 2. Words 0 and 1 of the next pass are requested at bins 16,381 and 16,383
and are ready by the bins that use them, because a pass starts one cycle after
the last bin at the earliest. The idle reads of word 2 are followed by the read
at bin 1 of the next pass, so none of them is used. ``trace_value``,
``corr_data`` and every output are therefore unchanged.

Mutants 12, 19, 96, 98 and 101. The checker finds each one different at the
pins of the bank that it changes and, with the macros taken as their behaviour,
at an access or the write data of that bank's array. The checker admits every
input sequence, and each of these differences needs one that breaks a rule of
the Specification, section 14.3, as the table of section 8.5 lists. The trace
of mutant 12, for example, changes ``acq_init`` and ``acq_code`` within a run of
bins and raises ``dec_start`` while bins arrive, and only then does a word
written through to the read data reach a later write of the bank. No compare
under those rules was run, because a pass of 16,384 bins lies far beyond a
search from reset, so the proofs of section 8.5 remain the answer for these
five mutants.

7 Results
=========

The table below gives the results of the twelve runs in the sign-off
command's Verilator build (``--binary --timing``) with the kit's simulation
models, from the top's whole sign-off run of release 1.0 (run r16), one run
after another on one core. The same runs pass on the synthesized and the
final netlists in that run's gate-level check, and the probe bench's headroom
and workload runs pass as its extra bench.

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

Coverage is 99.6% of lines and 99.1% of branches by the sign-off bench alone,
and the mutants caught are 27 of 30 in the main draw and 20 of 20 in the
control draw (run r15; the release bars count the sign-off bench alone). The
whole sign-off runs of release 1.1 (runs r17 and r18), whose netlists hold the
spare cells, passed every run of the bench on RTL and netlists with the same
coverage and mutant figures.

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
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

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
|                | last pass is whole.                                  |              |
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
| ``scan_en`` high       | hollow       | The scan flops shift their chains, and the   |
|                        |              | slice is defined again only from the core    |
|                        |              | reset that follows. The next first shot then |
|                        |              | rewrites every bank word. The scan shift has |
|                        |              | its own script.                              |
+------------------------+--------------+----------------------------------------------+
| Bank reads that no     | unreachable  | Equivalent under the rules of the            |
| used word sees         |              | Specification, section 14, as argued in      |
| (mutants 12, 19, 24,   |              | section 8.5. The checker proves 24, and 105  |
| 96, 98, 101 and 105)   |              | with a macro model (section 6.4).            |
+------------------------+--------------+----------------------------------------------+
| ``test_mode`` high,    | hollow       | No meaning in the functional mode.           |
| ``scan_out``           |              |                                              |
+------------------------+--------------+----------------------------------------------+
| Inputs outside the     | hollow       | No defined result, for example a gap inside  |
| rules of the           |              | a shot or ``dec_start`` during a pass.       |
| Specification, section |              |                                              |
| 14.3                   |              |                                              |
+------------------------+--------------+----------------------------------------------+
| Other clock periods    | real gap     | The runs use the nominal period only.        |
+------------------------+--------------+----------------------------------------------+

8.4 Results
-----------

The runs gave the results below in the sign-off command's Verilator build. Each
run also passes in the four-state simulator.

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

The sign-off command's checks of the slice level gave the results below. The
second draw of mutants was taken with another seed.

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

Seven mutants of ``dtsp_accumulator`` in the default draw pass every run. Each
of them changes only when a bank is read or what the macro output shows, and
the proofs below show that no input sequence within the rules of the
Specification, section 14, lets the change reach ``corr_valid`` or
``corr_data``. They are therefore equivalent under the specification, and no
run is added for them. The sign-off command's own proof admits any input and
cuts the macros out, so it finds each of them different and counts them as
survivors. Both draws stay above their bars with 27 of 30 and 16 of 20 caught.

The mutants are listed below with the rule that an input sequence must break
before the change can show.

+--------+---------+--------------------------------------+-------------------------------+
| Mutant | Draw    | Change                               | Shows only with               |
+========+=========+======================================+===============================+
| 12     | all     | ``bank_read_enable`` of one bank     | ``acq_init`` falling within a |
|        |         | stuck at 1                           | shot                          |
+--------+---------+--------------------------------------+-------------------------------+
| 19     | all     | bank 0 read where no read is         | ``acq_init`` falling within a |
|        |         | requested                            | shot                          |
+--------+---------+--------------------------------------+-------------------------------+
| 24     | all     | ``~scan_en`` stuck at 1 in one       | ``scan_en`` high during a     |
|        |         | bank's ``macro_enable``              | pass                          |
+--------+---------+--------------------------------------+-------------------------------+
| 96     | control | ``read_request`` no longer held off  | ``acq_init`` falling within a |
|        |         | in a first shot                      | shot                          |
+--------+---------+--------------------------------------+-------------------------------+
| 98     | control | ``read_request`` on odd bins too     | ``acq_init`` changing within  |
|        |         |                                      | a word, or ``scan_en`` high   |
|        |         |                                      | during a pass                 |
+--------+---------+--------------------------------------+-------------------------------+
| 101    | control | bank 2 read where no read is         | ``acq_init`` falling within a |
|        |         | requested                            | shot                          |
+--------+---------+--------------------------------------+-------------------------------+
| 105    | control | ``macro_enable`` of one bank stuck   | ``scan_en`` high during a     |
|        |         | at 1                                 | pass                          |
+--------+---------+--------------------------------------+-------------------------------+

The mutant list numbers ``bank_read_enable`` and ``macro_enable`` from the
other end of the array, so mutants 12 and 105 act on ``u_bank_3`` and mutant 24
on ``u_bank_1``. The proofs hold for any bank.

Every flop and bank of the slice runs on the regional clock, so a stall removes
edges and changes nothing else (section 14.2), and the proofs count enabled
edges only. For a word w in bank b, with edge 0 the enabled edge that registers
the even bin of w at the slice input, the design serves the bank as follows.

+-------+--------------------------------------------------------------------+
| Edge  | Bank b                                                             |
+=======+====================================================================+
| -2    | Reads word w, requested by the even bin of word w - 2.             |
+-------+--------------------------------------------------------------------+
| -1    | Its capture flop takes word w.                                     |
+-------+--------------------------------------------------------------------+
| 0, 1  | Bins 2w and 2w + 1 take word w from the capture flop in the cycles |
|       | after these edges.                                                 |
+-------+--------------------------------------------------------------------+
| 4     | Word w is written.                                                 |
+-------+--------------------------------------------------------------------+
| 6, 7  | Word w + 4 is read, and the capture flop takes it.                 |
+-------+--------------------------------------------------------------------+

Five facts follow from this schedule, the RTL and the rules of section 14.3.
Near the end and the start of a pass, edges are counted from the edge that
registers bin 0 of that pass.

1. A captured word is used only in the cycles after edges 0 and 1 of its word.
   The read that feeds it falls at edge -2, and no write to that bank falls
   between the two, because the bank's writes come at edge 4 of each of its
   words.
2. The last two words of a pass read words 0 and 1 at edges 16,382 and 16,384,
   after the last writes to banks 0 and 1 at edges 16,380 and 16,382. Banks 0
   and 1 see no other operation until the next pass writes words 0 and 1 at its
   edges 4 and 6. Shots are at least 379 cycles apart and ``dec_start`` comes at
   least 8 cycles after the last bin, so every pass finds words 0 and 1 in
   those capture flops.
3. Banks 2 and 3 are first read in a pass at edges 2 and 4 and first used after
   edges 4 and 6. What their capture flops hold between passes is never used.
4. A stored bin reaches the ports only through the sum of a shot without
   ``acq_init`` and through ``trace_value`` during decode. A shot with
   ``acq_init`` stores its own bin values whatever word it is given, and decode
   writes zero.
5. A core reset clears the stream position, the pending write and the bank
   enables, and leaves the banks and the capture flops as they are. The next own
   shot then carries ``acq_init`` (section 14.3). A decode before that shot
   reads bins that section 14.6 leaves undefined, so its outputs are free.

Mutants 24 and 105. With ``scan_en`` low, the mutated expression of mutant 24
has the value of the original. Mutant 105 holds ``A_MEN`` high, but ``A_WEN``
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
capture flops, but section 14.6 leaves those bins undefined.

Mutant 98. The read request on odd bins repeats each read one edge later, at
edge -1, with the same address. By fact 1 no write to that bank falls between
the two reads, and the added request never meets a write, because a write hit
comes in the cycle after an odd bin and never with one. The macro therefore
returns the same word again, and its output, the capture flop and all that
follows are unchanged at every edge. In a shot with ``acq_init`` the odd bins
request nothing, except in the last two words, where they repeat the priming
reads.

Mutant 96. A shot with ``acq_init`` now reads like any later shot, at the same
edges. These reads change only capture flops whose words the shot does not use
(fact 4). After the shot, the priming reads set banks 0 and 1 alike in both
designs, and banks 2 and 3 are read again before their first use (fact 3).

Mutant 12. One bank's ``A_REN`` is held high. The macro acts only with
``A_MEN`` high, so only the bank's writes change. The behavioural model of the
macro puts the written word on ``A_DOUT`` when ``A_REN`` is high during a
write, and writes the array as before. The bank's capture flop thus takes the
written word at edges 5 and 6 of a word and the next read at edge 7, and fact 1
places no use of the bank in the cycles after edges 5 and 6. After the bank's
last write in a pass, the next read is a priming read for banks 0 and 1
(fact 2), or a read at edge 2 or 4 of the next pass for banks 2 and 3 (fact 3).
A reset in between leads to fact 5, and a shot with ``acq_init`` uses no
captured word (fact 4).

Mutants 19 and 101. With the request inverted, bank 0 (or bank 2) is read in
every cycle in which ``read_word`` points at it and no read is requested. In a
shot or a decode this is the odd bin after the even bin that should have read
it, so the read falls at edge -1 and the capture flop takes the word at edge 0,
in time for bin 2w. The capture flop differs only in the cycle after edge -1,
when bin 2w - 1 uses the bank before it. For bank 0 the priming read of word 0
moves to edge 16,383, still after the write at edge 16,380. In a shot with
``acq_init`` the bank is also read at both bins of every word whose read-ahead
points at it, and those captures are not used (fact 4). While the stream is
idle its position is 0, after every whole pass and every reset, so
``read_word`` is word 2. Bank 0 is then never read, and bank 2 reads word 2
again at every idle enabled edge. Word 2 is not written between its write at
edge 8 of one pass and the next pass, which reads it again at edge 3 before its
first use after edge 4. No added read meets a write to the same bank. A write
hit comes either in the cycle after an odd bin, where ``read_word`` points
three words past the written one, or in the idle cycle after the last bin,
where the write goes to bank 3 and the read to bank 2.

Within the rules, every word that a sum or ``trace_value`` takes is therefore
the same in each of the seven mutants as in the original, and so are every
bank write and every output at every enabled edge. These are proofs by
argument over the RTL and the specification. The equivalence checker proves
mutant 24, and mutant 105 with the macros taken as their behaviour, in the
functional mode (section 6.4). For the other five no compare under the rules
was run, because a pass of 16,384 bins lies far beyond a search from reset.


9 FLOOR_USED
============

Release 1.2 adds STATUS.FLOOR_USED (Melfort-DTSP Interface, sections 6.2 and
6.3). Its RTL and bench change is the patch in ``eco/``, and the runs below
are those of the patched copy that ``make eco-source`` writes. They were
written from the interface, not from the patched RTL.

9.1 Runs
--------

The bench's model of the sticky bits sets FLOOR_USED at each START that it
expects to start a measurement at or below the floor and clears it with bit 12
of a STATUS write, so every run checks the bit wherever it reads STATUS. The
sign-off command allows twelve runs, so the FLOOR_USED cases follow the period
run's own cases in the same run. ``+test=floor_used`` selects them alone. The
cases are listed below.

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
file's own bench (``tb/dtsp_tb_regfile.sv`` of the patch, ``make
eco-regfile-bench``) therefore drives the set inputs of FLOOR_USED, DONE and
PROFILE_CUT into each edge from three before to two after the edge of a STATUS
write that clears all three, and each bit must stay set from the clearing edge
on. It runs on the patched RTL alone.

9.2 Results and mutants
-----------------------

Every run of the patched bench passed in sign-off's Verilator build on the
patched RTL and in its gate-level check on the synthesized and final netlists
of the change (run r19). On the unpatched RTL every run fails at its first
STATUS read after a START at or below the floor, and ``+test=floor_used`` with
22 errors. ``make eco-mutants`` applies twelve mutants of the new logic
(``tests/cases/eco_mutants``) and needs each to be caught. Eleven are caught:
the floor comparison strict, inverted for the flag or for both uses, the delay
left out of the flag's floor or of both, the clear from bit 11 or dropped, the
flag reset to 1, read at bit 13 or not read, all by the period and floor_used
runs, and the set losing to a clear in one edge by the register file's bench
alone. The twelfth, the set taken from START without the idle phase, is
equivalent, because START rises only in the cycle after a START that found
BUSY low.
