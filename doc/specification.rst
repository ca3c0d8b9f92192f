.. ===========================================================================
.. specification.rst
.. Foyer-TTB block specification
.. ===========================================================================

==================================
Foyer-TTB Tower Builder
==================================

1 Design
========

Foyer-TTB is the tower builder of a calorimeter trigger preprocessor. One chip
receives 16 serial lanes (8 electromagnetic, 8 hadronic), calibrates 256
trigger towers every bunch crossing and streams each crossing out on one of
eight output ports. Sixteen chips cover the trigger's 4,032 towers. The block
is built in ASAP7 at a 1.0 GHz core clock (25 times the 40 MHz crossing rate).

The design has two levels. Their names are used for modules, flow folders and
sign-off configurations alike, as listed below.

=========  ============  =====  ===========================================
Level      Module        Count  Contents
=========  ============  =====  ===========================================
Partition  ``ttb_pair``  8      one EM and one hadronic lane: receivers,
                                elastic buffers, deskew, calibration, tower
                                sum, partition registers
Top        ``ttb_top``   1      deskew control, 8 lookup and 8 bank SRAMs,
                                corner turn, crossbar, 8 output framers,
                                configuration ring and bridge
=========  ============  =====  ===========================================

The partition is one hardened design, placed four times in the north row
(R0) and four times in the south row (R180). It has no parameter override at
the top. Partition ``p`` (0 to 7) carries lanes ``lane_em<p>`` and
``lane_had<p>``. Partitions 0 to 3 are the north row from west to east, and 4
to 7 the south row from west to east.

The energy format follows the trigger tower description in *How Trigger Tower
Energies are Received and Understood, D0 Run I and Run II*, section "For the
Run I (and Run II) L1 Calorimeter Trigger": 8-bit counts of 0.25 GeV over a
fixed pedestal of 8 counts. The paged lookup follows *Triggers in UA2 and in
UA1*, section "First Level Calorimeter Trigger", in which the lookup tables are
addressed through pages.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Every clock is named in the constraints exactly as its source port. The
clocks are listed below.

==============  ==========================  =====================  ==========  =========  ==============================
Clock           Top port                    Partition port         func        shift      Relation
==============  ==========================  =====================  ==========  =========  ==============================
Core            ``core_clk``                ``core_clk``           1.0 ns      10 ns      enters at the southwest corner
Lane receive    ``lane_em<p>_clk``,         ``lane_em_clk``,       2.5 ns      10 ns      asynchronous to core and to
                ``lane_had<p>_clk``         ``lane_had_clk``                              each other
Ring            ``ring_clk``                none                   10 ns       10 ns      asynchronous
==============  ==========================  =====================  ==========  =========  ==============================

The crossing marker is an enable in the core domain, not a clock. Setup
uncertainty is 3% of each period (30 ps, 75 ps and 300 ps, and 300 ps for
every clock in ``shift``). Hold uncertainty is 8 ps. Derates are 5% early and
late on cells and nets, and 10% on the SRAMs, which have a typical view only.

2.2 Modes
---------

There are two modes. In ``func`` the clocks run at the periods above and
``scan_en`` is 0. In ``shift`` every clock pin runs at 100 MHz and
``scan_en`` is 1. Every scan chain stays within one clock domain.

2.3 Resets
----------

Each clock domain has its own reset input, active low and asynchronous at the
pin. A reset synchronizer (``reset_sync``, three flip-flops) in the domain
gives a synchronous active-high reset, because no ASAP7 scan flip-flop has an
asynchronous reset. Assertion and release both take effect after the
synchronizer, so each reset must be held for at least four cycles of its
clock, and the clock must run during reset.

What a reset of one domain alone does is listed below.

+-----------------------+---------------+----------------------------------------------------------------+
| Reset                 | Domain        | Effect of this reset alone                                     |
+=======================+===============+================================================================+
| ``core_rst_n``        | core, top and | Empties the read side of every elastic buffer (section 4.3),   |
|                       | partitions    | clears deskew, calibration, framers, bank and crossbar state,  |
|                       |               | and loads every core-side register with its default (all lanes |
|                       |               | enabled, page 0, release offset 16). Output ports show         |
|                       |               | ``valid`` = 0 and ``start`` = 0. The ring station refuses      |
|                       |               | accesses while it lasts (section 8.3).                         |
+-----------------------+---------------+----------------------------------------------------------------+
| ``lane_em<p>_rst_n``, | one lane      | Resets that lane's framing, CRC and write side. Releases go    |
| ``lane_had<p>_rst_n`` |               | on. The lane reads as late until it locks again and shows the  |
|                       |               | header of a released crossing.                                 |
+-----------------------+---------------+----------------------------------------------------------------+
| ``ring_rst_n``        | ring          | Resets the ring station and the ring side of the bridge.       |
|                       |               | Core-side registers keep their values, and an access in        |
|                       |               | progress is either completed or not, with no response.         |
+-----------------------+---------------+----------------------------------------------------------------+

The lookup SRAM contents are kept through every reset. No port accepts a
transfer while the logic behind it is in reset: lane words are dropped while
either side of that lane's buffer is in reset, ring bytes are ignored while
``ring_rst_n`` is active, and markers are ignored while ``core_rst_n`` is
active.

3 Lane input
============

3.1 Word format
---------------

Each lane carries ten 64-bit words per crossing at 400 MHz, one word on every
lane clock edge at which ``valid`` is 1. Word 0 is the header, words 1 to 8
carry the tower primitives and word 9 carries the CRC. The word layouts are
listed below.

======  ===========  ==========================================================
Word    Bits         Content
======  ===========  ==========================================================
0       [63:56]      framing byte, 8'hBC
0       [55:44]      crossing number, 12 bits, counting modulo 4096
0       [43:0]       zero
1..8    [15:0]       primitive of ring 2k-2, phi 0 (k is the word number)
1..8    [31:16]      primitive of ring 2k-2, phi 1
1..8    [47:32]      primitive of ring 2k-1, phi 0
1..8    [63:48]      primitive of ring 2k-1, phi 1
9       [31:0]       CRC-32 of words 0 to 8
9       [63:32]      zero
======  ===========  ==========================================================

A primitive holds the raw count in bits [7:0] (0.25 GeV per count over a
pedestal of 8 counts) and the fine-grain bit in bit 8. Bits [15:9] are spare
and are sent as zero, so a data word never has 8'hBC in bits [63:56]. A raw
count of 255 is a saturated digitizer.

