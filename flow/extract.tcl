# Parasitic extraction of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]

# Give every net that has an instance's name a name of its own
# The clock trunk and the tree trim name a buffer's output net after the
# buffer. A SPEF reader takes "name:node" for a pin of the instance "name"
# when there is one, and drops the net's internal nodes, so these nets
# would lose their resistances. The renamed database is the one that the
# repair session loads, and this SPEF names its nets.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set index 0
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    set new "${name}_net[incr index]"
  }
  $net rename $new
  incr renamed
}
puts "extract: $renamed nets renamed apart from their instances"
write_db $::env(RESULTS_DIR)/$::env(ECO_NAMED)

# Extract without writing the database back
# The extractor reorders the database's wires, which the detailed router
# cannot read afterwards, so this session only writes the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
