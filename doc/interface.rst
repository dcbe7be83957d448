..
   ===========================================================================
   interface.rst    Melfort-DTSP ports, ring, registers and host stream
   ===========================================================================

=======================
Melfort-DTSP Interface
=======================

``dtsp_top`` meets the analog front end on its north edge, the chip's clock
block on its west edge and the host subsystem on its south edge. It has three
clock domains, asynchronous to one another: ``clk_core`` for the samples, the
laser and all datapaths, ``clk_host`` for the host stream and ``clk_ring`` for
the register ring. This document gives what is seen at the ports and in the
registers, to the level that a testbench can check it. The design behind it is
described in the Melfort-DTSP Specification. Cycle numbers count ``clk_core``
cycles unless another clock is named.

The block is made in two speed grades from one layout, with ``clk_core`` at
85 MHz or at 100 MHz. The ports, the registers and every behaviour counted in
cycles are the same at both grades. Section 6.4 gives what changes for
firmware.


1 Ports
=======

Each output is driven directly by a flop, and no path runs from an input to an
output without a register. In the functional mode ``scan_en`` and ``test_mode``
are held at 0.

1.1 Clocks and resets
---------------------

The clock and reset ports are listed below. The resets are active low, asserted
asynchronously and released through a synchronizer in their domain.

+----------------+-------+---------+----------+------------------------------------------------+
| Port           | Dir   | Width   | Edge     | Description                                    |
+================+=======+=========+==========+================================================+
| ``clk_core``   | in    | 1       | west     | core clock, the converter's sample clock       |
|                |       |         |          | divided by two, 85 or 100 MHz by grade         |
+----------------+-------+---------+----------+------------------------------------------------+
| ``clk_host``   | in    | 1       | south    | 50 MHz host clock                              |
+----------------+-------+---------+----------+------------------------------------------------+
| ``clk_ring``   | in    | 1       | south    | 25 MHz register ring clock                     |
+----------------+-------+---------+----------+------------------------------------------------+
| ``rst_core_n`` | in    | 1       | south    | core reset                                     |
+----------------+-------+---------+----------+------------------------------------------------+
| ``rst_host_n`` | in    | 1       | south    | host reset                                     |
+----------------+-------+---------+----------+------------------------------------------------+
| ``rst_ring_n`` | in    | 1       | south    | ring reset                                     |
+----------------+-------+---------+----------+------------------------------------------------+

The grades differ only in ``clk_core``, as given below. ``clk_host`` and
``clk_ring`` are the same at both.

+--------------+------------------+----------------+----------------+----------------+
| Grade        | ``clk_core``     | Period (ns)    | Converter      | Bin length     |
+==============+==================+================+================+================+
| 85 MHz       | 85 MHz           | 11.764         | 170 MS/s       | 1.2 m          |
+--------------+------------------+----------------+----------------+----------------+
| 100 MHz      | 100 MHz          | 10.0           | 200 MS/s       | 1.0 m          |
+--------------+------------------+----------------+----------------+----------------+

1.2 Front end
-------------

The converter and laser ports are on the north edge and belong to
``clk_core``. They are listed below.

+-----------------+-------+---------+----------------+--------------------------------------+
| Port            | Dir   | Width   | Edge           | Description                          |
+=================+=======+=========+================+======================================+
| ``adc_as_data`` | in    | 28      | north, west    | anti-Stokes samples, unsigned, first |
|                 |       |         | third          | sample in bits 13:0, second in bits  |
|                 |       |         |                | 27:14                                |
+-----------------+-------+---------+----------------+--------------------------------------+
| ``adc_st_data`` | in    | 28      | north, west    | Stokes samples, packed in the same   |
|                 |       |         | third          | way                                  |
+-----------------+-------+---------+----------------+--------------------------------------+
| ``laser_trig``  | out   | 1       | north          | one-cycle trigger at the start of    |
|                 |       |         |                | each shot                            |
+-----------------+-------+---------+----------------+--------------------------------------+
| ``laser_code``  | out   | 1       | north          | code bit, high for laser on          |
+-----------------+-------+---------+----------------+--------------------------------------+

1.3 Host stream
---------------

The host stream ports are on the south edge and belong to ``clk_host``. They
are listed below.

+----------------+-------+---------+----------+--------------------------------------------+
| Port           | Dir   | Width   | Edge     | Description                                |
+================+=======+=========+==========+============================================+
| ``host_data``  | out   | 32      | south    | two temperatures (section 4.2)             |
+----------------+-------+---------+----------+--------------------------------------------+
| ``host_valid`` | out   | 1       | south    | a word is offered                          |
+----------------+-------+---------+----------+--------------------------------------------+
| ``host_last``  | out   | 1       | south    | the offered word is the last of a profile  |
+----------------+-------+---------+----------+--------------------------------------------+
| ``host_ready`` | in    | 1       | south    | the host takes the offered word            |
+----------------+-------+---------+----------+--------------------------------------------+

1.4 Register ring
-----------------

The ring ports are on the south edge and belong to ``clk_ring``. They are
listed below.

+--------------------+-------+---------+----------+------------------------------------------+
| Port               | Dir   | Width   | Edge     | Description                              |
+====================+=======+=========+==========+==========================================+
| ``ring_in_data``   | in    | 8       | south    | packet byte from the previous node       |
+--------------------+-------+---------+----------+------------------------------------------+
| ``ring_in_valid``  | in    | 1       | south    | a byte is on ``ring_in_data``            |
+--------------------+-------+---------+----------+------------------------------------------+
| ``ring_out_data``  | out   | 8       | south    | packet byte to the next node             |
+--------------------+-------+---------+----------+------------------------------------------+
| ``ring_out_valid`` | out   | 1       | south    | a byte is on ``ring_out_data``           |
+--------------------+-------+---------+----------+------------------------------------------+

1.5 Test
--------

The test ports are on the south edge and are listed below. They are used only
in the scan shift mode.

