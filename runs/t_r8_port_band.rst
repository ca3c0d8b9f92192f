.. ===========================================================================
.. t_r8_port_band.rst
.. Partition P14 and top runs R8 and R9: port band, repair on routes
.. ===========================================================================

===========================================================
Partition P14 and Top Runs R8 and R9: Port Band and Repair
===========================================================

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

6 Run R8
========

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
the minimum. The rule now keeps the minimum width and double spacing, and
run R9 starts again from synthesis.
