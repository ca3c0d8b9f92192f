.. ===========================================================================
.. c26_signoff.rst
.. Run C26, make signoff with the receiver's sequence mend
.. ===========================================================================

=====================================================
Run C26: ``make signoff`` with the Receiver's Mend
=====================================================

1 Set-up
========

The receiver's sequence rule changed in the RTL (section 2), so both
levels were built again from synthesis. The flow, its settings and the
constraints are those of runs C24 and C25, but for the fast view's clock
slew (section 4). The run is a ``make -j2 signoff SIGNOFF_FLAGS=--record``
in a new ``git clone`` of ``028baa1`` with ``build/`` a link to an empty
folder and 12 threads per flow step, from 08:07 UTC, moved to ``d07988b``
and started again at 08:27 in the partition's detailed route. A first start of the same make at ``a196210`` (the first form
of the mend) was stopped in the partition's floorplan once its synthesis
read 2,197.8 um2 (section 3).

2 The change
============

After hunting, and after a jump of the crossing numbers, the first
header is out of sequence, and the second is the first that can be in
sequence, by following the first. From ``5187775`` on only a header in
sequence set the number expected next. A damaged number in that second
header therefore left the third with nothing to be judged by: it did not
follow the damaged number, and no number was expected (none after
hunting, the old numbering after a jump). The third header was written
with the out-of-sequence tag and a late lane dropped it, so the crossing
after the damaged one was late as well, against section 4.4 of the
specification and the interface's row for a damaged number.

``lane_receiver.sv`` (``923ab82``, in its final form ``f95d6d9``) again
lets a crossing whose header had the framing byte set the number
expected next once it passes the CRC check, as before ``5187775``, and
keeps the follow rule beside it. A damaged number fails the CRC check,
so it still sets nothing, and a lane whose CRC check fails in every
crossing still keeps its sequence by the follow rule. Section 3.3 of the
specification states the rule once. On a lane whose CRC check fails in
every crossing, a damaged number in the second header after hunting or a
jump still costs the next crossing, since neither rule has a number to
judge the third header by; section 3.3 says so.

Two tests were added to the partition bench (``tb/pair_tb.sv``), each
with crossing n numbered 64 + slot, the EM header 11 ns and the hadronic
header 12 ns ahead of partition cycle 0:

========================  ==================================  ==================================
Test                      RTL of C25 (``cbfdb39``)          RTL of ``923ab82`` and ``f95d6d9``
========================  ==================================  ==================================
``damaged_after_hunt``    BENCH FAIL, 2 errors: crossing 74   BENCH PASS, seeds 1 to 3
                          status 0x26 for 0x24, em_late 6
                          for 5 (seeds 1 to 3)
``damaged_after_jump``    BENCH FAIL, 2 errors: crossing      BENCH PASS, seeds 1 to 3
                          1076 status 0x26 for 0x24
                          (seeds 1 to 3)
========================  ==================================  ==================================

``damaged_after_hunt`` holds the EM lane's reset low for 30 ns from lane
word 2 of crossing 70; the lane hunts, finds 72, the header of 73 reads
105 (bit 5 flipped) and 74 locks the lane. The bench's EM lock bit is
planned clear for 71 to 73 and open for 70. ``damaged_after_jump`` sends
nothing on either lane for 72 and 73, then numbers the crossings from
1074, with ``release_crossing`` following; both lanes are late at 1074,
the EM header of 1075 reads 1043, and 1076 must be on time. The
partition bench's other five tests pass on the mended RTL (seeds 1 to
3), as does the top bench (29 of 29 items, ``signoff run --only
lock,design,bench``).

3 The form
==========

The first form of the mend (``923ab82``) synthesized 2,197.8 um2 in the
flow, 131 um2 over C25's 2,066.6 um2, which would have left the
partition well over its 60% utilization limit. The synthesized area moves
by tens of um2 with the form of equivalent RTL, as it did for C24's
form. 92 equivalent forms were written by ``runs/receiver_forms/forms.py``
and synthesized by ``make pair-synth`` (``runs/receiver_forms/run_form.sh``);
their areas, from 2,076.5 to 2,268.9 um2, are in
``runs/excerpts/receiver_forms_f95d6d9.txt``. The smallest, ``a2b0c1d1e1``,
is committed as ``f95d6d9``: both number compares as XOR reductions, a
register of a header with the framing byte out of sequence, which arms
the CRC word's load, and the sequence flag set by one OR. It is
observably the same as ``923ab82``, since a header in sequence has
already set the number that its CRC word would set, and the partition
bench passes every test on it. C26's synthesis read 2,076.5 um2, 9.8 um2
over C25.

4 The fast view's clock slew
============================

C25 missed view agreement by 0.02 ps: the fast view read hold from
``u_pair6/bank_data[26]`` at +9.01 ps against +4.99 ps flat. Both fast
sessions of ``scripts/view_agreement.tcl`` were run again on C25's build,
reproducing its figures, and the path through that pin was reported in
each. The capture side and the top's wires agree within 0.2 ps; the
difference lies in the partition's clock-to-output arc:

