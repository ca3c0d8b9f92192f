.. ===========================================================================
.. c13_signoff.rst
.. Run C13, make signoff with the register trees' nets routed first
.. ===========================================================================

=================================================================
Run C13: ``make signoff`` With the Register Trees Routed First
=================================================================

1 Set-up
========

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a checkout with an empty
build folder, 12 threads per flow step, started at 21:44 UTC at commit
``7981476`` (signals on M2 to M7 again, section 2). The commits that route
the trees' nets first (``57787c0``, section 3) landed at 22:21, while the
top's tree step ran and before its global route began. That first global
route was stopped at 22:55 on a fault found in the new hook (section 4);
commit ``168bd29`` fixed it and the same command was started again at
22:56 in the same checkout. The partition and the top up to the tree were
kept, since their stage checksums were unchanged; the top ran again from
its global route. The hand-off (``make -j3 handoff``) and a second top
sign-off (section 6) ran on these results after the make.

The route stage's checksum stamp was written when the top first started
(22:09), while the route hooks were being edited, so it does not match
any commit; a later ``make`` finds it different and routes again, as it
should.

2 Why the detailed route of C12 did not converge
================================================

The global-route logs of C9 (signals on M2 to M7) and C12 (signals on M2
to M5, clocks on M6 and M7) give these capacities:

==========  =============  =============
Layer       C9             C12
==========  =============  =============
M5          1,543,881      1,355,172
M6          1,152,375      1,800,065
M7          1,161,604      1,794,690
==========  =============  =============

With M6 and M7 open only to clock nets, the router counted them at over
1.5 times their capacity: the power straps and the 12% reserve were not
taken off the layers above the signal range. Its overflow iterations still
put 221,085 units of demand on M6, most of it signal nets. 61% of the
first detailed-route pass's 79,812 violations in C12 lay on M6, V6 and M7
(21,795, 9,794 and 17,436: shorts, end-of-line keep-outs and cut
spacing). Commit ``7981476`` puts signals back on M2 to M7.

3 The trees' nets routed first
==============================

