.. ===========================================================================
.. integration.rst
.. Datasheet for chip and board integration
.. ===========================================================================

===========================
Foyer-TTB Integration Notes
===========================

1 Design
========

Foyer-TTB is the tower builder of a calorimeter trigger preprocessor in
ASAP7 at a 1.0 GHz core clock. The top level ``ttb_top`` holds eight copies
of one hardened lane-pair partition ``ttb_pair``, 16 SRAMs, the crossbar and
eight output framers. Both levels are delivered as hard blocks with the
views below. Function, ports and registers are specified in the block
specification and the interface specification. Every figure in this
datasheet names the run that measured it. The run of record is C27
(``runs/c27_signoff.rst``): ``make signoff`` from an empty build folder
on the RTL of section 9.3 of the block specification, which built both
levels from synthesis. Figures named C24 or earlier are of an earlier RTL
and another layout, and are given where C27 was not measured the same
way.

2 Views
=======

2.1 Files
---------

``make handoff`` writes the views below from the routed results of both
levels into ``build/handoff/<level>/`` and reads each of them back with the
tool an integrator would use. A view that fails to read back fails the
target. No view is committed to the repository.

=================  =================================  ==================  ==========================
View               File                               Corner or mode      Read back by
=================  =================================  ==================  ==========================
Layout             ``<level>.gds``                    none                KLayout
Abstract           ``<level>.lef``                    none                OpenROAD
Timing model       ``<level>_<corner>.lib``           slow, typical,      OpenROAD, OpenSTA
                                                      fast
Routed netlist     ``<level>.v``                      none                OpenSTA, Icarus Verilog
Parasitics         ``<level>.spef``                   one RC corner       OpenSTA
Constraints        ``<level>_<mode>.sdc``             func, shift         OpenSTA
=================  =================================  ==================  ==========================

The GDS holds every standard cell and, at the top, the partition's layout.
The two SRAM macros are empty cells named as the kit's abstracts, because
the kit ships no layout for them. The netlists escape the partition port
``release``, which is a Verilog keyword. The parasitics are the flow's final
extraction, with one set of RC rules for both timing corners.

2.2 Corners
-----------

The timing models are written at the corners listed below, each in a
session of its own, so that the fast view keeps the fast clock-to-output
that the level above needs for hold.

========  ===================  =========  ===========  ===================
Corner    Library              Supply     Temperature  Used for
========  ===================  =========  ===========  ===================
slow      SS                   0.63 V     100 C        setup
typical   TT                   0.70 V     25 C         power, reference
fast      FF                   0.77 V     0 C          hold
========  ===================  =========  ===========  ===================

The SRAMs have a typical view only, which serves every corner with a derate
of 10% on its own delays. Standard cells and nets carry 5% early and late
derates. Each timing model is written from constraints without input
drivers, so that the integrator's own drivers are not counted twice, and
holds the level's own clock insertion with no source latency.

2.3 Constraints
---------------

Each hand-off SDC file is written by OpenSTA from the project's constraints
on the routed database, and stands alone: it sources no file, names no
helper and holds clocks, uncertainties, derates, port budgets, drivers,
loads and exceptions as plain commands. The clocks are propagated, and each
port budget refers to the register clock pin nearest the mean clock arrival,
as sign-off measures it. The project's constraints, which give the reason
for every exception, are listed below beside the files written from them.

========================  ==================================================
Hand-off file             Project constraints
========================  ==================================================
``ttb_pair_func.sdc``     ``constraints/ttb_pair_func.sdc`` and
                          ``constraints/ttb_pair_common.sdc``
``ttb_pair_shift.sdc``    ``constraints/ttb_pair_shift.sdc`` and
                          ``constraints/ttb_pair_common.sdc``
``ttb_top_func.sdc``      ``constraints/ttb_top_func.sdc`` and
                          ``constraints/ttb_top_common.sdc``
``ttb_top_shift.sdc``     ``constraints/ttb_top_shift.sdc`` and
                          ``constraints/ttb_top_common.sdc``
