PART_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PART_ROOT     := $(abspath $(PART_FLOW_DIR)/../..)
export PART_FLOW_DIR

export DESIGN_NAME     = dqs_part
export DESIGN_NICKNAME = dqs_part
export PLATFORM        = asap7

# SOURCES
# PART_VERILOG_FILES and PART_VERILOG_DEFINES come from flow/flow.mk.
export VERILOG_FILES      = $(PART_VERILOG_FILES)
export VERILOG_DEFINES    = $(PART_VERILOG_DEFINES)
export SYNTH_HDL_FRONTEND = slang
# PART_CONSTRAINTS is the flow's copy of constraints/ (flow/flow.mk).
PART_CONSTRAINTS         ?= $(PART_ROOT)/constraints
export PART_FUNC_SDC      = $(PART_CONSTRAINTS)/dqs_part.func.sdc
export SDC_FILE           = $(PART_FUNC_SDC)
export PART_SHIFT_SDC     = $(PART_CONSTRAINTS)/dqs_part.shift.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT comes first and gives the flops and the clock tree. SLVT took the worst slack after
# global placement from -288 to -116 ps, with about a fifth of the cells. The register files
# have a typical view only, so it is loaded at both corners.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_CANONICALIZE_TCL  = $(PART_FLOW_DIR)/synth_clock_gate.tcl
export PART_CLOCK_GATE_MAP     = $(PART_FLOW_DIR)/clock_gate_map.v

# FLOORPLAN
# Core from the synthesized cell and macro area; outline and margins in um.
export PART_UTILIZATION  = 52
export PART_ASPECT_RATIO = 0.816
export PART_CORE_MARGIN  = 1.08
export PRE_FLOORPLAN_TCL = $(PART_FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL     = $(PART_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW_DIR)/floorplan_post.tcl

# MACRO PLACEMENT AND TAPS
# The hook places every macro FIRM, so the macro placer has nothing to do. It is given no halo,
# since the flush macros' halos would reach outside the core.
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 0 0
export PART_MACRO_HALO_X  = 2.16
export PART_MACRO_HALO_Y  = 1.08
export MACRO_ROWS_HALO_X   = $(PART_MACRO_HALO_X)
export MACRO_ROWS_HALO_Y   = $(PART_MACRO_HALO_Y)
export PART_HOLD_BUFFERS_PER_PIN = 5

# POWER GRID
export PDN_TCL       = $(PART_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL  = $(PART_FLOW_DIR)/check_supply.tcl

# PLACEMENT
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(PART_FLOW_DIR)/spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(PART_FLOW_DIR)/place_checks.tcl
export PART_SCAN_CHAINS     = 8
export PART_SCAN_CHAIN_MAX  = 800
export PART_SCAN_ORDER      = $(WORK_HOME)/scan_chains.txt
# Spare cells for the class-7 ECO lie within this radius (um) of their port's class state.
export PART_SPARE_RADIUS    = 10

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# LATER STAGES
# Each stage after placement has its own settings file, so that a change reruns the flow from
# that stage only.
include $(PART_FLOW_DIR)/cts.mk $(PART_FLOW_DIR)/final.mk
