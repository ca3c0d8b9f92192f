.. ===========================================================================
.. t_e3_eco.rst
.. Top runs E3 to E7: post-route ECO by rule on run R11, top sign-off
.. ===========================================================================

==================================================
Top Runs E3 to E7: Post-Route ECO by Rule on R11
==================================================

1 Setting
=========

Run R11 (``runs/t_r8_port_band.rst``) routed the top with no router
violation, but its sign-off left 29 pins over the 320 ps slew limit at SS,
hold at FF 8.3 ps short on 8 endpoints, and 61.8 ps of clock-pin slew at TT
on 2 ring clock pins (limit 60). Flat timing over the top and the
partitions gave a core_clk skew of 103.7 ps against 100. DRC and power had
not been run on R11; both pass on it (``signoff run --only drc`` and
``--only power``, 200 of 1,000 DRC windows, 163.81 mW), and the DRC row of
``signoff/pending`` was removed.

The ECO of run E2 had handed the routed design to the resizer, whose new
nets carry no wire (EST-0027): its hold buffers ended up driving long wires
and cost 330 ps of setup once routed. ``flow/ttb_top/eco.tcl`` now edits by
fixed rules, read from the causes below, and routes every signal net again
on the guides that the base run stored in its database.

2 Causes read on R11
====================

The slew misses are on nets from the placement's own repair buffers
(``place*``) or plain gates to sinks 100 to 140 um away, routed on M2 to M5,
read from R11's database and sign-off's SS extraction:

=======================  =============  =======================================  =========  ==========
Net                      Driver         Sinks                                    Half-per.  Slew, SS
=======================  =============  =======================================  =========  ==========
``net7834``              BUFx5          ``wd_in[33]`` of the lookup SRAMs of     114.0 um   714.7 ps
                                        pairs 3 and 7
``net8253``              BUFx3          ``g_pair[4].u_link/crossing[0]``         104.8 um   507.0 ps
``net6118``              BUFx3          ``_17939_/A``                            125.3 um   394.5 ps
``net8187``              BUFx3          3 gates at x = 377 um                    112.5 um   340.1 ps
=======================  =============  =======================================  =========  ==========

The hold misses are SRAM address and data pins and scan inputs, all with
over 650 ps of setup slack. The ring clock's two leaf buffers stand at x =
116.7 um, 114 um from their registers at the die's west edge. The core
clock reaches each partition pair through its column's stub buffer; at SS
the stubs' pins arrived at 301.7, 300.8, 292.6 and 288.0 ps (columns 0 to
3), and the partitions of columns 0 and 1 held the latest registers in flat
timing (458.0 and 456.4 ps).

3 Rules of the ECO
==================

==========================  ==================================================
Step                        Rule
==========================  ==================================================
Clock-pin slew              Register clock pins over 60 ps at the slow corner
                            (the check's 60 ps at TT read 1.12 times that at
                            SS on R11) get a BUFx12f at their centre, which
                            drives them alone. Run E4 raised the leaf buffer
                            one size instead.
Column balance              Each column's stub buffer takes the size, of
                            BUFx4f, BUFx5 and BUFx6f, that brings its two
                            partitions' clock pins closest to the earliest
                            column and never earlier.
Slew                        A net with sinks over 288 ps (320 less 10%) at any
                            corner gets one BUFx4f halfway between its driver
                            and those sinks, which then drives them.
Hold                        An endpoint under 8 ps at any corner (22 ps where
                            its worst path starts at a partition pin, from
                            run E7 on), with over 100 ps of setup, gets a
                            BUFx2 beside its own pin; up to three passes,
                            timed with placement estimates on the cut nets
                            and the extraction on the rest.
Legalisation                Unchanged cells locked; new and resized cells
                            placed by the detailed placer.
Routing                     Incremental global route for the changed nets;
                            every signal wire taken off and the design
                            routed again on the guides.
==========================  ==================================================

4 Runs
======

