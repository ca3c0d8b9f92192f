.. ===========================================================================
.. c21_signoff.rst
.. Runs C21 to C23, make signoff on the number-sequence keep rule
.. ===========================================================================

==============================================================
Runs C21 to C23: ``make signoff`` on the Number-Sequence Rule
==============================================================

1 Set-up
========

The keep rule of a late lane changed in the RTL (section 2), so both
levels were built again from synthesis. The flow, its settings and the
constraints are those of run C20. Each run is a ``make -j2 signoff
SIGNOFF_FLAGS=--record`` in a new ``git clone`` with ``build/`` a link to
an empty folder and 12 threads per flow step.

- C21, at ``18fa718``, from 15:34 UTC. The partition was routed at
  60.5% utilization against 58 +- 2 (section 3), and the make was
  stopped at 16:06, while it wrote the partition's views.
- C22, at ``4860c44`` (the sequence logic with one incrementer), from
  16:21 UTC. Stopped at 16:33 in the partition's detailed route, with
  2,586 um2 of cells after global route.
- C23, at ``c2d88c6`` (the sequence compare as an XOR reduction), from
  16:38 UTC. This is the run of record. The partition's sign-off passed
  at 17:30 and its ``--release`` from 17:30 to 18:09; the top's sign-off
  passed at 19:41 and its ``--release`` from 19:41 to 20:56. The make ended at
  20:45 with status 2: of its own checks ``view-agreement`` failed
  (section 4) and the other eight passed.

2 The keep rule
===============

The rule of ``e98b7ef`` kept a newer header on a late lane when its
number was one more than that of the header before it at the head, when
no header had reached the head for a release period, or when it was at
most two releases ahead with the lane healthy two releases before. Each
clause took a number on trust before its CRC word arrived. After a pause
or a lane reset, a damaged number 32 ahead held the lane for 32
crossings and then delivered the paused crossing's words under the
damaged number. After a stop of the grid, a number damaged to one ahead
was kept and read as the next crossing, with the CRC-error bit set. A
lane ahead of the others by ten or more words lost the crossing after a
bad framing byte too, because the next header stood at the head in
cycle 0 of the lost crossing's release and was out of sequence with the
header before it.

``lane_receiver.sv`` now follows the crossing numbers of its lane: the
number expected next steps by one at every header, written or not, and
at the tenth idle lane cycle between crossings. A header out of sequence
becomes the new sequence only once its crossing passes the CRC check.
The receiver tags a header out of sequence with the CRC-error tag of its
buffer entry, and ``lane_deskew.sv`` keeps only an untagged newer
header. The pause, near and sequence clauses of the deskew and
``KEEP_AHEAD`` are gone. Sections 3.3, 4.3 and 4.4 of the specification
state the rule.

Each case of the change has a test that fails on the RTL before it
(``ac156b0``) and passes after it:

=========================  ====================  ==============================================
Case                       Test                  First error on the RTL before the change
=========================  ====================  ==============================================
Damaged number after a     partition bench,      slot 11: the EM lane late after the damaged
two-crossing pause         ``sequence_break``    slot (slots 11 to 15 fail)
Damaged number after a     same test             slot 24: the words of slot 23 under the
stop of the releases                             damaged number
Header not written on a    same test             slot 35 late on the EM lane
lane 34 cycles ahead
Damaged number after a     top bench,            crossing 1422, partition 2: the relocked
lane reset                 ``lane_reset``        lane late at the crossing after the damaged one
Damaged number after an    top bench,            crossing 469, partition 0: the words of 468
offset write in traffic    ``handoff``           with the CRC-error bit
Bad framing byte on a      top bench,            crossing 1649, partition 6: the crossing after
lane 37.3 cycles ahead     ``workload``          the lost one late
=========================  ====================  ==============================================

One test changed its expectation. In the top bench's ``core_reset``,
the lanes count from a new number after three silent crossings. The
first new number is out of sequence, so every lane, late since the
silent crossings, drops that crossing, and the vote then takes the new
numbering from the dropped header (section 4.4 of the specification).
That crossing was on time under the old rule. The other runs of both
benches pass unchanged.

3 The partition's area
======================

C21's partition was routed at 60.5% utilization (``make targets`` on
its ``6_final.odb``). C19 had been at 58.9%. The partition's synthesis,
run alone for each form of the RTL with the flow's own script, gave:

==================================================  ============  ========
RTL                                                 Cell area     Cells
==================================================  ============  ========
``ac156b0``, before the change                      2,024.3 um2   13,743
``18fa718``, three incrementers (C21)               2,095.8 um2   14,368
``4860c44``, one incrementer (C22)                  2,086.3 um2   14,102
``c2d88c6``, the compare as an XOR reduction (C23)  2,067.4 um2   14,040
==================================================  ============  ========

Synthesized with the hierarchy kept, the change costs about 22 um2: the
two receivers grow by some 23 um2 each and the deskew shrinks by 22 um2.
Flat, the mapping of the whole partition moves by up to 20 um2 between
forms of the same logic, so the equality and the XOR forms of the
compare differ by 19 um2. C22 had 2,586 um2 of cells after global route
and was stopped. C23 had 2,564 um2 there and is at 59.7% routed. Its
margin under the limit is 0.3 points.

4 Results of C23
================

==========================  ==========================================
Part                        Result
==========================  ==========================================
Partition sign-off          SIGNOFF PASS, 28 checks, faults 7 of 7
Partition ``--release``     SIGNOFF PASS, 29 checks, record 19 of 19
Top sign-off                SIGNOFF PASS, 30 checks, faults 6 of 6
Top ``--release``           SIGNOFF PASS, 31 checks, record 19 of 19
==========================  ==========================================

