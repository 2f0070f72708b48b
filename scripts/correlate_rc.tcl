# Write each routed net's extracted wire capacitance and resistance with
# its routed length on each layer, for scripts/correlate_rc.py
#
# Environment: RC_ODB (routed database), RC_SPEF (its extracted SPEF),
# RC_CSV (output).

foreach lib [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               {*}[glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}
read_db $::env(RC_ODB)
read_spef $::env(RC_SPEF)

set tech [ord::get_db_tech]
set stream [open $::env(RC_CSV) w]
set header {net type cap_pf res_kohm}
foreach layer [$tech getLayers] {
  lappend header [$layer getName]
}
puts $stream [join $header ,]
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
    continue
  }
  set cap [$net wire_capacitance [sta::cmd_scene] max]
  set res [rsz::sum_parasitic_network_resist $net]
  set row [list [get_full_name $net] [expr {[$db_net getNonDefaultRule] ne "NULL" ? "ndr" : [string tolower $type]}] $cap $res]
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  foreach layer [$tech getLayers] length $lengths {
    if {[$layer getRoutingLevel] != 0} {
      lappend row [ord::dbu_to_microns $length]
    } else {
      lappend row $length
    }
  }
  puts $stream [join $row ,]
  incr count
}
close $stream
puts "correlate_rc: $count nets written"
