# SRAM read capture flops within reach of their pins
#
# After global placement, each capture flop that stands farther than
# CAPTURE_REACH_UM (Manhattan, pin centre to flop centre) from its SRAM data
# pin is moved back along the line to its pin until it stands 40 um inside
# that distance, which leaves detailed placement room to legalize it: moved
# to the reach itself, two flops came out 31 and 32 um beyond it (run r45's
# first placement), and resizing and legalization moved flops by up to
# 26 um in run r44.
#
# Run r42 left the flops where global placement put them, up to 267 um
# away, and u_sb1.u_macro/A_DOUT[42] drove 64.48 fF against its 64 fF.
# Run r44 held every flop at its pin (flow/capture_place.tcl), which put
# the whole wire to the FFT's butterfly, about 1.5 mm, behind the flop's
# own weak output (setup -1.316 ns before the post-route repair) and
# crowded the macro edges, where the post-route routing stalled with
# 104 to 135 shorts over WB1. Within reach, the SRAM output still drives
# part of the way, as in r42, while its wire stays well under the pin's
# limit: r42 read about 0.24 fF a um on that pin, so 150 um of wire loads
# it with about 36 fF.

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
    if {$distance <= $reach} continue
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
puts [format "capture_reach: %d capture flops, farthest %.1f um from its pin after global placement; %d beyond %.0f um moved back to %.0f um" \
  $count [expr {double($worst) / $dbu}] $moved [expr {double($reach) / $dbu}] [expr {double($target) / $dbu}]]
