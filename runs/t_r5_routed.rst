.. ===========================================================================
.. t_r5_routed.rst
.. Top runs R5 and R6: routed top and its first sign-off
.. ===========================================================================

==================================================
Top Runs R5 and R6: Routed Top and First Sign-off
==================================================

1 Setting
=========

Run R5 built the top from synthesis on the views of partition run P12, with
the top's own scan chains 32 to 34 stitched (5,633 flops: 2,776, 2,776 and
81) and the trunk's non-default rule on M6 and M7 only. Run R6 repeated it
on the views of partition run P13, which the committed scan hooks give.

2 Flow
======

The figures of each stage are listed below. Until the final report they
come from the flow's own parasitics, so they are estimates.

=====================  ===============================  ===============================
Stage                  R5                               R6
=====================  ===============================  ===============================
Placement              setup +61 ps, 59% utilization    as R5
Clock tree             column mismatch -10.7 to +5.6    column mismatch -12.1 to +3.3
                       ps, 633 hold buffers             ps, 667 hold buffers
Global route           0 overflow, 641,663 um, 283      0 overflow, 657,915 um, 163
                       hold buffers                     hold buffers
Detailed route         0 violations after 10,221 in     0 violations after 9,900 in
                       the first pass                   the first pass
Final report           setup +31.9 ps, 25 hold misses   setup -91.3 ps, 89 hold misses
=====================  ===============================  ===============================

With the lane inputs timed at the partition's pin (run P12), the top's
hold repair after the tree no longer meets the lane data pins: its worst
hold endpoint was the scan enable of the core reset synchronizer, at -266
ps before repair.

3 First sign-off run
====================

``signoff run signoff/ttb_top.toml`` on R5, with every check but the
function group, DRC and LVS (``--only``), gave SIGNOFF FAIL. Its findings
and their causes are listed below.

=============  =========================================================  ============================================
Check          Finding                                                    Cause and fix
=============  =========================================================  ============================================
structure,     yosys stops: ``Cannot add cell \clock_branch_east``        Trunk buffers had their nets' names. Fixed
crossings,                                                                in ``clock_trunk.tcl``, and for a database
equiv, ir                                                                 routed before that by ``final_fixes.tcl``.
grid           16 supply pins on no net (the eight trunk buffers)         global_connect passes over dont_touch
                                                                          instances. Same fix.
parasitics     6 nets without parasitics, the same buffers' nets          Same names. Same fix.
electrical     113 pins over the 320 ps slew limit at SS, worst 791 ps    No design repair after routing. Post-route
               at ``scan_out_buffer_33/A``, one pin 0.1 fF over its       ECO stage.
               capacitance limit
electrical     1,070 ports meet a partition pin or a flop with no         The band between die and core has no rows
               buffer between                                             for port buffers (``DONT_BUFFER_PORTS``).
slack          hold -13.4 ps at FF, 9 endpoints, ``scan_in[10]`` to       Top scan ports wired straight to partition
               ``u_pair5/scan_in[2]``                                     pins. Post-route ECO stage.
clocks         73.9 ps clock slew at TT on 15 ring-clock pins (limit 60)  A ring leaf buffer stands 24 um from its
                                                                          16 sinks.
=============  =========================================================  ============================================

Setup was +33.2 ps at SS, and placement, macros, corners, routing,
constrained, exceptions, sdc and levels passed. The core clock reached the
top's port registers at 402 to 412 ps at SS, within 10 ps of their mean.

4 Sign-off of run R6
====================

Run R6 got the final netlist's names and supplies from ``final_fixes.tcl``
in its final report, and the whole of ``signoff run signoff/ttb_top.toml``
ran on it. The checks that failed are listed below.

=============  ==============================================================  ===================================================
Check          Finding                                                         Cause
=============  ==============================================================  ===================================================
electrical     358 pins over the slew limit at SS, worst 1,224 ps at           no design repair after routing
               ``place7852/A``, one pin 2.3 fF over its capacitance limit
electrical     1,070 ports without a buffer                                    as in R5
slack          setup -99.0 ps at SS, 13 endpoints, worst ``scan_in[31]`` to     unbuffered port wire across the die (func mode)
               ``u_pair7/scan_in[1]``
slack          hold -54.1 ps at FF, 75 endpoints, worst                        hold repaired on global-route parasitics only
               ``u_deskew.vote_equal[59]`` to ``u_deskew.vote_count[14]``
gatesim        every test fails from random start 2 at 2 ns:                   the pointer assertions of the elastic buffer fire
               ``elastic_buffer.sv:255`` in ``u_pair4.em_buffer``              before the first clear; the top simulates the
                                                                               partition as RTL
crossings      70 crossings had no entry                                       the configuration listed none; entries added
                                                                               afterwards pass (``--only crossings``)
