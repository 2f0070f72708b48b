# Post-route repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_NAMED) 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Report the timing and limits of the routed design
proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

# Read the extracted parasitics of the input
# They come from a session of their own (flow/extract.tcl), because the
# extractor reorders the wires in the database, and the detailed router
# then stops on them as slanted segments (DRT-1010).
# Each corner reads its own copy (flow/extract.tcl): sign-off's slow corner
# takes the capacitance times 1.12 and its fast corner times 0.88.
set eco_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
proc eco_read_spef {} {
  foreach corner {slow fast} {
    read_spef -corner $corner "[file rootname $::eco_spef]_$corner.spef"
  }
}
eco_read_spef
eco_report "round $::env(ECO_ROUND), before repair"
set round $::env(ECO_ROUND)
set repair [expr {$round == 1 || [sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0}]

# Record every cell and every net's pins
proc eco_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Repair in the first round and wherever setup or hold is missed
# The first round also trims the clock arrivals and buffers the scan
# ports. Filler cells are taken out so that new buffers find room, and
# global routing runs incrementally to give the changed nets their guides.
if {$repair} {
  remove_fillers
  lassign [eco_snapshot] cells_before nets_before
  global_route -start_incremental

  # Give the resizer placement estimates under the extracted parasitics
  # It cannot buffer a net without a model for the nets that it makes
  # (RSZ-0075). Made ahead of the incremental global route, the estimates
  # stop it (EST-0104).
  estimate_parasitics -placement
  eco_read_spef

  # Bring the clock nets under the clock slew bound (flow/clock_slew.tcl),
  # in the first round ahead of the trim, which then balances what it
  # changed, and in every round ahead of the repairs, for the pads that the
  # trim put in and the nets that a round's routing changed
  set eco_dir [file dirname [info script]]
  if {$round == 1} {
    source [file join $eco_dir clock_slew.tcl]
    source [file join $eco_dir clock_trim.tcl]
    source [file join $eco_dir port_buffers.tcl]

    # Estimate the new nets, which odb made behind the estimator's back
    # (EST-0104 otherwise)
    estimate_parasitics -placement
    eco_read_spef
  }
  source [file join $eco_dir clock_slew.tcl]
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -setup -setup_margin 0.02 -repair_tns 100
  repair_timing -hold -hold_margin 0.05

  # Legalize the new and resized cells only
  # The other cells are locked, so that their wires stay where they are.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Unroute every net whose pins changed or moved
  lassign [eco_snapshot] cells_after nets_after
  set moved {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      dict set moved $name 1
    }
  }
  set unrouted 0
  dict for {name pins} $nets_after {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed} {
      foreach pin $pins {
        if {[dict exists $moved [lindex [split $pin /] 0]]} {
          set changed 1
          break
        }
      }
    }
    set net [$block findNet $name]
    if {$changed && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: round $round, [dict size $moved] cells new, resized or moved, $unrouted nets unrouted"

  # Route the changed nets
  # The router also works on the violations that the route stage left. Up
  # to ten passes are allowed here, because a pass over a few hundred
  # markers takes a minute or two, where the route stage's first passes
  # take twenty.
  global_route -end_incremental -allow_congestion
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 9 -verbose 1]
  detailed_route {*}$route_args

  # Repair antennas, routing again after each repair
  # Two passes left one net at a ratio of 250 against 200 in run r29.
  for {set pass 0} {$pass < 3} {incr pass} {
    if {![repair_antennas]} {
      break
    }
    detailed_route {*}$route_args
  }

  # Fill and connect the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
} else {
  puts "eco: round $round, setup and hold met, nothing repaired"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# The routing obstructions over the SRAMs stay until every net is checked
# whole (flow/eco_final.tcl).

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
