#!/bin/bash
# ============================================================================
# ci.sh : integration checks from RTL to the placed database
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
results=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    results+=("PASS $name")
  else
    failed=$((failed + 1))
    results+=("FAIL $name")
  fi
}

# A check's bad case must still fail
expect_fail() {
  if "$@" > /dev/null 2>&1; then
    echo "check passed on its bad case: $*"
    return 1
  fi
  return 0
}

# A check's bad case must fail on the item it was made for
expect_failure() {
  local expected=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "check passed on its bad case: $*"
    return 1
  fi
  if ! grep -qF "$expected" <<< "$output"; then
    echo "check failed on its bad case without '$expected': $*"
    tail -5 <<< "$output"
    return 1
  fi
  return 0
}

placed=build/tpe/results/asap7/tpe/base/3_place.odb
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}

# Function checks run beside the flow, since mutants and coverage take about
# half an hour each. Their verdict is collected before the summary.
mkdir -p build/ci
signoff run signoff/tpe.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/function \
  > build/ci/function.log 2>&1 &
function_pid=$!

function_verdict() {
  local status=0
  wait "$function_pid" || status=$?
  tail -40 build/ci/function.log
  return "$status"
}

# Own checks on their bad cases
mkdir -p build/ci/cases
$PYTHON_EXE tests/cases/make_gds_layer_cases.py build/ci/cases
step gds_layers_bad expect_fail $PYTHON_EXE scripts/check_gds_layers.py build/ci/cases/gds_m8_shape.gds
step vt_share_bad expect_failure "FAIL vt_share: SLVT" python3 scripts/check_vt_share.py tests/cases/vt_share_slvt_heavy.v
step xprop_bad expect_failure "XPROP FAIL in_tready never rose" bash scripts/xprop_sim.sh tests/cases/xprop_unreset_ready.v build/ci/xprop-bad

# Sign-off mutant 11 is equivalent to the RTL; the proof fails on a real change
step mutant_11_proof bash tb/prove_not_allowed.sh build/ci/prove-not-allowed

# Flow through global placement, with its own checks
step place make place_repair
step early signoff run signoff/tpe.toml --early $placed --out build/ci/early
step floorplan make check-floorplan
step supply env TPE_ODB=$placed openroad -no_init -no_splash -exit scripts/check_supply.tcl
TPE_ODB=$placed TPE_OUT=build/ci/cases/supply_cut.odb openroad -no_init -no_splash -exit tests/cases/make_supply_case.tcl > /dev/null 2>&1
step supply_bad expect_fail env TPE_ODB=build/ci/cases/supply_cut.odb openroad -no_init -no_splash -exit scripts/check_supply.tcl

# Committed bump map against one made from this floorplan
bumps_fresh() {
  TPE_BUMPS_DB=build/tpe/results/asap7/tpe/base/2_floorplan.odb TPE_BUMPS_TOML=$2 \
    openroad -no_init -no_splash -exit -threads 1 flow/bumps.tcl > /dev/null 2>&1 || return 1
  diff -q "$1" "$2"
}
sed '0,/"M7", [0-9.]*, [0-9.]*/s//"M7", 1.000, 1.000/' signoff/tpe.bumps.toml > build/ci/cases/bumps_moved.toml
step bumps bumps_fresh signoff/tpe.bumps.toml build/ci/bumps.toml
step bumps_bad expect_fail bumps_fresh build/ci/cases/bumps_moved.toml build/ci/bumps_bad.toml

# Own checks of later stages, on bad databases made from the placed one
cases=build/ci/cases
flow_results=build/tpe/results/asap7/tpe/base
for case in end_sync enable_low; do
  TPE_ODB=$placed TPE_CASE=$case TPE_OUT=$cases/scan_$case.odb \
    openroad -no_init -no_splash -exit tests/cases/make_scan_cases.tcl > /dev/null 2>&1
done
step scan_end_sync_bad expect_failure "FAIL chain ends: chain" \
  python3 scripts/scan_shift.py --structure-only --odb $cases/scan_end_sync.odb --out build/ci/scan-end-sync
step scan_enable_low_bad expect_failure "FAIL shift: chain" \
  python3 scripts/scan_shift.py --odb $cases/scan_enable_low.odb --out build/ci/scan-enable-low

TPE_ODB=$placed TPE_OUT=$cases/clock_delayed_root.odb \
  openroad -no_init -no_splash -exit tests/cases/make_clock_case.tcl > /dev/null 2>&1
step clock_tree_bad expect_failure "FAIL core_clk insertion SS" \
  env TPE_ODB=$cases/clock_delayed_root.odb TPE_CORNER=SS openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl

# Before the tree there is no hold buffer to class
step hold_buffers_bad expect_failure "FAIL hold buffers: no hold buffer" \
  env TPE_ODB=$placed TPE_TREE_ODB=$placed openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl

# Before the tree every flop of a branch hangs on one net
step clock_leaves_bad expect_failure "FAIL clock leaves TT" \
  env TPE_ODB=$placed openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_leaves.tcl

mkdir -p $cases/final_turned
cp $flow_results/2_floorplan.odb $cases/final_turned/
TPE_ODB=$placed TPE_OUT=$cases/final_turned/6_final.odb \
  openroad -no_init -no_splash -exit tests/cases/make_floorplan_case.tcl > /dev/null 2>&1
step floorplan_final_bad expect_failure "FAIL macro orientation (final): table macro 0 is R0" \
  python3 scripts/check_floorplan.py --results $cases/final_turned --stage final
step floorplan_m9_bad expect_failure "FAIL routing layers" \
  python3 scripts/check_floorplan.py --results $flow_results --config tests/cases/check_floorplan/config_m9.mk
step floorplan_ports_bad expect_failure "FAIL pin sides" \
  python3 scripts/check_floorplan.py --results $flow_results --ports tests/cases/check_floorplan/ports_swapped.txt

step function function_verdict

echo "=== summary"
printf '%s\n' "${results[@]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
