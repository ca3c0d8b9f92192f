# ============================================================================
# handoff.mk
# Hand-off views of both levels, read back
# ============================================================================

# Included by the root Makefile after both levels' settings. Every view is
# written from a level's routed results, which this file never builds, so
# both flows must have finished first. The sessions are independent of each
# other, and make -j runs them side by side.
HANDOFF_DIR       ?= $(CURDIR)/build/handoff
HANDOFF_LEVELS    := ttb_pair ttb_top
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift
HANDOFF_TOLERANCE ?= 2
HANDOFF_PYTHON    ?= $(or $(PYTHON_EXE),python3)
HANDOFF_PLATFORM   = $(FLOW_HOME)/platforms/asap7

# ============================================================================
# Levels
# ============================================================================

HANDOFF_RESULTS_ttb_pair ?= $(PAIR_SIGNED)
HANDOFF_RESULTS_ttb_top  ?= $(TOP_SIGNED)
HANDOFF_CONFIG_ttb_pair   = $(PAIR_CONFIG)
HANDOFF_CONFIG_ttb_top    = $(TOP_CONFIG)

# No flow names a typical corner, so its libraries come from here. The top
# reads the partition's typical view from the abstract it was built with.
HANDOFF_TYPICAL_ttb_pair  = $$(TC_NLDM_LIB_FILES)
HANDOFF_TYPICAL_ttb_top   = $$(TC_NLDM_LIB_FILES) $$(TOP_SRAM_LIBS) $$(TOP_PAIR_DIR)/ttb_pair_typical.lib

# The kit ships no layout of the SRAMs, so the GDS holds them empty.
HANDOFF_SRAMS             = fakeram_256x128 fakeregfile_128x64

HANDOFF_INPUTS_ttb_pair = $(addprefix $(HANDOFF_RESULTS_ttb_pair)/6_final.,odb gds v spef)
HANDOFF_INPUTS_ttb_top  = $(addprefix $(HANDOFF_RESULTS_ttb_top)/6_final.,odb gds v spef) \
                          $(addprefix $(TOP_PAIR_DIR)/ttb_pair,.lef $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_FILES           = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level), \
                            .gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)))

# The partition's views take the clock slews of pair-views, so that the top
# and the hand-off read the same view. The top's clock ports keep an ideal
# edge.
HANDOFF_CLOCK_SLEWS_ttb_pair = $(PAIR_CLOCK_SLEWS_$(handoff_step))
HANDOFF_CLOCK_SLEWS_ttb_top  =

# ============================================================================
# Sessions
# ============================================================================

# One target a session, named handoff-views-LEVEL-CORNER,
# handoff-sdc-LEVEL-MODE, handoff-copy-LEVEL, handoff-readback-LEVEL or
# handoff-timing-LEVEL-MODE-CORNER
HANDOFF_INPUT    := $(HANDOFF_LEVELS:%=handoff-inputs-%)
HANDOFF_VIEWS    := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=handoff-views-$(level)-%))
HANDOFF_SDCS     := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES:%=handoff-sdc-$(level)-%))
HANDOFF_COPIES   := $(HANDOFF_LEVELS:%=handoff-copy-%)
HANDOFF_READBACK := $(HANDOFF_LEVELS:%=handoff-readback-%)
HANDOFF_TIMING   := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
                      handoff-timing-$(level)-$(mode)-slow handoff-timing-$(level)-$(mode)-fast))
handoff_word      = $(word $(1),$(subst -, ,$*))
handoff_level     = $(call handoff_word,1)
handoff_step      = $(lastword $(subst -, ,$*))
handoff_stem      = $(HANDOFF_DIR)/$(handoff_level)/$(handoff_level)

# Each session waits only for what it reads, so that one level's views
# can be written and checked without the other's flow. The top's sessions
# also read the partition's hand-off views.
$(foreach level,$(HANDOFF_LEVELS), \
    $(eval $(filter %-$(level),$(HANDOFF_COPIES)) $(filter handoff-views-$(level)-% handoff-sdc-$(level)-%,$(HANDOFF_VIEWS) $(HANDOFF_SDCS)): \
        handoff-inputs-$(level)) \
    $(eval handoff-readback-$(level): $(HANDOFF_CORNERS:%=handoff-views-$(level)-%) handoff-copy-$(level)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast, \
        $(eval handoff-timing-$(level)-$(mode)-$(corner): handoff-sdc-$(level)-$(mode) handoff-copy-$(level)))))
handoff-readback-ttb_top: handoff-views-ttb_pair-slow handoff-copy-ttb_pair
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast, \
    $(eval handoff-timing-ttb_top-$(mode)-$(corner): handoff-views-ttb_pair-$(corner))))