Each run started from R11's routed database, at 6 threads. E3 ran the rules
without the column balance and with the ring leaf buffers raised one size;
E4 added the column balance. E5 tried a hold margin of 16 ps on every
endpoint and was stopped after its hold step, which had placed 1,647
buffers. E6 put a clock buffer beside the ring registers in place of the
larger leaf buffer, and E7 added the partition margin of 22 ps after flat
timing on E4 (section 5). E3 and E6 ran through ``make top-eco``; E4, E5
and E7 ran the same script with the same settings in scratch work folders,
side by side with them, and E7's results were then installed in the flow's
``eco`` variant together with the stage's checksum.

=================================  ==============  ==============  ==============  ==============
Figure                             E3              E4              E6              E7
=================================  ==============  ==============  ==============  ==============
Clock buffers                      2 raised        2 raised        2 inserted      2 inserted
Column stubs changed               none            2 (BUFx5)       2 (BUFx5)       2 (BUFx5)
Slew buffers                       35              35              35              35
Hold buffers                       56              72              72              351
Nets changed                       178             214             215             773
Detailed route, first pass         10,031          9,716           9,802           9,953
Detailed route, end                0 violations    0 violations    0 violations    0 violations
Detailed route time                49.5 min        50.0 min        47.7 min        47.6 min
Flow report, worst setup           +6.2 ps         +1.8 ps         lost            +1.1 ps
Flow report, hold misses           1 (0.45 ps)     0               lost            0
Flow report, slew / cap misses     0 / 0           0 / 0           lost            0 / 0
=================================  ==============  ==============  ==============  ==============

E6 was lost after its detailed route, which ended clean: ``eco.tcl`` was
edited for E7 while E6 ran, and OpenROAD reads a script as it goes, so E6
stopped on a line of the new text (``invalid command name "e_args"``) before
it wrote its database. A script is now left alone while a run reads it.

E3's one hold miss in the flow's report was at
``g_pair[1].u_bank.u_bank/raddr_in[6]``; ``signoff run --only
slack,electrical`` on E3 passed both checks.

5 Sign-off of E4
================

``signoff run signoff/ttb_top.toml --only`` with every check but LVS (and
``record``) on E4 gave 27 checks passed and one failed, ``clocks``:

==============================  ==========================  ==========================
Check                           R11                         E4
==============================  ==========================  ==========================
electrical, slew at SS          29 pins, worst 714.7 ps     none over
slack, setup at SS              +10.8 ps func (an output), +72.5 ps func (registers),
                                +294.2 shift                +294.2 shift
slack, hold at FF               -8.3 ps, 8 endpoints        +2.4 ps
clocks, clock-pin slew at TT    61.8 ps on 2 pins           65.4 ps on 8 pins
drc                             pass (200 of 1,000 windows) pass (200 of 1,000 windows)
power, IR drop                  163.81 mW; 1.21%/1.22%      163.81 mW; pass
mutants                         not run on R11              29 of 30, 19 of 20
==============================  ==========================  ==========================

The larger leaf buffer did not help: the ring registers' pins end 114 um of
wire from it, and after routing again eight of them read 63 to 65.4 ps at
TT. E6 and E7 put a buffer beside them instead.

``make flat-timing`` on P14 and E4 (func, SS) met every target: core_clk
insertion 449.3 ps (590) and skew 94.6 ps (100), lanes within 230.6 ps and
46.2 ps, boundary setup +28.3 ps and hold +33.0 ps. At FF the
partition-to-top hold missed by 6.4 ps (``u_pair1/towers.bank_data[26]`` to
``g_pair[1].u_bank.u_bank/wdata_in[26]``), a path that the top's own
timing, through the partition's view, read at +7.5 ps with the flow's
extraction. The column balance moved the partitions of columns 0 and 1
about 10 ps earlier, which such paths lose. In the top's view at FF, 237
endpoints fed from a partition had under 20 ps of hold; E7 gives them a
margin of 22 ps. The shift-mode sessions on E4 were stopped for the E7 run.

6 Sign-off of E7
================

``signoff run signoff/ttb_top.toml -j 10 --only`` with every check but
LVS, bench, coverage and mutants (the last three read no layout and passed
on the same RTL in the run on E4) gave the results listed below
(excerpt in ``runs/excerpts/ttb_top_signoff.txt``).

