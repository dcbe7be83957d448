..
   ===========================================================================
   plan.rst    Melfort-DTSP specification, floorplan and clocking
   ===========================================================================

==========================
Melfort-DTSP Specification
==========================

Melfort-DTSP is the trace processor of a Raman distributed temperature sensing
interrogator for 20 km of fiber. It fires the laser with the codes of a Golay
complementary pair, accumulates the anti-Stokes and Stokes returns of up to
16,384 shots per slice, decodes each trace with a fast Golay correlator and
sends one 16-bit temperature for each range bin to the host. The block is
built on IHP SG13G2 as one hard block in a 4.5:1 strip between the analog front
end (north) and the host subsystem (south). One layout serves two speed grades,
with the core clock at 85 MHz and bins of 1.2 m, or at 100 MHz and bins of
1.0 m (section 15). A derivative with 8,192 bins for fiber up to 10 km,
``dtsp8k``, is built from the same source tree (section 18).

The design has two levels. The slice (``dtsp_slice``) holds the four
accumulation banks and the correlator of one channel and one code. It is
hardened once and placed four times. The top (``dtsp_top``) holds the four
slices, the input conditioner, the shot sequencer, the register ring node, the
solve unit with its two offset macros and the host output. The code length L is
the parameter ``CODE_LENGTH``, 64 by default. The fast correlator needs a power
of two, so 32 is the only other legal value, and both lengths decode one bin per
clock.

Figures marked "estimate" rest on the planned cell counts and on the kit's
library data. The trial placement and the first routed layout replace them, and
the run records hold the measured values. The ports, the register ring and the
behaviour seen from outside the block are specified in the Melfort-DTSP
Interface.


1 Units and conventions
=======================

Cycle counts are in ``clk_core`` cycles unless another clock is named. A cycle
is 11.764 ns at the 85 MHz grade and 10.0 ns at the 100 MHz grade. The units
below are used throughout.

+----------------+----------------------------------------------------------------+
| Unit           | Definition                                                     |
+================+================================================================+
| bin            | One ``clk_core`` cycle of round trip in the fiber, about 1.2   |
|                | m at 85 MHz and 1.0 m at 100 MHz. A bin takes two 14-bit       |
|                | samples per channel from the converter (170 or 200 MS/s).      |
+----------------+----------------------------------------------------------------+
| shot           | One laser trigger and the 16,384 bins that follow it.          |
+----------------+----------------------------------------------------------------+
| group          | Four shots in the order A, A', B, B'.                          |
+----------------+----------------------------------------------------------------+
| profile        | 16,384 bins (19.66 km at 85 MHz, 16.4 km at 100 MHz) with one  |
|                | temperature each, sent as 8,192 host words.                    |
+----------------+----------------------------------------------------------------+
| bank word      | 64 bits of an accumulation bank, two 32-bit bins.              |
+----------------+----------------------------------------------------------------+
| offset word    | 64 bits of an offset macro, four 16-bit offsets.               |
+----------------+----------------------------------------------------------------+
| host word      | 32 bits on the host stream, two 16-bit temperatures.           |
+----------------+----------------------------------------------------------------+
| log2 unit      | A base-2 logarithm. Fixed-point values state their fraction    |
|                | bits.                                                          |
+----------------+----------------------------------------------------------------+

The edges of the acquisition path are numbered from the edge that registers a
bin's ADC words at the input register (edge 0). A latency of k cycles means that
the result is registered, or written, at edge k. Inside a slice only the edges
at which its regional clock runs count (enabled edges).


2 Data flow
===========

Samples enter on the north edge at the west end of the strip, the bins travel
east to the slices, and the correlations travel back west to the solve unit. The
temperatures leave on the south edge. The units are listed below in the order of
the data flow.

+----------------------+---------+------------------------------------+------------------+
| Unit                 | Level   | Function                           | Clock region     |
+======================+=========+====================================+==================+
| ``dtsp_conditioner`` | top     | Registers two samples per channel, | local gate       |
|                      |         | subtracts the dark level and adds  |                  |
|                      |         | each pair into one signed 16-bit   |                  |
|                      |         | bin per channel.                   |                  |
+----------------------+---------+------------------------------------+------------------+
| ``dtsp_sequencer``   | top     | Shot timing, ``laser_trig`` and    | local gate for   |
|                      |         | ``laser_code``, bin windows,       | the counters,    |
|                      |         | phases and region enables.         | ungated for the  |
|                      |         |                                    | region enables,  |
|                      |         |                                    | stall flag and   |
|                      |         |                                    | laser flops      |
+----------------------+---------+------------------------------------+------------------+
| ``dtsp_accumulator`` | slice   | Read-modify-write of 32-bit bins   | slice region     |
|                      |         | in four banks, read and clear      |                  |
|                      |         | during decode.                     |                  |
+----------------------+---------+------------------------------------+------------------+
| ``dtsp_golay_corr``  | slice   | N add-subtract stages with delay   | local gate below |
|                      |         | lines of L/2 down to 1 words (N =  | the slice region |
|                      |         | log2 L).                           |                  |
+----------------------+---------+------------------------------------+------------------+
| ``dtsp_solve``       | top     | Channel sums, log ratio,           | solve region     |
|                      |         | attenuation and offset terms,      |                  |
|                      |         | division and packing.              |                  |
+----------------------+---------+------------------------------------+------------------+
| ``dtsp_cal_store``   | top     | Two offset macros, loaded over the | solve region     |
|                      |         | ring and read during decode.       |                  |
+----------------------+---------+------------------------------------+------------------+
| ``dtsp_host_out``    | top     | Asynchronous FIFO, host port,      | solve region,    |
|                      |         | stall flag and profile events.     | ungated,         |
|                      |         |                                    | ``clk_host``     |
+----------------------+---------+------------------------------------+------------------+
| ``dtsp_ring_node``   | top     | Receives, forwards and answers     | ``clk_ring``     |
|                      |         | ring packets, and passes accesses  |                  |
|                      |         | to the register file through a     |                  |
|                      |         | request and acknowledge handshake. |                  |
+----------------------+---------+------------------------------------+------------------+
| ``dtsp_regfile``     | top     | Registers, working copies, status  | local gate       |
|                      |         | and offset access.                 |                  |
+----------------------+---------+------------------------------------+------------------+

Each slice takes one channel and one code, as given below. The code comes from
the static input ``code_sel``, which is tied at the top, so that the four
instances share one layout.

+---------------+--------------+----------------+--------------+----------------+
| Instance      | Channel      | Code           | Adds on      | Subtracts on   |
|               |              | (code_sel)     |              |                |
+===============+==============+================+==============+================+
| ``u_slice_0`` | anti-Stokes  | A (0)          | A            | A'             |
+---------------+--------------+----------------+--------------+----------------+
| ``u_slice_1`` | anti-Stokes  | B (1)          | B            | B'             |
+---------------+--------------+----------------+--------------+----------------+
| ``u_slice_2`` | Stokes       | A (0)          | A            | A'             |
+---------------+--------------+----------------+--------------+----------------+
| ``u_slice_3`` | Stokes       | B (1)          | B            | B'             |
+---------------+--------------+----------------+--------------+----------------+

Kit cells and macros appear only inside four wrappers: ``dtsp_sram_2048x64``,
``dtsp_clock_gate``, ``dtsp_sync`` and ``dtsp_reset_sync``.


3 Operation
===========

3.1 Measurement phases
----------------------

A measurement is started by a write of START over the register ring. The
settings are then copied into working copies, and the block passes through two
phases. In ACQUIRE the sequencer fires 4 x G shots, where G is SHOT_GROUPS
clamped to 1 to 8,192. In DECODE the slices stream their traces through the
correlators, and the solve unit turns them into one profile on the host stream.
BUSY covers both phases and clears when the profile's last word has been written
into the host FIFO. A write to a setting during a measurement therefore takes
effect with the next START.

3.2 Shots and codes
-------------------

Each shot pulses ``laser_trig`` for one cycle and sends the L code bits on
``laser_code`` in the L cycles that follow, inverted for a complement shot.
Because the laser is unipolar, a code shot minus its complement shot gives the
bipolar code of +1 and -1 chips. Shots follow one another at the effective
period of section 7. The exact port timing and the code bits are given in the
Melfort-DTSP Interface, section 3.

3.3 Bins
--------

Bin b of a shot (b = 0 to 16,383) is formed from the two ADC words that are
present TD + b cycles after the trigger cycle, where TD is TRIG_DELAY. The
conditioner forms ``(s0 - DARK) + (s1 - DARK)`` for each channel, which fits a
signed 16-bit value without saturation. Transport flops at each slice entry then
drive the bin, the shot's code and the complement and first-shot flags into the
slice. ADC words outside the bin windows are ignored.

3.4 Accumulation
----------------

A slice acts only on the shots of its own code. The first such shot of a
measurement (shot A or B of group 0) writes its bins without reading, which
keeps power-up contents and earlier measurements out of the sums. Later code
shots add their bins and complement shots subtract them. The background and the
dark level cancel between a shot and its complement, and after G groups bin b
holds ``G * sum_k a[k] * h(b - k)`` plus noise, where ``a[k]`` is the chip (+1
or -1) of code bit k and ``h`` is the channel's response per bin. Only the two
slices of the current code are clocked during a shot.

3.5 Decode
----------

Decode starts 12 cycles after the last shot's final bin has passed the ADC port,
which is more than the 10 cycles that the bin needs to reach its bank. The
sequencer pulses ``dec_start``, which reaches the four slices in the same cycle.
Each slice then reads its bins 0 to 16,383 in order, one per enabled cycle,
writes zero behind each read, and feeds the bins into its correlator followed by
L - 1 zeros. Because the slices start together and stall together, they stay in
lockstep for the whole profile.

The correlator of section 6.2 is cleared at ``dec_start`` to keep an earlier
profile from leaking into the next. Output n is the correlation of the trace
with the slice's code at bin ``z = n - (L - 1)``, and the solve unit drops the
first L - 1 outputs of each profile. The autocorrelations of a Golay pair add to
2L at zero shift and to zero elsewhere. For a noiseless trace the two
correlations of one channel therefore add to ``2 * L * G * h(z)``. This holds
for ``z <= 16384 - L``. Above that bin the decode lacks the returns beyond the
last stored bin, and such bins are sent as invalid.

3.6 Solve
---------

For each bin the solve unit forms the channel sums AS and S, the log ratio
``R = log2 AS - log2 S``, the attenuation term ``ATTEN * z`` and the offset
``OFFSET(z)`` from the offset macros. It then computes ``D = O + A - R`` and
``T = GAMMA / D``. Bins that cannot be decoded exactly or solved get the invalid
code 0xFFFF. Section 6.3 gives the bit-exact arithmetic and the invalid cases.

3.7 Host stream
---------------

Two temperatures are packed into each 32-bit word (Melfort-DTSP Interface,
section 4.2). The words pass through a 16-word asynchronous FIFO into ``clk_host`` and leave
on a valid/ready stream, with ``host_last`` on the 8,192nd word. Decode yields
one temperature per clock. At 85 MHz that is 42.5 M words/s against the
50 M words/s that the host port can take, so the FIFO stays almost empty in
normal operation. At 100 MHz it is 50 M words/s, exactly the port's rate
(section 13). Backpressure from the host stalls the decode without loss
(section 8).


4 Memories
==========

4.1 Macros
----------

