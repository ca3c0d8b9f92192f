# Foyer-TTB

Foyer-TTB is the tower builder of a calorimeter trigger preprocessor. One chip
takes 16 serial lanes (8 electromagnetic, 8 hadronic), calibrates 256 trigger
towers every bunch crossing and streams each crossing out on one of eight
output ports. It is built in ASAP7 at a 1.0 GHz core clock as one lane-pair
partition (`ttb_pair`), hardened once and placed eight times, under a top
level (`ttb_top`) that holds 16 SRAMs, the crossbar and the output framers.

![Top after routing and its ECO, run C20](runs/c20_top_routed.png)

The run of record is C20 (`runs/c19_signoff.rst`): `make -j2 signoff
SIGNOFF_FLAGS=--record` at commit `114cc94`, in the clone and build
folder of run C19, which had built both levels from synthesis at
`02bfa17` from an empty build folder; every flow stage of C19 was kept by
its checksum but the top's post-route ECO, which ran again with the
ring clock's new slew setting. Both levels gave SIGNOFF PASS in C20
(partition 28 checks, top 30 checks), and `signoff run --release` passed
at both (partition 29 checks, top 31 checks, record 19 of 19 at each).
**Both levels pass sign-off on C20.** Of the own checks, eight pass (flat
timing, Gray buses, targets, scan shift of both levels, top LVS,
four-state reset, model check, gated clocks) and one misses: `make
view-agreement` finds the partition's slow view reading 4.4 to 6.3 ps
more setup than flat timing on the `lut_read` output of four partitions,
against its bar of 4 ps, at pins with 506 ps or more of slack; the miss
stands in `signoff/pending` and its cause was not found. `make -j3 handoff` wrote and read back every view of both levels and timed both levels on them: all 8 sessions agree with the project's timing (top func setup at SS +39.88 ps on the hand-off views against +39.75 ps).

