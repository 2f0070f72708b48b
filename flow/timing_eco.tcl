# Setup repair on the extracted routed design
#
# The post-route rounds (flow/eco.tcl) repair on the round before's
# extraction, and time every net that they change by its placement
# estimate. In run r45 the last round read setup +0.028 ns on its estimates
# where sign-off, extracting the result, found -0.244 ns on six butterfly
# registers fed from WB1: the path's long wires were driven by three
# single-strength gates (sg13g2_o21ai_1 at 109 fF, sg13g2_a221oi_1 and
# sg13g2_nand4_1), of which the library has no larger size.
#
# This pass times the whole design on its own extraction, at sign-off's
# corner scales, and repairs each path that misses the margin at its cause:
# a driver whose own stage takes long on a loaded net. The driver is sized
# up one step where the library has a larger size of it, and otherwise an
# sg13g2_buf_4, or an sg13g2_buf_8 on the larger loads, goes beside it and
# takes every load. Nothing else is changed, so that the extraction stays
# true for every other net; the new and resized cells alone are legalized,
# and only the nets that they touch are routed again. The next pass extracts
# the result and times it again (Makefile, stage timing-eco).
#
# The pass also brings the clk registers that stand outside the clock
# limits back inside them (Clock outliers, below).
#
# Environment: TIMING_INPUT (database named by flow/extract.tcl), ECO_SPEF
# (its SPEF, with the corner copies beside it), TIMING_OUTPUT (database
# written), TIMING_PASS, TIMING_REPORT_ONLY (1 to time without repairing),
# TIMING_DONE (file: "met" or "repaired N" or "missed").

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_INPUT) 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
package require json

# Setup margin over sign-off's zero, in ns
set margin 0.10
# A driver is repaired when its own stage on the path takes at least this
# long, in ns, on a load of at least min_load_ff
set stage_ns 0.35
set min_load_ff 20.0
# An sg13g2_buf_8 instead of an sg13g2_buf_4 from this load, in fF
set buf8_load_ff 100.0
# Hold margin kept at the fast corner, in ns
set hold_margin 0.01
# Clock limits of the specification at the slow corner (scripts/clock_tree.tcl),
# and the margins under them that a pass keeps
set clock_insertion_limit 2.7
set clock_skew_limit 0.6
set clock_insertion_margin 0.10
set clock_skew_margin 0.06
# A pass leaves the clock alone when it meets the limits by these margins,
# since the SRAM clock pins, which lead the registers on purpose, can stand
# under the window (run r46: 1.966 ns against a window from 2.000 ns)
set clock_insertion_keep 0.03
set clock_skew_keep 0.02
# A pad (sg13g2_buf_1 on one register) adds about this much at the slow corner
set clock_pad_ns 0.12

set pass $::env(TIMING_PASS)
set report_only [expr {[info exists ::env(TIMING_REPORT_ONLY)] && $::env(TIMING_REPORT_ONLY)}]

# Read the extraction at each corner's scale (flow/extract.tcl)
# As in flow/eco.tcl: after the first read, a later one leaves alone only
# the nets that the SPEF names, so each read after an edit is followed by a
# placement estimate of the nets that the SPEF lacks, and the delays are
# found again at once.
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
proc timing_estimate_missing {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set count 0
  set unconnected 0
  foreach line [split $text "\n"] {
    if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line] ||
        [regexp {^  \S+$} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      error "timing_eco: unparsed line in the parasitic annotation report: $line"
    }
    set net NULL
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set net [$pin net]
    }
    if {$net eq "NULL" || $net eq ""} {
      set net [sta::find_net $name]
    }
    # A tree's dummy load (clkload*) drives no net
    if {$net eq "NULL" || $net eq ""} {
      incr unconnected
      continue
    }
    est::estimate_parasitic_net $net
    incr count
  }
  puts "timing_eco: $count nets that the SPEF lacks estimated, $unconnected drivers without a net"
}
proc timing_read_spef {{estimate 1}} {
  foreach corner {slow fast} {
    read_spef -corner $corner "[file rootname $::spef]_$corner.spef"
  }
  if {$estimate} {
    timing_estimate_missing
  }
  sta::delays_invalid
  sta::find_delays
}
# No estimate is made ahead of the incremental global route (EST-0104)
timing_read_spef 0

proc timing_report {label} {
  puts "timing_eco: pass $::pass, $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "timing_eco: setup endpoints under $::margin ns: [llength [timing_violators]]"
}