3.2 CRC
-------

The CRC is CRC-32 with the IEEE 802.3 polynomial (04C11DB7), initial value
FFFFFFFF, reflected input and output and a final inversion, which is the
common ``crc32`` of file and network tools. It runs over the 72 bytes of words
0 to 8, each word taken from its least significant byte to its most
significant byte. A mismatch tags word 9 in the buffer with a CRC error, which
is reported in that crossing's status. The towers of a crossing with a CRC
error are still used.

3.3 Framing
-----------

The receiver counts the position (0 to 9) of each valid word. It hunts for a
word with the framing byte in bits [63:56], takes it as position 0 and checks
every tenth valid word after it. Three good headers in a row lock the lane,
and the third header is the first one written to the buffer. In lock, a
header position without the framing byte is a bad header. The crossing that
it starts is not written, and three bad headers in a row drop the lane back
to hunting. Only a locked lane writes words into its buffer, each with its
position and, on word 9, its CRC result.

The receiver also follows the crossing numbers. Ten idle lane cycles between
two crossings stand for a crossing not sent. A header is in sequence when its
number is the one expected next, or when it follows the number of the header
before it or of the header two before it: one more, or two more, and one more
for every crossing not sent in between (a bad header gives no number to
follow). The number expected next is set to one more than a header's own
number by a header in sequence, and by a crossing with the framing byte whose
CRC check passes, at its CRC word; every other header position, and every
crossing not sent, adds one to it. The receiver leaves hunting with no number
expected, so the header found by hunting is out of sequence. A header out of
sequence has the CRC-error tag on its entry in the buffer. A damaged number
fails its crossing's CRC check and is not the number expected, so it never
sets the number expected. The header after it is two more than the header
before the damaged one, and is in sequence whether or not the lane's CRC
check passes. So after hunting, after a jump of the numbers and in steady
traffic, one damaged number costs only its own crossing. A lane whose numbers
jump has its first header after the jump out of sequence and the next one in
sequence. A lane whose CRC check fails in every crossing stays in sequence by
following its headers' numbers. A single header whose number is wrong but
whose CRC check passes is out of sequence, and the header after it is in
sequence when it is two more than the header before the wrong one.

A word sampled at the lane pins is written to the buffer two lane cycles
later, and becomes visible at the buffer head two or three core cycles after
that.

4 Partition
===========

4.1 Units
---------

The partition units are listed below in data-flow order.

===================  ======================  ========  =======================================================
Unit                 Module                  Clock     Function
===================  ======================  ========  =======================================================
Lane receiver (x2)   ``lane_receiver``       lane      input registers, framing, CRC-32 check
Elastic buffer (x2)  ``elastic_buffer``      lane and  ``ELASTIC_DEPTH`` entries of 66 bits (word, header tag,
                                             core      CRC-error tag), Gray pointers, reset exchange
Deskew               ``lane_deskew``         core      lateness at release, word schedule, drop rule,
                                                       ``pair_ready``, per-crossing status
Calibration (x2)     ``calibration``         core      two towers a cycle per side: pedestal, noise cut,
                                                       range, gain, offset, clamp, saturation
Tower sum            ``tower_sum``           core      9-bit total, feature bits, tower and bank words
Partition registers  ``pair_config``         core      noise cuts, pedestals, thresholds, page, enables,
                                                       error counters on the configuration bus
===================  ======================  ========  =======================================================

4.2 Sizing parameter
--------------------

``ELASTIC_DEPTH`` (8 to 16) is the depth of each elastic buffer. The lane
skew that the buffers absorb is ``ELASTIC_DEPTH - 4`` words, because two words
are in flight through the synchronizers and two more are needed to cover the
release decision and the read of the header. The skew is measured between the
earliest lane and the slowest, whose header reaches its head at the release.
The parameter is a module parameter of ``ttb_pair`` with no override at the
top.

The first synthesis gave about 11,300 cells per partition at depth 12 and
about 13,000 at depth 16, against the plan's estimate of 23,000, so the depth
is set to 16, the value nearest the estimate, and the partition absorbs 12
words of skew. The flow's synthesis at depth 16 gives 14,010 cells and 2,055
um2 (3,212 flops), and 14,681 cells once routed (run P10). The estimate is
not reached because the plan counted on a larger calibration datapath than
the two towers a cycle need. The top's own logic synthesizes to about 20,200
cells (5,665 flops), against the estimate of 16,000, mostly the register
stages of the crossbar and the boundary registers at each partition edge.

4.3 Elastic buffer
------------------

Each entry holds the 64-bit word, a header tag and a CRC-error tag, which on a
header marks a number out of sequence (section 3.3). The write pointer is in
the lane domain and the read pointer in the core domain. Each pointer is
passed to the other domain as a Gray code through a two-stage synchronizer
(``sync_bits``).

The pointers count through the central ``2 x ELASTIC_DEPTH`` codes of the
reflected Gray sequence of the next power of two ``P`` at or above
``2 x ELASTIC_DEPTH``. The binary count runs from ``B0 = (P - 2 x
ELASTIC_DEPTH) / 2`` to ``B0 + 2 x ELASTIC_DEPTH - 1`` and wraps to ``B0``
(4 to 27 at depth 12). Gray codes of ``b`` and ``P - 1 - b`` differ only in
the top bit, so every step, the wrap included, changes exactly one bit. The
entry index is ``(b - B0) mod ELASTIC_DEPTH``, and the fill is
``(write - read) mod 2 x ELASTIC_DEPTH``.

A word arriving at a full buffer is dropped, together with every following
word up to the next header, and the lane's overflow flag is set in the next
status word. The write side counts the words in the ``ELASTIC_DEPTH``
entries. The word in the head register does not count, and an entry copied
into it is free for the write side two to three lane cycles later.

The buffer is emptied whenever either side is in reset, by a four-phase
exchange of a request and an acknowledge in each direction, each through a
two-stage synchronizer:

1. The side in reset raises its request and holds its pointer.
2. The far side, seeing the request, clears its own pointer, sets its copy of
   the other pointer to the start value and freezes that copy, and raises its
   acknowledge.
3. The side in reset, seeing the acknowledge, clears its pointer and its copy
   of the far pointer. It keeps its request up until its reset has ended and
   at least one cycle has passed since the clear.