+---------------+-------+---------+----------+------------------------------------------------+
| Port          | Dir   | Width   | Edge     | Description                                    |
+===============+=======+=========+==========+================================================+
| ``scan_en``   | in    | 1       | south    | scan shift enable                              |
+---------------+-------+---------+----------+------------------------------------------------+
| ``test_mode`` | in    | 1       | south    | opens all clock gates, bypasses the reset      |
|               |       |         |          | synchronizers and the clears between domains   |
+---------------+-------+---------+----------+------------------------------------------------+
| ``scan_in``   | in    | 20      | south    | bits 4i+3 to 4i feed the four chains of        |
|               |       |         |          | ``u_slice_i``, bits 19:16 the top's own chains |
+---------------+-------+---------+----------+------------------------------------------------+
| ``scan_out``  | out   | 20      | south    | same mapping as ``scan_in``                    |
+---------------+-------+---------+----------+------------------------------------------------+

The offset tables and the banks keep their contents through scan shift,
whatever the other inputs do while ``scan_en`` is 1.

1.6 Pin order
-------------

The planned order of the pins along each edge is given below, from west to
east. All north and south pins lie within the top region, the ADC pins within
the west third of the north edge. The pin placement script writes the final
coordinates.

+----------+------------------------------------------------------------+------------------+
| Edge     | Order from west to east                                    | Place            |
+==========+============================================================+==================+
| north    | ``adc_as_data[0]`` to ``[27]``, ``adc_st_data[0]`` to      | top region       |
|          | ``[27]``, ``laser_trig``, ``laser_code``                   |                  |
+----------+------------------------------------------------------------+------------------+
| west     | ``clk_core``                                               | centre line of   |
|          |                                                            | the band         |
+----------+------------------------------------------------------------+------------------+
| south    | ``scan_in[0]`` to ``[19]``, ``scan_out[0]`` to ``[19]``,   | top region       |
|          | ``scan_en``, ``test_mode``, ``rst_core_n``,                |                  |
|          | ``rst_ring_n``, ``clk_ring``, ``ring_in_valid``,           |                  |
|          | ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``,        |                  |
|          | ``ring_out_data[0]`` to ``[7]``, ``rst_host_n``,           |                  |
|          | ``clk_host``, ``host_ready``, ``host_valid``,              |                  |
|          | ``host_last``, ``host_data[0]`` to ``[31]``                |                  |
+----------+------------------------------------------------------------+------------------+
| east     | none                                                       | none             |
+----------+------------------------------------------------------------+------------------+


2 Port timing
=============

The delays at the ports are given below. Each counts from the rising edge of
the named clock as it arrives at one register of the top level, the one whose
arrival lies nearest the mean arrival over all the top level's registers of
that clock (the slices, the macros and the clock gates left out), not from the
clock pin. The chip's clock block must therefore expect the block's clock
latency behind the pin (Melfort-DTSP Integration Notes, section 4.1). The corners, on-chip variation and clock uncertainties are those
of the Melfort-DTSP Specification, section 9.1. The delays are the same at
both grades.

+--------------------------------+--------------+----------------------------------+
| Ports                          | Clock        | Delay                            |
+================================+==============+==================================+
| ``adc_as_data``,               | ``clk_core`` | input, valid 5.3 ns after the    |
| ``adc_st_data``                |              | edge and held 0.4 ns after the   |
|                                |              | next edge                        |
+--------------------------------+--------------+----------------------------------+
| ``laser_trig``, ``laser_code`` | ``clk_core`` | output, 6.5 ns                   |
+--------------------------------+--------------+----------------------------------+
| ``host_data``, ``host_valid``, | ``clk_host`` | output, 9.0 ns                   |
| ``host_last``                  |              |                                  |
+--------------------------------+--------------+----------------------------------+
| ``host_ready``                 | ``clk_host`` | input, 10.0 ns                   |
+--------------------------------+--------------+----------------------------------+
| ``ring_in_data``,              | ``clk_ring`` | input, 16 ns                     |
| ``ring_in_valid``              |              |                                  |
+--------------------------------+--------------+----------------------------------+
| ``ring_out_data``,             | ``clk_ring`` | output, 16 ns                    |
| ``ring_out_valid``             |              |                                  |
+--------------------------------+--------------+----------------------------------+
| ``rst_core_n``,                | none         | asynchronous, minimum low time   |
| ``rst_host_n``, ``rst_ring_n`` |              | in section 8                     |
+--------------------------------+--------------+----------------------------------+
| ``scan_en``, ``test_mode``     | none         | static in the functional mode    |
+--------------------------------+--------------+----------------------------------+
| ``scan_in``, ``scan_out``      | all at 50 ns | timed in the shift mode only     |
+--------------------------------+--------------+----------------------------------+

Because the ``clk_core`` delays do not scale with the period, the 100 MHz grade
leaves less time inside the block, as listed below after the setup
uncertainty of 3%. The host and ring ports keep their clocks and their time.

+--------------------------------+-------------------------------+-------------------------------+
| Ports                          | 85 MHz                        | 100 MHz                       |
+================================+===============================+===============================+
| ``adc_as_data``,               | 11.764 - 5.3 - 0.353 = 6.1 ns | 10.0 - 5.3 - 0.30 = 4.4 ns    |
| ``adc_st_data``, to the input  |                               |                               |
| registers                      |                               |                               |
+--------------------------------+-------------------------------+-------------------------------+
| ``laser_trig``, ``laser_code``,| 11.764 - 6.5 - 0.353 = 4.9 ns | 10.0 - 6.5 - 0.30 = 3.2 ns    |
| from the clock edge to the pin |                               |                               |
+--------------------------------+-------------------------------+-------------------------------+


3 Laser and bin timing
======================

3.1 One shot
------------

Let T be the cycle in which ``laser_trig`` is high. The ports then behave as
listed below during one shot.

+------------------------------------+--------------+------------------------------+
| Cycle                              | laser_trig   | laser_code                   |
+====================================+==============+==============================+
| T                                  | 1            | 0                            |
+------------------------------------+--------------+------------------------------+
| T + 1 + k, for k = 0 to L - 1      | 0            | code bit k, inverted for A'  |
|                                    |              | and B'                       |
+------------------------------------+--------------+------------------------------+
| every other cycle                  | 0            | 0                            |
+------------------------------------+--------------+------------------------------+

