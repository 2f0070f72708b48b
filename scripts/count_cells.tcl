# Cell count by unit

# Read the RTL named in design.json, hierarchy kept
set root [file normalize [file dirname [info script]]/..]
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set files [exec python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))\['files'\]))"]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
yosys read_liberty -lib -ignore_miss_func $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
yosys read_liberty -lib -ignore_miss_func $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
yosys read_liberty -lib $lib
yosys read_slang --keep-hierarchy --top iddingsite_ssb {*}[lmap name $files {file join $root $name}]

# Map each module on its own
yosys synth -top iddingsite_ssb
yosys dfflibmap -liberty $lib
yosys abc -liberty $lib -script $root/flow/abc.script -D 8510
yosys opt_clean -purge
yosys tee -o $::env(COUNT_OUT) stat -liberty $lib -top iddingsite_ssb
