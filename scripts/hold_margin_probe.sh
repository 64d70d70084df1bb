#!/bin/bash
# Global-route stage with another hold uncertainty on the SRAM clock pins, on a copy of
# flow/route.tcl, to count the hold cells that the stage's SRAM margin costs.
# Usage (from the project's root, after the clock-tree stage):
#   scripts/hold_margin_probe.sh CTS_ODB OUT_DIR SRAM_HOLD_PS
# The flow's stage sets 14 ps on those pins (8 ps of the constraints and 6 ps more).
# It writes OUT_DIR/6_1_global_route.odb and OUT_DIR/route_probe.log, and prints the hold
# cells of the probe's database. The build's kit folder must exist (make synth).
set -euo pipefail
cts_odb=$(realpath "$1")
out=$(realpath -m "$2")
sram_ps=$3
mkdir -p "$out/reports"
ln -sfn "$cts_odb" "$out/5_cts.odb"
sed -e "s/set_clock_uncertainty -hold 14 /set_clock_uncertainty -hold $sram_ps /" \
    -e "s/SRAM clock pins with 14 ps/SRAM clock pins with $sram_ps ps/" \
    flow/route.tcl > "$out/route_probe.tcl"
if ! grep -q "set_clock_uncertainty -hold $sram_ps \[" "$out/route_probe.tcl"; then
  echo "hold_margin_probe: flow/route.tcl no longer sets 14 ps on the SRAM clock pins" >&2
  exit 1
fi
export BUILD_DIR=$out KIT_DIR=${KIT_DIR:-$(realpath build/kit)} THREADS=${THREADS:-4}
export VT_LIST="LVT SLVT" VT_TAGS="L SL" SDC_FILE=constraints/tess_out_func.sdc
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} TMPDIR=/tmp
openroad -exit -no_init -threads "$THREADS" "$out/route_probe.tcl" > "$out/route_probe.log" 2>&1
HOLD_CELLS_DB=$out/6_1_global_route.odb openroad -exit -no_init -threads 1 scripts/hold_cells.tcl \
  | grep '^hold_cells'
