# Standard-cell power of the load states

# Load the database and the typical views
read_db $::env(POWER_ODB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/sg13g2_stdcell_typ_1p20V_25C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/${name}_typ_1p20V_25C.lib
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  source [file join [file dirname [file normalize [info script]]] .. flow setRC.tcl]
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# Report each window
foreach entry $::env(POWER_SAIF) {
  lassign [split $entry =] window saif
  puts "power: window $window from $saif"
  read_saif -scope iddingsite_ssb_tb/dut $saif
  report_activity_annotation > $::env(POWER_OUT)/${window}_annotation.txt
  report_power -format json -digits 6 > $::env(POWER_OUT)/${window}_power.json
  report_power
}
