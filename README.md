# Foyer-TTB

Foyer-TTB is the tower builder of a calorimeter trigger preprocessor. One chip
takes 16 serial lanes (8 electromagnetic, 8 hadronic), calibrates 256 trigger
towers every bunch crossing and streams each crossing out on one of eight
output ports. It is built in ASAP7 at a 1.0 GHz core clock as one lane-pair
partition (`ttb_pair`), hardened once and placed eight times, under a top
level (`ttb_top`) that holds 16 SRAMs, the crossbar and the output framers.

![Partition after routing](runs/ttb_pair_routed.png)

The latest run, C8 (`runs/c8_signoff.rst`), is one `make -j2 signoff`
from an empty build folder at commit `ab657ad`, 3 h 19 min on this
machine. The partition gave SIGNOFF PASS, also with `--release`, with
every stage checksum equal to runs P14 and C3. The top gave SIGNOFF FAIL
on one check, `faults`, because the project's flat timing misses the core
clock's whole-chip skew (118.7 ps against 100 ps at SS); its 29 other
checks passed, with setup +74.2 ps at SS and hold +5.5 ps at FF. The top
is therefore not signed off on the current flow. The earlier runs of
record, P14 and E7, both gave SIGNOFF PASS on an older flow. The open
items are listed below.

![Top after routing](runs/ttb_top_routed.png)

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 25 cycles per crossing | 25 | bench `+test=workload` |
| Release to last bank write | 30 cycles or fewer | 29 | bench `+test=workload` (trailer field) |
| Lane skew absorbed | `ELASTIC_DEPTH - 4` = 12 words | 12 words, all 16 lanes on one crossing | bench `+test=handoff` |
| Bench, coverage | every run, 90% lines and branches | 7 of 7 runs, 99.75% lines, 99.19% branches | `signoff run signoff/ttb_top.toml --record`, run E7; the same on the current bench, run B6 |
| Mutants, top draw | 85% and 70% | 29 of 30, 19 of 20 | same runs |
| Mutants, partition draw | 85% and 70% | 29 of 30, 20 of 20 with the partition bench; 28 of 30, 19 of 20 without it, as at a release | `signoff run signoff/ttb_pair.toml`, run B6 (P14: 28 of 30, 19 of 20) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, faults 5 of 5 | `signoff run signoff/ttb_pair.toml -j 6 --record`, run P14 (`runs/excerpts/ttb_pair_signoff.txt`) |
| Partition cells | 23,000 planned | 14,148 (synthesis), 15,182 (routed) | run P14 |
| Partition setup, SS | 0 or more | +37.4 ps func, +383.6 ps shift | `signoff run signoff/ttb_pair.toml`, run P14 |
| Partition hold, FF | 0 or more | +5.9 ps | same run |
| Lane clock insertion and skew | 350 ps, 80 ps | 230.6 ps, 46.2 ps (SS, all 16 lanes) | `make flat-timing` on runs P14 and E7 |
| Gray bus delay and spread | 700 ps, 150 ps | 124.8 ps, 58.9 ps (SS); 64.2 ps, 33.9 ps (FF), the partition alone | `make gray-bus` on run P14; the check now times every lane of the top flat, not yet on a run of record |
| Partition static IR drop | 1.0% | 0.40% | run P14 |
| Partition DRC, LVS, routing | clean | clean, 0 router violations | run P14 |
| Partition utilization | 58% within 2 points | 59.5% routed | `make targets` on run P14 |
| SLVT share | 28% of cells or less | 0% (partition), 6.4% (top) | `make targets` on runs P14 and E7 |
| Outline | 2:1 partition, 5:2 top, channels 12 um or less | 2.04:1, 2.50:1, 2.16 um | `make targets` on runs P14 and E7 |
| Lookup and bank pins over their own SRAM | 16 of 16 | 16 of 16 | `make targets` on run E7 |
| Scan shift, every chain | pass | pass, 4 partition chains; 35 chains through the routed top and partitions | `make scan-check` on P14, `make top-scan-check` on runs P14 and E7 |
| core_clk insertion and skew, whole chip | 590 ps, 100 ps | 449.3 ps, 95.5 ps (SS) | `make flat-timing` on runs P14 and E7 |
| Boundary paths, flat | 0 or more | +26.6 ps setup (SS), +5.3 ps hold (FF, partition to SRAM data pin), func and shift | same run |
| Every path within a clock domain, flat (partitions' insides too) | 0 or more | +26.6 ps setup (SS), +2.4 ps hold (FF), func and shift | same run (`runs/excerpts/flat_timing.txt`) |
| Top router violations | 0 | 0, global route without overflow; 0 after the ECO's routing | runs R11 and E7 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, faults 4 of 4 | `signoff run signoff/ttb_top.toml -j 8 --record`, run E7 (`runs/excerpts/ttb_top_signoff.txt`) |
| Top DRC | no class beyond a stock block's | pass (200 of 1,000 windows) | same run |
| Top LVS | clean | pass (7 of 7 items); the top alone with black-box partitions and SRAMs: pass, 27,405 cells and 30,339 nets | `signoff run signoff/ttb_top.toml`, run E7; `make top-lvs` on E7 |
| Hand-off views, both levels | GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode | all 18 files | `make -j2 handoff` on runs P14 and E7 |
| Top static IR drop | 1.5% | 1.21% VDD, 1.23% VSS | same run as DRC |
| Top clock-pin slew, TT | 60 ps | pass, every register pin | same run |
| Top setup, SS | 0 or more | +11.5 ps func (scan_out port), +70.9 ps func register paths, +294.2 ps shift | same run |
| Top hold, FF | 0 or more | +2.4 ps | same run |
| Top slew, capacitance, port buffers | 320 ps; Liberty; every port | none over; none over; every port buffered | same run |
| Top gate-level simulation | every test, four starts | pass, 14 of 14 | same run |
| Top bench, coverage, mutants | pass | pass; bench 27 of 27, mutants 29 of 30 and 19 of 20 | same run |

## Open items

- Run C8: the core clock's whole-chip skew in flat timing is 118.7 ps
  against 100 ps, so the top's `faults` check and `make flat-timing` fail.
  The balance's group means lie within 20 ps; the latest pins hang on
  leaves whose parent nets take 43 ps of wire against 22 ps on their
  sister nets (slew 133 to 160 ps at the leaf buffers' inputs). The cause
  of those parent nets has not been traced and no fix is in the flow. The
  ECO's early-clock step gave 313 pins a BUFx2 each in C8 where it was
  written for lone registers; it needs a bound. The hand-off's top timing
  at FF differs by 2.2 ps on the ring ports, over its 2 ps tolerance
  (`make handoff` fails there). CI has not been timed on this machine.
  No release tag has been made, since the top is not signed off.

- No single `make -j2 signoff` from a clean checkout has yet run to its
  end. Runs C1 and C2 (`runs/c1_rebuild.rst`) repeated P14 and R11 but were
  cut off before the top's sign-off. Run C3 (`runs/c3_rebuild.rst`) built
  the current flow, with the trunk keep-out and the partition views of run
  V1, at 12 threads. Its partition equals P14 at every stage and passed
  its sign-off (31 checks, faults 6 of 6, record 19 of 19) and the scan
  check. Its top routed with no violation and no GRT-0273 (global route
  36.1 min against 105.5 min in C2). Its post-route ECO added 466 hold
  buffers and routed with no violation, and the eco variant's final
  report reads setup +17.7 ps at SS and hold +1.8 ps at FF, an estimate
  with one SPEF for both corners. The top's sign-off gave SIGNOFF FAIL
  (26 checks passed, setup +43.3 ps at SS, hold +3.2 ps at FF) on five
  checks. The trunk buffers' wells were cut off from every tap by the
  keep-out (`lvs`). One ring reset flop's clock pin read 118.7 ps at TT
  against 60 ps, 137 um from the clock buffer that the ECO gave its whole
  net (`clocks`). `make scan-check` merged the partition's GDS again after
  the partition's sign-off had judged it (`levels`). The project's flat
  timing found the core clock's whole-chip skew at 126.4 ps against
  100 ps, from the column balance below, so the clean run of the
  `faults` check failed. The power and setup figures moved from E7's
  record (`record`). The first three have their fix in the flow (a tap
  against each trunk buffer, ECO clock buffers per cluster of pins, the
  scan shift on the partition as built), none yet run through routing
  and sign-off. The skew has no fix yet.
  C3 was stopped once and started again on the new views, so it is not
  a clean run either, and it ran beside other jobs of up to 25 threads.
- Hold at FF was the weak point of the top flow with the trunk keep-out.
  With the trunk's rule kept, the tree nets between clock buffers along
  the spine lost the M6 tracks to the three ruled nets there and dropped
  to M4, whose resistance made far leaves 60 to 95 ps late at FF (run K1,
  `runs/k1_keepout_hold.rst`). Routing up to M8, with the clock nets
  between buffers on M6 to M8 (commit `c6332c8`), gave run C6
  (`runs/c6_clock_balance.rst`) hold at FF -9.8 ps after global route (C3:
  -20.7 ps) and +7.2 ps at sign-off, but the specification's limits set
  the top's top layer at M7, and C6's sign-off failed `routing` (458 nets
  on M8) and `drc` (11 markers of M8.S.5). The top routes up to M7 again
  (commit `bdbc5d2`), so the cause found in K1 stands again, and hold at
  FF rests on the post-route ECO as in C3.
- The core clock's whole-chip skew in C3, 126.4 ps against 100 ps, came
  from the column balance: it matched each column's partitions to that
  column's registers only, on placement estimates, and its single stub
  buffer overshot and was taken out. Routed, C3's column means lay 33 ps
  apart and the partitions before them all. The balance now brings every
  column's registers and every pair of partitions to one common arrival,
  trying every buffer size at each step, and the post-route ECO sizes
  those buffers again on the extracted wires (commits `04a5fe5`,
  `0b73b78`, `95f6c52`). In C6 the eight groups ended 3.0 ps apart at the
  tree step and 6.1 ps apart on the routed wires (C3: 43.7 ps). Each
  column's own spread (20 to 71 ps in C3) is not balanced by this step.
  C6's flat timing read the whole-chip skew at 105.7 ps against 100 ps,
  set by two registers far before the rest (`u_latency.last_word[5]`
  at 338.3 ps, `u_core_reset.first_stage` at 351.2 ps, the next at
  362.5 ps) against the bank SRAM clock pin of partition 4 at 460.4 ps.
  The post-route ECO now gives a core clock register pin more than 25 ps
  before the mean a delay buffer beside it (commit `b89c86a`), which run
  C7 applied to those two before it was cut off; no routed run has it
  yet.
- The partition's timing views are fixed at their cause (run V1,
  `runs/v1_partition_view.rst`): the constraints' 10 fF output load had
  been counted into every clock-to-output arc, and the clock pins saw an
  ideal edge. Through the new views setup from a partition agrees with
  flat timing within 2 ps on 90% of the boundary pins. Hold from a
  partition still reads about 9 ps more through the view at FF, because
  the Liberty model has one clock-to-output arc, from the late path. The
  post-route ECO keeps its 22 ps margin for those endpoints, and hold
  across the boundary is judged by flat timing. E7's figures (+2.4 ps hold
  at FF, +5.3 ps flat from a partition to an SRAM data pin) rest on the
  old views.
