# shdsl_ec_chip on ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = shdsl_ec_chip
export DESIGN_NICKNAME = shdsl_ec_chip
export PLATFORM = ihp-sg13g2

# Design inputs
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES = $(foreach file,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file))))
# Later stages no longer see SDC_FILE
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Macro and pad views
# The platform's own pad Liberty lacks the analog pad, so the kit's is read instead.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
AFE_VIEWS ?= $(PROJECT_DIR)/views
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(AFE_VIEWS)/afe_line.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(AFE_VIEWS)/afe_line_slow_1p08V_125C.lib $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(AFE_VIEWS)/afe_line_fast_1p32V_m40C.lib $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(AFE_VIEWS)/afe_line_typ_1p20V_25C.lib $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
  $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# Map each adder and multiplier of 10 bits or more as its own module with a
# parallel-prefix adder or Booth multiplier. Flat ABC mapping turned the lane
# update, multiply and tree adders into chains that missed the placed clock by
# 1 to 2 ns. Only Yosys sees the setting: OpenROAD reads the netlist flat,
# because in its hierarchical mode the estimated parasitics of nets across
# the operator modules came out far too small (runs/route_03.rst), and the
# flow refuses wrapped operators without that mode.
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
export SYNTH_WRAPPED_OPERATORS = 1
endif
export OPENROAD_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 0
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan: core side from synthesis at 52% utilization, die side = core side + 700 um
export DIE_AREA = 0 0 2600 2600
export CORE_AREA = 350 350 2250 2250
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/remove_buffers.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
# Timing-driven placement keeps each lane's multiplier together, which the
# bank's 680 um row of data pins otherwise stretches (runs/route_03.rst).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
# Repair slew and capacitance 20% beyond the limits at every step, because
# routing after a repair lengthens nets. The history window nets ended 25% over
# the slew limit at the slow corner (runs/route_05.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Scan
# Repair works from the flow SDC, in which scan_en and test_mode are free, so
# that the scan links get hold repair. The chains are stitched once the flops
# have their places.
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# The tree step repairs nothing itself: flow/cts.tcl reads the constraints
# again with the tree built, then repairs setup and hold.
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export TREE_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# The builder keeps its buffers off the macros. CTS_ARGS replaces the flow's
# own arguments, so the clustering and buffer distance are given here too.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 300
export HOLD_SLACK_MARGIN = 0.1

# Routing
# flow/route.tcl repairs antennas with a margin, in place of the flow's own pass.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# The AFE analog nets, drawn as special wires in the power grid step, become
# ordinary routed wires once the router is done (flow/afe_signals_wire.tcl).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/afe_signals_wire.tcl

# Finish
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
