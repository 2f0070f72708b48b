#!/bin/sh
# Run the ranking testbench with Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl="$here/../../../rtl"
build="${BUILD_DIR:-$here/build}/rank"
mkdir -p "$build"

echo "building tb_rank"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 --top-module tb_rank \
  -Mdir "$build" -o Vtb_rank "$here/tb_rank.sv" "$rtl/ssb_rank.sv" "$rtl/ssb_magnitude.sv" \
  >"$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL tb_rank: build"; exit 1; }

echo "running tb_rank"
timeout 60 "$build/Vtb_rank" | tee "$build/tb_rank.log"
grep -q "^PASS tb_rank" "$build/tb_rank.log"
