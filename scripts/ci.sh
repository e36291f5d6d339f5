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

# Read with an extraction, every driven net must have its parasitics
step clock_tree_spef_bad expect_failure "FAIL parasitics FF" \
  env TPE_ODB=$placed TPE_SPEF=tests/cases/check_clock_tree/one_net.spef TPE_CORNER=FF \
  openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_tree.tcl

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

# Fixed outline against a netlist that no longer fits it
outline_bad() {
  local work=build/ci/outline-$1
  mkdir -p $work/results/asap7/tpe/base
  cp $flow_results/1_synth.odb $flow_results/1_synth.sdc $work/results/asap7/tpe/base/
  make --no-print-directory -f $FLOW_HOME/Makefile FLOW_HOME=$FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
    WORK_HOME=$PWD/$work NUM_CORES=1 TPE_CORE_WIDTH=$1 \
    "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*" do-2_1_floorplan
}
step outline_wide_bad expect_failure "is outside 50 to 56%: the fixed outline no longer fits the netlist" outline_bad 300.024
step outline_off_grid_bad expect_failure "is not a multiple of 0.054 um" outline_bad 229.2

# Hand-off check on small views, since CI builds no hand-off views. It reads
# the derived platform, which the flow above has built.
handoff_cases=tests/cases/check_handoff
check_handoff() {
  local name=$1
  shift
  bash scripts/check_handoff.sh --views $handoff_cases --out build/ci/handoff-$name "$@"
}
step handoff_small check_handoff small --lib $handoff_cases/tpe.lib --spef $handoff_cases/tpe.spef
step handoff_lef_m8_bad expect_failure "undefined layer (M8)" \
  check_handoff lef-m8 --only lef --lef $handoff_cases/tpe_m8.lef
step handoff_lef_pad_bad expect_failure "tpe uses Pad above M7" \
  check_handoff lef-pad --only lef --lef $handoff_cases/tpe_pad.lef
step handoff_lef_core_bad expect_failure "tpe is CLASS CORE, not BLOCK" \
  check_handoff lef-core --only lef --lef $handoff_cases/tpe_core.lef
step handoff_lef_supply_bad expect_failure "no VDD pin of USE POWER" \
  check_handoff lef-supply --only lef --lef $handoff_cases/tpe_no_supply.lef
step handoff_lib_syntax_bad expect_failure "tpe_syntax.lib line 75, syntax error" \
  check_handoff lib-syntax --only liberty --lib $handoff_cases/tpe_syntax.lib
step handoff_lib_cell_bad expect_failure "no cell tpe in tpe_no_cell.lib" \
  check_handoff lib-cell --only liberty --lib $handoff_cases/tpe_no_cell.lib
step handoff_lib_pins_bad expect_failure "LEF signal pins not in tpe_pins.lib (ev_tvalid)" \
  check_handoff lib-pins --only liberty --lib $handoff_cases/tpe_pins.lib
step handoff_link_bad expect_failure "module AND2x9_ASAP7_75t_R not found" \
  check_handoff link --only timing --netlist $handoff_cases/tpe_link.v --spef $handoff_cases/tpe.spef
step handoff_spef_bad expect_failure "drivers on nets without parasitics (join/Y)" \
  check_handoff spef --only timing --spef $handoff_cases/tpe_unannotated.spef
step handoff_sdc_bad expect_failure "set_output_delay requires two positional arguments" \
  check_handoff sdc --only timing --spef $handoff_cases/tpe.spef --sdc $handoff_cases/tpe_error.sdc

step function function_verdict

echo "=== summary"
printf '%s\n' "${results[@]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
