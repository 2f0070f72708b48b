#!/usr/bin/env bash
# Unit timing estimate
#
# Usage: unit_timing.sh TOP OUT_DIR RTL_FILE...
# Synthesizes one unit as the flow does, places it alone at half density and
# repairs it, then reports its worst paths at the slow corner with an ideal
# 8.51 ns clock on every clock port. Long wires of the full block are missing,
# so leave about a nanosecond for them.
set -euo pipefail

top=$1
out=$2
shift 2
mkdir -p "$out"
platform=$FLOW_HOME/platforms/ihp-sg13g2
lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
root=$(cd "$(dirname "$0")/.." && pwd)

echo "unit_timing: synthesizing $top"
cat > "$out/synth.tcl" <<TCL
yosys read_liberty -lib -ignore_miss_func $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
yosys read_liberty -lib -ignore_miss_func $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
yosys read_liberty -lib $lib
yosys read_slang --top $top $*
yosys synth -top $top -flatten
yosys rename -wire
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
yosys dfflibmap -liberty $lib
yosys abc -liberty $lib -script $root/flow/abc.script -D 8510
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys splitnets
yosys opt_clean -purge
yosys tee -o $out/stat.txt stat -liberty $lib
yosys write_verilog -noattr $out/netlist.v
TCL
yosys -q -c "$out/synth.tcl" > "$out/synth.log"
grep -E "cells$|Chip area" "$out/stat.txt" | head -2

echo "unit_timing: placing and repairing $top"
cat > "$out/place.tcl" <<TCL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/netlist.v
link_design $top
foreach port {clk pclk} {
  if {[llength [get_ports -quiet \$port]]} { create_clock -name \$port -period 8.51 [get_ports \$port] }
}
set_clock_uncertainty 0.25 [all_clocks]
set_timing_derate -late 1.05
set_input_delay 0.5 -clock [lindex [all_clocks] 0] [delete_from_list [all_inputs] [get_ports -quiet {clk pclk rst_n presetn}]]
set_output_delay 0.5 -clock [lindex [all_clocks] 0] [all_outputs]
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 10 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2 -random
source $platform/setRC.tcl
set_thread_count 4
global_placement -density 0.6 -skip_io
estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 10
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 2
TCL
timeout 3000 openroad -exit -no_splash "$out/place.tcl" > "$out/place.log" 2>&1
grep -E "^worst slack|^tns" "$out/place.log"
echo "unit_timing: paths in $out/place.log"
