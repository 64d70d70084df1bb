#!/bin/bash
# Global-route stage with another hold margin, on a copy of flow/route.tcl, to count the
# hold cells that the stage's margin costs.
# Usage (from the project's root, after the clock-tree stage):
#   scripts/hold_margin_probe.sh CTS_ODB OUT_DIR HOLD_MARGIN_PS
# The flow's stage repairs hold to a margin (12 ps as of flow run 18) on top of the
# constraints' 8 ps hold uncertainty; HOLD_MARGIN_PS replaces it. The stage's own margin
# is read from flow/route.tcl, and the threshold flavours from VT_LIST or flow/config.mk. The probes of runs/hold_margin_probe.rst that moved the SRAM clock pins'
# hold uncertainty were made with this script as of commit c02efdb, when the stage still
# set one.
# It writes OUT_DIR/6_1_global_route.odb and OUT_DIR/route_probe.log, and prints the hold
# cells of the probe's database. The build's kit folder must exist (make synth).
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 CTS_ODB OUT_DIR HOLD_MARGIN_PS" >&2
  exit 2
fi
cts_odb=$(realpath "$1")
out=$(realpath -m "$2")
margin_ps=$3
mkdir -p "$out/reports"
ln -sfn "$cts_odb" "$out/5_cts.odb"
stage_margin=$(sed -n 's/^repair_timing -hold -hold_margin \([0-9.]*\) .*/\1/p' flow/route.tcl)
if [ "$(printf '%s\n' "$stage_margin" | grep -c .)" -ne 1 ]; then
  echo "hold_margin_probe: flow/route.tcl does not hold one 'repair_timing -hold -hold_margin N' line" >&2
  exit 1
fi
sed -e "s/^repair_timing -hold -hold_margin $stage_margin /repair_timing -hold -hold_margin $margin_ps /" \
    flow/route.tcl > "$out/route_probe.tcl"
if ! grep -qF "repair_timing -hold -hold_margin $margin_ps " "$out/route_probe.tcl"; then
  echo "hold_margin_probe: the margin line of flow/route.tcl was not replaced" >&2
  exit 1
fi
echo "hold_margin_probe: stage margin $stage_margin ps, probe margin $margin_ps ps"
vt_list=${VT_LIST:-$(sed -n 's/^VT_LIST ?= //p' flow/config.mk)}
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