The block uses 18 single-port ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` macros of
784.48 x 626.70 um, with all pins on one long edge. Sixteen are accumulation
banks, four in each slice, and two are offset tables in the top (``u_offset_0``
and ``u_offset_1``). Each macro is instantiated through ``dtsp_sram_2048x64``,
with A_DLY tied high, the bit mask all ones and the BIST inputs tied low. Read
data appears after the clock edge and holds until the next access of that
macro. It is captured in flops placed at the macro pins, with an enable
multiplexer as the only logic in front of them, because the access time of
9.0 ns at the slow corner is close to a whole cycle. The capture flops load only
at the second edge after the macro's read edge, and the macro takes no access at
the edge between, so every read has two cycles at both grades (section 15.3).

4.2 Bank mapping
----------------

Bin b lives in bank word ``w = b >> 1``, the even bin in bits 31:0 and the odd
bin in bits 63:32. Word w lies in bank ``w[1:0]`` at address ``w >> 2`` (11
bits). Consecutive words rotate over the four banks, as the first rows below
show. A pass thus visits each bank once in 8 cycles.

+----------------+----------+----------+------------+
| Bins           | Word     | Bank     | Address    |
+================+==========+==========+============+
| 0, 1           | 0        | 0        | 0          |
+----------------+----------+----------+------------+
| 2, 3           | 1        | 1        | 0          |
+----------------+----------+----------+------------+
| 4, 5           | 2        | 2        | 0          |
+----------------+----------+----------+------------+
| 6, 7           | 3        | 3        | 0          |
+----------------+----------+----------+------------+
| 8, 9           | 4        | 0        | 1          |
+----------------+----------+----------+------------+
| 16382, 16383   | 8191     | 3        | 2047       |
+----------------+----------+----------+------------+

Each bin is a 32-bit two's complement sum. Its range is derived in
section 6.1.

4.3 Read-ahead
--------------

A pass, either a shot or the decode, streams the words 0 to 8,191 in order with
one bin per cycle and therefore one word per two cycles. With the even bin of
word w the accumulator issues the read of word w + 2, whose bank enable and
address are registered at the next edge. The macro reads one edge later, and its
capture flops load the word at the second edge after that, in the cycle in which
the even bin of word w + 2 needs it. The access time is never in series with
the adder, and the schedule has no cycle to spare (section 15.3). The reads
issued by the last two words of a pass wrap to words 0 and 1 and prime the next
pass. The capture flops load only after a read of their bank, and the macro
holds its output until its next access. The primed words therefore survive
while the slice is gated off between its shots.

The even bin waits one cycle for its odd partner, and the whole word is written
back two edges after the odd bin. Within its 8-cycle turn a bank takes its read
and its write in different cycles, so its single port never sees both at once,
and it takes no access in the cycle after its read.
The first shot of a slice's code issues only the two priming reads. During
decode each word is written with zero behind its read.

4.4 Offset tables
-----------------

The offset of bin z is the 16-bit lane ``z & 3`` (lane 0 in bits 15:0) of offset
word ``z >> 2``. Word w lies in macro ``w >> 11`` at address ``w & 2047``.
``u_offset_0`` thus holds bins 0 to 8,191 and ``u_offset_1`` bins 8,192 to
16,383. During decode, an offset word is read in the cycle in which the solve
unit accepts its first bin, and its capture flops load it at the second edge
after the macro's read edge, in time for stage 4 of that bin. A ring read of an
offset word passes the states READ, SETTLE and CAPTURE of the offset store, so
that its capture also falls at the second edge after the read. The tables are
written over the ring only while no profile is in
progress, and the solve region's clock is held on while such an access is
pending, to make sure that the write reaches a clocked macro.


5 Pipeline depths
=================

5.1 Acquisition path
--------------------

The specification bounds the path from the ADC port to the bank write at 10
cycles, because the sequencer times the region enables to it. The planned stages
of the odd bin of a word are given below. The even bin reaches the sum register
one edge earlier and is written with its partner, which costs it one cycle more.

+--------+------------------------------------------+--------------------+
| Edge   | Stage                                    | Unit               |
+========+==========================================+====================+
| 0      | ADC input register                       | conditioner        |
+--------+------------------------------------------+--------------------+
| 1      | dark subtraction                         | conditioner        |
+--------+------------------------------------------+--------------------+
| 2      | pair sum                                 | conditioner        |
+--------+------------------------------------------+--------------------+
| 3      | transport flop at the slice entry        | top                |
+--------+------------------------------------------+--------------------+
| 4      | slice input register                     | slice              |
+--------+------------------------------------------+--------------------+
| 5      | sum register (stored word plus or minus  | accumulator        |
|        | bin)                                     |                    |
+--------+------------------------------------------+--------------------+
| 6      | bank address, data and write enable      | accumulator        |
+--------+------------------------------------------+--------------------+
| 7      | bank write                               | macro              |
+--------+------------------------------------------+--------------------+

The odd bin is written at edge 7 and the even bin 8 cycles after its own edge 0,
which leaves 2 cycles of margin. The top uses edges 0 to 3, which leaves the
slice at most 6 edges from its input register to the bank write. It uses 4.

5.2 Decode path
---------------

The planned decode pipeline is listed below (estimate). The sum is the profile
latency, counted from the last shot's final bin at the ADC port to the host's
acceptance of the profile's last word. Release 2.0 adds no stage to it, and
only the crossing into ``clk_host`` takes about one core cycle more at 100 MHz.

+------------------------------------------------------+----------------+----------------+
| Segment                                              | 85 MHz         | 100 MHz        |
|                                                      | (cycles)       | (cycles)       |
+======================================================+================+================+
| final bin at the ADC port to ``dec_start``           | 13             | 13             |
+------------------------------------------------------+----------------+----------------+
| ``dec_start`` to the first bin leaving the bank      | 3              | 3              |
| capture                                              |                |                |
+------------------------------------------------------+----------------+----------------+
| correlator stages (L = 64)                           | 6              | 6              |
+------------------------------------------------------+----------------+----------------+
| transport flop in the solve region                   | 1              | 1              |
+------------------------------------------------------+----------------+----------------+
| solve pipeline and packing, to the FIFO write        | 16             | 16             |
+------------------------------------------------------+----------------+----------------+
| FIFO crossing and host output register (4            | 7              | 8              |
| ``clk_host`` cycles)                                 |                |                |
+------------------------------------------------------+----------------+----------------+
| bins and flush, 16,384 + L - 1                       | 16,447         | 16,447         |
+------------------------------------------------------+----------------+----------------+
| total                                                | 16,493         | 16,494         |
+------------------------------------------------------+----------------+----------------+

The total is about 16,500 cycles against the limit of 17,000, a margin of
roughly 500 cycles. It assumes no stall. The sustained workload run of the
testbench measures the figure, and fails above 17,000 cycles. It measured
16,491 cycles at 85 MHz on release 1.1 (run r17), which release 1.2 keeps.
At 100 MHz the figure of 16,494 cycles is an estimate.


6 Widths and number formats
===========================

6.1 Accumulation
----------------

A sample and a dark level both lie in 0 to 16,383. ``s - DARK`` therefore needs
15 bits, and the bin value ``(s0 - DARK) + (s1 - DARK)`` lies in -32,766 to
32,766, which fits 16 bits. A slice sums at most 16,384 such terms (8,192 groups
with a code shot and a complement shot each). The sum is bounded by
``16,384 x 32,766 = 536,838,144``, which is less than 2^29 and fits a signed
30-bit value. The bins are stored as 32 bits because two of them fill a 64-bit
bank word exactly, which leaves two bits of headroom.

6.2 Correlator
--------------

The input ``r(n)`` is the stored trace, bins 0 to 16,383, followed by L - 1
zeros. With ``x0 = y0 = r`` each stage s = 1 to N has the delay
``Ds = L >> s`` (32, 16, 8, 4, 2 and 1 for L = 64) and computes::

    xs(n) = x(s-1)(n - Ds) + y(s-1)(n)
    ys(n) = x(s-1)(n - Ds) - y(s-1)(n)

Delayed values before the first input are zero. The code A slices output xN and
the code B slices yN. A sum or difference of two k-bit values needs k + 1 bits,
so stage s takes 32 + s - 1 bits and gives 32 + s. The output is therefore
38 bits wide for L = 64 and 37 bits for L = 32. The true range is smaller
(the sums need 30 bits and the correlation grows them by at most the factor L,
which gives 36 bits for L = 64), and the two spare bits are the headroom of the
stored bin. The delay line of stage s holds Ds words of
32 + s - 1 bits, which adds up to::

    L = 64:  32x32 + 16x33 + 8x34 + 4x35 + 2x36 + 1x37 = 2,073 flops
    L = 32:  16x32 +  8x33 + 4x34 + 2x35 + 1x36         = 1,018 flops

The delay lines are cleared by reset and at ``dec_start``.

6.3 Solve arithmetic
--------------------

The solve unit is bit-exact to the steps below, for each correlator output n
with ``n >= L - 1`` and its bin ``z = n - (L - 1)``:

1. ``AS = c0 + c1`` and ``S = c2 + c3``, signed 39 bits, where ci is
   ``corr_data`` of ``u_slice_i`` for the same n. Two 38-bit values need 39
   bits.
2. For ``x >= 1`` of up to 39 bits, ``e = floor(log2 x)`` (0 to 38),
   ``m = x << (38 - e)`` (39 bits, bit 38 set), ``f = m[37:22]``,
   ``i = f[15:10]`` and ``r = f[9:0]``. With
   ``Ltab[i] = floor(65536 * log2(1 + i/64) + 0.5)`` for i = 0 to 64
   (``Ltab[0] = 0``, ``Ltab[64] = 65536``) the logarithm is
   ``log2fix(x) = (e << 16) + Ltab[i] + (((Ltab[i+1] - Ltab[i]) * r) >> 10)``.
   It is unsigned with 16 fraction bits. Its largest value is below ``39 << 16``
   and fits 22 bits.
3. ``R = log2fix(AS) - log2fix(S)``, signed 23 bits.
4. ``A = (ATTEN * z) >>> 8``, where ATTEN is signed with 24 fraction bits in
   log2 units per bin, z is unsigned and the shift rounds toward minus infinity.
   The product has at most 30 bits, which makes A signed 22 bits with 16
   fraction bits.
5. ``O = OFFSET(z) << 4``, where OFFSET is signed 16 bits with 12 fraction bits.
   O is signed 20 bits with 16 fraction bits.
6. ``D = O + A - R``. Its magnitude is below ``2^19 + 2^21 + 2^22``, which is
   less than 2^23, and D is therefore signed 24 bits with 16 fraction bits.
7. ``T = floor(GAMMA / D)`` with GAMMA unsigned 32 bits.

The result is 0xFFFF when ``AS <= 0``, ``S <= 0``, ``D <= 0``,
``GAMMA >= 0xFFFF * D`` or ``z > 16384 - L``. Otherwise it is T, which then lies
in 0 to 0xFFFE. The quotient needs 16 bits and the division 16 steps. The offset
and attenuation terms are taken from the bin count z, never from n.

6.4 Temperature scale
---------------------

D is the denominator of the Raman ratio equation in log2 units, and the host
sets the unit of T through GAMMA. For T in steps of 2^-q K, GAMMA is
``round(2^(16+q) * gamma / ln 2)``, where gamma is the Raman shift expressed as
a temperature (about 633 K for the 13.2 THz shift of silica). With q = 6 the
step is 1/64 K, the highest valid temperature is 0xFFFE / 64 = 1,023.97 K and
GAMMA is about 3.83 x 10^9, which fits its 32 bits. The block itself does not
depend on the choice.


7 Shot period floor
===================

The sequencer spaces the triggers by the effective period::

    Peff = max(SHOT_PERIOD, TD + 16,667 + L + 32)

The terms of the floor are as follows:

- TD is the delay from the trigger to bin 0. Light of the next shot reaches the
  converter through the instrument's own optics before its own bin 0. The whole
  delay must therefore pass before the next trigger, or that light falls into
  the current window at a large TD.
- 16,667 bins span the 20 km fiber (20,000 m / 1.2 m, rounded up), and the
  far-end returns arrive until bin 16,666.
- L covers the code, whose last bit leaves L cycles after the first and whose
  far-end return ends that much later.
- P = 32 keeps the pipeline behind the port clear. A bin needs at most 10 cycles
  to reach its bank, and a slice's enable stays on for 12 cycles after its last
  bin and comes on 4 cycles before its next first bin. These add up to 26
  cycles, which are rounded up to 32.

With L = 64 the floor is 16,763 cycles (197.2 us at 85 MHz, 167.6 us at
100 MHz) at TD = 0 and 17,786 cycles (209.2 us, 177.9 us) at the largest TD of
1,023. Between the last bin of one shot and the
first bin of the next at least 379 cycles pass without a bin. With its 20 bits,
SHOT_PERIOD allows periods up to 1,048,575 cycles (12.3 ms at 85 MHz). A full
acquisition of 8,192 groups at the floor takes 32,768 x 16,763 cycles, which is
6.5 s at 85 MHz and 5.5 s at 100 MHz.

The floor counts cycles, and the block does not know its grade. At 100 MHz a
bin is 1.0 m, so the 16,667 bins of the floor keep only 16.7 km of fiber clear.
With a longer fiber at that grade, SHOT_PERIOD must be set above the floor by
firmware (Melfort-DTSP Interface, section 6.4).

A START whose copied SHOT_PERIOD is at or below the floor, 0 included, sets the
sticky bit STATUS.FLOOR_USED (Melfort-DTSP Interface, section 6.2), so that
firmware learns when the floor set the profile rate. The sequencer's comparison
of the copied SHOT_PERIOD with the floor gives the set term in the cycle of the
accepted START.


8 Decode stall
==============

8.1 Mechanism
-------------

The FIFO between the solve region and ``clk_host`` holds 16 words and uses Gray
pointers, each brought into the other clock through three flops. Its write side
is clocked by the solve region. A registered, active-low flag ``stall_n`` on the
ungated clock is 0 while the write-side level is at or above the almost-full
level of 12. Each region enable passes through exactly one AND gate with
``stall_n`` ahead of its regional clock gate. The slices, the correlation
transport flops, the solve unit and the FIFO write side therefore freeze at the
same edge and resume at the same edge, and no word is lost or repeated. The
sequencer's decode count advances only in cycles in which the solve enable and
``stall_n`` are both high.

The flag may fall only in DECODE, from ``dec_start`` on. Acquisition is never
stalled, because its bins arrive from the fiber, and the 12 cycles before
``dec_start`` must not stall either, so that the last bins reach the banks and
``dec_start`` meets a running slice. Words left from the previous profile, when
the host is slow, can hold the level at 12 through the next acquisition, which
is why the flag is blocked outside DECODE.

8.2 Almost-full level
---------------------

The write-side level is the write pointer minus the read pointer as seen through
its synchronizer. A read reaches the write side only after the synchronizer, and
the level therefore never reads low. Counted from the edge k at which a write
brings the level to 12, the four places above it are accounted for as follows:

- Flag registers. ``stall_n`` is loaded in the FIFO unit at edge k + 1, and the
  sequencer registers it once more, in DECODE only, at edge k + 2. That second
  flop is the one that feeds the AND gates, so the enables still hold their
  earlier value for edges k + 1 and k + 2. Two more words can be written, and
  the level can reach 14.
- Gate latch. Each regional gate takes its enable through a latch that is open
  while ``clk_core`` is low. The low flag leaves the sequencer's register at
  edge k + 2 and reaches each latch, the farthest about 6.4 mm away, before the
  clock rises again, because each enable path closes in one cycle (section 13).
  The latches therefore block edge k + 3.
- Words in flight. All flops between the solve pipeline and the FIFO memory are
  behind the same gates, and no word moves while they are closed.

The level thus peaks at 14 of 16, and two places are margin, one of them for a
latch that the enable reaches late, the failure found for a flag raised only
when the FIFO is full. Words arrive at most on every second solve edge, so the
stall run sees a peak of 13. The level is not
set lower, because the host side must stay busy while a stall releases. When the
level falls below 12 the FIFO still holds 11 words, 220 ns of host transfers,
while the first new word arrives about 8 ``clk_core`` cycles (94 ns at 85 MHz,
80 ns at 100 MHz) later,
after the read pointer synchronizer, the two flag registers and the gate. An
assertion in ``dtsp_host_out`` checks in each simulation that no write reaches a
full FIFO.


9 Clocks and modes
==================

9.1 Clocks
----------

The three clocks are asynchronous to one another. They are listed below, with
``clk_core`` once for each speed grade. Setup uncertainty is 3% of the period
and hold uncertainty is 50 ps. Setup is timed at the slow corner (1.08 V,
125 C) and hold at the slow and fast corners, with 5% on-chip variation.

+--------------+---------+------------+------------+----------------+------------+--------------------------+
| Clock        | Grade   | Period     | Frequency  | Setup          | Entry      | Domain                   |
|              |         | (ns)       |            | uncertainty    |            |                          |
|              |         |            |            | (ns)           |            |                          |
+==============+=========+============+============+================+============+==========================+
| ``clk_core`` | 85 MHz  | 11.764     | 85 MHz     | 0.353          | west edge, | all datapaths, the ADC   |
|              |         |            |            |                | band       | port and the laser port  |
|              |         |            |            |                | height     |                          |
+--------------+---------+------------+------------+----------------+------------+--------------------------+
| ``clk_core`` | 100 MHz | 10.0       | 100 MHz    | 0.300          | west edge, | all datapaths, the ADC   |
|              |         |            |            |                | band       | port and the laser port  |
|              |         |            |            |                | height     |                          |
+--------------+---------+------------+------------+----------------+------------+--------------------------+
| ``clk_host`` | both    | 20.0       | 50 MHz     | 0.600          | south edge | FIFO read side, host     |
|              |         |            |            |                |            | port                     |
+--------------+---------+------------+------------+----------------+------------+--------------------------+
| ``clk_ring`` | both    | 40.0       | 25 MHz     | 1.200          | south edge | ring node                |
+--------------+---------+------------+------------+----------------+------------+--------------------------+

``clk_core`` is the converter's sample clock divided by two in the chip's clock
block, 170 MS/s at the 85 MHz grade and 200 MS/s at the 100 MHz grade. The ADC
and laser port delays are given against ``clk_core`` and are the same at both
grades.

9.2 Crossings
-------------

All crossings go through ``dtsp_sync`` or the FIFO, as listed below. Each is
bounded to one ``clk_core`` period of data path (11.764 ns or 10.0 ns by grade)
with the clock latency left out, and only its hold check is cut.

+----------------------------+----------------+----------------+----------------------------+
| Signal                     | From           | To             | Scheme                     |
+============================+================+================+============================+
| FIFO write pointer (Gray,  | ``clk_core``   | ``clk_host``   | three flops                |
| 5 bits)                    |                |                |                            |
+----------------------------+----------------+----------------+----------------------------+
| FIFO read pointer (Gray, 5 | ``clk_host``   | ``clk_core``   | three flops                |
| bits)                      |                |                |                            |
+----------------------------+----------------+----------------+----------------------------+
| count of words taken by    | ``clk_host``   | ``clk_core``   | three flops                |
| the host (Gray, 5 bits)    |                |                |                            |
+----------------------------+----------------+----------------+----------------------------+
| FIFO words                 | ``clk_core``   | ``clk_host``   | read behind the            |
|                            |                |                | synchronized write pointer |
+----------------------------+----------------+----------------+----------------------------+
| ring request               | ``clk_ring``   | ``clk_core``   | two flops, address, data   |
|                            |                |                | and direction held while   |
|                            |                |                | the request is high        |
+----------------------------+----------------+----------------+----------------------------+
| ring acknowledge           | ``clk_core``   | ``clk_ring``   | two flops, status and read |
|                            |                |                | data held while the        |
|                            |                |                | acknowledge is high        |
+----------------------------+----------------+----------------+----------------------------+
| core reset                 | ``clk_core``   | ``clk_host``,  | two flops on each side     |
|                            |                | ``clk_ring``   |                            |
+----------------------------+----------------+----------------+----------------------------+
| host reset                 | ``clk_host``   | ``clk_core``   | two flops                  |
+----------------------------+----------------+----------------+----------------------------+
| ring reset                 | ``clk_ring``   | ``clk_core``   | two flops                  |
+----------------------------+----------------+----------------+----------------------------+
| reset ports                | outside        | own domain     | ``dtsp_reset_sync``, two   |
|                            |                |                | flops                      |
+----------------------------+----------------+----------------+----------------------------+
| ``rst_core_n`` for the     | outside        | ``clk_host``   | ``dtsp_reset_sync``        |
| count of taken words       |                |                | (``u_take_reset``), two    |
|                            |                |                | flops                      |
+----------------------------+----------------+----------------+----------------------------+

The pointer synchronizers are one stage longer than the reset synchronizers, so
that a pointer which a reset changed in several bits at once arrives after the
clear that comes with it.

The count of words taken by the host decides PROFILE_CUT after a host reset
(Melfort-DTSP Interface, section 8.2), so a host reset must leave it as it is.
Only the core reset clears it, on both sides at once, and so no reset changes
it while its synchronizer runs. The core side compares it with its own count of
written words four ``clk_core`` cycles after it has seen a host reset. A take
just before the reset reaches the synchronizer within one ``clk_core`` period of
data path, so it is sampled a cycle after the reset is seen and passes the three
stages by then. The written count is taken at the cycle in which the reset is
seen, so a word written after an early release never counts as dropped. The
take count is held in Gray code alone, with no binary copy. A host reset clears
``host_valid`` at any time, so a take's enable can fall inside the setup window
of the count's flops; only the one flop that the take changes is then in
doubt, and it settles to the old or the new count.

9.3 Modes
---------

There are two modes. In ``func`` the clocks run as listed above and ``scan_en``
and ``test_mode`` are 0. In ``shift`` all three clocks run at 50 ns (setup
uncertainty 1.5 ns), ``scan_en`` and ``test_mode`` are 1, the clock gates pass
the clock through their test enables, the reset synchronizers pass their raw
reset ports, and the clears between domains are bypassed. The slice has four
scan chains and the top four more, which gives the block 20 chains of about
equal length. A chain stays in one clock domain or crosses through a lockup
latch.


10 Resets
=========

10.1 Structure
--------------

Each domain has its own active-low reset port (``rst_core_n``, ``rst_host_n``
and ``rst_ring_n``). It is asserted asynchronously and released through a
two-flop ``dtsp_reset_sync`` on its clock. The slices take the synchronized core
reset. At each crossing (FIFO and ring handshake) each side is cleared by the
reset of its domain and by the other domain's reset, which enters through a
``dtsp_sync`` on the local ungated clock. That clear is therefore asserted and
released synchronously, and no running logic sees an asynchronous edge from
another domain. The host output's count of taken words is the one flop group
on ``clk_host`` that a host reset leaves alone. The core reset clears it
through a ``dtsp_reset_sync`` of its own on ``clk_host`` (``u_take_reset``). Where it acts on gated flops it drives their asynchronous reset
pins from the ungated synchronizer flop and does not wait for a gated clock. The
behaviour seen at the ports during and after each reset is given in the
Melfort-DTSP Interface, section 8.

10.2 Minimum lengths
--------------------

A reset must stay low until the synchronizers of the other domains have seen it
and the handshakes behind it have returned to idle. A two-flop synchronizer
shows an asynchronous edge within three cycles of its clock, and the logic
behind it needs at most one more cycle to act. The table below gives what each
reset must clear, the time that needs, and the specified minimum.

+----------------+------------------------------------------+----------------+----------------+
| Reset          | Must clear                               | Needed         | Minimum        |
+================+==========================================+================+================+
| ``rst_core_n`` | The ring side sees the reset (3          | 4 ``clk_ring`` | 16             |
|                | ``clk_ring`` cycles) and drops its       | cycles (160    | ``clk_ring``   |
|                | request (1), which must happen before    | ns)            | cycles (640    |
|                | the core side restarts. The host side    |                | ns)            |
|                | sees it and clears its read pointer and  |                |                |
|                | ``host_valid`` within 3 ``clk_host``     |                |                |
|                | cycles, before the core side's read      |                |                |
|                | pointer synchronizer restarts.           |                |                |
+----------------+------------------------------------------+----------------+----------------+
| ``rst_host_n`` | The core side sees the reset (3          | 8 ``clk_core`` | 16             |
|                | ``clk_core`` cycles) and clears its      | cycles (94 ns) | ``clk_host``   |
|                | write pointer before the host side's     |                | cycles (320    |
|                | write pointer synchronizer restarts. It  |                | ns)            |
|                | waits 4 cycles for the takes before the  |                |                |
|                | reset to pass their synchronizer, and    |                |                |
|                | marks the profile as cut (1) before a    |                |                |
|                | word can be written again.               |                |                |
+----------------+------------------------------------------+----------------+----------------+
| ``rst_ring_n`` | The core side sees the reset (3          | 2 ``clk_ring`` | 16             |
|                | ``clk_core`` cycles) and drops its       | cycles (80 ns) | ``clk_ring``   |
|                | acknowledge (1) before the ring side's   |                | cycles (640    |
|                | acknowledge synchronizer restarts.       |                | ns)            |
+----------------+------------------------------------------+----------------+----------------+

Each minimum is 16 cycles of the slowest clock that the reset must reach, which
is more than three times what the chain needs. A shorter reset can be missed by
the synchronizer of another domain and is outside the specification.


11 Clock gating and clock trunk
===============================

11.1 Regions
------------

Five regional gates cover the decode path. ``u_region_gate`` sits inside each
slice at its clock pin and clocks all flops and banks of the slice. A slice with
a low enable therefore freezes completely and resumes exactly where it stopped.
``u_solve_gate`` in the top clocks the solve region (``dtsp_solve``,
``dtsp_cal_store``, the FIFO write side and the correlation transport flops).
Each gate is a ``dtsp_clock_gate`` around ``sg13g2_slgcp_1``, with ``test_mode``
on its test enable. The enable of each gate is a sequencer flop, ANDed with
``stall_n``.

The sequencer keeps each slice's enable on from at least 4 enabled cycles before
the first bin of a shot of its code until at least 12 cycles after that shot's
last bin. During decode all five enables are on from at least 2 cycles before
``dec_start`` until the profile's last word is written into the FIFO, except
for stall cycles. The solve enable is also held on while an offset access is
pending. A slice reads the bin transport flops in the channels only in its
enabled cycles.

Local gates (ordinary ``dtsp_clock_gate`` instances) stop the conditioner
outside the bin windows and the register file while no request is pending.
From release 2.1 three more stop units that a phase leaves idle (section 16):
the correlator of each slice outside its decode pass (``u_pass_gate``, below
the slice's regional gate), the sequencer's counters in the idle phase
(``u_count_gate``) and the bin transport, which is clocked only for each bin
and for the edge after the last one (``u_transport_gate``). The 44 flops
listed below run on the ungated clock, and no other core flop does.

+----------------------------------------------------+-------+
| Ungated flops                                      | Flops |
+====================================================+=======+
| sequencer: region enables (``slice_flop``,         | 8     |
| ``solve_flop``), ``stall_n``, ``laser_trig`` and   |       |
| ``laser_code``                                     |       |
+----------------------------------------------------+-------+
| host output: stall flag and profile events         | 8     |
+----------------------------------------------------+-------+
| register file: sticky status bits                  | 5     |
+----------------------------------------------------+-------+
| FIFO read-pointer synchronizer                     | 15    |
+----------------------------------------------------+-------+
| core reset synchronizer, host and ring reset       | 8     |
| synchronizers into ``clk_core``, ring request      |       |
| synchronizer                                       |       |
+----------------------------------------------------+-------+

11.2 Flop shares
----------------

A core flop is a flop clocked by ``clk_core``. It counts with the first
regional gate on its clock path from the ``clk_core`` port, so a flop behind a
local gate below a regional gate counts with the regional gate, and
``make gated-flops`` lists that local gate on a line of its own. A flop behind a local gate that the trunk clocks
directly counts with that local gate, and a flop with no gate on its clock
path counts as ungated. The copies that the trunk stage makes of a gate count
as that gate. Flops on ``clk_host`` and ``clk_ring`` and spare flops with
their clock tied off are not core flops.

The core flops of release 2.1 are shared out as below (run r27,
``make gated-flops`` on the final netlists).

+--------------------------------------------------+----------------+--------------+
| Group                                            | Flops          | Share        |
+==================================================+================+==============+
| slices, behind ``u_region_gate`` (4 x 3,200)     | 12,800         | 83.7%        |
+--------------------------------------------------+----------------+--------------+
| of these, also behind the correlators'           | 9,892          | 64.7%        |
| ``u_pass_gate`` (4 x 2,473)                      |                |              |
+--------------------------------------------------+----------------+--------------+
| solve region, behind ``u_solve_gate``            | 1,735          | 11.3%        |
+--------------------------------------------------+----------------+--------------+
| conditioner, local gate                          | 163            | 1.1%         |
+--------------------------------------------------+----------------+--------------+
| register file, local gate                        | 359            | 2.3%         |
+--------------------------------------------------+----------------+--------------+
| sequencer counters, local gate                   | 111            | 0.7%         |
+--------------------------------------------------+----------------+--------------+
| bin transport, local gate                        | 85             | 0.6%         |
+--------------------------------------------------+----------------+--------------+
| ungated (section 11.1)                           | 44             | 0.3%         |
+--------------------------------------------------+----------------+--------------+
| all core flops                                   | 15,297         | 100%         |
+--------------------------------------------------+----------------+--------------+

In all 14,535 of the 15,297 core flops (95.0%) sit behind the five regional
gates, against the target of 85%, and 9,892 of them are also behind the
correlators' pass gates. Another 718 sit behind the four local gates beside
the regional ones, and 44 are ungated, well inside the budget of about 1,000
(6%) that the idle power target sets. The 270 flops on ``clk_host`` and
``clk_ring`` and the 86 unused spare flops stay out of the count.

With all regions gated off in the idle phase, the trunk, the top's
free-running trees and the ungated flops are clocked, and the register file
only while it serves a request. A shot clocks the two slices of its code
without their correlators (727 flops each), the conditioner in the bin window,
the bin transport for each bin and for the edge after the last one, the
sequencer's counters and the ungated flops. Decode clocks the four slices with
their correlators, the solve region, the sequencer's counters and the ungated
flops.

11.3 Trunk
----------

The trunk targets are listed below.

+----------------------------------------------+--------------------------------+
| Target                                       | Value                          |
+==============================================+================================+
| insertion delay, port to any core sink       | at most 5.1 ns                 |
+----------------------------------------------+--------------------------------+
| skew over all core sinks                     | at most 0.7 ns                 |
+----------------------------------------------+--------------------------------+
| arrival at the four slice clock entries      | within 0.3 ns                  |
+----------------------------------------------+--------------------------------+
| core flops behind the five regional gates    | at least 85%                   |
+----------------------------------------------+--------------------------------+
| standard-cell power with all regions gated   | at most 15% of acquisition     |
| off                                          | power                          |
+----------------------------------------------+--------------------------------+
| each enable path (sequencer flop, one gate,  | one cycle                      |
| regional gate)                               |                                |
+----------------------------------------------+--------------------------------+

The trunk starts at the ``clk_core`` port on the west edge at band height and
runs east in the Metal5 corridor. Its buffers are placed in the top region and
in the channels, never inside a slice. Each slice's branch leaves the trunk in
the channel at the slice's west edge, and the branches of the nearer slices are
padded with buffers in their channels until the four slice entries see the same
arrival. The regional gate at each slice's clock pin is clocked by the trunk
ahead of the slice's tree. The top's sinks tap the trunk in the top region and
are balanced to the slice sinks.

The planned insertion delay is about 1.9 ns from the port to a slice entry,
0.2 ns through the regional gate and about 1.5 ns through the slice tree, about
3.6 ns in all (estimate). Section 13 compares the clock of the laser flops
with the laser port's budget at both grades.

11.4 Trunk as built
-------------------

The trunk is a chain of hops along the band, and the nearer slices are padded
to the farthest. A balanced tap point was not used, because no buffer can
stand inside a slice. The only sites east of the top region are the four
channels, 1,641.6 um apart, so a tap in the middle of the strip would have to
feed the near slices through branches as long as the one to ``u_slice_3``,
about 4.9 mm of added wire each through channels that are 32.6 um wide and
already carry the corridor's repeaters. Padding costs ten buffers.

The port ``clk_core`` lies on the west edge at the band's centre line
(y = 852.60 um), level with the four slice clock pins. The trunk cells are
listed below, with their places in the top's coordinates on the layout of
release 1.1 (run r17).

+----------------------+------------------+----------------------------+------------------------+
| Cell                 | Type             | Place (um)                 | Drives                 |
+======================+==================+============================+========================+
| ``trunk_root``       | ``sg13g2_buf_16``| 12.0, 854.3                | hop 0, top region taps |
+----------------------+------------------+----------------------------+------------------------+
| ``trunk_hop_0`` to   | ``sg13g2_buf_16``| in each channel, y 827 to  | next hop, the channel's|
| ``trunk_hop_3``      |                  | 862 (1116.0, 2767.2,       | slice branch and taps  |
|                      |                  | 4403.0, 6053.3)            |                        |
+----------------------+------------------+----------------------------+------------------------+
| ``trunk_pad_*``      | ``sg13g2_buf_4`` | in the branch's channel    | 6, 3, 1 and 0 in the   |
|                      |                  |                            | branches of slices 0   |
|                      |                  |                            | to 3                   |
+----------------------+------------------+----------------------------+------------------------+
| ``trunk_entry_0`` to | ``sg13g2_buf_8`` | channel's east side, at    | the slice clock pin    |
| ``trunk_entry_3``    |                  | the pin                    |                        |
+----------------------+------------------+----------------------------+------------------------+
| ``trunk_tap_*``      | ``sg13g2_buf_8`` | top region and channels    | one group of top sinks |
+----------------------+------------------+----------------------------+------------------------+
| ``trunk_branch_*``   | ``sg13g2_buf_16``| beside the hop, only in a  | the channel's taps     |
|                      |                  | channel with more taps     |                        |
|                      |                  | than its hop can drive     |                        |
+----------------------+------------------+----------------------------+------------------------+

The port net and every net of the root, the hops, the pads and the entries are
routed with a non-default rule of twice the width and twice the spacing
(``trunk_rule``). Between the channels the trunk runs in the slices' Metal5
corridor.

The top's own sinks are grouped by region (top region or channel) and by the
clock gate behind which they sit. Each group has its own tap on the trunk
nearby: the top region's on the root, a channel's on its hop. A channel's
group is split by height into taps of at most 8 sinks, since the tree builder
leaves a compact group on one net, and the 21 transport flops of each channel
would break the fanout limit. A hop drives the next hop, its slice's entry and
its channel's taps, all within the fanout limit of 8. A channel with more taps
than the hop has loads left for takes them from a branch buffer beside the hop,
added from release 2.0 after the first 10 ns layout (run r21) had 9 loads on
``trunk_hop_0``. The layout of release 2.0 (run r22) needs no branch buffer.
The clock trees below the taps are built by the
tree builder, then each tap gets pads until its group's mean arrival meets the
slice sinks' mean arrival. On the layout of release 2.1 the 12 taps carry 21
delay cells and 54 ``sg13g2_buf_1`` as pads (section 16.3), and the branches
of slices 0 to 2 carry 6, 4 and 1 ``trunk_pad_*`` buffers.

A local or regional gate whose flops lie in more than one region gets a copy
in each further region, with the same enable and test enable, so that no
gated tree runs the length of the strip. The trunk stage counts a cell up to
20 um west of a channel with that channel. The gate itself serves the region
that holds most of its loads, and a gate that placement left in another
region is moved to the centre of those loads before the copies are made, so
that the offset macros' clock pins stay on the solve region's gate. The gates
with copies on the 16,384-bin layout of release 2.2 (run r31) are listed
below with the flops of each cell.

+----------------------------+-----------------------------------+----------------+-------+
| Gate                       | Cell                              | Region         | Flops |
+============================+===================================+================+=======+
| ``u_solve_gate``           | ``u_cell`` (and both offset       | top region     | 1,600 |
|                            | macros)                           |                |       |
|                            +-----------------------------------+----------------+-------+
|                            | ``u_cell_region_0``               | channel 0      | 140   |
+----------------------------+-----------------------------------+----------------+-------+
| ``u_conditioner.u_gate``   | ``u_cell``                        | top region     | 140   |
|                            +-----------------------------------+----------------+-------+
|                            | ``u_cell_region_0``               | channel 0      | 23    |
+----------------------------+-----------------------------------+----------------+-------+
| ``u_transport_gate``       | ``u_cell``                        | channel 0      | 22    |
|                            +-----------------------------------+----------------+-------+
|                            | ``u_cell_region_1`` to            | channels 1, 2  | 21    |
|                            | ``u_cell_region_3``               | and 3          | each  |
+----------------------------+-----------------------------------+----------------+-------+

The transport gate's cell in channel 0 also clocks the flop that keeps the
gate open for the edge after the last bin. The enable of each copy crosses the
strip to its channel, and the copy in channel 3 has the tightest enable path
of the channels (below).

The arrivals reached after routing, on sign-off's parasitics, are given below
for the layout of release 1.1 (run r17, ``make trunk-report``) and for that of
release 2.1 (run r29, ``make trunk-report GRADE=100mhz``). Section 15.3 gives
those of release 2.0. The tree is the same at both grades, and so are these
figures.

+--------------------------------------------+----------------+----------------+----------------+----------------+
| Figure                                     | r17, slow      | r17, fast      | r29, slow      | r29, fast      |
+============================================+================+================+================+================+
| slice entries 0 to 3 (ns)                  | 1.569, 1.453,  | 0.719, 0.701,  | 1.521, 1.511,  | 0.691, 0.714,  |
|                                            | 1.488, 1.553   | 0.752, 0.819   | 1.386, 1.453   | 0.692, 0.762   |
+--------------------------------------------+----------------+----------------+----------------+----------------+
| spread of the four entries (ns), limit 0.3 | 0.115          | 0.118          | 0.135          | 0.072          |
+--------------------------------------------+----------------+----------------+----------------+----------------+
| slice sinks, insertion (ns)                | 2.601 to 2.716 | 1.219 to 1.337 | 2.893 to 3.131 | 1.307 to 1.431 |
+--------------------------------------------+----------------+----------------+----------------+----------------+
| skew within a slice (ns)                   | 0.056          | 0.034          | 0.103          | 0.052          |
+--------------------------------------------+----------------+----------------+----------------+----------------+
| solve region and other top sinks,          | 2.555, 2.700   | 1.151, 1.270   | 3.108, 3.207   | 1.331, 1.417   |
| insertion (ns)                             |                |                |                |                |
+--------------------------------------------+----------------+----------------+----------------+----------------+
| insertion delay, port to any core sink     | 2.716          | 1.337          | 3.207          | 1.431          |
| (ns), limit 5.1                            |                |                |                |                |
+--------------------------------------------+----------------+----------------+----------------+----------------+
| skew over all core sinks (ns), limit 0.7   | 0.217          | 0.243          | 0.314          | 0.149          |
+--------------------------------------------+----------------+----------------+----------------+----------------+

On release 1.1 the insertion delay was about 0.9 ns below the estimate of
section 11.3, since the slice tree takes less than planned and the regional
gate stands at the slice pin. Release 2.1 puts the correlator's pass gate
above 2,473 flops of each slice and balances the rest of the slice tree to it,
and the top's taps are padded up to the later slice sinks. Its insertion delay
is therefore 0.47 ns longer than that of release 2.0 (2.740 ns, run r24), and
still about 0.35 ns below the estimate (section 16.4). The laser flops see their
clock at 2.405 ns at the slow corner on r17 and at 3.038 ns on r29 (section
13).

Every enable path from the sequencer through its gate to a regional gate, and
every enable of a local gate, closes in one cycle. On release 2.1 at 100 MHz
(run r29) the tightest setup is +3.498 ns at the slow corner, to the copy of
the conditioner's gate in the top region
(``u_conditioner.u_gate.u_cell_region_top``), and +3.921 ns to the copy of the
transport gate in channel 3 (``u_transport_gate.u_cell_region_3``). The
tightest regional enable is the far one, +4.454 ns to ``u_slice_3``, through
eight cells (three logic cells of the enable, four channel repeaters and the
slice's input buffer). The tightest hold is +0.375 ns at the fast corner,
to the sequencer's count gate, and +0.541 ns among the regional gates, to the
solve gate's copy in channel 0. The far slice's gate clock arrives 1.742 ns
before the clock of the flop that launches its enable at the slow corner (1.677
to 1.802 ns over the four slices). On release 1.1 at 85 MHz (run r17) the far
enable had +5.957 ns through six cells, and the tightest hold was +0.692 ns.
On the layout of release 2.2 at 100 MHz (run r31), where the conditioner's
gate stands in the top region with its copy in channel 0, the tightest setup
is +3.492 ns, to the transport gate's copy in channel 3, the far regional
enable has +4.643 ns, and the tightest hold is +0.381 ns, to the
conditioner's gate.



12 Floorplan
============

12.1 Slice outline
------------------

Each slice places its four banks as two rows of two, the north row in R0 and the
south row in MX. The pin edge of each macro then faces the central east-west
band that holds the slice logic. Each macro keeps a halo of 10 um on every side,
inside the slice outline. The outline follows from the macros and from the slice
utilization of 52%:

- Width: ``2 x (784.48 + 2 x 10) = 1,608.96 um``, which is a whole number of
  sites (3,352 x 0.48 um).
- Band: the slice needs 0.39 mm2 of standard cells (14,000 cells with tree and
  repair buffers, estimate). At 52% that takes ``0.39 / 0.52 = 0.750 mm2``,
  which over the width gives a band of ``750,000 / 1,608.96 = 466.1 um``.
- Height: ``2 x (626.70 + 2 x 10) + 466.1 = 1,759.5 um``, rounded up to
  466 rows of 3.78 um, that is 1,761.48 um. The band is then 468.08 um high.

The estimate gave an outline of 1,608.96 x 1,761.48 um. The band height was
then set from the cell area of the trial placement (186,100 um2 synthesized,
1.54 times that when placed with tree and repair buffers) and the outline fixed
at RTL freeze, as given below.

+--------------------------+---------------------------+
| Figure                   | Slice at RTL freeze       |
+==========================+===========================+
| outline                  | 1,608.96 x 1,636.74 um    |
+--------------------------+---------------------------+
| die area                 | 2.633 mm2                 |
+--------------------------+---------------------------+
| band                     | y = 646.70 to 990.04 um   |
+--------------------------+---------------------------+
| Metal5 corridor          | y = 723.66 to 912.66 um   |
+--------------------------+---------------------------+

Slice utilization is the standard-cell area (tree and repair buffers included,
fill, decap and taps excluded) over the slice core area less the macros and
their halos. It is held at 52% by the project's own check.

12.2 Strip and top region
-------------------------

The strip's width follows from the slices and the top region, and its height
is then chosen for the aspect ratio of 4.5:1. A strap pitch of 82.08 um and
channels of 32.64 um give a slice pitch of ``20 x 82.08 = 1,641.60 um``, and
the four slices take ``3 x 1,641.60 + 1,608.96 = 6,533.76 um``. The top region
must hold an offset macro with its halos (804.48 um) and the top's logic
(234,500 um2 synthesized, 1.15 times that when placed) at 55% over the strip's
height, about 290 um. With its channel that is about 1,125 um, rounded up to
14 strap pitches (1,149.12 um), so that the first slice starts on a strap. The
top region is therefore 1,116.48 um wide and, with a block halo of 2.40 um at
the east end, the strip is 7,685.28 um wide.

The slices are placed in the middle of the strip's height, with equal bands to
the north and south on the row grid. A band of k rows gives a height of
``1,636.74 + 2 x 3.78 k``, and the flow takes the k whose aspect ratio is
nearest 4.5:1, as listed below.

+----------+--------------+--------------+----------------+
| k        | Band (um)    | Height (um)  | Aspect         |
+==========+==============+==============+================+
| 3        | 11.34        | 1,659.42     | 4.63           |
+----------+--------------+--------------+----------------+
| 8        | 30.24        | 1,697.22     | 4.53           |
+----------+--------------+--------------+----------------+
| 9        | 34.02        | 1,704.78     | 4.51           |
+----------+--------------+--------------+----------------+
| 10       | 37.80        | 1,712.34     | 4.49           |
+----------+--------------+--------------+----------------+

With k = 9 the strip is 7,685.28 x 1,704.78 um, 13.10 mm2, at 4.508:1, within
the specification's window of 4.48 to 4.52 and its area limit of 13.15 mm2.
The column for the logic is sized from 1.15 times the synthesized area, while
the placed top holds about 1.49 times it with its tree, repair buffers and
repeaters. The column alone would then need about 357 um at 55%, and the
layout holds because a third of the top's cells stand in the band between the
offset macros. A top more than 8.5% larger at synthesis takes one more strap
pitch, and the band that then suits 4.5:1 (k = 12) gives a strip of 13.42
mm2, over the area limit. The floorplan check and the sign-off goal refuse
such a strip. The regions follow the data flow from west to east, as given
below.

+------------------+----------------+----------------+
| Region           | West x (um)    | East x (um)    |
+==================+================+================+
| top region       | 0              | 1,116.48       |
+------------------+----------------+----------------+
| channel 0        | 1,116.48       | 1,149.12       |
+------------------+----------------+----------------+
| ``u_slice_0``    | 1,149.12       | 2,758.08       |
+------------------+----------------+----------------+
| channel 1        | 2,758.08       | 2,790.72       |
+------------------+----------------+----------------+
| ``u_slice_1``    | 2,790.72       | 4,399.68       |
+------------------+----------------+----------------+
| channel 2        | 4,399.68       | 4,432.32       |
+------------------+----------------+----------------+
| ``u_slice_2``    | 4,432.32       | 6,041.28       |
+------------------+----------------+----------------+
| channel 3        | 6,041.28       | 6,073.92       |
+------------------+----------------+----------------+
| ``u_slice_3``    | 6,073.92       | 7,682.88       |
+------------------+----------------+----------------+
| east margin      | 7,682.88       | 7,685.28       |
+------------------+----------------+----------------+

The slices sit at y = 34.02 um, so their bands lie from y = 680.72 um to y =
1,024.06 um and their corridors from y = 757.68 um to y = 946.68 um. The bands
north and south of the slices, 34.02 um high, carry a fifth of the nets over
the slices each (section 12.3) and the supply's joining stripes (section 12.5).
Over the slices' width they are placement blockages from the floorplan on,
because repair would otherwise drop the buffers of a net over a slice there,
hundreds of microns from its wire. Their rows within the channels hold the
repeaters of the band nets.

The top region places its two offset macros at its west side, one in R0 in the
north row and one in MX in the south row, in line with the slices' banks and
with their pins facing the band between them. The top's logic then stands in
one column 312 um wide over the full height, between the macros and channel 0,
and in the band between the macros. The correlation buses and bin streams leave
the corridor into that column, whose vertical tracks spread them to the solve
unit, the conditioner under the ADC pins and the host output above the south
pins, rather than into one band 343 um high between two macros. The north and
south pins lie over the column, the ADC pins among them within the west third.
The top's 19,200 placed cells (about 0.35 mm2) fill
``1,116.48 x 1,704.78 - 2 x 804.48 x 646.70 = 0.86 mm2`` of free area to about
41%.

12.3 Channels and corridor
--------------------------

The channels are 32.64 um wide, within the limit of 40 um, and hold only
repeaters and the pipeline flops of the top's east-west nets. Those nets run on
Metal5 over a corridor in the band that each slice keeps free of its own signal
routing. The corridor is widest over ``u_slice_0``, where the nets of the three
farther slices pass, as counted below.

+------------------------------------+--------------+--------------+--------------+
| Net group                          | Over         | Over         | Over         |
|                                    | u_slice_0    | u_slice_1    | u_slice_2    |
+====================================+==============+==============+==============+
| bin controls (valid, first, code,  | 5            | 5            | 5            |
| complement, first shot)            |              |              |              |
+------------------------------------+--------------+--------------+--------------+
| anti-Stokes bins                   | 16           | 0            | 0            |
+------------------------------------+--------------+--------------+--------------+
| Stokes bins                        | 16           | 16           | 16           |
+------------------------------------+--------------+--------------+--------------+
| ``dec_start``, reset, ``scan_en``, | 4            | 4            | 4            |
| ``test_mode``                      |              |              |              |
+------------------------------------+--------------+--------------+--------------+
| region enables                     | 3            | 2            | 1            |
+------------------------------------+--------------+--------------+--------------+
| correlation buses (39 bits each)   | 117          | 78           | 39           |
+------------------------------------+--------------+--------------+--------------+
| scan chains (8 per slice)          | 24           | 16           | 8            |
+------------------------------------+--------------+--------------+--------------+
| trunk                              | 1            | 1            | 1            |
+------------------------------------+--------------+--------------+--------------+
| total                              | 186          | 122          | 74           |
+------------------------------------+--------------+--------------+--------------+

The long parallel runs use one net per two Metal5 tracks (0.84 um). The
corridor is sized for all 225 ports of the three farther slices at that usage,
``225 x 0.84 = 189 um``, which covers the 186 nets above with room for the
trunk's shields. It is centred in the band. The slice pins sit on the slice's
west edge on Metal3 within the band, with the clock entry at the band's centre
line.

The channels hold the flow's own cells and nothing of the top's logic. Global
placement runs with a placement blockage over each channel, so that the solve
unit, the channel sums and every other cell of the top stay in the top region.
The blockages are then removed, and the cells below are placed in the channels
by script:

- Transport flops. A flop whose output feeds one slice pin alone (the bin
  stream and its controls, 21 for each slice) is moved to that slice's
  channel, level with its pin, and held there until legalization.
- Repeaters. A net that crosses a slice gets a buffer (``sg13g2_buf_8``) in
  each channel that it passes, channel 0 included, driving all that lies
  beyond. The repeaters are kept from repair, and so are the nets between
  them, since repair would buffer a net over a slice where the nearest free
  site can be hundreds of microns from its wire.
- The clock trunk's hops and entry buffers (section 11.4).

Each net that crosses a slice is given a lane of its own. The nets are sorted
by the mean height of their sinks. The lowest fifth takes lanes in the south
band, the highest fifth in the north band, and the rest are spread evenly over
the corridor, two rows inside its edges. Each net's repeaters stand at its
lane's height in every channel, the band nets' in the band's rows within the
channels, which are free of the band's blockage. The corridor's tracks are
then used over its full height, and the nets leave it into the top region's
logic column in the order of their destinations, not at one crossing point.
The nets into the slices route on Metal3 to Metal5: on Metal5 over the slices,
on Metal3 and Metal5 in the bands and on Metal4 for their turns in the
channels.

The lanes were sized from the first layout of this outline. With every net in
the corridor, channel 0 needed 102% of the sites in the corridor's rows for its
repeaters alone, and the corridor over ``u_slice_0`` filled to 107% of what
detailed routing can fill. With a fifth in each band, the tightest area of the
global route is 77% (seed 2), and the detailed route has no violation at
placement seeds 1, 2 and 3 (run r15).

12.4 Pins
---------

The pins are placed by edge as follows. The exact order is given in the
Melfort-DTSP Interface, section 1.

+--------------------+----------------------------------------------------------+
| Edge               | Ports                                                    |
+====================+==========================================================+
| north, west third  | ``adc_as_data[27:0]``, ``adc_st_data[27:0]``             |
+--------------------+----------------------------------------------------------+
| north              | ``laser_trig``, ``laser_code``                           |
+--------------------+----------------------------------------------------------+
| west               | ``clk_core``                                             |
+--------------------+----------------------------------------------------------+
| south              | ``clk_host``, ``host_*``, ``clk_ring``, ``ring_*``,      |
|                    | ``rst_core_n``, ``rst_host_n``, ``rst_ring_n``,          |
|                    | ``scan_en``, ``test_mode``, ``scan_in[19:0]``,           |
|                    | ``scan_out[19:0]``                                       |
+--------------------+----------------------------------------------------------+
| east               | none                                                     |
+--------------------+----------------------------------------------------------+

All north and south pins lie within the top region, and the ADC pins within the
west third of the north edge.

12.5 Power grid
---------------

Signals are routed on Metal2 to Metal5 and TopMetal1, and Metal1 carries the
rails and the cell pins. The block draws nothing on TopMetal2, which carries the
chip's grid. Power arrives from that grid onto north-south TopMetal1 straps at
one pitch over the whole strip. The pitch is the site-grid value nearest 82 um
that divides the slice pitch (82.08 um, 20 to a slice pitch), and the first
slice starts a whole number of pitches from the west edge. The straps then fall
at the same offset in each slice. The slice's straps share that pitch and
offset, so the top's straps land on them, and both levels expose them as pins.
The Metal1 rails reach TopMetal1 through via stacks. Metal5 grids over the
macros cross the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and
connect them to the straps.

At the top, the slices and the rows of the three channels between them would
meet the rest of the grid only through the chip's TopMetal2 grid. Each net is
therefore joined within the block by two Metal5 stripes 2 um wide, one in the
rows south of the slices and one in the rows north of them, across the whole
strip. Each stripe lies between two rails, clear of the rails' via stacks, and
has a via to every TopMetal1 strap of its net, the straps drawn over the
slices included. The power-grid stage fails unless each net is one piece.

The static IR-drop limit of 3% per rail is shared between the two levels,
because their drops add: 1.5% (18 mV at 1.2 V) for the slice from its strap pins
to its cells and macros, and 1.5% for the top from the chip grid to its cells
and to the slice pins.

12.6 Rows and the outline
-------------------------

Every drawn shape of a level lies within the outline that its abstract
declares, so that the chip's own TopMetal1 routing and the wells of a
neighbouring block can come up to the edge. The rows therefore stand one site
(0.48 um) inside the east and west edges and one row (3.78 um) inside the north
and south edges, as listed below. The die, the pins and the macro places are
those of release 1.0.

+----------------------------------+-----------------+---------------------------+
| Shape at the die edge            | Reach beyond    | Held inside by            |
|                                  | its row         |                           |
+==================================+=================+===========================+
| n-well and p+ implant of a cell  | up to 0.30 um   | one site at east and west |
| at the row's end                 |                 |                           |
+----------------------------------+-----------------+---------------------------+
| n-well of a cell in the          | up to 0.39 um   | one row at north and      |
| outermost row                    |                 | south                     |
+----------------------------------+-----------------+---------------------------+
| Metal1 rail on the row's edge    | 0.22 um         | one row at north and      |
|                                  |                 | south                     |
+----------------------------------+-----------------+---------------------------+
| via stack from the rail to a     | 0.63 um         | one row at north and      |
| TopMetal1 strap                  |                 | south                     |
+----------------------------------+-----------------+---------------------------+

The TopMetal1 straps still end at the die edge, where the chip's grid meets
them. At the top the bands north and south of the slices keep eight rows each,
which hold the band lanes' repeaters in the channels, and the joining stripes
of section 12.5 move to the outermost two rows on each side. The slice loses
no row, since its rows start and end beside macros at the north and south. A
check of the project's own reads each level's GDS and abstract and fails where
any shape on any layer lies outside the outline.

12.7 Spare cells
----------------

Both levels hold groups of spare cells, so that a fault found after tape-out
can be fixed by a change of the metal and via layers alone. A group holds what
a small fix needs, as listed below. The full group serves the logic areas. The
channels hold repeaters everywhere but transport flops and trunk taps only at
the height of the slices' bands, so their groups there are small groups with a
flop, and the rest hold gates alone.

+--------------------+------+-------+-------+----------------------------------------+
| Cell               | Full | Small | Gates | Reason                                 |
+====================+======+=======+=======+========================================+
| ``sg13g2_dfrbp_1`` | 1    | 1     |       | reset flop with both outputs, so that  |
|                    |      |       |       | either polarity needs no inverter. It  |
|                    |      |       |       | has no scan pins, since a metal change |
|                    |      |       |       | cannot extend a chain.                 |
+--------------------+------+-------+-------+----------------------------------------+
| ``sg13g2_inv_2``   | 2    | 1     | 1     | inversion, and a pair for a delay      |
+--------------------+------+-------+-------+----------------------------------------+
| ``sg13g2_nand2_2`` | 1    | 1     | 1     | gating of a signal by an enable        |
+--------------------+------+-------+-------+----------------------------------------+
| ``sg13g2_nor2_2``  | 1    | 1     | 1     | gating of an active-low signal         |
+--------------------+------+-------+-------+----------------------------------------+
| ``sg13g2_a21oi_1`` | 1    |       |       | a set or clear term added to a         |
|                    |      |       |       | next-state function                    |
+--------------------+------+-------+-------+----------------------------------------+
| ``sg13g2_o21ai_1`` | 1    |       |       | the dual of the AOI                    |
+--------------------+------+-------+-------+----------------------------------------+
| ``sg13g2_mux2_2``  | 1    |       |       | a choice between two sources, such as  |
|                    |      |       |       | a bypass or a hold                     |
+--------------------+------+-------+-------+----------------------------------------+
| ``sg13g2_buf_4``   | 1    | 1     | 1     | a repeater for a long or heavy net, or |
|                    |      |       |       | a leaf buffer for a spare flop         |
+--------------------+------+-------+-------+----------------------------------------+
| ``sg13g2_tielo``   | 3    | 2     | 1     | tie-offs, at most 8 inputs each        |
+--------------------+------+-------+-------+----------------------------------------+
| cells in all       | 12   | 7     | 5     |                                        |
+--------------------+------+-------+-------+----------------------------------------+

A spare's net runs up to its reach out and back, about 300 um and 60 fF, before
its loads. The inverter, NAND2 and MUX2 therefore have a drive of 2
(``max_capacitance`` 0.6 pF at the slow corner, twice that of the design's most
common cells of drive 1), and the NOR2 of drive 2 is rated for 0.3 pF, which
still carries such a net. The AOI has a drive of 1 to match the kit's only OAI.
The buffer of drive 4 (1.2 pF) takes a net of a millimetre or a fanout of tens.

Every input of a group, the flop's ``D``, ``CLK`` and ``RESET_B`` among them, is
tied low through the group's own ``sg13g2_tielo`` cells, at most 8 inputs to a
tie cell, the kit's fanout limit. A metal change cuts an input from its tie net
where it takes the cell into use. The flop is held in reset with a low clock,
so its outputs are known and never switch. Outputs are left open. The spares
are named ``spare_gNN_KIND_I`` (for example ``spare_g07_nand2_0``), each tie net
after its tie cell with ``_net`` added, because instances and nets share one
name space in a Verilog module, and the groups are numbered from the
south-west.

The number of groups follows from a reach of 150 um: every standard cell must
have a group within about 150 um. Each logic area is covered by a regular grid
of groups whose cells' half-diagonal is at most 145 um, with the fewest groups.
The 5 um margin holds the reach because a group stands on the row and site grid
up to half a row from its grid point. The grids are listed below.

+--------------------------------+-------------------+--------+------------+-------------+
| Area                           | Size (um)         | Groups | Pitch (um) | Farthest    |
|                                |                   |        |            | point (um)  |
+================================+===================+========+============+=============+
| slice band                     | 1,608.00 x 343.34 | 7 x 2  | 229.71 x   | 143.4       |
|                                |                   | full   | 171.67     |             |
+--------------------------------+-------------------+--------+------------+-------------+
| top logic column with channel 0| 344.64 x 1,697.22 | 2 x 8  | 172.32 x   | 136.7       |
|                                |                   | full   | 212.15     |             |
+--------------------------------+-------------------+--------+------------+-------------+
| top band between the offset    | 804.00 x 343.34   | 4 x 2  | 201.00 x   | 132.2       |
| macros                         |                   | 6 full |  171.67    |             |
|                                |                   | 2 gates|            |             |
+--------------------------------+-------------------+--------+------------+-------------+
| channels 1 to 3, each          | 32.64 x 1,697.22  | 1 x 8  | 201.35     | 145.0       |
|                                |                   | 2 small|            |             |
|                                |                   | 6 gates|            |             |
+--------------------------------+-------------------+--------+------------+-------------+

A channel's clock cells (its trunk hop and entry, its tap with the tap's pads
and trims, and its copy of the transport gate) stand at the trunk's height,
the ``clk_core`` pin's at the centre of the slices' band (y = 852.39 um), and
within 40 um of it. The channel's column of groups is therefore centred on
that height, with an even number of rows, the fewest at which the two rows
beside it lie within 105 um of it: the reach less the margin and those 40 um.
Those two groups are small and the others hold gates. The two groups at the
west edge of the band between the offset macros hold gates too. That strip
holds the clock and reset pin buffers and the tie-offs of the macros' western
pins, and the placer puts no register in it: in run r28 no register stood
within 149 um of the strip's southern group. The slice then holds 14 groups
(168 cells, 1.6% of its cells) and the top 22 full, 6 small and 20 gates
groups (406 cells, 1.9%). The groups stand in the logic
areas, never under the SRAMs or over the slices. Channel 0 has no groups of its
own, because the column's east groups reach it. The rows north and south of the
offset macros are kept free of cells, as the bands over the slices are, since
they lie beyond the reach of every group. Each group stands on two adjacent
rows, its flop and tie cells on the upper one, and is centred on its grid
point.

The spares are inserted and fixed in a stage of their own after the power
grid, before global placement. The gates, the tie cells and the tie nets are
kept from repair and buffering. The flops are not marked so, because the tree
builder stops at such a flop, but their clock pins are tied low and so are
never sinks of a tree. Every later stage compares the spares with the list
that their stage wrote and fails where one is lost, moved or wired anew, or
where a net of theirs shares its name with an instance. A report of the
project's own gives per level the groups, the cells by type, the largest
distance from a standard cell to its nearest group and, for each group with a
flop, the distance to the nearest clock net with a free load.

The trees are built with clusters of 8, the kit's fanout limit, so nearly
every leaf net already drives 8 sinks, while most nets one level up drive 7.
A spare flop takes the clock of the RTL register that it implements, never a
trunk net or the tree of another region. A gated region's flop would miss the
events that come while its gate is closed, and a trunk net clocks the flop up
to 0.9 ns early, which breaks hold into the flops that it feeds. Where the
leaf net of the register's neighbours has a free load, the flop joins that net
at their depth. Otherwise a metal change wires the group's buffer to the net
one level up that has a free load and the flop's ``CLK`` to the buffer's
output, so that the buffer stands as a leaf buffer of its own. Where the leaf
cells are inverters the net one level up carries the inverted clock, and the
group's inverter takes the buffer's place. In the channels the flops of the
small groups take a tap's output net of the channel, or the net into the tap
through the group's buffer, which then stands as a tap of its own. The flop's ``RESET_B`` is wired to the nearest reset net of its clock
domain with a free load, or the flop stays held in reset. The new clock and
data nets must be timed again, and a spare flop added to a path is outside
every scan chain.

A flop clocked from a gated tree joins the flops behind that gate, which
raises the regional share by about 0.0003 points. A flop in a channel is
clocked by the trunk and counts as ungated. It lowers the share by one flop in
15,269 core flops (0.0062 points) and adds its clock pin to the idle power.

Release 1.2 uses six spares of the top's group 5, beside the register file,
for STATUS.FLOOR_USED (section 7). Its flop joins the ungated leaf net of the
other sticky status bits and their reset net, its set, clear and hold terms
take a NAND2, the AOI and an inverter of the group, and its read into the
ring's answer takes the group's NOR2 and MUX2. From release 2.0 the bit is
ordinary RTL, a scan flop of the register file on the ungated clock of the
other sticky status bits and on one of the top's chains, and every spare of
the new layout is unused.

13 Budgets
==========

The main budgets are listed below for both grades. Each is derived in the text
that follows. Figures at 100 MHz that rest on release 1.1 measurements are
derived in section 15.3.

+--------------------------+--------------------------+--------------------------+--------------------------+
| Item                     | 85 MHz                   | 100 MHz                  | Basis                    |
+==========================+==========================+==========================+==========================+
| bank read to capture     | two cycles, about 13.3   | two cycles, about 9.9 ns | estimate                 |
| flop                     | ns of slack              | of slack                 |                          |
+--------------------------+--------------------------+--------------------------+--------------------------+
| ADC port to bank write   | 8 cycles, 10 at most     | 8 cycles, 10 at most     | planned stages           |
+--------------------------+--------------------------+--------------------------+--------------------------+
| far enable path          | one cycle, +6.165 ns     | one cycle, +4.454 ns     | measured, trunk report   |
|                          | (run r29)                | (run r29)                |                          |
+--------------------------+--------------------------+--------------------------+--------------------------+
| tightest enable path     | one cycle, +5.209 ns     | one cycle, +3.498 ns     | measured, the            |
|                          | (run r29)                | (run r29)                | conditioner's gate copy  |
|                          |                          |                          | in the top region        |
+--------------------------+--------------------------+--------------------------+--------------------------+
| profile latency          | about 16,500 cycles,     | about 16,500 cycles,     | estimate, measured by    |
|                          | 17,000 at most           | 17,000 at most           | the workload run         |
+--------------------------+--------------------------+--------------------------+--------------------------+
| host rate                | 42.5 of 50 M words/s     | 50 of 50 M words/s       | exact                    |
+--------------------------+--------------------------+--------------------------+--------------------------+
| laser outputs, clock     | 4.911 ns                 | 3.2 ns                   | exact                    |
| edge to pin              |                          |                          |                          |
+--------------------------+--------------------------+--------------------------+--------------------------+
| ADC inputs, data to      | 6.1 ns                   | 4.4 ns                   | exact                    |
| input registers          |                          |                          |                          |
+--------------------------+--------------------------+--------------------------+--------------------------+
| ADC input hold           | about 1.8 ns of delay at | about 1.8 ns of delay at | estimate                 |
|                          | the fast corner          | the fast corner          |                          |
+--------------------------+--------------------------+--------------------------+--------------------------+
| trunk insertion          | about 3.6 ns, 5.1 ns at  | about 3.6 ns, 5.1 ns at  | estimate                 |
|                          | most                     | most                     |                          |
+--------------------------+--------------------------+--------------------------+--------------------------+
| correlator delay flops   | 2,073 (L = 64), 1,018 (L | 2,073 (L = 64), 1,018 (L | exact                    |
|                          | = 32)                    | = 32)                    |                          |
+--------------------------+--------------------------+--------------------------+--------------------------+
| cells                    | slice 14,000, top        | slice 14,000, top        | estimate                 |
|                          | 15,000, block 71,000     | 15,000, block 71,000     |                          |
+--------------------------+--------------------------+--------------------------+--------------------------+
| ungated core flops       | about 1,000 at most      | about 1,000 at most      | 44 (run r27)             |
+--------------------------+--------------------------+--------------------------+--------------------------+
| idle standard-cell power | 15% of acquisition power | 15% of acquisition power | measured on the routed   |
|                          | at most                  | at 100 MHz at most       | netlist                  |
+--------------------------+--------------------------+--------------------------+--------------------------+

Bank read path. Captured in the cycle of the read, as up to release 1.2, the
read data would have ``11.764 - 0.353 (uncertainty) - 9.45 (access time 9.0 ns
with 5% derate) - 0.2 (setup) - 0.2 (clock skew and variation) = 1.56 ns`` at
85 MHz and ``10.0 - 0.30 - 9.45 - 0.2 - 0.2 = -0.15 ns`` at 100 MHz
(estimates). From release 2.0 every read has two cycles (section 15.3), which
leaves about ``23.528 - 0.353 - 9.45 - 0.4 = 13.3 ns`` at 85 MHz and
``20.0 - 0.30 - 9.45 - 0.4 = 9.85 ns`` at 100 MHz (estimates). The offset
macros' reads are alike. The capture flops stay at the macro pins, and the
accumulator's adder works on the captured word in the cycle that follows the
capture edge.

ADC port to bank write. Section 5.1 plans 7 cycles for the odd bin and 8 for
the even bin, against the bound of 10, at both grades.

Far enable path. The enable of ``u_slice_3`` is launched by a sequencer flop
(clock at about 3.6 ns), passes the AND gate and about 6.4 mm of buffered
Metal5, and reaches the latch of the slice's regional gate, whose clock comes
from the trunk at the slice entry, about 1.9 ns after the port edge and so
earlier than the launch. The data arrives at about ``(3.6 + 0.45 + 0.25 + 2.0)
x 1.05 = 6.6 ns``. It is required by ``11.764 + 0.95 x 1.9 - 0.353 - 0.2 =
13.0 ns`` at 85 MHz, which leaves about 6 ns, and by
``10.0 + 0.95 x 1.9 - 0.30 - 0.2 = 11.3 ns`` at 100 MHz, which leaves about
4.7 ns (estimates). The layout of release 2.0 had +4.708 ns at 100 MHz and
+6.420 ns at 85 MHz, to the gate of ``u_slice_2`` (run r24, trunk report).

Tightest enable path. From release 2.1 the local gates' enables are timed as
well, and the tightest enable is no longer a regional one. On the layout of
release 2.1 at 100 MHz (run r29, trunk report) the copy of the conditioner's
gate in the top region has +3.498 ns of setup at the slow corner, the copy of
the transport gate in channel 3 +3.921 ns, and the far regional enable, to
``u_slice_3``, +4.454 ns. Every enable, regional or local, holds by at least
+0.375 ns at the fast corner (section 11.4).

Profile latency. Section 5.2 gives about 16,500 cycles without stall at both
grades.

Host rate. Decode yields one temperature per cycle, packed two per word, and
the host port moves up to one word per ``clk_host`` cycle, 50 M words/s. At
85 MHz decode gives 42.5 M words/s. During decode ``host_ready`` may be low for
at most 8 of any 54 consecutive ``clk_host`` cycles, and the stream still keeps
up. At 100 MHz decode gives 100 M temperatures/s, that is 50 M words/s, exactly
the host port's rate. The stream then keeps up only while ``host_ready`` stays
high throughout the decode. The FIFO absorbs a few words up to its almost-full
level, and beyond that every ``clk_host`` cycle with ``host_ready`` low stalls
the decode, so the profile latency grows by about two ``clk_core`` cycles for
each such cycle. The margin of about 500 cycles to the profile limit of 17,000
then allows about 250 such ``clk_host`` cycles during a decode (estimate).
This is a consequence of the grade, and the host must be told of it.

Laser outputs. The port budgets count from the clock arrival of one reference
register, the ``clk_core`` register of the level whose arrival lies nearest the
mean arrival over all that level's ``clk_core`` registers at every corner
(Melfort-DTSP Interface, section 2). Clock gates and macros are left out of the
mean, and so are the slices at the top. The constraints of both levels take the
reference from the ``at_mean_arrival`` helper of sign-off, and it is not the
mean over the port's own registers. The output delay of 6.5 ns then leaves
``11.764 - 6.5 - 0.353 = 4.911 ns`` at 85 MHz and ``10.0 - 6.5 - 0.30 = 3.2 ns``
at 100 MHz from that clock edge to the pin. The laser flops' clock-to-output and route to the north pin take about
1.45 ns on the layout of release 1.1, whose laser outputs have +3.461 ns of
slack at 85 MHz (run r17), which gives about +1.75 ns at 100 MHz (estimate).

The first estimate of this budget counted from the clock pin instead, with
0.75 ns from clock to pin and 5% derate on the clock path. The laser flops then
had to see their clock by ``(4.911 - 0.75) / 1.05 = 3.96 ns`` at 85 MHz, and
would have to by ``(3.2 - 0.75) / 1.05 = 2.33 ns`` at 100 MHz. The laser flops
of release 1.1 and 1.2 see their clock at 2.405 ns at the slow corner (run
r17), inside the first bound and 0.07 ns past the second, and the laser path
needs more than the 0.75 ns assumed. Counted from the pin, the 100 MHz grade
would therefore miss the laser budget. The specification counts it from the
mean arrival, and the chip's clock block must expect the block's clock latency
behind the pin. On the layout of release 2.1 the mean arrival that sets the
reference lies 2.914 ns behind the pin at the slow corner and 1.251 ns at the
fast corner, and the laser flops see their clock at 3.038 ns at the slow
corner (run r29, section 16.4, and Melfort-DTSP Integration Notes, section
4.1).

ADC inputs. The samples are valid 5.3 ns after the edge, which leaves
``11.764 - 5.3 - 0.353 = 6.1 ns`` at 85 MHz and ``10.0 - 5.3 - 0.30 = 4.4 ns``
at 100 MHz to the input registers. On the layout of release 1.1 their setup
slack is +5.360 ns at 85 MHz (run r17), about +3.65 ns at 100 MHz (estimate).

ADC input hold. The samples may change 0.4 ns after the port clock edge, while
the input registers see their clock about 2.0 ns after it at the fast corner
(estimate). Each ADC input therefore needs about 1.8 ns of delay at the fast
corner, which the hold repair inserts. That delay is about 3.6 ns at the slow
corner, well inside the ``11.764 + 0.95 x 3.6 - 0.353 - 0.1 - 5.3 = 9.4 ns``
that setup allows at 85 MHz and the ``10.0 + 0.95 x 3.6 - 0.30 - 0.1 - 5.3 =
7.7 ns`` at 100 MHz. Hold does not depend on the period, and the ADC inputs of
release 1.1 hold by +0.331 ns at the fast corner (run r17).

Cells and flops. A slice has about 14,000 cells (3,500 of them scan flops), and
the top about 15,000 more. The block therefore has about 71,000 placed cells and
18 macros. ``CODE_LENGTH`` moves the size most, and 64 is kept after trial
synthesis unless the size forces 32 at the same decode rate. Release 2.0 adds
an enable multiplexer to each SRAM capture flop, 256 in each slice and 128 in
the offset store (section 15.3).

Idle power. With all regions gated off, the ungated flops and the trunk set the
standard-cell power, which must stay at most 15% of the acquisition power at
each grade. The figure is measured on the routed netlist with the activity of
the workload run.

13.1 Known risks as built
-------------------------

The requirements name four known risks: the far slice's enable against an
early gate clock, the buses along the strip, the read-modify-write on the
banks and the ADC port to bank write. Each is measured on the final layout of
run r17 with sign-off's parasitics, or in the bench, as given below.

+--------------------------+--------------------------+-----------------------------+--------------------------+
| Risk                     | Budget                   | As built (r17)              | Source                   |
+==========================+==========================+=============================+==========================+
| far enable path          | one cycle                | setup +5.957 ns (slow) to   | ``make trunk-report``    |
|                          |                          | ``u_slice_3``, hold at      |                          |
|                          |                          | least +0.692 ns (fast) over |                          |
|                          |                          | all enables                 |                          |
+--------------------------+--------------------------+-----------------------------+--------------------------+
| bin stream and           | one cycle per leg        | worst setup +1.762 ns, at   | ``make bus-report``      |
| correlation buses        |                          | the solve inputs; slew at   |                          |
|                          |                          | most 1.322 ns               |                          |
+--------------------------+--------------------------+-----------------------------+--------------------------+
| bank read to capture     | 1.5 ns of slack          | +1.441 ns at the slice      | ``make bank-report``     |
|                          | (estimate)               | banks, +1.350 ns at the     | (estimate: the SRAM's    |
|                          |                          | offset macros (slow)        | Liberty model)           |
+--------------------------+--------------------------+-----------------------------+--------------------------+
| bank write               | one cycle                | data, address and control   | ``make bank-report``     |
|                          |                          | at least +8.354 ns (slow),  | (estimate, as above)     |
|                          |                          | hold +0.073 ns (fast)       |                          |
+--------------------------+--------------------------+-----------------------------+--------------------------+
| ADC port to bank write   | 10 cycles at most        | 7 cycles (odd bins), 8      | probe bench, RTL and     |
|                          |                          | (even bins)                 | final netlists           |
+--------------------------+--------------------------+-----------------------------+--------------------------+

At the slow corner the far slice's gate clock arrives 1.25 ns before the
sequencer flop's, and the enable reaches the gate at 6.77 ns through six
cells, so the early clock leaves almost 6 ns of the cycle. The buses are
listed below with their routed length, the channel repeaters and pipeline
flops on them, and their worst setup slack and slew at the slow corner.

+--------------------------+-----------+-------------+-----------+-------+------------+-----------+
| Bus                      | Bits      | Length (um) | Repeaters | Flops | Setup (ns) | Slew (ns) |
+==========================+===========+=============+===========+=======+============+===========+
| anti-Stokes bin stream   | 16        | 54,912      | 16        | 32    | 8.540      | 1.235     |
+--------------------------+-----------+-------------+-----------+-------+------------+-----------+
| Stokes bin stream        | 16        | 106,521     | 48        | 32    | 8.483      | 0.880     |
+--------------------------+-----------+-------------+-----------+-------+------------+-----------+
| bin controls             | 5         | 41,005      | 15        | 20    | 7.584      | 0.964     |
+--------------------------+-----------+-------------+-----------+-------+------------+-----------+
| ``dec_start``            | 4 copies  | 8,703       | 4         | 0     | 7.347      | 0.523     |
+--------------------------+-----------+-------------+-----------+-------+------------+-----------+
| correlation,             | 39        | 8,191       | 67        | 39    | 1.859      | 0.205     |
| ``u_slice_0``            |           |             |           |       |            |           |
+--------------------------+-----------+-------------+-----------+-------+------------+-----------+
| correlation,             | 38        | 85,471      | 103       | 38    | 1.762      | 0.999     |
| ``u_slice_1``            |           |             |           |       |            |           |
+--------------------------+-----------+-------------+-----------+-------+------------+-----------+
| correlation,             | 38        | 176,385     | 139       | 38    | 1.949      | 1.322     |
| ``u_slice_2``            |           |             |           |       |            |           |
+--------------------------+-----------+-------------+-----------+-------+------------+-----------+
| correlation,             | 38        | 233,202     | 187       | 38    | 2.266      | 1.306     |
| ``u_slice_3``            |           |             |           |       |            |           |
+--------------------------+-----------+-------------+-----------+-------+------------+-----------+

The repeaters count the channel repeaters and the hold and repair buffers on
each bus, and a length counts whole nets, scan branches included. The
correlation buses' worst setup is on the leg from their capture flops in the
top region into the solve unit's adders; the legs across the strip keep more
than 6 ns. The bank figures rest on the SRAM's Liberty model and abstract, and
at the fast corner its -55 C view stands in for -40 C.


14 Slice interface
==================

The slice is hardened once and placed four times, and the top reaches each
instance only through the ports below. This section gives what the top
guarantees at those ports and what the slice returns, so that the slice can be
verified on its own. The function is that of sections 3 to 6, which remain the
reference.

14.1 Ports
----------

The ports of ``dtsp_slice`` are listed below. The code length L comes from
``CODE_LENGTH`` of the package and is never overridden at the top.

+------------------+-------+---------+--------------------------------------------------+
| Port             | Dir   | Width   | Description                                      |
+==================+=======+=========+==================================================+
| ``clk_core``     | in    | 1       | Trunk clock at the slice entry. It drives only   |
|                  |       |         | ``u_region_gate``.                               |
+------------------+-------+---------+--------------------------------------------------+
| ``rst_core_n``   | in    | 1       | Synchronized core reset, active low              |
+------------------+-------+---------+--------------------------------------------------+
| ``region_en``    | in    | 1       | Enable of ``u_region_gate``, a sequencer flop    |
|                  |       |         | ANDed with ``stall_n``                           |
+------------------+-------+---------+--------------------------------------------------+
| ``code_sel``     | in    | 1       | Code of the slice, 0 for A and 1 for B, tied at  |
|                  |       |         | the top                                          |
+------------------+-------+---------+--------------------------------------------------+
| ``acq_valid``    | in    | 1       | A bin is presented in this cycle                 |
+------------------+-------+---------+--------------------------------------------------+
| ``acq_first``    | in    | 1       | The bin is bin 0 of its shot                     |
+------------------+-------+---------+--------------------------------------------------+
| ``acq_code``     | in    | 1       | Code of the shot, 0 for A and 1 for B            |
+------------------+-------+---------+--------------------------------------------------+
| ``acq_comp``     | in    | 1       | The shot is a complement shot (A' or B')         |
+------------------+-------+---------+--------------------------------------------------+
| ``acq_init``     | in    | 1       | The shot is the first of its code in the         |
|                  |       |         | measurement                                      |
+------------------+-------+---------+--------------------------------------------------+
| ``acq_data``     | in    | 16      | Bin value, signed                                |
+------------------+-------+---------+--------------------------------------------------+
| ``dec_start``    | in    | 1       | One-cycle pulse that starts the decode           |
+------------------+-------+---------+--------------------------------------------------+
| ``corr_valid``   | out   | 1       | ``corr_data`` carries a correlator output        |
+------------------+-------+---------+--------------------------------------------------+
| ``corr_data``    | out   | 38      | Correlator output, signed                        |
+------------------+-------+---------+--------------------------------------------------+
| ``scan_en``      | in    | 1       | Scan shift, 0 in the functional mode             |
+------------------+-------+---------+--------------------------------------------------+
| ``test_mode``    | in    | 1       | Test enable of ``u_region_gate``, 0 in the       |
|                  |       |         | functional mode                                  |
+------------------+-------+---------+--------------------------------------------------+
| ``scan_in``      | in    | 4       | Scan chain inputs                                |
+------------------+-------+---------+--------------------------------------------------+
| ``scan_out``     | out   | 4       | Scan chain outputs, tied low in the RTL          |
+------------------+-------+---------+--------------------------------------------------+

14.2 Clocking and registering
-----------------------------

Every flop and bank of the slice is clocked through ``u_region_gate``. An
enabled edge is a rising edge of ``clk_core`` after a cycle with ``region_en``
high, because the gate's latch takes the enable while the clock is low. At any
other edge the slice holds its whole state, banks and outputs included, and it
resumes at the next enabled edge exactly where it stopped.

Every input apart from the clock and the reset is registered at the slice input
by an enabled edge. An input is therefore read only in a cycle that ends with an
enabled edge, and it has no effect in any other cycle. Both outputs are driven
by flops. In this section edge 0 is the enabled edge that registers an input at
the slice input, which is edge 4 of section 5.1 for a bin, and later edges count
enabled edges only.

``code_sel`` is static. ``scan_en`` and ``test_mode`` are held at 0 in the
functional mode. With ``scan_en`` high no bank is read or written, and with
``test_mode`` high the regional gate passes every edge. ``scan_out`` carries no
meaning in the functional mode, since the chains are stitched by the flow.

14.3 Timing given by the top
----------------------------

The top drives the acquisition inputs from the transport flops in the
channels and keeps to the rules below. From release 2.1 the transport flops
sit behind the transport gate, which clocks them for each bin and for the edge
after the last one, so ``acq_valid`` is low between shots and the other
acquisition inputs hold their last value. The acquisition inputs other than
``acq_valid`` carry no meaning in a cycle with ``acq_valid`` low and may hold
any value there.

+--------------------+--------------------------------------------------------------+
| Item               | Rule                                                         |
+====================+==============================================================+
| shot               | 16,384 bins in consecutive cycles with ``acq_valid`` high.   |
|                    | Bin 0 carries ``acq_first``, and ``acq_code``, ``acq_comp``  |
|                    | and ``acq_init`` are held for the whole shot.                |
+--------------------+--------------------------------------------------------------+
| gap between shots  | At least 379 cycles without a bin (section 7).               |
+--------------------+--------------------------------------------------------------+
| first shot         | After a reset, and in each measurement, the first shot of    |
|                    | each code is a code shot with ``acq_init`` high. No other    |
|                    | shot carries ``acq_init``.                                   |
+--------------------+--------------------------------------------------------------+
| own shot window    | For a shot of the slice's code, ``region_en`` is high from 4 |
|                    | cycles before bin 0 to 12 cycles after bin 16,383. Bin 0 may |
|                    | also come in the first cycle after a reset.                  |
+--------------------+--------------------------------------------------------------+
| ``dec_start``      | High for one cycle, at least 8 cycles after bin 16,383 of    |
|                    | the last shot, with ``region_en`` high in the two cycles     |
|                    | before it and in its own cycle. No bin comes from then until |
|                    | the pass has given its last output.                          |
+--------------------+--------------------------------------------------------------+
| stall              | From the cycle after ``dec_start`` on, ``region_en`` may be  |
|                    | low in any cycle until the pass has given its last output,   |
|                    | also within the 12 cycles after the last bin. Acquisition is |
|                    | never stalled.                                               |
+--------------------+--------------------------------------------------------------+
| other cycles       | ``region_en`` may be high or low, also during shots of the   |
|                    | other code.                                                  |
+--------------------+--------------------------------------------------------------+
| reset              | Asserted asynchronously and released synchronously to        |
|                    | ``clk_core``, low for at least 640 ns (section 10.2), with   |
|                    | ``region_en`` high while it is low.                          |
+--------------------+--------------------------------------------------------------+

The port delays that the slice is signed off against at each grade are
derived in section 15.4.

14.4 Accumulation
-----------------

A bin counts only if ``acq_valid`` is high and ``acq_code`` equals
``code_sel``. The slice numbers the bins of such a shot from ``acq_first`` and
changes its stored bin b (section 4.2) as given below, in 32-bit two's
complement. Shots of the other code leave the banks unchanged, whether
``region_en`` is high or low during them.

+--------------+--------------+------------------------------------------+
| ``acq_init`` | ``acq_comp`` | Stored bin b after bin b of the shot     |
+==============+==============+==========================================+
| 1            | 0            | ``acq_data``, sign-extended              |
+--------------+--------------+------------------------------------------+
| 0            | 0            | stored bin b + ``acq_data``              |
+--------------+--------------+------------------------------------------+
| 0            | 1            | stored bin b - ``acq_data``              |
+--------------+--------------+------------------------------------------+

The odd bin of a word reaches its bank at edge 3 and the even bin at edge 4,
within the 6 edges that section 5.1 leaves to the slice.

14.5 Decode
-----------

The edge that registers ``dec_start`` is edge 0 of the pass. The slice then
reads its bins 0 to 16,383 in order, one per enabled edge, and writes zero
behind each read. After a whole pass every stored bin is therefore zero, and a
second pass without a shot in between gives outputs of zero.

The correlator input is ``r(m)``, the stored bin m for m = 0 to 16,383 and zero
for every other m. Output n, for n = 0 to 16,384 + L - 2, is::

    c(n) = sum over j = 0 to L - 1 of  a(j) * r(n - (L - 1) + j)

where ``a(j)`` is +1 if laser bit j of the slice's code is 1 and -1 if it is 0
(Melfort-DTSP Interface, section 3.3), code A for ``code_sel`` 0 and code B
for 1. This is the output xN or yN of section 6.2, and output n belongs
to bin ``n - (L - 1)``. The correlator starts every pass empty.

Output n is registered at enabled edge 7 + n. ``corr_valid`` is therefore high
at exactly the 16,384 + L - 1 consecutive enabled edges 7 to 16,384 + L + 5
(16,453 for L = 64), and low at every other enabled edge. ``corr_data`` is zero
whenever ``corr_valid`` is low: before and after a pass, during acquisition,
while the region runs idle and in reset. During a stall both outputs hold, and
each output is counted once, at its own enabled edge.

14.6 Reset
----------

While ``rst_core_n`` is low, ``corr_valid`` and ``corr_data`` are 0 and no
input is taken. A reset may fall in any cycle of a shot, a pass or its flush.
It ends the pass, and the stored bins are undefined until the next first shot
of the slice's code has written them. A reset while no shot, pass or flush
runs leaves the banks as they are, and so does scan shift (Melfort-DTSP
Interface, section 1.5). Scan shift does load the capture flops that hold
words 0 and 1 for the next pass, so after a shift bins 0 to 3 of a decode
without a shot between are undefined.


15 Speed grades
===============

Release 2.0 is one block for two products. The 85 MHz grade is that of
releases 1.0 to 1.2. The 100 MHz grade takes ``clk_core`` from a converter at
200 MS/s, halved in the chip's clock block in the same way. The layout is a
full-layer respin of release 1.2 with the outline, pins and pin order of that
release. It is closed at 100 MHz and signed off at both grades, so that one GDS
serves both products.

15.1 Grades
-----------

The grades differ only in the items below.

+------------------------------------------+------------------+------------------+
| Item                                     | 85 MHz grade     | 100 MHz grade    |
+==========================================+==================+==================+
| converter sample rate                    | 170 MS/s         | 200 MS/s         |
+------------------------------------------+------------------+------------------+
| ``clk_core`` frequency                   | 85 MHz           | 100 MHz          |
+------------------------------------------+------------------+------------------+
| ``clk_core`` period                      | 11.764 ns        | 10.0 ns          |
+------------------------------------------+------------------+------------------+
| setup uncertainty of ``clk_core`` (3%)   | 0.353 ns         | 0.30 ns          |
+------------------------------------------+------------------+------------------+
| bin length                               | 1.2 m            | 1.0 m            |
+------------------------------------------+------------------+------------------+
| fiber covered by the 16,384 bins         | 19.7 km          | 16.4 km          |
+------------------------------------------+------------------+------------------+
| fiber kept clear by the period floor     | 20.0 km          | 16.7 km          |
| (16,667 bins, section 7)                 |                  |                  |
+------------------------------------------+------------------+------------------+

Everything else is the same at both grades: ``clk_host`` at 20 ns,
``clk_ring`` at 40 ns, the shift mode at 50 ns, the hold uncertainty of
0.05 ns, every port budget, the cell ceilings, the static IR-drop limit of 1.5%
per level, the routing layers, the outline and the strip goals, and the profile
limit of 17,000 cycles.

15.2 Targets
------------

The specification's targets hold at both grades with the same values. A target
in time is read against the grade's own clock, as listed below.

+--------------------------------------------+--------------------------+--------------------------+
| Target                                     | 85 MHz                   | 100 MHz                  |
+============================================+==========================+==========================+
| insertion delay, port to any core sink     | 5.1 ns at most           | 5.1 ns at most           |
+--------------------------------------------+--------------------------+--------------------------+
| skew over all core sinks, the 18 SRAM      | 0.7 ns at most           | 0.7 ns at most           |
| clock pins included                        |                          |                          |
+--------------------------------------------+--------------------------+--------------------------+
| arrival at the four slice clock entries    | within 0.3 ns            | within 0.3 ns            |
+--------------------------------------------+--------------------------+--------------------------+
| each enable path                           | one cycle, 11.764 ns     | one cycle, 10.0 ns       |
+--------------------------------------------+--------------------------+--------------------------+
| core flops behind the regional gates       | at least 85%             | at least 85%             |
+--------------------------------------------+--------------------------+--------------------------+
| idle standard-cell power                   | 15% of acquisition power | 15% of acquisition power |
|                                            | at 85 MHz at most        | at 100 MHz at most       |
+--------------------------------------------+--------------------------+--------------------------+
| ADC port to bank write                     | 10 cycles (117.6 ns) at  | 10 cycles (100 ns) at    |
|                                            | most                     | most                     |
+--------------------------------------------+--------------------------+--------------------------+
| profile latency                            | 17,000 cycles (200 us)   | 17,000 cycles (170 us)   |
|                                            | at most                  | at most                  |
+--------------------------------------------+--------------------------+--------------------------+
| slice utilization                          | 52%                      | 52%                      |
+--------------------------------------------+--------------------------+--------------------------+
| spare reach                                | 150 um                   | 150 um                   |
+--------------------------------------------+--------------------------+--------------------------+

15.3 Closure at 100 MHz
-----------------------

A period of 10.0 ns takes 1.711 ns from every ``clk_core`` path, 1.764 ns of
period less 0.053 ns of uncertainty. Before any layout was built at 10 ns, each
path class was estimated as its slack at 85 MHz less 1.711 ns, as listed below.
The measured figures are those of the release 1.1 layout at the slow corner
(run r17, rebuilt byte for byte and signed off in r18, and kept by release 1.2
in r20). The flat figures come from the project's own flat timing across both
levels and from the bank and bus reports, which time the SRAMs through their
Liberty models.

+----------------------------------+-------------+--------------------------+--------------------+
| Path class                       | Endpoints   | Slack at 85 MHz          | Slack at 10 ns     |
|                                  |             | (measured)               | (estimate)         |
+==================================+=============+==========================+====================+
| bank read to capture flop, slice | 256 in each | +1.491 ns (slice         | -0.22 ns, -0.27 ns |
|                                  | slice       | sign-off), +1.441 ns     |                    |
|                                  |             | (bank report)            |                    |
+----------------------------------+-------------+--------------------------+--------------------+
| offset macro read to capture     | 128         | +1.372 ns (top           | -0.34 ns, -0.36 ns |
| flop, ``u_cal_store``            |             | sign-off), +1.350 ns     |                    |
|                                  |             | (bank report)            |                    |
+----------------------------------+-------------+--------------------------+--------------------+
| solve divider, ``divide_low`` to | 52 within   | +1.648 ns (top           | -0.06 ns, -0.41 ns |
| ``divide_remainder``             | 0.2 ns of   | sign-off), +1.303 ns     |                    |
|                                  | failing     | (flat)                   |                    |
+----------------------------------+-------------+--------------------------+--------------------+
| correlation legs into the solve  | 78, two     | +2.166 ns (top           | +0.46 ns, +0.05 ns |
| unit's channel sums              | 39-bit sums | sign-off), +1.762 ns     |                    |
|                                  |             | (bus report)             |                    |
+----------------------------------+-------------+--------------------------+--------------------+
| correlator stages, slice         |             | +2.068 ns (slice         | +0.36 ns           |
|                                  |             | sign-off)                |                    |
+----------------------------------+-------------+--------------------------+--------------------+
| accumulator add after the        |             | +2.287 ns (slice         | +0.58 ns           |
| capture flop, slice              |             | sign-off), +2.297 ns     |                    |
|                                  |             | (bank report)            |                    |
+----------------------------------+-------------+--------------------------+--------------------+
| attenuation term, ATTEN to       |             | +2.760 ns (top sign-off) | +1.05 ns           |
| ``atten_sum``                    |             |                          |                    |
+----------------------------------+-------------+--------------------------+--------------------+
| slice port paths                 |             | +2.288 ns or more (slice | +1.58 ns or more,  |
|                                  |             | sign-off)                | section 15.4       |
+----------------------------------+-------------+--------------------------+--------------------+
| every other class                |             | +3.461 ns or more (top   | +1.75 ns or more   |
|                                  |             | sign-off)                |                    |
+----------------------------------+-------------+--------------------------+--------------------+

Both SRAM read classes fail by this estimate. The slice path has the macro's
clock pin at 1.064 ns, 9.48 ns from clock to ``A_DOUT`` (9.0 ns in the Liberty
model at the slow corner with 5% derate), the setup of 0.32 ns of the capture
flop (``sg13g2_sdfrbp_1``) and the capture clock at about 0.98 ns. The offset
macro's path is the same but for 9.51 ns from clock to ``A_DOUT`` into a load
of 16.9 fF and a buffer of 0.18 ns in front of the capture flop. The first
layout closed at 10 ns with the flow of release 1.2 unchanged (run r21) failed
in these two classes after routing, and its failing endpoints at sign-off were
theirs (256 in the slice, 128 in the top).

Release 2.0 therefore gives every SRAM read two cycles, the bank reads of the
slices and the offset reads of the solve region alike. Nothing else in the
datapath changes, and the division keeps its 8 stages of two restoring steps.

Two-cycle reads. A macro reads at a clock edge and holds its output until its
next access. Its capture flops now load only at the second edge after that
read edge, enabled by the read enable delayed through two flops
(``read_settling`` and ``read_landing``), and the macro takes no access at the
edge between. The schedule of each kind of read is given below. Cycle 0 is the
cycle in which the read is issued, edge n ends cycle n - 1, and only enabled
edges of the region count.

+----------------------------+--------------------------------+-----------+-----------+----------------------------+
| Read                       | Cycle 0                        | Macro     | Capture   | Word taken                 |
|                            |                                | read edge | edge      |                            |
+============================+================================+===========+===========+============================+
| bank read of word w + 2    | even bin of word w in the      | 2         | 4         | in cycle 4, by the even    |
|                            | stream, bank enable and        |           |           | bin of word w + 2          |
|                            | address loaded at edge 1       |           |           |                            |
+----------------------------+--------------------------------+-----------+-----------+----------------------------+
| decode read of offset word | bin 4w accepted by the solve   | 1         | 3         | at edge 4, into stage 4 of |
| w                          | unit, read issued without a    |           |           | bin 4w                     |
|                            | register                       |           |           |                            |
+----------------------------+--------------------------------+-----------+-----------+----------------------------+
| ring read of an offset     | state READ, followed by SETTLE | 1         | 3         | from edge 3, with the      |
| word                       | and CAPTURE                    |           |           | acknowledge (state         |
|                            |                                |           |           | ACKNOWLEDGE)               |
+----------------------------+--------------------------------+-----------+-----------+----------------------------+

The bank read needs no change of its read-ahead. The word lands at edge 4 and
is taken in cycle 4, so the schedule has no cycle to spare. The bank of word w
writes that word at edge 4 and reads word w + 4 at edge 6, which it captures at
edge 8, so within its 8-edge turn no access falls between a read and its
capture. The offset read is issued one cycle earlier than in release 1.2, in
the cycle in which the word's first bin is accepted instead of from a register
one edge later. Its word therefore still reaches the capture flops at edge 3,
as before, and stage 4 of bins 4w to 4w + 3 takes its lanes from it. The next
word's capture, at edge 7 at the earliest, coincides with the edge that loads
stage 4 of bin 4w + 3, which still sees the old word. A ring read passes the
added state SETTLE between READ and CAPTURE.

The costs are listed below.

- An enable multiplexer in front of each capture flop, 256 in each slice and
  128 in the offset store, and two enable flops for each macro. The slice has
  6,965 cells after synthesis in run r24 against 6,366 in r21, and 11,050
  placed cells after routing.
- One ``clk_core`` cycle more for a ring read of an offset word. The ring's
  turnaround of at most 16 ``clk_ring`` cycles (Melfort-DTSP Interface,
  section 5.3) is unchanged.
- No cycle on the decode path or the acquisition path. The ADC port to bank
  write stays at 7 and 8 cycles and the profile latency as in section 5.2.

Timing exception. The read constraints of the slice and the offset read
constraints of the top declare a multicycle path from each macro to its capture
flops, ``-setup 2`` with ``-hold 1``, so that setup is checked at the second
edge and hold stays at the launching edge. The exception is true only while the
macro takes no access at the edge after a read, because that access would
change its output before the capture. The RTL asserts this for each bank
(``bank_read_enable[k] |=> !bank_enable[k]``) and for each offset macro (a read
in one cycle, no enable in the next), with the assertions off in scan shift,
where both macros are held idle. The checks below justify the exception.

- ``make read-assertions`` runs the 19 bench runs of both levels (7 of the
  slice, 12 of the top) on the RTL at 10 ns with the kit's SRAM model and the
  assertions. All pass.
- ``make check-read-assertions-fails`` runs three bad copies of the RTL: a bank
  held enabled after each read, a ring read repeated in its settle cycle and
  each offset word read on two bins in a row. Each fails through the assertion
  alone, while the bench's own checks still pass.
- ``make read-proof`` proves by k-induction (depth 4, z3) that no bank of the
  accumulator takes an access in the cycle after its read, with the SRAM
  outputs free. It rests on three assumptions, stated in the proof's checker:
  the run starts from reset, ``scan_en`` is low, and a pass never restarts in
  the cycle after an even bin, since a shot and a decode pass each stream bins
  0 to 16,383 on successive enabled edges. ``make check-read-proof-fails``
  shows that the proof refuses the held bank enable.

The offset store's property is covered by the bench runs and the bad cases
only, without a proof.

Clock offset not taken. The plan before layout was to advance each macro's
clock by 0.40 to 0.45 ns ahead of the registers of its region, with the
two-cycle read as the fallback. Three findings of the design review of the
grade ruled it out. A read sees ``A_CLK`` against its own capture flops, not
against the region's registers, and the tree builder had put those flops ahead
of ``A_CLK`` by 0.08 ns (release 1.2 slice), 0.17 ns (slice of r21) and 0.39 ns
(top of r21), so a fixed advance left a slack that moved by 0.3 ns from one
build to the next. The skew target of 0.7 ns counts the 18 SRAM clock pins, and
on r21 the tree alone had 0.385 ns at the slow corner, so 0.385 + 0.40 =
0.79 ns would have missed it. Moving a pin onto an earlier net of the slice
tree loads a net that drives about a sixteenth of the slice's sinks, and a
branch of its own from the solve gate loses about 0.07 ns of clock
reconvergence pessimism removal. The two-cycle read leaves the trees as the
clock tree stage builds them.

Division. The 16-stage division was planned from flat timing at 85 MHz, which
took 0.345 ns more than the top's own sign-off on the divider. On r21 the worst
divider path kept +0.561 ns in the top's own final timing, and on r22 the top
closes with margin after routing and in flat timing, so the division keeps its
8 stages and adds neither flops nor cycles.

Correlation legs. The legs from the correlation capture flops into the solve
unit's channel sums fail at detail placement, before repair (-1.142 ns in r21,
-1.495 ns in r22), through the ripple of the 39-bit sums. The repair of the
flow closes them, to +1.300 ns at global route in r22. No register stage was
added ahead of the channel sums.

Results. The worst setup slack of each class at the slow corner, from the flow's
reports at detail placement (ideal clocks, before repair) and after routing, is
given below for r21 and for r23, the layout of the release, which is r22 with
the outline of release 1.2. Each figure is the worst of the class among the
stage's 200 worst endpoints, read by ``flow/paths_by_unit.py``. A class with
no endpoint among them is marked "not listed", so its slack is larger than
that of every listed endpoint.

+----------------------+------------------+------------------+------------------+------------------+
| Path class           | r21 detail       | r21 after        | r23 detail       | r23 after        |
|                      | placement        | routing          | placement        | routing          |
+======================+==================+==================+==================+==================+
| bank reads, slice    | -0.095 ns        | -0.205 ns        | not listed       | not listed       |
+----------------------+------------------+------------------+------------------+------------------+
| offset reads, top    | -0.379 ns        | -0.333 ns        | not listed       | not listed       |
+----------------------+------------------+------------------+------------------+------------------+
| solve pipeline       | -0.377 ns        | +0.662 ns        | -0.322 ns        | +1.017 ns        |
+----------------------+------------------+------------------+------------------+------------------+
| START copy into the  | not listed       | +0.561 ns        | +1.005 ns        | +1.045 ns        |
| divider              |                  |                  |                  |                  |
+----------------------+------------------+------------------+------------------+------------------+
| correlation legs     | -1.142 ns        | not listed       | +0.356 ns        | +1.028 ns        |
| into the channel     |                  |                  |                  |                  |
| sums                 |                  |                  |                  |                  |
+----------------------+------------------+------------------+------------------+------------------+
| slice correlator and | not listed       | +0.664 ns        | +1.199 ns        | +1.003 ns        |
| its inputs           |                  |                  |                  |                  |
+----------------------+------------------+------------------+------------------+------------------+
| worst of the slice   | -0.095 ns        | -0.205 ns        | +1.199 ns        | +1.003 ns        |
+----------------------+------------------+------------------+------------------+------------------+
| worst of the top     | -1.142 ns        | -0.333 ns        | -0.322 ns        | +1.017 ns        |
+----------------------+------------------+------------------+------------------+------------------+

The solve pipeline misses at placement in both runs and the correlation legs
in r21. Both are met by the repair behind the tree, so they take no change of
RTL. r22, with
the slice one row taller, gave +1.111 ns at the slice and +1.248 ns at the top
after routing.

Sign-off of both levels at 100 MHz gave the figures below on r21 and on the
release layout, built again from a clean checkout in run r24. The layouts of
r24 are byte-identical to those of r23, which is r22 with the slice outline of
release 1.2 (1,608.96 x 1,636.74 um) restored, so r22 had the slice one row
taller. A dash marks a figure that is not recorded. The 85 MHz runs of the same
layout are given in section 15.4.

+--------------------------------+--------------------------------+--------------------------------+
| Check at 100 MHz               | r21                            | r24                            |
+================================+================================+================================+
| slice setup                    | -0.179 ns (256 bank read       | +1.515 ns                      |
|                                | endpoints)                     |                                |
+--------------------------------+--------------------------------+--------------------------------+
| slice hold                     | +0.107 ns                      | +0.122 ns                      |
+--------------------------------+--------------------------------+--------------------------------+
| slice, whole run               | failed                         | SIGNOFF PASS (29 passed)       |
+--------------------------------+--------------------------------+--------------------------------+
| top setup                      | -0.268 ns (128 offset read     | +1.443 ns                      |
|                                | endpoints)                     |                                |
+--------------------------------+--------------------------------+--------------------------------+
| top, minimum period of the     | -0.258 ns (the slice's bank    | -                              |
| slice view                     | read)                          |                                |
+--------------------------------+--------------------------------+--------------------------------+
| top hold                       | +0.127 ns                      | +0.122 ns                      |
+--------------------------------+--------------------------------+--------------------------------+
| top electrical                 | failed, trunk_hop_0 drives 9   | passed                         |
|                                | loads against 8                |                                |
+--------------------------------+--------------------------------+--------------------------------+
| top, whole run                 | -                              | SIGNOFF PASS (30 passed)       |
+--------------------------------+--------------------------------+--------------------------------+

The project's own checks ran at both grades on r24 (``make own-checks`` and
``make own-checks GRADE=100mhz``), and all passed. Their timing figures are
given below. The clock tree is the same at both grades, so the trunk report
gives the same insertion, skew and arrivals at both. The skew over the
registers alone equals that over all core sinks, and the mean arrival at the
SRAM clock pins lies 0.030 ns ahead of that of the registers.

+--------------------------------------+------------------------------+------------------------------+
| Check on r24                         | Slow corner                  | Fast corner                  |
+======================================+==============================+==============================+
| flat timing at 85 MHz, setup         | +2.799 ns (``u_slice_1``     | +4.476 ns (``laser_trig``)   |
|                                      | correlator stage 5)          |                              |
+--------------------------------------+------------------------------+------------------------------+
| flat timing at 85 MHz, hold          | +0.270 ns (``bank_data`` to  | +0.010 ns                    |
|                                      | ``A_DIN``)                   | (``u_sequencer.laser_code``  |
|                                      |                              | to the ``laser_code`` port)  |
+--------------------------------------+------------------------------+------------------------------+
| flat timing at 100 MHz, setup        | +1.088 ns                    | +2.765 ns                    |
+--------------------------------------+------------------------------+------------------------------+
| flat timing at 100 MHz, hold         | +0.270 ns                    | +0.010 ns                    |
+--------------------------------------+------------------------------+------------------------------+
| flat timing, shift mode, setup       | +20.560 ns                   | +22.235 ns                   |
+--------------------------------------+------------------------------+------------------------------+
| flat timing, shift mode, hold        | +0.314 ns                    | +0.010 ns                    |
+--------------------------------------+------------------------------+------------------------------+
| insertion delay, port to any core    | 2.740 ns                     | 1.320 ns                     |
| sink (5.1 ns at most)                |                              |                              |
+--------------------------------------+------------------------------+------------------------------+
| skew over all 15,310 core sinks, the | 0.242 ns                     | 0.238 ns                     |
| 18 SRAM clock pins included (0.7 ns  |                              |                              |
| at most)                             |                              |                              |
+--------------------------------------+------------------------------+------------------------------+
| slice entries, ``u_slice_0`` to      | 1.543, 1.428, 1.451 and      | 0.697, 0.678, 0.723 and      |
| ``u_slice_3``                        | 1.522 ns                     | 0.794 ns                     |
+--------------------------------------+------------------------------+------------------------------+
| spread of the slice entries (0.3 ns  | 0.116 ns                     | 0.116 ns                     |
| at most)                             |                              |                              |
+--------------------------------------+------------------------------+------------------------------+
| SRAM clock pins, against the         | 2.544 to 2.676 ns, against   | -                            |
| registers                            | 2.498 to 2.740 ns            |                              |
+--------------------------------------+------------------------------+------------------------------+
| worst enable path at 85 MHz (one     | +6.420 ns setup              | -                            |
| cycle)                               | (``u_slice_2``)              |                              |
+--------------------------------------+------------------------------+------------------------------+
| worst enable path at 100 MHz (one    | +4.708 ns setup              | -                            |
| cycle)                               |                              |                              |
+--------------------------------------+------------------------------+------------------------------+
| worst enable hold, both grades       | -                            | +0.606 ns (copy of           |
|                                      |                              | ``u_solve_gate``)            |
+--------------------------------------+------------------------------+------------------------------+

The worst flat hold at the fast corner is the ``laser_code`` output. The top's
own sign-off gives +0.122 ns as its worst hold. The other checks of
``make own-checks`` and the related targets gave the results below on r24.

+--------------------------------------+------------------------------------------------------------+
| Check on r24                         | Result                                                     |
+======================================+============================================================+
| idle share of acquisition power (15% | 11.5% at 85 MHz (2.700 mW idle, 28.700 mW in acquisition), |
| at most, typical corner)             | 11.2% at 100 MHz                                           |
+--------------------------------------+------------------------------------------------------------+
| core flops behind the regional gates | 95.0%, 239 flops ungated                                   |
| (85% at least)                       |                                                            |
+--------------------------------------+------------------------------------------------------------+
| slice utilization (52% +- 3)         | 53.5%                                                      |
+--------------------------------------+------------------------------------------------------------+
| scan shift                           | 24 of 24 chains: the slice's 4 of 799 to 800 flops, and    |
|                                      | the top's 20 of 691 to 800 flops (15,562 flops, 3 lockup   |
|                                      | latches) in 832 shift cycles at 50 ns                      |
+--------------------------------------+------------------------------------------------------------+
| spare reach, slice (150 um at most)  | 14 groups, 168 spares, farthest cell 143.0 um from a group |
+--------------------------------------+------------------------------------------------------------+
| spare reach, top (150 um at most)    | 42 groups, 390 spares, none used, farthest cell 142.1 um   |
|                                      | from a group, farthest free clock load 146.7 um from a     |
|                                      | flop's group                                               |
+--------------------------------------+------------------------------------------------------------+
| bus report                           | 12 buses, no negative slack                                |
+--------------------------------------+------------------------------------------------------------+
| bank report                          | 18 macros, no negative slack                               |
+--------------------------------------+------------------------------------------------------------+
| TopMetal2 spacing                    | passed                                                     |
+--------------------------------------+------------------------------------------------------------+
| frozen outline                       | die and every pin of both levels (77 at the slice, 161 at  |
|                                      | the top) as in release 1.2                                 |
+--------------------------------------+------------------------------------------------------------+
| hand-off views                       | every view read back, every shape inside the outline at    |
|                                      | both levels, pin order as documented                       |
+--------------------------------------+------------------------------------------------------------+
| read assertions and read proof       | 19 of 19 bench runs pass at 10 ns, successful k-induction  |
+--------------------------------------+------------------------------------------------------------+

The remaining items are as follows.

- Far enable. The tightest enable path is the one to ``u_slice_2``, at
  +4.708 ns in one cycle of 10 ns and +6.420 ns at 85 MHz, with hold at least
  +0.606 ns (trunk report, r24). The far slice's gate clock arrives 1.27 to
  1.33 ns before the clock of the launching flop.
- ADC inputs. After the budget of 5.3 ns, 4.4 ns remain to the input registers.
  Setup had +5.360 ns at 85 MHz, about +3.65 ns at 10 ns (estimate). Hold
  (+0.331 ns at the fast corner, run r17) does not depend on the period.
- Laser outputs. 3.2 ns remain from the clock edge to the pin, and the outputs
  had +3.461 ns at 85 MHz, about +1.75 ns at 10 ns (estimate, section 13).
- Host and ring crossings. Each is bounded by one ``clk_core`` period, 10 ns at
  this grade. The tightest path under these bounds, through a scan lockup latch
  between ``clk_core`` and ``clk_host``, had +3.948 ns at 85 MHz (run r17),
  about +2.2 ns at 10 ns (estimate). The host and ring ports keep their clocks
  and budgets.
- IR drop and idle power. Static IR drop grows with the clock. On r24 it is
  0.090% (VDD) and 0.100% (VSS) at the top and 0.033% and 0.031% at the slice
  at 100 MHz, against 1.5% per level. The idle share is 11.2% at 100 MHz and
  11.5% at 85 MHz.
- Trunk fanout. On r21 ``trunk_hop_0`` drove 9 loads against the fanout limit of
  8. A channel with more taps than its hop can drive beside the next hop and
  the slice entry now takes them from a branch buffer beside the hop
  (section 11.4). From r22 on the hop's load count is back at 8, so no branch
  buffer was needed, and the top's electrical check passes at both grades on
  r24.
- Scan. The shift mode stays at 50 ns (20 MHz), with +20.560 ns of setup and
  +0.010 ns of hold in flat timing on r24. FLOOR_USED joins the top's four
  chains.

15.4 Sign-off at both grades
----------------------------

The same GDS and netlists of both levels are signed off once for each grade,
with the constraints and runs of that grade, as listed below. The layout is
built against the 100 MHz constraints, and the 85 MHz runs time the same
layout at 11.764 ns.

+-----------+-----------------------------------+-----------------------------------------+
| Level     | 85 MHz                            | 100 MHz                                 |
+===========+===================================+=========================================+
| slice     | ``signoff/dtsp_slice.toml``       | ``signoff/dtsp_slice_100mhz.toml``      |
+-----------+-----------------------------------+-----------------------------------------+
| top       | ``signoff/dtsp_top.toml``         | ``signoff/dtsp_top_100mhz.toml``        |
+-----------+-----------------------------------+-----------------------------------------+

Each configuration includes the locked limits of its own name, which differ
between the grades only in the period and setup uncertainty of ``clk_core``.

The slice is signed off against port delays of its own, which stand for the
top's side of each slice pin. The top launches the slice inputs from flops in
its own region, up to 6.6 mm of buffered Metal5 from the far slice, which
takes about 4 ns at the slow corner with clock-to-output and trunk skew. That
route is the same at both grades. The input budget falls by 1.0 ns to 5.0 ns,
which still covers it, and the output budget falls to 6.0 ns in the same way,
which the top keeps for the route from a slice pin to the transport flop in the
next channel. The slice keeps the rest of the period, as given below.

+----------------------------------+-------------+-------------+-------------+-------------+
| Slice ports                      | Budget at   | Slice keeps | Budget at   | Slice keeps |
|                                  | 85 MHz      | at 85 MHz   | 100 MHz     | at 100 MHz  |
+==================================+=============+=============+=============+=============+
| ``rst_core_n``, ``region_en``,   | 6.0 ns      | 5.4 ns      | 5.0 ns      | 4.7 ns      |
| ``code_sel``, ``acq_*``,         |             |             |             |             |
| ``dec_start`` (inputs)           |             |             |             |             |
+----------------------------------+-------------+-------------+-------------+-------------+
| ``corr_valid``, ``corr_data``    | 7.0 ns      | 4.4 ns      | 6.0 ns      | 3.7 ns      |
| (outputs)                        |             |             |             |             |
+----------------------------------+-------------+-------------+-------------+-------------+

The slice's port paths lose 0.711 ns at 100 MHz. On the release 1.1 slice
(run r17) they had +4.005 ns (``region_en`` to the gate), +4.065 ns (the
acquisition inputs), +2.288 ns (recovery from ``rst_core_n``) and +2.825 ns
(the outputs), about +3.29, +3.35, +1.58 and +2.11 ns at 100 MHz (estimates).
On the top's side, the legs from the slice pins to the channel flops had at
least +6.123 ns (bus report, run r17), about +4.4 ns at 10 ns.

Release 2.0 was built from a clean checkout of commit eeeaf43 and signed off
whole at both grades in run r24 (``make signoff`` with its runs recorded, 118
minutes). Every run ended in SIGNOFF PASS, with the figures below. Setup is read
at the slow corner and hold at the fast corner. The top's power counts each
slice with the power of its own run, and the profile is the sustained workload
at the grade's period.

+-----------------------+--------------------------+---------+---------+--------+----------------+----------+
| Configuration         | Verdict                  | Setup   | Hold    | Power  | IR drop, VDD   | Profile  |
|                       |                          | (ns)    | (ns)    | (mW)   | and VSS        | (cycles) |
+=======================+==========================+=========+=========+========+================+==========+
| ``dtsp_slice``        | SIGNOFF PASS, 29 passed  | +2.646  | +0.122  | 9.070  | 0.028%, 0.026% | -        |
+-----------------------+--------------------------+---------+---------+--------+----------------+----------+
| ``dtsp_top``          | SIGNOFF PASS, 30 passed  | +3.154  | +0.122  | 42.30  | 0.077%, 0.085% | 16,491   |
+-----------------------+--------------------------+---------+---------+--------+----------------+----------+
| ``dtsp_slice_100mhz`` | SIGNOFF PASS, 29 passed  | +1.515  | +0.122  | 10.669 | 0.033%, 0.031% | -        |
+-----------------------+--------------------------+---------+---------+--------+----------------+----------+
| ``dtsp_top_100mhz``   | SIGNOFF PASS, 30 passed  | +1.443  | +0.122  | 49.64  | 0.090%, 0.100% | 16,492   |
+-----------------------+--------------------------+---------+---------+--------+----------------+----------+

The sizes and the bench figures of r24 are given below. Coverage and mutants
come from the whole runs.

+----------------------------------+----------------------+----------------------+
| Figure on r24                    | Slice                | Top                  |
+==================================+======================+======================+
| cells after synthesis            | 6,965                | 13,936               |
+----------------------------------+----------------------+----------------------+
| placed cells                     | 11,050               | 20,855               |
+----------------------------------+----------------------+----------------------+
| cell area                        | 295,450 um2          | 368,160 um2          |
+----------------------------------+----------------------+----------------------+
| wire length                      | 676,720 um           | 1,890,300 um         |
+----------------------------------+----------------------+----------------------+
| timing exceptions                | 6, of them 3         | 32, of them 3        |
|                                  | multicycle paths     | multicycle paths     |
+----------------------------------+----------------------+----------------------+
| endpoints under an exception     | 512                  | 3,484                |
+----------------------------------+----------------------+----------------------+
| line coverage                    | 100%                 | 99.63% (807 of 810)  |
+----------------------------------+----------------------+----------------------+
| branch coverage                  | 100%                 | 99.125% (340 of 343) |
+----------------------------------+----------------------+----------------------+
| mutants killed, all              | 86.7% (26 of 30)     | 93.3% (28 of 30)     |
+----------------------------------+----------------------+----------------------+
| mutants killed, control          | 75% (15 of 20)       | 100% (20 of 20)      |
+----------------------------------+----------------------+----------------------+

The top's RTL check proved 9,006 of its 9,028 compare points. The other 22,
in the solve unit, rest on 20,000 random cycles. The probe bench of the
coverage runs counted 7 cycles from the ADC port to the bank write for odd bins
and 8 for even bins at both grades, and the ring's worst turnaround in the
headroom run was 7 cycles. The release runs of all four configurations are in
run r24's record.

The kit's extra design rules have no verdict on the top GDS of release 2.0.
A run on the GDS of r23 was stopped after 66 minutes, because it held 27 GB of
memory beside the release runs, and a later run (r26) lost three of its
processes to the same shortage. CI (``.ci/run``) passed 24 of 24 checks on a clean
checkout of eeeaf43 in 12.4 minutes.


16 Power recovery
=================

Release 2.1 takes the block's power at 100 MHz down by at least 10% at both
levels, to at most 9.60 mW for the slice and 44.60 mW for the top on the
sign-off workload (release 2.0: 10.669 and 49.64 mW), with the function, cycle
counts, outline, pins, both grades and every timing target of release 2.0
kept. The pass gates and the padded taps make the clock latency behind the
``clk_core`` pin about 0.4 ns longer at the slow corner, so the chip's clock
block must be set again for this release (section 16.4).

16.1 Breakdown
--------------

``make power-breakdown`` (with ``GRADE=100mhz`` for the grade) splits the
sign-off's power figure by phase of the workload (idle, acquisition, decode),
by group (SRAM macros, clock network, register data, combinational logic,
leakage) and by unit. Its method and tables, before and after, are in the
power document (Melfort-DTSP Power). The rows that set the work are the
following (release 2.0 at 100 MHz, typical corner).

+--------------------------------------------+-----------------------------+
| Row                                        | Release 2.0                 |
+============================================+=============================+
| slice: correlator registers, whole workload| 6.07 of 10.669 mW           |
+--------------------------------------------+-----------------------------+
| slice: clock tree                          | 2.11 mW                     |
+--------------------------------------------+-----------------------------+
| top, idle: trunk pads (196 ``buf_4``)      | 0.95 of 2.95 mW             |
+--------------------------------------------+-----------------------------+
| top, idle: trees of free-running groups    | 0.76 mW                     |
| (``buf_8`` and ``buf_16``)                 |                             |
+--------------------------------------------+-----------------------------+
| top, idle: free-running flops (239)        | 0.75 mW                     |
+--------------------------------------------+-----------------------------+

The correlator's 2,473 registers are clocked by the regional gate through
every acquisition cycle, in which they shift zeros. That is 57% of the slice's
power for a unit that works only in decode.

16.2 Local gates
----------------

Each unit that a phase leaves idle gets a ``dtsp_clock_gate`` below its
regional gate, or below the trunk where it has none. Each gate runs in reset,
so that a simulation whose reset is low from time zero clocks its flops into
their reset state.

+---------------------------------+------------------------------------------+-------+
| Gate                            | Open                                     | Flops |
+=================================+==========================================+=======+
| ``u_golay_corr.u_pass_gate``,   | from the edge after ``dec_start``'s      | 2,473 |
| each slice                      | register until the pass's last output    |       |
|                                 | has left                                 |       |
+---------------------------------+------------------------------------------+-------+
| ``u_sequencer.u_count_gate``    | on START and outside the idle phase      | 111   |
+---------------------------------+------------------------------------------+-------+
| ``u_transport_gate``, with a    | for each bin and the edge after the last | 85    |
| copy in channels 1, 2 and 3     | one                                      |       |
+---------------------------------+------------------------------------------+-------+

Between passes every register of the correlator holds zero, which is also what
a free-running clock would shift in, so the stopped clock changes no output.
An assertion in the correlator checks that a stopped correlator sees no input
and drives zero. The sequencer's stopped registers hold the idle phase, and the
transport's hold a bin that no slice takes without ``acq_valid``. A gate that
opens one edge late fails the locked bench's own checks (``make
gate-wake-late``). A flop behind a local gate below a regional gate counts
with the regional gate in the 85% share (section 11.2), so the pass gates leave
the share at 95.0% (run r27).

16.3 Idle share
---------------

A lower acquisition power raises the idle share, since the trunk and the
free-running flops do not shrink with it. The correlator's gate alone took the
idle share on the placed layout from 11.2% to 25.6%. The idle rows are
therefore cut at their cause: the sequencer's counters and the bin transport
stop in idle, the taps are raised to the slice sinks with delay cells
(``sg13g2_dlygate4sd3_1``, trimmed with ``sg13g2_buf_1``), which cost about a
quarter of the power of a ``buf_4`` chain for the same delay, and the top's
trees are built from ``buf_2`` to ``buf_8``. The steps on the placed layout
(``make idle-power-placed GRADE=100mhz``, estimated parasitics) are given below.

+----------------------------------------+-----------+-----------------+--------+
| Layout                                 | Idle (mW) | Acquisition (mW)| Share  |
+========================================+===========+=================+========+
| correlator gate                        | 3.161     | 12.350          | 25.6%  |
+----------------------------------------+-----------+-----------------+--------+
| and delay cells as pads                | 2.341     | 11.550          | 20.3%  |
+----------------------------------------+-----------+-----------------+--------+
| and the sequencer and transport gates  | 1.552     | 11.950          | 13.0%  |
+----------------------------------------+-----------+-----------------+--------+
| and the top's trees up to ``buf_8``    | 1.431     | 11.350          | 12.6%  |
+----------------------------------------+-----------+-----------------+--------+

On the routed layout with sign-off's parasitics (run r27, ``make idle-power``
at both grades) the idle share is 12.9% at 100 MHz (1.412 of 10.950 mW) and
13.3% at 85 MHz (1.252 of 9.400 mW), against 11.2% and 11.5% on release 2.0.
Both meet the target of 15%, but with little to spare. At 85 MHz about 0.16 mW
more idle power, or 11% (1.05 mW) less acquisition power, takes the share
past 15%. Any later saving in acquisition power must therefore take idle power
down with it, and a cut in the slice trees, which draw about 2.8 mW in a shot
at 100 MHz, can break the target on its own.

16.4 Clock latency
------------------

The pass gate adds a gate level above 2,473 flops of each slice, the rest of
the slice tree is balanced to it, and the top's taps are padded up to the later
slice sinks. The clock latency behind the ``clk_core`` pin therefore grows,
while every trunk target still holds. The figures of the trunk report on
sign-off's parasitics are given below for release 2.0 (run r24) and release
2.1 (run r29, ``make trunk-report GRADE=100mhz`` on the release build). The
tree is the same at both grades, and so are these figures.

+----------------------------------------+----------------+----------------+----------------+----------------+
| Figure                                 | r24, slow      | r29, slow      | r24, fast      | r29, fast      |
+========================================+================+================+================+================+
| core registers, arrival after the pin  | 2.498 to 2.740 | 2.898 to 3.207 | 1.082 to 1.320 | 1.282 to 1.431 |
| (ns)                                   |                |                |                |                |
+----------------------------------------+----------------+----------------+----------------+----------------+
| mean late arrival over the top's       | 2.642          | 3.085          | 1.179          | 1.328          |
| registers (ns)                         |                |                |                |                |
+----------------------------------------+----------------+----------------+----------------+----------------+
| mean arrival over the top's registers, | 2.494          | 2.914          | 1.109          | 1.251          |
| midway between early and late (ns)     |                |                |                |                |
+----------------------------------------+----------------+----------------+----------------+----------------+
| insertion delay, port to any core sink | 2.740          | 3.207          | 1.320          | 1.431          |
| (ns), limit 5.1                        |                |                |                |                |
+----------------------------------------+----------------+----------------+----------------+----------------+
| skew over all core sinks (ns), limit   | 0.242          | 0.314          | 0.238          | 0.149          |
| 0.7                                    |                |                |                |                |
+----------------------------------------+----------------+----------------+----------------+----------------+
| spread of the slice entries (ns),      | 0.116          | 0.135          | 0.116          | 0.072          |
| limit 0.3                              |                |                |                |                |
+----------------------------------------+----------------+----------------+----------------+----------------+

Both means are taken over the top's 2,496 (r24) and 2,497 (r29) ``clk_core``
registers, without the slices, the macros and the clock gates, with the
derates of the constraints. The port budgets count from the register nearest
the second mean at every corner (section 13), which is the clock arrival that
the top's sign-off reports. It moves 0.420 ns later at the slow corner and
0.142 ns later at the fast corner, and the mean late arrival 0.443 and
0.149 ns. A chip clock block set for release 2.0 would therefore leave the ADC
words about 0.26 ns of hold against the reference at the fast corner instead
of 0.4 ns, and the laser outputs would reach their pins 0.42 to 0.44 ns later
at the slow corner. The first build of release 2.1 (runs r27 and r28) had
moved it by 0.362 and 0.127 ns; moving the top's spare groups changed the top
region's placement and trees, and the top's registers came 0.058 ns later at
the slow corner. The chip's clock block must be set again for release 2.1
(Melfort-DTSP Integration Notes, section 4.1).

Inside the block every timing target still holds. Flat timing across both
levels at 100 MHz on r29 (``make flat-timing GRADE=100mhz``) has no negative
slack, with the worst figures below.

+------------+--------------+----------------+----------------+
| Mode       | Corner       | Setup (ns)     | Hold (ns)      |
+============+==============+================+================+
| ``func``   | slow         | +1.010         | +0.205         |
+------------+--------------+----------------+----------------+
| ``func``   | fast         | +2.584         | +0.039         |
+------------+--------------+----------------+----------------+
| ``shift``  | slow         | +20.029        | +0.239         |
+------------+--------------+----------------+----------------+
| ``shift``  | fast         | +22.052        | +0.089         |
+------------+--------------+----------------+----------------+

The worst functional setup lies in a correlator stage of ``u_slice_1`` and the
worst hold at a bank input of ``u_slice_3`` (``A_DIN[28]`` of ``u_bank_0``).
Release 2.0 had +1.088 ns of setup and +0.010 ns of hold in the functional
mode (run r24). At 85 MHz on the release build (run r29) flat timing has
a functional setup of +2.721 ns and the same +0.039 ns of hold, the tightest
enable +5.209 ns of setup (the conditioner's gate copy in the top region), the
far regional enable +6.165 ns and every enable +0.375 ns of hold or more (the
sequencer's count gate). At 100 MHz these are +3.498, +4.454 and +0.375 ns.

17 Changes
==========

The changes since release 1.0 are listed below.

+---------+------------------------------------------------------------------------+
| Release | Change                                                                 |
+=========+========================================================================+
| 1.1     | Spare cell groups in both levels (section 12), rows inset from the     |
|         | die edge, no change of function.                                       |
+---------+------------------------------------------------------------------------+
| 1.2     | STATUS.FLOOR_USED (section 7), made as a metal-only change of the top  |
|         | level on the spare cells of release 1.1. The slice is unchanged.       |
+---------+------------------------------------------------------------------------+
| 2.0     | A second speed grade at 100 MHz (section 15), closed on one layout of  |
|         | both levels with the outline, pins and pin order of release 1.2 and    |
|         | signed off at both grades. Every SRAM read takes two cycles, and a     |
|         | ring read of an offset word one ``clk_core`` cycle more inside the     |
|         | block (section 15.3).                                                  |
|         | STATUS.FLOOR_USED is built from the RTL and lies on a scan chain. No   |
|         | change at the ports or in the registers.                               |
+---------+------------------------------------------------------------------------+
| 2.1     | Power at 100 MHz halved at both levels (section 16): a pass gate in    |
|         | each correlator, gates on the sequencer's counters and on the bin      |
|         | transport, delay cells as tap pads and smaller top trees. Same pins,   |
|         | outline, registers and cycle counts; the clock latency behind the      |
|         | ``clk_core`` pin is about 0.42 ns longer at the slow corner. The top's |
|         | spare groups with a flop stand beside the trunk's height in the        |
|         | channels, and the band's western groups hold gates (section 12.7, 48   |
|         | groups).                                                               |
+---------+------------------------------------------------------------------------+
| 2.2     | PROFILE_CUT is decided from a count of the words that the host took,   |
|         | which crosses into ``clk_core`` like the FIFO pointers (sections 9.2   |
|         | and 10). New layout of the top on the slice of release 2.1, with the   |
|         | same outline, pins and targets.                                        |
+---------+------------------------------------------------------------------------+


18 The 8,192-bin derivative
===========================

``dtsp8k`` is the block with 8,192 bins of 1.2 m for fiber up to 10 km, on 18
single-port ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros (784.48 x 336.46 um).
Every unit, ``CODE_LENGTH``, the four slices with their codes and channels,
the three clocks, both grades on one layout, the modes, the port budgets, the
ring protocol, the register map and the local gates are those of release 2.2,
and so is every trunk, gate, power, IR, scan and spare target. The levels are
``dtsp8k_slice`` and ``dtsp8k_top``, modules of their own because a hardened
block is instantiated without a parameter override. Both designs build from
one source tree, with the bin count as the sizing parameter ``BINS`` beside
``CODE_LENGTH`` and ``make DESIGN=dtsp8k`` for the derivative. The
differences at the ports and in the registers are given in the Melfort-DTSP
Interface, section 6.5.

18.1 Sizes and mapping
----------------------

The sizes that follow the bin count are listed below.

+--------------------------------------------+--------------------------+--------------------------+
| Item                                       | 16,384-bin design        | 8,192-bin design         |
+============================================+==========================+==========================+
| fiber covered at 85 and 100 MHz            | 19.7 and 16.4 km         | 9.8 and 8.2 km           |
+--------------------------------------------+--------------------------+--------------------------+
| bank words and address (section 4.2)       | 2,048, 11 bits           | 1,024, 10 bits           |
+--------------------------------------------+--------------------------+--------------------------+
| offset words, bins in ``u_offset_0``       | 4,096, bins 0 to 8,191   | 2,048, bins 0 to 4,095   |
+--------------------------------------------+--------------------------+--------------------------+
| fiber bins of the period floor (section 7) | 16,667 (20 km)           | 8,334 (10 km)            |
+--------------------------------------------+--------------------------+--------------------------+
| floor at L = 64, TD = 0 and TD = 1,023     | 16,763 and 17,786 cycles | 8,430 and 9,453 cycles   |
+--------------------------------------------+--------------------------+--------------------------+
| least gap between shots at the floor       | TD + 379 cycles          | TD + 238 cycles          |
+--------------------------------------------+--------------------------+--------------------------+
| exact bins                                 | 0 to 16,384 - L          | 0 to 8,192 - L           |
+--------------------------------------------+--------------------------+--------------------------+
| profile latency (section 5.2), at most     | 17,000 cycles            | 8,500 cycles             |
+--------------------------------------------+--------------------------+--------------------------+
| CONFIG bits 31:16                          | 0x4000                   | 0x2000                   |
+--------------------------------------------+--------------------------+--------------------------+

Bin b lives in word ``w = b >> 1`` at bank ``w[1:0]`` and address ``w >> 2``,
as in section 4.2, with bins 8,190 and 8,191 in word 4,095 of bank 3 at
address 1,023. The read-ahead of section 4.3 wraps from the last two words of a
pass to words 0 and 1. Offset word w lies in macro ``w >> 10`` at address
``w & 1,023``, so FILL writes 1,024 addresses in both macros at once. The
decode pipeline of section 5.2 keeps its stages, and the bins and flush take
8,192 + L - 1 cycles, about 8,300 in all. The ADC port to bank write path keeps
its 7 cycles for an odd bin and 8 for an even one.

The macro wrappers are chosen by the define ``DTSP_SRAM_1024X64`` rather than
by a generate on ``BINS``, because a generate scope would rename the macros of
the released design. An assertion in the accumulator and in the offset store
holds the macro's word count to ``BINS``, so a derivative built without the
define fails every bench run.

18.2 Offset table
-----------------

OFFSET_ADDR keeps its 12 bits, and words 2,048 to 4,095 lie beyond the table.
An OFFSET_LO or OFFSET_HI access there is refused and changes nothing, so no
access reaches a lower word. An OFFSET_HI write at word 2,047 steps OFFSET_ADDR
to 2,048, where the next access is refused, and the load procedure of the
interface starts with an OFFSET_ADDR write inside the table. FILL takes the
holding pair whatever OFFSET_ADDR holds.

18.3 Memories and read timing
-----------------------------

The 1024x64 macro gives read data 7.17 to 7.58 ns after its clock at the slow
corner, against 8.88 to 9.29 ns for the 2048x64. The two-cycle read of section
15.3 is kept, so that one RTL and one read proof serve both designs. A one-cycle
read would leave about 1.6 ns at 100 MHz. The read exceptions match the macro
paths ``u_accumulator.u_bank_*.u_macro`` and ``u_cal_store.u_offset_*.u_macro``
and the capture flops by name, and both designs keep those names. The read
proof runs at both sizes.

The 1024x64's input setup and hold tables and pin capacitances are those of the
2048x64, so the delay cells at the SRAM inputs keep their size and their hold
margin of 0.15 ns. The fast-corner hold of the derivative is therefore judged
at the SRAM inputs, where the shorter clock-to-output changes nothing, and the
read capture keeps more than 2 ns of hold. The slice keeps the flow's hold
margin of 0.10 ns after routing with a hold repair on the routed database.

18.4 Floorplan and outline
--------------------------

The slice keeps the width of 1,608.96 um, the banks two by two with the north
row in R0 and the south row in MX facing the central band, the west-edge pins
in the band and the Metal5 corridor. Its band is the free variable. The trial
layout grew from 191,731 um2 synthesized to 296,894 um2 with scan flops, tree,
hold and repair buffers (1.55 times), and at 52% over the width that takes a
band of ``296,894 / (0.52 x 1,608.96) = 354.85 um``. With the bank rows of
``2 x (336.46 + 2 x 10) = 712.92 um`` the core rounds up to 283 rows, a band of
356.82 um and an outline of 1,608.96 x 1,069.74 um.

A strip of 4.5:1 would leave each slice about 1.25 mm of width, too narrow for
two 784 um banks side by side. The derivative's strip therefore keeps the four
slices in a row with channels of 32.64 um, is as long as the 16,384-bin strip
and two thirds as high, and does not meet the 4.5:1 of the specification's
floorplan for the 16,384-bin design. The slices stand nine rows (34.02 um) above
the south edge with nine rows to the north. The top region is the least whole
number of strap pitches, less channel 0, whose area beside the offset macros
holds 1.54 times the top's synthesized cell area at 60%, which gives 14
pitches, as in the 16,384-bin strip. The offset macros stand at its west side
in line with the slices' bank rows. The pins keep their edges and order, with
the ADC pins at x = 878 to 1,037 um in the west third of the north edge
(Melfort-DTSP dtsp8k_top Pin Order). The TopMetal1 straps keep their pitch of
82.08 um, and nothing is drawn on TopMetal2. The trunk starts at the west
``clk_core`` pin with the regional and local gates of release 2.1.

The outlines are listed below.

+--------------------------+---------------------------+---------------------------+
| Figure                   | ``dtsp8k_slice``          | ``dtsp8k_top`` (strip)    |
+==========================+===========================+===========================+
| outline                  | 1,608.96 x 1,069.74 um    | 7,685.28 x 1,137.78 um    |
+--------------------------+---------------------------+---------------------------+
| die area                 | 1.721 mm2                 | 8.744 mm2                 |
+--------------------------+---------------------------+---------------------------+
| band or aspect           | band y = 356.46 to        | 6.755:1                   |
|                          | 713.28 um                 |                           |
+--------------------------+---------------------------+---------------------------+
| Metal5 corridor          | y = 440.58 to 629.58 um   | slices at y = 34.02 um    |
+--------------------------+---------------------------+---------------------------+

The derivative's RTL was frozen at commit 8db4f50, the last RTL change that
its first full pass called for, and its outline was fixed there: the slice at
1,608.96 x 1,069.74 um (1,721,169 um2) from 52% slice utilization as section
12.1 defines it, and the strip at 7,685.28 x 1,137.78 um (8,744,240 um2) from
four slices, three channels and the top region. ``make DESIGN=dtsp8k
frozen-outline`` holds both final DEFs to the die and pins of that freeze, and
the locked limits can take both die areas as goals on ``die_area_um2``.

18.5 Targets and figures
------------------------

The targets that the derivative keeps are listed below with its figures on
its first routed layout (run r30). Time targets are read against each grade's
clock, and one layout serves both grades.

+--------------------------------------------+--------------------+--------------------+--------------------+
| Target                                     | Limit              | 85 MHz             | 100 MHz            |
+============================================+====================+====================+====================+
| insertion delay, port to any core sink     | 5.1 ns at most     | 3.076 ns           | 3.076 ns           |
+--------------------------------------------+--------------------+--------------------+--------------------+
| skew over all core sinks                   | 0.7 ns at most     | 0.246 ns           | 0.246 ns           |
+--------------------------------------------+--------------------+--------------------+--------------------+
| arrival at the four slice clock entries    | within 0.3 ns      | 0.140 ns           | 0.140 ns           |
+--------------------------------------------+--------------------+--------------------+--------------------+
| tightest enable path, one cycle            | positive slack     | +6.107 ns          | +4.396 ns          |
+--------------------------------------------+--------------------+--------------------+--------------------+
| core flops behind the regional gates       | 85% at least       | 95.0%              | 95.0%              |
+--------------------------------------------+--------------------+--------------------+--------------------+
| idle standard-cell power                   | 15% at most        | 13.6%              | 13.0%              |
+--------------------------------------------+--------------------+--------------------+--------------------+
| ADC port to bank write                     | 10 cycles at most  | 8 cycles           | 8 cycles           |
+--------------------------------------------+--------------------+--------------------+--------------------+
| profile latency                            | 8,500 cycles at    | 8,298 cycles       | 8,299 cycles       |
|                                            | most               |                    |                    |
+--------------------------------------------+--------------------+--------------------+--------------------+
| slice utilization                          | 52%                | 52.3%              | 52.3%              |
+--------------------------------------------+--------------------+--------------------+--------------------+
| spare reach, slice and top                 | 150 um at most     | 133.8 and 145.8 um | 133.8 and 145.8 um |
+--------------------------------------------+--------------------+--------------------+--------------------+
| static IR drop, slice and top              | 1.5% at most each  | 0.025% and 0.072%  | 0.030% and 0.084%  |
+--------------------------------------------+--------------------+--------------------+--------------------+
| channels                                   | 40 um at most      | 32.64 um           | 32.64 um           |
+--------------------------------------------+--------------------+--------------------+--------------------+
| setup, slice and top (slow corner)         | positive slack     | +2.592 and +3.103  | +1.443 and +1.392  |
|                                            |                    | ns                 | ns                 |
+--------------------------------------------+--------------------+--------------------+--------------------+
| hold, slice and top (fast corner)          | positive slack     | +0.141 and +0.127  | +0.141 and +0.127  |
|                                            |                    | ns                 | ns                 |
+--------------------------------------------+--------------------+--------------------+--------------------+
| flat timing across both levels, setup and  | positive slack     | +2.802 and +0.117  | +1.091 and +0.117  |
| hold                                       |                    | ns                 | ns                 |
+--------------------------------------------+--------------------+--------------------+--------------------+

The power of the sign-off workload is reported and is not a bar of the
derivative. It is 4.252 mW for the slice and 21.864 mW for the top with its
four slices at 85 MHz, and 5.001 and 25.589 mW at 100 MHz, against release
2.1's goals at 100 MHz of 9.60 and 44.60 mW. The slice holds 6,935 cells at
synthesis and 11,597 when placed, and the top 13,964 of its own at synthesis
and 22,134 when placed (16,384-bin design: 6,955, 11,186, 13,946 and 20,943).
The derivative's hold at the slice's bank inputs keeps the flow's margin of
0.10 ns, so row W4 of the design review does not carry over.
