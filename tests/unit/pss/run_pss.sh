#!/bin/sh
# Run the PSS correlator testbench with Icarus against the model
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl="$here/../../../rtl"
build="${BUILD_DIR:-$here/build}"
mkdir -p "$build"

echo "writing pss vectors"
python3 "$here/make_vectors.py" "$build"

echo "compiling tb_pss"
iverilog -g2012 -o "$build/tb_pss.vvp" "$rtl/ssb_pss_ref.sv" "$here/tb_pss.sv" \
  "$rtl/ssb_pss.sv" "$rtl/ssb_cordic.sv" 2>"$build/tb_pss.compile.log" || {
  cat "$build/tb_pss.compile.log"; echo "FAIL tb_pss: compile"; exit 1; }

echo "running tb_pss"
timeout 60 vvp -n "$build/tb_pss.vvp" "+vectors=$build" | tee "$build/tb_pss.log"
grep -q "^PASS tb_pss" "$build/tb_pss.log"
