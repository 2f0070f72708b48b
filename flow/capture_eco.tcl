# SRAM read capture flops to their pins

# Every SRAM read is captured by a flop at its data pin, with no logic
# between, because the macro's output drives at most 64 fF. Placement does
# not hold the flops there: in run r42 global placement put
# u_sb1.rdata[42] 267 um from its pin, which then drove 64.48 fF, and 79
# loads of SRAM outputs (flops, and buffers that the placement repair put
# after some of them) stood over 100 um away. Move each load farther than
# 200 um, where the wire nears the limit, next to its pin, legalize it
# alone, and route its nets again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit [expr {int(200.0 * $dbu)}]

# Find the far capture flops
set far {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    if {[[$flop getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
    if {$distance <= $limit} continue

    # Put the flop just outside the macro's pin edge, under the pin
    set row [expr {int(3.78 * $dbu)}]
    if {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMax] + $row}]
    } else {
      set y [expr {[$macro_box yMin] - 2 * $row}]
    }
    puts [format "capture: %s at %.1f um from %s/%s" [$flop getName] [expr {double($distance) / $dbu}] \
      [$inst getName] [[$iterm getMTerm] getName]]
    lappend far [list $flop $pin_x $y]
  }
}
puts "capture: [llength $far] capture flops farther than [expr {$limit / $dbu}] um from their pins"

if {[llength $far] > 0} {
  remove_fillers
  global_route -start_incremental

  # Legalize the moved flops alone, with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach entry $far {
    lassign $entry flop x y
    $flop setPlacementStatus PLACED
    $flop setLocation $x $y
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Unroute the moved flops' nets and route them again
  set unrouted 0
  foreach entry $far {
    set flop [lindex $entry 0]
    lassign [$flop getLocation] x y
    puts [format "capture: %s now at (%.2f, %.2f)" [$flop getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
  }
  puts "capture: $unrouted nets unrouted"
  global_route -end_incremental -allow_congestion
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_capture_drc.rpt -droute_end_iter 9 -verbose 1]
  detailed_route {*}$route_args
  for {set pass 0} {$pass < 3} {incr pass} {
    if {![repair_antennas]} {
      break
    }
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_capture_antennas.log
write_db $::env(RESULTS_DIR)/5_route.odb