Bin b of the shot (b = 0 to 16,383) is the pair of ADC words present in cycle
``T + TD + b``, that is the words registered by the rising edge at the end of
that cycle, where TD is TRIG_DELAY (0 to 1,023). ADC words outside the bin
windows are ignored, and so are all ADC words after a reset until the next
START.

3.2 Shot order and period
-------------------------

A measurement has 4 x G shots in the order A, A', B, B', repeated G times, where
G is SHOT_GROUPS clamped to 1 to 8,192. The first ``laser_trig`` comes within
64 cycles of the cycle in which the register file performs the START write.
Each later one follows the previous one after exactly Peff cycles, the effective
period of the Melfort-DTSP Specification, section 7, computed from the working
copies of SHOT_PERIOD and TRIG_DELAY. After the last shot no trigger comes until
the next START, and both laser outputs stay low outside the cycles of the table
above.

3.3 Codes
---------

The codes are given below as laser bits (1 = laser on = +1), bit 0 first. For
L = 32 they are the first 32 bits of the L = 64 codes. Code A is the impulse
response of the correlator's output x reversed in time, and code B that of
output y.

+-------+-------+----------------------------------------------------------------------+
| L     | Code  | Bits 0 to L - 1                                                      |
+=======+=======+======================================================================+
| 64    | A     | ``1110110111100010111011010001110111101101111000100001001011100010`` |
+-------+-------+----------------------------------------------------------------------+
| 64    | B     | ``1011100010110111101110000100100010111000101101110100011110110111`` |
+-------+-------+----------------------------------------------------------------------+
| 32    | A     | ``11101101111000101110110100011101``                                 |
+-------+-------+----------------------------------------------------------------------+
| 32    | B     | ``10111000101101111011100001001000``                                 |
+-------+-------+----------------------------------------------------------------------+


4 Host stream
=============

4.1 Handshake
-------------

A word is transferred at a rising edge of ``clk_host`` at which ``host_valid``
and ``host_ready`` are both high. While a word is offered and not yet taken,
``host_data`` and ``host_last`` hold their values and ``host_valid`` stays high.
The only exception is a reset (section 8). ``host_valid`` never waits for
``host_ready``. ``host_data`` and ``host_last`` carry no meaning while
``host_valid`` is low. At most one word moves per ``clk_host`` cycle. During
decode the stream averages 42.5 M words/s at 85 MHz, so ``host_valid`` can be
low between words. At 100 MHz the decode yields 50 M words/s, a word in every
``clk_host`` cycle, and each cycle with ``host_ready`` low beyond what the FIFO
absorbs stalls the decode and delays the profile (section 7).

4.2 Words
---------

A profile is sent as 8,192 words, k = 0 to 8,191, in order. Their format is
given below.

+------------+----------------+----------------------------------------------+
| Bits       | Field          | Value                                        |
+============+================+==============================================+
| 15:0       | T(2k)          | temperature of the even bin 2k               |
+------------+----------------+----------------------------------------------+
| 31:16      | T(2k + 1)      | temperature of the odd bin 2k + 1            |
+------------+----------------+----------------------------------------------+

``host_last`` is high with word 8,191 and low with all other words. Word 0 of
the next profile follows word 8,191 in the same stream. T is computed as given
in the Melfort-DTSP Specification, section 6.3, and 0xFFFF is the invalid code.
Valid temperatures lie between 0 and 0xFFFE, and their scale is set by GAMMA
(Melfort-DTSP Specification, section 6.4).

4.3 Exact bins
--------------

The decode of a bin needs the returns of the L - 1 bins behind it, and only bins
up to 16,384 - L are exact. The others are always sent as 0xFFFF, as given
below.

+--------+----------------------+----------------------+------------------------+
| L      | Exact bins           | Invalid bins         | Words affected         |
+========+======================+======================+========================+
| 64     | 0 to 16,320          | 16,321 to 16,383     | bits 31:16 of word     |
|        |                      | (63)                 | 8,160, words 8,161 to  |
|        |                      |                      | 8,191                  |
+--------+----------------------+----------------------+------------------------+
| 32     | 0 to 16,352          | 16,353 to 16,383     | bits 31:16 of word     |
|        |                      | (31)                 | 8,176, words 8,177 to  |
|        |                      |                      | 8,191                  |
+--------+----------------------+----------------------+------------------------+

A bin is also sent as 0xFFFF in the other invalid cases of the Melfort-DTSP
Specification, section 6.3.


5 Register ring
===============

5.1 Packets
-----------

A packet is 8 bytes, sent one byte per ``clk_ring`` cycle in 8 consecutive
cycles with ``ring_in_valid`` high. A sender keeps at least 8 cycles with
``ring_in_valid`` low between two packets. The bytes are given below, in the
order sent.

+----------+--------------+------------------------------------------------------+
| Byte     | Field        | Content                                              |
+==========+==============+======================================================+
| 0        | CMD          | bits 7:6 STATUS, bit 0 direction (1 write, 0 read),  |
|          |              | bits 5:1 passed on unchanged                         |
+----------+--------------+------------------------------------------------------+
| 1        | HOP          | number of nodes still to pass before the target      |
+----------+--------------+------------------------------------------------------+
| 2        | ADDR         | address bits 15:8                                    |
+----------+--------------+------------------------------------------------------+
| 3        | ADDR         | address bits 7:0                                     |
+----------+--------------+------------------------------------------------------+
| 4        | DATA         | data bits 31:24                                      |
+----------+--------------+------------------------------------------------------+
| 5        | DATA         | data bits 23:16                                      |
+----------+--------------+------------------------------------------------------+
| 6        | DATA         | data bits 15:8                                       |
+----------+--------------+------------------------------------------------------+
| 7        | DATA         | data bits 7:0                                        |
+----------+--------------+------------------------------------------------------+

STATUS takes the values below.

+----------+--------------+------------------------------------------------------+
| Value    | Name         | Meaning                                              |
+==========+==============+======================================================+
| 00       | request      | to be forwarded or executed                          |
+----------+--------------+------------------------------------------------------+
| 01       | done         | executed by the target                               |
+----------+--------------+------------------------------------------------------+
| 10       | refused      | the target did not perform the access                |
+----------+--------------+------------------------------------------------------+
| 11       | reserved     | forwarded unchanged                                  |
+----------+--------------+------------------------------------------------------+

