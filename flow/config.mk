# OpenROAD-flow-scripts settings of Hemipode-VDC, by stage
# Synthesis reruns only for a change above the Floorplan heading.
HEMIPODE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
HEMIPODE_SCRIPTS := $(HEMIPODE_ROOT)/flow/scripts

# Design
export PLATFORM = asap7
export DESIGN_NAME = hemipode_vdc
export DESIGN_NICKNAME = hemipode_vdc
export FLOW_VARIANT = base
export VERILOG_FILES ?= $(addprefix $(HEMIPODE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(HEMIPODE_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(HEMIPODE_ROOT)/constraints/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# The macros have a typical view only, which stands in at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt: LVT gives the flops and the clock buffers, SLVT serves critical paths only
export ASAP7_USE_VT = LVT SLVT

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
# Core of 183.114 x 256.5 um (1.40 to 1) for 52% of the area left by the 28,090 um2 of macros.
# The first placement held 9,794 um2 of cells (7,637 um2 synthesized, 770 um2 from the scan
# swap, then 16% of buffers, sizing and taps), so the free area is 18,835 um2. The die adds
# four rows all round. The west and east channels are wider than the three interior ones,
# because they hold the port queues and the link buffers.
export CORE_AREA = 1.08 1.08 184.194 257.58
export DIE_AREA = 0 0 185.274 258.66
export HEMIPODE_WEST_CHANNEL = 11.5
export HEMIPODE_EAST_CHANNEL = 11.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(HEMIPODE_SCRIPTS)/floorplan.tcl
export PDN_TCL = $(HEMIPODE_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(HEMIPODE_SCRIPTS)/check_floorplan_stage.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(HEMIPODE_SCRIPTS)/check_place_stage.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HEMIPODE_SCRIPTS)/check_place_stage.tcl

# Routing layers: M8 and M9 carry the supply grid only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
