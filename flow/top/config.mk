export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT     := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = dqs_top
export DESIGN_NICKNAME = dqs_top
export PLATFORM        = asap7

# SOURCES
# TOP_VERILOG_FILES comes from flow/top.mk.
export VERILOG_FILES      = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
# TOP_CONSTRAINTS is the flow's copy of constraints/ (flow/top.mk).
TOP_CONSTRAINTS          ?= $(TOP_ROOT)/constraints
export SDC_FILE           = $(TOP_CONSTRAINTS)/dqs_top.func.sdc
export TOP_FUNC_SDC       = $(TOP_CONSTRAINTS)/dqs_top.func.sdc
export TOP_SHIFT_SDC      = $(TOP_CONSTRAINTS)/dqs_top.shift.sdc

# MACROS
# The partition's views follow TOP_PART_SOURCE (flow/top.mk).
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_PART_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(TOP_PART_SLOW_LIB)

# LIBRARIES AND CORNERS
# The register file has a typical view only, so it is loaded at both corners.
export ASAP7_USE_VT   = RVT LVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(TOP_PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(TOP_PART_FAST_LIB)

# SYNTHESIS
# Same mapping as the partition, so that instance names keep their hierarchy (u_fifo0/u_ram/u_macro).
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_CANONICALIZE_TCL  = $(TOP_ROOT)/flow/dqs_part/synth_clock_gate.tcl
export PART_CLOCK_GATE_MAP     = $(TOP_ROOT)/flow/dqs_part/clock_gate_map.v

# FLOORPLAN
# Outline from the partition's LEF: four in a row, channels and the two strips, in um.
export TOP_CHANNEL_MAX    = 12
# At 12 um the buses past the west end of u_part1's pins overflowed the north strip by up to 80
# tracks, and even with M7 open over the partitions global routing cleared that only by detours
# that added a third to the wire. At 17 um the detailed route left 61 markers in the strip after
# its pass 3, against 25 at 18 um (top-route-17, top-route-16), and 38 at 18 um on the present
# partition (top-route-18). The strip takes the 0.81 um that the die area still allows.
export TOP_NORTH_STRIP    = 18.9
# The south strip holds the egress pins and their input buffers alone, 46 um2 of cells in 6.48 um
# (top-route-17), so it gives up a row pair and the die of the 125.7 x 103.1 um partition stays
# under the goal of 70,000 um2.
export TOP_SOUTH_STRIP    = 4.32
export TOP_SIDE_MARGIN    = 3.456
export TOP_PART_HALO      = 1.08
export PRE_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL      = $(TOP_FLOW_DIR)/pins.tcl
# The partition's swap serves the top unchanged: every flop to SDFH, every ICG's SE on scan_en.
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/dqs_part/scan_insert.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# MACRO PLACEMENT AND ROWS
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/check_macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl

# POWER GRID
export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/check_supply.tcl

# PLACEMENT
# The north strip holds nearly every cell of the top. At 0.60 and without padding its busiest
# 10 um stretches were 64 to 68% full, and the detailed route stalled there on M2 and M3 shorts.
export PLACE_DENSITY         = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_post.tcl
export TOP_REPORT_DIR        = $(TOP_ROOT)/build/dqs_top/reports

# SCAN
export TOP_SCAN_CHAIN_MAX = 800
export TOP_SCAN_ORDER     = $(TOP_ROOT)/build/dqs_top/scan_chains.txt

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# LATER STAGES
# Each stage after placement has its own settings file, so that a change reruns the flow from
# that stage only.
include $(TOP_FLOW_DIR)/cts.mk $(TOP_FLOW_DIR)/route.mk $(TOP_FLOW_DIR)/final.mk
