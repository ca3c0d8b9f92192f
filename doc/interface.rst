.. ===========================================================================
.. interface.rst
.. Foyer-TTB ports, registers and ordering rules
.. ===========================================================================

=============================
Foyer-TTB Interface
=============================

1 Top ports
===========

The ports of ``ttb_top`` are listed below by interface. ``p`` and ``k`` run
from 0 to 7. Every input, clocks included, is taken as driven by
``BUFx4_ASAP7_75t_L``, and every output drives 10 fF. Port budgets count from
the mean clock arrival at the registers, except the lane inputs, which count
from the lane clock's edge at the pin.

+------------------------------------------+-----+----------------+--------------+------------------+
| Port                                     | Dir | Clock          | Budget       | Edge             |
+==========================================+=====+================+==============+==================+
| ``core_clk``                             | in  | clock          | 1.0 ns       | southwest corner |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``core_rst_n``                           | in  | asynchronous   | max delay    | west             |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``lane_em<p>_clk``, ``lane_had<p>_clk``  | in  | clock          | 2.5 ns       | north (p < 4),   |
|                                          |     |                |              | south (p >= 4)   |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``lane_em<p>_rst_n``,                    | in  | asynchronous   | max delay    | same as the lane |
| ``lane_had<p>_rst_n``                    |     |                |              |                  |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``lane_em<p>_data[63:0]``,               | in  | own lane clock | input 1.0 ns | same as the lane |
| ``lane_em<p>_valid``, and ``had``        |     |                |              |                  |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``crossing_marker``                      | in  | ``core_clk``   | input 0.45   | west             |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``out<k>_data[31:0]``, ``out<k>_valid``, | out | ``core_clk``   | output 0.5   | east             |
| ``out<k>_start``                         |     |                |              |                  |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``ring_clk``                             | in  | clock          | 10 ns        | west             |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``ring_rst_n``                           | in  | asynchronous   | max delay    | west             |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``ring_in[7:0]``, ``ring_in_valid``      | in  | ``ring_clk``   | input 5 ns   | west             |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``ring_out[7:0]``, ``ring_out_valid``    | out | ``ring_clk``   | output 5 ns  | west             |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``scan_en``                              | in  | static in func | shift mode   | west             |
+------------------------------------------+-----+----------------+--------------+------------------+
| ``scan_in[34:0]``, ``scan_out[34:0]``    | in, | chain's clock  | shift mode   | west             |
|                                          | out |                |              |                  |
+------------------------------------------+-----+----------------+--------------+------------------+

The scan chains are numbered as listed below.

==========  ==================================================
Chains      Contents
==========  ==================================================
0 to 15     lane chains, chain ``2p`` for ``lane_em<p>`` and
            ``2p + 1`` for ``lane_had<p>``
16 to 31    partition core chains, ``16 + 2p`` and ``17 + 2p``
            for partition ``p``
32, 33      top core chains
34          ring chain
==========  ==================================================

2 Partition ports
=================

The ports of ``ttb_pair`` are listed below. Every signal that crosses the
partition boundary is registered on both sides, except ``lut_read``,
``lut_addr``, ``bank_write``, ``bank_addr`` and ``bank_data``, whose
registers sit at the partition edge and drive the SRAM pins directly.

+---------------------------------------------+-----+-------------------------------------------------+-------+
| Port                                        | Dir | Meaning                                         | Edge  |
+=============================================+=====+=================================================+=======+
| ``lane_em_clk``, ``lane_em_rst_n``,         | in  | EM lane, as at the top                          | outer |
| ``lane_em_data[63:0]``, ``lane_em_valid``   |     |                                                 |       |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``lane_had_clk``, ``lane_had_rst_n``,       | in  | hadronic lane, as at the top                    | outer |
| ``lane_had_data[63:0]``, ``lane_had_valid`` |     |                                                 |       |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``core_clk``                                | in  | core clock                                      | inner |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``core_rst``                                | in  | synchronous core reset, active high, from the   | inner |
|                                             |     | top, registered at the partition's edge, so the |       |
|                                             |     | partition takes ``release`` and configuration   |       |
|                                             |     | accesses from the second cycle in which         |       |
|                                             |     | ``core_rst`` is 0                               |       |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``release``, ``release_crossing[11:0]``     | in  | release pulse and its crossing number           | inner |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``pair_ready``, ``pair_crossing[11:0]``     | out | section 4.4 of the specification                | inner |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``pair_status_valid``, ``pair_status[7:0]`` | out | one status word per release                     | inner |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``lut_read``, ``lut_addr[7:0]``             | out | lookup read, address ``{page, ring}``           | inner |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``lut_data[127:0]``                         | in  | lookup word, two cycles after ``lut_read``      | inner |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``bank_write``, ``bank_addr[6:0]``,         | out | bank write                                      | inner |
| ``bank_data[63:0]``                         |     |                                                 |       |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``cfg_valid``, ``cfg_write``,               | in  | configuration access, one cycle                 | inner |
| ``cfg_addr[7:0]``, ``cfg_wdata[15:0]``      |     |                                                 |       |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``cfg_rvalid``, ``cfg_rdata[15:0]``         | out | one response per access                         | inner |
+---------------------------------------------+-----+-------------------------------------------------+-------+
| ``scan_en``, ``scan_in[3:0]``,              | in, | chains 0 and 1 core, 2 EM lane, 3 hadronic lane | inner |
| ``scan_out[3:0]``                           | out |                                                 |       |
+---------------------------------------------+-----+-------------------------------------------------+-------+

