# ============================================================================
# checks.mk
# Project checks, DRC windows and stage times
# ============================================================================

# Included by the root Makefile, which sets FLOW_HOME, BUILD and OPENROAD.
# Each check prints its tables and keeps its logs under build/checks.
STA            ?= sta
CHECK_THREADS  ?= 3
CHECKS         := $(CURDIR)/build/checks
CHECK_PAIR     := $(BUILD)/ttb_pair/results/asap7/ttb_pair/eco
CHECK_TOP      ?= $(BUILD)/ttb_top/results/asap7/ttb_top/eco

STA_CHECK       = FLOW_HOME=$(FLOW_HOME) TTB_TOP_RESULTS=$(CHECK_TOP) $(STA) -threads $(CHECK_THREADS) -no_init -no_splash -exit
OPENROAD_CHECK  = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit

.PHONY: flat-timing gray-bus targets view-agreement

# ============================================================================
# Estimated views
# ============================================================================

# The timing checks read sign-off's routed netlist and parasitics where they
# exist. Until then they read these, from each level's latest database from
# placement on. The flow's database names sort in the order of its steps.
# The views are written on every run, because a rerun of a stage can leave
# a latest database that is older than the views.
latest_odb = $(or $(lastword $(sort $(wildcard $(1)/[3456]_*.odb))),$(1)/3_place.odb)

.PHONY: pair-estimate top-estimate

pair-estimate: $(call latest_odb,$(CHECK_PAIR))
	mkdir -p $(CHECKS)/views
	VIEWS_ODB=$< VIEWS_OUT=$(CHECKS)/views/ttb_pair $(OPENROAD_CHECK) scripts/estimate_views.tcl > $(CHECKS)/views/ttb_pair.log 2>&1

top-estimate: $(call latest_odb,$(CHECK_TOP))
	mkdir -p $(CHECKS)/views
	VIEWS_ODB=$< VIEWS_OUT=$(CHECKS)/views/ttb_top $(OPENROAD_CHECK) scripts/estimate_views.tcl > $(CHECKS)/views/ttb_top.log 2>&1

# ============================================================================
# Checks
# ============================================================================

# The partition's timing views against flat timing at every core-side
# partition pin, func mode, SS and FF: the top on the views that it was
# built and signed off on, and the top with the partitions' routed netlists
# and parasitics (scripts/view_agreement.tcl), compared pin by pin
# (scripts/view_agreement.py, which bars hold at FF and setup at SS from a
# partition to the top).
VIEW_AGREEMENT := $(CHECKS)/view_agreement