- Repeatability: K1 repeated G1's global route exactly (same wire length,
  hold buffers and slacks) under a different machine load, and the
  partition gives the same databases at 6 and 12 threads through detailed
  routing (C3). C2's global route, which overflowed until the router gave
  up the trunk's rule, did not repeat R11's database; the cause was not
  traced further than that overflow. Two clean runs with equal checksums
  at every stage have not been shown.
- A whole `make -j2 signoff` has not been timed from a fresh clone on an
  idle machine. C3's stages under load: partition 124 min to GDS and 29.5
  min of sign-off, top 79 min to global route and 47 min of detailed
  route at 12 threads. The post-route ECO routes every signal net again.
  An ECO that keeps the wires of the nets it does not change, and reads
  the base run's SPEF instead of extracting (whose rewritten wires had
  broken every earlier attempt to keep them), routed 777 nets on C2 with
  no violation in 112 min at 4 threads, but missed hold at FF by 3.4 ps at
  one SRAM address pin and was not signed off. It is not in the flow; its
  change is on commit `3027dc4` (run E9, `runs/e9_incremental_eco.rst`).
- Two mutants of the top's draw survive the bench (29 of 30 and 19 of 20
  caught, above the bars; runs E7 and B6), and one of the partition's
  (run B6). Survivor 12 of the top and survivor 10 of the partition feed
  one elastic-buffer entry's clock gate an inverted clock, which stores
  the same word half a lane cycle early and shows at no port. The own
  check `make gate-clock` catches that change: it runs the top bench with
  a checker bound into every buffer that requires each entry's gated
  clock to rise only with its lane clock. Sign-off's bench may not bind
  into the design and its mutant netlist holds no assertions, so the
  draws still count both as survivors. Survivor 104, in the buffer of
  lane 3 (`u_pair1.had_buffer`), makes the lane side's clear request
  (`lane_request`) fall one lane cycle after the lane's reset ends
  instead of one cycle after the clear. The clear has then always
  happened: its acknowledge returns three or four lane edges after the
  request rises, within the four lane cycles that a reset must last, so
  no output changes in a zero-delay simulation with the specified clock
  ratio. Only a reset shorter than the specification allows, or a lane
  clock faster than about 1.5 core cycles, would show it, and no
  specified handshake does (`runs/b01_bench.rst`, runs B3 and B6).