==========================================  ============  ============
Term at FF (ps)                             View          Flat
==========================================  ============  ============
Slew at ``u_pair6/core_clk``                65 (view)     35.9 (top)
Clock pin to ``bank_data[26]``              131.7 (arc)   127.3
Arrival at ``bank_data[26]``                289.6         285.4
Hold slack at the SRAM's ``wdata_in[26]``   +9.01         +4.99
==========================================  ============  ============

``write_timing_model`` writes each clock-to-output arc as a table of load
only, at the clock slew given when the view is written, and the fast
view was written at 65 ps, the median of run C2's top. C25's top gives
the eight copies 35.9 to 66.9 ps at FF, and the partition's root clock
buffer is 3.2 ps faster at 35.9 ps than at 65 ps. A fast view rewritten
at 36 ps from C25's database read +0.85 ps over flat at that pin, and
``view_agreement.py`` passed on it (fast hold from a partition -0.6 ps
median, -4.0 to +0.8 ps); the slow figures did not change. A fast edge
is the safe side for hold from a partition, so ``d07988b`` writes the
fast view at 35 ps, the low end of what the top gives. The top's flow
reads that view, so the make was stopped in the partition's detailed
route at 08:27, the clone moved to ``d07988b`` (only the Makefile
changed), and the make started again. The partition's stages up to
global route were kept, since their inputs' checksum was unchanged, and
detailed routing began again.

5 Results
=========

Partition (``build/signoff/ttb_pair``, and ``ttb_pair_release`` for the
``--release`` run, which ran by hand on the make's results from 09:44 to
10:37 with 4 jobs):

- SIGNOFF PASS at 09:43, 28 checks, faults 7 of 7; scan shift of the
  make passed. ``--release`` SIGNOFF PASS, 29 checks, record 19 of 19.
- 14,114 cells after synthesis (2,076.5 um2), 15,328 placed, 2,558.4 um2
  of cells routed (C25 2,551.5), 59.96% of the core's 4,291.4 um2, 71,167
  um of wire (C25 69,869), 0 router violations.
- Setup +25.2 ps at SS func (``deskew.ring_half`` to a ring's
  ``range_gain``, C25's path at +3.6 ps), +358.5 ps shift; hold +7.9 ps
  at FF (``release_crossing[7]`` to ``deskew.crossing[7]``; C25 +6.8 ps).
- IR drop 0.31% VDD, 0.31% VSS; DRC on sign-off's windows, 12,757 stock
  markers in 13 rules and no violation; LVS 7 of 7; equivalence 3,220 of
  3,220 registers.
- Bench 14 of 14 items (the top bench's nine tests through the top),
  coverage 100% lines (429) and branches (205), with the partition
  bench's seven tests; mutants 29 of 30 and 19 of 20, one more proved
  equivalent in each (survivors 10, an entry clock gate's inverted clock,
  and 91, the idle count's clear, as on C25). At the release, where only
  the top's bench counts, 28 of 30 and 18 of 20 (survivors 10, 19, 90
  and 91; 19 holds a lane's overflow flag at 0, which reaches no top
  port).

Top (``build/signoff/ttb_top``): SIGNOFF FAIL, 29 checks passed and
``slack`` failed. Hold at FF misses by 3.5 ps at one of 15,389 endpoints,
``u_corner_turn.read_addr[45]`` to ``g_pair[6].u_bank.u_bank/raddr_in[3]``
(a bank SRAM's read address; the SRAM's hold time is 50 ps), in func and
shift mode. The post-route ECO read that pin at 8 ps or more before it
routed every net again, so it placed no buffer there. The rest: 20,196
cells after synthesis, 29,195 placed, 4,373.4 um2 of cells, 585,585 um of
wire, 0 router violations, 163.0 mW, DRC with stock markers only (80,892)
and no violation; bench 29 of 29 items, coverage 99.76% lines and 99.24%
branches, mutants 29 of 30 and 17 of 20 (survivors 12, 91, 100 and 106;
91 and 100 disable the follow rule in ``u_pair2``, which no top test
reaches, see the README).

Own checks, each run by hand with the make's target on the make's build
from 12:05 while the top's sign-off ran: top scan shift (35 chains, 5,633
scan flops), top LVS, four-state, model check, gated clocks, Gray buses
and targets pass; flat timing misses whole-chip hold at FF at the same
endpoint (-3.5 ps; lane clocks 221.5 to 223.7 ps and 48.7 to 49.7 ps,
core_clk 448.7 ps and 86.5 ps at SS); view agreement misses slow setup at
``u_pair1``'s ``lut_read`` and ``bank_addr[2..4]`` (4.1 to 5.8 ps over flat,
517 ps or more of slack), while fast hold from a partition now reads 1.1
to 5.5 ps under flat on every output. The make's own sequence of these
checks had not finished when this was written.

6 Not done
==========

No ECO round has run on the routed top for the hold miss, so the design
is not signed off. The top's ``--release`` was not run. The hand-off
views were not written. ``runs/signoff.csv`` was not renewed from C26.
After the run, the top bench's ``crc_every_crossing`` was extended to
fail the CRC check on every lane (``tb/ttb_tb.sv``); it passes on the RTL
(seeds 1 and 2) and fails with 405 errors with the follow rule disabled
(``follow_known`` held at 0), but it was not part of C26's sign-off.
