#!/bin/sh
# Run the capture testbench with Icarus against the model
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl="$here/../../../rtl"
build="${BUILD_DIR:-$here/build}"
mkdir -p "$build"

echo "writing capture vectors"
python3 "$here/make_vectors.py" "$build"

echo "compiling tb_capture"
iverilog -g2012 -o "$build/tb_capture.vvp" "$here/tb_capture.sv" \
  "$rtl/ssb_capture.sv" "$rtl/ssb_sincos.sv" "$rtl/ssb_sine_table.sv" 2>"$build/tb_capture.compile.log" || {
  cat "$build/tb_capture.compile.log"; echo "FAIL tb_capture: compile"; exit 1; }

echo "running tb_capture"
timeout 60 vvp -n "$build/tb_capture.vvp" "+vectors=$build" | tee "$build/tb_capture.log"
grep -q "^PASS tb_capture" "$build/tb_capture.log"