# The worst path to each endpoint whose setup slack is under the margin, as
# the timer's JSON report gives it
proc timing_violators {} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::margin -fields {capacitance slew} -format json
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    return {}
  }
  if {[catch {json::json2dict $text} report]} {
    error "timing_eco: unparsed timing report: $report"
  }
  if {![dict exists $report checks]} {
    error "timing_eco: timing report without checks"
  }
  set paths {}
  foreach check [dict get $report checks] {
    if {![dict exists $check source_path] || ![dict exists $check slack]} {
      error "timing_eco: timing report check without a source path or slack"
    }
    lappend paths $check
  }
  return $paths
}

# Drivers on a path whose own stage is slow on a large load
# A stage runs from a cell's input pin on the path to its output pin.
proc timing_slow_drivers {check} {
  set found {}
  set previous {}
  foreach point [dict get $check source_path] {
    set pin [dict get $point pin]
    set instance [dict get $point instance]
    if {$previous ne "" && $instance ne "" && [dict get $previous instance] eq $instance &&
        [dict exists $point capacitance]} {
      set delay [expr {([dict get $point arrival] - [dict get $previous arrival]) * 1e9}]
      set load [expr {[dict get $point capacitance] * 1e15}]
      if {$delay >= $::stage_ns && $load >= $::min_load_ff} {
        lappend found [list $pin $delay $load]
      }
    }
    set previous $point
  }
  return $found
}

# The next size up of a master, by the library's names (name_N)
proc timing_size_up {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> stem size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next <= $size} continue
    set master [[ord::get_db] findMaster "${stem}_$next"]
    if {$master ne "NULL"} {
      return "${stem}_$next"
    }
  }
  return ""
}

set name_count 0
proc timing_name {} {
  while {1} {
    set name "timing_eco_${::pass}_$::name_count"
    incr ::name_count
    if {[$::block findInst $name] eq "NULL" && [$::block findNet "${name}_net"] eq "NULL"} {
      return $name
    }
  }
}

# Record every cell and every net's pins
proc timing_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Clock outliers
# The post-route trim (flow/clock_trim.tcl) measures its new pads by
# placement estimates, and in run r46 it left, once extracted, registers
# from 1.878 to 2.734 ns at the slow corner (skew 0.856 ns), where its own
# last estimate had read 2.138 to 2.694 ns. Only a few registers stood out:
# 6 under 1.9 ns and 4 over 2.55 ns. A pass therefore places a window of
# the skew limit less its margin under the insertion limit less its margin,
# where it leaves the fewest registers outside, and brings those registers
# into it: a late register loses the trim pad that drives it alone, and an
# early one gets sg13g2_buf_1 pads of its own ahead of its clock pin.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set lib_cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp* $lib_cell]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      error "timing_eco: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $value [get_full_name $pin] flop]
  }
  foreach pin [get_pins -hierarchical */A_CLK] {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin] sram]
  }
  return [lsort -real -index 0 $arrivals]
}

# The window [low, high] that costs the fewest changes
# A late sink counts three times, since only a pad that drives it alone can
# come out, where an early one can always take pads of its own.
proc clock_window {arrivals} {
  set width [expr {$::clock_skew_limit - $::clock_skew_margin}]
  set top [expr {$::clock_insertion_limit - $::clock_insertion_margin}]
  set values [lmap entry $arrivals {lindex $entry 0}]
  set count [llength $values]
  set best {}
  for {set index 0} {$index < $count} {incr index} {
    set high [lindex $values $index]
    if {$high > $top} break
    set low [expr {$high - $width}]
    set late [expr {$count - 1 - [lsearch -bisect -real $values $high]}]
    set early [expr {[lsearch -bisect -real $values [expr {$low - 1e-9}]] + 1}]
    set cost [expr {3 * $late + $early}]
    if {$best eq "" || $cost <= [lindex $best 3]} {
      set best [list $low $high [expr {$late + $early}] $cost]
    }
  }
  if {$best eq ""} {
    error "timing_eco: every clock sink is later than [format %.3f $top] ns"
  }
  return [lrange $best 0 2]
}

