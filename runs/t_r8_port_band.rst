.. ===========================================================================
.. t_r8_port_band.rst
.. Partition P14 and top runs R8 to R11: port band, repair on routes
.. ===========================================================================

============================================================
Partition P14 and Top Runs R8 to R11: Port Band and Repair
============================================================

1 Setting
=========

The sign-off of top run R6 failed in five checks (``runs/t_r5_routed.rst``).
The causes found in its reports led to one RTL change and four changes to
the top flow, and both levels were built again from the committed files.

2 RTL change after the freeze
=============================

In the top's gate-level simulation the partitions run from their RTL, and
every test failed from random start 2::

    [2000] %Error: elastic_buffer.sv:255: Assertion failed in
      ttb_tb.dut.u_u_pair4.em_buffer: 'assert' failed.

The pointer assertions of ``rtl/elastic_buffer.sv`` compare the Gray and
binary pointers, which start at random and agree only after the first
clear. Flags set by the first ``lane_clear`` and ``core_clear`` now guard
them, as ``output_framer.sv`` guards its own checks (commit ``8451c3d``).
The flags feed only the assertions.

Synthesis of the changed RTL gave a different but equivalent netlist (2,070
um2 against 2,055 um2 at synthesis, 2,539 um2 against 2,528 um2 placed),
since Yosys and ABC do not map a changed source the same way. Partition run
P14 was built from it at the same settings as P13.

==========================  ==============  ==============
Figure (sign-off)           P13             P14
==========================  ==============  ==============
Setup, SS                   +43.3 ps        +37.4 ps
Hold, FF                    +7.7 ps         +5.9 ps
Cells                       15,068          15,182
Utilization                 59.3%           59.5%
IR drop                     0.48%           0.40%
Verdict                     SIGNOFF PASS    SIGNOFF PASS
==========================  ==============  ==============

``signoff run signoff/ttb_pair.toml`` gave SIGNOFF PASS on P14 (27
checks), and again with ``--record``, which wrote its figures to
``runs/signoff.csv``. The top's ``bench``, ``coverage`` and ``mutants``
checks pass on the changed RTL (``--only lock,design,bench,coverage,mutants``).

3 Causes in run R6
==================

The top's routes through the spine take detours of two to three times
their half-perimeter, read from the routed database of R6:

================================  ============  ============  ==============
Net                               Half-perim.   Routed        Worst slew, SS
================================  ============  ============  ==============
``net7853`` (BUFx2, 3 sinks)      147.0 um      475.0 um      1,224 ps
``net8428`` (BUFx5, 16 sinks)     182.9 um      471.0 um      1,021 ps
``clknet_leaf_45_clock_leaf_0``   39.0 um       135.4 um      131 ps (TT)
================================  ============  ============  ==============

The guides of the last global route hold the same detours, so the
detailed router followed the global route. The flow repaired only timing
on the first global route, with hold ending at +10.1 ps there, and then
routed the whole design again; sign-off read -54.1 ps. The worst hold path
had 90 ps of wire delay at FF on one clock net,
``clknet_4_11_0_clock_leaf_1`` (152.6 um routed for 52.5 um).

The setup miss on ``scan_in[31]`` came from a 300 um wire from one
BUFx16f to the partition pin, with 1,246 ps of slew at the pin and 414 ps
of wire delay. The partition's views give their pins no transition limit,
so neither repair nor the electrical check saw it.

4 Changes
=========

The changes are listed below.

=====================================  ==============================================
Change                                 Files
=====================================  ==============================================
A 1.08 um band between die and core,   ``die_area.tcl``, ``macro_place.tcl``,
and a 2.16 um port band between the    ``io_place.tcl``, ``config.mk``
core's north and south edges and the
partition rows, whose four rows take
the lane port buffers. Every port is
buffered.
A port buffer on each lane clock,      ``clock_trunk.tcl``
beside its partition pin
Two rounds of ``repair_design`` and    ``route_repair.tcl``
``repair_timing`` on global-route
parasitics, each followed by a full
global route; clock buffers whose
sinks see over 45 ps are raised to
BUFx12f
``set_max_transition 320`` on the      ``ttb_top_common.sdc``
design
Trunk rule at the minimum width with   ``clock_trunk.tcl``
double spacing
=====================================  ==============================================

5 Trials on copies of R6
========================

