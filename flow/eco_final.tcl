# Hand the repaired and checked database to the finish stage
#
# The Metal4 obstructions over the SRAMs only steer the router, and the GDS
# carries none, so they are deleted once every net is routed and whole.
#
# Environment: ECO_INPUT (database).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_db $::env(RESULTS_DIR)/5_route.odb