==============================  ==========================  ==========================
Check                           E4                          E7
==============================  ==========================  ==========================
electrical, slew at SS          none over                   none over
slack, setup at SS, func        +72.5 ps (registers)        +11.5 ps (scan_out port),
                                                            +70.9 ps (registers)
slack, setup at SS, shift       +294.2 ps                   +294.2 ps
slack, hold at FF               +2.4 ps                     +2.4 ps
clocks                          65.4 ps on 8 pins at TT     pass
drc                             pass (200 of 1,000 windows) pass (200 of 1,000 windows)
ir                              pass                        1.21% VDD, 1.23% VSS
power                           163.81 mW                   pass
other checks run                pass                        pass
==============================  ==========================  ==========================

The project's own checks on P14 and E7 all pass:

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
``make flat-timing``, func at SS       core_clk 449.3 ps insertion, 95.5 ps skew;
                                       lanes 230.6 ps, 46.2 ps; boundary setup
                                       +26.6 ps, hold +46.7 ps
``make flat-timing``, func at FF       boundary hold +5.3 ps (``u_pair7`` to
                                       ``g_pair[7].u_bank.u_bank/wdata_in[45]``),
                                       +20.0 ps top to partition
``make flat-timing``, shift at SS, FF  every boundary path met
``make top-lvs``                       pass: 27,405 cells, 24 macros, 30,339 nets
``make top-scan-check``                512 bits through each of 35 chains
``make targets``                       every target met (6.4% SLVT)
``make -j2 handoff``                   18 files, both levels
=====================================  ==============================================

The run's verdict is SIGNOFF FAIL on one check, ``goals``, which judges
the bench's figures (cycles per crossing and release to bank) and errors
when the run leaves the bench out; it passed in the run on E4. LVS was
not in the run.

The four flat-timing sessions ran side by side with the sign-off run,
outside ``make flat-timing`` but with its commands. LVS is the one check
that has not run on the top: the ``tool:`` row in ``signoff/pending``
stands.

7 LVS and the whole sign-off of E7
==================================

``signoff run --only lvs`` on E7, alone on the machine, passed in 249 s
(7 of 7 items) with under 7 GB of memory, where on run R6 the same check
had been killed at 47 to 49 GB. The ``tool:`` row was removed from
``signoff/pending``, which is now empty, and the whole sign-off ran:

    signoff run signoff/ttb_top.toml -j 14 --record

It passed every check (excerpt, lines cut at 110 characters; the whole
output is in ``runs/excerpts/ttb_top_signoff.txt``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  crossings    8 of 8 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  electrical   13 of 13 items passed, 202 s
    PASS  slack        36 of 36 items passed, 203 s
    PASS  bench        27 of 27 items passed, 206 s
    PASS  corners      11 of 11 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  macros       15 of 15 items passed, 298 s
    PASS  gatesim      14 of 14 items passed, 314 s
    PASS  power        20 of 20 items passed, 356 s
    PASS  rtl          7 of 7 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  routing      6 of 6 items passed, 577 s
    PASS  ir           2 of 2 items passed, 678 s
    PASS  exceptions   3 of 3 items passed, 740 s
    PASS  clocks       16 of 16 items passed, 741 s
    PASS  constrained  19 of 19 items passed, 741 s
    PASS  sdc          39 of 39 items passed, 743 s
    PASS  mutants      2 of 2 items passed, 946 s
    PASS  drc          3 of 3 items passed, 1092 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ttb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures were written to ``runs/signoff.csv``.

8 Rebuild of the stage
======================

With the stage's checksum removed, ``make top-eco NUM_CORES=6`` built E7
again from R11 in the flow's own work folder. The router's passes gave the
same counts (9,953, 1,462, 986, 65, 13, 2, 2, 0), and ``6_final.v`` and
``6_final.def`` are identical to E7's; ``6_final.spef`` differs only in its
``*DATE`` line and ``6_final.gds`` in 1,416 bytes of time stamps.
