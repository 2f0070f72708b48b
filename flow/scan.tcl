# Scan flop replacement

# Swap the flops before the power grid exists, because scan_replace fails on
# this platform once the grid is built. The chains are stitched after global
# placement, when the flop locations are known.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

# Report the scan flops
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan: $scan_flops scan flops"
