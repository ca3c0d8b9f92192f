.. ===========================================================================
.. c27_signoff.rst
.. Run C27, make signoff with the receiver's second follow number
.. ===========================================================================

==============================================================
Run C27: ``make signoff`` with the Receiver's Second Follow Number
==============================================================

1 Set-up
========

The receiver's sequence rule changed in the RTL (section 2), so both
levels were built again from synthesis. The run is a ``make -j2 signoff
SIGNOFF_FLAGS=--record`` in a new ``git clone`` with ``build/`` a link to
an empty folder and 12 threads per flow step:

- 22:41 UTC (2026-12-26), at ``29d9d9f``. The partition was routed and
  its views written by 23:29. Its sign-off's timing read setup -2.1 ps at
  SS (section 4), and the make was stopped at 23:40, with the top in its
  floorplan.
- ``make pair-eco`` at ``83fb941`` (the partition's post-route ECO,
  section 4), 23:39 to 00:06, on the base variant kept by checksum.
- 00:06, the same ``make -j2 signoff SIGNOFF_FLAGS=--record`` at
  ``382e7c8`` (the top ECO's changes of section 5). The partition's base
  stages and its ECO were kept by checksum; the views, both sign-offs,
  the top flow from synthesis and the own checks ran.

2 The change
============

From ``5187775`` on, a header is in sequence when it is the number
expected next or follows the number of the header before it, and from
``923ab82`` a crossing whose CRC check passes sets the number expected
next. On a lane whose CRC check fails in every crossing only the follow
rule is left after hunting or a jump, so a damaged number in the second
header left the third with nothing to be judged by, and that crossing was
late too.

``lane_receiver.sv`` (``111a5ae``) keeps a second follow number: the
number of the header two before, plus two, and one more for each
crossing not sent since. A header that matches it is in sequence. A
damaged number is then followed by a header in sequence whether or not
the CRC check passes. A header after a single wrong number whose CRC
check passes is in sequence when it is two more than the header before
the wrong one; section 3.3 of the specification states the rule once.

Two tests were added to the partition bench (``tb/pair_tb.sv``), the
damaged-number tests of C26 with the EM lane's CRC word wrong in every
crossing (the damaged crossing's as well):

============================  ==================================  ======================
Test                          RTL of ``ce97842``                  RTL of ``111a5ae``
============================  ==================================  ======================
``damaged_after_hunt_crc``    BENCH FAIL, 2 errors: slot 10       BENCH PASS, seeds 1
                              crossing 74 matches no allowed      to 3
                              case (seeds 1 and 2)
``damaged_after_jump_crc``    BENCH FAIL, 2 errors: slot 12       BENCH PASS, seeds 1
                              crossing 1076 matches no allowed    to 3
                              case (seeds 1 and 2)
============================  ==================================  ======================

The other seven partition tests passed on ``111a5ae`` with seeds 1 to 3,
and the top bench passed in a ``signoff run --only lock,design,bench`` on
the first form of the change.

3 Area and floorplan
====================

The first form of the change synthesized 2,129.9 um2, against 2,076.5 um2
for C26's receiver. 34 equivalent forms (``runs/receiver_forms2``) gave
2,104.4 to 2,161.3 um2 (``runs/excerpts/receiver_forms2.txt``), and the
smallest, s1c1o1, is the committed form. With the 1.23 to 1.24 that scan,
taps, the tree and repair added to synthesis on C24 and C26, it would have
filled 60.4 to 60.9% of the old core, over the 60% limit.

The partition's pins are on its north and south edges only, and its
abstract covers the whole outline on every layer that it uses, so the
1.08 um bands on the east and west edges held nothing. They are 0.27 um
(5 sites) from ``5cc277d``; the die stays 96.768 x 47.520 um and the core
grows from 94.608 to 96.228 um wide (4,291.4 to 4,364.9 um2).
``scripts/check_floorplan.tcl`` holds each edge's band, 1.0 um on edges
with pins and 0.25 um on the partition's east and west; it was run on a
partition floorplanned with 0.216 um bands and failed on both edges
(``runs/excerpts/check_floorplan_band_bad.txt``).

From ``37e84f6`` each output port's buffer is moved beside its pin after
the global placement (``flow/ttb_pair/output_buffers.tcl``; 116 moved,
eight outputs driven by tie cells before the scan stitch left), so that
the partition's own wire from the buffer to the pin is a stub. C23's
analysis (``runs/c24_signoff.rst``, section 5) found the view's slew at
the pin short of flat timing's at the top's first gate on such outputs.

4 Partition
===========

Synthesis gave 14,327 cells and 2,104.4 um2 (the form of section 3). At
placement the cells filled 53.9% of the core (2,354 um2), and routed
59.57%.

The first sign-off of the base variant (stopped at 23:40 with the make)
read setup -2.1 ps at SS in func mode, on five endpoints of one path::

    Startpoint: deskew.ring_half$_SDFFE_PP0P_
    Endpoint: had_calibration.g_tower[0].range_gain[4]$_DFF_P_
    ...
                                       -0.0021   slack (VIOLATED)

It runs from the ring half's register through the range compare's
adder chain, all in LVT, and the capture register's leaf was 21.7 ps
ahead of the launch's. The flow's repair had left it at -22.2 ps after
the tree and -25.7 ps after the global route, on estimated wires
(``4_1_cts.log``, ``5_1_grt.log``: RSZ-0062), and the routed wires read
23 ps better. C26 had met it at +25.2 ps on the same flow.

The post-route ECO (``make pair-eco``, ``flow/ttb_pair_eco.tcl``, from
``83fb941``) reads the base variant's routed database and its final
SPEF, sizes cells for setup to +8 ps and hold to +8 ps, legalises only
the changed cells, routes again only the nets whose pins changed and
keeps every other wire. On C27 it resized 5 cells up and swapped the pins
of one, which took setup at SS to +9.6 ps on the SPEF and on estimates of
the changed nets; hold needed nothing. 12 nets were routed again, among
them the clock leaf of the ring half's register; the router's passes read
368, 243, 243, 2, 2 and 0 violations. The stage took 27 min at 12 threads
(23:39 to 00:06), most of it in the router's passes over the whole
partition.

The ECO's result of record (the eco variant) gave, in the make's
partition sign-off:

==============================  ===================================================
Figure                          C27 partition (eco variant)
==============================  ===================================================
Verdict                         SIGNOFF PASS, 28 checks; faults 7 of 7
Setup, SS (func, shift)         +7.7 ps (ring half to range_gain[4]), +360.6 ps
Hold, FF                        +8.4 ps (a calibration product register to an EM
                                buffer head word's scan input)
Cells                           14,327 synthesis, 15,515 placed and routed
Utilization                     59.57% (2,585.4 um2 of cells in 4,364.9 um2)
Wire, router violations         71,286 um, 0
Static IR drop                  0.31%
DRC                             0 violations, 12,894 stock markers
Bench, coverage                 14 of 14 items, 100% lines and branches
Mutants                         29 of 30 and 19 of 20; survivors 10 (an entry
                                gate's inverted clock) and 91 (the idle count's
                                clear at a header), 14 and 106 equivalent
==============================  ===================================================

The flow's own final report of the eco variant reads -1.93 ps at SS, on
``scan_en`` to ``deskew.schedule_cycle[2]``'s scan enable: the flow's
constraints leave ``scan_en`` free and time it from a lane clock's
reference pin to the core clock, which sign-off's modes do not (func
holds it at 0, shift times it at 100 MHz).

A trial of the top ECO's routed-hold round on the base partition (a
copy of its database; 17 hold buffers under a 12 ps margin) extracted
the routed wires in the same session and routed the changed nets on the
kept wires: the router's first pass read 174,115 violations at 30% of the
partition, the failure run E9 traced to in-session extraction. It was
stopped. The round now extracts in a session of its own
(``382e7c8``); on the same database that extraction read the same
slack as the base run's SPEF (-2.1 ps setup at SS, +8.4 ps hold at FF).

5 Top
=====

The top was built from synthesis on the eco variant's views: 20,196 cells
after synthesis, 29,373 placed and routed, 4,384.5 um2 of cells, 584,217
um of wire. The global route had no overflow, and the base detailed route
ended with 0 violations.

The post-route ECO (``flow/ttb_top/eco.tcl``) read setup +69.7 ps at SS
and hold -8.0 ps at FF on the extracted base route. It placed 522 hold
buffers, 510 of them at SRAM pins: endpoints on an SRAM pin now take a
margin of 16 ps (``382e7c8``), against the 8 ps that let C26's
``g_pair[6].u_bank.u_bank/raddr_in[3]`` read 8 ps or more before the
reroute and -3.5 ps at sign-off. 1,047 nets changed, and every signal net
was routed again. On the routed wires, extracted in a session of their
own, the ECO read setup +79.9 ps at SS and hold +4.3 ps at FF, so no
endpoint was under the 4 ps of the routed-hold round, and no second
round ran. The stage took 44 min from the base's final report to the
ECO's GDS (01:50 to 02:34).

The make's top sign-off (``signoff run signoff/ttb_top.toml --record``,
02:33) failed its slack check only on two rows of ``signoff/pending``
left from C26, under which nothing failed any more::

    FAIL  slack        36 of 38 items passed, 201 s
            fail pending/hold/func/FF: nothing fails under the pending row ttb_top:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row ttb_top:slack:hold/shift/FF: remove the row

