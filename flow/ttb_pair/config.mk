# ============================================================================
# config.mk
# ORFS settings for the lane-pair partition
# ============================================================================

PROJECT_ROOT                   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM                = asap7
export DESIGN_NAME             = ttb_pair
export DESIGN_NICKNAME         = ttb_pair
export FLOW_COMMON             = $(PROJECT_ROOT)/flow/common
export FLOW_PAIR               = $(PROJECT_ROOT)/flow/ttb_pair

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND      = slang

# The partition's sources, in the order that designs/ttb_pair.json lists them
PAIR_SOURCES                   := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/ttb_pair.json)
export VERILOG_FILES           = $(addprefix $(PROJECT_ROOT)/,$(PAIR_SOURCES))
export PAIR_SDC                = $(PROJECT_ROOT)/constraints/ttb_pair_common.sdc
export SDC_FILE                = $(PAIR_SDC)
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# Worst-case libraries for mapping; the platform defaults to the fast corner.
export CORNER                  = WC

# LVT comes first, so flops, tie cells and clock buffers are LVT. RVT holds
# the instantiated ICGx1_ASAP7_75t_R. SLVT joins only if timing needs it.
export ASAP7_USE_VT            = LVT RVT

# Yosys's own ABC pass inside synth is off, which left the flow's single ABC
# pass with fewer, faster cells. The stock adder map (FAx1, HAxp5) stays: at
# placement it gave +19 ps of slack, against -21 ps with the map left empty.
export SYNTH_ARGS              = -noabc

# ============================================================================
# Corners
# ============================================================================

export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES)

# ============================================================================
# Floorplan
# ============================================================================

# Die from the first synthesis of the whole partition (13,661 cells,
# 2,070 um2): 2,070 x 1.2 / 0.58 = 4,282 um2 of core on a 2:1 outline, in
# whole site columns and an even number of rows (168), so that the R180
# copies keep their rails. The 1.08 um bands along the north and south
# edges hold the pins and no cell or strap, so the pins and the top's wires
# meet there. The east and west edges have no pins, and their bands are 0.27
# um (5 sites), which gives the core 96.228 x 45.360 um (specification,
# section 9.1).
export DIE_AREA                = 0 0 96.768 47.520
export CORE_AREA               = 0.270 1.080 96.498 46.440

export IO_CONSTRAINTS          = $(FLOW_PAIR)/pins.tcl

export TAPCELL_TCL             = $(FLOW_COMMON)/taps.tcl
export PDN_TCL                 = $(FLOW_PAIR)/pdn.tcl

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6

# Every flop becomes its scan twin at the end of the floorplan, so that
# placement sees the scan flops' size; the chains are stitched once the
# cells have a place.
export POST_FLOORPLAN_TCL      = $(FLOW_PAIR)/scan_replace.tcl

# ============================================================================
# Placement
# ============================================================================

# Density about a quarter above the placed utilization, which leaves room
# between cells for the clock tree and repair buffers.
export PLACE_DENSITY           = 0.60

# Hold inside the partition reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN       = 10

# Pins are placed with the floorplan, so ORFS skips its placement without
# pins and its hook. After the global placement each output port's buffer
# goes beside its pin, and the chains are stitched.
export POST_GLOBAL_PLACE_TCL   = $(FLOW_PAIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_COMMON)/connect_supplies.tcl

# ============================================================================
# Clock trees
# ============================================================================

# One tree for the core clock and one behind each lane clock pin, in LVT
# buffers. With BUFx8 and larger the core tree has three levels and about
# 145 ps of insertion, against 170 ps with BUFx4 to BUFx12f and four levels.
# Timing repair waits for POST_CTS_TCL, which reorders the scan chains along
# the tree's leaves and reads the SDC again, so that the port delays count
# from the tree's mean arrival.
export CTS_BUF_LIST            = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export PRE_CTS_TCL             = $(FLOW_PAIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_PAIR)/post_cts.tcl

