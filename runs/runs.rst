.. ===========================================================================
.. runs.rst
.. Table of flow and bench runs
.. ===========================================================================

==========
Run Table
==========

1 Flow runs
===========

The flow runs are listed below. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the specification's uncertainty. Before the clock tree
the clocks are ideal and parasitics are estimated from placement, so those
figures are estimates. Top runs T1 to T6 rest on an early partition view made
from the partition's placement, so their boundary paths are estimates too.

======  =========  ==============================  =========  =========  ===========  ===========  =========  ============  ==========================
Run     Level      Stage reached                   WNS (ps)   TNS (ps)   Hold (ps)    GP overflow  DRC        Area (um2)    Record
======  =========  ==============================  =========  =========  ===========  ===========  =========  ============  ==========================
P1      partition  placement, depth 12             -4.0       -4.0       -4.7         0.19         not run    1,906 synth   
P2      partition  placement, depth 16             -25.0      -182.8     -4.6         0.19         not run    2,070 synth   ``p03_outline.rst``
P3      partition  placement, outline re-derived   -20.9      -676.8     -4.7         0.19         not run    2,070 synth   ``p03_outline.rst``
P4a-c   partition  placement, synthesis settings   -4.2 to    -32.4      -4.7         not run      not run    2,043 to      ``p04_synthesis.rst``
                                                   +19.5      to 0                                            2,148 synth
P5      partition  placement                       +19.5      0          -4.5         0.19         not run    2,043 synth   ``p04_synthesis.rst``
P10     partition  routed, GDS, full sign-off      +47.7      0          +8.5 (FF)    0            0          2,486 placed  ``p10_routed.rst``
P11     partition  P10 database, full sign-off     +47.7      0          +8.5 (FF)    0            0          2,486 placed  ``p10_routed.rst``
P12     partition  lane inputs at the pin, GDS     +46.5      0          +5.7 (FF)    0            0          2,526 placed  ``p12_lane_pin.rst``
P13     partition  P12 on shared scan hooks        +43.3      0          +7.7 (FF)    0            0          2,528 placed  ``p12_lane_pin.rst``
P14     partition  P13 after the RTL change of     +37.4      0          +5.9 (FF)    0            0          2,539 placed  ``t_r8_port_band.rst``
                   section 9.3, GDS, sign-off
T3      top        placement                       -367       -4,004     -622         0            not run    3,335 cells   ``t05_register_merge.rst``
T5      top        placement, real SDC             -363       -8,173     -633         0            not run    3,381 cells   ``t05_register_merge.rst``
T6      top        placement, pair_link kept       -202       -2,016     -633         0            not run    3,459 cells   ``t05_register_merge.rst``
R2      top        CTS on routed partition views   +29        0          -80.6 (FF)   not run      not run    3,464 placed  ``t_r2_cts.rst``
R3      top        global route, failed            not run    not run    not run      GRT-0228     not run    not run       ``t_r2_cts.rst``
R4      top        global route                    not run    not run    not run      0            not run    not run       ``t_r2_cts.rst``
R5      top        routed on P12 views, GDS        +33.2      not run    -13.4 (FF)   0            0 router   54,548 total  ``t_r5_routed.rst``
R6      top        routed on P13 views, GDS        -99.0      -582.7     -54.1 (FF)   0            0 router   54,563 total  ``t_r5_routed.rst``
E1      top        post-route ECO on R5, failed    not run    not run    not run      not run      504,000+   not run       ``t_r5_routed.rst``
R7      top        R6 with repair after global     not run    not run    not run      0            not run    not run       ``t_r5_routed.rst``
                   route, DPL-0036
R8      top        port band, stopped in global    not run    not run    not run      1,451 after  not run    not run       ``t_r8_port_band.rst``
                   route (trunk rule overflow)                                         86 passes
R9      top        trunk rule at minimum width,    not run    not run    not run      1,866 after  not run    not run       ``t_r8_port_band.rst``
                   stopped in global route                                             64 passes
R10     top        taps without the rule, stopped  not run    not run    not run      not          not run    not run       ``t_r8_port_band.rst``
                   in global route                                                     converged
E2      top        post-route ECO on R6, every     -321.6     -601.5     0 misses     not run      0 router   not run       ``t_r8_port_band.rst``
                   net routed again                                                                 (FF)
R11     top        port band, repair on routes,    +10.8      0          -8.3 (FF)    0            0 router   27,017 cells  ``t_r8_port_band.rst``
                   GDS, sign-off but DRC, IR, LVS
