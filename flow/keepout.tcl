# Macro keep-outs and legality

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Check each macro against the core and its orientation
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "keepout: $name is not placed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "keepout: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "keepout: $name has orientation [$inst getOrient], only R0 and MX face a channel"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "keepout: $name is off the 5 nm manufacturing grid"
  }
}

# Check that no two macros come closer than two halos
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {max($gap_x, $gap_y) < 2 * $halo} {
      error "keepout: [$first getName] and [$second getName] are closer than two halos"
    }
  }
}

# Block placement in a halo around each macro
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
puts "keepout: [llength $macros] macros legal, halos of [lindex $::env(MACRO_PLACE_HALO) 0] um blocked"
