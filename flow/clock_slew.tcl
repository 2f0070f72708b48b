# Clock slew repair on the routed tree
#
# Sign-off bounds the clock slew at 150 ps at the typical corner. In run r30
# 17 clock nets broke it (60 pins, worst 169 ps): 10 unit gate copies
# (sg13g2_slgcp_1, the only size) driving 6 registers, 6 tap buffers
# (sg13g2_buf_4) driving 8 loads or a long net, and one pad after a gate
# (sg13g2_buf_1) driving 3. The repair sessions load the slow and fast
# corners only. Over the 5,700 clock nets of run r30, with the sign-off
# parasitics of each corner, the slow corner's slew was 1.51 to 1.64 times
# the typical one, and every net over 150 ps at the typical corner was over
# 238 ps at the slow one. A net whose slow slew passes the bound below
# (about 138 to 142 ps at the typical corner) is repaired:
#  - a buffer is sized up one step (buf_1, buf_2, buf_4, buf_8);
#  - a clock gate is split in two, the copy on the same clock, enable and
#    test enable nets taking the loads of one half of the net's extent, so
#    that no arrival grows; where the gate's clock net already has the
#    fanout limit of 8 loads, an sg13g2_buf_4 goes after the gate instead.
# New and resized cells are legalized with every other cell locked.
#
# A net whose pins change gets a new name (clock_fresh_net), so that it
# keeps the placement estimate when the extracted parasitics are read again.
# Under its old name it would take back its whole extracted wire, with the
# moved loads' branches, and a new load would hang on no wire at all: in a
# first trial the split gates' nets still read over the bound after each
# split, and were split again.

set clock_slew_bound 0.215
set clock_slew_upsize {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set clock_slew_fanout 8
set clock_slew_block [ord::get_db_block]
if {![info exists ::clock_slew_count]} {
  set ::clock_slew_count 0
}

# List the clock nets whose loads see more than the bound
# A clock net here is one that drives a register's, a gate's or an SRAM's
# clock pin. Returns {slew net} pairs, worst first, with odb nets, which
# keep their identity when a repair renames them.
proc clock_slew_nets {} {
  set worst {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {![dict exists $worst $db_net] || [dict get $worst $db_net] < $slew} {
      dict set worst $db_net $slew
    }
  }
  set over {}
  dict for {db_net slew} $worst {
    if {$slew > $::clock_slew_bound} {
      lappend over [list $slew $db_net]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Give a net whose pins change a name that the extracted parasitics lack
if {[info procs clock_fresh_net] eq ""} {
  set ::clock_fresh_count 0
  proc clock_fresh_net {net} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set block [$net getBlock]
    while {1} {
      set name "[$net getName]_e$::clock_fresh_count"
      incr ::clock_fresh_count
      if {[$block findNet $name] eq "NULL" && [$block findInst $name] eq "NULL"} {
        break
      }
    }
    $net rename $name
  }
}

proc clock_slew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_slew_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc clock_slew_name {stem} {
  while {1} {
    set name "${stem}_$::clock_slew_count"
    incr ::clock_slew_count
    if {[$::clock_slew_block findInst $name] eq "NULL" && [$::clock_slew_block findNet "${name}_net"] eq "NULL"} {
      return $name
    }
  }
}

proc clock_slew_centre {points} {
  set sx 0
  set sy 0
  foreach p $points {
    set sx [expr {$sx + [lindex $p 0]}]
    set sy [expr {$sy + [lindex $p 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Split a clock gate's loads in two halves along the longer side of their
# extent, and give the far half a copy of the gate
proc clock_slew_split_gate {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set loads [clock_slew_loads $output]
  if {[llength $loads] < 2} {
    return 0
  }
  set points {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [list $x $y $iterm]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  set near [lrange $points 0 [expr {$half - 1}]]
  set far [lrange $points $half end]
  # The copy takes the half whose centre lies further from the gate
  set gx [[$gate getBBox] xMin]
  set gy [[$gate getBBox] yMin]
  lassign [clock_slew_centre $near] nx ny
  lassign [clock_slew_centre $far] fx fy
  if {abs($nx - $gx) + abs($ny - $gy) > abs($fx - $gx) + abs($fy - $gy)} {
    set moved $near
    lassign [list $nx $ny] cx cy
  } else {
    set moved $far
    lassign [list $fx $fy] cx cy
  }
  clock_fresh_net $output
  clock_fresh_net [[$gate findITerm CLK] getNet]
  set name [clock_slew_name clock_split]
  set copy [odb::dbInst_create $::clock_slew_block [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $::clock_slew_block "${name}_net"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach p $moved {
    set iterm [lindex $p 2]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  dict set ::clock_slew_new $name 1
  return 1
}

# Put an sg13g2_buf_4 between a clock gate and its loads
proc clock_slew_buffer_gate {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set loads [clock_slew_loads $output]
  clock_fresh_net $output
  set name [clock_slew_name clock_slew_buf]
  set net [odb::dbNet_create $::clock_slew_block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $::clock_slew_block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  set box [$gate getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set ::clock_slew_new $name 1
  return 1
}

# Legalize the new and resized cells, and nothing else
proc clock_slew_legalize {} {
  set locked {}
  foreach inst [$::clock_slew_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::clock_slew_new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Repair in passes, measuring again after each
for {set clock_slew_pass 0} {$clock_slew_pass < 3} {incr clock_slew_pass} {
  set over [clock_slew_nets]
  set ::clock_slew_new {}
  set sized 0
  set split 0
  set buffered 0
  set left 0
  foreach entry $over {
    lassign $entry slew net
    set driver [expr {$net eq "NULL" ? "NULL" : [clock_slew_driver $net]}]
    if {$driver eq "NULL"} {
      incr left
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_slew_upsize $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $clock_slew_upsize $master]]
      dict set ::clock_slew_new [$inst getName] 1
      incr sized
    } elseif {[string match sg13g2_*lgcp_1 $master]} {
      set above [[$inst findITerm CLK] getNet]
      if {[llength [clock_slew_loads $above]] < $clock_slew_fanout} {
        incr split [clock_slew_split_gate $inst]
      } else {
        incr buffered [clock_slew_buffer_gate $inst]
      }
    } else {
      incr left
    }
  }
  puts [format "clock slew: pass %d, %d nets over %.3f ns (worst %s), %d drivers sized up, %d gates split, %d buffered, %d left" \
    $clock_slew_pass [llength $over] $clock_slew_bound [expr {[llength $over] ? [lindex $over 0 0] : "none"}] \
    $sized $split $buffered $left]
  if {$sized + $split + $buffered == 0} {
    break
  }
  clock_slew_legalize
  estimate_parasitics -placement
  if {[info procs eco_read_spef] ne ""} {
    eco_read_spef
  }
}
