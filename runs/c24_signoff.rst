.. ===========================================================================
.. c24_signoff.rst
.. Run C24, make signoff on the follow rule of the crossing-number sequence
.. ===========================================================================

===================================================================
Run C24: ``make signoff`` on the Follow Rule of the Number Sequence
===================================================================

1 Set-up
========

The receiver's sequence rule changed in the RTL (section 2), so both
levels were built again from synthesis. The flow, its settings and the
constraints are those of run C23. The run is a ``make -j2 signoff
SIGNOFF_FLAGS=--record`` at ``2bce23e`` in a new ``git clone`` with
``build/`` a link to an empty folder and 12 threads per flow step, from
22:08 UTC.

The partition's sign-off passed at 23:08 and its ``--release`` ran from
23:08 to 23:35; the top's flow started once the partition's views were
written, while the partition's sign-off ran, and the top's sign-off
passed at 01:15. The top's ``--release`` ran from 01:15 to 02:23. The
make ended at 02:19 with every own check passing, as its status files
(``build/signoff/status_*.txt``) record; its exit status was not kept.

2 The change
============

In C23 the receiver set its number sequence from a header out of
sequence only once that header's crossing passed the CRC check. A lane
whose CRC check failed in every crossing therefore never had a sequence
after it left hunting: every header it wrote carried the
out-of-sequence tag, a late lane dropped all of them, and the lane was
late at every release from the first one on, its towers missing and its
CRC errors unreported, against sections 3.2 and 4.4 of the
specification.

``lane_receiver.sv`` (``5187775``) now takes a header as in sequence when
its number is the one expected next or when it follows the number of the
header before it (one more, and one more for each crossing not sent
between the two, counted as ten idle lane cycles). A header in sequence
sets the number expected next; the CRC check plays no part. One damaged
number neither is the number expected nor is followed by the next
header's, so it still never becomes the sequence, and the cases of C23
(a damaged number after a pause, a lane reset or a stop of the grid, a
header lost on an early lane) keep their tests. Section 3.3 of the
specification states the rule, 4.4 follows it, and 9.3 has the row.

Each test below fails on the RTL before the change (``fcd2dfe``, with the
new tests copied in) and passes on ``5187775``:

=======================  =========================  =================================================
Case                     Test                       First error on the RTL before the change
=======================  =========================  =================================================
Hadronic lane with one   partition bench,           slot 1, crossing 586: no allowed case, nearest
CRC bit inverted in      ``crc_every_crossing``     both lanes on time (42 errors)
every crossing
Lane had4 the same,      top bench,                 crossing 1394, partition 4: no allowed case,
with a short lane reset  ``crc_every_crossing``     nearest both lanes on time (47 errors)
in traffic
=======================  =========================  =================================================

The partition test checks the status word and bank words of every
release against the reference model, then ``had_crc_errors`` and
``had_late``, and requires at least 39 crossings counted with a CRC
error. The top test checks every frame's header (bit 16) and trailer
(lane bit) against the model through ``check_frame``, the lane's outcome
around its reset and relock, every partition's counters, and at least 40
crossings of the lane on time with a CRC error. On the present RTL the
partition bench's other four runs and the top bench's other seven pass.

3 Form of the logic
===================

The partition had 0.3 points of utilization to spare after C23, and the
flow's synthesis area of the flattened partition moves by tens of um2
between equivalent forms of the same logic. The first form of the rule
synthesized 2,124.4 um2 against 2,067.4 um2 before the change. Sixteen
equivalent forms of the rule, and eight of a rule that did not count
crossings not sent between the two headers, went through the flow's
synthesis alone (``make pair-synth``, each in its own work tree):