``flow/ttb_top/tree_route.tcl`` runs the last global route of the top's
route repair in two passes. Pass 1 routes the 128 clock nets between tree
buffers alone (``set_nets_to_route``); each of their M6 and M7 guides
longer than one GCell gets a routing obstruction one track wide (two for
the 19 nets with the tree's non-default rule). Pass 2 routes every net
with those obstructions in place. The obstructions are then removed and
the 128 nets' guides set back to pass 1's. Timing is estimated on pass 2's
routes: routes read back from a guide file gave the tree far too little
wire (leaf-buffer inputs at 248 ps against 411 ps from the router's own
routes, probe on C12's tree database).

Probes on C12's tree database before the run: every obstruction removed,
every tree net's guides equal to pass 1 and a sample of 585 other nets'
guides equal to pass 2. Routed alone, 119 of the 128 nets took the same
guides as in the run.

4 Fault found in the run and fixed
==================================

The first try held 7,276 segments instead of about 1,480: after an earlier
global route in the same session, the guide file written after pass 1
also holds every other net's old routes (30,908 nets), and the restore
would have set every net's guides back to stale routes. The probe had run
in a fresh session only. Commit ``168bd29`` keeps only the tree nets'
guides and stops the stage if a tree net has no second-pass route; a
probe with a full global route ahead of the two passes then gave 1,478
held segments and 0 differences. The stopped try's tree guides (1,484 long
M6 and M7 boxes, against 1,478 routed in a fresh session) showed that pass
1 had still routed the tree alone.

5 Results
=========

==========================  ==========================================
Part                        Result
==========================  ==========================================
Partition sign-off          SIGNOFF PASS, 28 passed, faults 7 of 7
                            (first try, ``--record``; 28 passed again
                            after the restart)
Partition ``--release``     SIGNOFF PASS, 29 passed, record 19 of 19
                            (run beside the top's flow)
Partition scan check        pass
Top global route            round 2 of the repair: setup +16.9 ps at
                            SS, hold -3.8 ps at FF, 52 slew
                            violations (C8: -100.8 ps, -24.7 ps, 208)
Top detailed route          9,186, 1,393, 878, 28, 6 and 0 violations,
                            19.3 min, peak 19.7 GB (C8: 0 after 7
                            passes, 21.6 min)
Top ECO                     clock balance spread 11.3 ps, then 7.9 ps
                            (C9: 30.5, 20.1); 1 early clock buffer, no
                            early leaf buffer; 336 hold buffers; its
                            route 9,378 to 0 violations in 5 passes
Top sign-off in the make    SIGNOFF FAIL, 29 passed; failed: faults,
                            only for "nothing fails under the pending
                            row ttb_top:faults:flat_slow_leaf: remove
                            the row" (32.4 min)
==========================  ==========================================

The fault ``flat_slow_leaf`` now fails only on its bad input: the
project's flat timing passes on the clean run, so the row that listed it
as a known miss had to go (commit ``efeffb1``). Flat timing at SS in func
(``make flat-timing``): core clock insertion 444.3 ps against 590 and
whole-chip skew 89.0 ps against 100 (C8 479.1 ps and 118.7 ps); lane
clocks 230.5 ps and 46.2 ps at most; whole-chip setup +6.6 ps
(``scan_in[22]`` to a partition's scan input), hold +27.7 ps.

Top sign-off figures (the make's run): setup +45.8 ps at SS in func and
+298.3 ps in shift, hold +7.2 ps at FF, 164.0 mW, 586,705 um of wire,
28,346 cells placed, 4,307.5 um2 of cells, 57.0% utilization, 0 router
violations, static IR drop 1.21% (VDD) and 1.17% (VSS), clock-pin slew
53.7 ps at TT, DRC pass on 200 of 1,000 windows.

Routed tree nets, by layer (``5_2_route.odb``, every clock net between
tree buffers): 18 of 128 have more than 5 um on M4 and M5 in both C9 and
C13, but C9's worst had wire 2.6 to 3.1 times their half-perimeter
(``clknet_4_11_0_clock_leaf_1`` 164.2 um for 53.8 um) and C13's at most
1.5 times; the M4 and M5 wire that remains is pass 1's short vertical
runs on M5. The trees' wire fell from 6,542 um to 5,963 um.

6 Second top sign-off
=====================

``signoff run signoff/ttb_top.toml -j 8 --record --out
build/signoff_rerun/ttb_top`` at commit ``efeffb1`` on the same top
databases, 00:46 to 01:23 beside the make's own checks and the hand-off:
SIGNOFF PASS, 30 passed, faults 6 of 6; not applicable: frozen, antenna,
rebuilt, record. Its figures equal those of the make's run above, and
``runs/signoff.csv`` holds them (``--record``). The make itself ended
with an error, since its status file holds the first top sign-off's
fail.

``signoff run signoff/ttb_top.toml --release -j 4`` on the same results
at ``efeffb1``, 01:04 to 02:00: SIGNOFF PASS, 31 passed, record 19 of 19,
faults 6 of 6, DRC on 200 windows again.

7 Stage times and checksums
===========================

``make stage-times``: partition 24.1 min; top synthesis to the tree as
C9 and C12 (``a7c53d01`` synthesis, ``985ec6b7`` floorplan, ``90006d72``
global place, ``b2e29894`` tree); global route with its repair 17.0 min
(``e3542e36``), detailed route 19.3 min (``253a152d``), fill
``8d27e4c4``; ECO about 25 min and its report 5 min; top sign-off
32.4 min. Every partition stage checksum equals C12's (``faf33e5a``
global place to ``63e62b84`` fill).

8 Own checks and hand-off
=========================

The make's own checks all passed: ``flat-timing`` (func and shift, SS
and FF), ``gray-bus`` (32 of 32 buses at SS and FF, worst 124.8 ps delay
and 58.9 ps spread at SS, ``runs/excerpts/gray_bus_c13.txt``),
``targets`` (outline 2.04:1 and 2.50:1, partition utilization 59.5%, SLVT
0% and 6.2%, channels 2.16 um, 16 of 16 SRAM pins), ``top-scan-check``
(35 chains; 32 and 33 of 2,776 flops, 34 of 81), ``top-lvs`` (28,346
cells, 24 macros, 31,280 nets), ``four-state``, ``model-check`` and
``gate-clock`` (19,649 gated rises, each with its source clock); the
partition's ``scan-shift`` passed too.

``make -j3 handoff`` wrote and read back all 18 views; the eight timing
sessions (both levels, func and shift, SS and FF) agree with the
project's timing within 2 ps and the reference offsets (core clock
0.25 ps at FF). The top's worst figures there: func setup +45.81 ps
(hand-off views +46.47 ps) at SS, hold +7.20 ps at FF in both.

``make drc-coverage DRC_LEVEL=ttb_top DRC_MINUTES=25`` on C13 stopped
before its first further draw: ``scripts/drc_coverage.py`` located 199
windows for sign-off's 200, because it put two window files in grid cell
471 (the cell holding most of a file's shape centres): ``window29.gds``
and ``window158.gds``. A trial locator that takes the cell touched by the
most shapes' boxes gave the same on the top and equalled the old one on
C11's 36 partition windows; ``window158.gds`` holds 6,371 shapes, 4,541
touching cell 471 and 1,221 cell 472, so in a sparse window the whole
cells and abstracts that reach into it outweigh its own shapes. The check
fails on that, as it should; the locator has not been fixed.

.. image:: c13_top_routed.png
