# Buffer the scan ports
#
# The chains are stitched after the flow buffers its ports, so each scan
# input met its first flop, and some scan outputs their last flop and its
# logic, with nothing between (nine ports in run r27). Each such port gets
# an sg13g2_buf_1 at its pin, as the flow gives the other ports.

proc port_buffer_master {name} {
  return [[ord::get_db] findMaster $name]
}

proc port_is_buffer {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

proc port_pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port_block [ord::get_db_block]
set port_master [port_buffer_master sg13g2_buf_1]
set port_count 0
foreach bterm [$port_block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] > 0}]
  foreach iterm $iterms {
    if {![port_is_buffer $iterm]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set buffer [odb::dbInst_create $port_block $port_master "port_buffer_$port_count"]
  lassign [port_pin_centre $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $port_block "port_buffer_${port_count}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  incr port_count
}
puts "port buffers: $port_count scan ports buffered"
