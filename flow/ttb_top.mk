# ============================================================================
# ttb_top.mk
# Make targets for the top level flow
# ============================================================================

# Included by the root Makefile, which sets FLOW_HOME, NUM_CORES, BUILD and
# DONT_USE_CELLS for both levels.
TOP_CONFIG     := $(CURDIR)/flow/ttb_top/config.mk
TOP_WORK       := $(BUILD)/ttb_top
TOP_RESULTS    := $(TOP_WORK)/results/asap7/ttb_top/base
# The results of record: the base run after the post-route ECO
TOP_SIGNED     := $(TOP_WORK)/results/asap7/ttb_top/eco

ORFS_TOP        = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(TOP_CONFIG) \
                  WORK_HOME=$(TOP_WORK) \
                  NUM_CORES=$(NUM_CORES) \
                  DONT_USE_CELLS='$(DONT_USE_CELLS)'

TOP_PAIR_DIR   ?= $(BUILD)/ttb_pair/abstract
TOP_PAIR_GDS   ?= $(BUILD)/ttb_pair/results/asap7/ttb_pair/eco/6_final.gds

.PHONY: top-inputs top-synth top-floorplan top-global-place top-place top-cts \
        top-global-route top-route top-final top-eco top-clean

# ============================================================================
# Stage inputs
# ============================================================================

