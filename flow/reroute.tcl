# Route the open nets of a routed database again
#
# Detailed routing can leave nets of the trunk's non-default rule in pieces
# without reporting them (run r27). The nets that scripts/spef_opens.py
# finds open in the extracted database lose their wires here and are routed
# again from their global-route guides, in four passes at most, because
# the router's later passes are what break them. Antennas are repaired on
# the new wires, and the block is filled again.
#
# Environment: REROUTE_INPUT (database), REROUTE_NETS (file of net names),
# REROUTE_OUTPUT (database written).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REROUTE_INPUT) 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set names [split [string trim [read [open $::env(REROUTE_NETS)]]] "\n"]
set unrouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    error "reroute: net $name has no global-route guides"
  }
  incr unrouted
}
puts "reroute: $unrouted nets unrouted"

remove_fillers
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_reroute_drc.rpt -droute_end_iter 3 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_reroute_antennas.log
write_db $::env(RESULTS_DIR)/$::env(REROUTE_OUTPUT)
