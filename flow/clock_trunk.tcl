# Clock trunk for clk

# ORFS sources this file inside a procedure, so the variables that the
# procedures below read are declared global.
global trunk_segment trunk_fanout trunk_buffer
global trunk_pad_count trunk_pad_cells trunk_pad_name trunk_enable_count trunk_nets trunk_macro_boxes block

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Net and pin queries
proc trunk_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trunk_is_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# A buffer that drives a unit gate copy's loads (trunk_clone_gate); the
# walks below pass through it as if it were part of the gate
proc trunk_is_drive {inst} {
  return [string match *_drive [$inst getName]]
}

proc trunk_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc trunk_gated_nets {net} {
  set nets {}
  foreach iterm [trunk_loads $net] {
    set inst [$iterm getInst]
    if {[trunk_is_gate $inst]} {
      set output [[trunk_output $inst] getNet]
      if {$output ne "NULL"} {
        lappend nets $output {*}[trunk_gated_nets $output]
      }
    }
  }
  return $nets
}

# Count the clock gates between a sink and its registers
proc trunk_depth {inst} {
  if {[trunk_is_drive $inst]} {
    set depth 0
    foreach iterm [trunk_loads [[trunk_output $inst] getNet]] {
      set depth [expr {max($depth, [trunk_depth [$iterm getInst]])}]
    }
    return $depth
  }
  if {![trunk_is_gate $inst]} {
    return 0
  }
  set depth 1
  set output [[trunk_output $inst] getNet]
  foreach iterm [trunk_loads $output] {
    set depth [expr {max($depth, 1 + [trunk_depth [$iterm getInst]])}]
  }
  return $depth
}

# Collect the register and SRAM clock pins behind a sink
proc trunk_registers {iterm} {
  set inst [$iterm getInst]
  if {![trunk_is_gate $inst] && ![trunk_is_drive $inst]} {
    return [list $iterm]
  }
  set registers {}
  foreach load [trunk_loads [[trunk_output $inst] getNet]] {
    lappend registers {*}[trunk_registers $load]
  }
  return $registers
}