``lut_data`` carries the word that the SRAM read at the edge after
``lut_read``, registered once in the top, so it is at the partition pins in
the second cycle after the cycle in which ``lut_read`` is 1.

3 Registers
===========

The top and partition registers, with their addresses, defaults and
fields, are those of sections 8.4 and 8.5 of the block specification. Each
access gets exactly one response. The access types behave as listed below.

======  ==========================  ============================================
Access  Read                        Write
======  ==========================  ============================================
R       the current value           ignored
RW      the current value           takes effect in the cycle after the access
                                    reaches the register
W       0                           acts once (``control`` bit 0 makes deskew
                                    control unsynchronized)
RC      the value, unchanged        any value clears it; it counts up to its
                                    largest value and stays there
none    0, at any other address     ignored
======  ==========================  ============================================

``lane_state`` bits 0 and 1 show the synchronized lock flags as they are,
and a write clears only its overflow bits 2 and 3.

4 Output ports
==============

Each output port ``k`` carries the frames of crossings ``n`` with ``n mod 8 =
k``, in the format of section 6 of the specification. Between frames
``out<k>_valid`` and ``out<k>_start`` are 0 and ``out<k>_data`` is 0. The
header leaves the port ``release_offset + 42`` core cycles after the edge that
samples an accepted marker. Frames on different ports overlap in time.

5 Ordering and collisions
=========================

Where two requests can meet on one address or resource, the outcome is fixed
as listed below.

