PART_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PART_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = ahs_part
export DESIGN_NICKNAME = ahs_part

# netlist and constraints
# Synthesis runs ahead of the flow, so its netlist is only copied in.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/ahs_part/synth/ahs_part.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ahs_part.sdc

# libraries
# Every flop has a scan twin (SDFH) once DFFHQx4, the flops with asynchronous
# controls, the negative edge flops and the latches are kept out.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(SRAM_LEF)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*

# floorplan
# The placed cells of the scan netlist (5,490 um2 with the port buffers, at
# ENTRIES = 24), the two SRAMs (562 um2) and the taps fill 54% of the core at
# 1.5 to 1: 2402 sites by 320 rows, 129.7 x 86.4 um, within a margin of four rows
# and twenty sites.
PART_SITES ?= 2402
PART_ROWS ?= 320
PART_MARGIN_X = 1.08
PART_MARGIN_Y = 1.08
PART_CORE_WIDTH := $(shell echo "$(PART_SITES) * 0.054" | bc)
PART_CORE_HEIGHT := $(shell echo "$(PART_ROWS) * 0.27" | bc)
export CORE_AREA = $(PART_MARGIN_X) $(PART_MARGIN_Y) $(shell echo "$(PART_MARGIN_X) + $(PART_CORE_WIDTH)" | bc) $(shell echo "$(PART_MARGIN_Y) + $(PART_CORE_HEIGHT)" | bc)
export DIE_AREA = 0 0 $(shell echo "2 * $(PART_MARGIN_X) + $(PART_CORE_WIDTH)" | bc) $(shell echo "2 * $(PART_MARGIN_Y) + $(PART_CORE_HEIGHT)" | bc)
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(PART_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW_DIR)/floorplan_after.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/placement.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PART_FLOW_DIR)/pdn.tcl
# The rows under the home's inputs and beside the SRAMs' clock pins get more straps once the grid is
# built (runs/ir_hot_spots.rst).
export POST_PDN_TCL = $(PART_FLOW_DIR)/pdn_hot_spots.tcl

# The SRAM channel is 16.272 um, so that its rows are 14.3 um wide after the
# row halos and still get taps. It is a whole number of 0.144 um, the common
# pitch of the M3 and M5 tracks, so that both SRAMs' pin edges stand alike on
# the tracks that reach their M4 pins. At 16.2 um the east SRAM's edge sat half
# an M5 pitch off, and the router left 267 violations at its pins.
export SRAM_CHANNEL = 16.272

# routing layers
# Partitions route on M1 to M6; the top reaches the pins from the spine.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
# Outputs leave their register's inverter without a port buffer, which took 25 to
# 30 ps of the 130 ps that a spine output's share leaves.
export PLACE_DENSITY = 0.62
export BUFFER_PORTS_ARGS = -inputs
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PART_FLOW_DIR)/place_skip_io_after.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/write_views.tcl
export SCAN_CHAINS = 4
export SCAN_SYNC_FIRST = *.first*
export SKIP_REPORT_METRICS = 1

# wire estimate
export LAYER_PARASITICS_FILE = $(PART_FLOW_DIR)/wire_rc.tcl

# clock tree
# Timing is repaired after the tree in POST_CTS_TCL, against constraints read
# again with the tree built. The scan chains are stitched again by clock leaf
# after the tree (SCAN_RESTITCH_TCL).
# A first tree without a skew limit spread its 7,672 registers over 87 ps and
# its clock pins' slew reached 130 ps at SS; repair then added 2,655 hold
# buffers, most of them on scan paths between neighbouring flops. The limits
# aim at 25 ps of skew and hold the pins' slew at SS to 70 ps, which is about
# 50 ps at the typical corner, where the kit's clock slew limit is 60 ps. They
# are the tree builder's own options and come from the tools' include as
# ROUTER_CTS_LIMITS.
export CTS_ARGS = $(ROUTER_CTS_LIMITS)
export PRE_CTS_TCL = $(PART_FLOW_DIR)/cts_before.tcl
export POST_CTS_TCL = $(PART_FLOW_DIR)/cts_after.tcl
export SCAN_RESTITCH_TCL = $(COMMON_FLOW_DIR)/scan_restitch.tcl
export PART_FLOW_SDC = $(PROJECT_DIR)/constraints/ahs_part.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = -25
export SETUP_SLACK_MARGIN = 0

# routing
# Hold is repaired once more after detailed routing, on extracted wires. The
# margin is sign-off's 5 ps, plus 2.0 ps by which the routed extraction read
# hold better than sign-off, 1.2 ps by which flat timing at the top read hold
# inside a partition worse than the partition alone, and 1.0 ps that the
# repair's own wires took back once routed, rounded up (runs/partition_hold.rst).
# The tree and global route mend only ends that miss by more than 25 ps, since
# their estimates of the wires padded ends that meet hold once routed.
export POST_DETAIL_ROUTE_TCL = $(PART_FLOW_DIR)/hold_after_route.tcl
export ROUTED_HOLD_MARGIN = 10
# Flat timing read the hold of the input path from eng3_issue_ready into u_part3
# 15.3 ps worse than the partition alone, against the 1.2 ps that the margin
# allows inside a partition, so inputs count 15 ps earlier in that repair.
export PORT_HOLD_ALLOWANCE = 15
# Hold buffers aim to keep sign-off's 5 ps of setup.
export ROUTED_HOLD_SETUP_MARGIN = 5
# Ends that the hold repair leaves under 7 ps of setup get faster hold cells
# (setup_goal.tcl): sign-off's 5 ps, and 2 ps for the flow's timer, which
# read a crossbar delivery 0.45 ps better than sign-off, and for the routes of
# changed cells.
export ROUTED_SETUP_GOAL = 7
# The flow's timer reads the outputs' setup 26.9 to 37.3 ps worse than sign-off
# on the same layout, so its steps after the tree count the outputs' delays
# 26 ps shorter, the least of those (flow/common/port_reference.tcl).
export PORT_OUTPUT_ALLOWANCE = 26
# The threshold swap that follows keeps 10 ps of setup on the extracted wires,
# sign-off's 5 ps with room for flat timing at the top.
export VT_SWAP_SETUP_MARGIN = 10

# final layout
# Supply vias whose M4 pads stand closer than M4's spacing to an SRAM's signal
# pins are taken out of the routed layout before the final report
# (flow/common/macro_pin_clearance.tcl).
export POST_DENSITY_FILL_TCL = $(COMMON_FLOW_DIR)/macro_pin_clearance.tcl

# GDS
# The SRAM has a LEF and no layout of its own.
export GDS_ALLOW_EMPTY = fakeregfile.*
