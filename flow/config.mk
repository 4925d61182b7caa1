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
# Core of 189.054 x 302.94 um (1.60 to 1). The width comes from the four bank columns and the
# strips. The height is the two data rows and the tag tier plus a spine of 90.72 um. On a spine
# of 63.7 um (run r23) the spine held 6,050 um2 of cells on 9,972 um2 of rows (60.7%, 66.2%
# with the final revision's range entries), and the detailed route of that floorplan did not
# converge (r25: 30,178 violations after three iterations). At 77.2 um (r26 to r32) the spine
# read 49.3%, yet the global route's guides still took 80% to 102% of the M2 to M4 tracks in its
# middle, where the through traffic of both ports and every column meets the densest logic, and
# the detailed route stopped at 7,123 violations after three iterations (r29). Neither more
# reserve over the middle (r31) nor a density cap there (r32) made room. 90.72 um (r33) gives
# the middle a sixth more horizontal tracks: its guides leave 9 squares of M4 at 80% or more
# (r30: 23), global route needs 3 extra iterations, and setup after the tree reads -13.3 ps.
# The die adds four rows all round.
export CORE_AREA = 1.08 1.08 190.134 304.02
export DIE_AREA = 0 0 191.214 305.1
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
# On the lower spines the partial blockages left too little free area for this target, and
# global placement raised it to 0.60 (GPL-0302, runs r20 to r23). From r26 on it keeps 0.55
# (r32, with a further cap over the spine's middle, raised it to 0.57).
export PLACE_DENSITY = 0.55
# One site each side of every cell in detailed placement keeps neighbouring cells' M1 pins
# apart. Alone, on r29's placement (r30), it did not lower the first detailed-route iteration's
# count (39,039 against 37,872); it stands with r33's taller spine, whose detailed route used it
# (51 violations after five iterations, then stopped).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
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
