.. ===========================================================================
.. c19_signoff.rst
.. Runs C18 to C20, make signoff on the repaired RTL
.. ===========================================================================

=========================================================
Runs C18 to C20: ``make signoff`` on the Repaired RTL
=========================================================

1 Set-up
========

Two faults of the RTL were repaired, each with a test of the partition's
own bench that fails on the RTL before the repair (section 2). The flow,
its settings and the constraints are those of run C17; only the RTL
changed, so both levels were built again from synthesis. Each run is a
``make -j2 signoff SIGNOFF_FLAGS=--record`` in a new ``git clone`` with
``build/`` a link to an empty folder and 12 threads per flow step.

- C18 began at ``e98b7ef`` (02:48 UTC) as ``make pair-views top-eco``,
  was stopped at 03:20 in the top's global placement, and went on as
  ``make -j2 signoff`` at ``b35812c`` (bench changes only; no input of
  either level's flow changed, and the stages already built were kept by
  their checksums). Its partition sign-off failed (section 3); it was
  stopped at 03:56 in the top's global route.
- C19, at ``02bfa17`` in a new clone, from 03:56 UTC. The partition
  passed sign-off (04:51) and ``--release`` (04:51 to 05:22); the top's
  sign-off failed its clock check (section 4) and the make was stopped at
  06:31, after 15 of the top's checks.
