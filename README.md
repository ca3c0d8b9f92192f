# Foyer-TTB

Foyer-TTB is the tower builder of a calorimeter trigger preprocessor. One chip
takes 16 serial lanes (8 electromagnetic, 8 hadronic), calibrates 256 trigger
towers every bunch crossing and streams each crossing out on one of eight
output ports. It is built in ASAP7 at a 1.0 GHz core clock as one lane-pair
partition (`ttb_pair`), hardened once and placed eight times, under a top
level (`ttb_top`) that holds 16 SRAMs, the crossbar and the output framers.

![Partition after routing](runs/ttb_pair_routed.png)

The design is **not signed off**. The partition `ttb_pair` is signed off
(`signoff run signoff/ttb_pair.toml`: SIGNOFF PASS, run P13). The top level
is routed with no router violation and streamed to GDS (run R6), and its
sign-off fails on slew, timing after routing and the gate-level simulation
from a random start. The open items are listed in `signoff/pending` and
below.

![Top after routing](runs/ttb_top_routed.png)

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 25 cycles per crossing | 25 | bench `+test=workload` |
| Release to last bank write | 30 cycles or fewer | 29 | bench `+test=workload` (trailer field) |
| Lane skew absorbed | `ELASTIC_DEPTH - 4` = 12 words | 12 words, all 16 lanes on one crossing | bench `+test=handoff` |
| Bench, coverage | every run, 90% lines and branches | 7 of 7 runs, 99.75% lines, 99.18% branches | `signoff run signoff/ttb_top.toml --only lock,design,bench,coverage,mutants` |
| Mutants, top draw | 85% and 70% | 29 of 30, 19 of 20 | same run |
| Mutants, partition draw | 85% and 70% | 28 of 30, 19 of 20 | `signoff run signoff/ttb_pair.toml`, run P13 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `signoff run signoff/ttb_pair.toml --record`, run P13 |
| Partition cells | 23,000 planned | 14,010 (synthesis), 15,068 (routed) | run P13 |
| Partition setup, SS | 0 or more | +43.3 ps func, +371.7 ps shift | `signoff run signoff/ttb_pair.toml`, run P13 |
| Partition hold, FF | 0 or more | +7.7 ps | same run |
| Lane clock insertion and skew | 350 ps, 80 ps | 215.8 ps, 47.8 ps (SS, all 16 lanes) | `make flat-timing` on runs P13 and R6 |
| Gray bus delay and spread | 700 ps, 150 ps | 122.5 ps, 57.1 ps (SS); 62.6 ps, 29.8 ps (FF) | `make gray-bus` on run P13 |
| Partition static IR drop | 1.0% | 0.48% | run P13 |
| Partition DRC, LVS, routing | clean | clean, 0 router violations | run P13 |
| Partition utilization | 58% within 2 points | 59.3% routed | `make targets` on run P13 |
| SLVT share | 28% of cells or less | 0% (partition), 7.1% (top) | `make targets` on runs P13 and R6 |
| Outline | 2:1 partition, 5:2 top, channels 12 um or less | 2.04:1, 2.50:1, 2.16 um | `make targets` on runs P13 and R6 |
| Lookup and bank pins over their own SRAM | 16 of 16 | 16 of 16 | `make targets` on run R6 |
| Scan shift, every chain | pass | pass, 4 partition chains; 35 chains through the routed top and partitions | `make scan-check` on P13, `make top-scan-check` on R6 |
| core_clk insertion and skew, whole chip | 590 ps, 100 ps | 550.3 ps, **161.1 ps** (SS) | `make flat-timing` on runs P13 and R6 |
| Boundary paths, flat | 0 or more | **-496.5 ps** setup (`scan_in[31]`, func, SS), **-4.1 ps** hold (FF) | same run |
| Top router violations | 0 | 0, global route without overflow | run R6 |
| Top DRC | no class beyond a stock block's | **M6.W.3, M7.W.3**, 23 markers on the clock trunk | `signoff run signoff/ttb_top.toml --only drc`, run R6 |
| Top LVS | clean | **not run**: the `signoff` process exceeds the machine's 47 GB (`tool:` row) | `--only lvs`, run R6 |
| Hand-off views, both levels | GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode | all 18 files written | `make -j2 handoff` on runs P13 and R6 |
| Top static IR drop | 1.5% | 1.24% VDD, 1.18% VSS | `signoff run signoff/ttb_top.toml --only ir`, run R6 |
| Top clock-pin slew, TT | 60 ps | **123.0 ps**, 28 of 5,633 pins over | `signoff run signoff/ttb_top.toml --only clocks,...`, run R6 |
| Top setup, SS | 0 or more | **-99.0 ps** (`scan_in[31]` in func mode) | `signoff run signoff/ttb_top.toml`, run R6 |
| Top hold, FF | 0 or more | **-54.1 ps**, 75 endpoints | same run |
| Top slew | 320 ps | **358 pins over** at SS, worst 1,224 ps | same run |
| Top gate-level simulation | every test, four starts | **fails from random start 2** (partition RTL assertion) | same run |

