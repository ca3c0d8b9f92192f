# ============================================================================
# ttb_top.mk
# Make targets for the top level flow
# ============================================================================

# Included by the root Makefile, which sets FLOW_HOME, NUM_CORES, BUILD and
# DONT_USE_CELLS for both levels.
TOP_CONFIG     := $(CURDIR)/flow/ttb_top/config.mk
TOP_WORK       := $(BUILD)/ttb_top
TOP_RESULTS    := $(TOP_WORK)/results/asap7/ttb_top/base

ORFS_TOP        = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(TOP_CONFIG) \
                  WORK_HOME=$(TOP_WORK) \
                  NUM_CORES=$(NUM_CORES) \
                  DONT_USE_CELLS='$(DONT_USE_CELLS)'

TOP_PAIR_DIR   ?= $(BUILD)/ttb_pair/abstract
TOP_PAIR_GDS   ?= $(BUILD)/ttb_pair/results/asap7/ttb_pair/base/6_final.gds

.PHONY: top-inputs top-synth top-floorplan top-global-place top-place top-cts \
        top-route top-final top-eco top-clean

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
TOP_INPUTS_route     := $(filter $(addprefix flow/ttb_top/,route_layers.tcl route_repair.tcl),$(TOP_HOOKS))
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

# Global and detailed routing with filler cells
top-route: top-inputs
	$(ORFS_TOP) route

# Metal fill, final report and GDS
top-final: top-inputs
	$(ORFS_TOP) finish

# ============================================================================
# Post-route ECO
# ============================================================================

# eco.tcl repairs slew, capacitance and hold on the base variant's routed
# database and writes 6_1_fill.odb of the eco variant, from which the stock
# report and GDS steps go on. The base variant is left as it is. No stage
# checksum guards this target: it starts from whatever 6_final.odb holds.
# The synthesis netlist is copied along, so that sign-off can read the eco
# variant's folder in place of the base's.
TOP_ECO_DIRS    = $(foreach dir,logs objects reports results,$(TOP_WORK)/$(dir)/asap7/ttb_top/eco)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/ttb_top/eco

top-eco:
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "top-eco: no $(TOP_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(TOP_ECO_DIRS)
	rm -f $(TOP_ECO_RESULTS)/6_*
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/
	$(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/ttb_top/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco TOP_ECO_SOURCE=$(TOP_RESULTS)/6_final.odb
	@test -f $(TOP_ECO_RESULTS)/6_1_fill.odb || { echo "top-eco: eco.tcl failed"; exit 1; }
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report
	$(ORFS_TOP) FLOW_VARIANT=eco do-gds

top-clean:
	rm -rf $(addprefix $(TOP_WORK)/,logs objects reports results)
