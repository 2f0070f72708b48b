# After detailed routing

# Give the trunk nets their wires back
# flow/trunk_route.py routes the trunk first and sets each wire aside,
# detached, with its id in the net's property held_wire, and the special
# net <net>_held stands in for it while the other nets are routed. The wire
# is attached again, and the special net goes.
set block [ord::get_db_block]
set released 0
foreach net [$block getNets] {
  set property [odb::dbIntProperty_find $net held_wire]
  if {$property eq "NULL"} {
    continue
  }
  set wire [odb::dbWire_getWire $block [$property getValue]]
  if {$wire eq "NULL" || [$wire getNet] ne "NULL" || [$net getWire] ne "NULL"} {
    error "post_detail_route: the wire set aside for [$net getName] is missing or taken"
  }
  $wire attach $net
  odb::dbProperty_destroy $property
  set held [$block findNet "[$net getName]_held"]
  if {$held ne "NULL"} {
    odb::dbNet_destroy $held
  }
  incr released
}
puts "post_detail_route: wires of $released trunk nets attached again"
