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

# Give each repair corner its own copy
# Sign-off's slow corner takes the extraction's capacitance times 1.12 and
# its fast corner times 0.88 (the C_UNIT of its SPEF files), and in run r30
# the worst setup path read +0.243 ns with this SPEF against -0.300 ns at
# sign-off. The repair reads the copies with read_spef -corner.
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
foreach {corner scale} {slow 1.12 fast 0.88} {
  set copy "[file rootname $spef]_$corner.spef"
  exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $copy
  if {[catch {exec grep -m 1 -c "^\\*C_UNIT $scale PF\$" $copy}]} {
    puts "Error: extract: no *C_UNIT line scaled to $scale in $copy"
    exit 1
  }
  puts "extract: $corner parasitics at $scale times the capacitance in $copy"
}