- The bench's `lane_reset` run checks the exact outcome of every lane
  reset, EM and hadronic, each alone in mid-traffic, with a header in the
  first lane cycle after the reset ends: 16 long resets, four of the
  shortest length and lane 3's reset with a full buffer. The expected
  word at which a crossing ends follows section 4.3 of the specification
  (run B6). Each reset lane runs a quarter cycle off the core edges, so
  phases at which a synchronizer decides by a hair are not tested for an
  exact outcome.
- A monitor in a scratch copy of the bench counted the clock edges under
  every reset of all seven runs (run B4, `runs/b01_bench.rst`). Three ring
  resets of the `config` run lasted three ring edges, below the
  specification's four cycles, and a fixed four lane cycles can hold only
  three edges where the lane source stretches the cycle before a header.
  The bench now counts edges for both, and fails any reset that sees
  fewer than four rising edges of its own clock (run B5).
- The sign-off runs of record, P14 and E7, ran the bench as it stood
  before runs B3 to B6. Bench, coverage and mutants were run again at both
  levels with the current bench (run B6). The partition's gate-level
  simulation passed 14 of 14 with the bench of run B5 in run C3's
  sign-off; with the bench of run B6 no gate-level simulation has been
  run at either level.
- CI aims at 20 min and has not been seen within it. `.ci/run` in a fresh
  clone took 25.1 min (run I2) and 29.1 min (run I3) on four cores, beside
  a 12-thread flow run at a load average near 27 on the machine's 15 cores,
  where the former serial CI took 40 min (run I1). The mutants and the
  partition's flow each take about the whole run (`runs/i01_ci_time.rst`).