The make was stopped at 02:42 and the rows removed (``5c499b4``). The
top's sign-off then ran by hand on the same build (02:43 to 03:39) and
gave SIGNOFF FAIL on one check::

    ERROR faults       3 of 6 items passed, 987 s
            error gray_slow_bit: the command fails without the fault: Error: gray_bus.tcl, 29 no views of ttb_pair: no routed netlist, and no estimate under build/checks/views
            error gray_missing_bus: (the same)
            error flat_slow_leaf: the command fails without the fault: Error: flat_timing.tcl, 25 no views of ttb_pair: no routed netlist, and no estimate under build/checks/views

A fault runs its command in a copy of the project that holds the files
that the case names, which are the eco variant's since ``83fb941``;
``scripts/timing_views.tcl`` still looked for the partition's routed
netlist in the base variant. ``456807a`` names the eco variant for both
levels there (and in the top's finish-stage checksum and in
``scripts/stage_times.py``). ``signoff run signoff/ttb_top.toml
--record`` ran again on the same build at ``456807a`` (03:39 to 04:33)
and gave::

    PASS  faults       6 of 6 items passed, 911 s
    SIGNOFF PASS ttb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The layouts did not change between the three sign-offs of the top, and
the second and third read the same figures:

==============================  ===================================================
Figure                          C27 top (sign-off at ``456807a``)
==============================  ===================================================
Setup, SS                       +67.6 ps func, +289.5 ps shift
Hold, FF                        +4.3 ps, func and shift
Clock-pin slew, TT              40.7 ps
Static IR drop                  1.21%
DRC                             0 violations, 80,104 stock markers in 16 rules
                                (200 of 1,000 windows)