# ORFS's run target on the level's settings and results, with logs under
# HANDOFF_DIR/work. Each session's file is removed first, so that a stale
# one never passes the check after it.
HANDOFF_RUN     = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(HANDOFF_CONFIG_$(handoff_level)) \
                  WORK_HOME=$(HANDOFF_DIR)/work/$(handoff_level) \
                  RESULTS_DIR=$(HANDOFF_RESULTS_$(handoff_level)) \
                  NUM_CORES=1 \
                  DONT_USE_CELLS='$(DONT_USE_CELLS)'
HANDOFF_LOG     = $(HANDOFF_DIR)/work/$(handoff_level)/logs/asap7/$(handoff_level)/base

.PHONY: handoff $(HANDOFF_INPUT) $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_COPIES) $(HANDOFF_READBACK) $(HANDOFF_TIMING)

$(HANDOFF_INPUT): handoff-inputs-%:
	@for file in $(HANDOFF_INPUTS_$*); do \
	    test -s $$file || { echo "handoff: missing $$file, the level's flow must finish first"; exit 1; }; \
	done
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,$* work/readback work/timing)

# Liberty of one corner, and the LEF with the slow one. The fast view is the
# hold corner's and takes its clock-to-output arcs from the early path, as
# pair-views does: a second session writes the early model, and
# flow/views/early_outputs.py takes its arcs into the late one. Both models
# stay under HANDOFF_DIR/work/early.
HANDOFF_VIEW_RUN = $(HANDOFF_RUN) run RUN_SCRIPT=$(CURDIR)/flow/views/abstract.tcl \
	    CORNERS=$(handoff_step) \
	    TYPICAL_LIB_FILES='$(HANDOFF_TYPICAL_$(handoff_level))' \
	    VIEWS_CLOCK_SLEWS='$(HANDOFF_CLOCK_SLEWS_$(handoff_level))' \
	    VIEWS_SDC=$(CURDIR)/constraints/$(handoff_level)_common.sdc \
	    VIEWS_DIR=$(HANDOFF_DIR)/$(handoff_level)
handoff_early    = $(HANDOFF_DIR)/work/early/$(handoff_level)_$(handoff_step)

$(HANDOFF_VIEWS): handoff-views-%:
	rm -f $(handoff_stem)_$(handoff_step).lib $(if $(filter slow,$(handoff_step)),$(handoff_stem).lef) \
	    $(handoff_early)_late.lib $(handoff_early)_early.lib
	$(if $(filter fast,$(handoff_step)), \
	    $(HANDOFF_VIEW_RUN) RUN_LOG_NAME_STEM=views_$(handoff_step) VIEWS_LIB=$(handoff_early)_late.lib > /dev/null && \
	    $(HANDOFF_VIEW_RUN) RUN_LOG_NAME_STEM=views_$(handoff_step)_early VIEWS_ARCS=early \
	        VIEWS_LIB=$(handoff_early)_early.lib > /dev/null && \
	    python3 flow/views/early_outputs.py $(handoff_early)_late.lib $(handoff_early)_early.lib \
	        $(handoff_stem)_$(handoff_step).lib, \
	    $(HANDOFF_VIEW_RUN) RUN_LOG_NAME_STEM=views_$(handoff_step) > /dev/null)
	@test -s $(handoff_stem)_$(handoff_step).lib || \
	    { echo "handoff: no $(handoff_level) $(handoff_step) view, see $(HANDOFF_LOG)/views_$(handoff_step).log"; exit 1; }

# Constraints of one mode, written by OpenSTA with the flow's corners. The
# file must stand alone: it names no helper, path or variable of the flow
# or of the sign-off installation.
$(HANDOFF_SDCS): handoff-sdc-%:
	rm -f $(handoff_stem)_$(handoff_step).sdc
	$(HANDOFF_RUN) run RUN_SCRIPT=$(CURDIR)/flow/views/mode_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_$(handoff_step) \
	    VIEWS_SDC=$(CURDIR)/constraints/$(handoff_level)_$(handoff_step).sdc \
	    VIEWS_OUT=$(handoff_stem)_$(handoff_step).sdc > /dev/null
	@test -s $(handoff_stem)_$(handoff_step).sdc || \
	    { echo "handoff: no $(handoff_level) $(handoff_step) constraints, see $(HANDOFF_LOG)/sdc_$(handoff_step).log"; exit 1; }
	@! grep -n -E '^\s*(source|proc|read_)|/opt/|/work/|\$$::|\$$env|at_mean_arrival|clock_tree_built' \
	    $(handoff_stem)_$(handoff_step).sdc || \
	    { echo "handoff: $(handoff_stem)_$(handoff_step).sdc does not stand alone"; exit 1; }