- Bits 2, 5, 6 and 7 of the partition status word (lock at the release
  and buffer overflow) reach no top port. Section 4.9 of the
  specification gives the reason: the user reads lock and overflow in
  the partition's `lane_state` register, and an overflow has no crossing
  of its own, since the crossing whose words it drops already reads as
  late. The bits cost 96 flip-flops over the chip, eight in each
  partition and four in each `pair_link`, which serve only the
  partition's own bench; removing them needs a change of the frozen RTL.
- The partition's own bench (`tb/pair_tb.sv`, an `[[extra_bench]]` of
  `signoff/ttb_pair.toml`) checks its status word and bank write port in
  every cycle against the reference model, and catches survivors 19
  (overflow bits) and 90 (a stray bank write after a four-cycle core
  reset) of the partition's draw. An extra bench does not count at a
  release, where that draw reads 28 of 30 and 19 of 20 as before.
- The fault `gate_clock_inverted` of `make gate-clock` has been seen to
  fail in a scratch copy (run B6), but sign-off's `faults` check has not
  yet planted it.
- The hand-off (`make handoff`), the Gray-bus report of all 16 lanes and
  `make drc-coverage` have been tried only on the test databases of run C2
  (`runs/c2_handoff.rst`), not on a run of record. The top's faults with
  the new `gray_missing_bus`, and the top's DRC over further seeds, have
  not been run. In shift mode OpenSTA with the kit's Liberty views leaves
  the gated buffer entries unclocked, so the hand-off timing compares shift
  mode without them (`doc/integration.rst`, section 10).

