# OpenROAD-flow-scripts settings of the final revision
include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# The die, the rows, the tracks and every signal pin are read from the base revision's routed
# database, through the DEF that flow/scripts/base_floorplan.tcl writes into the work area.
# FLOORPLAN_DEF also makes the placement stage skip its pin placement.
export DIE_AREA =
export CORE_AREA =
export FLOORPLAN_DEF = $(WORK_HOME)/base_floorplan.def
export POST_FLOORPLAN_TCL = $(HEMIPODE_SCRIPTS)/floorplan_final.tcl

# The platform sets MAKE_TRACKS after this file is read, and its make_tracks would add a
# second copy of every track pattern that the DEF brought in
override export MAKE_TRACKS = $(HEMIPODE_SCRIPTS)/base_tracks.tcl