4. The far side, seeing the request fall, drops its acknowledge and unfreezes
   its copy.

No pointer jump is therefore ever read as words. Neither side accepts a word
until both are out of reset, every request and acknowledge is low, and the
next header arrives.

A lane reset that falls while a crossing is read ends that crossing at a word
set by the lane edges. The reset acts from the fourth lane edge after it
falls, and a word is written two lane cycles after it is sampled, so the word
sampled at the first edge is the last one written. The lane raises its request
on the fourth edge, and the head is empty from the core edge two to three
cycles after it, the same delay as for a written word. A crossing whose
cycle 0 comes three or more cycles before that edge is late from its first
word that was not written, had not reached the head by its cycle, or is due
at or after that edge. One whose cycle 0 comes within two cycles of that edge
is late from its header or its first data word, and every later crossing is
late until the lane locks again.

4.4 Release and lateness
------------------------

The top releases one crossing every 25 cycles (section 5.2). The
partition registers ``release`` and ``release_crossing``. The cycle in which
that register holds 1 is partition cycle 0 of the crossing. In cycle 0 each
lane is judged:

* on time, if the lane is enabled, locked, out of reset, and the word at its
  buffer head is the header of ``release_crossing``;
* late otherwise.

An on-time lane has its header removed in cycle 0. Data word ``k`` (1 to 8)
must then be at the head by cycle ``D(k) = ceil(2.5 k) + 1`` (4, 6, 9, 11, 14,
16, 19, 21), and is read in that cycle. Word 9 (the CRC word) must be at the
head by cycle ``D(9) = 24``. A word that is not at the head by its cycle makes
the lane late for the rest of the crossing: that word and all later words of
the crossing read as missing. A late lane gives missing towers, which
calibrate to exactly 0 with the missing bit set (section 4.6), and its partner
lane is processed normally.

A late lane drops every word at its head, headers included, except a newer
header whose number is in sequence (section 3.3), which it keeps for its own
release. A header ``h`` is newer when ``(h - release_crossing) mod 4096`` is
between 1 and 2047. A header's number is used before its crossing's CRC word
arrives, so a header is judged in sequence by the numbers of the headers
before it only. A header whose number is damaged is out of sequence.
A late lane drops it with its crossing's words, and an on-time lane finds it
late at the release, so that crossing is late on the lane either way. The
next header is in sequence and on time, and no crossing carries another
crossing's words. A healthy lane that is late once therefore loses only that
crossing, whatever stood at its head before, and a header that was not
written (section 3.3) costs only its own crossing at any skew that the
buffers absorb.

A lane whose numbers jump, as when its sender counts from a new number after
a pause, has its first header after the jump out of sequence. When the lane
is late at that header, that crossing is lost too. Its ``pair_crossing`` is
then the dropped header's own number, so a vote (section 5.2) takes the new
numbering, and the lane is on time from the next header on.

A late lane drops the word at its head in the cycle after the word reaches
it, so one word every second cycle, and drops nothing in cycle 0, where the
head is judged. A header that reaches the head in the cycle before cycle 0 is
therefore on time when it is the header of ``release_crossing``.

Until the first release after a core reset, and whenever 32 cycles pass
without a release (as while the grid is stopped by an offset write), each
lane is in drop mode. It drops the word at its head in every cycle but cycle
0, headers included, so that no stale crossing waits in the buffer. The
first release after that finds every lane late, except a lane whose header
of ``release_crossing`` reaches its head in that release's cycle 0, and each
lane is on time from the next header on.

Each lane keeps the crossing number of the last header that reached its head,
kept or dropped, and from it the crossing it expects next: the header at its
head, one more than a header that a release took, or a dropped header's own
number. ``pair_ready`` is 1 when at least one lane is enabled and locked,
every such lane has a header at its head or has had one there since the
previous release's cycle 0, that cycle included (or since the core reset),
and these lanes expect the same crossing, which is given on
``pair_crossing``. Both are registered from the buffer heads of the cycle
before, and a lane's lock reaches them through a two-stage synchronizer.

4.5 Word schedule and latency
-----------------------------

The partition works on a fixed schedule from cycle 0, whatever the lane phase,
so every crossing takes the same path. Each data word holds two rings, and
each ring is two towers (phi 0 and 1). A ring is processed in one cycle, so
the partition processes two towers a cycle, as below.

==========================================  =================================
Step                                        Partition cycle
==========================================  =================================
Release registered, lateness decided        0
Word ``k`` read from both buffers           ``D(k)``
Ring ``2k-2`` and ring ``2k-1`` calibrated  ``D(k)+1`` and ``D(k)+2`` onwards
Bank word ``k-1`` at the bank pins          ``D(k) + 7``
CRC word read                               24
Status word at the status pins              25
==========================================  =================================

The bank word of data word 8 is at the bank pins in partition cycle 28, which
is top cycle 29 after the release, so the last tower of a crossing is written
29 core cycles after its release (the requirement is 30 or fewer).

4.6 Calibration
---------------

Each side (EM and hadronic) has its own calibration unit, which processes the
two towers of one ring per cycle. The steps for one primitive are these, in
order:

1. A raw count of 255 is saturated. It bypasses every step below and gives
   255 with the saturation bit set.
2. Pedestal subtraction: ``e = raw - pedestal``, or 0 when raw is below the
   pedestal.
3. Noise cut: when ``e`` is below the noise cut of the ring and side, or the
   primitive is missing, the tower side is zero. A zero side gives exactly 0
   at the end, whatever the lookup holds.
4. Range select: range 0 when ``e < T1``, 1 when ``e < T2``, 2 when
   ``e < T3``, else 3, with the side's thresholds ``T1``, ``T2``, ``T3``.
5. Gain: ``g = (e x gain + 128) >> 8``, with the 10-bit unsigned gain of the
   lookup entry (8 fractional bits, so 256 is 1.0). Two pipeline stages.
6. Offset: ``s = g + offset``, with the 6-bit unsigned offset of the entry.
7. Clamp: when ``s`` is 255 or more, the result is 255 with the saturation
   bit set. Otherwise the result is ``s``.
8. A zero side (step 3) gives 0, with the saturation bit clear.

4.7 Lookup word
---------------

