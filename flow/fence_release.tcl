# Unit fences released after global placement

set db [ord::get_db]
set block [ord::get_db_block]

# Remove the blockers, then their masters
set blockers 0
foreach inst [$block getInsts] {
  if {[string match fence_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr blockers
  }
}
set lib [$db findLib fence_blockers]
if {$lib ne "NULL"} {
  foreach master [$lib getMasters] {
    odb::dbMaster_destroy $master
  }
  odb::dbLib_destroy $lib
}

# Remove the groups and their regions
set groups 0
foreach group [$block getGroups] {
  if {[string match fence_* [$group getName]]} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
    incr groups
  }
}

# Restore the halo blockages exactly as recorded
set property [odb::dbStringProperty_find $block fence_halos]
if {$property eq "NULL"} {
  error "fence_release: the halo blockages were not recorded"
}
set halos [$property getValue]
foreach {x0 y0 x1 y1} $halos {
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
odb::dbProperty_destroy $property
puts "fence_release: $blockers blockers and $groups groups removed, [expr {[llength $halos] / 4}] halo blockages restored"

# Stitch the scan chains as the flow does
source [file join [file dirname [info script]] stitch.tcl]