The floorplan and placement of the port band were tried on R6's synthesis
netlist in a scratch folder. Placement put all 1,056 lane port buffers in
the port band's rows (528 at each edge), inserted 1,100 input and 313
output buffers, and ended at +53.3 ps setup (R6: +66.3 ps). The lane clock
buffers were inserted by the tree step (16).

The route repair was tried on R6's tree database. ``repair_design`` stops
in its own legalisation, on the same seven buffers as in run R7::

    route_repair round 1, before: 522 slew, 1 capacitance violations
    [ERROR DPL-0036] Detailed placement failed.
    route_repair: repair_design stopped: DPL-0036
    route_repair: 7 cells moved onto rows

The hook catches the error, moves those cells onto the nearest row,
legalises and routes again, which cut the slew misses to 336 before timing
repair. With a 20 ps hold margin, hold repair then found 4,249 endpoints
and stalled on ``u_deskew.vote_crossing_first[50]/SI`` at -12.0 ps for
over 1,400 passes, so the hook keeps the flow's 10 ps and a bound of 3% new
buffers. The trial was stopped there.

6 Runs R8 to R10
================

Run R8 built the top with the changes above, with the trunk rule at three
times the minimum width, which R6's DRC had asked for. Its first global
route did not converge: after 86 extra passes 1,451 tracks of overflow
remained, nearly all on the rule's nets::

    srcs: net:clock_trunk
    comment: capacity:19 usage:200 overflow:181

=====================================  =================
Net                                    Overflow (tracks)
=====================================  =================
``clock_stub_delay_1_0_out9555``       600
``clock_stub_delay_2_2_out9559``       401
``clock_trunk``, ``clock_spine``       181 each
=====================================  =================

The run was stopped. M6 and M7 allow only widths of 0.032, 0.16, 0.288,
0.416 and 0.544 um (LEF58_WIDTHTABLE), and the deck bars even multiples of
the minimum. Run R9 started again from synthesis with the rule at the
minimum width and double spacing. Its first global route again did not
converge, with the overflow now almost all on the stubs from the column taps
to the partitions' clock pins, at the south partitions' inner edge (y = 50
um), after 64 extra passes:

=====================================  =================
Net                                    Overflow (tracks)
=====================================  =================
``clock_stub_delay_2_2_out9559``       1,597
``clock_stub_delay_1_0_out9555``       1,397
``clock_stub_delay_0_0_out9553``       997
``clock_spine``, ``clock_trunk``       181, 179
=====================================  =================

The router had already given up the rule on some of them::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_stub_delay_3_0_out9560

R6 had routed the same rule on the same nets; what the port band changed at
the partitions' inner edges was not found. The taps' nets now keep the
default rule, and run R10 started again from the clock tree. Its first
global route still gave up the rule on a stub after 44 extra passes, since
``clock_finish.tcl`` assigned the rule to each stub that its delay buffers
cut. That assignment was removed, and run R11 starts again from the clock
tree.

7 Top LVS stand-in
==================

``signoff``'s LVS of the top could not run on R6: its process reached the
machine's 47 GB and was killed. ``make top-lvs`` (``scripts/top_lvs.py``)
stands in for it. It extracts the top's GDS on M1 to M7 with KLayout, takes
each partition and SRAM as its LEF pins and each standard cell by its pin
labels, and compares the result, supplies included, with the final netlist.
It does not look inside the partitions, the SRAMs or the standard cells.
Its runs on R6 are listed below.

=====================================  ===========  ===================================
Input                                  Result       Reported
=====================================  ===========  ===================================
R6 as routed                           PASS         25,363 cells, 24 macros, 28,337
                                                    nets, 1,440 pins; 1.0 GB, 123 s
Netlist with A and B of NAND2          FAIL         nets ``_00694_``, ``_00695_``,
``_15728_`` swapped                                 instance ``_15728_``
GDS with the V1 on ``_15728_/Y``       FAIL         net ``_06676_``, instance
removed                                             ``_15728_``
GDS with an M2 box joining             FAIL         both nets, instances ``_15730_``
``_06676_`` and ``_06678_``                         and ``_15731_``
Missing GDS, 20 s time limit, 1 GB     FAIL         missing input, time-out, status 1
memory limit
=====================================  ===========  ===================================

8 Post-route ECO on R6 (run E2)
===============================

