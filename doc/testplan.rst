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
(``--binary --timing``) and compiles in the simulator of the tools page.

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

+--------------+-----------------------------+------------------+
| Clock        | Period                      | First rising edge|
+==============+=============================+==================+
| ``clk_core`` | ``+period_ns``, 11.764 ns   | 5.882 ns         |
|              | by default                  |                  |
+--------------+-----------------------------+------------------+
| ``clk_host`` | 20 ns                       | 3.001 ns         |
+--------------+-----------------------------+------------------+
| ``clk_ring`` | 40 ns                       | 7.003 ns         |
+--------------+-----------------------------+------------------+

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
|              |                   | one above the floor, three shots, core reset.      |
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
|              |                   | idle.                                              |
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

+----------------------------------------+------------------+------------------------------------------------+
| Item                                   | Judgement        | Reason                                         |
+========================================+==================+================================================+
| SHOT_GROUPS above 2 and up to 8,192,   | real gap         | One group takes 67,000 cycles, and the runs    |
| full 16,384-term bin sums              |                  | must stay within 40 s together. The clamp      |
|                                        |                  | above 8,192 is not seen.                       |
+----------------------------------------+------------------+------------------------------------------------+
| SHOT_PERIOD far above the floor        | real gap         | Same time limit. The longest run period is     |
|                                        |                  | 20,000 cycles.                                 |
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
| after a ring reset, 1 to 3 ring edges  |                  | side of each window are checked.               |
| after a core reset, host reset between |                  |                                                |
| the final bin and the first word       |                  |                                                |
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
+----------------------------------------+------------------+------------------------------------------------+
| Other clock ratios                     | real gap         | The runs use the nominal periods only.         |
+----------------------------------------+------------------+------------------------------------------------+
| Senders that break the ring rules      | hollow           | No defined result.                             |
+----------------------------------------+------------------+------------------------------------------------+

7 Results
=========

The table below gives the results of the twelve runs in the sign-off
command's Verilator build (``--binary --timing``) with the kit's simulation
models, from the top's whole sign-off run r14, one run after another on one
core. The same runs pass on the synthesized and the final netlists in that
run's gate-level check.

+--------------+---------+------------+-----------+
| Run          | Result  | Simulated  | Wall time |
+==============+=========+============+===========+
| workload     | PASS    | 2 ms       | 1.5 s     |
+--------------+---------+------------+-----------+
| reflectors   | PASS    | 1 ms       | 0.8 s     |
+--------------+---------+------------+-----------+
| offsets      | PASS    | 1 ms       | 1.0 s     |
+--------------+---------+------------+-----------+
| limits       | PASS    | 1 ms       | 0.6 s     |
+--------------+---------+------------+-----------+
| first_shot   | PASS    | 2 ms       | 0.7 s     |
+--------------+---------+------------+-----------+
| period       | PASS    | 1 ms       | 0.8 s     |
+--------------+---------+------------+-----------+
| stall        | PASS    | 2 ms       | 1.4 s     |
+--------------+---------+------------+-----------+
| resets       | PASS    | 4 ms       | 2.1 s     |
+--------------+---------+------------+-----------+
| reset_sweep  | PASS    | 11 ms      | 7.8 s     |
+--------------+---------+------------+-----------+
| settings     | PASS    | 3 ms       | 1.4 s     |
+--------------+---------+------------+-----------+
| ring         | PASS    | 0.46 ms    | 0.4 s     |
+--------------+---------+------------+-----------+
| retention    | PASS    | 4 ms       | 3.4 s     |
+--------------+---------+------------+-----------+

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
| ``scan_en`` blocking   | hollow       | Every measurement's first shot rewrites the  |
| the banks (mutant 24)  |              | banks, so their contents during a shift      |
|                        |              | never reach a port. The scan shift has its   |
|                        |              | own script.                                  |
+------------------------+--------------+----------------------------------------------+
| Bank reads that no bin | unreachable  | An extra read, a read one cycle later, reads |
| uses (mutants 12, 19,  |              | while idle, an enable without a read or      |
| 96, 98, 101 and 105)   |              | write, and write-through on a write all      |
|                        |              | leave the captured word that the next bin    |
|                        |              | uses unchanged.                              |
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
