# Read-back of the hand-off views

set design iddingsite_ssb
set view_dir $::env(VIEW_DIR)
set out_dir $::env(READ_OUT)
set corner $::env(READ_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set misses {}
file mkdir $out_dir

proc say {text} {
  puts "read_views: $text"
  flush stdout
}

proc miss {text} {
  lappend ::misses $text
  say "MISS $text"
}

proc finish {} {
  if {[llength $::misses]} {
    say "FAIL corner $::corner: [llength $::misses] misses"
    exit 1
  }
  say "PASS corner $::corner"
  exit 0
}

# Budgets of the specification, in ns
set clk_ns [expr {double($::env(READ_CLK_NS))}]
set pclk_ns [expr {double($::env(READ_PCLK_NS))}]
set stream_in_ns [expr {double($::env(READ_STREAM_IN_NS))}]
set stream_out_ns [expr {double($::env(READ_STREAM_OUT_NS))}]
set apb_ns [expr {double($::env(READ_APB_NS))}]
set uncertainty_ns 0.25
set load_pf 0.010
say "corner $corner: clk $clk_ns ns, pclk $pclk_ns ns, stream in $stream_in_ns ns and out $stream_out_ns ns, APB $apb_ns ns"

# Read the kit's technology LEF and the block as a macro
read_lef $kit/lef/sg13g2_tech.lef
read_lef $view_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  miss "no macro $design in $view_dir/$design.lef"
  finish
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
say "macro $design, class [$master getType], outline $width x $height um"

# Pins and their planned edges
# Horizontal pins are on Metal3, vertical ones on Metal2.
set planned {
  left {clk rst_n s_axis_*}
  top {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr m_axis_* irq}
  bottom {scan_*}
}
set edge_layer {left Metal3 right Metal3 top Metal2 bottom Metal2}

proc planned_edge {name} {
  foreach {edge patterns} $::planned {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

proc touched_edge {box} {
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {$x0 <= 0.0} { return left }
  if {$x1 >= $::width} { return right }
  if {$y0 <= 0.0} { return bottom }
  if {$y1 >= $::height} { return top }
  return inside
}

# Check every signal pin's edge and layer
set signals {}
set tally [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {$type in {POWER GROUND}} {
    foreach box $boxes {
      dict incr supplies "$name [[$box getTechLayer] getName]"
    }
    continue
  }
  lappend signals [list $name [string tolower [$mterm getIoType]]]
  set expected [planned_edge $name]
  if {$expected eq ""} {
    miss "pin $name belongs to no planned edge"
    continue
  }
  if {[llength $boxes] != 1} {
    miss "pin $name has [llength $boxes] shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set edge [touched_edge $box]
  set layer [[$box getTechLayer] getName]
  dict incr tally "$edge $layer"
  if {$edge eq "inside"} {
    miss "pin $name is off every edge, planned on the $expected"
  } elseif {$edge ne $expected} {
    miss "pin $name is on the $edge edge, planned on the $expected"
  } elseif {$layer ne [dict get $edge_layer $edge]} {
    miss "pin $name is on $layer, where the $edge edge takes [dict get $edge_layer $edge]"
  }
}
dict for {key count} $tally {
  say "pins on the [lindex $key 0] edge, [lindex $key 1]: $count"
}
dict for {key count} $supplies {
  say "supply [lindex $key 0]: $count shapes on [lindex $key 1]"
}
if {![dict size $supplies]} {
  miss "no supply pin in the LEF"
}

# Report what the abstract blocks for chip routing
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $blocked} {
    lappend blocked $layer
  }
}
say "obstructions on [join $blocked {, }]"
if {"TopMetal2" in $blocked} {
  miss "the abstract blocks TopMetal2, which the chip grid needs"
}

# Read the corner's Liberty beside the kit's
set kit_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
read_liberty $kit/lib/$kit_lib
read_liberty $view_dir/${design}_$corner.lib

# Write the top level that instantiates the block
set buses [dict create]
foreach entry [lsort -index 0 $signals] {
  lassign $entry name direction
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set top $out_dir/chip_top_$corner.v
set stream [open $top w]
puts $stream "module chip_top ("
puts $stream "  [join [dict keys $buses] ",\n  "]"
puts $stream ");"
dict for {base bits} $buses {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $stream "  [dict get $directions $base] $range$base;"
}
set connections {}
dict for {base bits} $buses {
  lappend connections ".$base\($base\)"
}
puts $stream "  $design u_block ("
puts $stream "    [join $connections ",\n    "]"
puts $stream "  );"
puts $stream "endmodule"
close $stream
say "top level with [dict size $buses] ports in $top"
read_verilog $top
link_design chip_top

# Find the block's clock tree paths in the model
proc tree_path {lib pin} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set found [dict create]
  foreach side {min max} {
    set pattern "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {[regexp -start $start $pattern $text -> value]} {
      dict set found $side $value
    }
  }
  return $found
}
set lib_file $view_dir/${design}_$corner.lib
foreach clock {clk pclk} {
  set paths [tree_path $lib_file $clock]
  if {[dict size $paths] != 2} {
    miss "no min and max clock tree path at $clock in $lib_file"
    finish
  }
  set earliest($clock) [dict get $paths min]
  set latest($clock) [dict get $paths max]
  say "clock tree path at $clock: $earliest($clock) to $latest($clock) ns (model, rising)"
}

# Constrain the top level as the chip does
# With an ideal clock, OpenSTA takes the model's clock tree path off its
# arcs (the latest path at launch, the earliest at capture), which puts every
# register at its best. Each budget is therefore tightened by the spread
# between the two paths, so that it holds wherever in that range the chip
# balances its tree. The block's own constraints take the mean arrival.
create_clock -name clk -period $clk_ns [get_ports clk]
create_clock -name pclk -period $pclk_ns [get_ports pclk]
set_clock_uncertainty -setup $uncertainty_ns [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load $load_pf [all_outputs]

set groups {
  sample    in  clk  stream_in_ns  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
  sample    out clk  stream_out_ns {s_axis_tready}
  result    in  clk  stream_in_ns  {m_axis_tready}
  result    out clk  stream_out_ns {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  interrupt out clk  stream_out_ns {irq}
  APB       in  pclk apb_ns        {psel penable pwrite paddr[*] pwdata[*]}
  APB       out pclk apb_ns        {prdata[*] pready pslverr}
}
foreach {group direction clock budget patterns} $groups {
  set ports [get_ports $patterns]
  set delay [expr {[set $budget] + $latest($clock) - $earliest($clock)}]
  if {$direction eq "in"} {
    set_input_delay -clock $clock -max $delay $ports
  } else {
    set_output_delay -clock $clock -max $delay $ports
  }
}

# Judge each port against its budget
# paddr[1:0] are the ignored byte offset and reach no register.
set unread {paddr[0] paddr[1]}
foreach {group direction clock budget patterns} $groups {
  set value [set $budget]
  set worst {}
  set count 0
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $port -path_delay max]
    } else {
      set ends [find_timing_paths -to $port -path_delay max]
    }
    if {![llength $ends]} {
      if {$name in $unread} {
        say "$group $direction $name: no arc, an ignored input"
      } else {
        miss "$group $direction $name: the model has no arc"
      }
      continue
    }
    incr count
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    if {$direction eq "in"} {
      set figure [sta::time_sta_ui [$end margin]]
    } else {
      set figure [expr {[sta::time_sta_ui [$end data_arrival_time]] + $latest($clock)}]
    }
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $name $slack $figure]
    }
  }
  if {$worst eq ""} {
    miss "$group $direction: no port timed"
    continue
  }
  lassign $worst name slack figure
  set kind [expr {$direction eq "in" ? "setup" : "clock-to-output at $load_pf pF"}]
  set verdict [expr {$slack >= 0 ? "met" : "MISSED"}]
  say [format "%s %s on %s, %d timed: worst %s %.3f ns at %s, budget %.2f ns, slack %.3f ns %s" \
    $group $direction $clock $count $kind $figure $name $value $slack $verdict]
  if {$slack < 0} {
    miss "$group $direction: $name misses its $value ns budget by [format %.3f [expr {-$slack}]] ns"
  }
}

finish
