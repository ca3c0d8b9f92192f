# ============================================================================
# config.mk
# ORFS settings for the ttb_top level
# ============================================================================

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_PROJECT  := $(abspath $(TOP_FLOW_DIR)/../..)

export FLOW_COMMON = $(TOP_PROJECT)/flow/common
export FLOW_TOP    = $(TOP_FLOW_DIR)

export DESIGN_NAME     = ttb_top
export DESIGN_NICKNAME = ttb_top
export PLATFORM        = asap7

# ============================================================================
# Sources and constraints
# ============================================================================

# The partition comes in through its Liberty view, so its RTL stays out:
# slang would hand its local parameters to the black box as parameters.
# The common constraints, read without a mode, give the flow functional
# periods with scan_en left free.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(filter-out %/ttb_pair.sv,$(sort $(wildcard $(TOP_PROJECT)/rtl/*.sv)))
export SDC_FILE          ?= $(TOP_PROJECT)/constraints/ttb_top_common.sdc

# ============================================================================
# Macros: the hardened partition and the two SRAMs
# ============================================================================

# The partition's abstract, one Liberty view per corner, comes from its own
# flow. TOP_PAIR_DIR can point elsewhere while that flow has none yet.
TOP_PAIR_DIR  ?= $(TOP_PROJECT)/build/flow/ttb_pair/abstract
TOP_SRAM_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_SRAM_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(TOP_SRAM_LEFS) $(TOP_PAIR_DIR)/ttb_pair.lef
export ADDITIONAL_LIBS = $(TOP_SRAM_LIBS) $(TOP_PAIR_DIR)/ttb_pair_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# The partition's routed layout is merged into the top's GDS
TOP_PAIR_GDS          ?= $(TOP_PROJECT)/build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.gds
export ADDITIONAL_GDS  = $(TOP_PAIR_GDS)

# ============================================================================
# Corners
# ============================================================================

# Synthesis maps at the slow corner. The SRAMs have a typical view only, so
# the same view serves both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(TOP_PAIR_DIR)/ttb_pair_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(TOP_PAIR_DIR)/ttb_pair_fast.lib

# ============================================================================
# Synthesis
# ============================================================================

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDER_MAP_FILE  =
export SYNTH_INSBUF    = 0
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Die and core are derived from the partition outline in die_area.tcl.
# TOP_CHANNEL, the gap between partitions in a row, is two row keep-outs
# wide, so it holds no rows: every partition pin sits on an outer or inner
# edge, and no top signal needs the channel.
# TOP_SPINE_MARGIN is the space above and below the lookup SRAM in the
# spine: the 1.08 um keep-out and 18 rows for hold buffers and pin escapes.
# TOP_EDGE_MARGIN is the band between die and core, which holds no cell.
# TOP_PORT_BAND lies between the core's north and south edges and the
# partition rows: four rows for the lane port buffers and the partitions'
# 1.08 um keep-out.
# TOP_ASPECT is the outline's width over height. The east strip takes up the
# difference, and TOP_EAST_MIN keeps room for the framers if the partitions
# grow.
export TOP_CHANNEL       = 2.16
export TOP_SPINE_MARGIN  = 6.0
export TOP_EDGE_MARGIN   = 1.08
export TOP_PORT_BAND     = 2.16
export TOP_ASPECT        = 2.5
export TOP_EAST_MIN      = 30.0

export PRE_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/die_area.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/io_place.tcl
export TAPCELL_TCL          = $(TOP_PROJECT)/flow/common/taps.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl

# Every top flop becomes its scan twin at the end of the floorplan, so that
# placement sees the scan flops' size. Chains 32 to 34 are stitched once the
# cells have a place.
export POST_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/scan_replace.tcl

# Row keep-out around every macro. Between a lookup and its bank it leaves
# 6.3 um of rows for their registers and hold buffers.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.08 1.08

# ============================================================================
# Placement
# ============================================================================

# Every port gets a buffer. The lane ports' buffers stand in the rows
# between the die edge and their partitions.
export DONT_BUFFER_PORTS = 0
export PLACE_DENSITY     = 0.55

# The scan ports get their own buffers at the stitch
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# Long nets are repaired here with room to spare, since global routing
# lengthens some of them and its own design repair is skipped (see
# route_repair.tcl)
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 20

# ============================================================================
# Clock tree
# ============================================================================

# clock_trunk.tcl builds the core clock's trunk, spine tree and column taps
# and hands the tree builder only the column register nets and the ring
# clock. clock_finish.tcl hangs the SRAMs on the register trees, brings
# every column's registers and every column's partition pair to one common
# arrival within the tolerance (ps, the window around the latest group's
# mean), reads the constraints again with the tree built and repairs timing.
# SDC_FILE is gone by then, so the constraints keep a name of their own.
export PRE_CTS_TCL                 = $(TOP_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL                = $(TOP_FLOW_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING      = 1
export TOP_FLOW_SDC               := $(SDC_FILE)

export TOP_CLOCK_BUFFER            = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_TREE_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TOP_CLOCK_DELAY_BUFFER      = BUFx4_ASAP7_75t_L
export TOP_SRAM_CLOCK_BUFFER       = BUFx8_ASAP7_75t_L
export TOP_LANE_CLOCK_BUFFER       = BUFx12f_ASAP7_75t_L

# The trunk's centre and branch buffers stand fixed on a legal site, and
# placement blockages keep other cells TOP_TRUNK_KEEPOUT_X um to each side
# and TOP_TRUNK_KEEPOUT_ROWS rows above and below (clock_trunk.tcl). Without
# them the register logic around the centre buffer overflowed its GCell,
# and the global router gave up the trunk's spacing rule (GRT-0273, runs
# R11 and C2); run G1 kept the rule on every trunk net.
export TOP_TRUNK_KEEPOUT_X         = 2.0
export TOP_TRUNK_KEEPOUT_ROWS      = 2
export TOP_CLOCK_BALANCE_TOLERANCE = 10

# Hold reads a few ps worse in flat timing across the partitions
export HOLD_SLACK_MARGIN           = 10

# ============================================================================
# Routing
# ============================================================================

# The trunk and every other clock net between buffers run on M6 and M7.
# After global routing, route_repair.tcl repairs design and timing on the
# routes in two rounds, in place of the flow's own repair.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/route_repair.tcl

# New hold buffers allowed in each round of repair on global routes (% of
# instances), and the slow-corner slew (ps) at a clock buffer's sinks above
# which it is raised to the largest tree buffer (the clock-pin limit is 60
# ps at typical)
export TOP_ROUTE_HOLD_BUFFERS = 3
export TOP_CLOCK_LEAF_SLEW    = 45

# ============================================================================
# Finish
# ============================================================================

# Names and supplies that the clock hooks left to the final netlist
export PRE_FINAL_REPORT_TCL   = $(TOP_FLOW_DIR)/final_fixes.tcl
