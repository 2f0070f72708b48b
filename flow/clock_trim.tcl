# Clock arrival trim

# The trunk is padded with placement estimates of its wires, and once
# extracted its long ribs came out faster, so the far registers led the
# near ones by up to 0.88 ns (run r26). Balance the routed tree again by
# whole pad buffers with the session's parasitics.
set trim_sram_lead 0.25
set trim_pad_delay 0.12
set trim_light_master sg13g2_buf_1
# The trunk's pads are also delay cells (flow/clock_trunk.tcl)
set trim_pad_delays {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_1 0.12}
set trim_block [ord::get_db_block]

# A net whose pins change is renamed, so that it keeps the placement
# estimate when the extracted parasitics are read again (clock_fresh_net in
# flow/clock_slew.tcl, which the repair sources first). Under its old name a
# net that lost a pad took back the pad's wire, and its new loads hung on no
# wire, so that the trim saw the taps early: in run r30 the registers came
# out about 0.19 ns later once routed than the trim had measured.
if {[info procs clock_fresh_net] eq ""} {
  error "clock trim: clock_fresh_net is not defined; source flow/clock_slew.tcl first"
}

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

# Find the sink above a clock pin: the last instance other than a pad on
# the way up to its tap buffer
proc trim_sink_above {iterm} {
  set sink [$iterm getInst]
  set net [$iterm getNet]
  for {set level 0} {$level < 24} {incr level} {
    set driver [trim_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[trim_is_tap $inst]} {
      return $sink
    }
    if {![trim_is_pad $inst]} {
      set sink $inst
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

# Find the nearest clock gate above a clock pin, below its tap
proc trim_gate_above {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 24} {incr level} {
    set driver [trim_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[trim_is_tap $inst]} {
      return NULL
    }
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# List the pads that serve one gate alone: those ahead of it up to its tap,
# and those after it down to its loads
proc trim_gate_pads {gate} {
  set pads {}
  set driver [trim_driver [[$gate findITerm CLK] getNet]]
  if {$driver ne "NULL" && [trim_is_pad [$driver getInst]] && [llength [[$driver getNet] getITerms]] == 2} {
    lappend pads {*}[trim_chain [$driver getInst]]
  }
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![trim_is_pad $inst]} break
    lappend pads $inst
    set net [[$inst findITerm X] getNet]
  }
  return $pads
}

proc trim_gate_loads {gate} {
  set net [[$gate findITerm GCLK] getNet]
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Tell whether a tap buffer drives clock gates alone
# Such a tap loses every pad ahead of it in the first round, and its gates'
# groups are brought to the target by pads after each gate, which are
# clocked only while the gate is open. In run r30 the 848 pads ahead of the
# taps drew 2.6 of the 12.5 mW that the clock buffers and gates took in
# idle.
proc trim_gates_only {tap} {
  set loads [lmap iterm [[[$tap findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    if {![string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {[llength $loads] > 0}]
}

# Take a pad buffer out, moving its loads to its input net
proc trim_remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  clock_fresh_net $input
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

# Put pads in series between a net and some of its loads
# The masters run from the net to the loads, and the last one drives them.
proc trim_add_pads {net loads masters} {
  if {[llength $masters] == 0} {
    return 0
  }
  clock_fresh_net $net
  set box [[lindex $loads 0] getBBox]
  foreach master [lreverse $masters] {
    set name [clock_slew_name clock_trim_pad]
    dict set ::trim_new $name 1
    incr ::trim_count
    set output [odb::dbNet_create $::trim_block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    set pad [odb::dbInst_create $::trim_block [[ord::get_db] findMaster $master] $name]
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $output
    set loads [list [$pad findITerm A]]
  }
  return [llength $masters]
}

# Choose the pads for a delay: an sg13g2_buf_1 (sg13g2_buf_2 for more than
# two loads) to drive the loads, and ahead of it delay cells, the longest
# first, and sg13g2_buf_1 for the rest. By typical power at 117.5 MHz a
# delay cell costs 8.7 uW a nanosecond (sg13g2_dlygate4sd3_1) and an
# sg13g2_buf_1 14 (flow/clock_trunk.tcl).
proc trim_pad_plan {delay loads} {
  if {$delay < 0.5 * $::trim_pad_delay} {
    return {}
  }
  set plan {}
  set need [expr {$delay - $::trim_pad_delay}]
  foreach {master step} {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.24} {
    while {$need >= $step} {
      lappend plan $master
      set need [expr {$need - $step}]
    }
  }
  for {set index 0} {$index < int(round($need / $::trim_pad_delay))} {incr index} {
    lappend plan $::trim_light_master
  }
  lappend plan [expr {$loads > 2 ? "sg13g2_buf_2" : $::trim_light_master}]
  return $plan
}

# Legalize the pads that this session made, and nothing else
# Measured where they were put, before legalization, the pads of run r29
# looked 0.12 ns each; legalized up to 100 um apart in the crowd round
# their tap, they came out at 0.23 to 0.28 ns once routed.
proc trim_legalize {} {
  set locked {}
  foreach inst [$::trim_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::trim_new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Trim in rounds, measuring again after each
# A round first brings each tap's registers, and SRAM pins less their lead,
# to the target by the pads ahead of the tap buffer. Extracted, the pads
# ahead of the near taps came out slower and the far taps' trunk faster
# than estimated, so that in run r29 the near taps' registers reached 3.32
# ns and the far ones 2.14 ns. The target is the lowest arrival that every
# tap can reach by losing its pads, or the median flop where that is lower.
# Once no tap moves, a round centres the registers of each gate below a tap
# on the target, and pads the SRAM gates.
set trim_count 0
set trim_new {}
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
    set tap [$trim_block findInst $name]
    if {$trim_round == 0 && [trim_gates_only $tap]} {
      foreach pad [trim_tap_chain $tap] {
        trim_remove_pad $pad
        incr ::trim_removed
      }
      continue
    }
    set centre [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
    set late [expr {$centre - $target}]
    if {$late > $trim_tap_tolerance} {
      trim_remove_chain [trim_tap_chain $tap] $late
    }
  }
  set step taps
  if {$::trim_removed == 0} {
    set step groups

    # Group the registers by the gate below their tap, and by their own gate
    set groups {}
    set srams {}
    set direct {}
    set fine {}
    foreach entry $arrivals {
      lassign $entry arrival pin kind
      if {$kind eq "sram"} {
        lappend srams $entry
        continue
      }
      set iterm [trim_iterm $pin]
      set sink [trim_sink_above $iterm]
      if {$sink ne "NULL" && [string match sg13g2_*lgcp* [[$sink getMaster] getName]]} {
        dict lappend groups [$sink getName] $arrival
        set gate [trim_gate_above $iterm]
        if {$gate ne "NULL" && $gate ne $sink} {
          dict lappend fine [list gate [$gate getName]] [list $arrival $iterm [$sink getName]]
        } else {
          dict lappend fine [list net [$iterm getNet]] [list $arrival $iterm [$sink getName]]
        }
      } elseif {$sink ne "NULL" && $sink eq [$iterm getInst]} {
        # A register below its tap through pads alone, grouped by its net,
        # which is kept as an odb object, since a renamed net keeps it
        dict lappend direct [$iterm getNet] [list $arrival $iterm]
      }
    }

    # Centre each group on the target by whole pads
    # Pads come out ahead of the gate or after it, and new ones go after it,
    # where they are clocked only while the gate is open.
    set settled {}
    dict for {name values} $groups {
      set centre [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
      set late [expr {$centre - $target}]
      if {abs($late) <= $trim_tap_tolerance} {
        lappend settled $name
      }
      set gate [$trim_block findInst $name]
      if {$late > 0} {
        trim_remove_chain [trim_gate_pads $gate] $late
      } else {
        set loads [trim_gate_loads $gate]
        incr ::trim_added [trim_add_pads [[$gate findITerm GCLK] getNet] $loads [trim_pad_plan [expr {-$late}] [llength $loads]]]
      }
    }

    # Bring the early registers of a centred group up to the target
    # Centring a unit gate copy's group as a whole left its first registers
    # about 0.3 ns ahead of the target in run r41 (u_fft.rotated_a[11] at
    # 1.871 ns below u_gate_fft.u_icg_copy_60, against 2.494 ns at the
    # latest), which set the skew at 0.624 ns. The registers of each gate
    # below the copy get pads after that gate, where they are clocked only
    # while it is open, and the copy's own registers get pads on their net.
    dict for {key entries} $fine {
      if {[lindex $entries 0 2] ni $settled} continue
      set values [lmap entry $entries {lindex $entry 0}]
      set centre [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
      set early [expr {$target - $centre}]
      if {$early <= $trim_tap_tolerance} continue
      lassign $key kind object
      if {$kind eq "gate"} {
        set gate [$trim_block findInst $object]
        set net [[$gate findITerm GCLK] getNet]
        set loads [trim_gate_loads $gate]
      } else {
        set net $object
        set loads [lmap entry $entries {lindex $entry 1}]
      }
      incr ::trim_added [trim_add_pads $net $loads [trim_pad_plan $early [llength $loads]]]
    }

    # Pad the registers that hang on a tap buffer with no gate, directly or
    # through pads, where they lead: the four of run r36's tap 81 sat at
    # 2.005 ns, 0.6 ns ahead of the target, since only gates' groups were
    # padded, and in run r40 two registers that the first round had padded
    # stayed 0.37 ns ahead, since the second round looked for the tap
    # buffer as their driver
    dict for {net entries} $direct {
      set values [lmap entry $entries {lindex $entry 0}]
      set centre [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
      set loads [lmap entry $entries {lindex $entry 1}]
      incr ::trim_added [trim_add_pads $net $loads [trim_pad_plan [expr {$target - $centre}] [llength $loads]]]
    }

    # Pad each SRAM that leads by more than the planned lead, after its gate
    foreach entry $srams {
      lassign $entry arrival pin
      set clock_pin [trim_iterm $pin]
      incr ::trim_added [trim_add_pads [$clock_pin getNet] [list $clock_pin] [trim_pad_plan [expr {$target - $trim_sram_lead - $arrival}] 1]]
    }
  }
  puts "clock trim: round $trim_round, $step, $::trim_removed pads removed, $::trim_added added"
  if {$::trim_removed == 0 && $::trim_added == 0} {
    break
  }
  if {$::trim_added > 0} {
    trim_legalize
  }
  estimate_parasitics -placement
  if {[info procs eco_read_spef] ne ""} {
    eco_read_spef
  }
}