5.2 Node behaviour
------------------

The node stores each packet whole and then acts on it as given below.

+----------------------------+----------------+------------------------------------+
| Packet received            | Action         | Packet sent                        |
+============================+================+====================================+
| STATUS 00, HOP not 0       | forward        | HOP - 1, all other bytes unchanged |
+----------------------------+----------------+------------------------------------+
| STATUS 00, HOP 0           | execute        | STATUS 01 or 10, HOP 0, CMD bits   |
|                            |                | 5:0 and ADDR unchanged, DATA as    |
|                            |                | below                              |
+----------------------------+----------------+------------------------------------+
| STATUS 01, 10 or 11        | forward        | unchanged                          |
+----------------------------+----------------+------------------------------------+

A done read returns the register value in DATA. A done write and a refused
packet return DATA unchanged. A done write has taken effect before the answer
leaves the node.

5.3 Timing
----------

Each packet leaves as 8 bytes in 8 consecutive cycles with ``ring_out_valid``
high. At most 16 ``clk_ring`` cycles pass from the cycle of a packet's last
input byte to the cycle of its first output byte, whether it is forwarded,
executed or refused. Packets leave in the order in which they arrived, and at
least 8 cycles with ``ring_out_valid`` low separate two packets.
``ring_out_data`` carries no meaning while ``ring_out_valid`` is low.

A cycle with ``ring_in_valid`` low inside a packet discards the bytes received
so far, and nothing is sent for them. A discarded fragment counts as a packet
for the gap of 8 cycles. A sender that breaks the other rules above gets no
defined result.

5.4 Refusals
------------

The target refuses the accesses listed below. A refused access changes nothing
except the sticky status bit named. The node answers each refusal within its
turnaround, and a refusal caused by a core reset never waits for the core side.

+----------------------------------------------+------------------------------+
| Access                                       | Status bit set               |
+==============================================+==============================+
| address above 0x000D                         | none                         |
+----------------------------------------------+------------------------------+
| write to ID or CONFIG                        | none                         |
+----------------------------------------------+------------------------------+
| any access while ``rst_core_n`` is low, or   | none                         |
| before the ring side has seen its release    |                              |
+----------------------------------------------+------------------------------+
| an access that a core reset interrupts       | none (the reset clears the   |
|                                              | registers)                   |
+----------------------------------------------+------------------------------+
| OFFSET_LO or OFFSET_HI write while BUSY or   | OFFSET_REFUSED               |
| FILLING                                      |                              |
+----------------------------------------------+------------------------------+
| OFFSET_LO or OFFSET_HI read while BUSY or    | none                         |
| FILLING                                      |                              |
+----------------------------------------------+------------------------------+
| CONTROL write with FILL alone while BUSY or  | OFFSET_REFUSED               |
| FILLING                                      |                              |
+----------------------------------------------+------------------------------+
| CONTROL write with START and FILL both set   | none                         |
+----------------------------------------------+------------------------------+

An access whose answer leaves less than 3 ``clk_ring`` cycles after a core
reset falls may be answered done instead. The core side performed it, and the
reset clears its effect, apart from what it wrote into the offset tables or the
holding pair, which keep their contents (section 6.3).


6 Registers
===========

6.1 Register map
----------------

The registers have 16-bit addresses and hold 32 bits. They are listed below.
Bits outside the listed fields are ignored on write and read as 0. A read of a
read-write register returns the value last written, never the working copy or
the clamped value (OFFSET_LO and OFFSET_HI excepted, see 6.2).

+----------+---------------+------------+--------------+-------------------------------------+
| Address  | Name          | Access     | Reset        | Content                             |
+==========+===============+============+==============+=====================================+
| 0x0000   | ID            | RO         | 0x44545350   | "DTSP" in ASCII                     |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x0001   | CONFIG        | RO         | see 6.2      | build parameters                    |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x0002   | CONTROL       | WO, reads  | 0            | START and FILL commands             |
|          |               | 0          |              |                                     |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x0003   | STATUS        | RO and W1C | 0            | state and sticky events             |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x0004   | SHOT_PERIOD   | RW         | 0            | shot period in cycles               |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x0005   | TRIG_DELAY    | RW         | 0            | trigger to bin 0 delay TD in cycles |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x0006   | SHOT_GROUPS   | RW         | 1            | number of groups G                  |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x0007   | DARK_AS       | RW         | 0            | anti-Stokes dark level              |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x0008   | DARK_ST       | RW         | 0            | Stokes dark level                   |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x0009   | ATTEN         | RW         | 0            | attenuation slope                   |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x000A   | GAMMA         | RW         | 0            | temperature numerator               |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x000B   | OFFSET_ADDR   | RW         | 0            | offset word index                   |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x000C   | OFFSET_LO     | RW         | none         | offset bins 4w and 4w + 1           |
+----------+---------------+------------+--------------+-------------------------------------+
| 0x000D   | OFFSET_HI     | RW         | none         | offset bins 4w + 2 and 4w + 3       |
+----------+---------------+------------+--------------+-------------------------------------+

6.2 Fields
----------

The fields of the registers are given below.

