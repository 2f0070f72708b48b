#!/bin/sh
# Run the wrapper and sine table testbench with Icarus
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl="$here/../../../rtl"
lib="$PDK_ROOT/ihp-sg13g2/libs.ref"
build="${BUILD_DIR:-$here/build}"
mkdir -p "$build"

echo "compiling tb_wrappers"
iverilog -g2012 -DFUNCTIONAL -o "$build/tb_wrappers.vvp" \
  "$here/tb_wrappers.sv" \
  "$rtl/ssb_sram_512x64.sv" "$rtl/ssb_clock_gate.sv" \
  "$rtl/ssb_sincos.sv" "$rtl/ssb_sine_table.sv" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" 2>"$build/tb_wrappers.compile.log" || {
  cat "$build/tb_wrappers.compile.log"; echo "FAIL tb_wrappers: compile"; exit 1; }

echo "running tb_wrappers"
timeout 60 vvp -n "$build/tb_wrappers.vvp" | tee "$build/tb_wrappers.log"
grep -q "^PASS tb_wrappers" "$build/tb_wrappers.log"
