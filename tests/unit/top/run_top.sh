#!/bin/sh
# Build the top level with Verilator and run the smoke test on one case
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
case_dir="${1:-$root/tests/cases/basic}"
build="${BUILD_DIR:-$here/build}"
lib="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$build"

for name in config samples expected; do
  if [ ! -f "$case_dir/$name.hex" ]; then
    echo "FAIL tb_top: $case_dir/$name.hex is missing"
    exit 1
  fi
done

# The package must be read before the modules that import it
rtl="$root/rtl/ssb_pss_ref.sv $(ls "$root"/rtl/*.sv | grep -v ssb_pss_ref.sv)"
models="$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $lib/sg13g2_stdcell/verilog/sg13g2_udp.v"

echo "linting the RTL"
verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --top-module iddingsite_ssb "$here/lint.vlt" $rtl $models >"$build/lint.log" 2>&1 || {
  cat "$build/lint.log"; echo "FAIL tb_top: lint"; exit 1; }
echo "lint warnings: $(grep -c '^%Warning' "$build/lint.log" || true)"

echo "building tb_top"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module tb_top -Mdir "$build/obj" -o tb_top \
  "$here/tb_top.sv" $rtl $models >"$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"; echo "FAIL tb_top: build"; exit 1; }

echo "running tb_top on $case_dir"
cd "$root"
timeout 120 "$build/obj/tb_top" "+case=$case_dir" | tee "$build/tb_top.log"
grep -q "^PASS tb_top" "$build/tb_top.log"
