.. ===========================================================================
.. c14_signoff.rst
.. Run C14, one make signoff from a fresh clone
.. ===========================================================================

===================================================
Run C14: One ``make signoff`` From a Fresh Clone
===================================================

1 Set-up
========

``git clone`` of the repository at commit ``150513e`` into a new folder,
``build/`` a link to an empty folder, and ``make -j2 signoff
SIGNOFF_FLAGS=--record``, 12 threads per flow step, from 02:47 UTC to
06:02 UTC. Nothing in the checkout was edited during the run, and the
make was neither stopped nor started again. ``150513e`` differs from the
release commit ``7eadeb4`` of tag ``v1.0`` only in the README's naming of
that commit. Run C13 had been made at the same design, constraints and
flow (commits ``7981476`` and ``168bd29``), but in two parts.

On the make's results, each once its level's databases were complete:
``signoff run signoff/ttb_pair.toml --release -j 3`` (04:50 to 05:21,
beside the top's sign-off), ``signoff run signoff/ttb_top.toml --release
-j 4`` (05:23 to 06:20, beside the make's own checks) and ``make -j3
handoff`` (06:01 to 06:08). A DRC coverage run on C13's top (section 5,
3 jobs at low priority) and short probes ran beside the make throughout,
so its stage times are those of a shared machine.

2 Results
=========

==========================  ==========================================
Part                        Result
==========================  ==========================================
Partition sign-off          SIGNOFF PASS, 28 passed (17.5 min)
Partition scan check        pass
Partition ``--release``     SIGNOFF PASS, 29 passed, record 19 of 19
Top sign-off in the make    SIGNOFF PASS, 30 passed (35.3 min)
Top ``--release``           SIGNOFF PASS, 31 passed, record 19 of
                            19 (05:23 to 06:20)
Own checks in the make      all pass: ``flat-timing`` (its four
                            reports the same bytes as C13's),
                            ``gray-bus`` (32 of 32 buses at SS and
                            FF; the excerpt equal line for line to
                            ``runs/excerpts/gray_bus_c13.txt``
                            but for its heading),
                            ``targets`` (logs equal to C13's),
                            ``top-scan-check`` (35 chains, 5,633 scan
                            flops), ``top-lvs`` (28,346 cells, 24
                            macros; report equal but for its paths),
                            ``four-state``, ``model-check``,
                            ``gate-clock`` (19,649 gated rises)
Hand-off                    ``make -j3 handoff``, 06:01 to 06:08: all
                            18 views written and read back (LEF and
                            Liberty in OpenROAD, GDS in KLayout); the
                            eight timing sessions (both levels, func
                            and shift, SS and FF) agree with the
                            project's timing within 2 ps and the
                            reference offsets; the top's func setup at
                            SS +46.47 ps on the hand-off views
==========================  ==========================================

Every one of the sign-off reports' figures equals run C13's (116 at the
top, 107 in the partition), but the bench's simulation time: top setup
+45.8 ps at SS in func and +298.3 ps in shift, hold +7.2 ps at FF,
164.0 mW, 586,705 um of wire, 28,346 cells, 57.0% utilization; partition
setup +37.4 ps, hold +5.9 ps, 59.5% utilization.

3 Stage times and checksums
===========================

``scripts/stage_times.py`` on the build (minutes of each stage, the
first 8 hexadecimal digits of each database's sha1):

======================  =========  ==============================  ==========================
Stage                   Minutes    C14 checksum                    Against C13
======================  =========  ==============================  ==========================
Partition, 22 logs      21.2       ``faf33e5a`` (global place) to  equal at every stage
                                   ``63e62b84`` (fill)
Top synthesis           0.7        ``a7c53d01``                    equal
Top floorplan           1.1        ``d1401eca`` (grid)             equal
Top global place        7.7        ``041807f7`` (detail place)     equal
Top tree                7.3        ``b2e29894``                    equal
Top global route and    18.3       ``bfa26f3f``                    C13 ``e3542e36``: content
repair                                                             equal (below)
Top detailed route      21.2       ``8aaee82c``                    C13 ``253a152d``
Top fill and report     6.8        ``78da470d``                    C13 ``8d27e4c4``
Top ECO (not timed by   about 25   ``eco/6_final.odb``             final views equal (below)
the flow)
Top ECO report          4.4
Partition sign-off      17.5
Top sign-off            35.3
Own checks              43
======================  =========  ==============================  ==========================

Wall clock: partition 02:47 to 03:09; top from 03:09, tree done 03:26,
global route 03:45, detailed route 04:06, report 04:13, ECO 04:38, ECO
report 04:43; top sign-off to 05:19; own checks to 06:02. The whole
make took 3 h 15 min, and ended with status 0.

Where the top's databases differ
--------------------------------

From the global route on, C14's ``.odb`` files are not the same bytes as
C13's. The global route's database is 8 bytes longer, and the first
difference lies at byte 1,129,916: two consecutive lists of object
numbers, of 4 and 6 entries in C13 (``0x40f7`` to ``0x40fa``, ``0x40fb``
to ``0x4100``), hold 6 and 4 in C14. What those lists belong to was not
found (OpenROAD's Tcl has no command for the instance headers, the one
table tried). Dumps of both global-route databases are equal line for
line: every instance (name, master, place, orientation, status), every
net (name, type, rule, pins) with every guide (number, layer, box, flags,
in database order), every pin's preferred access points, every top pin's
shapes, and the block's properties. The detailed-route logs are equal
pass for pass (9,186, 1,393, 878, 28, 6 and 0 violations, the same wire
length and vias), and after the ECO the top's ``6_final.def``,
``6_final.v`` (base and ECO) and ``6_1_fill.sdc`` are the same bytes,
``6_final.spef`` differs only in its date line and ``6_final.gds`` only in
the date fields of its structure records. So the two runs built the same
top; the database files differ in an internal order that none of these
dumps shows, and why that order changed between the runs is not known.

4 Register trees' reserved tracks
=================================

Probe on C13's detailed-route database (``5_2_route.odb``; C14's top is
the same design, section 3): the 128 tree nets' M6 and M7 guides of the
first pass, the ones that got obstructions, add up to 7,396.8 um of
track (the 19 nets with the non-default rule counted twice). The routed
trees hold 5,103.3 um of M6 and M7 wire, 5,094.3 um (99.8%) of it inside
their own first-pass M6 and M7 guides; no tree net has more than 5 um of
M6 or M7 wire outside them. The reservation therefore covers the trees'
whole M6 and M7 demand; it holds 1.45 times as much track as they use,
the rule nets' second track and guide length beyond the routed wire. How
much of that surplus the other nets would have used was not measured.

5 DRC coverage at the top
=========================

``make drc-coverage DRC_LEVEL=ttb_top DRC_JOBS=3 DRC_MINUTES=170`` in
C13's checkout (whose top GDS equals C14's but for dates, section 3),
with the window locator of commit ``da4d4f0``, from 04:16 to 07:27
beside this run; it drew seeds 1 to 6 and stopped at its time limit.
Seeds 7 to 17 were drawn beside it with the command that the target runs
(``signoff run signoff/ttb_top.toml --only drc --seed N -j 3``, three or
four at a time), and ``make drc-coverage DRC_LEVEL=ttb_top
DRC_MINUTES=0`` then tabulated all 18 draws
(``runs/excerpts/drc_coverage_ttb_top_c13.txt``):

=========================  =======  ====  =======  ==============  ======
Draw                       Windows  New   Minutes  Stock markers   Status
=========================  =======  ====  =======  ==============  ======
Sign-off's own (C13)       200      200   21.9     81,102          pass
Seed 1                     200      101   33.3     76,547          pass
Seed 2                     200      73    34.4     76,566          pass
Seed 3                     200      50    35.0     76,670          pass
Seed 4                     200      47    35.5     78,153          pass
Seed 5                     200      34    34.8     76,320          pass
Seed 6                     200      33    35.9     78,691          pass
Seed 7                     200      36    37.3     77,909          pass
Seed 8                     200      24    36.2     78,164          pass
Seed 9                     200      30    37.8     78,766          pass
Seed 10                    200      24    34.3     77,779          pass
Seed 11                    200      18    35.4     79,868          pass
Seed 12                    200      19    34.8     76,437          pass
Seed 13                    200      20    35.3     78,685          pass
Seed 14                    200      21    33.1     78,170          pass
Seed 15                    200      23    34.0     77,959          pass
Seed 16                    200      20    35.7     79,333          pass
Seed 17                    200      16    34.6     78,969          pass
=========================  =======  ====  =======  ==============  ======

789 of the 1,000 windows have been drawn over 18 draws, every draw
passing with stock markers only (no rule outside the stock classes); 211
have not been drawn. The seeds do not draw the windows evenly: seed 1
brought 101 new windows where an even draw of 200 from 1,000 would have
brought 160, and seed 17 brought 16 where it would have brought 45. By
place (grid cells against the placed SRAMs and partitions of C14's top):
153 of the 155 windows that an SRAM's edge crosses were drawn, 43 of the
64 lying at least 90% over an SRAM (a black box in this check), 283 of
the 400 at least half inside a partition, and 310 of the 381 in the
top's own logic and channels. The partition's inside is covered by the
partition's own draws, all 50 of its windows (run C11, equal to C14's
partition); the top's wires over a partition are not. The 71 undrawn
windows of the top's logic and channels are the largest gap.

The first run of the locator on seed 1 stopped on ``window173.gds``,
which holds 1,545 shapes, 64 of them one tap cell 1.08 um beyond the
window; the locator's rule was changed from a share of the shapes to a
count against the runner-up (commit ``da4d4f0``), and it then located
the 200 windows of each draw apart (sign-off's own draw of C13's release
run is the same 200).