+--------------------------------------------+----------------------------------------------------------------------+
| Case                                       | Outcome                                                              |
+============================================+======================================================================+
| Lookup read and configuration access on    | The partition's read is performed. The configuration access waits    |
| one lookup SRAM in one cycle               | for the next cycle without a read. A write to a word that a crossing |
|                                            | in progress reads is seen by the reads after it is performed, so a   |
|                                            | page must be written while it is not in use.                         |
+--------------------------------------------+----------------------------------------------------------------------+
| Page register written during a crossing    | The page is latched at each release for the next crossing, so a      |
|                                            | crossing never mixes pages. The new page is used from the second     |
|                                            | release after the write.                                             |
+--------------------------------------------+----------------------------------------------------------------------+
| Bank write and framer read of one bank     | Different addresses always: a frame reads crossing ``n`` no          |
|                                            | earlier than 40 cycles after its release, when its words are         |
|                                            | written, and the bank holds 16 crossings, so crossing ``n + 16``     |
|                                            | is written 400 cycles later.                                         |
+--------------------------------------------+----------------------------------------------------------------------+
| Two framers on one bank                    | Never: frames start 25 cycles apart, and each starts its rotation    |
|                                            | at bank 0 (section 6.2 of the specification).                        |
+--------------------------------------------+----------------------------------------------------------------------+
| Release and a lane whose header arrives    | The header is on time when it is at the buffer head in partition     |
| at the release                             | cycle 0, and late otherwise. A late lane gives missing towers for    |
|                                            | that crossing only.                                                  |
+--------------------------------------------+----------------------------------------------------------------------+
| Header whose crossing number is damaged    | That crossing is late on the lane, with missing towers, and its      |
| (its CRC word then fails)                  | words are dropped. The lane is on time from the next header on. No   |
|                                            | crossing carries another crossing's words (section 4.4 of the        |
|                                            | specification gives the keep rule).                                  |
+--------------------------------------------+----------------------------------------------------------------------+
| Release and a lane that stops mid-crossing | Each word has a latest cycle. A lane that misses it gives missing    |
|                                            | towers for the rest of the crossing, and its partner goes on.        |
+--------------------------------------------+----------------------------------------------------------------------+
| Marker off the 25-cycle grid               | Ignored and counted in ``marker_slips``.                             |
+--------------------------------------------+----------------------------------------------------------------------+
| Configuration access to a partition while  | Not possible: the bridge issues one access at a time and waits for   |
| another is in flight                       | its ``cfg_rvalid``.                                                  |
+--------------------------------------------+----------------------------------------------------------------------+
| Ring request during core reset             | Answered with status 1 (refused), with no access.                    |
+--------------------------------------------+----------------------------------------------------------------------+
| Ring reset during an access                | The access is completed or not, with no response. The bridge then    |
|                                            | waits for its handshake to return to idle before the next access.    |
+--------------------------------------------+----------------------------------------------------------------------+
| Core reset during an access                | The access is abandoned, and the station answers it with status      |
|                                            | 1. Registers take their defaults, so a register write is lost; a     |
|                                            | lookup write may have been performed.                                |
+--------------------------------------------+----------------------------------------------------------------------+
| Lane reset alone, in traffic               | Releases go on. The lane gives missing towers, flagged late, until   |
|                                            | it locks again and shows the header of a released crossing.          |
+--------------------------------------------+----------------------------------------------------------------------+
| Core reset alone, in traffic               | Frames in progress stop. Lanes keep their lock. The first release    |
|                                            | after the reset at which a partition is ready takes its crossing     |
|                                            | number from the partitions. A release before that carries the        |
|                                            | previous number plus 1 (1 after the reset), with every lane late.    |
+--------------------------------------------+----------------------------------------------------------------------+
| Partition counter written in the cycle of  | The counter is cleared and the event counted, so it reads 1.         |
| an event it counts (``em_crc_errors`` to   |                                                                      |
| ``had_late``)                              |                                                                      |
+--------------------------------------------+----------------------------------------------------------------------+
| Top counter written in the cycle of an     | The clear wins and the event is lost, so it reads 0.                 |
| event it counts (``late_releases``,        |                                                                      |
| ``marker_slips``)                          |                                                                      |
+--------------------------------------------+----------------------------------------------------------------------+
| ``lane_state`` written in the cycle of a   | The overflow bit stays set.                                          |
| buffer overflow                            |                                                                      |
+--------------------------------------------+----------------------------------------------------------------------+
| Noise cut, pedestal, threshold or          | A register written at the partition pins in cycle ``w`` holds the    |
| ``had_veto`` written during a crossing     | new value from cycle ``w + 2``. A ring that enters calibration in    |
|                                            | cycle ``F`` (``D(k) + 1`` for ring ``2k-2`` and ``D(k) + 2`` for     |
|                                            | ring ``2k-1``, section 4.5 of the specification) takes the           |
|                                            | pedestal, the thresholds and the noise cut from the registers in     |
|                                            | cycle ``F``, and ``had_veto`` in cycle ``F + 4``.                    |
|                                            | Each ring is wholly old or wholly new for each register, and a       |
|                                            | crossing can mix both.                                               |
+--------------------------------------------+----------------------------------------------------------------------+
| ``lane_enable`` written during a crossing  | The crossing in progress is not changed. The lanes are judged with   |
|                                            | the new value from the next release, and ``pair_ready`` follows it   |
|                                            | three cycles after the access reaches the partition's pins.          |
+--------------------------------------------+----------------------------------------------------------------------+
| Lookup parts 0 to 6 written for one        | One staging register serves all eight lookups, so part 7 writes the  |
| lookup and part 7 for another              | parts last staged, whichever lookup they were addressed to. The      |
|                                            | staging register is neither cleared by the write of part 7 nor by    |
|                                            | any reset.                                                           |
+--------------------------------------------+----------------------------------------------------------------------+
| Configuration read of a lookup word part   | The SRAM is read in the first cycle without a partition read, and    |
|                                            | the response carries that part of the stored word, not the staging   |
|                                            | register.                                                            |
+--------------------------------------------+----------------------------------------------------------------------+
| ``release_offset`` or ``control`` bit 0    | The release of that cycle goes out. Deskew control is left           |
| written in the cycle of a release          | unsynchronized, so the next release takes a vote (after an offset    |
|                                            | write, the first release once the grid restarts).                    |
+--------------------------------------------+----------------------------------------------------------------------+
| Ring bytes that reach the station while it | Dropped. The controller keeps one request outstanding on the ring.   |
| performs a request                         |                                                                      |
+--------------------------------------------+----------------------------------------------------------------------+
| First access after a reset ends            | A marker, a ring request or a lane word in the first cycle after the |
|                                            | reset synchronizer releases is handled normally.                     |
+--------------------------------------------+----------------------------------------------------------------------+
