#!/bin/bash
# Global-route estimate with only the clock nets corrected, timed against the routed extraction
# Usage, from the project root with the flow's environment (BUILD_DIR, KIT_DIR, VT_LIST,
# VT_TAGS, SDC_FILE, FLOW_HOME):
#   scripts/clock_estimate_probe.sh OUT_DIR GLOBAL_ROUTE_TABLE ROUTED_TABLE
# The two tables are scripts/hold_correlation.tcl's on BUILD_DIR's global-route database
# (STAGE_PARASITICS=global_route) and on its routed database with its SPEF.
set -uo pipefail

sessions=()

fail() {
  local entry
  echo "CLOCK ESTIMATE PROBE FAIL: $*" >&2
  for entry in "${sessions[@]}"; do
    kill "${entry%%:*}" 2> /dev/null
  done
  exit 1
}

if [ $# -ne 3 ]; then
  fail "usage: $0 OUT_DIR GLOBAL_ROUTE_TABLE ROUTED_TABLE"
fi
out=$1
global_route_table=$2
routed_table=$3

# Inputs
for name in BUILD_DIR KIT_DIR VT_LIST VT_TAGS SDC_FILE FLOW_HOME; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in scripts/hold_correlation.tcl scripts/hold_correlation.py scripts/clock_estimate_probe.tcl \
    scripts/clock_estimate_probe.py flow/setup.tcl "$SDC_FILE" "$global_route_table" "$routed_table" \
    "$BUILD_DIR/6_1_global_route.odb" "$BUILD_DIR/6_3_route_named.odb" "$BUILD_DIR/6_3_route.spef"; do
  [ -f "$file" ] || fail "no input $file (run from the project root)"
done
for tool in openroad python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$out" || fail "cannot make $out"

# Two sessions of two threads at a time, each with a time limit. A session passes only with
# a zero exit and no failure line in its log.
export THREADS=2

start_session() {
  local log=$1
  shift
  env "$@" timeout 1800 openroad -exit -no_init -threads 2 scripts/clock_estimate_probe.tcl > "$out/$log" 2>&1 &
  sessions+=("$!:$log")
}

wait_sessions() {
  local entry
  for entry in "${sessions[@]}"; do
    wait "${entry%%:*}" || fail "session exited with $?, see $out/${entry#*:}"
    if grep -q "FAIL:" "$out/${entry#*:}"; then
      grep "FAIL:" "$out/${entry#*:}" >&2
      fail "see $out/${entry#*:}"
    fi
  done
  sessions=()
}

# Estimates and routed clock arrivals
start_session estimate.log PROBE_STAGE=estimate PROBE_DIR="$out"
start_session routed.log PROBE_STAGE=routed PROBE_DIR="$out"
wait_sessions

# Merged SPEFs
# The rule nets' capacitance is scaled from the kit estimate, since run 13 measured its ratio
# against that estimate. The other two variants show what the choice is worth.
for rule in kit layers none; do
  extra=()
  if [ $rule = kit ]; then
    extra=(--kit-out "$out/kit_restored.spef")
  fi
  python3 scripts/clock_estimate_probe.py merge --kit "$out/kit_slow.spef" "$out/kit_fast.spef" \
    --layers "$out/layers_slow.spef" "$out/layers_fast.spef" --clock-nets "$out/clock_nets.csv" \
    --rule-capacitance $rule --out "$out/merged_rule_$rule.spef" "${extra[@]}" \
    > "$out/merge_rule_$rule.txt" || fail "merge of the rule-$rule variant, see $out/merge_rule_$rule.txt"
done

# Endpoint tables
start_session time_kit.log PROBE_STAGE=time PROBE_DIR="$out" PROBE_TAG=kit PROBE_SPEF="$out/kit_restored.spef"
start_session time_merged_rule_kit.log PROBE_STAGE=time PROBE_DIR="$out" PROBE_TAG=merged_rule_kit \
  PROBE_SPEF="$out/merged_rule_kit.spef"
wait_sessions
for rule in layers none; do
  start_session time_merged_rule_$rule.log PROBE_STAGE=time PROBE_DIR="$out" PROBE_TAG=merged_rule_$rule \
    PROBE_SPEF="$out/merged_rule_$rule.spef"
done
wait_sessions

# The kit estimate read back from its SPEF must time as the estimate itself did.
python3 scripts/clock_estimate_probe.py agree "$global_route_table" "$out/kit.csv" > "$out/agree_kit.txt" \
  || fail "the kit SPEF does not reproduce $global_route_table, see $out/agree_kit.txt"

# Comparisons
python3 scripts/hold_correlation.py "$global_route_table" "$routed_table" --hold-under 20 \
  > "$out/compare_kit.txt" || fail "hold_correlation.py on the kit estimate"
for rule in kit layers none; do
  python3 scripts/hold_correlation.py "$out/merged_rule_$rule.csv" "$routed_table" --hold-under 20 \
    > "$out/compare_merged_rule_$rule.txt" || fail "hold_correlation.py on the rule-$rule variant"
done
python3 scripts/clock_estimate_probe.py arrivals --routed "$out/routed_clock_arrivals.csv" \
  estimate="$out/estimate_clock_arrivals.csv" kit_spef="$out/kit_clock_arrivals.csv" \
  rule_kit="$out/merged_rule_kit_clock_arrivals.csv" rule_layers="$out/merged_rule_layers_clock_arrivals.csv" \
  rule_none="$out/merged_rule_none_clock_arrivals.csv" > "$out/clock_arrivals.txt" \
  || fail "clock arrival comparison"
cat "$out/agree_kit.txt" "$out/clock_arrivals.txt"
echo "wrote $out/compare_*.txt and $out/clock_arrivals.txt"