+---------------+----------+------------------------------------------------------+
| Register      | Bits     | Field                                                |
+===============+==========+======================================================+
| CONFIG        | 7:0      | ``CODE_LENGTH`` (64 or 32)                           |
+---------------+----------+------------------------------------------------------+
| CONFIG        | 15:8     | number of slices, 4                                  |
+---------------+----------+------------------------------------------------------+
| CONFIG        | 31:16    | number of bins, 0x4000 (the register reads           |
|               |          | 0x40000440 for L = 64 and 0x40000420 for L = 32)     |
+---------------+----------+------------------------------------------------------+
| CONTROL       | 0        | START, 1 starts a measurement                        |
+---------------+----------+------------------------------------------------------+
| CONTROL       | 1        | FILL, 1 writes the holding pair to all offset words  |
+---------------+----------+------------------------------------------------------+
| STATUS        | 0        | BUSY, RO, from START until the profile's last word   |
|               |          | has been written into the host FIFO or dropped after |
|               |          | a host reset                                         |
+---------------+----------+------------------------------------------------------+
| STATUS        | 1        | ACQUIRE, RO, from START until the last shot's final  |
|               |          | bin has passed the ADC port                          |
+---------------+----------+------------------------------------------------------+
| STATUS        | 2        | DECODE, RO, from the end of ACQUIRE until BUSY       |
|               |          | clears                                               |
+---------------+----------+------------------------------------------------------+
| STATUS        | 3        | FILLING, RO, while a FILL runs                       |
+---------------+----------+------------------------------------------------------+
| STATUS        | 8        | DONE, W1C, set when BUSY clears at the end of a      |
|               |          | profile                                              |
+---------------+----------+------------------------------------------------------+
| STATUS        | 9        | OFFSET_REFUSED, W1C, set by a refused offset write   |
|               |          | or FILL                                              |
+---------------+----------+------------------------------------------------------+
| STATUS        | 10       | START_IGNORED, W1C, set by a START while BUSY or     |
|               |          | FILLING                                              |
+---------------+----------+------------------------------------------------------+
| STATUS        | 11       | PROFILE_CUT, W1C, set when a host reset discarded    |
|               |          | words of a profile                                   |
+---------------+----------+------------------------------------------------------+
| STATUS        | 12       | FLOOR_USED, W1C, set by a START that starts a        |
|               |          | measurement whose SHOT_PERIOD is at or below the     |
|               |          | floor (0 included), so that its shots follow one     |
|               |          | another at the floor period (from release 1.2)       |
+---------------+----------+------------------------------------------------------+
| SHOT_PERIOD   | 19:0     | cycles. The effective period is the larger of this   |
|               |          | value and the floor (Melfort-DTSP Specification,     |
|               |          | section 7), and 0 gives the floor                    |
+---------------+----------+------------------------------------------------------+
| TRIG_DELAY    | 9:0      | TD in cycles                                         |
+---------------+----------+------------------------------------------------------+
| SHOT_GROUPS   | 13:0     | groups, 0 counts as 1 and values above 8,192 as      |
|               |          | 8,192                                                |
+---------------+----------+------------------------------------------------------+
| DARK_AS       | 13:0     | subtracted from each anti-Stokes sample              |
+---------------+----------+------------------------------------------------------+
| DARK_ST       | 13:0     | subtracted from each Stokes sample                   |
+---------------+----------+------------------------------------------------------+
| ATTEN         | 15:0     | signed, 24 fraction bits, log2 units per bin         |
+---------------+----------+------------------------------------------------------+
| GAMMA         | 31:0     | unsigned                                             |
+---------------+----------+------------------------------------------------------+
| OFFSET_ADDR   | 11:0     | offset word w, 0 to 4,095                            |
+---------------+----------+------------------------------------------------------+
| OFFSET_LO     | 31:0     | write: holding register for {bin 4w + 1, bin 4w}.    |
|               |          | Read: bits 31:0 of stored word w                     |
+---------------+----------+------------------------------------------------------+
| OFFSET_HI     | 31:0     | write: holding register for {bin 4w + 3, bin 4w +    |
|               |          | 2}, then the pair {HI, LO} is stored in word w and   |
|               |          | OFFSET_ADDR steps to w + 1 (4,095 wraps to 0). Read: |
|               |          | bits 63:32 of stored word w                          |
+---------------+----------+------------------------------------------------------+

Writing 1 to a sticky STATUS bit clears it, and writing 0 leaves it. Writes to
bits 3:0 are ignored. The bits of STATUS not listed read 0. A sticky bit that is set in the same cycle as a write
clears it stays set. An offset is signed 16 bits with 12 fraction bits in log2
units, and bin 4w + j sits in bits 16j + 15 to 16j of word w.

6.3 Commands
------------

A START or a FILL is a CONTROL write with that bit set and the other bit clear.
A write with both bits set is refused and changes nothing (section 5.4).

START while idle copies SHOT_PERIOD, TRIG_DELAY, SHOT_GROUPS, DARK_AS, DARK_ST,
ATTEN and GAMMA into working copies and sets BUSY and ACQUIRE. BUSY is set
before the done answer leaves the node. The working copies are used until the
profile's last word has been written into the host FIFO. A setting written
during a measurement therefore applies from the next START. When BUSY clears,
DONE is set. START while BUSY or FILLING is ignored and sets START_IGNORED, and
the answer is done, because the write itself was legal.

A START that starts a measurement compares the copied SHOT_PERIOD with the
floor at the copied TRIG_DELAY (Melfort-DTSP Specification, section 7). Where
SHOT_PERIOD is at or below the floor, the shots follow one another at the floor
period and FLOOR_USED is set, before the done answer leaves the node. An
ignored START leaves FLOOR_USED as it was, and so does a START whose
SHOT_PERIOD is above the floor. A core reset clears FLOOR_USED, so a START
refused because ``rst_core_n`` is low finds it cleared. Firmware that sets
SHOT_PERIOD from the fiber's length clears FLOOR_USED before each START and
reads it once the START is answered, to learn which period its profile rate
rests on. Where a ring reset loses that answer, a set FLOOR_USED may stem from
the START before, unless it was cleared.

FILL while idle writes the holding pair {OFFSET_HI, OFFSET_LO} to all 4,096
offset words, both macros in parallel in 2,048 cycles. FILLING is set from the
write until the last word is stored. The done answer returns at once.

An OFFSET_HI write stores a word, and its done answer returns after the macro
write. An OFFSET_LO or OFFSET_HI read returns the stored word at OFFSET_ADDR and
does not step the address. The holding registers have no reset value, and both
must be written before the first FILL or OFFSET_HI write after power-up. The
offset tables keep their contents through all resets, and hold no defined values
after power-up.

The tables are loaded as follows:

1. Write OFFSET_LO and OFFSET_HI with the fill pattern (this also stores word
   OFFSET_ADDR).
2. Write CONTROL with FILL and wait until FILLING reads 0.
3. For each single word, write OFFSET_ADDR, OFFSET_LO and OFFSET_HI. Words in
   sequence need OFFSET_ADDR only once.