E3      top        post-route ECO by rule on R11   +18.1      0          +1.7 (FF)    0            0 router   not run       ``t_e3_eco.rst``
E4      top        E3 with column balance, all     +72.5      0          +2.4 (FF)    0            0 router   27,124 cells  ``t_e3_eco.rst``
                   sign-off but LVS (registers)
E5      top        hold margin 16 ps, stopped      not run    not run    not run      not run      not run    not run       ``t_e3_eco.rst``
E6      top        ring clock buffer, lost after   not run    not run    not run      0            0 router   not run       ``t_e3_eco.rst``
                   routing
E7      top        E6 with partition hold margin,  +11.5      0          +2.4 (FF)    0            0 router   27,405 cells  ``t_e3_eco.rst``
                   SIGNOFF PASS, every check
C1      both       clean rebuild of P14 and R11    as P14,    as P14,    as P14,      0            0 router   as P14,       ``c1_rebuild.rst``
                   from a fresh clone, same        R11        R11        R11                                  R11
                   database at every stage
G1      top        R11 placement, keep-out around  +21.6      0          -21.8 (FF)   0, no        0 router   36,983 inst.  ``c1_rebuild.rst``
                   the trunk buffers, routed                                          GRT-0273
C2      both       clean rebuild from a fresh      as P14     as P14     as P14       0            0 router   as P14        ``c1_rebuild.rst``
                   clone; partition sign-off       (top: R11  (top: not  (top: R11    (top: 0)     (top: 0
                   PASS; top routed on R11's       at GRT)    run)       at GRT)                   router)
                   passes, ECO not run
V1      partition  timing views of C2's partition  not run    not run    view less    not run      not run    not run       ``v1_partition_view.rst``
                   without output load, with       (views)    (views)    flat +9.1
                   clock slews; against flat                             (FF)
K1      top        G1 repeated with hold paths     -1.9       not run    -27.4 (FF)   0, no        not run    not run       ``k1_keepout_hold.rst``
                   read, global route              (GRT)                   (GRT)        GRT-0273
K3      top        K1 with M8 open to routing,     +20.5      not run    +8.0 (FF)    0, no        not run    not run       ``k1_keepout_hold.rst``
                   global route; detailed route    (GRT)                   (GRT)        GRT-0273
                   stopped (DRT-0155)
C3      both       keep-out and V1 views, 12       +43.3      0          +3.2 (FF)    0, no        0 router   584,847 um    ``c3_rebuild.rst``
                   threads; partition SIGNOFF      (signoff)               (signoff)    GRT-0273                wire
                   PASS; top SIGNOFF FAIL (wells,
                   one clock pin, levels, flat
                   skew 126.4 ps, record)
C4      top        C3 with M8 for routing, global  +37.4      not run    +9.8 (FF)    0, no        not run    not run       ``k1_keepout_hold.rst``
                   route; detailed route not run   (GRT)                   (GRT)        GRT-0273
E9a     top        full-reroute ECO on C2 at 4     not run    not run    not run      not run      1,462      not run       ``e9_incremental_eco.rst``
                   threads, stopped in router                                                      (pass 1)
                   pass 2
E9      top        ECO on C2 routing only the      +0.66      0          -3.40 (FF)   not run      0 router   not run       ``e9_incremental_eco.rst``
                   777 changed nets, base SPEF
                   read
C5      top        C4's placement, per-column      +67.2      not run    -15.9 (FF)   0, no        not run    not run       ``c6_clock_balance.rst``
                   balance, global route           (GRT)                 (GRT)        GRT-0273
C6      top        C4's placement, M8, one         +95.9      0          +7.2 (FF)    0, no        11 M8.S.5  532,275 um    ``c6_clock_balance.rst``
                   common clock arrival, ECO,      (signoff)             (signoff)    GRT-0273                wire
                   SIGNOFF FAIL (routing on M8,
                   drc, levels, flat skew 105.7
                   ps, top LVS without M8)
C7      top        C6's ECO with early register    +94.1      not run    +8.2 (FF)    not run      not run    not run       ``c6_clock_balance.rst``
                   clocks; cut off in the ECO's    (ECO)                 (ECO)
                   detailed route
C8      both       make signoff from empty at      +74.2      0          +5.5 (FF)    0, no        0 router   583,940 um    ``c8_signoff.rst``
                   ab657ad, 3 h 19 min; partition  (signoff)             (signoff)    GRT-0273                wire
                   SIGNOFF PASS; top SIGNOFF FAIL
                   (faults: flat skew 118.7 ps)
C9      both       C8's flow again on a new        +70.2      0          +3.9 (FF)    0            0 router   not run       ``c9_route_layers.rst``
                   machine, ECO with early leaf    (final                (final
                   buffers; flat skew 118.9 ps;    report)               report)
                   global-route trials of the
                   signal layers
C10     both       make signoff at ec40f28,        not run    not run    not run      not run      not run    not run       ``c9_route_layers.rst``
                   stopped after 26 min
C11     both       make signoff at 0ad43bb;        +47.0      not run    -16.9 (FF)   0            not run    not run       ``c9_route_layers.rst``
                   partition SIGNOFF PASS; top     (GRT)                 (GRT)
                   stopped in detailed route
                   (DRT-0155, signal guides on
                   M6 and M7)
C12     both       make signoff at 1fbc7de;        +47.0      not run    -16.9 (FF)   0            2,470      not run       ``c12_signoff.rst``
                   partition SIGNOFF PASS and      (GRT)                 (GRT)                     (pass 19,
                   --release PASS; top stopped                                                     stopped)
                   in detailed route, not
                   converging
C13     both       make signoff at 7981476, top    +45.8      0          +7.2 (FF)    0            0 router   586,705 um    ``c13_signoff.rst``
                   routed again from global route  (signoff)             (signoff)                             wire
                   at 168bd29 (trees' nets routed
                   first); partition SIGNOFF PASS
                   and --release PASS; flat skew
                   89.0 ps; top sign-off again at
                   efeffb1
C14     both       make signoff at 150513e in a    +45.8      0          +7.2 (FF)    0            0 router   586,705 um    ``c14_signoff.rst``
                   fresh clone, one run, 3 h 15    (signoff)             (signoff)                             wire
                   min; both levels SIGNOFF PASS
                   and --release PASS; final
                   views equal to C13's
V2      both       C14's top on a fast view with   not run    not run    view less    not run      not run    not run       ``v2_early_arcs.rst``
                   early clock-to-output arcs,                           flat +2.1
                   against flat                                          (FF)
C15     both       make signoff at 2f9e420 in a    not run    not run    not run      not run      not run    not run       none
                   fresh clone; stopped in the
                   partition's detailed route
                   when the machine was replaced
C16     both       make signoff at 2f9e420 in a    +47.7      0          +5.0 (FF)    0            0 router   584,533 um    ``c17_signoff.rst``
                   fresh clone, 3 h 4 min;         (signoff)             (signoff)                             wire
                   partition SIGNOFF FAIL
                   (faults: stage-time script
                   stopped on the fast view's
                   early log),
                   top FAIL on levels only; all
                   own checks pass
C17     both       make signoff at 0f4fcdf in a    +47.7      0          +5.0 (FF)    0            0 router   584,533 um    ``c17_signoff.rst``
                   fresh clone, 3 h 7 min; both    (signoff)             (signoff)                             wire
                   levels SIGNOFF PASS, all own
                   checks pass; partition
                   --release PASS; databases
                   equal C16's
C18     both       make signoff from e98b7ef       +41.5      0          +4.4 (FF)    not run      not run    2,589.1 um2   ``c19_signoff.rst``
                   (RTL repairs), then b35812c;    (pair)                (pair)                                partition
                   partition SIGNOFF FAIL                                                                      cells
                   (faults: utilization 60.7%);
                   stopped in the top's global
                   route
C19     both       make signoff at 02bfa17 in a    +25.4      0          +8.3 (FF)    0            0 router   2,511.3 um2   ``c19_signoff.rst``
                   fresh clone (range compare      (pair)                (pair)                                partition
                   from one cycle's registers);                                                                cells
                   partition SIGNOFF PASS and
                   --release PASS; top FAIL on
                   clock-pin slew (60.4 ps at TT,
                   2 ring-clock pins); stopped
C20     both       make signoff at 114cc94 in      +39.7      0          +2.1 (FF)    0            0 router   585,144 um    ``c19_signoff.rst``
                   C19's build (top ECO again,     (signoff)             (signoff)                             wire
                   ring clock pins from 50 ps);
                   both levels SIGNOFF PASS,
                   partition --release PASS
C21     partition  make signoff at 18fa718 in a    not read   not read   not read     not read     not read   2,595 um2     ``c21_signoff.rst``
                   fresh clone (number-sequence                                                                partition
                   keep rule); partition routed                                                                cells
                   at 60.5% utilization; stopped
C22     partition  make signoff at 4860c44 in a    not read   not read   not read     not read     not run    2,586 um2     ``c21_signoff.rst``
                   fresh clone; stopped in                                                                     global
                   detailed route                                                                              route
C23     both       make signoff at c2d88c6 in a    +14.2      0          +9.2 (FF)    0            0 router   2,549 um2     ``c21_signoff.rst``
                   fresh clone; partition          (pair)                (pair)                                partition
                   SIGNOFF PASS and --release                                                                  cells
                   PASS; top SIGNOFF PASS (setup
                   +67.5 ps, hold +5.6 ps) and
                   --release PASS; own
                   checks pass but
                   view-agreement
C24     both       make signoff at 2bce23e in a    +5.8       0          +6.5 (FF)    0            0 router   2,552 um2     ``c24_signoff.rst``
                   fresh clone (follow rule of     (pair)                (pair)                                partition
                   the number sequence);                                                                       cells
                   partition SIGNOFF PASS and
                   --release PASS; top SIGNOFF
                   PASS (setup +54.2 ps, hold
                   +7.5 ps) and --release PASS;
                   all nine own checks pass
C25     both       make signoff at cbfdb39 in a    +3.6       0          +6.8 (FF)    0            0 router   2,552 um2     ``c25_signoff.rst``
                   fresh clone (C24's RTL and      (pair)                (pair)                                partition
                   flow, bench with                                                                            cells
                   ``page_phase``); partition
                   SIGNOFF PASS and --release
                   PASS; top SIGNOFF PASS (setup
                   +38.5 ps, hold +6.9 ps)
                   flat timing passes; view
                   agreement misses by 0.02 ps
                   (fast hold, one pin); gray
                   buses, targets pass; rest
                   not finished at this writing
C26     both       make signoff at 028baa1, moved  +25.2      0          -3.5 (FF)    0            0 router   2,558 um2     ``c26_signoff.rst``
                   to d07988b (receiver's mend,    (pair)                (top)                                 partition
                   fast view at 35 ps); partition                                                              cells
                   SIGNOFF PASS and --release
                   PASS; top SIGNOFF FAIL (hold
                   -3.5 ps at one SRAM pin); flat
                   timing and view agreement
                   miss; seven own checks pass
C27     both       make signoff at 29d9d9f, again  +7.7       0          +4.3 (FF)    0            0 router   2,585 um2     ``c27_signoff.rst``
                   at 382e7c8 with the            (pair)                (top)                                 partition
                   partition's post-route ECO                                                                 cells
                   (second follow number, 0.27
                   um east and west bands);
                   partition SIGNOFF PASS and
                   --release PASS; top SIGNOFF
                   PASS after 456807a (stale
                   pending rows, then faults'
                   view lookup of the base
                   variant, failed the first
                   two); all nine own checks
                   pass
======  =========  ==============================  =========  =========  ===========  ===========  =========  ============  ==========================

2 Bench runs
============

The bench runs under ``signoff run --only lock,design,bench`` are listed
below.

=====  =======================================  =====================  ==============================
Run    Change                                   Result                 Record
=====  =======================================  =====================  ==============================
B1     first full bench on the RTL              26 of 27 items         ``b01_bench.rst``
B2     ring responses keep their hop count      27 of 27 items, 25     ``b01_bench.rst``
                                                cycles per crossing,
                                                29 to the bank
B3     lane reset with a full buffer, exact     27 of 27 items, top    ``b01_bench.rst``
       outcome for lane 3                       and partition draws
                                                unchanged
B4     every reset held four edges of its own   27 of 27 items, draws  ``b01_bench.rst``
       clock                                    and coverage
                                                unchanged
B5     the bench fails a reset of fewer than    27 of 27 items, draws  ``b01_bench.rst``
       four edges of its clock                  and coverage
                                                unchanged
B6     exact outcome of every lane reset;       27 of 27 items; top    ``b01_bench.rst``
       partition bench at its status and bank   draw unchanged,
       ports; ``make gate-clock``               partition 29 of 30
                                                and 20 of 20
=====  =======================================  =====================  ==============================

3 Continuous-integration runs
=============================

The runs of ``.ci/run`` timed for the 20 min aimed at are listed below.
Each shared the machine with a 12-thread flow run.

=====  ==========================================  ==============  ====================
Run    Change                                      Wall time       Record
=====  ==========================================  ==============  ====================
I1     CI targets of ``2ac5bd1`` timed one by one  39 min 58 s     ``i01_ci_time.rst``
I2     three make jobs, flow at four threads       25 min 5 s      ``i01_ci_time.rst``
I3     I2 with mutants and the top's early run on  29 min 4 s      ``i01_ci_time.rst``
       four cores (higher load)
=====  ==========================================  ==============  ====================
