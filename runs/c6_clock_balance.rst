.. ===========================================================================
.. c6_clock_balance.rst
.. Runs C5 and C6, the top with M8 and a common clock balance
.. ===========================================================================

=============================================================
Runs C5 and C6: the Top With M8 and One Common Clock Arrival
=============================================================

1 Cause of the core clock's skew in run C3
==========================================

Run C3's top failed the project's flat timing on the core clock's
whole-chip skew, 126.4 ps against 100 ps (``c3_rebuild.rst``, section 5).
A scratch OpenSTA session on C3's signed-off netlists and extraction
(func mode, SS, the same set-up as ``scripts/flat_timing.tcl``) listed the
earliest and latest register clock pins of each group:

==============  ========  ==============  ==============  ============
Group           Pins      Early min (ps)  Late max (ps)   Late mean
==============  ========  ==============  ==============  ============
Top registers   5,568     324.8           461.7           418.1
Partitions 0-7  1,474     318.5 to 338.4  386.7 to 409.3  377.3 to
                each                                      399.9
==============  ========  ==============  ==============  ============

The skew is 461.7 - 318.5 - 16.7 ps of shared path, from a framer register
of port 5 to a register of partition 4. A second scratch session read
C3's routed eco database with the flow's extraction and sorted the top's
registers by the column tree that clocks them (late arrival at SS, no
derate):

==========  =========  ============  ===========  ===========
Column      Registers  Min (ps)      Mean (ps)    Max (ps)
==========  =========  ============  ===========  ===========
0           567        386.2         393.9        406.6
1           1,050      383.5         408.9        442.1
2           1,731      374.8         420.7        445.5
3           2,204      408.0         427.2        461.9
==========  =========  ============  ===========  ===========

The partitions' ``core_clk`` pins read 242.0 to 260.7 ps, so their
registers' mean lies near 383 to 395 ps with the view's insertion delay
(136.9 ps at SS). Three things add up to the skew: the column means lie
33 ps apart, the partitions clock before every column, and each column
spreads 20 to 71 ps on its own. The first two come from the column
balance of ``clock_finish.tcl``. It balanced each column's partitions
against that column's registers only, on placement estimates, and in C3
took out its single stub buffer on every column (section 3 of
``c3_rebuild.rst``). The third is the column trees' own spread, which
run K1 traced to the tree nets along the spine dropping to M4.

2 Changes
=========

- **M8 for the top's routing** (commit ``c6332c8``):
  ``MAX_ROUTING_LAYER = M8``, the clock nets between buffers on M6 to M8
  with M8's resistance and capacitance in ``route_layers.tcl``, and the
  trunk rule's double spacing on M6 to M8. This is run C4's setting
  (``k1_keepout_hold.rst``, section 5).
- **One common clock arrival** (commits ``04a5fe5`` and ``0b73b78``). The
  column balance now takes as groups each column's registers and each
  column's pair of partitions (``core_clk`` pins plus the view's mean
  insertion delay). It brings every group to the latest group's mean
  arrival, within a window of ``TOP_CLOCK_BALANCE_TOLERANCE`` (10 ps), by
  delay buffers at a column's register root or on the stub that drives a
  pair of partitions. At each step one buffer is placed and tried at every
  size of ``TOP_CLOCK_DELAY_BUFFER``, the tree's buffers and
  ``TOP_CLOCK_BUFFER``, and the size that leaves the group closest to the
  common arrival is kept. A buffer that brings the group no closer is
  taken out. The groups are visited again, up to three passes, since a
  buffer in one group moves the others through the shared trunk.
- **Post-route clock balance** (commit ``95f6c52``). The post-route ECO
  sizes those delay buffers, one at a time in two passes, among
  ``TOP_ECO_BALANCE_BUFFERS`` to bring the groups' mean arrivals at SS
  closest together on the extracted wires. It replaces the ECO's former
  step, which sized only the stubs, toward the earliest column.

3 Run C5: a per-column balance with M8
======================================

