# Before detailed routing

# Connect and check the supplies
source [file join [file dirname [info script]] supply.tcl]

# Route the trunk at the default width and spacing
# Its wide rule (clock_trunk) served the balance at the tree and the global
# route's resources. Detailed routing left nets of that rule in pieces
# without reporting them: 30 in run r27 after the post-route repair, 41
# after nine passes over the route stage's database with no repair, and 36,
# then 11 and 33 after each reroute of run r28. No net of the default rule
# was found open in either run. The trunk's wires are then narrower, which
# the extracted trim after routing (flow/clock_trim.tcl) takes into account.
set block [ord::get_db_block]
set narrowed 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr narrowed
  }
}
puts "pre_detail_route: trunk rule dropped from $narrowed nets"
