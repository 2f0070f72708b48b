# Scan chain stitching

# Bring the SRAM read capture flops within reach of their pins first, so
# that the chains are ordered by the flops' places
if {$::env(CAPTURE_REACH_UM) > 0} {
  source [file join [file dirname [info script]] capture_reach.tcl]
}

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_q"]
    $q connect $net
  }
  return [$q getNet]
}

proc clock_port {inst} {
  upvar #0 ::scan_clock_ports clock_ports
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $clock_ports $net]} {
    return [dict get $clock_ports $net]
  }
  set start $net
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      dict set clock_ports $start [$bterm getName]
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "stitch: no clock port found for [$inst getName]"
}

proc lockup_latch {flop data name} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Create the latch and the tie on its reset
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  if {$latch eq "NULL"} {
    error "stitch: $name exists, so its chain changes clock more than once"
  }
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  set high [odb::dbNet_create $block "${name}_reset_b"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high

  # Gate the latch with the clock of the flop ahead
  # It is transparent while GATE_N is low, so the bit launched on the rising
  # edge passes in the low phase and the next flop holds without repair.
  set clock [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  [$latch findITerm Q] connect $output

  # Place both beside the flop for the legaliser
  lassign [$flop getLocation] x y
  set x [expr {$x + [[$flop getMaster] getWidth]}]
  foreach inst [list $latch $tie] {
    $inst setOrient [$flop getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts "stitch: $name after [$flop getName], gated by [$clock getName]"
  return $output
}

# Collect the scan flops by clock domain
set ::scan_clock_ports {}
set domains {}
set flops {}
set is_flop {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
    lappend flops $inst
    dict set is_flop $inst 1
    dict lappend domains [clock_port $inst] $inst
  }
}
puts "stitch: [llength $flops] scan flops in [dict size $domains] clock domains ([dict keys $domains])"

# Keep a flop next to the only flop that it feeds
# A synchronizer stage then feeds its next stage and nothing else, and a chain
# never ends on a first stage.
set follower {}
set led {}
foreach inst $flops {
  set sinks {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 1} {
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] ne "D" || ![dict exists $is_flop $next] || [dict exists $led $next]
        || [clock_port $next] ne [clock_port $inst]} {
      continue
    }
    set last $next
    while {[dict exists $follower $last] && $last ne $inst} {
      set last [dict get $follower $last]
    }
    if {$last ne $inst} {
      dict set follower $inst $next
      dict set led $next $inst
    }
  }
}

# Order the flops in bands across the die, core clock first
# The APB flops close the last chain, so exactly one chain steps from clk to
# pclk, and a lockup latch is put in at that step.
set dbu [$block getDbUnitsPerMicron]
set band [expr {60 * $dbu}]
set units {}
foreach domain [concat clk [lsearch -all -inline -not -exact [dict keys $domains] clk]] {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    if {[dict exists $led $inst]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  # Sort along the band first, because lsort is stable and the last sort
  # decides. The reverse order ran each chain across the die at random
  # heights, so that most nets over the SRAMs were scan connections.
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set unit [list [lindex $entry 2]]
    while {[dict exists $follower [lindex $unit end]]} {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    lappend units $unit
  }
}

# Split the order into chains of nearly equal length
# A chain ends at the unit boundary nearest its share of the flops, so that
# each chain's end lies within half a unit of its share. Filling each chain
# up to its share first left the last chain 43 flops shorter than the
# longest (run r29), over the 2% that the scan check allows.
set total 0
foreach unit $units {
  incr total [llength $unit]
}
set chain_flops [lrepeat $chains {}]
set chain 0
set count 0
foreach unit $units {
  set size [llength $unit]
  set share [expr {double($chain + 1) * $total / $chains}]
  if {$chain < $chains - 1 && $count + $size / 2.0 > $share} {
    incr chain
  }
  lset chain_flops $chain [concat [lindex $chain_flops $chain] $unit]
  incr count $size
}

# Connect the scan enable
set enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  set pin [$inst findITerm SCE]
  $pin disconnect
  $pin connect $enable
}

# Connect each chain from its scan input to its scan output
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_flops $chain]
  if {![llength $members]} {
    error "stitch: chain $chain is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  set previous [$scan_in getNet]
  set last "NULL"
  foreach inst $members {
    # Put a lockup latch where the clock changes
    if {$last ne "NULL" && [clock_port $inst] ne [clock_port $last]} {
      set previous [lockup_latch $last $previous "scan_lockup_$chain"]
    }
    set last $inst
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $inst]
  }

  # Drop the tie that held the scan output low
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match *tie* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts "stitch: chain $chain has [llength $members] flops"
}
