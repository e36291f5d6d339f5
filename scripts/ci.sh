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

placed=build/tpe/results/asap7/tpe/base/3_place.odb
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}

# Function: lock, design and bench
step function signoff run signoff/tpe.toml --only lock,design,bench --out build/ci/function

# Own checks on their bad cases
mkdir -p build/ci/cases
$PYTHON_EXE tests/cases/make_gds_layer_cases.py build/ci/cases
step gds_layers_bad expect_fail $PYTHON_EXE scripts/check_gds_layers.py build/ci/cases/gds_m8_shape.gds
step vt_share_bad expect_fail python3 scripts/check_vt_share.py tests/cases/vt_share_slvt_heavy.v
step xprop_bad expect_fail bash scripts/xprop_sim.sh tests/cases/xprop_unreset_ready.v build/ci/xprop-bad

# Flow through global placement, with its own checks
step place make place
step early signoff run signoff/tpe.toml --early $placed --out build/ci/early
step floorplan make check-floorplan
step supply env TPE_ODB=$placed openroad -no_init -no_splash -exit scripts/check_supply.tcl
TPE_ODB=$placed TPE_OUT=build/ci/cases/supply_cut.odb openroad -no_init -no_splash -exit tests/cases/make_supply_case.tcl > /dev/null 2>&1
step supply_bad expect_fail env TPE_ODB=build/ci/cases/supply_cut.odb openroad -no_init -no_splash -exit scripts/check_supply.tcl

echo "=== summary"
printf '%s\n' "${results[@]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
