.. ===========================================================================
.. c25_signoff.rst
.. Run C25, make signoff with the bench's page_phase test
.. ===========================================================================

==========================================================
Run C25: ``make signoff`` with the Bench's ``page_phase``
==========================================================

1 Set-up
========

The RTL, the flow, its settings and the constraints are those of run C24
(``2bce23e``). The top bench has one test more, ``page_phase`` (section
2), listed in ``design.json`` and ``designs/ttb_pair.json``. The run is a
``make -j2 signoff SIGNOFF_FLAGS=--record`` at ``cbfdb39`` in a new ``git
clone`` with ``build/`` a link to an empty folder and 12 threads per flow
step, from 00:06 UTC.

The partition's sign-off passed at 01:33 and its ``--release`` ran from
01:34 to 02:30. The top's flow started once the partition's views were
written, while the partition's sign-off ran, and the top's sign-off
started at 04:00 and passed at 05:06. The top's ``--release`` started at
05:07. Of the make's own checks, flat timing, Gray buses (32 of 32 at SS and
FF) and targets (partition 2.04:1 and 59.8% utilization, SLVT 0% of
15,303 cells; top 2.50:1, SLVT 6.1% of 28,818 cells) passed, and view
agreement missed (below). The top's scan check, top LVS, the four-state
run, the model check and the gated-clock check, and the top's
``--release`` (mutants passed at 06:25), had not finished at 06:36, when
this was written; their results are not recorded here. The routed top is in
``runs/c25_top_routed.png`` and the stage checksums of both levels in
``runs/excerpts/stage_times_c25.txt``.

2 The test
==========

Section 4.7 of the specification latches the page at each release for
the next crossing, so that no crossing mixes pages. With lane deskew's
page latch taken in every cycle but the release (``lane_deskew.sv``, the
condition ``release_now`` of the page registers inverted), the page
reaches the lookup address two cycles after a write, and a crossing whose
lookup reads straddle the write mixes two pages. Every test of the bench
at ``b7355c3`` passed with that fault: the only page write in traffic
(``handoff``, slot 46) was performed in schedule cycle 23, after the last
lookup read, and the bench takes the old or the new page for each
crossing released while a ring write is in progress.

``page_phase`` programs pages 0 and 1 of partitions 0 and 1 with
different random lookups, sends every lane on time, and toggles the two
page registers in turn by 25 ring writes that start 0 to 24 core cycles
after a marker, 11 slots apart. A probe of the partition's page register,
added by hand to a copy of the RTL and not committed, showed the writes
performed at schedule cycles 3, 8, 13, 18 and 23, five at each:

=================================  ==================================================
Bench at ``cbfdb39``               Result of ``page_phase``
=================================  ==================================================
RTL as it is, seeds 1 to 3         BENCH PASS (91 us simulated, 3.8 to 4.1 s)
The fault above, seeds 1 to 3      BENCH FAIL, 15 errors (7 in partition 0, 8 in
                                   partition 1), first "crossing 491 partition 1
                                   matches no allowed case" (seed 1)
=================================  ==================================================

The test's guard, a write that cannot start at its edge, was seen to
fail with the writes 4 slots apart (a ring write lasts about 190 core
cycles from request to response). What the test leaves unchecked is
listed in the README's open items: the release at which a page write
takes effect.

3 Results
=========

Partition (``build/signoff/ttb_pair``, and ``ttb_pair_release`` for the
``--release`` run):

- SIGNOFF PASS, 28 checks, faults 7 of 7; ``--release`` SIGNOFF PASS, 29
  checks, record 19 of 19.
- 14,053 cells after synthesis (2,066.6 um2, as in C24), 2,551.5 um2 of
  cells routed (C24 2,551.7), 69,869 um of wire (C24 69,956).