Figures of C23 against C20:

==========================  ================  ================
Figure                      C20               C23
==========================  ================  ================
Partition synthesis cells   13,743            14,040
Partition cell area         2,511.3 um2       2,549 um2
Partition utilization       58.9%             59.7%
Partition setup, SS, func   +25.4 ps          +14.2 ps
Partition hold, FF          +8.3 ps           +9.2 ps
Partition IR drop           0.33%             0.50% (VSS)
Top setup, SS, func         +39.7 ps          +67.5 ps
Top setup, SS, shift        +296.8 ps         +278.1 ps
Top hold, FF                +2.1 ps           +5.6 ps
Top cell area               4,423.6 um2       4,345.8 um2
Top wire                    585,144 um        589,369 um
Top power                   163.5 mW          163.0 mW
Top IR drop, VDD and VSS    1.21%, 1.29%      1.21%, 1.17%
Top clock-pin slew, TT      43.2 ps           41.1 ps
==========================  ================  ================

The partition's worst setup path at SS is still ``deskew.ring_half`` to
a ring's range gain in the calibration. The top's worst setup at SS is
a partition's scan output to ``scan_out[31]`` (+67.5 ps; +78.4 ps to a
register), and its worst hold at FF ``scan_in[10]`` to a partition's
scan input (+5.6 ps). The top's global route ended without overflow and
both of its detailed routes without violations.

Own checks of the make on C23:

==========================  ==========================================
Check                       Result
==========================  ==========================================
``flat-timing``             pass: ``core_clk`` 466.1 ps insertion and
                            84.6 ps skew at SS (FF 307.9, 62.4), lane
                            clocks 224.1 ps and 51.5 ps; whole-chip
                            setup +14.0 ps at SS (a partition's range
                            compare), hold +6.7 ps at FF (the bridge's
                            lookup staging register to a lookup SRAM);
                            partition to SRAM hold +19.7 ps, into a
                            partition +23.5 ps, top to partition setup
                            +21.1 ps
``view-agreement``          fail, 6 pins (below)
``gray-bus``                pass, 32 of 32 buses, worst 130.5 ps and
                            56.0 ps at SS, 67.2 ps and 30.2 ps at FF
``targets``                 pass: partition 59.7%, SLVT 0% of 15,264
                            cells; top SLVT 6.1% of 28,761 cells,
                            outline 2.50:1, channels 2.16 um, 16 of
                            16 SRAM pins over their own SRAM
``top-scan-check``          pass, 5,633 scan flops on 35 chains
``top-lvs``                 pass, 28,761 cells and 24 macros, no net
                            or pin unmatched
``four-state``,             pass
``model-check``
``gate-clock``              pass
==========================  ==========================================

``make view-agreement`` (``runs/excerpts/view_agreement_c23.txt``):
hold at FF from a partition reads -4.1 to +1.8 ps over flat on all 896
outputs (median +0.3), within the bar. Setup at SS reads -2.3 to +8.5 ps
(median +0.1), and six pins pass the bar of +4.0 ps: ``lut_read`` of
partitions 6, 7, 2, 5 and 1 (+4.96 to +8.53 ps) and ``lut_addr[0]`` of
partition 1 (+4.20 ps), with 506 ps or more of setup slack in flat
timing. C20 missed on ``lut_read`` of four partitions. The cause was not
found, and the miss stands in ``signoff/pending``.

The hand-off views were not written for C23 (``make -j3 handoff`` last
ran on C20's layout).

5 Mutants
=========

The partition's draw caught 29 of 30 and 20 of 20, with survivor 10
alone (the elastic buffer's gated clock, as before). At its
``--release``, where only the top's bench counts, it caught 28 of 30 and
18 of 20: survivors 10, 18 (the overflow flag, numbered 17 in C20's
draw), 90 (as before) and 91, which is new.

Survivor 91 inverts ``first_word`` in the term that clears the
receiver's idle count, so the count is cleared by the first data word
after a header instead of by the header. The count is read only at
position 0, between crossings, and every header is followed by its data
word at position 1 before the position can return to 0, unless the
receiver goes back to hunting or is reset, and both clear the count.
Clearing it one word later therefore changes no output, and no test can
see it. The tool did not prove it equivalent.

The top's draw caught 29 of 30 and 18 of 20, with survivors 12 (the
elastic buffer's gated clock, as before), 104 (as before) and 106, which
is new. Survivor 106 inverts ``status_valid`` of partition 5 in the
hadronic late bit that ``status_gather`` holds, so that bit reaches the
all-late summary one cycle late: an all-late crossing after one in which
that lane was on time is not counted, and the vote of section 5.2 comes
a crossing late. ``35fb77c``, after C23, adds two silent crossings and a
jump in the numbering to the top bench's ``core_reset`` run. The bench
passes with it on the RTL (``signoff run --only lock,design,bench``, 27
of 27), and a copy of the RTL with that mutant fails it (first error:
the frame of slot 107 cut while lane 0 may have had data).

6 Not checked
=============

- C23 was not repeated.
- The top's DRC drew sign-off's 200 of the 1,000 windows of this layout
  and the partition's its 36 of 50; no further seeds were drawn.
- The hand-off views of C23's layout.
- No sign-off run has drawn mutants with the test of ``35fb77c``.
- The cause of the view-agreement miss.