C19 and C20 carry two repairs of the RTL, each with a test of the
partition bench that fails on the RTL before it: a pedestal written in
traffic now reaches every ring whole (`pedestal_write`; the calibration's
range compares the count above the pedestal with the thresholds), and a
late lane keeps a header only when its crossing number can be trusted,
so that one bit error in a header's number makes only its own crossing
late (`header_error`; section 4.4 of the specification gives the rule
and its two known limits). The first repair of the pedestal (run C18)
left the partition at 60.7% utilization against 58 +- 2 and was
replaced. The top's bench checks damaged headers in its workload run.
Release 1.1 (tag `v1.1`, run C17) and release 1.0 (tag `v1.0`, run C14)
hold the RTL before these repairs (`doc/release_notes.rst`). The open
items are listed below.

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`.
Figures come from the run of record C20 (`runs/c19_signoff.rst`, the
make at commit `114cc94` and the runs on its results) unless the row
names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 25 cycles per crossing | 25 | bench `+test=workload` in sign-off of C20 |
| Release to last bank write | 30 cycles or fewer | 29 | same (trailer field) |
| Lane skew absorbed | `ELASTIC_DEPTH - 4` = 12 words | 12 words, all 16 lanes on one crossing | bench `+test=handoff` in sign-off of C20 |
| Bench, coverage | every run, 90% lines and branches | 27 of 27 items, 99.76% lines, 99.20% branches | top sign-off of C20 |
| Mutants, top draw | 85% and 70% | 28 of 30, 19 of 20 (survivors 2, 12 and 104) | same run |
| Mutants, partition draw | 85% and 70% | 29 of 30, 20 of 20 with the partition bench (survivor 10); at a release, where only the top's bench counts, 27 of 30 and 19 of 20 (survivors 10, 17, 20 and 90) | partition sign-off of C20 and its `--release` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, faults 7 of 7; with `--release` SIGNOFF PASS, 29 checks, record 19 of 19 | `make -j2 signoff SIGNOFF_FLAGS=--record`, run C20; `signoff run signoff/ttb_pair.toml --release` on C20 |
| Partition cells | 23,000 planned | 13,743 (synthesis, 3,172 flops), 15,031 (routed) | run C19 (C20 keeps its databases) |
| Partition setup, SS | 0 or more | +25.4 ps func (a ring's range compare), +372.5 ps shift | partition sign-off of C20 |
| Partition hold, FF | 0 or more | +8.3 ps (`release_crossing` into the deskew) | same run |
| Lane clock insertion and skew | 350 ps, 80 ps | 221.3 ps, 41.2 ps (SS, all 16 lanes) | `make flat-timing` on C20 |
| Gray bus delay and spread | 700 ps, 150 ps | 119.7 ps, 53.8 ps (SS); 61.5 ps, 28.2 ps (FF); 32 of 32 buses, all 16 lanes, top flat | `make gray-bus` on C20 |
| Partition static IR drop | 1.0% | 0.33% | partition sign-off of C20 |
| Partition DRC, LVS, routing | clean | clean, 0 router violations; DRC on 49 of the 50 windows of this layout over 11 draws, stock markers only (window 9 drawn by none of them) | partition sign-off of C20; `make drc-coverage DRC_LEVEL=ttb_pair` on C20 (`runs/excerpts/drc_coverage_ttb_pair.txt`) |
| Partition utilization | 58% within 2 points | 58.9% routed (C18's first repair: 60.7%, missed) | `make targets` on C20 |
| SLVT share | 28% of cells or less | 0% (partition, 15,031 cells), 5.9% (top, 29,814 cells) | `make targets` on C20 |
| Outline | 2:1 partition, 5:2 top, channels 12 um or less | 2.04:1, 2.50:1, 2.16 um | `make targets` on C20 |
| Lookup and bank pins over their own SRAM | 16 of 16 | 16 of 16 | `make targets` on C20 |
| Scan shift, every chain | pass | pass, 4 partition chains; 35 chains through the routed top and partitions, 5,633 scan flops | `make scan-shift` and `make top-scan-check` on C20 |
| core_clk insertion and skew, whole chip | 590 ps, 100 ps | 452.0 ps, 86.2 ps (SS) | `make flat-timing` on C20 |
| Boundary paths, flat | 0 or more | +6.0 ps setup (SS, `scan_in[30]` to a partition's scan input), +17.8 ps hold (FF, partition to SRAM data pin), +28.1 ps hold into a partition | same run |
| Every path within a clock domain, flat (partitions' insides too) | 0 or more | +6.0 ps setup (SS), +2.1 ps hold (FF, the bridge's lookup staging register to a lookup SRAM's write-data pin), func and shift | same run |
| Top router violations | 0 | 0 after the base route (C19) and the ECO's route (C20); global route without overflow | runs C19 and C20 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, faults 6 of 6; with `--release` SIGNOFF PASS, 31 checks, record 19 of 19 | `make -j2 signoff SIGNOFF_FLAGS=--record`, run C20; `signoff run signoff/ttb_top.toml --release` on C20 |
| Top DRC | no class beyond a stock block's | pass (200 of 1,000 windows, sign-off's own draw); the other 800 windows of this layout have not been drawn | top sign-off of C20 |
| Top LVS | clean | pass (7 of 7 items); the top alone with black-box partitions and SRAMs (`make top-lvs`): pass, 29,814 cells and 24 macros, no net or pin unmatched | top sign-off and `make top-lvs` of C20 |
| Hand-off views, both levels | GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode | all 18 files written and read back (LEF, Liberty and GDS of both levels, netlists in Icarus); the top timed on the hand-off views agrees with the project's timing in all 8 sessions (within 2 ps plus the reference offsets; top func setup at SS +39.88 ps against +39.75 ps) | `make -j3 handoff` on C20 |
| Partition view against flat timing | within 4 ps where the view could hide a miss | hold at FF from a partition +0.6 ps median, -2.7 to +2.5 ps over flat on all 896 outputs (met); setup at SS -0.4 ps median, -3.5 to +6.3 ps, **missed** on the `lut_read` output of four partitions (+4.4 to +6.3 ps, with 506 ps or more of slack in flat timing) | `make view-agreement` on C20 (`runs/excerpts/view_agreement_c20.txt`), listed in `signoff/pending` |
| Top static IR drop | 1.5% | 1.21% VDD, 1.29% VSS | top sign-off of C20 |
| Top clock-pin slew, TT | 60 ps | 43.2 ps, every register pin (C19: 60.4 ps on two ring-clock pins) | same run |
| Top setup, SS | 0 or more | +39.7 ps func, +296.8 ps shift | same run |
| Top hold, FF | 0 or more | +2.1 ps (`u_bridge.lookup_staging[35]` to a lookup SRAM's write-data pin) | same run |
| Top slew, capacitance, port buffers | 320 ps; Liberty; every port | none over; none over; every port buffered | same run |
| Top gate-level simulation | every test, four starts | pass, 14 of 14 | same run |
| Top bench, coverage, mutants | pass | pass; bench 27 of 27, mutants 28 of 30 and 19 of 20 | same run |

## Open items

- The run of record C20 is a `make signoff` in the build folder of run
  C19, which built both levels from an empty folder at `02bfa17`; C20
  kept C19's flow stages by their checksums and ran the top's ECO again
  (`runs/c19_signoff.rst`, section 1). C19's top failed only the clock
  check: two ring-clock register pins read 60.4 ps of slew at TT against
  60 ps, after the ECO had routed every net again. The ECO now gives the
  ring clock's register pins their own buffer from 50 ps at SS (commit
  `114cc94`).
- The keep rule of a late lane has two known limits (section 4.4 of the
  specification): a header that was not written, on a lane that leads
  its release by more than about one crossing, also costs the next
  crossing; and a damaged number one or two ahead can still be taken
  when the lane is already late as that header reaches its head (two
  faults at once).
- Register trees at the top (`flow/ttb_top/tree_route.tcl`): the last
  global route routes the 128 clock nets between tree buffers alone,
  holds their M6 and M7 tracks with routing obstructions while every net
  is routed, and then gives the trees their first-pass guides. The
  global-route repair works on the second pass's routes, on which some
  tree nets still detour, since routes read back from a guide file gave
  the estimates far too little wire; the post-route ECO times the routed
  tree. The obstructions hold one track a net (two with the non-default
  rule) in a GCell row. On the routed top, the trees' 5,103 um of M6
  and M7 wire lie 99.8% inside their first-pass guides, which held
  7,397 um of track (rule nets twice); how much of the surplus other
  nets would have used was not measured (`runs/c14_signoff.rst`,
  section 4). Pass 1 routes vertical runs
  on M5 as well as M7 (18 of 128 nets have more than 5 um on M4 and M5,
  none more than 1.5 times its half-perimeter).
- Holding signals to M2 to M5 (runs C11 and C12) is gone: the global
  router then counted M6 and M7 at over 1.5 times their capacity, and the
  detailed router did not converge (`runs/c13_signoff.rst`, section 2).
- DRC coverage: sign-off's DRC draws 200 of the top's 1,000 windows and
  36 of the partition's 50. On C20's partition `make drc-coverage` drew
  49 of the 50 over 11 draws (window 9 by none), every draw with stock markers only
  (`runs/excerpts/drc_coverage_ttb_pair.txt`). C20's top is a new layout:
  only sign-off's 200 windows have been drawn on it. On C17's top 649 of
  the 1,000 windows had been drawn over 11 draws, and on C13's 789, all
  with stock markers only (`runs/excerpts/drc_coverage_ttb_top.txt`,
  `runs/excerpts/drc_coverage_ttb_top_c13.txt`); those layouts are not
  C20's.
- Own check `make view-agreement` misses on C20 (`signoff/pending`): the
  partition's slow view reads 4.4 to 6.3 ps more setup than flat timing
  on the `lut_read` output of partitions 1, 2, 5 and 6 (bar 4 ps), pins
  with 506 ps or more of setup slack in flat timing. Hold at FF, the
  reading the check was written for, agrees within -2.7 to +2.5 ps on
  all 896 outputs. The cause was not found.
- Hold margins are thin: +8.3 ps at FF in the partition, +2.1 ps at FF
  in the top's sign-off and in flat timing over the whole chip (the
  bridge's lookup staging register to a lookup SRAM's write-data pin, a
  top path), +17.8 ps from a partition to an SRAM data pin. Whole-chip
  setup in flat timing is +6.0 ps at SS (`scan_in[30]` to a partition's
  scan input; C17 +19.2 ps). The post-route ECO keeps its 22 ps hold
  margin for endpoints reached from a partition. Residues of the views,
  each from the Liberty model's single arc: hold at SS from a partition
  reads about 18 ps over flat (median), setup at FF about 10 ps over, and
  the check arcs into a partition are nominal; hold across the boundary
  is judged by flat timing.
- Repeatability: C19 and C20, on the repaired RTL, were not repeated, so
  their databases have no repeat to compare with. Before the repairs the
  partition gave equal databases at every stage on
  runs P14, C3, C8, C9, C11, C12, C13, C14, C16 and C17, at 6 and 12
  threads. The top gave equal databases through the tree step on C9,
  C12, C13 and C14 (`b2e29894`), and on C16 and C17 (`2bc8c076`, on the
  new fast view); C17's databases equal C16's at every stage but the global route's file, which differs in an internal order as C14's did from C13's, and its detailed route, ECO, final DEF, netlists and database are the same bytes (`runs/c17_signoff.rst`, section 3). From the top's global route on, C14's
  database files differ from C13's (two lists of object numbers in
  another order) while the final DEF, netlists, SPEF and GDS are the
  same bytes bar dates (`runs/c14_signoff.rst`, section 3). Which
  internal table the lists belong to, and why their order changes, was
  not found.
- The post-route ECO routes every signal net again (about 25 min in
  C13 and C14, 23 min in C16). An ECO that keeps the wires of the nets it does not change routed
  777 nets on run C2 with no violation but missed hold at FF by 3.4 ps
  and is not in the flow (commit `3027dc4`, run E9,
  `runs/e9_incremental_eco.rst`).
- Three mutants of the top's draw survive the bench (28 of 30 and 19 of
  20 caught, above the bars), and one of the partition's with its own
  bench (at a release, where only the top's bench counts, four: 10, 17,
  20 and 90; 20 is caught by the partition bench's `header_error`).
  Survivor 2 of the top inverts `dropping` in the term that makes a kept
  header stay kept in `lane_deskew`; `runs/c19_signoff.rst`, section 5,
  argues that no input sequence shows it (a header stands a full cycle
  at the head of a lane that is neither late nor at its release only
  just before a drain or a due cycle that gives the same keep decision). Survivor 12 of the
  top and survivor 10 of the partition feed one elastic-buffer entry's
  clock gate an inverted clock, which stores the same word half a lane
  cycle early and shows at no port. The own check `make gate-clock`
  catches that change: it runs the top bench with a checker bound into
  every buffer that requires each entry's gated clock to rise only with
  its lane clock, and sign-off's `faults` check plants the inversion
  (`gate_clock_inverted`) and sees it fail. Sign-off's bench may not bind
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
  shortest length and lane 3's reset with a full buffer. Each reset lane
  runs a quarter cycle off the core edges, so phases at which a
  synchronizer decides by a hair are not tested for an exact outcome.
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
  every cycle against the reference model, and catches survivors 17
  (overflow bits), 20 (the keep rule's health term) and 90 (a stray bank
  write after a four-cycle core reset) of the partition's draw. An extra
  bench does not count at a release, where that draw reads 27 of 30 and
  19 of 20 (run C20).
- In shift mode OpenSTA with the kit's Liberty views leaves the gated
  buffer entries unclocked, so the hand-off timing compares shift mode
  without them (`doc/integration.rst`, section 10).
- CI aims at 20 min: `.ci/run` passed in 759 s (12.7 min) on CI at the
  landing of commit `4e7de4c`. On this machine, beside a 12-thread flow
  run, it had taken 25.1 and 29.1 min (runs I2 and I3,
  `runs/i01_ci_time.rst`).

The history of the flow's changes and of runs that failed is in
`runs/runs.rst` and the run records it names.

## RTL freeze

The RTL was frozen at commit `dc8a5f6`. Three changes followed, each
with its reason from a report or a failing test, listed in section 9.3
of the specification: the elastic buffer's pointer assertions start after
the first clear (commit `8451c3d`, `runs/t_r8_port_band.rst`; the netlist
is equivalent); a late lane keeps a header only when its number can be
trusted (commit `e98b7ef`); and the calibration's range compares the
count above the pedestal with the thresholds, so that a pedestal written
in traffic reaches each ring whole (commit `02bfa17`). The last two
change the design, and both levels were built again from synthesis in
run C19 (`runs/c19_signoff.rst`); they went through a new run of the
flow, not an ECO, so no ECO script or patch belongs to them. The partition die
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
| `signoff/` | sign-off configurations and locked limits (and `pending`, when a known miss is listed) |
| `doc/` | specification, interface, plan review, integration notes and release notes |
| `runs/` | run table, run records, layout pictures |