## RTL freeze

The RTL was frozen at commit `dc8a5f6`. One change followed, with its
reason from a report: the elastic buffer's pointer assertions start after
the first clear (commit `8451c3d`, `runs/t_r8_port_band.rst`). The netlist
is equivalent, and both levels were built again from it. The partition die
is 96.768 x 47.520 um (4,598 um2) and the top die 494.100 x 197.640 um
(97,654 um2), as derived in section 9 of the specification, within the
die-area goals of 4,600 and 97,700 um2 in the locked limits.

## Build and test

The tools are those of the machine image: OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench at both levels, coverage and mutants on the top's draw,
which covers the partition's modules, the partition flow through placement
with the floorplan and scan check, `signoff run --early` on each level, the
four-state run and the model check. It takes four cores on any machine: three
make jobs, with the flow's steps at four threads, which place the partition
exactly as the flow's twelve do (`runs/i01_ci_time.rst`).

`make stage-times` lists the elapsed time, peak memory and database checksum
of every flow stage of both levels, and the sign-off runs' wall time, from a
build's logs (`STAGE_BUILD=` another build folder). It fails on a stage log
that lacks the summary line ORFS writes at the end of a stage.

The flow runs by stage, each stage keeping its database under `build/flow/`:

    make pair-synth pair-floorplan pair-place     # partition
    make top-synth top-floorplan top-place        # top, after the partition's views
    make top-eco                                  # top: routed, then the post-route ECO
    make -j2 signoff                              # every level to GDS, signoff and own checks
    make -j3 handoff                              # GDS, LEF, Liberty, netlist, SPEF, SDC, read back

Each stage is rebuilt when the checksum of its inputs changes (settings,
RTL, constraints, hooks and the partition's views), not by file dates.
The top's result of record is that of its post-route ECO stage
(`flow/ttb_top/eco.tcl`, results under the flow's `eco` variant), which
repairs slew, clock-pin slew, the balance of the partitions' clock columns
and hold on the routed database by fixed rules and routes the design again
on the base run's guides.
The project's own checks are `make scan-check` and `make top-scan-check`
(scan shift through every chain), `make flat-timing`, `make gray-bus`,
`make targets`, `make four-state`, `make model-check` and `make gate-clock`
(every buffer entry's gated clock against its lane clock). `make top-lvs`
compares the top's GDS with its netlist, with the partitions and SRAMs as
black boxes matched by their LEF pins. It stood in for the sign-off LVS of
the top while that check's process outgrew the machine's memory (run R6);
`signoff` 1.6d traces the top in under 7 GB (run E7), and `make top-lvs`
stays as a second, independent check. `make drc-coverage` runs sign-off's
DRC check alone with further seeds until every window of the top has been
drawn once (sign-off draws 200 of 1,000), or `DRC_MINUTES` have passed.

`make handoff` writes the views that chip integration takes, reads each of
them back (LEF and Liberty in OpenROAD, GDS in KLayout, the netlists in
Icarus) and times both levels on them against the project's own views and
constraints (`doc/integration.rst`, section 2).

Each own check is seen to fail once on a bad input: the `[[fault]]`
entries of both sign-off configurations plant a patch or a damaged build
file in a copy of the project, and `signoff run` (check `faults`) requires
the check to pass on the clean copy and fail on the damaged one. The
faults and what they damage are listed in `tests/cases/faults/README.md`. The
first of them found a weakness: the Icarus four-state run alone passed
with the output framer's frame flag left out of reset, since an `if` on an
unknown value takes the else branch there. `make four-state` now also runs
the bench in Verilator from four random power-up states and requires the
same control values from each.

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two SRAMs |
| `model/` | reference model |
| `tb/` | self-checking top-level testbench, and the partition's own bench at its ports |
| `tests/` | model check, four-state reset run, gated-clock check and scan shift bench; inputs that the project writes for its tests in `tests/cases/` (the faults), files taken from elsewhere in `tests/fixtures/` (none at present) |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, plan review, integration notes and release notes |
| `runs/` | run table, run records, layout pictures |
