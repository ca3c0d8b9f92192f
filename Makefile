# ============================================================================
# Makefile
# Foyer-TTB partition flow and checks
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
# Thread count of every flow step, pinned: a step repeats exactly only at
# the same count. The partition's flow runs alone, and the top's beside
# the partition's sign-off only, so each level takes 12 of the 15 cores.
# CI sets its own count (flow/ci.mk).
NUM_CORES      ?= 12
OPENROAD       ?= openroad
BUILD          := $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin, so every flop maps to DFFHQN instead.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ============================================================================
# Partition
# ============================================================================

PAIR_CONFIG    := $(CURDIR)/flow/ttb_pair/config.mk
PAIR_WORK      := $(BUILD)/ttb_pair
PAIR_RESULTS   := $(PAIR_WORK)/results/asap7/ttb_pair/base
PAIR_PLACED    := $(PAIR_RESULTS)/3_place.odb
# The results of record: the base run after the post-route ECO
PAIR_SIGNED    := $(PAIR_WORK)/results/asap7/ttb_pair/eco
PAIR_FINAL     := $(PAIR_SIGNED)/6_final.odb
PAIR_VIEWS     := $(PAIR_WORK)/abstract

# ORFS's own Makefile is not safe for parallel jobs (a stage can start
# before the files of the one before it exist), so it always runs with -j1,
# also under make -j2 signoff or handoff.
ORFS_PAIR       = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(PAIR_CONFIG) \
                  WORK_HOME=$(PAIR_WORK) \
                  NUM_CORES=$(NUM_CORES) \
                  DONT_USE_CELLS='$(DONT_USE_CELLS)'