# Layout, routed netlist and parasitics as the flows wrote them. OpenROAD
# writes the partition's port release unescaped, which OpenSTA takes but a
# simulator does not, since release is a Verilog keyword.
HANDOFF_ESCAPE  = sed -e 's/\([^A-Za-z0-9_$$\\.]\)release\([^A-Za-z0-9_$$]\)/\1\\release \2/g' \
                      -e 's/\.release(/.\\release (/g'

$(HANDOFF_COPIES): handoff-copy-%:
	cp $(HANDOFF_RESULTS_$*)/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(HANDOFF_RESULTS_$*)/6_final.spef $(HANDOFF_DIR)/$*/$*.spef
	$(HANDOFF_ESCAPE) $(HANDOFF_RESULTS_$*)/6_final.v > $(HANDOFF_DIR)/$*/$*.v

# ============================================================================
# Read-back
# ============================================================================

# LEF and Liberty in OpenROAD, GDS in KLayout, and the netlist in Icarus
# against empty models of every cell and macro it instantiates
HANDOFF_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT RVT SLVT, \
                    $(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))) \
                  $(HANDOFF_SRAMS:%=$(HANDOFF_PLATFORM)/lib/NLDM/%.lib)
HANDOFF_NETLIST_ttb_pair = $(HANDOFF_DIR)/ttb_pair/ttb_pair.v
HANDOFF_NETLIST_ttb_top  = $(HANDOFF_DIR)/ttb_top/ttb_top.v $(HANDOFF_DIR)/ttb_pair/ttb_pair.v
HANDOFF_BLOCKS_ttb_pair  =
HANDOFF_BLOCKS_ttb_top   = $(HANDOFF_DIR)/ttb_pair/ttb_pair.lef $(HANDOFF_SRAMS:%=$(HANDOFF_PLATFORM)/lef/%.lef)

$(HANDOFF_READBACK): handoff-readback-%:
	@log=$(HANDOFF_DIR)/work/readback/$*; \
	FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$* HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/handoff_views.tcl > $$log.views.log 2>&1 \
	    || { cat $$log.views.log; exit 1; }; \
	grep -v '^\[INFO' $$log.views.log
	@$(HANDOFF_PYTHON) scripts/handoff_gds.py $* $(HANDOFF_DIR)/$*/$*.gds $(HANDOFF_DIR)/$*/$*.lef \
	    $(HANDOFF_BLOCKS_$*) $(addprefix --black-box ,$(HANDOFF_SRAMS))
	@log=$(HANDOFF_DIR)/work/readback/$*; \
	yosys -q -l $$log.cells.log -p "$(foreach lib,$(HANDOFF_LIBERTY),read_liberty -lib $(lib);) \
	    write_verilog -blackboxes $$log.cells.v" \
	&& iverilog -g2005 -t null -s $* -o /dev/null $(HANDOFF_NETLIST_$*) $$log.cells.v > $$log.netlist.log 2>&1 \
	&& echo "$*    netlist  read by Icarus with $$(grep -c '^module' $$log.cells.v) cell models" \
	|| { cat $$log.netlist.log; echo "handoff: $* netlist FAIL"; exit 1; }

# One mode and corner of a level, timed first in OpenROAD on the project's
# database and constraints as sign-off reads them, then in OpenSTA on the
# hand-off views alone
$(HANDOFF_TIMING): handoff-timing-%:
	@figures=$(HANDOFF_DIR)/work/timing/$*; \
	env="FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$(handoff_level) HANDOFF_MODE=$(call handoff_word,2) \
	     HANDOFF_CORNER=$(call handoff_word,3) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FIGURES=$$figures.figures \
	     HANDOFF_RESULTS=$(HANDOFF_RESULTS_$(handoff_level)) HANDOFF_PAIR_VIEWS=$(TOP_PAIR_DIR) \
	     HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE)"; \
	env $$env HANDOFF_VIEWS=project $(OPENROAD) -no_init -no_splash -exit scripts/handoff_timing.tcl > $$figures.project.log 2>&1 \
	    || { cat $$figures.project.log; exit 1; }; \
	env $$env HANDOFF_VIEWS=handoff $(STA) -no_init -no_splash -exit scripts/handoff_timing.tcl > $$figures.handoff.log 2>&1; \
	status=$$?; \
	grep -v '^Warning' $$figures.handoff.log; \
	exit $$status

# ============================================================================
# Hand-off
# ============================================================================

handoff: $(HANDOFF_READBACK) $(HANDOFF_TIMING)
	@for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@ls -l $(HANDOFF_FILES)
