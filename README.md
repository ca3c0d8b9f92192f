# Foyer-TTB

Foyer-TTB is the tower builder of a calorimeter trigger preprocessor. One chip
takes 16 serial lanes (8 electromagnetic, 8 hadronic), calibrates 256 trigger
towers every bunch crossing and streams each crossing out on one of eight
output ports. It is built in ASAP7 at a 1.0 GHz core clock as one lane-pair
partition (`ttb_pair`), hardened once and placed eight times, under a top
level (`ttb_top`) that holds 16 SRAMs, the crossbar and the output framers.

![Top after routing and its ECO, run C27](runs/c27_top_routed.png)

Run C27 (`runs/c27_signoff.rst`) is the run of record, and both levels
are signed off on it. It built both levels from synthesis with the
receiver's second follow number (`111a5ae`): `make -j2 signoff
SIGNOFF_FLAGS=--record` in a new clone with an empty build folder,
started at `29d9d9f`, stopped once the partition's sign-off read setup
-2.1 ps at SS, and started again at `382e7c8` with the partition's
post-route ECO (`make pair-eco`), the partition's base stages kept by
checksum. The partition gave SIGNOFF PASS (28 checks) in that make and
`signoff run --release` PASS (29 checks). The top's sign-off in the make
failed only on two rows of `signoff/pending` that C26 had left and under
which nothing failed any more; with them removed (`5c499b4`), a second
sign-off on the same build failed its faults check, whose clean commands
looked for the partition's netlist in the base variant. After that
lookup was mended (`456807a`), `signoff run signoff/ttb_top.toml
--record` on the same build gave SIGNOFF PASS (30 checks, faults 6 of
6). The layouts were not changed between these sign-offs. The nine own
checks of the make were run by hand with the make's targets on the same
build, and all pass: flat timing, view agreement, Gray buses, targets,
top scan shift, top LVS, four-state reset, model check and gated clocks.
`signoff/pending` is empty. The top's `--release` and the hand-off views
were not run on C27.

Each receiver follows the crossing numbers of its lane (sections 3.3
and 4.4 of the specification). A header is in sequence when its number
is the one expected next, or when it follows the number of the header
before it or of the header two before it (one more or two more, and one
more for each crossing not sent in between, counted as ten idle lane
cycles). A header in sequence sets the number expected next, and so
does a crossing whose CRC check passes. A header out of sequence is
tagged, and a late lane keeps only an untagged newer header for its own
release. A damaged number fails the CRC check and sets nothing, and the
header after it is two more than the header before it, so it costs only
its own crossing, whether or not the lane's CRC check passes, in steady
traffic and after hunting, a jump of the numbers, a pause, a lane reset
or a stop of the grid. A lane whose CRC check fails in every crossing
keeps its sequence by the follow rule and has its CRC error reported and
counted in every crossing (section 3.2). The partition bench's
`damaged_after_hunt` and `damaged_after_jump` test a damaged number in
the second header after hunting and after a jump, and their `_crc`
twins the same on a lane whose CRC check fails in every crossing; each
fails on the receiver without the rule that it tests. `crc_every_crossing`
(both benches), `header_error`, `sequence_break`, `lane_reset`,
`handoff` and `workload` test the other cases. Release 1.1 (tag `v1.1`, run C17) and release 1.0 (tag `v1.0`,
run C14) hold the RTL before these repairs (`doc/release_notes.rst`).
The open items are listed below.

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`.
Figures come from run C27 (`runs/c27_signoff.rst`: the make started
again at `382e7c8`, the top's sign-off at `456807a` on its build, and
the own checks run by hand with the make's targets on it) unless the row
names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 25 cycles per crossing | 25 | bench `+test=workload` in the top's sign-off of C27 |
| Release to last bank write | 30 cycles or fewer | 29 | same (trailer field) |
| Lane skew absorbed | `ELASTIC_DEPTH - 4` = 12 words | 12 words, all 16 lanes on one crossing | bench `+test=handoff` in the top's sign-off of C27 |
| Bench, coverage | every run, 90% lines and branches | 29 of 29 items, 99.76% lines, 99.24% branches | top sign-off of C27 |
| Mutants, top draw | 85% and 70% | 29 of 30, 18 of 20 (survivors 12, 91 and 106) | same run |
| Mutants, partition draw | 85% and 70% | 29 of 30, 19 of 20 with the partition bench, one more proved equivalent in each (survivors 10 and 91) | partition sign-off of C27 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, faults 7 of 7 | `make -j2 signoff SIGNOFF_FLAGS=--record`, run C27 |
| Partition cells | 23,000 planned | 14,327 (synthesis), 15,515 (placed and routed) | run C27 |
| Partition setup, SS | 0 or more | +7.7 ps func (a ring's range compare, after the post-route ECO; -2.1 ps before it), +360.6 ps shift | partition sign-off of C27 |
| Partition hold, FF | 0 or more | +8.4 ps (a calibration product register to a buffer head word's scan input) | same run |
| Lane clock insertion and skew | 350 ps, 80 ps | 223.1 to 223.6 ps, 49.7 to 50.7 ps (SS, all 16 lanes) | `make flat-timing` on C27 (`runs/excerpts/flat_timing_c27.txt`) |
| Gray bus delay and spread | 700 ps, 150 ps | 124.1 ps, 56.5 ps (SS); 63.6 ps, 29.1 ps (FF); 32 of 32 buses, all 16 lanes, top flat | `make gray-bus` on C27 |
| Partition static IR drop | 1.0% | 0.31% | partition sign-off of C27 |
| Partition DRC, LVS, routing | clean | clean, 0 router violations; DRC on sign-off's own windows of this layout, 12,894 stock markers and no violation | partition sign-off of C27 |
| Partition utilization | 58% within 2 points | 59.57% routed (2,585.4 um2 of cells in 4,364.9 um2, the core of 0.27 um east and west bands) | partition sign-off of C27 |
| SLVT share | 28% of cells or less | 0% (partition, 15,515 cells), 6.0% (top, 29,373 cells) | `make targets` on C27 |
| Outline | 2:1 partition, 5:2 top, channels 12 um or less | 2.04:1, 2.50:1, 2.16 um | `make targets` on C27 |
| Lookup and bank pins over their own SRAM | 16 of 16 | 16 of 16 | `make targets` on C27 |
| Scan shift, every chain | pass | pass, 4 partition chains; 35 chains through the routed top and partitions, 5,633 scan flops | `make scan-shift` of the make and `make top-scan-check` by hand, on C27 |
| core_clk insertion and skew, whole chip | 590 ps, 100 ps | 440.9 ps, 88.0 ps (SS) | `make flat-timing` on C27 |
| Boundary paths, flat | 0 or more | +20.1 ps setup (SS, `scan_in[30]` to a partition's scan input), +20.3 ps hold (FF, partition to a bank SRAM's data pin), +35.8 ps hold into a partition | same run |
| Every path within a clock domain, flat (partitions' insides too) | 0 or more | +7.6 ps setup (SS, a partition's range compare), +4.3 ps hold (FF, the corner turn's read address to a bank SRAM's address pin), func and shift | same run |
| Top router violations | 0 | 0 after the base route and the ECO's route; global route without overflow | run C27 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, faults 6 of 6 (after `456807a`; the sign-offs before it failed on C26's stale pending rows, then on faults whose clean commands looked for the partition's base variant) | `signoff run signoff/ttb_top.toml --record` on C27's build at `456807a` |
| Top DRC | no class beyond a stock block's | pass (200 of 1,000 windows, sign-off's own draw; 80,104 stock markers in 16 rules); the other 800 windows of this layout have not been drawn | top sign-off of C27 |
| Top LVS | clean | pass (7 of 7 items); the top alone with black-box partitions and SRAMs (`make top-lvs`): pass | top sign-off and `make top-lvs` of C27 |
| Hand-off views, both levels | GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode | not written for C23 to C27; on C20's layout all 18 files were written and read back and all 8 timing sessions agreed | `make -j3 handoff` on C20 |
| Partition view against flat timing | within 4 ps where the view could hide a miss | hold at FF from a partition -0.5 ps median, -3.3 to +0.6 ps over flat on all 896 outputs; setup at SS -6.4 ps median, -8.7 to -1.9 ps (met; C26 had missed by up to 1.8 ps at `u_pair1/lut_read`) | `make view-agreement` on C27 (`runs/excerpts/view_agreement_c27.txt`) |
| Top static IR drop | 1.5% | 1.21% | top sign-off of C27 |
| Top clock-pin slew, TT | 60 ps | 40.7 ps, every register pin | same run |
| Top setup, SS | 0 or more | +67.6 ps func (framer 7's output register to `out7_data[21]`), +289.5 ps shift | same run |
| Top hold, FF | 0 or more | +4.3 ps (the corner turn's read address to bank SRAM 1's address pin), func and shift | same run |
| Top slew, capacitance, port buffers | 320 ps; Liberty; every port | none over; none over; every port buffered | same run |
| Top gate-level simulation | every test, four starts | pass | same run |
| Top bench, coverage, mutants | pass | pass; bench 29 of 29, mutants 29 of 30 and 18 of 20 | same run |

## Open items

- The partition is at 59.57% utilization against 58 +- 2, 0.43 points
  under the limit (run C27). The receiver's second follow number grew
  synthesis from 2,076.5 to 2,104.4 um2 in the smallest of 34
  equivalent forms (`runs/excerpts/receiver_forms2.txt`); it fits
  because the partition's east and west bands, which carry no pin, went
  from 1.08 to 0.27 um (section 9.1 of the specification). The die is
  at its limit of 4,600 um2, so any later growth has no room.
- The partition's setup at SS closes only after its post-route ECO (run
  C27: -2.1 ps on the ring's range compare before it, +7.7 ps after).
  The flow's repair on estimated wires leaves that path at -22 to -26
  ps; C26 had met it at +25.2 ps before any ECO.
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
  36 of the partition's 50. Both layouts of C27 are new, and only
  sign-off's own draws have been made on them. On C20's partition `make
  drc-coverage` drew 49 of the 50 over 11 draws, and on C17's and C13's
  tops 649 and 789 of the 1,000, all with stock markers only
  (`runs/excerpts/drc_coverage_ttb_pair.txt`,
  `runs/excerpts/drc_coverage_ttb_top.txt`,
  `runs/excerpts/drc_coverage_ttb_top_c13.txt`); those layouts are not
  C27's.
- Own check `make view-agreement` passes on C27: setup at SS from a
  partition reads -8.7 to -1.9 ps against flat timing on all 896
  outputs, and hold at FF -3.3 to +0.6 ps. C23 and C26 had missed the
  setup bar at `lut_read` and `bank_addr` of some partitions, where
  flat timing saw the partition's output buffer drive its own wire to
  the pin and the top's net as one (`runs/c24_signoff.rst`, section 5).
  From `37e84f6` each output's buffer stands beside its pin, and the
  view has since read less setup than flat timing on every output. That
  the buffer's place was the whole cause rests on this one layout.
- Margins are thin: hold +4.3 ps at FF in the top's sign-off and in
  flat timing over the whole chip (the corner turn's read address to a
  bank SRAM's address pin), +8.4 ps at FF inside the partition alone,
  +20.3 ps from a partition to an SRAM data pin. Setup inside the
  partition is +7.7 ps at SS, and +7.6 ps in flat timing, on a ring's
  range compare. The post-route ECO keeps a 22 ps hold margin for
  endpoints reached from a partition and 16 ps for endpoints on an SRAM
  pin, and checks hold again on the routed wires (4 ps; run C27 read
  +4.3 ps there and routed no second round). Residues of the views,
  each from the Liberty model's single arc: hold at SS from a partition
  reads about 22 ps over flat (median), setup at FF about 11 ps over,
  and the check arcs into a partition are nominal; hold across the
  boundary is judged by flat timing.
- Repeatability: C25 ran the make of C24 again on the same RTL, flow
  and constraints, and its partition layout differs from C24's from the
  placed design on (synthesis the same, 2,066.6 um2; routed cell area
  2,551.5 against 2,551.7 um2, setup +3.6 against +5.8 ps). Which
  stage first differed is not known: C24's stage checksums were not
  kept. C25's are in `runs/excerpts/stage_times_c25.txt` (made by
  `scripts/stage_times.py`). Before the repairs the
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
- The top's post-route ECO routes every signal net again (25 min on
  C27), and then routes only changed nets for any hold endpoint under 4
  ps on the extracted wires; that second round did not run on C27 and
  has been tried on the partition's database only. The partition's
  post-route ECO routes only the nets that it changed (12 on C27, 27
  min, most of it in the router's passes over the whole partition).
- The partition's draws of C25 to C27 left survivor 91, which inverts `first_word` in
  the condition that clears the receiver's idle count at a header. By
  reading the receiver, no output can show it: the count is neither
  counted nor read while the word position is not 0, and the frame's
  next word clears it (`runs/c25_signoff.rst`, section 3). No proof was
  run for it.
- Three mutants of the top's draw survive the bench on C27 (29 of 30
  and 18 of 20 caught, above the bars), and two of the partition's with
  its own bench (10 and 91). The draw numbers its mutants anew in each
  run. C23's top
  survivor that delayed one lane's late bit into the all-late summary
  was caught in C24's draw by the `core_reset` test of `35fb77c`.
  Survivor 12 of the
  top and survivor 10 of the partition feed one elastic-buffer entry's
  clock gate an inverted clock, which stores the same word half a lane
  cycle early and shows at no port. The own check `make gate-clock`
  catches that change: it runs the top bench with a checker bound into
  every buffer that requires each entry's gated clock to rise only with
  its lane clock, and sign-off's `faults` check plants the inversion
  (`gate_clock_inverted`) and sees it fail. Sign-off's bench may not bind
  into the design and its mutant netlist holds no assertions, so the
  draws still count both as survivors. Survivor 106 (C23's 104), in
  the buffer of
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
- The top bench's `page_phase` run toggles the page registers of two
  partitions in traffic by 25 ring writes, performed at five phases of
  a crossing (schedule cycles 3, 8, 13, 18 and 23), and checks that no
  crossing mixes pages (section 4.7 of the specification). It fails
  when the page reaches the lookup address between releases (lane
  deskew's page latch taken in every cycle but the release: 15 errors).
  It does not check at which release a write takes effect: a ring write
  lasts about 190 core cycles from request to response, so the bench
  takes the old or the new page for every crossing released during it,
  and a page that took effect one release early would pass at the top's
  ports. No bench checks that timing; the partition bench uses page 0
  only.
- C27's top draw left survivor 91, the follow rule's compare
  (`(header_number ^ follow_number) == 12'd0`) stuck at 0 in
  `u_pair2.had_receiver`. With the second follow number beside it, the
  follow rule alone decides a header only on a lane whose CRC check
  fails in every crossing, at the second header after a jump of the
  numbers, and no test of either bench had such a jump: with `follows`
  held at 0 in the RTL, every partition test passed. After C27 the
  partition bench gained `jump_crc` (the jump of `damaged_after_jump`
  on a lane whose CRC check fails in every crossing, no damaged number),
  and the top bench's `crc_every_crossing` a jump after three silent
  crossings on every lane. With `follows` held at 0 both fail
  (`jump_crc`: crossing 1075 matches no allowed case, seeds 1 to 3;
  `crc_every_crossing`: 24 errors), and on the RTL both pass (seeds 1 to
  3; the top bench 29 of 29 items). A partition sign-off with
  `jump_crc` on the same build passed (`64ff09b`, 28 checks, mutants 29
  of 30 and 19 of 20). A top sign-off with the new `crc_every_crossing`
  on the same build, run at the same time as that partition sign-off,
  caught survivor 91 (mutants 29 of 30 and 19 of 20, survivors 12 and
  106) and passed every check but levels, which found no run of the
  partition that had judged its GDS (`ttb_pair: no run of its own has
  judged this GDS`); the partition's sign-off of that GDS passed, and at
  which moment the top's check read its report was not established. The
  top's sign-off of record stays that of `456807a`, with the earlier
  `crc_every_crossing`.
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
  every cycle against the reference model, and catches survivors 18
  (overflow bits) and 90 (a stray bank write after a four-cycle core
  reset) of the partition's draw. An extra bench does not count at a
  release, where that draw reads 28 of 30 and 19 of 20 (run C24).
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

The RTL was frozen at commit `dc8a5f6`. The changes that followed are
listed with their reasons, from a report or a failing test, in section
9.3 of the specification: the elastic buffer's pointer assertions start
after the first clear (commit `8451c3d`, `runs/t_r8_port_band.rst`; the
netlist is equivalent); the calibration's range compares the count above
the pedestal with the thresholds, so that a pedestal written in traffic
reaches each ring whole (commit `02bfa17`); and a late lane keeps a
header only when its crossing number is in sequence at the receiver
(commits `e98b7ef`, then `18fa718`, with the forms of the receiver's
logic of `4860c44` and `c2d88c6`); and a header is also in sequence when
it follows the number of the header before it, so that a lane whose CRC
check fails in every crossing keeps its sequence (commit `5187775`); and
a crossing whose CRC check passes sets the number expected next again,
beside the follow rule (commits `923ab82` and `f95d6d9`); and a header
is also in sequence when it is two more than the header two before it,
so that a damaged number after hunting or a jump costs only its own
crossing on every lane (section 9.3 names the commit). The
design changes went through new runs of the flow, C19, C23, C24, C26
and C27 (`runs/c19_signoff.rst`, `runs/c21_signoff.rst`,
`runs/c24_signoff.rst`, `runs/c26_signoff.rst`,
`runs/c27_signoff.rst`), not functional ECOs, so no ECO script or patch
belongs to them; the post-route ECOs of both levels
(`flow/ttb_pair_eco.tcl`, `flow/ttb_top/eco.tcl`) repair timing only
and are stages of the flow. The partition die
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
    make pair-eco                                 # partition: routed, then the post-route ECO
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
on the base run's guides; it then extracts the routed wires in a session
of its own and, for any hold endpoint still under 4 ps, adds buffers and
routes only the changed nets. The partition's result of record is that of
its own post-route ECO stage (`make pair-eco`, `flow/ttb_pair_eco.tcl`,
the partition's `eco` variant), which sizes cells against the base run's
final SPEF for setup and hold and routes only the changed nets; its views,
sign-off, own checks and the top all read that variant.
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