``eco.tcl`` now takes the wires off every signal net after its repair, and
routes the whole design again on the guides of an incremental global
route. Kept wires had made the first pass diverge (run E1), and on a copy of
R6 with no change at all the incremental route stopped at 40% of the die::

    [ERROR DRT-1231] Pin u_crossbar.word_pipe\[211\]$_DFF_P_/SI does not have access point

On a copy of R6 (4 threads), the ECO repaired 381 slew misses down to 55,
and hold from -54.1 to +10.0 ps at FF on extracted wires, changing 1,087
nets. The whole route then ended with 0 violations after 9,684 in its first
pass, in 85 minutes with the repair. The flow's final report on the result
is listed below.

==============================  ==================  ==================
Figure (flow's final report)    R6                  E2
==============================  ==================  ==================
Setup, worst                    -91.3 ps            -321.6 ps
Setup, total                    -579.5 ps           -601.5 ps
Hold misses                     89                  0
Slew misses                     not recorded        260
Capacitance misses              not recorded        17
==============================  ==================  ==================

Hold is mended, but the new global route gave other detours than those
the repair read, and setup and slew got worse. A routed ECO needs the
guides of the base run kept for the nets that it does not touch; E2 is
not used.

9 Run R11
=========

Run R11 is R10 with the stubs on the default rule. Each of its three global
routes gave up the rule on ``clock_spine`` and ``clock_trunk`` at the
centre buffer after about 60 extra passes and then ended with no overflow
(642,570 um, 644,472 um and 642,390 um). The repair on global routes read
as listed below (flow's estimates on each route).

=========================  ===========  ===========  ===========  ===========
Point                      Slew misses  Setup, slow  Hold, slow   Hold, fast
=========================  ===========  ===========  ===========  ===========
First route                223          -610.6 ps    +8.7 ps      -12.3 ps
After round 1's route      91           -351.0 ps    +19.7 ps     +5.9 ps
After round 2's route      64           -63.0 ps     +24.9 ps     -0.6 ps
=========================  ===========  ===========  ===========  ===========

``repair_design`` legalised its own buffers this time, and 188 and 55
cells were moved onto rows before legalisation. Detailed routing ended with
0 violations after 9,760 in the first pass (3,088 s).

``signoff run signoff/ttb_top.toml --only`` with every check but the
function group (run on the changed RTL before), power, IR drop, DRC and
LVS gave the results listed below against R6.

==========================  ==========================  ==========================
Check                       R6                          R11
==========================  ==========================  ==========================
electrical, slew at SS      358 pins, worst 1,224 ps    29 pins, worst 714.7 ps
electrical, capacitance     1 pin                       none
electrical, port buffers    1,070 ports without         every port buffered
slack, setup at SS          -99.0 ps                    +10.8 ps func, +294.2 shift
slack, hold at FF           -54.1 ps, 75 endpoints      -8.3 ps, 8 endpoints
clocks, clock-pin slew TT   123.0 ps on 28 pins         61.8 ps on 2 pins (ring)
gatesim                     fails from random start 2   every run passes
==========================  ==========================  ==========================

The other checks run (placement, size, structure, equiv, grid, crossings,
parasitics, corners, macros, rtl, routing, constrained, exceptions, sdc,
levels) pass. ``make top-lvs`` passes on R11 (27,017 cells, 24 macros and
29,951 nets matched, none unmatched), ``make top-scan-check`` shifts 512
bits through all 35 chains, and ``make targets`` meets every target (2.50:1,
6.5% SLVT, 2.16 um channels, 16 of 16 SRAM pin groups). DRC, IR drop and the
tool's LVS were not run on R11.

``make flat-timing`` on P14 and R11 (func mode, SS) gave a core_clk
insertion of 458.0 ps (limit 590) and a skew of 103.7 ps (limit 100, missed)
over 17,360 registers, lane clocks within 230.6 ps and 46.2 ps, and every
boundary path met (setup +25.9 ps, hold +37.1 ps). At FF the
partition-to-top hold missed by 7.1 ps (``u_pair1`` bank data to its SRAM's
``wdata_in[5]``). R6 had read 550.3 ps, 161.1 ps and -496.5 ps setup.
``signoff run --only ir`` on R11 passes: 1.21% on VDD and 1.22% on VSS.
