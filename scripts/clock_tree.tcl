# Clock insertion delay and skew

# Usage: CLOCK_ODB=db CLOCK_CORNER=slow|fast [CLOCK_SPEF=file] [CLOCK_SPOIL=1]
#        openroad -exit -no_splash scripts/clock_tree.tcl
# Limits from the specification: insertion delay at most 2.7 ns and skew at
# most 0.6 ns on clk, across flops and SRAM clock pins together.
set insertion_limit 2.7
set skew_limit 0.6
set corner $::env(CLOCK_CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]

# Load the database and the corner's views
read_db $::env(CLOCK_ODB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_suffix slow_1p08V_125C
  }
  fast {
    read_liberty $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_suffix fast_1p32V_m55C
  }
  default {
    error "clock: unknown corner $corner"
  }
}
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/${name}_${sram_suffix}.lib
}
read_sdc $root/constraints/iddingsite_ssb_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $root/flow/setRC.tcl
  estimate_parasitics -placement
}

# Delay one flop's clock by a chain of delay cells to show that the check fails
if {[info exists ::env(CLOCK_SPOIL)]} {
  set block [ord::get_db_block]
  set victim [lindex [get_cells -hierarchical u_lanes.*result_i*] 0]
  set inst [sta::sta_to_db_inst $victim]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  for {set step 0} {$step < 4} {incr step} {
    set delay [odb::dbInst_create $block $master "clock_spoil_$step"]
    $delay setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_spoil_net_$step"]
    [$delay findITerm X] connect $net
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts "clock: spoiled copy, [get_full_name $victim] clocked through four delay cells"
  estimate_parasitics -placement
}

# Collect the clock pins of every register and SRAM on clk
set flops {}
set srams {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_property $cell ref_name]
  if {[string match sg13g2_*lgcp* $lib_cell]} continue
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  lappend flops $pin
}
foreach pin [get_pins -hierarchical */A_CLK] {
  lappend srams $pin
}
if {[llength $flops] == 0 || [llength $srams] == 0} {
  error "clock: no clk sinks found ([llength $flops] flops, [llength $srams] SRAM pins)"
}

# Measure the rising arrival at each sink
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      error "clock: no arrival at [get_full_name $pin]"
    }
    lappend values [list $value [get_full_name $pin]]
  }
  return [lsort -real -index 0 $values]
}
set flop_arrivals [arrivals $flops]
set sram_arrivals [arrivals $srams]
set all_arrivals [lsort -real -index 0 [concat $flop_arrivals $sram_arrivals]]
set earliest [lindex $all_arrivals 0]
set latest [lindex $all_arrivals end]
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set flop_low [lindex $flop_arrivals 0 0]
set flop_high [lindex $flop_arrivals end 0]
set sram_low [lindex $sram_arrivals 0 0]
set sram_high [lindex $sram_arrivals end 0]

# Report
puts [format "clock: corner %s, %d flops, %d SRAM clock pins" $corner [llength $flops] [llength $srams]]
puts [format "clock: flops from %.3f to %.3f ns, SRAM pins from %.3f to %.3f ns" $flop_low $flop_high $sram_low $sram_high]
puts [format "clock: SRAM lead on the mean flop arrival %.3f ns" \
  [expr {([tcl::mathop::+ {*}[lmap entry $flop_arrivals {lindex $entry 0}]] / [llength $flop_arrivals]) - ($sram_low + $sram_high) / 2.0}]]
puts [format "clock: earliest %.3f ns at %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "clock: latest %.3f ns at %s" [lindex $latest 0] [lindex $latest 1]]
puts [format "clock: insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $insertion $insertion_limit $skew $skew_limit]
if {$insertion > $insertion_limit || $skew > $skew_limit} {
  puts "clock: FAIL"
  exit 1
}
puts "clock: PASS"