## Open items

- Top slew and timing after routing. The top repairs timing on global-route
  parasitics only, since design repair after global routing leaves buffers
  that legalisation cannot place (DPL-0036, again in a trial this session).
  After detailed routing 358 pins miss the slew limit and hold misses by up
  to 54 ps at FF (run R6). The post-route ECO stage (`make top-eco`) repairs
  both, but its incremental detailed route diverges, so it is not part of
  `make signoff` (`runs/t_r5_routed.rst`).
- Scan inputs in func mode. `scan_in[31]` reaches its partition across the
  die with no buffer and misses setup by 99 ps at SS in func mode (497 ps in
  flat timing).
- Port buffers. 1,070 top ports reach a partition pin or a flop with no
  buffer, because the band between die and core has no rows.
- core_clk skew over top and partition registers is 161 ps against 100
  (flat timing); insertion is 550 ps against 590.
- The ring clock's leaf buffers stand up to 100 um from their registers,
  which gave 74 ps of clock slew at TT against 60 in run R5.
- Gate-level simulation of the top fails from a random start: the elastic
  buffer's pointer assertions fire before the first clear. They need a
  first-clear guard in `rtl/elastic_buffer.sv`, which changes the
  partition's RTL and means rebuilding both levels.
- The whole top sign-off run was stopped by the machine's memory limit
  (the `signoff` process reached 43 GB), so its checks were completed in
  smaller `--only` runs. LVS of the top could not run at all: `--only lvs`
  alone grew to 49 GB and was killed. It stands in `signoff/pending` as a
  `tool:` row, and no project check stands in for it yet.
- DRC of the top breaks M6.W.3 and M7.W.3 (23 markers) on the clock
  trunk, whose non-default rule doubled the wire width, an even multiple of
  the minimum that the kit bars. The trunk hook now triples it; no run has
  built that yet. An earlier top DRC run found front-end markers inside
  every partition copy, which came from a GDS merged with unresolved LEF
  paths after a build folder was moved (`runs/t_r5_routed.rst`, section 9).
- Bits 6 and 7 of the partition status word (buffer overflow) reach the top
  but no top port, so no bench run can see them. The overflow stays visible
  in the partition's `lane_state` register.

## RTL freeze

The RTL is frozen at commit `dc8a5f6`, with a partition die of 96.768 x
47.520 um (4,598 um2) and a top die of 488.754 x 195.480 um (95,542 um2),
as derived in section 9 of the specification.

## Build and test

The tools are those of the machine image: OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants at both levels, the partition flow
through global placement with the floorplan check, and `signoff run --early`
on each level.

The flow runs by stage, each stage keeping its database under `build/flow/`:

    make pair-synth pair-floorplan pair-place     # partition
    make top-synth top-floorplan top-place        # top, after the partition's views
    make signoff                                  # every level to GDS, then signoff
    make -j2 handoff                              # GDS, LEF, Liberty, netlist, SPEF, SDC

Each stage is rebuilt when the checksum of its inputs changes (settings,
RTL, constraints, hooks and the partition's views), not by file dates.
The project's own checks are `make scan-check` and `make top-scan-check`
(scan shift through every chain), `make flat-timing`, `make gray-bus`,
`make targets`, `make four-state` and `make model-check`.

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two SRAMs |
| `model/` | reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | model check and the four-state reset run |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface and plan review |
| `runs/` | run table, run records, layout pictures |