Each lookup word holds one ring's corrections for both sides and four ranges,
as 16-bit entries. Entry ``j = 4 x side + range`` (side 0 is EM, 1 hadronic)
sits in bits ``[16j+15:16j]``. An entry holds the gain in bits [15:6] and the
offset in bits [5:0]. Configuration part ``i`` (0 to 7) of a lookup word is
bits ``[16i+15:16i]``. The lookup address is ``{page[3:0], ring[3:0]}``, so the
256 words are 16 pages of 16 rings.

The lookups of a crossing are read on a fixed schedule ahead of the data, so
they are not on the latency path. The page that a crossing uses is the value
of the page register latched at the previous release, so a crossing never
mixes pages, and a page written by configuration takes effect from the second
release after the write.

4.8 Tower sum and words
-----------------------

The tower sum adds the calibrated EM and hadronic values of each tower. The
fields of the 16-bit tower word are listed below.

========  ==================  ===================================================
Bits      Field               Value
========  ==================  ===================================================
[8:0]     ``et_total``        EM + hadronic, forced to 511 when either side is
                              saturated
[9]       ``em_fraction``     1 when the total is not 0 and 8 x EM is at least
                              7 x the unforced total
[10]      ``had_veto``        1 when the hadronic value is above the hadronic
                              veto threshold
[11]      ``saturated``       either side saturated
[12]      ``em_fine_grain``   fine-grain bit of the EM primitive, 0 when missing
[13]      ``had_fine_grain``  fine-grain bit of the hadronic primitive, 0 when
                              missing
[14]      ``missing``         either side missing (late, unlocked, disabled or
                              reset lane, or a word past its cycle)
[15]      zero
========  ==================  ===================================================

A bank word holds the four towers of one data word: bits [15:0] ring 2k-2 phi
0, [31:16] ring 2k-2 phi 1, [47:32] ring 2k-1 phi 0 and [63:48] ring 2k-1 phi
1. Bank word ``w`` (0 to 7) comes from data word ``w + 1`` and is written at
bank address ``{release_crossing[3:0], w[2:0]}``, so each bank holds the last
16 crossings of its partition.

4.9 Status word
---------------

Each partition sends one status word per release, with
``pair_status_valid`` = 1 for one cycle. Its bits are listed below.

======  =================================================================
Bit     Meaning
======  =================================================================
0       EM lane CRC error in this crossing
1       EM lane late in this crossing
2       EM lane locked at the release
3       hadronic lane CRC error in this crossing
4       hadronic lane late in this crossing
5       hadronic lane locked at the release
6       EM buffer overflow since the previous status
7       hadronic buffer overflow since the previous status
======  =================================================================

The top takes bits 0, 1, 3 and 4 into the frame (section 6.1). Bits 2 and 5
(lock at the release) and bits 6 and 7 (overflow) reach no top port, and the
user reads lock and overflow in the partition's ``lane_state`` register
(section 8.5), which keeps each overflow until a write clears it. An overflow
has no crossing of its own to be reported with. It drops words of a crossing
that arrives after the one being read, and that crossing later reads as late
from its first dropped word, so its frame already carries the lane's flag and
its towers the missing bit.

The four bits are kept at the partition boundary, where the partition's own
testbench checks them against the reference model at every release, and
serve no other purpose in this chip. In each partition they cost four output
pins and eight flip-flops: the four status bits, and for each lane the lock
at the release and the overflow held since the previous status. The top's
edge registers in ``pair_link`` keep four flip-flops for them as well,
because that module is kept whole through synthesis, and these drive
nothing. Removing the four bits would save 96 flip-flops over the chip, at
the cost of a change to the frozen RTL.

4.10 Partition port budgets
---------------------------

The partition's port delays are derived from the top's budgets, and every
minimum delay is 0. Lane data counts from the lane clock's edge at the
partition's clock pin, because the top has no register between its lane pins
and the partition's, so lane data can change as soon as the edge reaches the
partition. The partition's own hold repair then covers its lane clock
insertion delay. Every other delay counts from the mean clock arrival at the
partition's registers. On a core-clock port the partition keeps the period
less the top's delay and the 30 ps setup uncertainty. The delays are listed
below.