=============  ==============================================================  ===================================================

R5 and R6 differ only in the partition's views, yet R6 lost 120 ps of setup
and gained 64 hold misses. Both follow from repairing on global-route
parasitics only, so the routed top depends on the router's detours.

5 Project checks on run R6
==========================

``make top-scan-check`` traced 5,633 top scan flops on chains 32 to 34 and
the 32 partition chains through the eight instances, and shifted 512 bits
through all 35 chains of the routed netlist (SCAN SHIFT PASS). ``make
targets`` met every target of the top: outline 2.50:1, 7.1% SLVT, 2.16 um
channels, and every lookup and bank pin over its own SRAM.

``make flat-timing`` read both levels' sign-off netlists and extraction,
with the partition's SPEF on each of the eight copies. Its results are
listed below.

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
core_clk insertion, skew (limit)       550.3 ps (590),     389.9 ps, 133.2 ps
                                       **161.1 ps** (100)
Lane clock insertion, skew             215.8 ps, 47.8 ps   142.3 ps, 41.9 ps
Top to partition, setup, func          **-496.5 ps**       **-235.2 ps**
Top to partition, hold                 +90.3 ps            +22.9 ps
Partition to top, setup, func          +82.3 ps            +251.9 ps
Partition to top, hold                 +40.4 ps            **-4.1 ps**
=====================================  ==================  ==================

The worst top-to-partition path is ``scan_in[31]`` to the partition's
first scan flop in func mode, where the scan input is timed at 40% of a
core cycle. The core clock's skew spans the top's column trees and the
partitions' own trees.

6 Post-route ECO attempt
========================

``make top-eco`` (``flow/ttb_top/eco.tcl``) was tried on a copy of R5. It
extracted the routed wires, repaired slew and hold, and legalised with the
unchanged cells locked: 113 slew misses fell to 4, and FF hold went from
-24.5 to +10.0 ps, on estimates for the new nets. The incremental detailed
route then diverged::

    first pass at 20% of the die: 417,000 violations (1,659 in a full route)
    first pass at 40% of the die: 504,000 violations (2,106 in a full route)

It was stopped at 18 GB. Clearing the guides of untouched nets made no
difference. The cause has not been found, and no routed ECO result exists.

7 Design repair after global routing (run R7)
=============================================

Run R7 repeated R6 from global routing with ``repair_design`` after it,
holding the port nets, and hold repair with 40 ps to spare. The repair's
own legalisation left seven new buffers unplaced, and the stage stopped::

    [INFO DPL-0034] Detailed placement failed on the following 7 instances:
    [INFO DPL-0035]  wire10148
    [ERROR DPL-0036] Detailed placement failed.

The hook was restored to its R6 form.

8 Sign-off memory
=================

The whole sign-off run on R6 was stopped by the kernel after 12 minutes,
during DRC and IR drop, with the ``signoff`` process at 43 GB of the
machine's 47::

    Out of memory: Killed process 27104 (python3) total-vm:47838964kB, anon-rss:43059780kB

Its checks up to then had printed their results, which are those above.
The remaining checks were run again in smaller ``--only`` runs.

9 DRC and the partition's GDS
=============================

The first DRC run on the top (``--only drc``, 196 of 980 windows) found 28
rules broken that stock blocks keep, mostly on front-end layers, and every
marker examined lay inside a partition copy. The partition alone, on a
second draw of its windows (``--only drc --seed 7``), showed the same rules
and a mismatch between its GDS and its database::

    fail gds/cells: 32988 cells differ between the GDS and the database:
      _13748_ (INVx1_ASAP7_75t_R) is not at its place in the GDS, ...

Its last GDS merge had read no standard-cell LEF::

    Warning: Macro not found in LEF file: INVx1_ASAP7_75t_R - creating dummy macro

The partition's build folder had been moved after its run, and ORFS merges
the GDS again at every ``finish`` (its merge depends on a phony target), so
``make scan-check`` merged it with the run's KLayout technology file, whose
LEF paths count up from the old folder. With dummy macros the flipped
cells land off their places, and the flow goes on. The technology files
were removed and the GDS of both levels merged again (``do-gds``, 0
missing macros). The partition's second draw then passed DRC, and its
whole sign-off was repeated on the new GDS.

With the top's GDS merged again as well, the top's DRC run (``--only drc``,
196 of 980 windows) found two rules broken on the clock trunk alone::

    fail rule/M6.W.3: 17 of 'M6 vertical width may not be an even integer
      multiple of its minimum width' at (298.42, 95.82) ...
    fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer
      multiple of its minimum width' at (218.32, 107.25) ...

The trunk's non-default rule doubled the width on M6 and M7.
``clock_trunk.tcl`` now triples it; no run has built that yet.
