.. ===========================================================================
.. c17_signoff.rst
.. Runs C16 and C17, make signoff on fast views with early arcs
.. ===========================================================================

==================================================================
Runs C16 and C17: ``make signoff`` on Fast Views With Early Arcs
==================================================================

1 Set-up
========

Both runs are one ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a new
``git clone`` with ``build/`` a link to an empty folder, 12 threads per
flow step, with nothing in the checkout edited while the make ran.

- C15, at ``2f9e420`` (the first commit whose fast views take their
  clock-to-output arcs from the early path, run V2), started at 09:02 UTC
  and was stopped in the partition's detailed route when the machine was
  replaced; its build folder was lost with it, and so were four top DRC
  draws (seeds 18 to 21 on C13's top) running beside it.
- C16, at ``2f9e420``, from 09:22 to 12:26 UTC (3 h 4 min), status 2.
- C17, at ``0f4fcdf``, from 12:00 UTC. ``0f4fcdf`` differs from
  ``2f9e420`` in ``scripts/stage_times.py`` (section 2), in
  ``make view-agreement`` and its scripts, which the make does not run,
  and in the run table; no input of either level's flow changed.

C17 ran from 12:00 to 15:08 UTC (3 h 7 min) and ended with status 0.
Wall clock: partition to 12:22, its sign-off to 12:40; top tree done
12:39, global route 13:00, detailed route 13:18, report 13:23, ECO 13:47,
ECO report 13:52, sign-off to 14:26; own checks to 15:08. Stage times
(``scripts/stage_times.py``): partition flow 21.2 min, top flow
59.8 min and ECO report 4.6 min (the ECO itself is not timed by the
flow, about 24 min), partition sign-off 17.0 min, top sign-off 34.4 min.
C16 beside it (section 2) and top DRC draws at low priority (section 6)
shared the machine. On C17's results: ``signoff run
signoff/ttb_pair.toml --release -j 3`` (12:43 to 13:07), ``signoff run
signoff/ttb_top.toml --release -j 8`` (14:49 to 15:25), ``make
view-agreement`` and ``make -j3 handoff`` (from 15:11), in checkouts at
``0f4fcdf`` (the hand-off) and ``ad83b3e`` (view agreement, whose
scripts then held the fix of section 5).

2 C16: a sign-off of the partition failed on the project's own script
======================================================================

C16's partition sign-off failed one item, ``faults`` (error): its fault
``stage_log_cut`` first runs the command it plants a fault for,
``scripts/stage_times.py build ttb_pair``, on the clean build, and that
command stopped on ``views_fast_early.log``, the log of the session that
writes the fast view's early model (new in ``2f9e420``): the script knew
the view sessions' logs by name and read any other log as a flow stage
that must end with ORFS's summary line. Every other check of the
partition passed, and so did its scan check. The top's sign-off then
failed only ``levels``, since the partition's report said FAIL; its other
29 checks passed, and all eight own checks passed.

``0f4fcdf`` lists ``views_fast_early`` with the other view sessions'
logs as untimed. The fault still fails the script with its cut log
(checked by hand on a copy of C16's partition logs with
``tests/cases/faults/log_cut.py``: ``STAGE TIMES FAIL: 1 error``).

The partition's databases equal C14's at every stage (global place
``faf33e5a`` to fill ``63e62b84``), as do the top's synthesis
(``a7c53d01``), floorplan (``d1401eca``) and placement (``041807f7``);
the top's tree (``2bc8c076``) and every later stage differ from C14's,
since the tree step reads the partition's fast view.

3 Results
=========

==========================  ==========================================
Part                        Result
==========================  ==========================================
Partition sign-off          SIGNOFF PASS, 28 passed, faults 7 of 7
Partition scan check        pass
Partition ``--release``     SIGNOFF PASS, 29 passed, record 19 of 19
Top sign-off in the make    SIGNOFF PASS, 30 passed
Top ``--release``           SIGNOFF PASS, 31 passed, record 19 of
                            19 (14:49 to 15:25)
Own checks in the make      all pass: ``flat-timing``, ``gray-bus``
                            (32 of 32 buses at SS and FF, the excerpt
                            equal to ``runs/excerpts/gray_bus_c13.txt``
                            but for its heading), ``targets``,
                            ``top-scan-check`` (35 chains, 5,633 scan
                            flops), ``top-lvs`` (29,043 cells, 24
                            macros), ``four-state``, ``model-check``,
                            ``gate-clock`` (19,649 gated rises)
View agreement              ``make view-agreement`` on C17: pass, its
                            table the same as on C16 (section 5)
Hand-off                    ``make -j3 handoff``, 15:11 to 15:19: all
                            18 views written and read back; the eight
                            timing sessions agree with the project's
                            timing within 2 ps and the reference
                            offsets; the top's func setup at SS
                            +47.01 ps on the hand-off views (+47.73 ps
                            in the project's session), hold +5.02 ps
==========================  ==========================================

Every sign-off figure of C17 equals C16's but the bench's simulation
time, and so do the four flat-timing reports and the Gray-bus excerpt.
Checksums (``scripts/stage_times.py``): every stage of both levels
equals C16's but the top's global-route database (C16 ``0243b615``,
C17 ``13284ba5``); the detailed route, the ECO's database, the final
DEF, netlists and ``6_1_fill.sdc`` are the same bytes, the SPEF differs
only in its date line and the GDS only in dates. So the global route
again wrote one file that differs from a repeat of itself while every
later stage is equal, as between C13 and C14.

4 The top on the new fast view
==============================

Figures of C16's top sign-off against C14's (C17's are the same, bar the bench's simulation time):

==========================  ================  ================
Figure                      C14               C16
==========================  ================  ================
Setup, SS, func             +45.8 ps          +47.7 ps
Setup, SS, shift            +298.3 ps         +298.3 ps
Hold, FF                    +7.2 ps           +5.0 ps
Cells placed                28,346            29,043
Cell area                   4,307.5 um2       4,356.6 um2
Wire                        586,705 um        584,533 um
Power                       164.0 mW          164.0 mW
Static IR drop, VDD         1.21%             1.21%
Clock-pin slew, TT          53.7 ps           55.1 ps
==========================  ================  ================

The worst hold path at FF is the top's own, from the corner turn's read
address register ``u_corner_turn.read_addr[12]`` to a bank's address pin
``g_pair[1].u_bank.u_bank/raddr_in[5]`` (+5.0 ps); the next are two more
corner-turn address bits (+5.4 and +5.6 ps) and the crossbar's word pipe
(+6.4 ps). None is launched in a partition. The tree step inserted 1,271
hold buffers (1,140 endpoints), the global-route repair 606, the ECO 292
(C13's ECO: 336). The fast view now reads about 9 ps less hold for paths
from a partition than C14's, and the ECO keeps its 22 ps hold margin on
those endpoints; how the 697 more cells divide between that margin and
the view was not measured.

Flat timing (``make flat-timing``): core clock insertion 432.5 ps and
skew 85.8 ps at SS (C14 444.3 ps and 89.0 ps), lane clocks 230.5 ps and
46.2 ps at most; whole-chip setup +19.2 ps at SS (``scan_in[30]`` to a
partition's scan input, func; C14 +6.6 ps), whole-chip hold +5.0 ps at FF
(the top's corner-turn path above). Hold from a partition to the top is
+17.1 ps flat at FF (``u_pair1`` bank data into its SRAM; C14 +8.9 ps),
into a partition +23.7 ps. Gray buses: 32 of 32 met, worst 124.8 ps and
58.9 ps at SS, 64.2 ps and 33.9 ps at FF (equal to C13's). Targets: SLVT
share 6.0% of 29,043 top cells, outline 2.50:1, channels 2.16 um, 16 of
16 SRAM pins over their own SRAM. Top scan: 5,633 scan flops on 35
chains, shift pass. Top LVS pass (31,977 nets matched).

5 View agreement
================

``make view-agreement`` times the top twice at each of SS and FF in func
mode, once on the partition's views and once flat with the partition's
routed netlist and parasitics, and compares the worst slack at every
core-side partition pin (``runs/excerpts/view_agreement_c16.txt``):

====================  =====  ======  ================  ======  ======  ======
Path                  Check  Corner  Median (5%, 95%)  Min     Max     Bar
====================  =====  ======  ================  ======  ======  ======
partition to top      hold   FF      +1.9 (+0.4,       -0.9    +3.2    +4.0
                                     +2.7)
partition to top      setup  SS      -6.4 (-9.8,       -11.0   -3.6    +4.0
                                     -4.7)
partition to top      hold   SS      +22.4             +17.9   +40.7   none
partition to top      setup  FF      +8.5              +5.9    +19.0   none
top to partition      hold   FF      -1.2              -38.0   +7.9    none
top to partition      setup  SS      +41.5             +24.2   +107.5  none
====================  =====  ======  ================  ======  ======  ======

The check passes: on every one of the 896 partition outputs the fast
view reads at most 3.2 ps more hold than flat (C14's view: up to
20.7 ps, run V2), and the slow view reads less setup than flat. Its
first run on C16 failed six lookup-address pins by 4.5 to 5.7 ps of
setup at SS. Reading one of them (``u_pair2/lut_addr[2]``) showed the
cause in the check, not in the view: OpenSTA's slack at a pin in the
flat session held only part of the clock reconvergence credit of the
worst path through it (pin 655.59 ps, path 665.99 ps), while in the
view's session pin and path agreed (661.21 ps). With reconvergence
pessimism removal off in both sessions pin and path agree in both
(view 634.65 ps, flat 639.43 ps: the view 4.8 ps under flat), and the
check runs so since ``cd100d8``. It then leaves out the credit of a
clock path that is shared inside a partition, which flat timing has and
the view cannot.

The rows without a bar are the model's limits, as in runs V1 and V2:
the slow view's arcs are late ones, so hold at SS from a partition reads
about 22 ps over flat; the fast view's arcs are early ones, so setup at
FF reads about 8.5 ps over flat; the input check arcs are nominal and
characterized at an ideal slew.

6 DRC coverage of the new top
=============================

``signoff run signoff/ttb_top.toml --only drc --seed N -j 3`` (the
command that ``make drc-coverage`` runs) drew seeds 1 to 10 on C16's top,
at low priority beside C17, from 12:03 to about 14:45 UTC, four at a time;
draws 11 to 14 were stopped unfinished to free the machine for C17's
``--release`` run. ``make drc-coverage DRC_LEVEL=ttb_top DRC_MINUTES=0``
then tabulated them with C16's own sign-off draw
(``runs/excerpts/drc_coverage_ttb_top.txt``):

=========================  =======  ====  =======  ==============  ======
Draw                       Windows  New   Minutes  Stock markers   Status
=========================  =======  ====  =======  ==============  ======
Sign-off's own (C16)       200      200   20.2     81,333          pass
Seed 1                     200      102   39.3     76,414          pass
Seed 2                     200      69    40.5     77,288          pass
Seed 3                     200      47    43.9     76,980          pass
Seed 4                     200      47    43.6     78,008          pass
Seed 5                     200      34    54.6     76,029          pass
Seed 6                     200      33    55.7     78,627          pass
Seed 7                     200      38    49.8     77,749          pass
Seed 8                     200      25    48.3     78,379          pass
Seed 9                     200      30    42.5     78,964          pass
Seed 10                    200      24    40.9     78,036          pass
=========================  =======  ====  =======  ==============  ======

649 of the 1,000 windows have been drawn on this top, every draw with
stock markers only; 351 have not. C16's GDS equals C17's but for dates
(section 3), so the draws stand for C17's top. Where the undrawn windows
lie was not tabulated. The 789 windows drawn on C13's top (run C14,
section 5) were drawn on another layout and are not counted here.

7 Not checked
=============

- The ECO's 22 ps hold margin for endpoints reached from a partition
  was sized for C14's view; with the view's residue now 3.2 ps at most
  it could be lower, which was not tried.
- The typical view and shift mode were not compared with flat timing.
