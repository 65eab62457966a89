# floorplan
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
# Every signal pin is placed from the pin plan, which both revisions share, so that the pins of either revision
# are those of the base revision's floorplan. The flow's own pin placement is then skipped.
export FOOTPRINT_TCL = flow/pin_plan.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLAN = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_KEEPOUT = 4.0
export POCKET_DENSITY = 65
export PIN_EDGE_DENSITY = 40
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl

# routing layers and tracks
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
