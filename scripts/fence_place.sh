#!/usr/bin/env bash
# Placement with unit fences
#
# Usage: fence_place.sh SOURCE_WORK WORK [GPL_TIMING_DRIVEN=0|1]
# Copies the floorplan and the pin placement of SOURCE_WORK (a build folder
# whose place stage has run to 3_2_place_iop.odb) into WORK, fences the units
# with scripts/unit_fences.py and runs the rest of the place stage there,
# with flow/fence_release.tcl ahead of the scan stitching.
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
source_work=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
design=iddingsite_ssb
results=results/ihp-sg13g2/$design/base
openroad=${OPENROAD:-openroad}
threads=${NUM_CORES:-3}

# Copy the inputs of global placement
echo "fence_place: preparing $work from $source_work"
mkdir -p "$work/$results" "$work/objects/ihp-sg13g2/$design" "$work/logs" "$work/reports"
cp -r "$source_work/floorplan" "$work/"
cp -r "$source_work/objects/ihp-sg13g2/$design/base" "$work/objects/ihp-sg13g2/$design/"
for file in 2_floorplan.odb 2_floorplan.sdc clock_period.txt; do
  cp "$source_work/$results/$file" "$work/$results/"
done

# Fence the units
"$openroad" -python -exit -no_splash "$repo/scripts/unit_fences.py" \
  --odb "$source_work/$results/3_2_place_iop.odb" --out "$work/$results/3_2_place_iop.odb" \
  --report "$work/fences.txt"

# Run the rest of the place stage
make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
  DESIGN_CONFIG="$repo/flow/config.mk" \
  DESIGN_JSON="$repo/design.json" \
  WORK_HOME="$work" \
  FLOW_VARIANT=base \
  NUM_CORES="$threads" \
  OPENROAD_EXE="$(command -v "$openroad")" \
  YOSYS_EXE="$(command -v yosys)" \
  POST_GLOBAL_PLACE_TCL="$repo/flow/fence_release.tcl" \
  "$@" \
  do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
echo "fence_place: done, $work/$results/3_place.odb"
