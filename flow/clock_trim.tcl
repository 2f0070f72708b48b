# Clock arrival trim

# The trunk is padded with placement estimates of its wires, and once
# extracted its long ribs came out faster, so the far registers led the
# near ones by up to 0.88 ns (run r26). Balance the routed tree again by
# whole pad buffers with the session's parasitics.
set trim_sram_lead 0.25
set trim_pad_delay 0.12
set trim_pad_master sg13g2_buf_4
set trim_light_master sg13g2_buf_1
# The trunk's pads are also delay cells (flow/clock_trunk.tcl)
set trim_pad_delays {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_1 0.12}
set trim_block [ord::get_db_block]

# Collect the clk sinks and their rising arrivals
proc trim_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set lib_cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp* $lib_cell]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin flop]
  }
  foreach pin [get_pins -hierarchical */A_CLK] {
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin sram]
  }
  return [lsort -real -index 0 $arrivals]
}

proc trim_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trim_is_pad {inst} {
  return [string match clock_*_pad_* [$inst getName]]
}

# Find the trunk pad or tap buffer nearest above a clock pin
proc trim_pad_above {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 6} {incr level} {
    set driver [trim_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[trim_is_pad $inst] || [string match clock_tap_* [$inst getName]]} {
      return $inst
    }
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# List the pads in series that feed only this pad, from itself upwards
proc trim_chain {pad} {
  set chain [list $pad]
  while {1} {
    set driver [trim_driver [[$pad findITerm A] getNet]]
    if {$driver eq "NULL"} break
    set above [$driver getInst]
    if {![trim_is_pad $above] || [llength [[$driver getNet] getITerms]] != 2} break
    lappend chain $above
    set pad $above
  }
  return $chain
}

# Delay of one pad at the slow corner, driving the next one's input
proc trim_delay {pad} {
  set master [[$pad getMaster] getName]
  if {[dict exists $::trim_pad_delays $master]} {
    return [dict get $::trim_pad_delays $master]
  }
  return $::trim_pad_delay
}

# Find the tap buffer above a clock pin, through pads and gates
proc trim_is_tap {inst} {
  return [regexp {^clock_tap_[0-9]+$} [$inst getName]]
}

proc trim_tap_above {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 24} {incr level} {
    set driver [trim_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[trim_is_tap $inst]} {
      return $inst
    }
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# List the pads ahead of a tap buffer, nearest first
proc trim_tap_chain {tap} {
  set driver [trim_driver [[$tap findITerm A] getNet]]
  if {$driver eq "NULL" || ![trim_is_pad [$driver getInst]] || [llength [[$driver getNet] getITerms]] != 2} {
    return {}
  }
  return [trim_chain [$driver getInst]]
}

# Take out the longest pads of a chain first, while each brings the
# arrival nearer the target. Returns the delay taken out.
proc trim_remove_chain {chain late} {
  set taken 0.0
  set chain [lsort -real -decreasing -index 0 [lmap pad $chain {list [trim_delay $pad] $pad}]]
  foreach entry $chain {
    lassign $entry delay pad
    if {$delay < 2.0 * ($late - $taken)} {
      trim_remove_pad $pad
      set taken [expr {$taken + $delay}]
      incr ::trim_removed
    }
  }
  return $taken
}

# Take a pad buffer out, moving its loads to its input net
proc trim_remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Put pad buffers in series between a net and some of its loads
# The pad that drives several loads is an sg13g2_buf_4, and the others are
# sg13g2_buf_1, which costs a third of its power (flow/clock_trunk.tcl).
proc trim_add_pads {net loads count} {
  set box [[[trim_driver $net] getInst] getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_trim_pad_$::trim_count"
    incr ::trim_count
    set output [odb::dbNet_create $::trim_block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    set master [expr {$index == $count - 1 && [llength $loads] > 1 ? $::trim_pad_master : $::trim_light_master}]
    set pad [odb::dbInst_create $::trim_block [[ord::get_db] findMaster $master] $name]
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $output
    set net $output
    set loads [lmap iterm [$output getITerms] {expr {$iterm eq [$pad findITerm X] ? [continue] : $iterm}}]
  }
}

# List the loads of a pad that are not pads themselves
proc trim_direct_loads {pad} {
  set loads {}
  foreach iterm [[[$pad findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![trim_is_pad [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc trim_has_pad_loads {pad} {
  foreach iterm [[[$pad findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [trim_is_pad [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Trim in rounds, measuring again after each
# A round first brings each tap's registers, and SRAM pins less their lead,
# to the target by the pads ahead of the tap buffer. Extracted, the pads
# ahead of the near taps came out slower and the far taps' trunk faster
# than estimated, so that in run r29 the near taps' registers reached 3.32
# ns and the far ones 2.14 ns. The target is the lowest arrival that every
# tap can reach by losing its pads, or the median flop where that is lower.
# Once no tap moves, a round centres the register groups below each pad or
# tap buffer on the target, and pads the SRAM gates.
set trim_count 0
set trim_tap_tolerance 0.06
for {set trim_round 0} {$trim_round < 6} {incr trim_round} {
  set arrivals [trim_arrivals]
  set flops [lmap entry $arrivals {expr {[lindex $entry 2] eq "flop" ? [lindex $entry 0] : [continue]}}]

  # Group the registers by the tap above them
  set taps {}
  foreach entry $arrivals {
    lassign $entry arrival pin kind
    set tap [trim_tap_above [trim_iterm $pin]]
    if {$tap ne "NULL"} {
      dict lappend taps [$tap getName] [expr {$kind eq "sram" ? $arrival + $trim_sram_lead : $arrival}]
    }
  }
  if {$trim_round == 0} {
    set median [lindex $flops [expr {[llength $flops] / 2}]]
    set target 0.0
    dict for {name values} $taps {
      set centre [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
      set removable 0.0
      foreach pad [trim_tap_chain [$trim_block findInst $name]] {
        set removable [expr {$removable + [trim_delay $pad]}]
      }
      set target [expr {max($target, $centre - $removable)}]
    }
    set target [expr {min($target, $median)}]
  }
  puts [format "clock trim: round %d, flops from %.3f to %.3f ns, target %.3f ns, sinks from %.3f ns" \
    $trim_round [lindex $flops 0] [lindex $flops end] $target [lindex $arrivals 0 0]]

  set ::trim_removed 0
  set ::trim_added 0
  dict for {name values} $taps {
    set centre [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
    set late [expr {$centre - $target}]
    if {$late > $trim_tap_tolerance} {
      trim_remove_chain [trim_tap_chain [$trim_block findInst $name]] $late
    }
  }
  set step taps
  if {$::trim_removed == 0} {
    set step groups

    # Group the registers by the pad above them
    set groups {}
    set srams {}
    foreach entry $arrivals {
      lassign $entry arrival pin kind
      if {$kind eq "sram"} {
        lappend srams $entry
        continue
      }
      set pad [trim_pad_above [trim_iterm $pin]]
      if {$pad ne "NULL"} {
        dict lappend groups [$pad getName] $arrival
      }
    }

    # Centre each group on the target by whole pads
    # A pad comes out only where nothing but this group lies below it.
    dict for {name values} $groups {
      set centre [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
      set late [expr {$centre - $target}]
      set pad [$trim_block findInst $name]
      if {$late > 0 && [trim_is_pad $pad] && ![trim_has_pad_loads $pad]} {
        # A pad that drives several loads stays, since it drives a tap's
        # group.
        set chain [trim_chain $pad]
        if {[llength [trim_direct_loads $pad]] > 1} {
          set chain [lrange $chain 1 end]
        }
        trim_remove_chain $chain $late
      } elseif {$late < 0} {
        set steps [expr {int(round(-$late / $trim_pad_delay))}]
        if {$steps > 0} {
          trim_add_pads [[$pad findITerm X] getNet] [trim_direct_loads $pad] $steps
          incr ::trim_added $steps
        }
      }
    }

    # Pad each SRAM gate that leads by more than the planned lead
    foreach entry $srams {
      lassign $entry arrival pin
      set steps [expr {int(floor(($target - $trim_sram_lead - $arrival) / $trim_pad_delay + 0.5))}]
      if {$steps > 0} {
        set gate [[trim_driver [[trim_iterm $pin] getNet]] getInst]
        set clock_pin [$gate findITerm CLK]
        trim_add_pads [$clock_pin getNet] [list $clock_pin] $steps
        incr ::trim_added $steps
      }
    }
  }
  puts "clock trim: round $trim_round, $step, $::trim_removed pads removed, $::trim_added added"
  if {$::trim_removed == 0 && $::trim_added == 0} {
    break
  }
  estimate_parasitics -placement
  if {[info exists ::eco_spef]} {
    read_spef $::eco_spef
  }
}