6.4 Speed grades
----------------

The register map, the fields and the commands are the same at both grades, and
CONFIG reads the same, so firmware takes the grade from the product and not
from the block. Every time held in a register counts ``clk_core`` cycles, and
every length counts bins, so at 100 MHz the same value means a shorter time,
and each bin is 1.0 m of fiber instead of 1.2 m (both rounded, since a bin is
one period of round trip). The values that depend on the
grade are listed below.

+-------------------+------------------------+------------------------+------------------------------+
| Register          | 85 MHz                 | 100 MHz                | Firmware                     |
+===================+========================+========================+==============================+
| SHOT_PERIOD       | cycles of 11.764 ns,   | cycles of 10.0 ns,     | Writes the period in cycles  |
|                   | up to 12.3 ms          | up to 10.5 ms          | of the grade. See the floor  |
|                   |                        |                        | below.                       |
+-------------------+------------------------+------------------------+------------------------------+
| TRIG_DELAY        | cycles of 11.764 ns,   | cycles of 10.0 ns,     | Writes TD in cycles of the   |
|                   | up to 12.0 us          | up to 10.2 us          | grade.                       |
+-------------------+------------------------+------------------------+------------------------------+
| ATTEN             | log2 units per bin of  | log2 units per bin of  | Computes the slope for the   |
|                   | 1.2 m                  | 1.0 m                  | grade's bin length. For one  |
|                   |                        |                        | fiber the 100 MHz value is   |
|                   |                        |                        | 0.85 of the 85 MHz one, the  |
|                   |                        |                        | ratio of the periods.        |
+-------------------+------------------------+------------------------+------------------------------+
| OFFSET_LO,        | one offset per bin,    | one offset per bin,    | Computes the table for the   |
| OFFSET_HI, FILL   | bin z at z x 1.2 m     | bin z at z x 1.0 m     | grade's bin length. A table  |
|                   |                        |                        | made for one grade is wrong  |
|                   |                        |                        | at the other.                |
+-------------------+------------------------+------------------------+------------------------------+

SHOT_GROUPS, DARK_AS, DARK_ST and GAMMA hold no time or length and are the same
at both grades. The host stream and the register ring keep their clocks, and
the minimum reset lengths of section 8.1, counted in ``clk_host`` and
``clk_ring`` cycles, are the same.

The floor of the shot period is a fixed number of cycles,
TD + 16,667 + L + 32 (Melfort-DTSP Specification, section 7), and its 16,667
bins are the round trip of 20 km of fiber at 85 MHz but of 16.7 km at 100 MHz.
At 100 MHz, for a fiber longer than 16.7 km, firmware must write SHOT_PERIOD as
at least TD + n + L + 32, where n is the number of bins that the fiber's round
trip takes (about one bin per metre), because the floor alone lets the returns from beyond 16.7 km fall into
the next shot's bins. FLOOR_USED then tells only whether the floor was used,
not whether the fiber is clear. The profile covers 16,384 bins, 19.7 km at
85 MHz and 16.4 km at 100 MHz.


6.5 The 8,192-bin design
------------------------

``dtsp8k_top`` is the block with 8,192 bins, for fiber up to 10 km. Its ports,
pin order, clocks, resets, ring protocol and register map are those of
``dtsp_top``, and every item not listed below is the same. Firmware tells the
designs apart by CONFIG bits 31:16, which read the number of bins. The items
that differ are listed below.

+---------------------------+------------------------------+------------------------------+
| Item                      | ``dtsp_top``                 | ``dtsp8k_top``               |
+===========================+==============================+==============================+
| CONFIG, L = 64 and 32     | 0x40000440, 0x40000420       | 0x20000440, 0x20000420       |
+---------------------------+------------------------------+------------------------------+
| bins, fiber at 85 and     | 16,384, 19.7 and 16.4 km     | 8,192, 9.8 and 8.2 km        |
| 100 MHz                   |                              |                              |
+---------------------------+------------------------------+------------------------------+
| words of a profile        | 8,192, ``host_last`` with    | 4,096, ``host_last`` with    |
|                           | word 8,191                   | word 4,095                   |
+---------------------------+------------------------------+------------------------------+
| exact bins, L = 64        | 0 to 16,320 (invalid from    | 0 to 8,128 (invalid: bits    |
|                           | bits 31:16 of word 8,160)    | 31:16 of word 4,064, words   |
|                           |                              | 4,065 to 4,095)              |
+---------------------------+------------------------------+------------------------------+
| exact bins, L = 32        | 0 to 16,352                  | 0 to 8,160 (invalid: bits    |
|                           |                              | 31:16 of word 4,080, words   |
|                           |                              | 4,081 to 4,095)              |
+---------------------------+------------------------------+------------------------------+
| offset words              | 4,096, OFFSET_ADDR 0 to      | 2,048, OFFSET_ADDR 0 to      |
|                           | 4,095                        | 2,047                        |
+---------------------------+------------------------------+------------------------------+
| OFFSET_HI write at the    | OFFSET_ADDR steps from 4,095 | OFFSET_ADDR steps from 2,047 |
| last word                 | to 0                         | to 2,048, beyond the table   |
+---------------------------+------------------------------+------------------------------+
| FILL                      | 4,096 words in 2,048 cycles  | 2,048 words in 1,024 cycles  |
+---------------------------+------------------------------+------------------------------+
| floor of the shot period  | TD + 16,667 + L + 32         | TD + 8,334 + L + 32          |
+---------------------------+------------------------------+------------------------------+
| profile latency           | 17,000 cycles at most        | 8,500 cycles at most         |
+---------------------------+------------------------------+------------------------------+

OFFSET_ADDR keeps its 12 bits and reads back any value written, but only words
0 to 2,047 exist. An OFFSET_LO or OFFSET_HI access while OFFSET_ADDR is 2,048
or above is refused and changes nothing, so a word beyond the table never
reaches a lower word. A refused write sets OFFSET_REFUSED, and a refused read
sets no status bit. Both refusals add to those of section 5.4.