Run C5 took run C4's top database after placement (C4 was built with the
same synthesis, floorplan and placement inputs, so its stage checksums
matched) and C3's partition, and ran ``make top-global-route`` on an
intermediate form of the balance. That form kept the per-column target,
tried every buffer size at each step and made a second pass. It is not on
any commit. Its tree step brought every column within 10 ps of its
partitions:

::

  Column 0, pass 2: partition pins 300.0 ps, registers 439.5 ps, mismatch +2.6 ps
  Column 1, pass 2: partition pins 279.0 ps, registers 425.1 ps, mismatch +9.3 ps
  Column 2, pass 2: partition pins 313.6 ps, registers 451.2 ps, mismatch +0.7 ps
  Column 3, pass 2: partition pins 299.6 ps, registers 440.5 ps, mismatch +4.0 ps

The columns then still lay 26 ps apart from each other (registers 425.1
to 451.2 ps), and the partitions' pins 35 ps apart. This is why the
balance now has one target for all groups. C5 was not routed in detail.

4 Run C6: tree and global route
===============================

Run C6 is the top flow of commit ``0b73b78`` on run C4's placement and
C3's partition, through ``make top-eco`` and the top's sign-off, at 12
threads. Its tree step placed 12 delay buffers and ended with the eight
groups within 3.0 ps of each other at SS on placement estimates:

::

  Clock balance, pass 1: groups 435.4 416.2 425.1 415.9 465.7 415.8 437.2 415.5 ps, spread 50.3 ps
  Clock balance, pass 2: groups 448.3 473.4 456.1 472.9 451.0 473.0 449.0 472.9 ps, spread 25.0 ps
  Clock balance, pass 3: groups 473.9 473.4 472.9 472.9 475.5 473.0 472.5 472.9 ps, spread 3.0 ps

The groups are listed as column 0's registers, column 0's partitions,
column 1's registers, and so on. The common arrival rose from 465.7 ps to
about 473 ps, since a stub buffer of the smallest step left its pair of
partitions 7 ps past the target and the next pass took that as the
target. The tree step took 15.2 min, and its timing repair found no setup
violation and added 1,202 hold buffers.

The global route converged without overflow and gave no GRT-0273. It
took 12.2 min. The table compares its repair with C3's and C4's.

==================================  ==================  ==================  ==================
Global route                        C3 (M7)             C4 (M8)             C6 (M8, balance)
==================================  ==================  ==================  ==================
Before repair, SS (setup, hold)     -133.2, -2.9 ps     +1.0, +4.6 ps       -50.0, +29.9 ps
Before repair, FF (hold)            -33.1 ps            -14.4 ps            -8.2 ps
After repair, SS (setup, hold)      +3.1, +2.2 ps       +37.4, +31.4 ps     +25.8, +24.0 ps
After repair, FF (setup, hold)      +200.1, -20.7 ps    +222.2, +9.8 ps     +212.8, -9.8 ps
M8 use                              none                2.97%               2.93%
GRT-0273                            none                none                none
Step time                           36.1 min            16.0 min            12.2 min
==================================  ==================  ==================  ==================

The later partitions cost setup on paths from the top into them, and the
remaining hold at FF is left to the post-route ECO.

5 Run C6: detailed route and post-route ECO
===========================================

The detailed route ran to no violation after its seventh pass (9,633 at
the first) in 47.5 min at 12 threads, with 19.2 GB at its peak and a wire
length of 532,275 um (C3: 585,311 um on M2 to M7).

The post-route ECO's estimates on the base run's extraction, before its
edits, read setup +104.1 ps and hold +15.9 ps at SS, and hold -9.5 ps at
FF (C3: +16.0 ps, +6.8 ps and -15.2 ps). On the extracted wires the eight
clock groups lay 15.3 ps apart, and the ECO's balance brought them within
6.1 ps by four size changes:

