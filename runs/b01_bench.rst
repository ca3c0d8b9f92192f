.. ===========================================================================
.. b01_bench.rst
.. Bench runs B1 and B2
.. ===========================================================================

=========================
Bench Runs B1 and B2
=========================

1 Result of B1
==============

The first full bench on the RTL passed six of its seven runs. The ``config``
run failed on the ring::

    fail run/test=config: BENCH FAIL 1 errors, first: ring packet
    039000010001 came out as 029000010001

The station decremented the hop count of a response, which the
specification says passes every later station unchanged.

2 Fix
=====

``config_ring`` decrements the hop count only of a request. Run B2 passed
every item: 25 cycles per crossing over 72 consecutive crossings and 29
cycles from the release to the last bank write, read from the trailer.

3 Earlier smoke runs
====================

Before the bench existed, a short smoke test of the top showed every
crossing late after the first vote. The vote took the number of the last
header seen, which in steady traffic is the crossing just released, so the
next release repeated a number, and one all-late crossing desynchronized
again. Two changes followed: a partition now reports the crossing its lanes
expect next (the header at the head, one past a header that a release took,
or a dropped header's own), and only two all-late crossings in a row
desynchronize. The smoke test then matched 605 frames.

Not checked in these runs: gate-level simulation, which needs the netlists.

4 Run B3, lane reset with a full buffer
=======================================

The top's mutant draw left survivor 104 in the buffer of lane 3
(``u_pair1.had_buffer``): the next value of the lane side's clear request
follows the lane reset, so the request falls one lane cycle after the
reset ends rather than one cycle after the clear. Every crossing read
around a lane reset was accepted with any progress, so a buffer that was
never emptied would have passed as well.

The ``lane_reset`` run now holds lane 3 at a lead of 32.25 cycles over
slots 118 to 123 and resets it 1.5 cycles after cycle 0 of slot 118, while
the whole crossing and the next header sit in its buffer. The clear reaches
the core side in cycle 13, so slot 118 must read late from word 5, slots
119 to 122 late, and slot 123 on time. With a copy of the RTL whose request
never rises, the run fails at slot 118 (progress 10 where 5 is required)
for seeds 1 to 7. The bench before this change passed that copy in all
seven runs.

Mutant 104 still survives. Its acknowledge returns three or four lane
edges after the request rises, inside the four lane cycles that a reset
must last, so the clear happens as before and no output changes. A reset
shorter than the specification allows, or a lane clock faster than about
1.5 core cycles, would be needed to show it.

=========================  ==============================  ==============================
Check (``--only``)         Top                             Partition
=========================  ==============================  ==============================
design, bench              27 of 27 items, 131 s           12 of 12 items, 106 s
coverage                   99.75% lines, 99.19% branches   100% lines, 100% branches
mutants (``-j 3``)         29 of 30, 19 of 20 (888 s),     28 of 30, 19 of 20 (774 s),
                           survivors 12 and 104            survivors 10, 19 and 90
=========================  ==============================  ==============================

The draws are those of runs E7 and P14. The exact outcome covers the buffer
of lane 3 only; around the other lanes' resets any progress is still
accepted.

5 Run B4, reset lengths
=======================

The specification requires every reset to last at least four cycles of
its clock. A monitor, added to a scratch copy of the bench only, counted the
rising edges of each clock while its reset was low, in all seven runs:

==========  ===============  =====================================================
Reset       Fewest edges     Where
==========  ===============  =====================================================
core        4                ``core_reset``, the reset of the shortest length
ring        3                ``config``, three of the resets during a ring write
lane        4                the four resets of the shortest length
==========  ===============  =====================================================

The ring resets asked for three ring cycles when the write's delay was 0, 3
or 6. The lane resets of the shortest length waited a fixed four lane
cycles. They met four edges in these runs, but the lane source stretches the
cycle before the first header of a stream and before a late header: a
reset placed before lane 3's header of slot 86, where the gap is 4.06 ns,
held only three edges, and the bench passed it.

The bench now waits for four rising edges of the lane's clock and half a
lane cycle, and the ring resets last four to six ring cycles. With the
monitor, every reset then held four edges or more, and every run's
summary line was unchanged. On commit ``098037b``:

=========================  ==============================  ==============================
Check (``--only``)         Top                             Partition
=========================  ==============================  ==============================
design, bench              27 of 27 items, 127 s           12 of 12 items, 124 s
coverage                   99.75% lines, 99.19% branches   100% lines, 100% branches
mutants (``-j 3``)         29 of 30, 19 of 20 (925 s),     28 of 30, 19 of 20 (632 s),
                           survivors 12 and 104            survivors 10, 19 and 90
gatesim                    not run with this bench         14 of 14 items (606 s), on
                                                           run C2's routed partition
=========================  ==============================  ==============================

The top's gate-level simulation with this bench has not been run.

6 Run B5, reset lengths checked by the bench
============================================

The bench now counts the rising edges of each reset's own clock while the
reset is low and fails at the release when there are fewer than four: the
core and ring resets and each lane's. With the ring resets of the
``config`` run set back to three cycles in a scratch copy, the top's bench
failed that run ("ring reset held for 3 ring clock edges", three times)
and passed the other 26 items. With the bench of this change:

=========================  ==============================  ==============================
Check (``--only``)         Top                             Partition
=========================  ==============================  ==============================
design, bench              27 of 27 items, 139 s           12 of 12 items, 126 s
coverage                   99.75% lines, 99.19% branches   100% lines, 100% branches
mutants (``-j 3``)         29 of 30, 19 of 20 (963 s)      28 of 30, 19 of 20 (768 s)
=========================  ==============================  ==============================

The survivors are those of run B4. Gate-level simulation with this bench
has not been run.