A load of all 2,048 words in sequence leaves OFFSET_ADDR at 2,048. FILL takes
the holding pair whatever OFFSET_ADDR holds, so a fill pattern written there is
refused and FILL then stores the pair held before. Firmware therefore writes
OFFSET_ADDR inside the table (0, for example) before step 1 of the load
procedure of section 6.3, which the 16,384-bin design accepts as well.

The floor's 8,334 bins are the round trip of 10 km at 85 MHz but of 8.3 km at
100 MHz. At 100 MHz, for a fiber longer than 8.3 km, firmware must write
SHOT_PERIOD as at least TD + n + L + 32 as in section 6.4. A stall of the host
stream delays the profile as in ``dtsp_top``, and the margin to the profile
limit is about 200 cycles (Melfort-DTSP Specification, section 18).

7 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
register, macro or port. Where the order is free, it says which outcomes can
occur and how to tell them apart.

+------------------------------------+------------------------------------------+
| Case                               | Outcome                                  |
+====================================+==========================================+
| OFFSET_LO or OFFSET_HI write       | Refused, OFFSET_REFUSED set. The offset  |
| during a profile                   | table and the profile are unchanged.     |
+------------------------------------+------------------------------------------+
| OFFSET_LO or OFFSET_HI read during | Refused, no status bit. The profile is   |
| a profile                          | unchanged.                               |
+------------------------------------+------------------------------------------+
| OFFSET_ADDR write during a profile | Done, takes effect at once. The profile  |
|                                    | is unchanged.                            |
+------------------------------------+------------------------------------------+
| offset access while FILLING        | Refused, and a write sets                |
|                                    | OFFSET_REFUSED. The fill completes.      |
+------------------------------------+------------------------------------------+
| FILL alone while BUSY or FILLING   | Refused, OFFSET_REFUSED set. Nothing     |
|                                    | else changes.                            |
+------------------------------------+------------------------------------------+
| START alone during a profile       | Done, ignored, START_IGNORED set. The    |
|                                    | profile is unchanged.                    |
+------------------------------------+------------------------------------------+
| START alone while FILLING          | Done, ignored, START_IGNORED set. The    |
|                                    | fill completes.                          |
+------------------------------------+------------------------------------------+
| offset write that a core reset     | Refused, or done within the window of    |
| interrupts                         | section 5.4, and then the word is        |
|                                    | stored. A refused word may or may not    |
|                                    | have been stored, so the tables are      |
|                                    | reloaded after a core reset.             |
+------------------------------------+------------------------------------------+
| START while ``rst_core_n`` is low  | Refused. No measurement starts.          |
+------------------------------------+------------------------------------------+
| START that a core reset interrupts | Refused, or done within the window of    |
|                                    | section 5.4. No measurement runs after   |
|                                    | the reset.                               |
+------------------------------------+------------------------------------------+
| START while ``rst_host_n`` is low  | Done. The measurement runs, and its      |
|                                    | profile is cut as in section 8.2 if the  |
|                                    | host reset is still seen when its first  |
|                                    | word is ready.                           |
+------------------------------------+------------------------------------------+
| START packet in the node when      | No answer. The core side may already     |
| ``rst_ring_n`` falls               | have performed it. The order is free,    |
|                                    | and STATUS tells whether BUSY was set.   |
+------------------------------------+------------------------------------------+
| setting written during a profile   | Done. A read returns the new value at    |
|                                    | once, and the profile in progress keeps  |
|                                    | its working copies. The new value        |
|                                    | applies from the next START.             |
+------------------------------------+------------------------------------------+
| STATUS read while a flag changes   | Either the old or the new state is       |
|                                    | returned.                                |
+------------------------------------+------------------------------------------+
| sticky bit cleared in the cycle it | The bit stays set.                       |
| is set                             |                                          |
+------------------------------------+------------------------------------------+
| ring access while ``rst_core_n``   | Refused without waiting for the core     |
| is low                             | side. Packets for other nodes are        |
|                                    | forwarded as usual.                      |
+------------------------------------+------------------------------------------+
| ring access in the cycles after    | Refused if the last byte arrives before  |
| ``rst_core_n`` rises               | ``rst_core_n`` rises. Executed if it     |
|                                    | arrives at the 4th ``clk_ring`` edge     |
|                                    | after the rise or later. In between      |
|                                    | either outcome can occur, and the status |
|                                    | byte tells which.                        |
+------------------------------------+------------------------------------------+
| ring packet starting in the cycles | Dropped without an answer if its first   |
| after ``rst_ring_n`` rises         | byte arrives at one of the first 4       |
|                                    | ``clk_ring`` edges after the rise.       |
|                                    | Handled normally from the 6th edge on,   |
|                                    | if ``ring_in_valid`` was low in the      |
|                                    | cycle before. At the 5th edge either can |
|                                    | occur.                                   |
+------------------------------------+------------------------------------------+
| ``host_ready`` low at a profile's  | ``host_valid``, ``host_data`` and        |
| last word                          | ``host_last`` hold until the word is     |
|                                    | taken. BUSY clears and DONE sets when    |
|                                    | the word is written into the FIFO, not   |
|                                    | when it is taken. A new START is         |
|                                    | accepted at once, and its words follow   |
|                                    | after the held word. A host reset while  |
|                                    | the word waits discards it and sets      |
|                                    | PROFILE_CUT.                             |
+------------------------------------+------------------------------------------+
| ``rst_host_n`` falling near the    | A reset that falls after that edge       |
| ``clk_host`` edge at which the     | leaves the word taken. One that falls    |
| host takes a word                  | less than 14 ns before it (the 9.0 ns    |
|                                    | output budget and up to 4 ns from        |
|                                    | ``rst_host_n`` to ``host_valid``) can    |
|                                    | reach the host after it has taken the    |
|                                    | word, while the block counts the word as |
|                                    | discarded. The order is free, and        |
|                                    | PROFILE_CUT may then be set although the |
|                                    | host holds every word of the profile.    |
+------------------------------------+------------------------------------------+
| ``host_ready`` low for long        | The decode stalls and resumes without    |
| stretches during decode            | loss, and the profile takes longer.      |
|                                    | Acquisition is never stalled, even when  |
|                                    | words of the previous profile still fill |
|                                    | the FIFO.                                |
+------------------------------------+------------------------------------------+