+--------------------------------------------+----------+------------+------------------------------------------------------------+
| Ports                                      | Clock    | Delay (ps) | Reason                                                     |
+============================================+==========+============+============================================================+
| ``lane_em_data``, ``lane_em_valid``, and   | own lane | input 1050 | The top has no register between its lane pins and the      |
| the same for ``had``                       |          |            | partition's, so the partition keeps the top's 1000 ps and  |
|                                            |          |            | allows 50 ps for the top's port buffer and wire.           |
+--------------------------------------------+----------+------------+------------------------------------------------------------+
| ``core_rst``, ``release``,                 | core     | input 400  | Each leaves a top register, whose clock-to-output of about |
| ``release_crossing``, ``cfg_valid``,       |          |            | 60 ps and up to 300 um of buffered spine wire fit in 400   |
| ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` |          |            | ps, leaving 570 ps to the partition's edge register.       |
+--------------------------------------------+----------+------------+------------------------------------------------------------+
| ``pair_ready``, ``pair_crossing``,         | core     | output 400 | Each enters a top register across the same wire, so the    |
| ``pair_status_valid``, ``pair_status``,    |          |            | top keeps 400 ps for the wire and its register's setup.    |
| ``cfg_rvalid``, ``cfg_rdata``              |          |            |                                                            |
+--------------------------------------------+----------+------------+------------------------------------------------------------+
| ``lut_data``                               | core     | input 250  | The top register sits within 20 um of the lookup's pins,   |
|                                            |          |            | so its clock-to-output and about 100 um of wire to the     |
|                                            |          |            | partition fit in 250 ps.                                   |
+--------------------------------------------+----------+------------+------------------------------------------------------------+
| ``lut_read``, ``lut_addr``,                | core     | output 650 | The partition's edge registers drive the SRAM pins         |
| ``bank_write``, ``bank_addr``,             |          |            | directly, so the top keeps 650 ps for the wire, the hold   |
| ``bank_data``                              |          |            | buffers at the pins and the 55 ps derated SRAM setup, and  |
|                                            |          |            | the partition has 320 ps from its register.                |
+--------------------------------------------+----------+------------+------------------------------------------------------------+
| ``scan_in``, ``scan_out``                  | chain's  | 40% of the | Shift runs at 100 MHz and the chains cross the top from    |
|                                            | clock    | period     | its west edge, so each side takes 4 ns.                    |
+--------------------------------------------+----------+------------+------------------------------------------------------------+
| ``lane_em_rst_n``, ``lane_had_rst_n``      | none     | max 500    | The resets are asynchronous, and the top takes 200 ps of   |
|                                            |          |            | the 700 ps bound from its pin to the partition's.          |
+--------------------------------------------+----------+------------+------------------------------------------------------------+

5 Top
=====

5.1 Units
---------

The top units are listed below.

=======================  =====================  ====================================================
Unit                     Module                 Function
=======================  =====================  ====================================================
Deskew control           ``deskew_control``     release grid, crossing number, monitors
Lookup port (x8)         ``lookup_port``        256x128 single-port SRAM wrapper, prefetch reads
                                                first, configuration in free cycles, top register
Bank port (x8)           ``bank_port``          128x64 1R1W SRAM wrapper, read register
Corner turn              ``corner_turn``        framers' read requests to the banks, equal depth
Crossbar                 ``crossbar``           bank read data to the framers, equal depth
Output framer (x8)       ``output_framer``      header, 128 tower words, trailer
Configuration ring       ``config_ring``        ring station on ``ring_clk``
Configuration bridge     ``config_bridge``      four-phase crossing into the core, configuration bus
=======================  =====================  ====================================================

5.2 Release grid
----------------

The first marker after a core reset starts a grid of 25 core cycles, and the
first release follows it by ``release_offset + 2`` cycles, counted from the
edge that samples the marker. From then on the grid releases one crossing
every period, marker or not, so that the crossing number keeps pace with the
lanes. A marker on the grid confirms it. A grid period without a marker, and
a marker off the grid, are counted in ``marker_slips``, and an off-grid marker
is otherwise ignored. The grid keeps releases exactly 25 cycles apart, which
the bank rotation (section 6.2) relies on. The release never waits for a
lane.

Writing ``release_offset`` stops the grid. Markers are then ignored, and not
counted in ``marker_slips``, until 127 cycles after the last release, when
every frame of the old grid has finished its bank reads, and the next marker
starts the grid again with the new offset. The lanes may keep sending
meanwhile: the partitions drain them (section 4.4), and the vote at the
restart loses one crossing.

Each release carries a crossing number. After a core reset, after a write of
``release_offset`` or of ``control`` bit 0, and after two crossings in a row
in which all 16 lanes were late, deskew control is unsynchronized. The status
of a crossing arrives after the next release, so this last case takes effect
at the third release. At a release in that state it takes the crossing number
shown by the most partitions with ``pair_ready`` = 1, the lowest-numbered
partition winning a tie, and becomes synchronized. With no partition ready the
release carries the previous number plus 1 and the state is unchanged. When
synchronized, each release carries the previous number plus 1.

A partition's ``pair_crossing`` is the crossing that its lanes expect next.
Where the lanes were dropping every word, as before the first release, that is
the header that was dropped last, so the voted release finds the lanes late,
except a lane whose header of the voted crossing reaches its head in that
release's cycle 0, and they are on time from the next crossing. A
resynchronization therefore loses at most one crossing, which is why one
all-late crossing alone does not desynchronize. The vote takes ``pair_ready``
and ``pair_crossing`` as the partitions drove them in partition cycle -7, so
it needs the lanes of most partitions to have their header at the buffer head
by partition cycle -8. Lanes closer to the release than that vote for the
crossing they dropped last, one behind the lanes, and when such partitions are
the most, or no partition is ready, the chip can settle one crossing behind
its lanes until the next resynchronization. The release offset must therefore
leave that margin.

``pair_ready`` is monitored as the partitions saw it in their cycle 0 of each
release. A release at which any partition was not ready is counted in
``late_releases``, and the ready partitions are kept in ``ready_mask``.

When a resynchronization moves the crossing number, a frame still going out
on the port of the new crossing is cut at the release of the new crossing,
without its trailer, and the new frame starts on time.

6 Output
========

6.1 Frame
---------

Crossing ``n`` streams to output port ``n mod 8`` as 130 words of 32 bits on
consecutive cycles, each with ``valid`` = 1, and ``start`` = 1 on the first
word only. The header leaves the port 40 core cycles after the release, that
is ``release_offset + 42`` cycles after the edge that samples the marker. The
words are listed below.

========  ========================================================================
Word      Content
========  ========================================================================
0         header: [31:20] crossing number, [19:17] port, [16] any CRC error,
          [15:0] lane flags, 1 for a lane that was late or had a CRC error
1..128    towers: word ``1 + 2s`` and ``2 + 2s`` are the low and high halves of
          the bank word read in slot ``s``
129       trailer: [31:24] cycles from the release to the last bank write of
          the crossing (the latest over the partitions, saturating at 255),
          [23:16] zero, [15:0] lanes with a CRC error
========  ========================================================================

Lane index ``i`` in the flags is ``2p`` for ``lane_em<p>`` and ``2p + 1`` for
``lane_had<p>``. A frame whose partitions were all late still goes out, with
missing towers.

6.2 Bank rotation
-----------------

Each frame reads its 64 bank words in 64 slots of two cycles, starting with
its own first read. Slot ``s`` reads bank ``s mod 8`` at word ``s div 8``, so
the frame sends word 0 of every partition in turn, then word 1, and so on,
whatever the phase of the release. A framer receives one 64-bit word per slot,
which is its output rate. Frames start 25 cycles apart, so two active frames
are 9, 2, 11, 4 or 13 cycles apart modulo 16 and never ask one bank in the
same cycle. With one release every 25 cycles at most six framers are active.

Every bank's read data reaches the framers with the same number of register
stages, so the slot order holds for a bank at the west end as for one at the
east end.

7 Memories
==========

All 16 SRAMs are top-level macros, instantiated only inside wrappers. They are
listed below.

=============  ========================  ==============  ==================  =====  ====================
Memory         Macro                     Size (um)       Ports               Count  Read clock-to-data
=============  ========================  ==============  ==================  =====  ====================
Lookup         ``fakeram_256x128``       16.72 x 84.0    1RW                 8      218 ps (240 derated)
Bank           ``fakeregfile_128x64``    8.36 x 33.6     1R1W                8      218 ps (240 derated)
=============  ========================  ==============  ==================  =====  ====================

The bank's Verilog model in the platform has single-port pins that match
neither its LEF nor its Liberty, so the project uses its own model
(``sim/fakeregfile_128x64.v``). Its enables and write mask are active high.
The lookup uses the project's model ``sim/fakeram_256x128.v``, in which a
write replaces the word.

A partition's lookup read and a configuration access can meet on one lookup
SRAM. The partition read always wins, and the configuration access waits for
the next free cycle. A lookup word is written from the configuration bus as
eight 16-bit parts: parts 0 to 6 go to a staging register, and the write of
part 7 writes the whole word.

8 Configuration
===============

8.1 Ring
--------

The configuration ring is a byte-wide daisy chain on ``ring_clk`` across the
chips of a crate. Each chip is one ring station. A packet is six valid bytes,
in this order: hop count, command, address high, address low, data high,
data low. Bytes count only where ``ring_in_valid`` is 1, and gaps are allowed.

The station forwards a packet whose hop count is not 0 with the hop count
decremented, one byte per cycle. A request with hop count 0 (command bit 7 =
0) is taken by this station, which performs it and then sends a response
packet: hop count 0, command with bit 7 set and the status in bits [6:4],
the address, and the read data (or the written data for a write). A response
(command bit 7 = 1) passes every later station unchanged. The controller
keeps one request outstanding on the ring at a time. Bytes that reach a
station while it is performing a request are dropped. A refused response
keeps the request's data bytes, and a write response carries the written
data. Writes of lookup parts 0 to 6 only load the staging register, which one
chip has once for all eight lookups, and are answered at once.

The command byte is listed below.

=======  ===========================================================
Bits     Meaning
=======  ===========================================================
[0]      1 write, 0 read
[3:1]    zero
[6:4]    response status: 0 done, 1 refused because the core is in
         reset
[7]      0 request, 1 response
=======  ===========================================================

8.2 Address map
---------------

Configuration addresses are 16 bits, as listed below.

==================  ===========================================================
Address             Target
==================  ===========================================================
0x0000..0x00FF      top registers (section 8.4)
0x1p00..0x1pFF      registers of partition ``p`` (bits [10:8])
0x8000..0xBFFF      lookup of partition ``p`` = bits [13:11], word = bits
                    [10:3], 16-bit part = bits [2:0]
other               reads 0, writes are ignored
==================  ===========================================================

8.3 Bridge
----------

The ring station passes each access to the core through ``config_bridge``, a
four-phase handshake with a level request and a level acknowledge, each
through a two-stage synchronizer. The ring side holds address, data and write
flag stable while its request is up. After either side's reset both sides wait
until request and acknowledge are both low, so a reset never issues, repeats
or loses an access silently. From at most 4 core cycles and 3 ring cycles
after ``core_rst_n`` falls until at most 4 core cycles and 3 ring cycles after
it rises, the station answers every request with status 1 (refused) and issues
no access. A lookup write that was in progress when the core reset began may
have been performed.

The core side drives the configuration bus to the partitions, lookups and
top registers. Every access gets exactly one ``cfg_rvalid`` from its target,
with the read data, or zero for a write.

8.4 Top registers
-----------------

The top registers are listed below. In this table and the next, RC marks a
counter or flag that saturates, reads without change, and is cleared by a
write of any value.

========  ==================  ======  ========  =====================================================
Address   Name                Access  Default   Content
========  ==================  ======  ========  =====================================================
0x00      ``identity``        R       0x5442    fixed value
0x01      ``release_offset``  RW      16        [5:0] cycles from marker to release, less 2
0x02      ``control``         W       0         [0] write 1 to make deskew control unsynchronized
0x03      ``sync_status``     R       0         [0] synchronized, [1] grid running
0x04      ``late_releases``   RC      0         releases at which the AND of ``pair_ready`` was 0
0x05      ``marker_slips``    RC      0         off-grid markers and grid periods without one
0x06      ``crossing``        R       0         [11:0] last released crossing number
0x07      ``ready_mask``      R       0         [7:0] ``pair_ready`` at the last release
========  ==================  ======  ========  =====================================================

8.5 Partition registers
-----------------------

The partition registers are listed below, at the low byte of the address.

===========  =====================  ======  ========  ==============================================
Address      Name                   Access  Default   Content
===========  =====================  ======  ========  ==============================================
0x00..0x0F   ``noise_cut[r]``       RW      0         [7:0] EM cut, [15:8] hadronic cut, ring r
0x10         ``pedestal``           RW      0x0808    [7:0] EM, [15:8] hadronic
0x11         ``em_thresholds_lo``   RW      0x4010    [7:0] T1, [15:8] T2 of the EM side
0x12         ``thresholds_mid``     RW      0x10A0    [7:0] EM T3, [15:8] hadronic T1
0x13         ``had_thresholds_hi``  RW      0xA040    [7:0] hadronic T2, [15:8] hadronic T3
0x14         ``page``               RW      0         [3:0] lookup page
0x15         ``lane_enable``        RW      3         [0] EM, [1] hadronic
0x16         ``had_veto``           RW      16        [7:0] hadronic veto threshold
0x18         ``em_crc_errors``      RC      0         crossings with a CRC error, EM lane
0x19         ``had_crc_errors``     RC      0         same, hadronic lane
0x1A         ``em_late``            RC      0         crossings in which the EM lane was late
0x1B         ``had_late``           RC      0         same, hadronic lane
0x1C         ``lane_state``         RC      0         [0] EM locked, [1] hadronic locked, [2] EM
                                                      overflow seen, [3] hadronic overflow seen
===========  =====================  ======  ========  ==============================================

Other addresses read 0 and ignore writes.

9 Floorplan
===========

9.1 Partition floorplan
-----------------------

The partition core is its routed cell area over 0.58, on a 2:1 outline. Scan,
taps, the clock tree and repair add about 20% to the area of the first
synthesis, so the core is that area times 1.2 over 0.58. Lane pins sit on the
outer long edge, EM on the west half and hadronic on the east half. The lookup
and bank pins sit on the inner edge above their SRAMs. The south row is placed
R180, so each south partition's lookup and bank pins land over its own SRAMs.

The first synthesis at depth 16 gave 2,070 um2 of cells, which sized the
die for 2,070 x 1.2 / 0.58 = 4,282 um2 of core: 96.768 x 47.520 um, 2.04:1, in
whole sites and an even number of rows (168), so that the R180 copies keep
their rails. The pins are on the north and south edges, where a band of 1.08
um between core and die holds them and no cell or strap. The east and west
edges carry no pin, and the partition's abstract covers its whole outline
for the top on every layer that it uses, so their bands are 0.27 um (5
sites). The core is 96.228 x 45.360 um, 4,364.9 um2.

9.2 Top floorplan
-----------------

The partitions sit in rows of four along the north and south edges, with
lane pins on the outer edge facing the SerDes. The spine between the rows
holds the SRAMs, the crossbar pipeline and the top registers, and an east
strip holds the framers and the output pins. The ring, the marker, the resets
and the scan ports are on the west edge. The core clock enters at the
southwest corner.

The channels between partitions in a row are at most 12 um. The spine is 96
um tall: the 84 um lookup SRAM, its halo, and rows for hold buffers at its
pins. Each column of the spine holds the two lookups and two banks of its
north and south partitions, with the top registers between them. The top
outline is ``4w + 3c + e`` wide by ``2h + s`` tall, with the east strip ``e``
sized to bring the outline to about 5:2.

The top outline is derived from the partition outline each time the
floorplan is built, so it follows the partition without edits. With the
partition ``w`` wide and ``h`` tall in its own coordinates, the core is
``4w + 3c + e`` wide and ``2h + s + 2b`` tall, rounded up to whole sites
(0.054 um) and rows (0.27 um). A band of 1.08 um between core and die holds
no cell and carries the pin wires on every side. The port band ``b`` lies
between the core's north and south edges and the partition rows: four rows
for the lane port buffers and the partitions' 1.08 um keep-out. The east
strip ``e`` takes whatever brings the die to 2.5 times its height, and is
never less than 30 um.

The sizes are listed below for the outline of the routed partition
(run P10).

==================  ====================  ==============================================
Quantity            Size (um)             Origin
==================  ====================  ==============================================
Partition           96.768 x 47.520       routed partition's views
Channel ``c``       2.16                  two row keep-outs, so it holds no rows
Spine ``s``         96.12                 lookup height 84 plus 6 above and below,
                                          rounded to whole rows
Port band ``b``     2.16                  four rows of port buffers and a keep-out
East strip ``e``    98.388                brings the die to 5:2
Core                491.940 x 195.480     ``4w + 3c + e`` by ``2h + s + 2b``
Die                 494.100 x 197.640     core plus the 1.08 um band, aspect 2.50
==================  ====================  ==============================================

The channel holds no top signal, because every partition pin sits on its
outer or inner edge. The spine's 6 um above and below the lookup are the
1.08 um keep-out and 18 rows for hold buffers and pin escapes.

Partition ``p`` is placed in column ``p mod 4`` at ``x = x0 + (p mod 4)(w +
c)``, where ``x0`` is the core's west edge. Partitions 0 to 3 are placed R0
and 4 to 7 R180, each the port band ``b`` inside the north or south core
edge.

Each SRAM is centred in x under the pins of its own partition that drive it:
the lookup under ``lut_*`` and the bank under ``bank_*``. The floorplan
script stops when any of these pins lies outside the x span of its SRAM.
With the partition's pin spans (lookup -29.32 to -12.60 um and bank -4.18 to
4.18 um from the partition centre), each column holds, from west to east,
the north lookup, the two banks one above the other at the column centre,
and the south lookup. The lookup stands centred in the spine. The north bank
is aligned with the top of the lookups and the south bank with their bottom,
which leaves 16.8 um between the banks. A lookup and the banks are 8.4 um
apart, and the 6.3 um of rows between their keep-outs hold the top
registers and the hold buffers at the SRAM pins.

The SRAM orientations are listed below. All four keep the M4 pins
horizontal. The lookup and bank of one partition turn their pins to each
other, and the south SRAMs are flipped north to south like their partition,
so the address and control pins of every SRAM are at the end nearer its
partition.

=============  ============  ============  =====================================
SRAM           North row     South row     Pins face
=============  ============  ============  =====================================
Lookup         MY            MX            the banks at the column centre
Bank           R0            R180          its own lookup
=============  ============  ============  =====================================

Every macro has a row keep-out of 1.08 um. Well taps are placed every 40 um,
alternating between neighbouring rows, with a tap closing each row and each
row cut by a macro.

The top pins are placed as listed below. Pins on the north and south edges
are on M5, and pins on the east and west edges are on M4.

+-----------------------+------------+-----------------------------------------------------+
| Pins                  | Edge       | Placement                                           |
+=======================+============+=====================================================+
| ``lane_em<p>_*``,     | north for  | at the x of the partition pin that the port drives, |
| ``lane_had<p>_*``     | p < 4,     | through a port buffer in the port band              |
|                       | south else |                                                     |
+-----------------------+------------+-----------------------------------------------------+
| ``out<k>_*``          | east       | one eighth of the core height for each port, port   |
|                       |            | 0 at the north end, ``start``, ``valid`` and        |
|                       |            | ``data[0]`` to ``data[31]`` from south to north     |
+-----------------------+------------+-----------------------------------------------------+
| ``core_clk``          | west       | 0.5 um above the core's south edge                  |
+-----------------------+------------+-----------------------------------------------------+
| ``crossing_marker``,  | west       | spread evenly along the spine, south to north in    |
| ``core_rst_n``, ring, |            | this order: ``crossing_marker``, ``core_rst_n``,    |
| ``scan_*``            |            | ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,    |
|                       |            | ``ring_in``, ``ring_out_valid``, ``ring_out``,      |
|                       |            | ``scan_en``, ``scan_in``, ``scan_out``              |
+-----------------------+------------+-----------------------------------------------------+

The top power grid is listed below. The M7 straps are the top's supply pins.
The partitions' M6 straps meet the M7 straps through the vias of a macro
grid, and the SRAMs' M4 rails meet M5 straps of their own, placed from each
SRAM's edge so that none lies on its pin edge.

=========  =========  ===========  ==========  ===============================================
Layer      Direction  Width (um)   Pitch (um)  Extent
=========  =========  ===========  ==========  ===============================================
M1, M2     H          0.018        0.54        rails of every row
M5         V          0.120        5.40        core outside the partitions, and each SRAM
M6         H          0.288        5.40        core outside the partitions
M7         V          0.544        10.80       whole core, partitions included
=========  =========  ===========  ==========  ===============================================

The M6 to M7 via arrays have a cut pitch of 78 nm, which leaves the 45 nm
between cuts that the rule deck asks for, where the tool's default leaves 34
nm.

9.3 RTL freeze
--------------

The RTL was frozen at commit ``dc8a5f6``. After the freeze an RTL change
needs a reason from a report, a review or a failing test, and is recorded in
``runs/``. The changes since the freeze are listed below.

=========  ==================================  ==========================================
Commit     Change                              Reason
=========  ==================================  ==========================================
8451c3d    ``elastic_buffer.sv``: pointer      the top's gate-level simulation fired them
           assertions start after the first    from a random start, before the first
           clear                               clear (run R6, ``runs/t_r8_port_band.rst``)
e98b7ef    ``lane_deskew.sv``: a late lane     one bit error in a header's crossing
           keeps a header only when its        number held a lane and delivered an old
           number is in sequence, after a      crossing under a later number (partition
           pause, or near and the lane         bench, test ``header_error``; runs C18
           healthy                             and C19, ``runs/c19_signoff.rst``)
02bfa17    ``calibration.sv``: the range       a pedestal written in traffic mixed two
           compares the count above the        calibrations in one ring (partition bench,
           pedestal with the thresholds, in    test ``pedestal_write``); the first
           place of registered limits          repair, a pedestal copy beside the limits
                                               (``e98b7ef``), left the partition at 60.7%
                                               utilization (run C18)
18fa718    ``lane_receiver.sv`` tags a header  the rule of ``e98b7ef`` still kept a
           whose number is out of sequence,    damaged number after a pause or a stop of
           and ``lane_deskew.sv`` keeps only   the releases, and a header not written on
           an untagged newer header            an early lane cost two crossings
                                               (partition bench, test
                                               ``sequence_break``; top bench, tests
                                               ``lane_reset``, ``handoff`` and
                                               ``workload``; run C21)
4860c44    ``lane_receiver.sv``: the sequence  the first form left the partition at
           logic with one incrementer          60.5% utilization (run C21)
c2d88c6    ``lane_receiver.sv``: the sequence  the equality form synthesized 19 um2
           compare as an XOR reduction         larger and had 2,586 um2 of cells after
                                               global route (run C22), against 2,564
                                               um2 for this form, which is at 59.7%
                                               utilization routed (run C23)
5187775    ``lane_receiver.sv``: a header is   a lane whose CRC check failed in every
           also in sequence when it follows    crossing never set the sequence, so it was
           the number of the header before     late at every release with its CRC errors
           it; the CRC check no longer sets    unreported (partition bench, test
           the sequence                        ``crc_every_crossing``; top bench, test
                                               ``crc_every_crossing``); the smallest
                                               in synthesis of 16 equivalent forms
                                               (2,066.6 to 2,222.2 um2, against
                                               2,067.4 um2 before the change)
923ab82    ``lane_receiver.sv``: a crossing    a damaged number in the second header
           whose CRC check passes sets the     after hunting or after a jump left the
           number expected next again, beside  third header out of sequence, so it was
           the follow rule of ``5187775``      late as well (partition bench, tests
                                               ``damaged_after_hunt`` and
                                               ``damaged_after_jump``)
f95d6d9    ``lane_receiver.sv``: the form of   the first form synthesized 2,197.8 um2;
           ``923ab82`` that synthesized        this one is the smallest in synthesis
           smallest                            of 92 equivalent forms (2,076.5 to
                                               2,268.9 um2, against 2,066.6 um2
                                               before ``923ab82``)
111a5ae    ``lane_receiver.sv``: a header is   on a lane whose CRC check failed in every
           also in sequence when it is two     crossing, a damaged number in the second
           more than the header two before     header after hunting or after a jump left
           it (second follow number)           the third header out of sequence, so it
                                               was late as well (partition bench, tests
                                               ``damaged_after_hunt_crc`` and
                                               ``damaged_after_jump_crc``); the smallest
                                               in synthesis of 34 equivalent forms
                                               (2,104.4 to 2,161.3 um2, against 2,076.5
                                               um2 before)
=========  ==================================  ==========================================

The outlines are listed below. The top die grew by the port band of section
9.2 after the freeze, with the partition unchanged.

=========  ======================  ============
Level      Die (um)                Area (um2)
=========  ======================  ============
Partition  96.768 x 47.520         4,598
Top        494.100 x 197.640       97,654
=========  ======================  ============

10 Clock trees
==============

The core clock enters at the southwest corner. The top builds its own trunk,
unbranched from the corner pin to the centre of the spine, on M7 and M6 at
the minimum width and double spacing. From there a balanced tree feeds the column
taps east and west, and each tap feeds the north and south partition pins by
matched stubs and the top's own leaf trees. The budget, with the 5% derates
and the clock port's driving cell (about 25 ps), is 330 ps nominal from the
corner pin to a partition clock pin and 170 ps inside a partition, which is
525 ps late-derated against the 590 ps limit. Skew is 20 ps of mismatch at the
top, 40 ps inside a partition and up to 35 ps of OCV on the unshared 350 ps of
each path, against the 100 ps limit. SRAM clock pins hang on the register
tree. Each lane clock has a small tree of its own behind its pin, within 350
ps of insertion and 80 ps of skew.

The routed top then goes through a post-route ECO (``flow/ttb_top/eco.tcl``).
Its clock steps are two. Each column's stub buffer takes the size that
brings its two partitions' clock pins closest to the earliest column at SS,
and never earlier, since a late column sets the skew over top and partition
registers together. Register clock pins whose slew at SS exceeds the TT
limit carried to SS (60 ps) get a clock buffer of their own beside them.

Insertion delay is the latest late arrival of the clock edge at a register,
counted from the clock's pin and including the pin's driving cell and the
derates. Skew is the latest late arrival less the earliest early arrival over
the registers of a clock, with the derate on the path that all of them share
taken out. The arrival spread of a Gray bus is defined the same way over the
D pins of its first synchronizer stage, and its delay runs from the launch
register's clock pin to the first stage's D pin.

11 Power
========

Partitions use the M1 and M2 rails with M5 and M6 straps, and no signal or
supply above M6. The top adds M7 straps over everything and joins the
partitions' M6 straps by a macro grid. The 2.5% static drop is split as 1.0%
inside a partition and 1.5% at the top. For the IR analysis a lookup draws 4
mW and a bank 2.5 mW at 1.0 GHz.