::

  eco: clock groups 443.0 436.1 433.8 444.3 429.0 431.9 434.3 431.6 ps, spread 15.3 ps, 12 delay buffers
  eco: clock balance pass 1, clock_leaf_delay_1_2_9582 BUFx4f_ASAP7_75t_L (was BUFx4_ASAP7_75t_L), spread 14.0 ps
  eco: clock balance pass 1, clock_leaf_delay_3_11_9591 BUFx6f_ASAP7_75t_L (was BUFx8_ASAP7_75t_L), spread 7.1 ps
  eco: clock balance pass 2, clock_leaf_delay_0_0_9580 BUFx8_ASAP7_75t_L (was BUFx4_ASAP7_75t_L), spread 6.8 ps
  eco: clock balance pass 2, clock_leaf_delay_3_6_9586 BUFx8_ASAP7_75t_L (was BUFx4_ASAP7_75t_L), spread 6.1 ps
  eco: clock groups 433.1 434.3 433.8 435.1 429.0 431.9 434.3 431.6 ps, spread 6.1 ps

In C3's routed top the same groups lay 43.7 ps apart (383.5 to 427.2 ps).
The ECO's clock-slew step gave three clock buffers to ring-clock pins,
one of them to ``u_ring_reset.first_stage`` alone, the flop that failed
C3's clock check.

The ECO added 8 slew buffers and 411 hold buffers and changed 841 nets.
After its edits its estimates read setup +94.1 ps and hold +30.0 ps at SS,
and hold +8.2 ps at FF, with no slew or capacitance violation. It then
routed every signal net again.

6 Run C6: sign-off
==================

The top's sign-off (``signoff run signoff/ttb_top.toml -j 8 --record``)
ended::

  SIGNOFF FAIL ttb_top (not signed off): 26 passed; failed: routing, drc,
  levels, faults; record N/A (17 figures written)

Slack at every corner and mode (36 of 36), bench 27 of 27, gate-level
simulation 14 of 14, mutants, IR drop, SDC and the outline goals passed.
``lvs`` passed, so the taps beside the trunk buffers serve their wells,
and ``clocks`` passed, so the ECO's clock buffer per cluster of pins
serves the ring reset flop. Its figures are setup +95.9 ps at SS, hold
+7.2 ps at FF and 134.11 mW. The four failures are described below.

- ``routing``: 458 nets use M8, above the top layer of M7 that the
  specification's limits set for the top. The M8 change (commit
  ``c6332c8``) breaks that limit and is taken back.
- ``drc``: 11 markers of M8.S.5 (M8 spacing where an edge is 80 to
  120 nm long), from the signal and clock wires on M8. They go with M8.
- ``levels``: the partition's GDS that C6 copied from C3 had been merged
  again after C3's partition sign-off had judged it, so no partition run
  had judged the GDS that C6 read. A partition built and signed off in
  the same run, as ``make signoff`` does, does not meet this.
- ``faults``: the clean runs of two own checks failed. Flat timing read
  the core clock's whole-chip skew at 105.7 ps against 100 ps
  (insertion 460.4 ps). The latest pin is the clock pin of partition 4's
  bank SRAM (``g_pair[4].u_bank.u_bank/rclk``, 460.4 ps); the earliest are
  two registers alone far before the rest, ``u_latency.last_word[5]``
  (338.3 ps) and ``u_core_reset.first_stage`` (351.2 ps), with every other
  pin at 362.5 ps or later. ``make top-lvs`` found 1,962 mismatches, nets
  with no layout: its layer map ends at M7, so it never read the M8
  wires.

The picture below is the flow's own picture of the routed top after the
ECO, scaled down.

.. image:: c6_top_routed.png

7 Run C7: early register clocks, cut off
=========================================

Run C7 repeated C6's post-route ECO on a copy of C6's database with a new
step ahead of the hold repair: a core clock register pin clocked more than
25 ps before the mean of all of them at SS gets a BUFx2 delay buffer
beside its pin (commit ``b89c86a``). It gave ``u_core_reset.first_stage``
(401.3 ps against a mean of 433.8 ps) and ``u_latency.last_word[5]``
(387.0 ps) one buffer each, and added 398 hold buffers. Its estimates
were setup +94.1 ps and hold +30.0 ps at SS, hold +8.2 ps at FF. The
session ended during the ECO's detailed route, so C7 has no routed
database and no sign-off. A partition sign-off started beside it to
judge the partition's GDS for ``levels`` was cut off too.