8 Resets
========

8.1 Lengths
-----------

Each reset must be held low for at least its minimum length, given and derived
in the Melfort-DTSP Specification, section 10.2, with all three clocks running,
because the other domains see it through their synchronizers. At power-up all
three resets must be asserted for these lengths. The behaviour below holds with
``test_mode`` at 0. With ``test_mode`` at 1 each reset acts directly on its
domain only.

8.2 One domain alone
--------------------

The table below gives what the ports and the registers show while one reset is
asserted alone and after its release.

+-----------------+--------------------------------+--------------------------------+--------------------------------+
| Ports           | ``rst_core_n`` alone           | ``rst_host_n`` alone           | ``rst_ring_n`` alone           |
+=================+================================+================================+================================+
| ``laser_trig``, | Low at once, and low after the | Unchanged.                     | Unchanged.                     |
| ``laser_code``  | release until a START.         |                                |                                |
+-----------------+--------------------------------+--------------------------------+--------------------------------+
| ``adc_*``       | Ignored until a START after    | Unchanged.                     | Unchanged.                     |
|                 | the release.                   |                                |                                |
+-----------------+--------------------------------+--------------------------------+--------------------------------+
| ``host_valid``  | Low from the third rising      | Low at once. Low until the     | Unchanged.                     |
|                 | ``clk_host`` edge after the    | first word of the next         |                                |
|                 | assertion, even if the offered | profile.                       |                                |
|                 | word was not taken. Low until  |                                |                                |
|                 | the first word of the next     |                                |                                |
|                 | profile.                       |                                |                                |
+-----------------+--------------------------------+--------------------------------+--------------------------------+
| ``host_data``,  | No meaning while               | No meaning while               | Unchanged.                     |
| ``host_last``   | ``host_valid`` is low.         | ``host_valid`` is low.         |                                |
+-----------------+--------------------------------+--------------------------------+--------------------------------+
| ``ring_out_*``  | The node keeps forwarding, and | Unchanged.                     | ``ring_out_valid`` low at      |
|                 | refuses accesses to its        |                                | once. A packet held or being   |
|                 | registers from when it sees    |                                | sent is lost.                  |
|                 | the reset until it has seen    |                                |                                |
|                 | the release (section 5.4).     |                                |                                |
+-----------------+--------------------------------+--------------------------------+--------------------------------+
| ``ring_in_*``   | Accesses refused as above.     | Unchanged.                     | Ignored during the reset and   |
|                 |                                |                                | in the first cycles after it   |
|                 |                                |                                | (section 7).                   |
+-----------------+--------------------------------+--------------------------------+--------------------------------+
| registers       | All registers with a reset     | PROFILE_CUT is set if words of | Unchanged, except that an      |
|                 | value return to it, and the    | a profile were discarded.      | access in the node may or may  |
|                 | working copies and STATUS      | Nothing else changes.          | not have been performed.       |
|                 | clear.                         |                                |                                |
+-----------------+--------------------------------+--------------------------------+--------------------------------+
| ``scan_out``    | No meaning in the functional   | No meaning in the functional   | No meaning in the functional   |
|                 | mode.                          | mode.                          | mode.                          |
+-----------------+--------------------------------+--------------------------------+--------------------------------+
| measurement     | Abandoned. The banks and the   | Runs on, and BUSY and DONE     | Runs on.                       |
|                 | offset tables keep their       | change as usual.               |                                |
|                 | contents, and the next         |                                |                                |
|                 | measurement's first shots      |                                |                                |
|                 | overwrite the banks.           |                                |                                |
+-----------------+--------------------------------+--------------------------------+--------------------------------+

Words taken by the host before ``host_valid`` falls are correct words of their
profile. Nothing on the stream marks the next profile's word 0 after a core
reset, so the host's receiver must learn of the reset from the chip.

A host reset cuts a profile when it is seen in ``clk_core`` while the words of
that profile are being written into the FIFO (from its first word to its last),
while a word of the profile that was written into the FIFO has not been taken
by the host, or when a word of the profile is ready while the host reset is
still seen. A word offered on ``host_data`` with ``host_ready`` low has not
been taken. The words from that point to the end of the profile are dropped,
and PROFILE_CUT is set within 10 ``clk_core`` cycles of the fall of
``rst_host_n``, or in the last case when that word is ready. A profile whose
words the host had all taken when ``rst_host_n`` fell is not cut, whatever the
phase of the two clocks. BUSY and DONE change when the profile's last word
would have been written. The stream then restarts with
word 0 of the next profile, and the host cannot take the rest of a cut profile
for the start of a new one. A host reset that begins and ends before the first
word of a profile is ready leaves that profile whole.

A ring reset loses a packet that is held or being sent. If the core side had
already performed the access, its effect stays. A ring master that loses an
answer therefore reads the register back.

8.3 Resets together
-------------------

When two or three resets overlap, each domain clears as for its reset alone, and
the order of release is free. Once all resets have been released, the block
behaves as after power-up. A ring packet whose first byte arrives at the 6th
``clk_ring`` edge after the last release or later is handled normally, and the
first START after that starts a measurement whose profile is complete.


9 Changes
=========

The changes to this interface since release 1.0 are listed below.

+---------+----------------------------------------------------------------------+
| Release | Change                                                               |
+=========+======================================================================+
| 1.1     | No change at the ports or registers.                                 |
+---------+----------------------------------------------------------------------+
| 1.2     | STATUS bit 12, FLOOR_USED, added (sections 6.2 and 6.3). Every other |
|         | bit of every register reads as before.                               |
+---------+----------------------------------------------------------------------+
| 2.0     | A second speed grade with ``clk_core`` at 100 MHz (sections 1.1, 2   |
|         | and 6.4). FLOOR_USED is now built from the RTL and lies on a scan    |
|         | chain. No change at the ports or in the registers.                   |
+---------+----------------------------------------------------------------------+
| 2.1     | No change at the ports or registers.                                 |
+---------+----------------------------------------------------------------------+
| 2.2     | PROFILE_CUT follows the words that the host has taken (sections 7    |
|         | and 8.2). Every other bit of every register reads as before.         |
+---------+----------------------------------------------------------------------+