Bench, coverage                 29 of 29 items, 99.76% lines, 99.24% branches
Mutants                         29 of 30, 18 of 20; survivors 12 (an entry
                                gate's inverted clock), 91 (the follow rule's
                                compare stuck at 0 in ``u_pair2.had_receiver``)
                                and 106 (a lane's clear request)
Faults                          6 of 6
Power                           162.5 mW
==============================  ===================================================

6 Own checks
============

The make's nine own checks ran by hand with the make's targets in the
run's clone, on its build, from 02:37 (targets, top LVS and view
agreement beside the first top sign-off; the others one after another
from 02:43, beside the second). A first start of flat timing and Gray
buses at 02:37 ran both estimates of the views into one folder at once
and was stopped; both ran again alone. All nine pass:

==================  ==========================================================
Check               C27
==================  ==========================================================
flat-timing         every target met in func and shift at SS and FF; whole
                    chip setup +7.6 ps (SS, a partition's range compare), hold
                    +4.3 ps (FF, the corner turn's read address to a bank
                    SRAM's address pin); core_clk 440.9 ps insertion and
                    88.0 ps skew at SS (``runs/excerpts/flat_timing_c27.txt``)
view-agreement      0 pins over the bar: setup at SS from a partition -8.7 to
                    -1.9 ps against flat, hold at FF -3.3 to +0.6 ps
                    (``runs/excerpts/view_agreement_c27.txt``)
gray-bus            32 of 32 buses at SS (124.1 ps, spread 56.5 ps) and FF
targets             every target met at both levels (partition 59.6%, SLVT
                    0% and 6.0%, channels 2.16 um, 16 of 16 pins over their
                    SRAMs)
top-scan-check      5,633 scan flops on 35 chains, shift passes
top-lvs             TOP LVS PASS
four-state          FOUR STATE PASS
model-check         MODEL PASS
gate-clock          pass
==================  ==========================================================

The partition's scan shift (``make scan-shift``) passed in the make.

7 Open
======

- The top's ``--release`` and the hand-off views were not run on C27.
- The routed-hold round of the top's ECO (``382e7c8``) did not run on
  C27 (no endpoint under 4 ps); its incremental route has been tried on
  the partition only, where the partition's own ECO used the same way.
- That the output buffers' place (``37e84f6``) is the whole cause of the
  earlier view-agreement misses rests on this one layout.
- The top's survivor 91 disables the follow rule (one more than the
  header before). With the second follow number beside it, that rule
  alone decides a header only on a lane whose CRC check fails in every
  crossing, at the second header after a jump of the numbers. No test of
  either bench has such a jump: with ``follows`` held at 0 in the RTL,
  the partition bench's ``damaged_after_jump_crc``,
  ``damaged_after_hunt_crc``, ``damaged_after_jump``,
  ``crc_every_crossing`` and ``sequence_break`` all pass (seed 1).
  After the run the partition bench gained ``jump_crc`` and the top
  bench's ``crc_every_crossing`` a jump on every lane; with ``follows``
  held at 0 both fail (crossing 1075 matches no allowed case, seeds 1 to
  3; 24 errors), and on the RTL both pass (the top bench in a ``signoff
  run --only lock,design,bench``, 29 of 29 items).
- Both sign-offs ran again on the same build at ``64ff09b`` with these
  tests, side by side (04:43). The partition's passed (28 checks,
  mutants 29 of 30 and 19 of 20, survivors 10 and 91 of its draw). The
  top's caught survivor 91 (mutants 29 of 30 and 19 of 20, survivors 12
  and 106) and failed only its levels check::

      FAIL  levels       0 of 1 items passed, 0 s
              fail ttb_pair: no run of its own has judged this GDS; see 'signoff help levels'

  The partition's sign-off of the same GDS emptied its folder at the
  start and passed at 05:20; at which moment the top's check read the
  partition's report was not established. The top's sign-off of record
  stays that of ``456807a``.