==================  =======  ===========  ==============  ===========  ==========
Counts              Compare  Next number  In-sequence OR  Follow       Area (um2)
crossings not sent           select       order           incrementer
==================  =======  ===========  ==============  ===========  ==========
yes                 ==       after        follows first   separate     2,066.6
yes                 ==       after        sequence first  separate     2,075.6
no                  XOR      after        sequence first  --           2,075.9
no                  XOR      after        follows first   --           2,077.2
no                  ==       after        sequence first  --           2,078.3
no                  ==       after        follows first   --           2,079.4
no                  XOR      before       follows first   --           2,081.4
yes                 ==       before       sequence first  separate     2,085.6
yes                 ==       after        follows first   shared       2,086.4
no                  ==       before       sequence first  --           2,086.4
yes                 XOR      after        follows first   separate     2,087.4
no                  XOR      before       sequence first  --           2,088.1
yes                 XOR      after        sequence first  shared       2,088.6
yes                 ==       before       follows first   separate     2,089.4
yes                 ==       before       follows first   shared       2,090.6
yes                 XOR      before       sequence first  shared       2,091.3
yes                 ==       after        sequence first  shared       2,091.4
no                  ==       before       follows first   --           2,094.2
yes                 XOR      before       follows first   shared       2,100.4
yes                 ==       before       sequence first  shared       2,108.5
yes                 XOR      after        follows first   shared       2,124.4
yes                 XOR      before       sequence first  separate     2,215.5
yes                 XOR      after        sequence first  separate     2,221.4
yes                 XOR      before       follows first   separate     2,222.2
==================  =======  ===========  ==============  ===========  ==========

Compare: ``==`` or an XOR reduction. Next number select: the choice
between the header's number plus one and the expected number plus one
after both incrementers, or one incrementer after the choice. Follow
incrementer: the number to follow takes the header's number plus one and
steps at each crossing not sent, from one incrementer behind a select or
from two. A ninth form of the rule that did not count crossings not sent,
comparing the header's number less one with the stored number, gave
2,117.2 um2. The first row is the form of record; the RTL before the change
gave 2,067.4 um2 in the same synthesis.

4 Results
=========

Partition (``build/signoff/ttb_pair``, and ``ttb_pair_release`` for the
``--release`` run):

- SIGNOFF PASS, 28 checks, faults 7 of 7; ``--release`` SIGNOFF PASS, 29
  checks, record 19 of 19.
- 14,053 cells after synthesis, 15,304 routed, 2,551.7 um2 of cells,
  59.8% utilization (C23 59.7%): 2,475 um2 after the tree step and 2,566
  um2 after global route in the flow's log (C23 2,471 and 2,564).
