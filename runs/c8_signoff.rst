.. ===========================================================================
.. c8_signoff.rst
.. Run C8, one make signoff of both levels from an empty build folder
.. ===========================================================================

==========================================================
Run C8: One ``make signoff`` of Both Levels From Empty
==========================================================

1 Set-up
========

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a checkout of commit
``ab657ad`` with an empty build folder, 12 threads per flow step, nothing
else on the machine's 15 cores. It ran from 08:46 to 12:05 (3 h 19 min).
The top routes up to M7 (commit ``bdbc5d2``) and carries the common clock
arrival of ``clock_finish.tcl``, the ECO's clock balance and its early
register clocks (commit ``b89c86a``).

2 Results
=========

==========================  ==========================================
Part                        Result
==========================  ==========================================
Partition sign-off          SIGNOFF PASS, 28 passed, faults 7 of 7
                            (19.0 min)
Partition ``--release``     SIGNOFF PASS, 29 passed, record 19 of 19
                            (27.2 min, run beside the top's flow)
Partition scan check        pass
Top sign-off                SIGNOFF FAIL, 29 passed; failed: faults
                            (34.9 min)
Own checks                  flat-timing fail; gray-bus, targets,
                            top-scan-check, top-lvs, four-state,
                            model-check, gate-clock pass
==========================  ==========================================

The top's only failing check is ``faults``: the clean run of
``flat_slow_leaf`` fails because the project's flat timing itself misses
the core clock's whole-chip skew at SS, 118.7 ps against 100 ps
(insertion 479.1 ps against 590). Every path meets in flat timing: whole
chip setup +37.3 ps (SS), hold +5.5 ps (FF), partition to top hold
+8.0 ps (FF). Slack (36 of 36), clocks, lvs, drc, routing, ir (1.21%),
levels, goals and the rest passed.

Top sign-off figures: setup +74.2 ps at SS, hold +5.5 ps at FF, 164.5 mW,
583,940 um of wire, 28,771 cells, 4,342.9 um2 of cells, 57.1%
utilization, 0 router violations. ``runs/signoff.csv`` holds both
levels' figures as this run recorded them (``--record``).

3 Repeatability and stage times
===============================

Every partition stage checksum equals runs P14 and C3 (``faf33e5a``
global place to ``63e62b84`` fill). The top's synthesis, floorplan and
global placement equal C3's (``a7c53d01``, ``985ec6b7``, ``90006d72``);
its stages from the tree on differ from C3 because the flow changed
there. Stage times (``make stage-times``): partition 21.7 min to GDS
(detailed route 14.2 min), top 66.4 min to GDS (tree 7.8, global route
21.8, detailed route 21.6, peak 18.7 GB), post-route ECO about 29 min
with its route (not timed by the script), top sign-off 34.9 min.

4 The core clock's skew
=======================

A probe of the flat timing at SS (register clock pins of core_clk,
routed, flow extraction) gives late arrivals from 395.8 ps to 479.1 ps,
with a common-path credit of 16.6 ps. The group means of the balance lie
within 20 ps, so the miss is inside the columns. The latest pins hang on
the leaves ``clknet_leaf_59`` to ``_63`` and ``_24`` to ``_29`` of
``clock_leaf_3`` and ``_55`` to ``_66``, ``_86``, ``_87`` of
``clock_leaf_1``: their leaf buffers' inputs arrive 40 ps after the
median leaf input (425 against 385 ps) with a slew of 133 to 160 ps,
because the nets from their parent buffers (``clkbuf_5_8_0_clock_leaf_3``,
``clkbuf_4_11_0_clock_leaf_1``) take 43 ps of wire against 22 ps on
their sister nets. The cause of those long parent nets (placement of
the leaf buffers or their routing layer) has not been traced. With M8
(run C6) the same flow read 105.7 ps.

The ECO's early-clock step, written for two lone registers of run C6,
found here a whole group (column 1's registers, 25 to 34 ps before the
mean) and gave 313 register clock pins a BUFx2 each. That is not what
the step was meant for and should be bounded to lone pins; it did not
cause the miss, which is set by the late leaves.

5 Hand-off
==========

``make -j4 handoff`` wrote all 18 views of both levels and read them
back (LEF and Liberty in OpenROAD, GDS in KLayout, netlists in Icarus).
The partition's views agree with the project's timing within 2 ps in
both modes at SS and FF, the top's at SS. At FF the top's ring ports
differ by 2.2 ps (``ring_in`` and ``ring_out``, setup and hold), over the
2 ps tolerance, so the target failed; every other top figure agrees
within 0.41 ps. The cause of the ring ports' difference was not traced.

The Gray-bus report (``make gray-bus``) met all 32 buses at both corners:
worst delay 124.8 ps and spread 58.9 ps at SS, 64.2 ps and 33.9 ps at FF
(``runs/excerpts/gray_bus_c8.txt``, written by
``scripts/gray_bus_excerpt.py``; its header reads "run not named").

.. image:: c8_top_routed.png
