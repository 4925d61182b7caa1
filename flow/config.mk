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
# Core of 189.054 x 289.44 um (1.53 to 1). The width comes from the four bank columns and the
# strips. The height is the two data rows and the tag tier plus a spine of 77.2 um. On a spine
# of 63.7 um (run r23) the spine held 6,050 um2 of cells on 9,972 um2 of rows (60.7%, 66.2%
# with the final revision's range entries), and the detailed route of that floorplan did not
# converge (r25: 30,178 violations after three iterations, pin access and spacing on M2 to M4
# where the spine was hottest). 13.5 um more (50 rows) gives 12,156 um2 of rows, on which r26
# placed 49.3% (53.8% with the range entries), and a fifth more horizontal tracks across the
# spine, where r23's global route had its overflow. 27 um more (r27) read 43.9% but 5% more
# wire. The die adds four rows all round.
export CORE_AREA = 1.08 1.08 190.134 290.52
export DIE_AREA = 0 0 191.214 291.6
export HEMIPODE_WEST_STRIP = 12.5
export HEMIPODE_EAST_STRIP = 14.8
export HEMIPODE_EDGE_DENSITY = 60
export HEMIPODE_CHANNEL_DENSITY = 40
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(HEMIPODE_SCRIPTS)/floorplan.tcl
export PDN_TCL = $(HEMIPODE_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(HEMIPODE_SCRIPTS)/check_floorplan_stage.tcl

# Placement
# The partial blockages leave too little free area for this target, so global placement raises
# it to 0.60 (GPL-0302, runs r20 and r21).
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(HEMIPODE_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(HEMIPODE_SCRIPTS)/check_place_stage.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HEMIPODE_SCRIPTS)/check_place_stage.tcl

# Routing layers: M8 and M9 carry the supply grid only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(HEMIPODE_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(HEMIPODE_SCRIPTS)/pre_global_route.tcl

# Clock tree
# Timing repair runs in POST_CTS_TCL, after the SDC is read again with the built tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HEMIPODE_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL = $(HEMIPODE_SCRIPTS)/post_cts.tcl
export HEMIPODE_SDC = $(HEMIPODE_ROOT)/constraints/flow.sdc
# Sign-off's own hold uncertainty (8 ps) and derates are in the SDC already. A 15 ps margin on
# top made nearly every shift path (a bare QN to SI wire) a miss, and the 7,858 hold buffers
# that followed could not be legalised next to the input pins (run r10).
export HOLD_SLACK_MARGIN = 5
