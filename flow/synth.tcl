# Synthesis with clock gating

# Insert the clock gates just ahead of flop mapping. The stock script has no
# hook there, so dfflibmap is defined here first and Yosys, on import, keeps
# this definition.
proc dfflibmap {args} {
  set cell $::env(CLOCK_GATE_CELL)
  yosys log "Inserting $cell clock gates"
  yosys clockgate -pos $cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

  # Put every gate's test enable on scan_en so that a shift reaches every flop
  yosys cd $::env(DESIGN_NAME)
  foreach gate [tee -q -s result.string select -list t:$cell] {
    regsub "^$::env(DESIGN_NAME)/" $gate "" gate
    yosys connect -port $gate SCE scan_en
  }
  yosys cd

  yosys dfflibmap {*}$args
}

# Map without ABC's buffering step
# The stock area script buffers about every second net, and those buffers are
# removed again at the floorplan, where the resizer buffers by placement.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index >= 0} {
    set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] $::env(ABC_SCRIPT)]
  }
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