proc trunk_has_macro {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  if {![trunk_is_gate $inst] && ![trunk_is_drive $inst]} {
    return 0
  }
  foreach iterm [trunk_loads [[trunk_output $inst] getNet]] {
    if {[trunk_has_macro [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Locations
proc trunk_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_center {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [trunk_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Split sinks into groups by halving along the wider side
proc trunk_split {iterms size {span 0}} {
  set count [llength $iterms]
  if {$count <= 1} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[trunk_point $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($span == 0 || max($width, $height) <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, ($groups / 2) * $count / $groups)}]
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [trunk_split $first $size $span] [trunk_split $second $size $span]]
}

# Split sinks into groups of one gate depth, with or without an SRAM behind
proc trunk_split_classes {iterms size span} {
  set classes {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    dict lappend classes [list [trunk_depth $inst] [trunk_has_macro $inst]] $iterm
  }
  set groups {}
  dict for {class members} $classes {
    foreach group [trunk_split $members $size $span] {
      lappend groups [list $class $group]
    }
  }
  return $groups
}

# Move a point off the macros and into the core
proc trunk_legal_point {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  if {![info exists ::trunk_macro_boxes]} {
    set ::trunk_macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::trunk_macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  foreach box $::trunk_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves {}
    if {$x0 > [$core xMin]} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
    if {$x1 < [$core xMax]} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
    if {$y0 > [$core yMin]} { lappend moves [list [expr {$y - $y0}] $x $y0] }
    if {$y1 < [$core yMax]} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# Netlist edits
proc trunk_place {inst point} {
  lassign [trunk_legal_point {*}$point] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc trunk_net {name {type CLOCK}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType $type
  return $net
}

proc trunk_buffer {name master_name point input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  trunk_place $inst $point
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

proc trunk_move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Give every group of loads its own copy of the gate, placed among them
# A copy whose group has more than buffer_above loads drives them through an
# sg13g2_buf_4 beside it, which is clocked only while the gate is open.
proc trunk_clone_gate {gate size span {buffer_above 0}} {
  set block [ord::get_db_block]
  set output [trunk_output $gate]
  set output_net [$output getNet]
  set groups [lmap entry [trunk_split_classes [trunk_loads $output_net] $size $span] {lindex $entry 1}]
  trunk_place $gate [trunk_center [lindex $groups 0]]
  set copy 0
  foreach group $groups {
    if {$copy == 0} {
      set clone $gate
      set net $output_net
    } else {
      set name "[$gate getName]_copy_[expr {$copy - 1}]"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [trunk_net "[$output_net getName]_copy_[expr {$copy - 1}]"]
      [$clone findITerm [[$output getMTerm] getName]] connect $net
      trunk_move_loads $group $net
      trunk_place $clone [trunk_center $group]
    }
    if {$buffer_above > 0 && [llength $group] > $buffer_above} {
      set gated [trunk_net "[$net getName]_gated"]
      trunk_move_loads $group $gated
      trunk_buffer "[$clone getName]_drive" sg13g2_buf_4 [trunk_center $group] $net $gated
      incr ::trunk_gate_drives
    }
    incr copy
  }
  return [expr {$copy - 1}]
}

# Enable trees
proc trunk_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc trunk_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow an enable up through buffers to the net of its logic driver
proc trunk_enable_root {net} {
  while {1} {
    set driver [trunk_driver $net]
    if {$driver eq "NULL" || ![trunk_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[trunk_input [$driver getInst]] getNet]
  }
}

# Collect the gate pins below a net, noting the buffer nets passed
proc trunk_enable_pins {net} {
  set pins {}
  foreach iterm [trunk_loads $net] {
    set inst [$iterm getInst]
    if {[trunk_is_gate $inst]} {
      lappend pins $iterm
    } elseif {[trunk_is_buffer $inst]} {
      set output [[trunk_output $inst] getNet]
      if {$output ne "NULL"} {
        lappend ::trunk_passed_nets $output
        lappend pins {*}[trunk_enable_pins $output]
      }
    }
  }
  return $pins
}

proc trunk_enable_buffer {master_name point input} {
  set name enable_buffer_$::trunk_enable_count
  incr ::trunk_enable_count
  set net [trunk_net $name SIGNAL]
  trunk_buffer $name $master_name $point $input $net
  return $net
}

# Drive the gate pins of one enable from its driver through a fresh tree:
# leaves of up to 8 pins within 100 um, then levels of up to 8 buffers, and
# one buffer beside the driver. Returns the number of buffers.
proc trunk_enable_tree {root pins} {
  set dbu [$::block getDbUnitsPerMicron]
  set groups [trunk_split $pins $::trunk_fanout [expr {int(100 * $dbu)}]]
  if {[llength $groups] == 1} {
    trunk_move_loads $pins $root
    return 0
  }
  set added 0
  set master sg13g2_buf_4
  while {[llength $groups] > 1} {
    set inputs {}
    foreach group $groups {
      set net [trunk_enable_buffer $master [trunk_center $group] $root]
      trunk_move_loads $group $net
      lappend inputs [trunk_input [[trunk_driver $net] getInst]]
      incr added
    }
    set master sg13g2_buf_8
    set groups [trunk_split $inputs $::trunk_fanout]
  }
  set driver [trunk_driver $root]
  if {$driver ne "NULL"} {
    set point [trunk_point $driver]
  } else {
    set box [[lindex [$root getBTerms] 0] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set net [trunk_enable_buffer sg13g2_buf_16 $point $root]
  trunk_move_loads [lindex $groups 0] $net
  return [expr {$added + 1}]
}

# Remove the old buffers that drive nothing now, the deepest first
proc trunk_prune {nets} {
  set removed 0
  foreach net [lreverse $nets] {
    if {[llength [trunk_loads $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [trunk_driver $net]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Start a new stretch of line wherever a load lies a segment beyond the last
# buffer or the fanout limit is reached. Returns the start of every stretch
# and the stretch that serves each load, both as distances along the line.
proc trunk_stretches {distances} {
  set step [expr {$::trunk_segment * [$::block getDbUnitsPerMicron]}]
  set starts [list 0]
  set count 0
  set stretch_of {}
  foreach distance $distances {
    if {$distance - [lindex $starts end] > $step || $count >= $::trunk_fanout - 1} {
      lappend starts [expr {min($distance, [lindex $starts end] + $step)}]
      while {$distance - [lindex $starts end] > $step} {
        lappend starts [expr {[lindex $starts end] + $step}]
      }
      set count 0
    }
    lappend stretch_of [expr {[llength $starts] - 1}]
    incr count
  }
  return [list $starts $stretch_of]
}

# Lay a buffer at the start of every stretch and return their nets
proc trunk_line {prefix origin axis sign starts net {first_master ""}} {
  set nets {}
  set index 0
  foreach start $starts {
    set master [expr {$index == 0 && $first_master ne "" ? $first_master : $::trunk_buffer}]
    set point $origin
    lset point $axis [expr {[lindex $origin $axis] + $sign * $start}]
    set name ${prefix}_$index
    set next [trunk_net $name]
    lappend ::trunk_nets $next
    trunk_buffer $name $master $point $net $next
    lappend nets $next
    set net $next
    incr index
  }
  return $nets
}

# Measure each group at the latest of its registers, less its lead
proc trunk_arrivals {groups} {
  estimate_parasitics -placement
  set arrivals {}
  foreach group $groups {
    set latest 0.0
    foreach iterm [lindex $group 3] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    lappend arrivals [expr {$latest - [lindex $group 2]}]
  }
  return $arrivals
}

# Pad each group of sinks up to the target
# The pads are delay cells put ahead of the chain, the longest first
# (trunk_pad_cells). A tap's chain goes ahead of its buffer, which keeps
# driving the group; a sink's chain drives the sink. Each round aims at 90%
# of what is missing, with whole cells of the longer kinds, and the next
# round measures again. Returns the number of cells added.
proc trunk_pad_insert {loads master point} {
  set pad_name clock_${::trunk_pad_name}_pad_$::trunk_pad_count
  set pad_net [trunk_net $pad_name]
  set input [[lindex $loads 0] getNet]
  trunk_move_loads $loads $pad_net
  set inst [trunk_buffer $pad_name $master $point $input $pad_net]
  incr ::trunk_pad_count
  return [trunk_input $inst]
}

proc trunk_pad {groups target name ahead} {
  set ::trunk_pad_name $name
  set count 0
  set heads {}
  foreach group $groups {
    set head ""
    if {$ahead} {
      set head [trunk_input [[trunk_driver [[lindex $group 0 0] getNet]] getInst]]
    }
    lappend heads $head
  }
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [trunk_arrivals $groups]
    puts [format "clock trunk: %s arrivals %.3f to %.3f ns, target %.3f ns" $name \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
    set padded 0
    set index 0
    foreach group $groups arrival $arrivals {
      lassign $group sinks point
      set need [expr {($target - $arrival) * ($round == 0 ? 0.9 : 1.0)}]
      set head [lindex $heads $index]
      set last [lindex $::trunk_pad_cells end 0]
      foreach cell $::trunk_pad_cells {
        lassign $cell master delay
        set pads [expr {int(floor($need / $delay + ($master eq $last ? 0.5 : 0.0)))}]
        for {set pad 0} {$pad < $pads} {incr pad} {
          set loads [expr {$head eq "" ? $sinks : [list $head]}]
          set head [trunk_pad_insert $loads $master $point]
          set need [expr {$need - $delay}]
          incr count
          set padded 1
        }
      }
      lset heads $index $head
      incr index
    }
    if {!$padded} break
  }
  return $count
}

# Find the clock nets below the port
set trunk_port clk
set port [$block findBTerm $trunk_port]
set root_net [$port getNet]
set clock_nets [list $root_net {*}[trunk_gated_nets $root_net]]

# Copy the gates, the registers' own gates first
# A copy of a register's gate takes up to 6 registers within 40 um, and a copy
# of a unit gate up to 3 gates within 50 um, so that the gated clock starts
# next to its loads and meets the 150 ps clock slew at the typical corner,
# which sg13g2_slgcp_1 reaches at about 35 fF. With 8 registers in 50 um and
# 4 gates in 60 um, sign-off found 2,280 clock pins over it (run r27), and the
# placement estimate of the tree 3,555; with these groups it finds 98, and
# setup after the tree is unchanged (run r28). Smaller groups still deepen
# the enable trees (5 registers within 40 um: WNS -0.50 ns after the tree).
set trunk_cluster 6
set trunk_fine_span 40.0
set trunk_unit_cluster 8
set trunk_unit_span 100.0
set trunk_unit_buffer_above 3
set ::trunk_gate_drives 0
set fine_copies 0
set unit_copies 0
set enable_nets {}
foreach net [lreverse [lrange $clock_nets 1 end]] {
  set gate [[trunk_driver $net] getInst]
  set depth [trunk_depth $gate]
  set macro 0
  foreach iterm [trunk_loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  if {$macro || $depth > 2} continue
  foreach iterm [$gate getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isInputSignal] && $pin_net ni $clock_nets} {
      lappend enable_nets $pin_net
    }
  }
  if {$depth == 1} {
    incr fine_copies [trunk_clone_gate $gate $trunk_cluster [expr {int($trunk_fine_span * $dbu)}]]
  } else {
    incr unit_copies [trunk_clone_gate $gate $trunk_unit_cluster [expr {int($trunk_unit_span * $dbu)}] $trunk_unit_buffer_above]
  }
}

# Rebuild the enable trees of the gates
# The placement reaches the last gates on scan_en through ten buffers in
# series, and buffering each of those nets again put up to two more in every
# link. Every gate pin below an enable's driver therefore moves to a tree of
# its own, and the old buffers left without loads are removed.
set trunk_fanout 8
set ::trunk_enable_count 0
set ::trunk_passed_nets {}
set enable_roots [lsort -unique [lmap net $enable_nets {trunk_enable_root $net}]]
set enable_buffers 0
foreach root $enable_roots {
  incr enable_buffers [trunk_enable_tree $root [trunk_enable_pins $root]]
}
set pruned [trunk_prune $::trunk_passed_nets]
puts "clock trunk: $fine_copies register gate copies, $unit_copies unit gate copies, $::trunk_gate_drives buffers after unit gate copies, $enable_buffers enable buffers, $pruned old buffers removed"

# Group the sinks of the port into taps
# SRAM taps aim 0.35 ns early, since the SRAM read path is the longest.
set trunk_tap_span 250.0
set trunk_sram_lead 0.35
set root_sinks [trunk_loads $root_net]
set taps {}
foreach entry [trunk_split_classes $root_sinks $trunk_fanout [expr {int($trunk_tap_span * $dbu)}]] {
  lassign $entry class group
  set offset [expr {-[lindex $class 1] * $trunk_sram_lead}]
  lappend taps [dict create point [trunk_legal_point {*}[trunk_center $group]] sinks $group offset $offset]
}
puts "clock trunk: [llength $root_sinks] sinks on $trunk_port in [llength $taps] taps"

# Start the spine at the port
foreach iterm $root_sinks {
  $iterm disconnect
}
set trunk_buffer sg13g2_buf_16
set port_box [$port getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set core [$block getCoreArea]
set edges [list [expr {abs([lindex $port_point 0] - [$core xMin])}] [expr {abs([lindex $port_point 0] - [$core xMax])}] \
  [expr {abs([lindex $port_point 1] - [$core yMin])}] [expr {abs([lindex $port_point 1] - [$core yMax])}]]
set edge [lsearch $edges [tcl::mathfunc::min {*}$edges]]
set along [expr {$edge < 2 ? 0 : 1}]
set across [expr {1 - $along}]
set sign [expr {$edge % 2 == 0 ? 1 : -1}]
set ::trunk_nets {}
set trunk_root [trunk_net clock_trunk_root]
lappend ::trunk_nets $trunk_root
trunk_buffer clock_trunk_root $trunk_buffer $port_point $root_net $trunk_root
set spine_origin [trunk_legal_point {*}$port_point]

# Sort the taps into ribs
# The spine runs away from the port's edge, and a rib leaves it on either side
# at every 150 um column of taps, so that each tap is reached along a shortest
# Manhattan path.
set pitch [expr {150.0 * $dbu}]
set columns {}
foreach tap $taps {
  set point [dict get $tap point]
  set column [expr {int(max(0, $sign * ([lindex $point $along] - [lindex $spine_origin $along])) / $pitch)}]
  set side [expr {[lindex $point $across] >= [lindex $spine_origin $across] ? 1 : -1}]
  dict lappend columns $column [dict replace $tap side $side]
}
set ribs {}
foreach column [lsort -integer [dict keys $columns]] {
  foreach side {1 -1} {
    set rib_taps [lmap tap [dict get $columns $column] {
      expr {[dict get $tap side] == $side ? $tap : [continue]}
    }]
    if {[llength $rib_taps] > 0} {
      lappend ribs [list $column $side $rib_taps]
    }
  }
}

# Lay the spine
set trunk_segment 700.0
set spine_distances [lmap rib $ribs {expr {int(([lindex $rib 0] + 0.5) * $pitch)}}]
lassign [trunk_stretches $spine_distances] spine_starts spine_of
set spine_nets [trunk_line clock_spine $spine_origin $along $sign $spine_starts $trunk_root]

# Lay the ribs and hang the taps on them
set tap_pins {}
set tap_index 0
foreach rib $ribs spine_stretch $spine_of distance $spine_distances {
  lassign $rib column side rib_taps
  set rib_origin $spine_origin
  lset rib_origin $along [expr {[lindex $spine_origin $along] + $sign * $distance}]
  set rib_taps [lsort -integer -index 0 [lmap tap $rib_taps {
    list [expr {abs([lindex [dict get $tap point] $across] - [lindex $rib_origin $across])}] $tap
  }]]
  lassign [trunk_stretches [lmap entry $rib_taps {lindex $entry 0}]] rib_starts rib_of
  set rib_nets [trunk_line clock_rib_${column}_[expr {$side > 0 ? "up" : "down"}] $rib_origin $across $side \
    $rib_starts [lindex $spine_nets $spine_stretch] sg13g2_buf_8]
  foreach entry $rib_taps stretch $rib_of {
    set tap [lindex $entry 1]
    set name clock_tap_$tap_index
    set tap_net [trunk_net $name]
    trunk_buffer $name sg13g2_buf_4 [dict get $tap point] [lindex $rib_nets $stretch] $tap_net
    set sinks [dict get $tap sinks]
    set registers {}
    foreach iterm $sinks {
      $iterm connect $tap_net
      lappend registers {*}[trunk_registers $iterm]
    }
    lappend tap_pins [list $sinks [dict get $tap point] [dict get $tap offset] $registers]
    incr tap_index
  }
}
puts "clock trunk: spine of [llength $spine_nets] buffers, [llength $ribs] ribs, $tap_index taps"

# Set the trunk's wide rule before balancing
# The parasitic estimate honours the rule. Balanced without it, the far
# registers came out 0.45 ns earlier than the near ones.
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width *2 -spacing *2
}
foreach net $::trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

# Pad the taps to the latest one, then each early sink of a tap
foreach clock [all_clocks] {
  if {[get_full_name [get_property $clock sources]] eq $trunk_port} {
    set trunk_clock $clock
  }
}
set_propagated_clock $trunk_clock
# Pad cells with their delay at the slow corner as placed in the tree, each
# driving the next one's input or a sink. In run r28, 2,743 sg13g2_buf_4
# pads, ahead of every gate and so clocked in every load state, drew about
# 13 mW by their typical power at 117.5 MHz, where the clock network took
# 16.5 of r27's 16.9 mW in idle. By typical power at 117.5 MHz,
# sg13g2_dlygate4sd3_1 costs 5.2 uW, sg13g2_dlygate4sd1_1 3.1 uW and
# sg13g2_buf_1 1.7 uW, where sg13g2_buf_4 costs 4.9 uW for 0.12 ns; their
# delays scale alike from the fast to the slow corner (2.3 to 2.4 times).
# The delays are the medians measured on the tree of run r29's first trial.
set trunk_pad_cells {{sg13g2_dlygate4sd3_1 0.60} {sg13g2_dlygate4sd1_1 0.24} {sg13g2_buf_1 0.12}}
set ::trunk_pad_count 0
set arrivals [trunk_arrivals $tap_pins]
set target [tcl::mathfunc::max {*}[lmap tap_pin $tap_pins arrival $arrivals {
  expr {[lindex $tap_pin 2] >= 0 ? $arrival : [continue]}
}]]
set pad_count [trunk_pad $tap_pins $target tap 1]
# A sink that is a gate of registers takes its chain after the gate, so that
# the chain is clocked only while the gate is open. Its loads are its
# register gates or registers, at most six within 40 um or three within
# 50 um.
set sink_pins {}
foreach tap_pin $tap_pins {
  lassign $tap_pin sinks point offset
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set loads [list $iterm]
    if {[trunk_is_gate $inst] && ![trunk_has_macro $inst]} {
      set gated [trunk_loads [[trunk_output $inst] getNet]]
      if {[llength $gated] > 0 && [llength $gated] <= $trunk_fanout} {
        set loads $gated
      }
    }
    lappend sink_pins [list $loads [trunk_point $iterm] $offset [trunk_registers $iterm]]
  }
}
incr pad_count [trunk_pad $sink_pins $target sink 0]
puts "clock trunk: $pad_count pad buffers"
unset_propagated_clock $trunk_clock

# Hand the tree builder the other clocks and any wide gated net left
# CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so both are given
# here as flags. The cluster size stays at the Liberty fanout limit of 8.
set tree_nets {}
foreach net [lrange $clock_nets 1 end] {
  if {[llength [trunk_loads $net]] > $trunk_fanout} {
    lappend tree_nets $net
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name eq $trunk_port} continue
    set net [[$block findBTerm $name] getNet]
    lappend tree_nets $net {*}[trunk_gated_nets $net]
  }
}
set tree_names [lsort -unique [lmap net $tree_nets {$net getName}]]
puts "clock trunk: [llength $::trunk_nets] trunk nets, [llength $tree_names] nets left to the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets -clk_nets $tree_names]