proc clock_report {label} {
  set arrivals [clock_arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  puts [format "timing_eco: pass %s, %s, clk sinks from %.3f to %.3f ns, skew %.3f ns (%s to %s)" \
    $::pass $label $earliest $latest [expr {$latest - $earliest}] [lindex $arrivals 0 1] [lindex $arrivals end 1]]
  return $arrivals
}

proc clock_met {arrivals} {
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  return [expr {$latest <= $::clock_insertion_limit - $::clock_insertion_keep &&
                $latest - $earliest <= $::clock_skew_limit - $::clock_skew_keep}]
}

# The register's clock pin as an odb terminal
proc clock_iterm {name} {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

# Rename a clock net whose pins change, so that the SPEF read again leaves
# it to its placement estimate
proc clock_fresh {net} {
  set name [timing_name]
  $net rename "${name}_net"
}

# The clock sinks behind a net, through buffers and gates
proc clock_cone {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] || ($pin eq "CLK" && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]])} {
        lappend sinks [string map {\\ {}} "[$inst getName]/$pin"]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# The nearest trim pad above a register that drives one load alone
proc clock_upper_pad {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 6} {incr level} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    if {[string match clock_*_pad_* [$driver getName]] && [llength $loads] == 1} {
      return [list $driver [lindex $loads 0]]
    }
    set input NULL
    foreach pin {CLK A} {
      set other [$driver findITerm $pin]
      if {$other ne "NULL" && [$other getNet] ne "NULL"} {
        set input $other
        break
      }
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Choose the changes: {late ITERM PAD} or {early ITERM COUNT}
proc clock_plan {arrivals} {
  lassign [clock_window $arrivals] low high outside
  puts [format "timing_eco: pass %s, clock window %.3f to %.3f ns leaves %d sinks outside" $::pass $low $high $outside]
  set plan {}
  set pads_seen {}
  set times {}
  foreach entry $arrivals {
    dict set times [string map {\\ {}} [lindex $entry 1]] [lindex $entry 0]
  }
  foreach entry $arrivals {
    lassign $entry value name kind
    if {$value >= $low && $value <= $high} continue
    if {$kind ne "flop"} {
      puts [format "timing_eco: %-50s %.3f ns left: SRAM clock pin" $name $value]
      continue
    }
    set iterm [clock_iterm $name]
    set net [$iterm getNet]
    if {$value > $high} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![string match clock_*_pad_* [$driver getName]]} {
        # Take out a single-load pad further up instead, if no register behind it leaves the window
        # early: in run r50 the late u_pss registers stood behind a pad between a unit gate copy and
        # its drive buffer.
        set upper [clock_upper_pad $iterm]
        if {![llength $upper]} {
          puts [format "timing_eco: %-50s %.3f ns left: no pad of its own" $name $value]
          continue
        }
        lassign $upper pad load
        if {[dict exists $pads_seen $pad]} continue
        dict set pads_seen $pad 1
        set earliest ""
        foreach sink [clock_cone [[$pad findITerm X] getNet]] {
          if {[dict exists $times $sink] && ($earliest eq "" || [dict get $times $sink] < $earliest)} {
            set earliest [dict get $times $sink]
          }
        }
        if {$earliest eq "" || $earliest - $::clock_pad_ns < $low} {
          puts [format "timing_eco: %-50s %.3f ns left: pad %s above it also feeds a register at %s ns" $name $value [$pad getName] $earliest]
          continue
        }
        lappend plan [list late $load $pad $value $name]
        continue
      }
      if {[dict exists $pads_seen $driver]} {
        puts [format "timing_eco: %-50s %.3f ns left: no pad of its own" $name $value]
        continue
      }
      # Every register behind the pad must stay in the window without it
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} {
        puts [format "timing_eco: %-50s %.3f ns left: its pad drives %d loads" $name $value $loads]
        continue
      }
      dict set pads_seen $driver 1
      lappend plan [list late $iterm $driver $value $name]
    } else {
      set count [expr {int(ceil(($low - $value) / $::clock_pad_ns))}]
      lappend plan [list early $iterm $count $value $name]
    }
  }
  return $plan
}

proc clock_apply {plan} {
  set removed 0
  set added 0
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  foreach change $plan {
    lassign $change kind iterm what value name
    if {$kind eq "late"} {
      set pad $what
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm X] getNet]
      clock_fresh $input
      $iterm disconnect
      $iterm connect $input
      puts [format "timing_eco: %-50s %.3f ns, pad %s (%s) removed" $name $value [$pad getName] [[$pad getMaster] getName]]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      incr removed
      continue
    }
    set net [$iterm getNet]
    clock_fresh $net
    set box [[$iterm getInst] getBBox]
    set load $iterm
    set names {}
    for {set step 0} {$step < $what} {incr step} {
      set padname [timing_clock_pad_name]
      set output [odb::dbNet_create $::block "${padname}_net"]
      $output setSigType CLOCK
      $load disconnect
      $load connect $output
      set pad [odb::dbInst_create $::block $master $padname]
      $pad setLocation [$box xMin] [$box yMin]
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $output
      set load [$pad findITerm A]
      lappend names $padname
      incr added
    }
    puts [format "timing_eco: %-50s %.3f ns, %d pads added (%s)" $name $value $what [join $names ", "]]
  }
  puts "timing_eco: pass $::pass, $removed clock pads removed, $added added"
  return [expr {$removed + $added}]
}

