# Iddingsite-SSB floorplan settings

FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepout.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply.tcl
export SCAN_CHAINS = 8

# Parasitic estimates fitted to the extracted wires of run r27
# The platform's figures gave Metal5 half the capacitance that extraction
# finds, and vias a tenth of their resistance. The nets that cross the
# SRAM column between the capture and FFT channels detour on Metal5 and
# Metal4, and the repair after global routing saw about half of their load
# (a 967 um net read 250 fF at sign-off and left an o21ai_1 at 3.7 ns of
# slew). Every stage from the floorplan on reads these figures.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setRC.tcl