view-agreement:
	@mkdir -p $(VIEW_AGREEMENT)
	@rm -f $(VIEW_AGREEMENT)/*.txt
	@status=0; \
	for corner in slow fast; do \
	    for session in view flat; do \
	        run=$(VIEW_AGREEMENT)/$${session}_$$corner; \
	        VIEW_SESSION=$$session VIEW_CORNER=$$corner VIEW_LIB=$(PAIR_VIEWS)/ttb_pair_$$corner.lib \
	            VIEW_OUT=$$run.txt $(STA_CHECK) scripts/view_agreement.tcl > $$run.log 2>&1 \
	            || { status=1; echo "view-agreement: $$session $$corner failed, see $$run.log"; }; \
	    done; \
	done; \
	python3 scripts/view_agreement.py $(VIEW_AGREEMENT) || status=1; \
	exit $$status

# Every session runs, so that each prints its table, and the target fails
# if any of them does.
flat-timing: pair-estimate top-estimate
	@status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        run=$(CHECKS)/flat_timing_$${mode}_$$corner; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$$run.rpt \
	            $(STA_CHECK) scripts/flat_timing.tcl > $$run.log 2>&1 || status=1; \
	        grep -v '^Warning' $$run.log; \
	    done; \
	done; \
	exit $$status

# Both corners run, and the excerpt of the two reports fails if a bus or a
# corner is missing from them. GRAY_RUN names the run in the excerpt.
GRAY_RUN ?= not named

gray-bus: pair-estimate top-estimate
	@status=0; \
	for corner in slow fast; do \
	    run=$(CHECKS)/gray_bus_$$corner; \
	    GRAY_CORNER=$$corner $(STA_CHECK) scripts/gray_bus.tcl > $$run.log 2>&1 || status=1; \
	    grep -v '^Warning' $$run.log; \
	done; \
	python3 scripts/gray_bus_excerpt.py --run "$(GRAY_RUN)" $(CHECKS)/gray_bus_slow.log $(CHECKS)/gray_bus_fast.log \
	    > $(CHECKS)/gray_bus_excerpt.txt || status=1; \
	cat $(CHECKS)/gray_bus_excerpt.txt; \
	exit $$status

TARGETS_PAIR_ODB ?= $(CHECK_PAIR)/6_final.odb
TARGETS_TOP_ODB  ?= $(CHECK_TOP)/6_final.odb

targets:
	@mkdir -p $(CHECKS)
	@status=0; \
	for entry in ttb_pair:$(TARGETS_PAIR_ODB) ttb_top:$(TARGETS_TOP_ODB); do \
	    run=$(CHECKS)/targets_$${entry%%:*}; \
	    TARGETS_ODB=$${entry#*:} $(OPENROAD_CHECK) scripts/targets.tcl > $$run.log 2>&1 || status=1; \
	    grep -v '^\[INFO' $$run.log; \
	done; \
	exit $$status

# ============================================================================
# Scan chains of the top
# ============================================================================

.PHONY: top-scan-chains top-scan-check

# The partition's chains are traced on its routed database first. The top's
# chains are then traced through them, and a shift runs through all 35
# chains in the top netlist together with the partition's.
TOP_SCAN_CHAINS       := 32 core_clk 33 core_clk 34 ring_clk
TOP_SCAN_ODB          ?= $(TOP_SIGNED)/6_final.odb
TOP_SCAN_NETLIST      ?= $(TOP_SIGNED)/6_final.v
TOP_SCAN_PAIR_ODB     ?= $(CHECK_PAIR)/6_final.odb
TOP_SCAN_PAIR_NETLIST ?= $(CHECK_PAIR)/6_final.v
TOP_SCAN_DIR           = $(CHECKS)/scan_top

top-scan-chains:
	mkdir -p $(TOP_SCAN_DIR)
	SCAN_ODB=$(TOP_SCAN_PAIR_ODB) SCAN_REPORT=$(TOP_SCAN_DIR)/ttb_pair_chains.txt \
	    SCAN_CHAINS='$(PAIR_SCAN_CHAINS)' \
	    $(OPENROAD_CHECK) scripts/scan_chains.tcl > $(TOP_SCAN_DIR)/ttb_pair_chains.log 2>&1 \
	    || { cat $(TOP_SCAN_DIR)/ttb_pair_chains.log; exit 1; }
	SCAN_ODB=$(TOP_SCAN_ODB) SCAN_REPORT=$(TOP_SCAN_DIR)/chains.txt \
	    SCAN_CHAINS='$(TOP_SCAN_CHAINS)' SCAN_BLOCKS='ttb_pair $(TOP_SCAN_DIR)/ttb_pair_chains.txt' \
	    $(OPENROAD_CHECK) scripts/scan_chains.tcl

top-scan-check: top-scan-chains
	FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh $(TOP_SCAN_NETLIST) $(TOP_SCAN_DIR)/chains.txt \
	    $(TOP_SCAN_DIR) $(TOP_SCAN_PAIR_NETLIST)

# ============================================================================
# Top LVS with black-box partitions and SRAMs
# ============================================================================

# A second, independent LVS of the top alone. It stood in for the sign-off
# LVS while that check's process outgrew the machine's memory (run R6).
# Partitions and SRAMs are compared by their LEF pins.
.PHONY: top-lvs

top-lvs:
	LVS_RESULTS=$(TOP_SIGNED) LVS_PARTITION_LEF=$(BUILD)/ttb_pair/abstract/ttb_pair.lef \
	    LVS_DIR=$(CHECKS)/top_lvs FLOW_HOME=$(FLOW_HOME) scripts/top_lvs.sh

# ============================================================================
# Reset, model and clock gate checks
# ============================================================================

.PHONY: four-state model-check gate-clock

# Icarus four-state run: no control output unknown after reset
four-state:
	FLOW_HOME=$(FLOW_HOME) tests/four_state/run.sh

# Reference model against known values
model-check:
	tests/model/run.sh

# ============================================================================
# DRC windows over further seeds
# ============================================================================

# Sign-off's DRC draws a fifth of a large die's windows (200 of the top's
# 1,000). This runs the same check alone with further seeds, one output
# folder a seed, until every window has been drawn once or DRC_MINUTES
# have passed, and reports each draw's windows and any marker outside the
# stock classes. A draw with such a marker does not stop the others. A seed
# whose folder holds a finished run is not drawn again, and the sign-off
# run's own draw counts as well.
.PHONY: drc-coverage

DRC_LEVEL    ?= ttb_top
DRC_JOBS     ?= 8
DRC_MINUTES  ?= 1440
DRC_SEEDS    ?= $(shell seq 1 100)
DRC_OUT      ?= $(CURDIR)/build/so
DRC_REPORT    = $(DRC_OUT)/drc_coverage_$(DRC_LEVEL).txt
DRC_PYTHON   ?= $(or $(PYTHON_EXE),python3)

drc-coverage:
	@mkdir -p $(DRC_OUT)
	@start=$$(date +%s); status=3; draws=""; \
	if [ -f build/signoff/$(DRC_LEVEL)/report.json ] && [ -d build/signoff/$(DRC_LEVEL)/drc ]; then \
	    draws=build/signoff/$(DRC_LEVEL); \
	fi; \
	for seed in $(DRC_SEEDS) last; do \
	    $(DRC_PYTHON) scripts/drc_coverage.py --level $(DRC_LEVEL) $$draws > $(DRC_REPORT); \
	    status=$$?; \
	    for draw in $$draws; do \
	        case $$draw in build/signoff/*) ;; *) [ -f $$draw/windows_located.txt ] && rm -f $$draw/drc/window*.gds ;; esac; \
	    done; \
	    [ $$status -eq 3 ] || [ $$status -eq 4 ] || break; \
	    if [ $$seed = last ]; then \
	        echo "drc-coverage: no seed left in DRC_SEEDS" >> $(DRC_REPORT); \
	        break; \
	    fi; \
	    out=$(DRC_OUT)/drc_$(DRC_LEVEL)_$$seed; \
	    if ! [ -f $$out/report.json ]; then \
	        if [ $$(( $$(date +%s) - start )) -ge $$(( $(DRC_MINUTES) * 60 )) ]; then \
	            echo "drc-coverage: time limit of $(DRC_MINUTES) minutes reached" >> $(DRC_REPORT); \
	            break; \
	        fi; \
	        echo "drc-coverage: seed $$seed into $$out"; \
	        signoff run signoff/$(DRC_LEVEL).toml --only drc --seed $$seed -j $(DRC_JOBS) --out $$out > $$out.log 2>&1; \
	        test -f $$out/report.json || { echo "drc-coverage: seed $$seed wrote no report, see $$out.log"; status=1; break; }; \
	    fi; \
	    draws="$$draws $$out"; \
	done; \
	cat $(DRC_REPORT); \
	[ $$status -eq 0 ]

# ============================================================================
# Stage times
# ============================================================================

# Elapsed time, peak memory and database checksum of every flow stage of
# both levels, with the sign-off runs' wall time, from the logs of the build
# folder STAGE_BUILD. The table also goes to build/stage_times.txt.
.PHONY: stage-times

STAGE_BUILD ?= $(CURDIR)/build

stage-times:
	python3 scripts/stage_times.py --out $(CURDIR)/build/stage_times.txt $(STAGE_BUILD)

# ============================================================================
# Gated clocks
# ============================================================================

# Top bench with every buffer entry's gated clock checked against its lane
# clock, which sign-off's bench may not reach
gate-clock:
	tests/gate_clock/run.sh