PAIR_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ttb_pair.json"))["files"]))')
PAIR_INPUTS    := $(PAIR_CONFIG) $(PAIR_RTL) $(sort $(wildcard flow/ttb_pair/*.tcl flow/common/*.tcl constraints/ttb_pair_*.sdc))
PAIR_SUM       := $(shell cat $(PAIR_INPUTS) | sha1sum | cut -c1-40)
PAIR_STAMP     := $(PAIR_WORK)/inputs.sha1

.PHONY: pair-synth pair-floorplan pair-global-place pair-place pair-cts pair-route \
        pair-final pair-eco pair-views pair-clean pair-inputs views-self-test

# ORFS judges its stages by file dates, and a new checkout has new dates. The
# stamp holds a checksum of the partition's settings, hooks, RTL and
# constraints instead: when it matches, every built file is dated now so
# that ORFS keeps it, and when it differs the partition starts again from
# synthesis.
pair-inputs:
	@mkdir -p $(PAIR_WORK)
	@if [ "$$(cat $(PAIR_STAMP) 2>/dev/null)" = "$(PAIR_SUM)" ]; then \
	    find $(PAIR_WORK) -type f -exec touch -d "@$$(date +%s)" {} + ; \
	else \
	    $(ORFS_PAIR) clean_all && echo $(PAIR_SUM) > $(PAIR_STAMP) ; \
	fi

# Each stage keeps its database under $(PAIR_RESULTS).
pair-synth: pair-inputs
	$(ORFS_PAIR) synth

pair-floorplan: pair-inputs
	$(ORFS_PAIR) floorplan

pair-global-place: pair-inputs
	$(ORFS_PAIR) $(PAIR_RESULTS)/3_3_place_gp.odb

pair-place: pair-inputs
	$(ORFS_PAIR) place

pair-cts: pair-inputs
	$(ORFS_PAIR) cts

pair-route: pair-inputs
	$(ORFS_PAIR) route

# Fill, extraction, final report and GDS
pair-final: pair-inputs
	$(ORFS_PAIR) finish

# Post-route ECO
#
# flow/ttb_pair_eco.tcl sizes the routed base variant's cells against its
# extracted wires for setup and hold, routes the changed nets again and
# writes 6_1_fill.odb of the eco variant, from which the stock report and
# GDS steps go on. The synthesis netlist is copied along. The script lies
# outside flow/ttb_pair, so that the base stages keep their checksum.
#   PAIR_ECO_SETUP_MARGIN  setup is repaired to this slack (ps)
#   PAIR_ECO_HOLD_MARGIN   hold is repaired to this slack (ps)
PAIR_ECO_SCRIPT = flow/ttb_pair_eco.tcl
PAIR_ECO_VARS   = PAIR_ECO_SETUP_MARGIN=8 PAIR_ECO_HOLD_MARGIN=8
PAIR_ECO_DIRS   = $(foreach dir,logs objects reports results,$(PAIR_WORK)/$(dir)/asap7/ttb_pair/eco)
PAIR_ECO_STAMP  = $(PAIR_WORK)/eco.sha1

# The stage runs again when the base run's input checksum, the script or
# the settings above change, or when a result is missing.
pair-eco: pair-final
	@sum=$$( (cat $(PAIR_STAMP) $(PAIR_ECO_SCRIPT); echo '$(PAIR_ECO_VARS)') | sha1sum | cut -c1-40 ); \
	if [ "$$(cat $(PAIR_ECO_STAMP) 2>/dev/null)" = "$$sum" ] && \
	   [ -s $(PAIR_SIGNED)/6_final.odb ] && [ -s $(PAIR_SIGNED)/6_final.gds ]; then \
	    echo "pair-eco: up to date"; exit 0; \
	fi; \
	rm -f $(PAIR_ECO_STAMP); \
	mkdir -p $(PAIR_ECO_DIRS) && \
	rm -f $(PAIR_SIGNED)/6_* && \
	cp $(PAIR_RESULTS)/1_2_yosys.v $(PAIR_SIGNED)/ && \
	$(ORFS_PAIR) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$(PAIR_ECO_SCRIPT) \
	  RUN_LOG_NAME_STEM=6_0_eco PAIR_ECO_SOURCE=$(PAIR_RESULTS)/6_final.odb \
	  PAIR_ECO_SPEF=$(PAIR_RESULTS)/6_final.spef $(PAIR_ECO_VARS) && \
	test -f $(PAIR_SIGNED)/6_1_fill.odb && \
	$(ORFS_PAIR) FLOW_VARIANT=eco do-6_report && \
	$(ORFS_PAIR) FLOW_VARIANT=eco do-gds && \
	echo $$sum > $(PAIR_ECO_STAMP) || { echo "pair-eco: failed, see $(PAIR_WORK)/logs/asap7/ttb_pair/eco"; exit 1; }

# Abstract and timing views for the top, one corner a session, from the
# flow's constraints without input drivers, of the eco variant
PAIR_VIEW_RUN   = $(ORFS_PAIR) FLOW_VARIANT=eco VIEWS_DIR=$(PAIR_VIEWS) \
                  VIEWS_SDC=$(CURDIR)/constraints/ttb_pair_common.sdc \
                  RUN_SCRIPT=$(CURDIR)/flow/views/abstract.tcl run

# Slew (ps) that the top's tree gives the partition's clock pins, by corner,
# for the views. The slow and typical values are medians over the eight
# partitions of run C2's routed top (core_clk 101 to 121 and 75 to 91 ps;
# run V1). The fast view's clock-to-output arcs are tables of load only, so
# a copy whose pin sees a faster edge launches earlier than the view says,
# and the view then reads hold from a partition high. Its core_clk slew is
# therefore the low end of what the top gives (35.9 to 66.9 ps on C25).
#                                   port          ps
PAIR_CLOCK_SLEWS_slow    := core_clk     110 lane_em_clk  14 lane_had_clk 14
PAIR_CLOCK_SLEWS_typical := core_clk      80 lane_em_clk  10 lane_had_clk 10
PAIR_CLOCK_SLEWS_fast    := core_clk      35 lane_em_clk   8 lane_had_clk  8

# The fast view is the hold corner's: its clock-to-output arcs come from a
# second session that times the early path (VIEWS_ARCS = early in
# flow/views/abstract.tcl), taken into the late model by
# flow/views/early_outputs.py. Both models stay in PAIR_VIEWS_EARLY.
PAIR_VIEWS_EARLY := $(PAIR_WORK)/views_early

# The splice's own test: made-up views, and a pair that must be refused
views-self-test:
	python3 flow/views/early_outputs.py --self-test
	python3 scripts/view_agreement.py --self-test

pair-views: pair-eco
	$(PAIR_VIEW_RUN) CORNERS=slow    RUN_LOG_NAME_STEM=views_slow \
	    VIEWS_CLOCK_SLEWS='$(PAIR_CLOCK_SLEWS_slow)'
	rm -f $(PAIR_VIEWS)/ttb_pair_fast.lib $(PAIR_VIEWS_EARLY)/ttb_pair_fast_*.lib
	$(PAIR_VIEW_RUN) CORNERS=fast    RUN_LOG_NAME_STEM=views_fast \
	    VIEWS_CLOCK_SLEWS='$(PAIR_CLOCK_SLEWS_fast)' \
	    VIEWS_LIB=$(PAIR_VIEWS_EARLY)/ttb_pair_fast_late.lib
	$(PAIR_VIEW_RUN) CORNERS=fast    RUN_LOG_NAME_STEM=views_fast_early \
	    VIEWS_CLOCK_SLEWS='$(PAIR_CLOCK_SLEWS_fast)' VIEWS_ARCS=early \
	    VIEWS_LIB=$(PAIR_VIEWS_EARLY)/ttb_pair_fast_early.lib
	python3 flow/views/early_outputs.py $(PAIR_VIEWS_EARLY)/ttb_pair_fast_late.lib \
	    $(PAIR_VIEWS_EARLY)/ttb_pair_fast_early.lib $(PAIR_VIEWS)/ttb_pair_fast.lib
	$(PAIR_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=views_typical \
	    VIEWS_CLOCK_SLEWS='$(PAIR_CLOCK_SLEWS_typical)' \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)'
	test -s $(PAIR_VIEWS)/ttb_pair.lef
	test -s $(PAIR_VIEWS)/ttb_pair_slow.lib
	test -s $(PAIR_VIEWS)/ttb_pair_fast.lib
	test -s $(PAIR_VIEWS)/ttb_pair_typical.lib

pair-clean:
	rm -rf $(PAIR_WORK)

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-floorplan early-pair scan-check scan-shift

check-floorplan: pair-place
	CHECK_ODB=$(PAIR_PLACED) CHECK_CONFIG=$(PAIR_CONFIG) \
	    $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl

early-pair: pair-place
	signoff run signoff/ttb_pair.toml --early $(PAIR_PLACED)

# Chains traced on the routed database, then a shift through each of them
# in the routed netlist. PAIR_SCAN_CHAINS lists the partition's chains and
# their clocks, as the flow stitches them.
PAIR_SCAN_CHAINS := 0 core_clk 1 core_clk 2 lane_em_clk 3 lane_had_clk
SCAN_ODB       ?= $(PAIR_FINAL)
SCAN_NETLIST   ?= $(PAIR_SIGNED)/6_final.v
SCAN_DIR       := $(PAIR_WORK)/scan

scan-check: pair-eco
	$(MAKE) --no-print-directory scan-shift

# The same on the partition as built, without asking the flow first
scan-shift:
	mkdir -p $(SCAN_DIR)
	SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_DIR)/chains.txt SCAN_CHAINS='$(PAIR_SCAN_CHAINS)' \
	    $(OPENROAD) -exit -no_splash -no_init scripts/scan_chains.tcl
	FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt $(SCAN_DIR)

# ============================================================================
# Top
# ============================================================================

-include flow/ttb_top.mk

# ============================================================================
# Hand-off views of both levels
# ============================================================================

include flow/handoff.mk

# ============================================================================
# Project checks
# ============================================================================

include flow/checks.mk

# ============================================================================
# Continuous integration
# ============================================================================

-include flow/ci.mk

# ============================================================================
# Sign-off of every level
# ============================================================================

-include flow/signoff.mk
