# Constraint checks and placed timing

# Load the placed design at the slow corner
read_db $::env(CHECK_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macros} {
    lappend macros $master
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
}

# Read the constraints and fail on every name that matches nothing
puts "constraints: reading $::env(CHECK_SDC)"
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
if {[regexp {WARNING|ERROR} $messages]} {
  puts $messages
  error "constraints: [file tail $::env(CHECK_SDC)] names objects that do not exist"
}

# Fail on an endpoint or register that no clock or delay times
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  error "constraints: endpoints or registers are untimed"
}
puts "constraints: every name matches and every endpoint is constrained"

# Report the placed timing at the slow corner
source [file join [file dirname [file normalize [info script]]] .. flow setRC.tcl]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 5
