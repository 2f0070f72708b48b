# Supply checks

# Connect the cells that repair and buffering added since the last pass
global_connect

# Fail on any cell or macro supply pin that no connection rule reaches
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "supply: $open_pins supply pins are not connected"
}

# Fail on a supply net that the grid does not reach everywhere
# Before placement only the grid and the macros can be judged.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set mode [expr {$unplaced ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  puts "supply: checking $net [expr {$unplaced ? "before placement" : "with every cell placed"}]"
  check_power_grid -net $net {*}$mode -error_file $::env(REPORTS_DIR)/supply_$net.rpt
}