========================  ==================================================

Every exception is a ``set_max_delay`` with ``-ignore_clock_latency`` and a
``set_false_path -hold`` on one clock-domain crossing or asynchronous reset
input. Their bounds are listed in section 5.3.

2.4 Agreement of the views
--------------------------

``make handoff`` times each level twice in every mode at SS and FF. The
first session runs in OpenROAD on the flow's database and parasitics with
the project's constraints and, at the top, the partition's abstract that the
top was built with, as sign-off reads them. The second runs in OpenSTA on
the hand-off views alone. The worst setup and hold slack, and the worst
slack through each interface's ports, must agree within 2 ps
(``HANDOFF_TOLERANCE``), and both sessions must leave the same endpoints
unconstrained. The top's figures of run C20 are listed below (all 8
sessions agree). The views were not written again for runs C23 to C27.

======  =====  ======  ===================  ===================
Level   Mode   Check   Sign-off style (ps)  Hand-off views (ps)
======  =====  ======  ===================  ===================
top     func   setup   +39.75 (SS)          +39.88 (SS)
top     func   hold    +2.10 (FF)           +2.10 (FF)
======  =====  ======  ===================  ===================

The two can differ in port paths only. Each port budget counts from a
register clock pin near the mean clock arrival. Sign-off, which times one
corner a session, picks that register at each corner, while a hand-off file
serves both corners and holds the register picked over both, so a port path
can move by the difference between the two registers' clock arrivals. The
hand-off session prints, for each clock whose two reference registers
differ, their offset at that corner, and allows it on top of the 2 ps
tolerance for that clock's ports only; every other figure must agree
within 2 ps. On run C9 the ring clock's two registers
(``u_bridge.ring_request`` in the hand-off file, ``u_ring.ring_out_valid``
in the project's constraints at FF) lay 1.90 ps apart at FF, and the ring
ports' slacks differed by 1.88 to 1.90 ps (``runs/c9_route_layers.rst``,
section 6). On C2's partition the first session gave sign-off's own
figures exactly (+37.41 ps setup at SS and +5.85 ps hold at FF).

The top's lane inputs are budgeted from the lane clock's edge at the pin,
with no reference register, because every register of a lane clock lies
inside a partition. In shift mode both sessions leave the same gated
registers out (section 10).

3 Clocks
========

3.1 Entry points
----------------

The clock pins are listed below. Every clock is named in the constraints as
its pin and is asynchronous to the others.

===================================  ===================================  ==========  ===========
Pin                                  Place                                func        shift
===================================  ===================================  ==========  ===========
``core_clk``                         west edge, 0.5 um above the core's   1.0 ns      10 ns
                                     south edge (southwest corner)
``lane_em<p>_clk``,                  north edge for p < 4, south edge     2.5 ns      10 ns
``lane_had<p>_clk``                  else, above its partition's pin
``ring_clk``                         west edge, along the spine           10 ns       10 ns
===================================  ===================================  ==========  ===========

Each pin is characterized as driven by ``BUFx4_ASAP7_75t_L``. The core clock
runs unbranched on M7 and M6 from its pin to the centre of the spine and
fans out there to the eight partition columns. Each lane clock has its own
tree from its pin.

3.2 Insertion delay and skew
----------------------------

Insertion delay is counted from the clock pin, with its driving cell and
the derates, to the latest register. Skew is the latest late arrival less
the earliest early arrival, with the derate on the shared path taken out.
The figures below are from ``make flat-timing`` on run C27, over every
register of the top and the eight partitions.

===================  =========  ================  ================  ================  ================
Clock                Registers  SS insertion      SS skew (ps)      FF insertion      FF skew (ps)
                                (ps)                                (ps)
===================  =========  ================  ================  ================  ================
``core_clk``         16,928     440.9 (limit      88.0 (limit 100)  294.8             64.5
                                590)
``lane_em0_clk``     913        223.6 (limit      49.7 (limit 80)   133.6             26.3
                                350)
