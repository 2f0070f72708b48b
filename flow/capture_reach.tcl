# SRAM read capture flops within reach of their pins
#
# After global placement, each capture flop that stands farther than
# 40 um inside CAPTURE_REACH_UM (Manhattan, pin centre to flop centre) from
# its SRAM data pin is moved back along the line to its pin, to 40 um
# inside the reach. The 40 um leave detailed placement room to legalize
# it: flops placed at the reach itself came out up to 32 um beyond it, and
# one that global placement left 142.8 um away was legalized 16 um farther
# out (run r48).
#
# A flop held at its pin (flow/capture_place.tcl) puts the whole wire to
# the FFT's butterfly, about 1.5 mm, behind the flop's own weak output and
# crowds the macro edges. Within reach, the SRAM output still drives part
# of the way, while its wire stays well under the pin's limit: about
# 0.24 fF a um, so 150 um of wire loads it with about 36 fF.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(CAPTURE_REACH_UM) * $dbu)}]
set target [expr {max($reach - round(40 * $dbu), 0)}]
set moved 0
set count 0
set worst 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "capture_reach: [$macro getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro} {
        lappend loads $load
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getInst] findITerm CLK] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
      error "capture_reach: [$macro getName]/[[$iterm getMTerm] getName] does not drive one flop's D alone"
    }
    set flop [$load getInst]
    set pbox [$iterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set fbox [$flop getBBox]
    set fx [expr {([$fbox xMin] + [$fbox xMax]) / 2}]
    set fy [expr {([$fbox yMin] + [$fbox yMax]) / 2}]
    set distance [expr {abs($fx - $px) + abs($fy - $py)}]
    set worst [expr {max($worst, $distance)}]
    incr count
    if {$distance <= $target} continue
    set scale [expr {double($target) / $distance}]
    set x [expr {round($px + ($fx - $px) * $scale) - ([$fbox xMax] - [$fbox xMin]) / 2}]
    set y [expr {round($py + ($fy - $py) * $scale) - ([$fbox yMax] - [$fbox yMin]) / 2}]
    $flop setLocation $x $y
    incr moved
  }
}
if {!$count} {
  error "capture_reach: no SRAM data output found"
}
puts [format "capture_reach: %d capture flops, farthest %.1f um from its pin after global placement; %d beyond %.0f um moved back to it, for a reach of %.0f um" \
  $count [expr {double($worst) / $dbu}] $moved [expr {double($target) / $dbu}] [expr {double($reach) / $dbu}]]
