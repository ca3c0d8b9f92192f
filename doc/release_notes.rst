.. ===========================================================================
.. release_notes.rst
.. Release notes of the Foyer-TTB block
.. ===========================================================================

=======================
Foyer-TTB Release Notes
=======================

1 Release 1.1
=============

1.1 Contents
------------

Release 1.1, the annotated tag `v1.1`, hands off the same RTL, constraints and partition as 1.0
with a new partition fast view and the top built on it. Its release run
is C17 (``runs/c17_signoff.rst``): one ``make -j2 signoff
SIGNOFF_FLAGS=--record`` from a fresh clone at commit ``0f4fcdf``, with
``signoff run --release`` at both levels, ``make view-agreement`` and
``make handoff`` on its results. Against 1.0:

* The fast timing views of both levels take their clock-to-output arcs
  from the early path (``flow/views/abstract.tcl`` with ``VIEWS_ARCS =
  early`` and ``flow/views/early_outputs.py``; run V2). The partition's
  fast view reads hold from a partition at most 3.2 ps over flat timing
  at FF on every one of its 896 outputs (1.0's: up to 20.7 ps).
* The top is built again from its tree step on that view: setup +47.7 ps at SS, hold +5.0 ps at FF, 29,043 cells (1.0: +45.8 ps, +7.2 ps, 28,346 cells).
* ``make view-agreement`` compares the partition's views with flat
  timing pin by pin and is one of ``make signoff``'s own checks after
  the release run (the release run ran it after its make).
* ``scripts/stage_times.py`` reads the log of the fast view's early
  session as an untimed script (run C16 failed on it).

1.2 Results
-----------

==================================  ==============  ====================================
Target                              Limit           Release run C17
==================================  ==============  ====================================
Partition sign-off                  SIGNOFF PASS    SIGNOFF PASS, 28 checks; with ``--release`` 29 checks, record 19 of 19
Top sign-off                        SIGNOFF PASS    SIGNOFF PASS, 30 checks; with
                                                    ``--release`` 31 checks,
                                                    record 19 of 19
Project's own checks                pass            pass, all nine, and view agreement
Setup, SS, func (partition, top)    0 ps or more    +37.4 ps, +47.7 ps
Hold, FF (partition, top)           0 ps or more    +5.9 ps, +5.0 ps
``core_clk`` insertion, skew, SS    590 ps, 100 ps  432.5 ps, 85.8 ps (flat)
Lane clock insertion, skew, SS      350 ps, 80 ps   230.5 ps, 46.2 ps (flat)
Gray buses, delay and spread,       700 ps, 150 ps  124.8 ps, 58.9 ps (SS);
SS and FF, all 16 lanes                             64.2 ps, 33.9 ps (FF)
Static IR drop (partition, top)     1.0%, 1.5%      0.40%, 1.21%
Partition view against flat, hold   a few ps        +3.2 ps at most over flat
at FF from a partition
DRC windows drawn at the top        1,000           200 (sign-off's draw); 649 over 11 draws
Hand-off views read back            every view      18 of 18
Hand-off timing against sign-off    within 2 ps     8 of 8 sessions, within 2 ps
                                                    and the reference offsets
==================================  ==============  ====================================

1.3 Limits and known misses
---------------------------

The limits of 1.0 (section 2.3) stand. Its known misses (section 2.4)
stand but for these changes:

* Hold margins: +5.0 ps at FF in the top's own timing and over the whole
  chip in flat timing (the top's corner-turn address register to a
  bank's address pin), +5.9 ps in the partition, +17.1 ps from a
  partition to an SRAM data pin. The post-route ECO keeps its 22 ps hold
  margin for endpoints reached from a partition, sized for 1.0's view.
* The views' residues that a Liberty model with one arc an output
  leaves: hold at SS from a partition reads 22.4 ps over flat (median),
  setup at FF 8.5 ps over, and the check arcs into a partition are
  nominal (integration notes, section 7).
* Sign-off's DRC drew 200 of the top's 1,000 windows; ``make drc-coverage`` has drawn 649 of them on this top over 11 draws, with stock markers only, and 351 have not been drawn.
* Release 1.0's top DRC coverage (789 of 1,000 windows) was drawn on
  1.0's top and does not carry over to this one.

2 Release 1.0
=============

2.1 Contents
------------

Release 1.0 is the first hand-off of Foyer-TTB to chip integration. Its
release run is C13 (``runs/c13_signoff.rst``): ``make -j2 signoff`` from an
empty build folder, started at commit ``7981476``, whose top was routed
again from its global route at commit ``168bd29`` after a fault in a new
hook was found and fixed during the run, and whose top was signed off a
second time at commit ``efeffb1`` once the pending row that no longer
failed was removed. Its views are written from that run's databases by
``make handoff``. Run C14 (``runs/c14_signoff.rst``), one ``make -j2
signoff`` from a fresh clone at commit ``150513e`` (the release commit
but for the README's naming of it), built the same top and partition:
its final DEF, netlists, SPEF and GDS are the same bytes as C13's but for
dates, every sign-off figure but the simulation time is equal, both
levels gave SIGNOFF PASS in the make and with ``--release``, and it is
the run of record. The release contains the items listed below.

==================================  ==================================================
Item                                Where
==================================  ==================================================
RTL, reference model, testbench     ``rtl/``, ``model/``, ``tb/``
Constraints, both modes             ``constraints/``
Flow scripts, both levels           ``flow/``, ``Makefile``
Sign-off configurations             ``signoff/``
Hand-off views, both levels         ``build/handoff/`` after ``make handoff``: GDS,
                                    LEF, Liberty at slow, typical and fast, routed
                                    netlist, SPEF, SDC for ``func`` and ``shift``
Gray-bus report, SS and FF          ``build/checks/`` after ``make gray-bus``
Specification and integration       ``doc/``
notes
Run records                         ``runs/``
==================================  ==================================================

2.2 Results
-----------

The figures of the release run are listed below against the
specification's limits.

==================================  ==============  ====================================
Target                              Limit           Release run
==================================  ==============  ====================================
Partition sign-off                  SIGNOFF PASS    SIGNOFF PASS, 28 checks; with
                                                    ``--release`` 29 checks
Top sign-off                        SIGNOFF PASS    SIGNOFF PASS, 30 checks; with
                                                    ``--release`` 31 checks,
                                                    record 19 of 19
Project's own checks                pass            pass, all nine
Setup, SS, func (partition, top)    0 ps or more    +37.4 ps, +45.8 ps
Hold, FF (partition, top)           0 ps or more    +5.9 ps, +7.2 ps
``core_clk`` insertion, skew, SS    590 ps, 100 ps  444.3 ps, 89.0 ps (flat)
Lane clock insertion, skew, SS      350 ps, 80 ps   230.5 ps, 46.2 ps (flat)
Gray buses, delay and spread,       700 ps, 150 ps  124.8 ps, 58.9 ps (SS);
SS and FF, all 16 lanes                             64.2 ps, 33.9 ps (FF)
Static IR drop (partition, top)     1.0%, 1.5%      0.40%, 1.21%
DRC windows drawn at the top        1,000           200 (sign-off's draw); 789
                                                    over 18 draws since
Hand-off views read back            every view      18 of 18
Hand-off timing against sign-off    within 2 ps     8 of 8 sessions, within 2 ps
                                                    and the reference offsets
==================================  ==============  ====================================

2.3 Limits
----------

The figures of this release rest on the models and methods below, as the
integration notes state in full.

* The SRAMs have typical timing views only, derated by 10%. Every path that
  touches an SRAM, and the power and IR figures, which assume 4 mW for each
  lookup and 2.5 mW for each bank, are estimates.
* One set of RC rules serves the slow and the fast corner.
* The kit has no LVS deck. LVS traces metal and vias to the cells' pins and
  extracts no device, and the SRAMs are black boxes.
* Sign-off's DRC draws a fifth of the top's windows. The other windows are
  covered only as far as ``make drc-coverage`` reached on the release run.
* The top was signed off on the partition's timing views. Flat timing is the
  project's own check.

2.4 Known misses
----------------

The items below are known and not fixed in this release.

* The release run C13 is not one uninterrupted ``make signoff`` (section
  2.1). Run C14, one make from a fresh clone, has since built the same
  views (section 2.1) and was its run of record. Its top's database files
  differ from C13's from the global route on, in an internal order that
  dumps of the design do not show; the cause was not found
  (``runs/c14_signoff.rst``, section 3).
* Hold margins are thin: +7.2 ps at FF in the top's own timing, +5.9 ps
  over the whole chip (inside a partition) and +8.9 ps from a partition
  to an SRAM data pin in flat timing. The partition's view reads hold from
  a partition about 9 ps more than flat timing at FF (run V1), which the
  post-route ECO covers with a larger margin rather than by reading flat
  timing. Whole-chip setup in flat timing is +6.6 ps at SS, from the port
  ``scan_in[22]`` to a partition's scan input in func mode.
* Mutants that survive the bench: survivors 12 and 104 of the top's draw
  (29 of 30 and 19 of 20 caught) and, at a release, survivors 10, 19 and
  90 of the partition's. Survivors 12 and 10 store the same word half a
  lane cycle early and show at no port (``make gate-clock`` catches them),
  survivor 104 needs a reset shorter than the specification allows, and 19
  and 90 are caught by the partition's own bench, which a release does not
  count.
* Bits 2, 5, 6 and 7 of the partition status word (lock at the release and
  buffer overflow) reach no top port; the user reads them in each
  partition's ``lane_state`` register.
* The bench checks the exact outcome of every lane reset, but each reset
  lane runs a quarter cycle off the core edges, so phases at which a
  synchronizer decides by a hair are not tested for an exact outcome.
* Sign-off's DRC drew 200 of the top's 1,000 windows. ``make
  drc-coverage`` has drawn all 50 of the partition's; at the top it
  stopped at the release, since its window locator placed two of
  sign-off's 200 windows in one grid cell. With the locator rewritten
  after the tag (commit ``da4d4f0``, a script of the project's, not the
  design), it drew 789 of the top's 1,000 windows over 18 draws, with
  stock markers only; 211 have not been drawn on that top.
* No check of the release run failed, and ``signoff/pending`` lists
  nothing.