- C20, at ``114cc94`` (the top ECO's new setting, and bench changes), in
  C19's clone and build folder: ``git pull`` and the same make from 06:32
  UTC. Every flow stage of both levels was kept by its checksum but the
  top's ECO, which ran again; the partition's GDS was merged again with a
  new date.

C20's partition sign-off passed (06:55), its ``--release`` passed
(06:55 to 07:24, 29 checks, record 19 of 19), and the top's sign-off
passed at 07:52 (30 checks), its ``--release`` from 07:52 to 08:26 (31
checks, record 19 of 19). The make ended at 08:41 with status 2: of its
own checks ``view-agreement`` failed (section 4) and the other eight
passed.

2 The two repairs
=================

**A pedestal written in traffic.** ``calibration.sv`` compared the raw
count with a registered limit ``pedestal + T``, loaded one cycle before
the compare, and subtracted the pedestal of the compare's own cycle. In
the first cycle of a new pedestal one ring took its range from the old
value and its energy from the new one. C18's repair (``e98b7ef``)
registered the pedestal beside the limits. C19's (``02bfa17``) compares
the count above the pedestal with the thresholds, as section 4.6 of the
specification defines the range, so the pedestal, the thresholds and
the noise cut are all taken in the cycle in which a ring enters
calibration, and the limit registers and their adders are gone. The
partition bench's ``pedestal_write`` writes the pedestal in cycles 3, 4,
9 and 16 of four crossings and requires every ring to match the old or
the new pedestal as the interface places it. On the RTL before the
repairs it fails at exactly one ring per write (rings 0, 1, 4 and 10).

**One bit error in a header's crossing number.** A late lane kept any
header 1 to 2047 crossings ahead of ``release_crossing``, trusting a
number whose CRC word had not yet arrived, so one flipped bit held the
lane and later delivered the crossing under the damaged number.
``lane_deskew.sv`` (``e98b7ef``) keeps a newer header only when it is in
sequence with the previous header at the head, after a pause, or at most
``KEEP_AHEAD`` (2) releases ahead, reaching the head after the last cycle
0, with the lane healthy at the release before (section 4.4 of the
specification). The partition bench's ``header_error`` flips bit 5, bit
0 and bit 1 of three headers, and runs each lane late for six releases
with one header reading one ahead, and one lane disabled for one release
before a header that was not written. On the RTL before the repair it
fails from the crossing after the first damaged header (status 0x66,
``em_late`` 37 against 2). The top's ``workload`` run flips headers of
four lanes, two in partition 0, and fails on the RTL before the repair
at partition 5.

Three rules of the keep logic were first tried on the top bench and
failed it, each on a legitimate case that the rule lost: a header two
releases ahead on a lane that leads by more than a crossing (workload,
handoff), the first release after a core reset, which carries 1 before a
partition is ready (core_reset), and a lane that relocks or pauses
(lane_reset, calibration). The committed rule passes every run.

3 C18: the partition over its utilization
=========================================

C18's partition sign-off passed 27 checks and failed ``faults``: the
fault ``slvt_swap`` first runs ``make targets`` on the clean partition,
and that found utilization 60.7% against 58 +- 2
(``runs/excerpts/targets_ttb_pair_c18.txt``). The partition's scan check
passed.

==========================  ==========  ==========  ==========
Partition                   C17         C18         C19
==========================  ==========  ==========  ==========
Synthesis cells             14,148      14,506      13,743
Flops (synthesis)           3,212       3,242       3,172
Cell area, routed (um2)     2,538.8     2,589.1     2,511.3
Utilization (``targets``)   59.5%       60.7%       58.9%
Setup, SS, func             +37.4 ps    +41.5 ps    +25.4 ps
Hold, FF                    +5.9 ps     +4.4 ps     +8.3 ps
==========================  ==========  ==========  ==========

The die is held to 4,600 um2 by the locked limits, so the core could not
grow. In a generic synthesis of the two changed modules, the keep rule
cost ``lane_deskew`` about 190 gates (650 to 837), 176 of them in the
sequence compare, and the pedestal copy 16 flops. C19's calibration
drops the three 9-bit limit registers and three adders of each side
(2,204 to 2,011 gates and 287 to 252 flops a side), which more than
pays for the keep rule. Its new worst setup path at SS runs through
that compare: ``deskew.ring_half`` to ``had_calibration`` range gain bit
9, +25.4 ps.

4 Results of C19
================

==========================  ==========================================
Part                        Result
==========================  ==========================================
Partition sign-off, C19     SIGNOFF PASS, 28 checks, faults 7 of 7;
                            ``--release`` SIGNOFF PASS, 29 checks,
                            record 19 of 19
Top sign-off, C19           FAIL on ``clocks``: clock-pin slew at TT
                            60.383 ps (limit 60) at
                            ``u_ring.ring_out[0]``, 2 of 5,633 pins;
                            stopped after 15 checks
Partition sign-off, C20     SIGNOFF PASS, 28 checks, faults 7 of 7
Partition ``--release``,    SIGNOFF PASS, 29 checks, record 19 of 19
C20
Top sign-off, C20           SIGNOFF PASS, 30 checks, faults 6 of 6
==========================  ==========================================

Before the ECO of C19 the pin ``u_ring.ring_out[0]`` read 59.8 ps at SS,
just under the 60 ps from which the ECO gives a register pin its own
clock buffer; routing every net again moved it to 60.4 ps at TT. The
ECO of C20 looks for the ring clock's pins from 50 ps at SS: five clock
buffers for 25 pins (C19: four for 18), and the worst clock-pin slew at
TT is 43.2 ps.

Figures of C20 against C17 (the layout before the repairs):

==========================  ================  ================
Figure                      C17               C20
==========================  ================  ================
Partition setup, SS, func   +37.4 ps          +25.4 ps
Partition hold, FF          +5.9 ps           +8.3 ps
Partition IR drop, VDD      0.40%             0.33%
Top setup, SS               +47.7 ps          +39.7 ps
Top setup, SS, shift        +298.3 ps         +296.8 ps
Top hold, FF                +5.0 ps           +2.1 ps
Top cell area               4,356.6 um2       4,423.6 um2
Top wire                    584,533 um        585,144 um
Top power                   164.0 mW          163.5 mW
Top IR drop, VDD and VSS    1.21%, 1.17%      1.21%, 1.29%
Top clock-pin slew, TT      55.1 ps           43.2 ps
ECO hold buffers            292               447
==========================  ================  ================

Own checks of the make on C20:

==========================  ==========================================
Check                       Result
==========================  ==========================================
``flat-timing``             pass: ``core_clk`` 452.0 ps insertion and
                            86.2 ps skew at SS (C17 432.5, 85.8), lane
                            clocks 221.3 ps and 41.2 ps; whole-chip
                            setup +6.0 ps at SS (``scan_in[30]`` to a
                            partition's scan input; C17 +19.2), hold
                            +2.1 ps at FF; partition to SRAM hold
                            +17.8 ps, into a partition +28.1 ps
``view-agreement``          fail, 4 pins (below)
``gray-bus``                pass, 32 of 32 buses, worst 119.7 ps and
                            53.8 ps at SS, 61.5 ps and 28.2 ps at FF
``targets``                 pass: partition 58.9%, SLVT 0% of 15,031
                            cells; top SLVT 5.9% of 29,814 cells,
                            outline 2.50:1, channels 2.16 um, 16 of
                            16 SRAM pins over their own SRAM
``top-scan-check``          pass, 5,633 scan flops on 35 chains
``top-lvs``                 pass, 29,814 cells and 24 macros, no net
                            or pin unmatched
``four-state``,             pass
``model-check``,
``gate-clock``
==========================  ==========================================

``make -j3 handoff`` on C20 (08:48 to 08:56): all 18 views written and
read back; the eight timing sessions agree with the project's timing
within 2 ps and the reference offsets (top func setup at SS +39.88 ps on
the hand-off views, +39.75 ps in the project's session; hold at FF
+2.10 ps in both).

``make view-agreement`` (``runs/excerpts/view_agreement_c20.txt``):
hold at FF from a partition reads -2.7 to +2.5 ps over flat on all 896
outputs (median +0.6), within the bar. Setup at SS reads -3.5 to +6.3 ps
(median -0.4), and four pins pass the bar of +4.0 ps: ``lut_read`` of
partitions 5, 2, 1 and 6, by +4.37, +5.41, +5.68 and +6.34 ps, with 506
to 556 ps of setup slack in flat timing. C17's slow view read 3.6 to
11.0 ps less than flat on every output; why this partition's view
reads more at ``lut_read`` was not found. The miss stands in
``signoff/pending``; flat timing, which judges the boundary, passes.

The top's worst hold path at FF is the bridge's lookup staging register
``u_bridge.lookup_staging[35]`` to write-data pin 35 of partition 3's
lookup SRAM, +2.1 ps, in func and shift mode.

5 Mutants
=========

The partition's draw in C19's sign-off caught 28 of 30 and 18 of 20,
with survivors 10 (the elastic buffer's gated clock, as before), 20,
104 and 107 (the keep rule's health term). At its ``--release``, where
only the top's bench counts, it caught 26 of 30 and 17 of 20: survivors
10, 17 (the overflow flag, formerly 19), 20, 29 (the hadronic lane's
pause term) and 90 (as before), 104 and 107. ``header_error`` then got a
late lane on each side and a disabled lane (``e03da33``, ``5e342d7``),
and the top's workload the same cases in partition 0 (``57d52bf``):
copies of mutants 20, 104, 107 made by hand fail ``header_error``, and
copies of 104 and 29 fail the workload. On C20 (with those tests) the partition's
draw caught 29 of 30 and 20 of 20 (survivor 10 alone), and at its
``--release`` 27 of 30 and 19 of 20 (survivors 10, 17, 20 and 90).

The top's draw of C19: 28 of 30 and 19 of 20 in C20's sign-off, survivors 2 (the mutant
numbered 1 in C19's draw), 12 and 104 (as before). Its survivor 2 inverts
``dropping`` in the term that makes a kept header stay kept. The
difference shows only where a header stands at the head for a full cycle
in a lane that is neither late nor at its release. In a lane on time,
the next header reaches the head at the earliest in the cycle after the
CRC word's read, cycle 25, which is the next release's cycle 0; a header
that reaches the head early because words were lost is followed, within
three cycles and before any release, by a due cycle that makes the lane
late with the same keep inputs; and with no release, the lanes drain from
the 32nd cycle and drop that header. No test can therefore see it, and
the tool's proof did not finish within its minute.

6 Not checked
=============

- The top's DRC drew sign-off's 200 of the 1,000 windows of this layout;
  the other 800 were not drawn. The partition's drew 49 of 50 over 11
  draws (window 9 by none of them) (``make drc-coverage``), stock markers only.
- The cause of the view-agreement miss at ``lut_read``.
- C19 and C20 were not repeated, so the repeatability of their stages
  was not compared.
- The limits of the keep rule (section 4.4 of the specification) are
  argued, not simulated: a missing header on a lane that leads by more
  than a crossing, and a damaged number one or two ahead on a lane that
  is already late.
