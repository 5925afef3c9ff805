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
# Only the inputs get a port buffer ahead of placement. The outputs' nets are repaired like any other,
# and after the tree an output left without a repeater gets a buffer at its port (output_buffers.tcl).
export BUFFER_PORTS_ARGS = -inputs
export TOP_OUTPUT_BUFFER = BUFx2_ASAP7_75t_R
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/resize_before.tcl
# scan_en gets a planned tree ahead of the repair of placement (scan_enable_tree.tcl): groups of 24
# loads for each leaf buffer and 8 for each buffer above.
export SCAN_ENABLE_LEAF_LOADS = 24
export SCAN_ENABLE_BRANCH_LOADS = 8
export SCAN_ENABLE_CELLS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/write_views.tcl
export SCAN_DOMAINS = core_clk 3 fabric_clk 1
export SCAN_FIRST_PORT = 32
export SCAN_SYNC_FIRST = *first*
export SCAN_CHAIN_ENDS = u_fabric_reset_sync.second*
export SKIP_REPORT_METRICS = 1

# clock tree
# Timing is repaired after the tree in POST_CTS_TCL, against the constraints read again once the tree
# exists, at both corners. The scan chains are stitched again there by clock leaf (SCAN_RESTITCH_TCL).
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_before.tcl
# The tree builder spends skew on timing unless it is bounded, and takes the first library's RVT
# buffers unless given others: with them the top's registers sat 107 ps later at SS. The bound on
# skew is the tree builder's own option and comes from the tools' include as ROUTER_CTS_LIMITS.
# A tree of RVT buffers, which would track the partitions' own trees over the corners, put the top's
# registers at 504 ps instead of 336 ps at SS, and the derates on that longer tree cost the mesh
# inputs 60 ps of hold that setup left no room to mend.
export CTS_ARGS = $(ROUTER_CTS_LIMITS) -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export TOP_CLOCK_BUFFER = BUFx10_ASAP7_75t_SL
export TOP_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_SL
# The top's registers lead the partitions' flops by 30 ps at the slow corner. The crossbar's space
# registers bind into the partitions (-65 ps at global route with no lead), while the paths back
# from the partitions into top registers kept 32 ps and more, and hold from them 43 ps at FF.
export TOP_PARTITION_LEAD_PS = 30
# The leaves of the mesh input registers move up the top's tree until these lead the top's registers
# by 25 ps at FF on estimated wires, or by at most 40 ps at SS. The routed tree comes about 20 ps
# later at the west end than its estimate, and port registers must lie within 55 ps of their mean.
export TOP_MESH_INPUT_LEAD_PS = 25
export TOP_MESH_INPUT_LEAD_LIMIT_PS = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_after.tcl
export SCAN_RESTITCH_TCL = $(COMMON_FLOW_DIR)/scan_restitch.tcl
export TOP_FLOW_SDC = $(PROJECT_DIR)/constraints/ahs_top.sdc
# Hold keeps 5 ps in hand after the tree (CTS_HOLD_SLACK_MARGIN), the margin asked of sign-off,
# where the repair has the placement to itself. On the global routes only misses are mended, with a
# margin just under zero: with any margin there the repair padded ends that met it narrowly, and in
# the layout of commit 1ae0cad 200 ends under its 10 ps took 8,019 buffers (3 ps took 5,851 and 5 ps
# 4,187 in trials). The top's sign-off read hold 15.0 ps with these settings.
export CTS_HOLD_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = -0.1
export SETUP_SLACK_MARGIN = 0

# global and detailed routing
# Timing is repaired again on the global routes. The asap7 rules have no antenna limits, so the
# antenna steps find nothing to mend.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_again.tcl

# final report
# M8 and M9 take their resistance before the report, or the drop analysis stops (PSM-0021).
# The drop is analysed from the bumps, as at sign-off. Each partition counts its placed netlist's
# estimated virus power (38.6 mW at an input activity of 0.2, with 2.0 mW for each SRAM) until its
# own sign-off run gives a figure.
export PART_POWER_MW ?= 38.6
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_before.tcl
# Threshold recovery on the routed layout (threshold_recovery.tcl) leaves every end that keeps 40 ps of
# setup at SS and 10 ps of hold at FF by the flow's extraction with at least that much. On the layout
# of release 1.0.1 this extraction read 28.3 ps of setup, the top's sign-off 42.7 ps and flat timing
# 26.4 ps, so 40 ps keeps both well above their 5 ps margin.
export THRESHOLD_SETUP_FLOOR_PS = 40
export THRESHOLD_HOLD_FLOOR_PS = 10
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_ir.tcl

# The stock analysis feeds every node of the top layer, so it is left out in favour of the bumps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# GDS
# The partitions' layout comes from their own GDS (PART_GDS). Only a trial of the merge may leave them
# empty (TOP_GDS_WITHOUT_PARTITIONS = 1), and its GDS is no hand-off.
export PART_GDS ?=
export ADDITIONAL_GDS = $(PART_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*$(if $(filter 1,$(TOP_GDS_WITHOUT_PARTITIONS)),|ahs_part)
