#!/bin/bash
# Global-route stage with other hold margins, on a copy of flow/route.tcl, to count the
# hold cells that the stage's margins cost.
# Usage (from the project's root, after the clock-tree stage):
#   scripts/hold_margin_probe.sh CTS_ODB OUT_DIR SRAM_HOLD_PS [HOLD_MARGIN_PS]
# The flow's stage sets 14 ps of hold uncertainty on the SRAM clock pins (8 ps of the
# constraints and 6 ps more) and repairs hold to a 12 ps margin; HOLD_MARGIN_PS, when
# given, replaces the 12 ps. The threshold flavours come from flow/config.mk.
# It writes OUT_DIR/6_1_global_route.odb and OUT_DIR/route_probe.log, and prints the hold
# cells of the probe's database. The build's kit folder must exist (make synth).
set -euo pipefail
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 CTS_ODB OUT_DIR SRAM_HOLD_PS [HOLD_MARGIN_PS]" >&2
  exit 2
fi
cts_odb=$(realpath "$1")
out=$(realpath -m "$2")
sram_ps=$3
margin_ps=${4:-12}
mkdir -p "$out/reports"
ln -sfn "$cts_odb" "$out/5_cts.odb"
sed -e "s/set_clock_uncertainty -hold 14 /set_clock_uncertainty -hold $sram_ps /" \
    -e "s/SRAM clock pins with 14 ps/SRAM clock pins with $sram_ps ps/" \
    -e "s/repair_timing -hold -hold_margin 12 /repair_timing -hold -hold_margin $margin_ps /" \
    flow/route.tcl > "$out/route_probe.tcl"
for expected in "set_clock_uncertainty -hold $sram_ps [" "repair_timing -hold -hold_margin $margin_ps "; do
  if ! grep -qF "$expected" "$out/route_probe.tcl"; then
    echo "hold_margin_probe: flow/route.tcl no longer holds the line that sets '$expected'" >&2
    exit 1
  fi
done
vt_list=$(sed -n 's/^VT_LIST ?= //p' flow/config.mk)
if [ -z "$vt_list" ]; then
  echo "hold_margin_probe: no VT_LIST in flow/config.mk" >&2
  exit 1
fi
export BUILD_DIR=$out KIT_DIR=${KIT_DIR:-$(realpath build/kit)} THREADS=${THREADS:-4}
export VT_LIST="$vt_list" VT_TAGS="$(echo "$vt_list" | sed 's/VT\b//g')"
export SDC_FILE=constraints/tess_out_func.sdc
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} TMPDIR=/tmp
openroad -exit -no_init -threads "$THREADS" "$out/route_probe.tcl" > "$out/route_probe.log" 2>&1
HOLD_CELLS_DB=$out/6_1_global_route.odb openroad -exit -no_init -threads 1 scripts/hold_cells.tcl \
  | grep '^hold_cells'
