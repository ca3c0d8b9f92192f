# ============================================================================
# ci.mk
# Continuous-integration targets
# ============================================================================

# Included by the root Makefile. Every result goes under build/ci, apart from
# the partition flow, which CI runs through placement in its own folder.
CI_DIR        := $(CURDIR)/build/ci
CI_ABSTRACT   := $(CI_DIR)/pair_abstract
CI_ABS_RESULT := $(CI_ABSTRACT)/results/asap7/ttb_pair/base
CI_TOP_WORK   := $(CI_DIR)/ttb_top
CI_TOP_SYNTH  := $(CI_TOP_WORK)/results/asap7/ttb_top/base/1_2_yosys.v

SIGNOFF       ?= signoff

.PHONY: ci ci-checks ci-side ci-bench-top ci-bench-pair ci-mutants ci-pair \
        ci-early-pair ci-pair-views-slow ci-pair-abstract ci-top-synth ci-early-top

# ============================================================================
# Core budget
# ============================================================================

# CI takes four cores on any machine: three make jobs, the flow's steps at
# four threads and the sign-off runs' own counts below. The mutants and the
# flow are the two long jobs. The mutants take four cores, and the top's
# early run, which ends CI alone, as many. The benches and short runs
# follow each other in the third job at one core, so that they never hold
# the flow back. The partition's placement gives the same databases at 4, 6
# and 12 threads, so CI judges the placement that the flow itself builds.
# Every check runs to its end, so that one failure hides no other.
CI_MAKE_JOBS       := 3
CI_THREADS         := 4
CI_MUTANT_JOBS     := 4
CI_BENCH_JOBS      := 1
CI_PAIR_EARLY_JOBS := 2
CI_TOP_EARLY_JOBS  := 4

# Each job's output is printed whole when it ends, so the log reads in order.
ci:
	$(MAKE) --no-print-directory -j$(CI_MAKE_JOBS) --keep-going --output-sync=target \
	    NUM_CORES=$(CI_THREADS) ci-checks

ci-checks: ci-mutants ci-early-top ci-early-pair ci-side

ci-side:
	$(MAKE) --no-print-directory -j1 --keep-going \
	    ci-bench-top ci-bench-pair four-state model-check gate-clock views-self-test

# ============================================================================
# Bench, coverage and mutants
# ============================================================================

ci-bench-top:
	$(SIGNOFF) run signoff/ttb_top.toml -j $(CI_BENCH_JOBS) \
	    --only lock,design,bench --out $(CI_DIR)/top_bench

# The partition is tested where it stands, by the top's bench. Its own
# bench at its ports runs only under coverage and mutants, so CI takes the
# partition's coverage as well.
ci-bench-pair:
	$(SIGNOFF) run signoff/ttb_pair.toml -j $(CI_BENCH_JOBS) \
	    --only lock,design,bench,coverage --out $(CI_DIR)/pair_bench

# The top's draw covers the partition's modules as well.
ci-mutants:
	$(SIGNOFF) run signoff/ttb_top.toml -j $(CI_MUTANT_JOBS) \
	    --only coverage,mutants --out $(CI_DIR)/top_mutants

# ============================================================================
# Partition through placement, floorplan check and early sign-off
# ============================================================================

ci-pair: check-floorplan

ci-early-pair: ci-pair
	$(SIGNOFF) run signoff/ttb_pair.toml -j $(CI_PAIR_EARLY_JOBS) \
	    --early $(PAIR_PLACED) --out $(CI_DIR)/pair_early

# ============================================================================
# Top synthesis on an early partition view, and early sign-off
# ============================================================================

# Views of the placed partition, one corner per session, the typical one
# for sign-off's typical corner. Their clock pins carry no tree yet, so they
# serve synthesis and the early run only. Synthesis needs the slow view
# alone and starts while the other two are written.
ci-pair-views-slow: ci-pair
	mkdir -p $(CI_ABS_RESULT)
	cp $(PAIR_RESULTS)/3_place.odb $(PAIR_RESULTS)/3_place.sdc $(CI_ABS_RESULT)/
	$(ORFS_PAIR) WORK_HOME=$(CI_ABSTRACT) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract

ci-pair-abstract: ci-pair-views-slow
	$(ORFS_PAIR) WORK_HOME=$(CI_ABSTRACT) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract
	$(ORFS_PAIR) WORK_HOME=$(CI_ABSTRACT) ABSTRACT_SOURCE=3_place CORNERS=typical \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' do-generate_abstract

# The early run reads the Yosys netlist, so the synthesis stops there,
# without the flow's database of it.
ci-top-synth: ci-pair-views-slow
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/ttb_top/config.mk \
	    WORK_HOME=$(CI_TOP_WORK) \
	    TOP_PAIR_DIR=$(CI_ABS_RESULT) \
	    NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$(DONT_USE_CELLS)' $(CI_TOP_SYNTH)

ci-early-top: ci-top-synth ci-pair-abstract
	$(SIGNOFF) run signoff/ttb_top.toml -j $(CI_TOP_EARLY_JOBS) -D pair_views=$(CI_ABS_RESULT) \
	    --early $(CI_TOP_SYNTH) --out $(CI_DIR)/top_early
