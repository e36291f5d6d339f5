#!/bin/bash
# ============================================================================
# own_checks.sh : own checks on the final results, one summary
# ============================================================================
# Usage: own_checks.sh RESULTS_DIR OUT_DIR
# OUT_DIR may hold signoff.log and signoff.status from the sign-off run,
# whose verdict then heads the summary and counts in the exit status.
set -uo pipefail

results=$(realpath -m "$1")
out=$(realpath -m "$2")
cd "$(dirname "$0")/.."
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}

# One summary line: verdict, then the figure lines that the pattern selects,
# or the failures
run() {
  local name=$1 pattern=$2
  shift 2
  local log=$out/$name.log
  echo "=== $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=PASS figure
  figure=$(grep -E "$pattern" "$log" | sed 's/^PASS //' | paste -sd ';' | sed 's/;/; /g')
  if [ $status -ne 0 ]; then
    verdict=FAIL
    failed=$((failed + 1))
    figure=$(grep -E "FAIL" "$log" | head -3 | paste -sd ';' | sed 's/;/; /g')
    [ -n "$figure" ] || figure="exit $status without a FAIL line, see $log"
  fi
  printf '%-18s %s  %s\n' "$name" "$verdict" "$figure" | tee -a "$summary"
}

# ----------------------------------------------------------------------------
# Sign-off verdict
# ----------------------------------------------------------------------------

# Only SIGNOFF PASS counts. OPEN also exits 0, with failures on pending rows.
if [ -f "$out/signoff.status" ]; then
  status=$(cat "$out/signoff.status")
  verdict_line=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$out/signoff.log" | tail -1)
  [ -n "$verdict_line" ] || verdict_line="no verdict line in $out/signoff.log"
  signed=FAIL
  [ "$status" = 0 ] && [[ $verdict_line == "SIGNOFF PASS"* ]] && signed=PASS
  printf '%-18s %s  %s (exit %s)\n' "signoff" "$signed" "$verdict_line" "$status" | tee -a "$summary"
  [ "$signed" = PASS ] || failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------

netlist=$out/6_final_netlist.v
rm -f "$netlist"
printf 'read_db %s\nwrite_verilog %s\n' "$results/6_final.odb" "$netlist" > "$out/write_netlist.tcl"
openroad -no_init -no_splash -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

run floorplan "passed, .* failed" \
  python3 scripts/check_floorplan.py --results "$results" --stage final
run supply "^PASS" \
  env TPE_ODB="$results/6_final.odb" openroad -no_init -no_splash -exit -threads 1 scripts/check_supply.tcl
run scan_shift "^PASS shift" \
  python3 scripts/scan_shift.py --odb "$results/6_final.odb" --out "$out/scan_shift"
run xprop "^PASS" \
  bash scripts/xprop_sim.sh "$netlist" "$out/xprop"
run clock_tree_ss "^PASS core_clk" \
  env TPE_ODB="$results/4_cts.odb" TPE_CORNER=SS openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_tree.tcl
run clock_tree_ff "^PASS core_clk" \
  env TPE_ODB="$results/4_cts.odb" TPE_CORNER=FF openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_tree.tcl
# The same limits on the routed tree, with the final extraction
run clock_routed_ss "^PASS core_clk" \
  env TPE_ODB="$results/6_final.odb" TPE_SPEF="$results/6_final.spef" TPE_CORNER=SS \
  openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_tree.tcl
run clock_routed_ff "^PASS core_clk" \
  env TPE_ODB="$results/6_final.odb" TPE_SPEF="$results/6_final.spef" TPE_CORNER=FF \
  openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_tree.tcl
run clock_leaves "^PASS clock leaves" \
  env TPE_ODB="$results/5_1_grt.odb" TPE_ROUTE=1 openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_leaves.tcl
run vt_share "^PASS" \
  python3 scripts/check_vt_share.py "$netlist"
run gds_layers "^PASS" \
  "$PYTHON_EXE" scripts/check_gds_layers.py "$results/6_final.gds"

echo "own checks and sign-off: $failed failed, summary in $summary"
[ "$failed" -eq 0 ]