- Setup +3.6 ps at SS func (``deskew.ring_half`` to a ring's
  ``range_gain``, the path of C24's +5.8 ps), +376.4 ps shift; hold +6.8
  ps at FF (``scaled_offset[2]`` to ``scaled_offset[1]`` of a tower's
  calibration, C24 +6.5 ps).
- IR drop 0.41% VDD, 0.34% VSS; 0 routing violations; DRC on sign-off's
  36 of the 50 windows, 13,020 stock markers in 13 rules, none judged.
- Bench 14 of 14 items (the top bench's nine tests through the top),
  coverage 100% lines and branches, mutants 29 of 30 and 19 of 20 with
  one more proved equivalent in each (survivor 10, an entry clock gate's
  inverted clock, and survivor 91, below); at the release 28 of 30 and 18
  of 20 (survivors 10, 18, 90 and 91).

The partition's layout is not C24's, although synthesis gave the same
netlist area and the flow's inputs are the same files: the figures above
differ from C24's from the placed design on. Which stage first differed
is not known, since C24's stage checksums were not kept.

Top (``build/signoff/ttb_top``):

- SIGNOFF PASS, 30 checks, faults 6 of 6.
- 20,196 cells after synthesis, 4,348.2 um2 of cells (C24 4,380.2),
  586,437 um of wire.
- Setup +38.5 ps at SS func (the bridge's ``cfg_write`` to a lookup
  port's ``cfg_rdata`` register; C24 +54.2 ps), +289.0 ps shift; hold
  +6.9 ps at FF (the bridge's ``lookup_staging[75]`` to a lookup SRAM's
  data pin; C24 +7.5 ps); clock-pin slew 51.0 ps at TT (C24 40.8 ps,
  limit 60 ps); output-port skew 12.2 ps at SS; IR drop 1.21% VDD, 1.17%
  VSS; 162.9 mW; 0 routing violations; DRC on sign-off's 200 of the 1,000
  windows, 81,932 stock markers in 15 rules, none judged.
- Bench 29 of 29 items (the nine tests, ``page_phase`` among them, and
  the partition's own), coverage 99.76% lines and 99.23% branches,
  mutants 29 of 30 and 19 of 20 (survivors 12, an entry clock gate's
  inverted clock, and 106, the lane side's clear request; the README's
  open items give both).

Flat timing (``make flat-timing`` of the make, passed): core_clk 435.6
ps insertion and 86.9 ps skew at SS over 16,928 registers (C24 459.2 and
83.0 ps); lane clocks 221.5 ps and 48.7 ps at most; whole chip setup
+3.5 ps (SS, the partition's range compare above) and hold +6.8 ps (FF,
the partition's calibration path above); boundary setup +11.7 ps (SS,
``scan_in[30]`` into a partition's scan input; C24 +41.8 ps), hold +26.3
ps into a partition and +16.4 ps from a partition's ``lut_read`` to a
lookup SRAM's write enable (FF; C24 +18.9 ps to a bank SRAM).

View agreement (``make view-agreement`` of the make) missed: the
partition's fast view reads hold at ``u_pair6/bank_data[26]`` +9.01 ps
against +4.99 ps in flat timing, 4.02 ps over it where the bar is 4.0
ps, on one of 896 outputs. The other bars were met: fast hold from a
partition +2.6 ps median (-0.9 to +4.0 ps), setup at SS -6.3 ps median
(-12.8 to -1.8 ps), against the bar of +4.0 ps. The path at that pin was
not read in this session.

Survivor 91 of the partition's draw inverts ``first_word`` in the
condition that clears the receiver's idle count (``gap_count``) at a
header, so the count is cleared by each later word of the frame instead.
No output can show it: after a header the word position is 1 until the
frame's last word, the count neither counts nor is read while the
position is not 0 (``gap_crossing`` and the count's increment both need
position 0), and the frame's next word clears it, so from then on both
forms hold 0; in the hunt state both are held at 0. The argument was made
by reading ``lane_receiver.sv``, and no proof or simulation was run for
it; sign-off's mutant check left it a survivor (it proved mutants 14 and
106 of the draws equivalent).