# ORFS judges stages by file dates, which a new checkout resets. Each stage
# has a checksum of its own inputs chained to the one before it instead.
# Matching stages are dated now so that ORFS keeps them, and the first
# stage whose checksum differs is cleaned, with every stage after it. A hook
# that no stage lists counts as a synthesis input.
TOP_STAGES           := synth floorplan place cts route finish
TOP_HOOKS            := $(sort $(wildcard flow/ttb_top/*.tcl flow/common/*.tcl))
TOP_INPUTS_floorplan := $(filter $(addprefix flow/ttb_top/,die_area.tcl macro_place.tcl io_place.tcl pdn.tcl scan_replace.tcl) \
                          flow/common/taps.tcl flow/common/scan_replace.tcl,$(TOP_HOOKS)) \
                        $(TOP_PAIR_DIR)/ttb_pair.lef
TOP_INPUTS_place     := $(filter $(addprefix flow/ttb_top/,scan_stitch.tcl) \
                          flow/common/scan_order.tcl flow/common/scan_stitch.tcl,$(TOP_HOOKS))
TOP_INPUTS_cts       := $(filter $(addprefix flow/ttb_top/,clock_trunk.tcl clock_finish.tcl scan_reorder.tcl) \
                          flow/common/scan_reorder.tcl,$(TOP_HOOKS)) \
                        $(TOP_PAIR_DIR)/ttb_pair_fast.lib
TOP_INPUTS_route     := $(filter $(addprefix flow/ttb_top/,route_layers.tcl route_repair.tcl tree_route.tcl),$(TOP_HOOKS))
TOP_INPUTS_finish    := $(filter flow/ttb_top/final_fixes.tcl,$(TOP_HOOKS)) $(TOP_PAIR_GDS)
TOP_INPUTS_synth     := $(TOP_CONFIG) $(filter-out %/ttb_pair.sv,$(sort $(wildcard rtl/*.sv))) \
                        $(sort $(wildcard constraints/ttb_top_*.sdc)) $(TOP_PAIR_DIR)/ttb_pair_slow.lib \
                        $(filter-out $(foreach stage,$(filter-out synth,$(TOP_STAGES)),$(TOP_INPUTS_$(stage))) \
                          flow/ttb_top/eco.tcl,$(TOP_HOOKS))

top-inputs:
	@mkdir -p $(TOP_WORK)
	@for file in $(foreach stage,$(TOP_STAGES),$(TOP_INPUTS_$(stage))); do \
	    test -f $$file || { echo "top: missing input $$file"; exit 1; }; \
	done
	@cleaned=""; previous=""; \
	$(foreach stage,$(TOP_STAGES), \
	    sum=$$( (echo "$$previous"; cat /dev/null $(TOP_INPUTS_$(stage))) | sha1sum | cut -c1-40 ); \
	    stamp=$(TOP_WORK)/$(stage).sha1; \
	    if [ -z "$$cleaned" ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
	        echo "top: $(stage) inputs changed, cleaning from $(stage)"; \
	        find $(TOP_WORK) -type f -exec touch -d "@$$(date +%s)" {} + ; \
	        $(ORFS_TOP) clean_$(stage) > /dev/null || exit 1; \
	        cleaned=$(stage); \
	    fi; \
	    echo $$sum > $$stamp; previous=$$sum; ) \
	if [ -z "$$cleaned" ]; then find $(TOP_WORK) -type f -exec touch -d "@$$(date +%s)" {} + ; fi

# ============================================================================
# Stages
# ============================================================================

# Each stage keeps its database under $(TOP_RESULTS). The partition's
# abstract (LEF and Liberty) must exist under TOP_PAIR_DIR first.
top-synth: top-inputs
	$(ORFS_TOP) synth

top-floorplan: top-inputs
	$(ORFS_TOP) floorplan

top-global-place: top-inputs
	$(ORFS_TOP) $(TOP_RESULTS)/3_3_place_gp.odb

top-place: top-inputs
	$(ORFS_TOP) place

# Own trunk and column taps, register trees, SRAM clocks and repair
top-cts: top-inputs
	$(ORFS_TOP) cts

# Global routing alone, where a change is judged before detailed routing
top-global-route: top-inputs
	$(ORFS_TOP) $(TOP_RESULTS)/5_1_grt.odb

# Global and detailed routing with filler cells
top-route: top-inputs
	$(ORFS_TOP) route

# Metal fill, final report and GDS
top-final: top-inputs
	$(ORFS_TOP) finish

# ============================================================================
# Post-route ECO
# ============================================================================

# eco.tcl repairs slew, clock slew, column balance and hold on the base
# variant's routed database and writes 6_1_fill.odb of the eco variant,
# from which the stock report and GDS steps go on. The base variant is left
# as it is. The synthesis netlist is copied along, so that sign-off can read the eco
# variant's folder in place of the base's. Its settings live here, not in
# config.mk, whose every change starts the top again from synthesis.
#   TOP_ECO_SLEW_LIMIT   the constraints' max transition (ps)
#   TOP_ECO_SLEW_MARGIN  pins are found this many percent under it
#   TOP_ECO_CLOCK_SLEW   register clock pins over this at the slow corner
#                        get a clock buffer of their own: the clock check's
#                        60 ps at the typical corner read 69.5 ps at the slow
#                        one on run R11 for 61.8 ps, about 1.12 times
#   TOP_ECO_RING_CLOCK_SLEW the same for the ring clock's registers, whose
#                        pins moved most when the ECO routed again (run
#                        C19: 60.4 ps at TT after it on a pin found under
#                        60 ps at SS before it)
#   TOP_ECO_CLOCK_BUFFER that buffer
#   TOP_ECO_CLOCK_SPAN   pins of one net further apart than this (um) get
#                        a buffer each
#   TOP_ECO_HOLD_MARGIN  hold endpoints under it get buffers (ps)
#   TOP_ECO_PARTITION_HOLD_MARGIN the same for endpoints whose worst hold
#                        path starts at a partition pin (ps); set when those
#                        read some 14 ps less in flat timing than through
#                        the view, 0.2 to 3.1 ps less since the fast view's
#                        arcs are early (run V2)
#   TOP_ECO_SRAM_HOLD_MARGIN the same, at least, for endpoints on an SRAM's
#                        pin (ps), where routing again moved hold most
#   TOP_ECO_ROUTED_HOLD_MARGIN hold endpoints under it on the routed and
#                        extracted wires get buffers, and their nets are
#                        routed again (ps)
#   TOP_ECO_SETUP_FLOOR  but only while their setup slack is over it (ps)
#   TOP_ECO_EARLY_CLOCK  core clock register pins this many ps before the
#                        mean of them all at the slow corner get a delay
#                        buffer, TOP_ECO_EARLY_BUFFER
#   TOP_ECO_BALANCE_BUFFERS the sizes that the tree's delay buffers may
#                        take in the clock balance
TOP_ECO_DIRS    = $(foreach dir,logs objects reports results,$(TOP_WORK)/$(dir)/asap7/ttb_top/eco)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/ttb_top/eco
TOP_ECO_VARS    = TOP_ECO_SLEW_LIMIT=320 TOP_ECO_SLEW_MARGIN=10 TOP_ECO_CLOCK_SLEW=60 TOP_ECO_RING_CLOCK_SLEW=50 \
                  TOP_ECO_CLOCK_SPAN=20 TOP_ECO_HOLD_MARGIN=8 TOP_ECO_PARTITION_HOLD_MARGIN=22 TOP_ECO_SRAM_HOLD_MARGIN=16 \
                  TOP_ECO_ROUTED_HOLD_MARGIN=4 \
                  TOP_ECO_SETUP_FLOOR=100 TOP_ECO_EARLY_CLOCK=25 \
                  TOP_ECO_EARLY_BUFFER=BUFx2_ASAP7_75t_L \
                  TOP_ECO_SLEW_BUFFER=BUFx4f_ASAP7_75t_R TOP_ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
                  TOP_ECO_BALANCE_BUFFERS="BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
                  TOP_ECO_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L

# The stage runs again when the base run's stage checksums, eco.tcl or the
# settings above change, or when a result is missing.
TOP_ECO_STAMP   = $(TOP_WORK)/eco.sha1

top-eco: top-final
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "top-eco: no $(TOP_RESULTS)/6_final.odb"; exit 1; }
	@sum=$$( (cat $(TOP_WORK)/finish.sha1 flow/ttb_top/eco.tcl; echo '$(TOP_ECO_VARS)') | sha1sum | cut -c1-40 ); \
	if [ "$$(cat $(TOP_ECO_STAMP) 2>/dev/null)" = "$$sum" ] && \
	   [ -s $(TOP_ECO_RESULTS)/6_final.odb ] && [ -s $(TOP_ECO_RESULTS)/6_final.gds ]; then \
	    echo "top-eco: up to date"; exit 0; \
	fi; \
	rm -f $(TOP_ECO_STAMP); \
	mkdir -p $(TOP_ECO_DIRS) && \
	rm -f $(TOP_ECO_RESULTS)/6_* && \
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/ && \
	$(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/ttb_top/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco TOP_ECO_SOURCE=$(TOP_RESULTS)/6_final.odb $(TOP_ECO_VARS) && \
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb && \
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report && \
	$(ORFS_TOP) FLOW_VARIANT=eco do-gds && \
	echo $$sum > $(TOP_ECO_STAMP) || { echo "top-eco: failed, see $(TOP_WORK)/logs/asap7/ttb_top/eco"; exit 1; }

top-clean:
	rm -rf $(addprefix $(TOP_WORK)/,logs objects reports results)