``lane_had0_clk``    913        223.3             50.7              132.8             26.2
===================  =========  ================  ================  ================  ================

Lanes 1 to 7 are within 0.5 ps of lane 0 (run C24 read 459.2 ps and 83.0
ps on the core clock at SS; run C23 read 466.1 ps and
84.6 ps on the core clock at SS; run C20 read 452.0 ps and
86.2 ps on the core clock and 221.3 ps and 41.2 ps on the worst lane at
SS). The core clock's tree nets between buffers are
routed before every other net at the top's last global route
(``flow/ttb_top/tree_route.tcl``); without that, run C8 read 479.1 ps and
118.7 ps at SS. ``ring_clk`` is not measured by the flat timing.
Inside the partition alone, measured from its own pins by sign-off, the
mean arrival at SS is 126.4 ps for ``core_clk`` and 190.9 ps for the lane
clocks, with at most 25.4 ps of skew (run C2's partition sign-off, whose
database equals P14's).

4 Resets
========

Every reset pin is asynchronous and active low, and is synchronized by three
flip-flops inside its own domain. Each reset must be held for at least four
cycles of its own clock with the clock running. The resets may be applied in
any order and alone. A usual start-up is this:

1. Release ``ring_rst_n`` and ``core_rst_n``.
2. Release the lane resets once the SerDes has recovered its clocks.
3. Program the lookups of a page that is not in use, the noise cuts,
   pedestals and thresholds through the ring, then select the page.
4. Set ``release_offset`` so that every lane's header reaches its buffer
   head before the release, with the skew of the lanes within
   ``ELASTIC_DEPTH - 4`` = 12 words.
5. Start ``crossing_marker``, one pulse every 25 core cycles.

The first release after a core reset at which a partition is ready takes its
crossing number from the partitions, and the lanes are on time from the
crossing after it. A release before that carries the previous number plus 1
(1 after the reset), with every lane late. What each reset does alone, as
seen at the pins, is listed below.

+-----------------------+------------------------------------------------------------------+
| Reset                 | Effect of this reset alone                                       |
+=======================+==================================================================+
| ``core_rst_n``        | Output ports show ``valid`` and ``start`` at 0 and frames in     |
|                       | progress stop. Markers are ignored. Every core register takes    |
|                       | its default. The ring station answers every request with status  |
|                       | 1 (refused). Lanes keep their lock.                              |
+-----------------------+------------------------------------------------------------------+
| ``lane_em<p>_rst_n``, | That lane's words are dropped. Releases go on, and the lane's    |
| ``lane_had<p>_rst_n`` | towers read as missing and flagged late until it locks again and |
|                       | shows the header of a released crossing.                         |
+-----------------------+------------------------------------------------------------------+
| ``ring_rst_n``        | Ring bytes are ignored. Configuration keeps its values, and an   |
|                       | access in progress is completed or not, with no response.        |
+-----------------------+------------------------------------------------------------------+

The lookup SRAM contents are kept through every reset.

5 Port timing
=============

5.1 Budgets
-----------

The top's port budgets are listed below. Each counts from the mean clock
arrival at the registers behind the port, except that the lane inputs count
from the lane clock's edge at the pin, because their registers lie inside
the partitions. Every input is driven by ``BUFx4_ASAP7_75t_L``, every
output drives 10 fF, and every minimum delay is 0. The hand-off timing of
``make handoff`` prints the worst slack through each group of ports.

====================================  ================  ==============  =====================  =====================
Ports                                 Clock             Budget          Setup slack, SS (ps)   Hold slack, FF (ps)
====================================  ================  ==============  =====================  =====================
``lane_*_data``, ``lane_*_valid``     own lane clock    input 1.0 ns    +1,076.3               +21.8
``out<k>_data``, ``_valid``,          ``core_clk``      output 0.5 ns   +71.1                  +67.1
``_start``
``crossing_marker``                   ``core_clk``      input 0.45 ns   +265.7                 +55.8
``ring_in``, ``ring_in_valid``        ``ring_clk``      input 5 ns      +4,513.3               +39.5
``ring_out``, ``ring_out_valid``      ``ring_clk``      output 5 ns     +4,404.6               +53.0
``scan_in``, ``scan_out``             chain's clock     40% of the      +5,189.9 in, +4,989.8  +10.7 in, +73.4 out
                                                        period          out (shift)            (shift)
====================================  ================  ==============  =====================  =====================

The figures are the project's timing in ``make handoff`` on run C13, in func
mode except for the scan ports.

Sign-off of run C27 found the worst setup slack of the top at SS +67.6 ps
in func mode (framer 7's output register to ``out7_data[21]``) and +289.5
ps in shift mode, and hold at FF +4.3 ps (the corner turn's read address
to bank SRAM 1's address pin; run C24: +54.2 ps, +289.2 ps and +7.5 ps;
run C23: +67.5 ps, +278.1
ps and +5.6 ps; run C20: +39.7 ps, +296.8 ps and +2.1 ps; run
C17: +47.7 ps, +298.3 ps and +5.0 ps; run C13: +45.8 ps, +298.3 ps and
+7.2 ps; run E7:
+11.5 ps at a ``scan_out`` port, +2.4 ps).

5.2 Partition budgets
---------------------

Anyone who times the partition alone uses the budgets of section 4.10 of the
block specification, which the partition's own constraints carry. Lane data
counts from the lane clock's edge at the partition's pin, because the top
has no register between its lane pins and the partition's.

5.3 Asynchronous inputs and crossings
-------------------------------------

The asynchronous inputs and the crossings carry the bounds below, from
launch to the first synchronizer stage, with the clock latency left out and
no hold check.

==========================================  ===========  ==========================================
Path                                        Bound (ps)   Level
==========================================  ===========  ==========================================
``core_rst_n``, ``ring_rst_n`` to their     700          top
synchronizers
Lane reset pin to the partition's pin       200          top
Partition's lane reset pin to its           500          partition
synchronizer
Gray pointers, reset exchange levels,       700          partition
lock flag, buffer entries
Ring to core handshake, held address,       700          top
data and read data
==========================================  ===========  ==========================================

The Gray pointer buses of all 16 lanes, both directions, are reported by
``make gray-bus`` at SS and FF (section 7).

6 Power
=======

The top's supply pins are its M7 straps. Static IR drop is shared between
the levels, since their drops add: 1.0% of the supply inside a partition and
1.5% in the top, 2.5% in all. The analysis assumes 4 mW for each lookup SRAM
(256x128) and 2.5 mW for each bank (128x64) at 1.0 GHz, 52 mW for the 16,
as the specification sets for the IR analysis. The measured figures are
listed below, from sign-off of run C27.

=====================  ===============  ===================  =====================================
Level                  Limit            Static drop          Power on the sustained workload
=====================  ===============  ===================  =====================================
Partition (C27)        1.0%             0.31%                3.554 mW
Top (C27)              1.5%             1.21%                162.5 mW, each partition counted at
                                                             3.554 mW, the SRAMs at their assumed
                                                             52 mW
=====================  ===============  ===================  =====================================

Both figures rest on the assumed SRAM power and on activity from a
simulation without cell delays, so they are estimates.

7 Timing of the partition view
==============================

The top was built and signed off on the partition's timing models, not flat.
The project's own flat timing reads the top with its eight partitions'
netlists and parasitics and holds every path to the same limits. On run
C27 it met every path: setup +7.6 ps at SS (a partition's range compare,
func mode) and hold +4.3 ps at FF (the corner turn's read address to a
bank SRAM's address pin) within a clock domain, +20.3 ps of hold from a
partition to an SRAM data pin and +35.8 ps into a partition
(``runs/excerpts/flat_timing_c27.txt``).

Each Liberty view is written in a session with that corner alone, from
constraints without input drivers or output loads, so that the integrator's
own drivers and loads are not counted twice. The clock ports of the top's
views see an ideal edge.

The partition's views, which the top is built and signed off on, are
written the same way, and their clock pins see the slew that the top's
tree gives them: 110, 80 and 35 ps on ``core_clk`` and 14, 10 and 8 ps on
the lane clocks at SS, TT and FF. The fast view takes the low end of the
top's ``core_clk`` slews (35.9 to 66.9 ps over the eight copies on run
C25), since its clock-to-output arcs do not follow the clock slew and a
copy with a faster edge launches earlier. A Liberty model holds one
clock-to-output arc an output, which the level above uses for setup and
hold alike. The slow and typical views take it from the late path. The
fast view, the hold corner's, takes it from the early path: a second
session writes the model from copies of the FF libraries whose pin
capacitance ranges end at their low value, and
``flow/views/early_outputs.py`` takes that model's clock-to-output arcs
into the first (run V2). The top's fast views in the hand-off are made
the same way.

``make view-agreement`` times the routed top on the views and flat, and
lists for every core-side partition pin the view's worst slack less the
flat worst slack (ps; positive is slack that the view reads over flat),
with clock reconvergence pessimism removal off in both sessions. On run
C27 (``runs/excerpts/view_agreement_c27.txt``) hold at FF from a
partition read -3.3 to +0.6 ps over flat on all 896 outputs, and setup at
SS -8.7 to -1.9 ps, within the +4.0 ps bar. On runs C23 and C26 setup at
SS had read up to +8.5 ps over flat on ``lut_read`` and ``bank_addr`` of
some partitions, where flat timing saw the partition's output buffer
drive its own wire to the pin and the top's net as one
(``runs/c24_signoff.rst``, section 5). Each output's buffer now stands
beside its pin (``flow/ttb_pair/output_buffers.tcl``), so that the wire
inside the partition is a stub. The table below is of run C16
(``runs/excerpts/view_agreement_c16.txt``), whose databases equal C17's:

====================  =====  ========================  =================
Path and check        Limit  FF                        SS
====================  =====  ========================  =================
partition to top,     +4.0   +8.5 (+5.9 to +19.0)      -6.4 (-11.0 to
setup                 at SS                            -3.6)
partition to top,     +4.0   +1.9 (-0.9 to +3.2)       +22.4 (+17.9 to
hold                  at FF                            +40.7)
top to partition,     none   +19.6 (+10.2 to +65.8)    +41.5 (+24.2 to
setup                                                  +107.5)
top to partition,     none   -1.2 (-38.0 to +7.9)      -16.1 (-66.1 to
hold                                                   +4.8)
====================  =====  ========================  =================

Medians, with the least and the most over the 896 outputs and 1,344
inputs. The views serve setup at SS and hold at FF, and there they read
at most 3.2 ps over flat from a partition. The rest comes from limits of
the Liberty model: the slow view's single arc is late, so hold at SS
reads about 22 ps over flat; the fast view's is early, so setup at FF
reads about 8.5 ps over; and the setup and hold arcs of the partition
inputs are nominal, without the 5% derate on the partition's own clock
and data paths, and characterized at an ideal input slew, so inputs
reached with a slow slew read up to 108 ps more setup and up to 66 ps
less hold through the view. Timing figures of the top that rest on the
partition's views are therefore estimates, and hold across the boundary
is judged by flat timing.

The Gray-bus report times the top flat in the same way at SS and FF. The
limits are 700 ps from the launch register's clock pin to the first
synchronizer stage and 150 ps of arrival spread for every bus. The figures
of run C17 (``make gray-bus``, ``runs/excerpts/gray_bus_c13.txt``, whose figures C17's equal) are
124.8 ps and 58.9 ps at SS and 64.2 ps and 33.9 ps at FF, all 32 buses met.
On the partition alone (run P14) the worst bus read
124.8 ps and 58.9 ps at SS and 64.2 ps and 33.9 ps at FF, and the flat
report on the test databases of run C2 gave the same worst figures for
every one of the 16 lanes.

8 Scan
======

Scan shift runs at 100 MHz on every clock pin with ``scan_en`` at 1, which
selects every scan flop's scan input and opens every clock gate. Each chain
stays within one clock domain, and no chain ends on a first synchronizer
stage. The chains are listed below.

==========  ==============================  ====================  ===========================
Chains      Path                            Clock                 Flops
==========  ==============================  ====================  ===========================
0 to 15     chain ``2p`` through the EM     ``lane_em<p>_clk``,   869 each (runs P14 and C2)
            lane of partition ``p``, and    ``lane_had<p>_clk``
            ``2p + 1`` through its
            hadronic lane
16 to 31    ``16 + 2p`` and ``17 + 2p``     ``core_clk``          737 each (runs P14 and C2)
            through partition ``p``'s
            core
32, 33      top core                        ``core_clk``          2,776 each (runs C13, C17)
34          ring                            ``ring_clk``          81 (runs C13, C17)
==========  ==============================  ====================  ===========================

Every chain starts at ``scan_in[n]`` and ends at ``scan_out[n]`` on the west
edge, with 40% of the 10 ns period (4 ns) budgeted on each side of the
block. In shift mode the worst setup slack was +383.6 ps in the partition
(run P14) and +298.3 ps in the top (run C17). Hold at FF was +5.9 ps and
+5.0 ps over both modes. A shift simulation through every chain of
the routed netlists passed on both runs (``make scan-check`` and ``make
top-scan-check``).

9 Configuration ring
====================

The ring runs through the chips of a crate. The controller sends one request
at a time and waits for its response before the next. A response with status
1 was refused because the core was in reset, and must be sent again. The
address map and registers are in section 8 of the block specification.

10 Limits of use
================

The figures above hold within the limits below.

* Paths that touch the SRAMs rest on their typical-only timing views with a
  10% derate, so the lookup read to the top register, the bank reads and
  every partition-to-SRAM path are estimates. So are power and IR drop,
  which rest on the assumed SRAM power of section 6.
* Sign-off's DRC drew 200 of the top's 1,000 windows of 10 um and 36 of the
  partition's 50 (runs C17 and P14). The rest are drawn by ``make
  drc-coverage``, which runs the same check with further seeds. It drew
  all 50 of the partition's windows (run C11, whose partition equals
  C17's), with stock markers only. At the top, sign-off's draw and seeds 1 to 10 on run C16's top (whose GDS equals C17's but for dates) drew 649 of the 1,000 windows, with stock markers only; 351 have not been drawn on this top (``runs/c17_signoff.rst``, section 6). Release 1.0's top had 789 drawn over 18 draws.
* The kit has no LVS deck. Sign-off's LVS traces the GDS's metal and vias to
  every cell pin and holds each cell's layout to its library's, with no
  device extracted. At the top the partition is traced to its pins and not
  inside, and the SRAMs are black boxes taken as their LEF pins.
  ``make top-lvs`` compares the top's GDS with its netlist independently,
  with the same black boxes.
* One set of RC rules serves the slow and the fast corner.
* In shift mode OpenSTA with the kit's Liberty views stops the clock at
  every clock gate, because the gate's clock arc holds a condition that
  ``scan_en`` at 1 makes false. The gated registers (the elastic buffer
  entries, 1,346 scan inputs in each partition) are then left
  unconstrained. Sign-off times them (+383.6 ps of setup in shift, run P14),
  and an integrator who times shift mode must remove that condition from
  the clock gate cells first.
* Equivalence of the final netlists was proved with ``scan_en`` at 0 only.
* Sign-off checks the structure of each clock-domain crossing, and the
  testbench its Gray coding and the stability of the held data.
* The crossing-number vote takes ``pair_ready`` and ``pair_crossing`` as the
  partitions drove them in partition cycle -7, so it needs the lanes of most
  partitions to have their header at the buffer head by partition cycle -8.
  Otherwise the chip can settle one crossing behind its lanes until the
  next resynchronization (section 5.2 of the block specification), so the
  release offset must leave that margin.
* Writing ``release_offset`` in traffic stops releases until 127 cycles
  after the last one and then resynchronizes, which costs at most one
  crossing.
