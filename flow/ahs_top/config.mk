TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common
export TOP_FLOW_DIR

export PLATFORM = asap7
export DESIGN_NAME = ahs_top
export DESIGN_NICKNAME = ahs_top

# netlist and constraints
# Synthesis runs ahead of the flow, so its netlist is only copied in.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/ahs_top/synth/ahs_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ahs_top.sdc

# libraries
# The partitions are hardened blocks. Their abstract gives the floorplan, and their timing views join
# the slow and fast corners.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export PART_LEF ?= $(PROJECT_DIR)/build/ahs_part/views/ahs_part.lef
export PART_LIB_SLOW ?=
export PART_LIB_FAST ?=
export ADDITIONAL_LEFS += $(PART_LEF)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_LIB_FAST)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*

# floorplan
# Die, spine, channels and partition places are derived from the partition's abstract.
TOP_PLAN = PART_LEF=$(PART_LEF) tclsh $(TOP_FLOW_DIR)/plan.tcl
export DIE_AREA := $(shell $(TOP_PLAN) | sed -n 's/^DIE_AREA=//p')
export CORE_AREA := $(shell $(TOP_PLAN) | sed -n 's/^CORE_AREA=//p')
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/floorplan_def.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl

# routing layers
# The top routes on M1 to M7, and M8 and M9 carry supply alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# wire estimate
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl

# placement and scan chains
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/write_views.tcl
export SCAN_DOMAINS = core_clk 3 fabric_clk 1
export SCAN_FIRST_PORT = 32
export SCAN_SYNC_FIRST = *first*
export SKIP_REPORT_METRICS = 1

# final report
# The drop is analysed from the bumps, as at sign-off. Each partition counts its placed netlist's
# estimated virus power (38.6 mW at an input activity of 0.2, with 2.0 mW for each SRAM) until its
# own sign-off run gives a figure.
export PART_POWER_MW ?= 38.6
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_ir.tcl

# The stock analysis feeds every node of the top layer, so it is left out in favour of the bumps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