# Trim pads take the trim's name and a number of their own
set clock_pad_count 100000
proc timing_clock_pad_name {} {
  while {1} {
    set name "clock_trim_pad_$::clock_pad_count"
    incr ::clock_pad_count
    if {[$::block findInst $name] eq "NULL" && [$::block findNet "${name}_net"] eq "NULL"} {
      return $name
    }
  }
}

# Write the database as it stands, with the pass's outcome, and stop
# Series chains of the resizer's buffers
# repair_timing can string dozens of single-load buffers on one net: in run
# r49 the first post-route round left 45 sg13g2_buf_1 (rebuffer22851 to
# rebuffer22893) in series between two gates of u_rank.u_magnitude_a, 4.6 ns
# of delay that made the second round read setup -1.222 ns at
# magnitude[15], and the rounds after it cannot remove buffers (flow/eco.tcl).
# A chain is found here as buffers named rebuffer* whose output net has one
# load, the next buffer of the chain; from chain_min buffers on, its loads go
# back on the net of its first buffer's input, and its buffers and nets are
# deleted. That net takes a new name, so that the SPEF read again does not
# bring back its old wire.
set chain_min 4
proc timing_chains {} {
  set chains {}
  set seen {}
  foreach inst [$::block getInsts] {
    if {![timing_chain_buffer $inst]} {
      continue
    }
    # Start only at a buffer that no chain buffer drives
    set input [[$inst findITerm A] getNet]
    set driver [timing_net_driver $input]
    if {$driver ne "NULL" && [timing_chain_buffer [$driver getInst]] &&
        [llength [timing_net_loads $input]] == 1} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while 1 {
      set loads [timing_net_loads [[$current findITerm X] getNet]]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![timing_chain_buffer $next] || [[lindex $loads 0] getMTerm] ne [[$next findITerm A] getMTerm]} break
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= $::chain_min} {
      lappend chains $chain
    }
  }
  return $chains
}
proc timing_chain_buffer {inst} {
  return [expr {[string match rebuffer* [$inst getName]] &&
    [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
proc timing_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc timing_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc timing_remove_chain {chain} {
  set first [lindex $chain 0]
  set input [[$first findITerm A] getNet]
  set output [[[lindex $chain end] findITerm X] getNet]
  if {[llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0 ||
      [$input getSigType] eq "CLOCK"} {
    return 0
  }
  set loads [timing_net_loads $output]
  foreach inst $chain {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$out ne $output && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  $input rename "[timing_name]_net"
  return 1
}

proc timing_finish {state} {
  set done [open $::env(TIMING_DONE) w]
  puts $done $state
  close $done
  write_db $::env(RESULTS_DIR)/$::env(TIMING_OUTPUT)
  exit 0
}

timing_report "extracted"
set checks [timing_violators]
set arrivals [clock_report "extracted"]
set clock_ok [clock_met $arrivals]
if {[llength $checks] == 0 && $clock_ok} {
  puts "timing_eco: pass $pass, every setup slack at least $margin ns and the clock within its limits by $clock_insertion_keep and $clock_skew_keep ns, nothing repaired"
  timing_finish met
}
foreach check [lrange $checks 0 19] {
  puts [format "timing_eco: %8.3f ns  %s" [expr {[dict get $check slack] * 1e9}] [dict get $check endpoint]]
}
if {$report_only} {
  puts "timing_eco: pass $pass, [llength $checks] endpoints under $margin ns and the clock [expr {$clock_ok ? {met} : {missed}}], left as they are"
  timing_finish missed
}
set clock_plan {}
if {!$clock_ok} {
  set clock_plan [clock_plan $arrivals]
}

# The slow drivers of every path under the margin, each once
set drivers {}
foreach check $checks {
  foreach found [timing_slow_drivers $check] {
    lassign $found pin delay load
    if {![dict exists $drivers $pin] || [lindex [dict get $drivers $pin] 0] < $delay} {
      dict set drivers $pin [list $delay $load [dict get $check endpoint]]
    }
  }
}
puts "timing_eco: pass $pass, [llength $checks] endpoints under $margin ns, [dict size $drivers] slow drivers on their paths"

# Choose each driver's repair: a larger size of it, or a buffer after it
# SRAM outputs drive their capture flop alone (floorplan check), and a net
# that leaves the block keeps its port's driver.
set actions {}
set skipped 0
dict for {pin info} $drivers {
  lassign $info delay load endpoint
  # The flat names here hold no slash but the one before the pin
  if {[llength [split $pin /]] != 2} {
    error "timing_eco: pin name not understood: $pin"
  }
  lassign [split $pin /] inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "timing_eco: instance $inst_name not found"
  }
  set master [$inst getMaster]
  set net [[$inst findITerm $term_name] getNet]
  if {[$master isBlock] || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
    puts [format "timing_eco: %-50s %s %.3f ns %.1f fF left: macro, port or clock net" $pin [$master getName] $delay $load]
    incr skipped
    continue
  }
  set bigger [timing_size_up [$master getName]]
  if {$bigger ne ""} {
    lappend actions [list size $pin $bigger $delay $load $endpoint]
  } else {
    lappend actions [list buffer $pin [expr {$load >= $buf8_load_ff ? "sg13g2_buf_8" : "sg13g2_buf_4"}] $delay $load $endpoint]
  }
}
set chains [timing_chains]
foreach chain $chains {
  puts "timing_eco: chain of [llength $chain] buffers from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
if {[llength $actions] == 0 && [llength $clock_plan] == 0 && [llength $chains] == 0} {
  puts "timing_eco: pass $pass, no driver on the paths under $margin ns and no clock sink outside the window can be repaired here"
  timing_finish missed
}

remove_fillers
lassign [timing_snapshot] cells_before nets_before
# Global routing sees the TopMetal1 tracks that the straps leave
# (flow/strap_keepout.tcl), the detailed router does not
source [file join [file dirname [info script]] strap_keepout.tcl]
strap_keepout_add
global_route -start_incremental
set unchained 0
set chained 0
foreach chain $chains {
  if {[timing_remove_chain $chain]} {
    incr unchained
    incr chained [llength $chain]
  }
}
puts "timing_eco: pass $pass, $unchained buffer chains removed, $chained buffers in them"
estimate_parasitics -placement
timing_read_spef

set clocked [clock_apply $clock_plan]
set sized 0
set buffered 0
foreach action $actions {
  lassign $action kind pin new_master delay load endpoint
  lassign [split $pin /] inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "timing_eco: $pin left: its cell was in a removed chain"
    continue
  }
  set master [$inst getMaster]
  set iterm [$inst findITerm $term_name]
  set net [$iterm getNet]
  if {$kind eq "size"} {
    $inst swapMaster [[ord::get_db] findMaster $new_master]
    puts [format "timing_eco: %-50s %s to %s, %.3f ns on %.1f fF (to %s)" $pin [$master getName] $new_master $delay $load $endpoint]
    incr sized
    continue
  }
  set loads {}
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isInputSignal]} {
      lappend loads $other
    }
  }
  # The driver's net, now only the stretch to the buffer, takes a new
  # name, so that the SPEF read again does not bring back its old wire
  set fresh [timing_name]
  $net rename "${fresh}_net"
  set name [timing_name]
  set output [odb::dbNet_create $block "${name}_net"]
  foreach other $loads {
    $other disconnect
    $other connect $output
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $new_master] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "timing_eco: %-50s %s, %s after it, %.3f ns on %.1f fF (to %s)" $pin [$master getName] $new_master $delay $load $endpoint]
  incr buffered
}
puts "timing_eco: pass $pass, $sized drivers sized up, $buffered buffered, $skipped left"

# Time the changes: the new and renamed nets by their placement estimates,
# every other net by the extraction
estimate_parasitics -placement
timing_read_spef
timing_report "repaired, changed nets estimated"
clock_report "repaired, changed nets estimated"

# Keep hold at the fast corner
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  timing_report "after the hold repair"
}

# Legalize the new and resized cells only; the others stay where they are
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed or moved
lassign [timing_snapshot] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set unrouted 0
dict for {name pins} $nets_after {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [lindex [split $pin /] 0]]} {
        set changed 1
        break
      }
    }
  }
  set net [$block findNet $name]
  if {$changed && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "timing_eco: pass $pass, [dict size $moved] cells new, resized or moved, $unrouted nets unrouted"

# Route the changed nets, repair antennas, fill and connect the supplies
global_route -end_incremental -allow_congestion
strap_keepout_remove
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_timing_drc.rpt -droute_end_iter 9 -verbose 1]
detailed_route {*}$route_args
for {set step 0} {$step < 3} {incr step} {
  if {![repair_antennas]} {
    break
  }
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_5_timing_antennas.log

timing_finish "repaired [expr {$sized + $buffered + $clocked + $unchained}]"