- Setup +5.8 ps at SS func (``deskew.ring_half`` to a ring's
  ``range_gain``; C23 +14.2 ps on the same compare), +377.2 ps shift;
  hold +6.5 ps at FF (``scaled_offset[2]`` to ``scaled_offset[1]`` of a
  tower's calibration; C23 +9.2 ps).
- IR drop 0.41% VDD, 0.34% VSS; 0 router violations; DRC on sign-off's
  36 of the 50 windows, 13,010 stock markers in 14 rules, none judged.
- Bench 13 of 13 items, coverage 100% lines and branches, mutants 29 of
  30 and 20 of 20 (survivor 10, an entry clock gate's inverted clock);
  at the release 28 of 30 and 19 of 20 (survivors 10, 18 and 90, which
  only the partition's own bench catches, and which the release does not
  count).

Top (``build/signoff/ttb_top``, ``ttb_top_release``):

- SIGNOFF PASS, 30 checks, faults 6 of 6; ``--release`` SIGNOFF PASS, 31
  checks, record 19 of 19, mutants 29 of 30 and 19 of 20 (the same two
  survivors).
- 20,196 cells after synthesis, 29,474 placed (C23 28,761; the post-route
  ECO added 369 hold buffers), 4,380.2 um2 of cells.
- Setup +54.2 ps at SS func (the bridge's ``address[0]`` to a lookup
  port's ``cfg_rdata`` register; C23 +67.5 ps), +289.2 ps shift; hold +7.5
  ps at FF (C23 +5.6 ps); clock-pin slew 40.8 ps at TT; IR drop 1.21% VDD,
  1.17% VSS; 163.0 mW; 0 router violations; DRC on sign-off's 200 of the
  1,000 windows, stock markers only.
- Bench 28 of 28 items (the 8 tests, now with ``crc_every_crossing``, and
  the partition's own), coverage 99.76% lines and 99.23% branches, mutants
  29 of 30 and 19 of 20 (survivors 12, an entry clock gate's inverted
  clock, and 106, C23's 104, the lane side's clear request; README, open
  items). C23's survivor 106, in the status gather, was caught by the
  ``core_reset`` test of ``35fb77c``.

Own checks of the make: all nine pass (flat timing, view agreement, Gray
buses, targets, top scan chains and shift, top LVS, four-state reset,
model check, gated clocks), and the partition's scan shift (4 chains).
Gray buses: 32 of 32, worst 125.4 ps delay and 53.7 ps spread at SS,
64.7 ps and 28.5 ps at FF. Targets: partition 2.04:1 and 59.8%
utilization, SLVT 0% of 15,304 cells; top 2.50:1, channels 2.16 um, SLVT
6.0% of 29,474 cells, lookup and bank pins over their own SRAM 16 of 16.
Scan: 5,633 scan flops on 35 chains through the routed top and
partitions. Top LVS: 29,474 cells and 24 macros, matched.

Flat timing (``make flat-timing``): core_clk 459.2 ps insertion and 83.0
ps skew at SS over 16,928 registers; lane clocks 222.4 ps and 49.4 ps at
most; whole chip setup +5.6 ps (SS, a partition's range compare) and hold
+6.5 ps (FF, the partition path above); boundary setup +41.8 ps (SS,
``scan_in[30]`` into a partition's scan input), hold +27.4 ps into a
partition and +18.9 ps from a partition to a bank SRAM's data pin (FF).

5 The view-agreement miss of C23
================================

C23's own check ``make view-agreement`` found the partition's slow view
reading 4.2 to 8.5 ps more setup than flat timing at ``lut_read`` of
partitions 1, 2, 5, 6 and 7 and ``lut_addr[0]`` of partition 1. On C24's
layout the same check passes: setup at SS lies within -3.2 to +2.5 ps of
flat timing on all 896 outputs (``runs/excerpts/view_agreement_c24.txt``).

The worst pin of C23, ``u_pair1/lut_read``, was read on C23's databases
in both sessions of the check (the same libraries, netlists, parasitics
and constraints as ``scripts/view_agreement.tcl``, with
``report_checks -through [get_pins u_pair1/lut_read] -path_delay max
-format full_clock_expanded -fields {slew cap input_pins}``):

==============================================  ==========  ==========
Point of the path (SS, ps)                      View        Flat
==============================================  ==========  ==========
Clock stub buffer output, arrival               282.5       282.0
Partition output at the top's first gate,       605.8       610.2
arrival (``_15717_/A``)
Slew there                                      81.1        95.3
That gate's delay                               70.0        73.5
Lookup SRAM address pin, arrival                799.2       807.7
Slack                                           +528.2      +519.7
==============================================  ==========  ==========

The capture clock is the same in both. The view reports the pin with
79.4 ps of slew from its table at the top's lumped load (13.4 fF) and
drives the top's net from there; flat timing sees the partition's output
buffer (``output403``, BUFx2) drive its own wire to the pin and the top's
net as one, so the top's gate gets 14 ps more slew and the arrival 4.4
ps more wire delay. The clock pin of ``u_pair1`` had 130.7 ps of slew,
above the 110 ps the views assume, and the other four partitions that
missed had 112.5 to 116.8 ps against 102.1 to 107.0 ps for the three
that did not; but flat timing reached the output buffer's output at
593.8 ps, 5.3 ps before the view reached the pin, so the clock inside the
partition did not make the miss. The
agreement of these outputs depends on the top's wire at each partition,
and C24's layout happens to meet the bar; nothing in the flow or the
views changed for it.
