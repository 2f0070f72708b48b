# Release the SRAM read capture flops held by flow/capture_place.tcl
#
# From here on they are placed cells again, so that resizing and detailed
# placement may change and legalize them; they start at their pins.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
  foreach iterm [[$d getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr released
      break
    }
  }
}
if {!$released} {
  error "capture_release: no held capture flop found"
}
puts "capture_release: $released capture flops released"
