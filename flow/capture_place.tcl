# SRAM read capture flops at their pins
#
# Every SRAM read is captured by a flop at its data output with nothing
# between them (architecture: memories). Global placement does not keep
# them there: in run r42 it put u_sb1.rdata[42] 267 um from its pin, whose
# wire then loaded A_DOUT[42] with 64.48 fF against the macro's 64 fF, and
# 79 capture flops stood over 100 um away. Moving them after the clock tree
# broke the tree (run r43). So, before global placement, each capture flop
# is placed in the channel facing its pin, just outside the macro's halo,
# and held there (FIRM) through global placement, so that the logic it
# drives, its clock tap and the scan chains are placed around it.
# flow/capture_release.tcl lets detailed placement and the repairs move it
# again by a legalization step at most.
#
# The pins stand 11.24 um apart and the flop is 16.8 um wide, so the flops
# alternate between the two rows nearest the halo.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The halo is the placement blockage that flow/keepout.tcl put round each
# macro: read it back from the blockages
proc halo_of {macro} {
  set mbox [$macro getBBox]
  set core [[ord::get_db_block] getCoreArea]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$mbox xMin] && [$box yMin] <= [$mbox yMin] && [$box xMax] >= [$mbox xMax] && [$box yMax] >= [$mbox yMax]} {
      set margins {}
      if {[$mbox yMin] > [$core yMin]} {lappend margins [expr {[$mbox yMin] - [$box yMin]}]}
      if {[$mbox yMax] < [$core yMax]} {lappend margins [expr {[$box yMax] - [$mbox yMax]}]}
      return [tcl::mathfunc::max {*}$margins]
    }
  }
  error "capture: no placement blockage covers [$macro getName]"
}
set rows_per_edge 2

# Rows by their lower edge, each with its extent and orientation
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# Cells already placed (rows' occupants other than the capture flops)
set ::occupied {}
proc overlaps {x0 y0 x1 y1} {
  foreach box $::occupied {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend ::occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set placed 0
set worst 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set mbox [$macro getBBox]
  set halo [halo_of $macro]
  # Pins on the upper edge face up (MX), on the lower edge down (R0)
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "capture: [$macro getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro} {
        lappend loads $load
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getInst] findITerm CLK] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
      error "capture: [$macro getName]/[[$iterm getMTerm] getName] does not drive one flop's D alone"
    }
    set pbox [$iterm getBBox]
    lappend pins [list [expr {([$pbox xMin] + [$pbox xMax]) / 2}] [expr {([$pbox yMin] + [$pbox yMax]) / 2}] [$load getInst]]
  }
  if {![llength $pins]} continue
  set pins [lsort -integer -index 0 $pins]
  set facing_up [expr {[lindex $pins 0 1] > ([$mbox yMin] + [$mbox yMax]) / 2}]

  # The rows nearest the halo on the pins' side, under the macro's span
  set candidates {}
  foreach row $rows {
    lassign $row y0 y1 x0 x1
    if {$x1 <= [$mbox xMin] || $x0 >= [$mbox xMax]} continue
    if {$facing_up && $y0 >= [$mbox yMax] + $halo} {
      lappend candidates $row
    } elseif {!$facing_up && $y1 <= [$mbox yMin] - $halo} {
      lappend candidates $row
    }
  }
  set candidates [lsort -integer -index 0 -unique $candidates]
  if {!$facing_up} {
    set candidates [lreverse $candidates]
  }
  set use [lrange $candidates 0 [expr {$rows_per_edge - 1}]]
  if {[llength $use] < $rows_per_edge} {
    error "capture: no rows beside [$macro getName]"
  }

  set index 0
  foreach pin $pins {
    lassign $pin px py flop
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    lassign [lindex $use [expr {$index % $rows_per_edge}]] y0 y1 x0 x1 orient site
    incr index
    # Centre on the pin, on the row's sites, stepping aside from any fixed cell
    set done 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20} {
      set x [expr {$x0 + (($px - $width / 2 - $x0) / $site + $step) * $site}]
      if {$x < $x0 || $x + $width > $x1} continue
      if {[overlaps $x $y0 [expr {$x + $width}] [expr {$y0 + $height}]]} continue
      set done 1
      break
    }
    if {!$done} {
      error "capture: no free site for [$flop getName] beside its pin"
    }
    $flop setOrient $orient
    $flop setLocation $x $y0
    $flop setPlacementStatus FIRM
    lappend ::occupied [list $x $y0 [expr {$x + $width}] [expr {$y0 + $height}]]
    set distance [expr {abs($x + $width / 2 - $px) + abs(($y0 + $y1) / 2 - $py)}]
    set worst [expr {max($worst, $distance)}]
    incr placed
  }
}
if {!$placed} {
  error "capture: no SRAM data output found"
}
puts [format "capture: %d capture flops placed at their SRAM pins and held, farthest %.1f um" $placed [expr {double($worst) / $dbu}]]
