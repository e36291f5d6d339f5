#!/bin/bash
# ============================================================================
# tree_trial.sh : build the clock tree alone on a placed database and time it
# ============================================================================
# Usage: scripts/tree_trial.sh OUT_DIR ["more builder arguments"]
# Run from the repository root once build/ holds placement repair
# (3_place.odb). Uses the committed flow/cts_prepare.tcl (with its leaf
# cluster settings), flow/cts_finish.tcl (cut before its repair) and the
# builder settings of flow/backend.mk, adds the given arguments, writes
# OUT_DIR/tree.odb and runs scripts/check_clock_tree.tcl on it at SS and FF
# (OUT_DIR/SS.txt, FF.txt).
# An aid for trials of the tree; the tree stage itself is `make cts`.
set -euo pipefail
out=$(realpath -m "$1")
args=${2:-}
root=$(pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
[ -f build/tpe/results/asap7/tpe/base/3_place.odb ] || { echo "tree_trial: no placed database in build/" >&2; exit 1; }
mkdir -p "$out"
line=$(grep -n '^# Repair' flow/cts_finish.tcl | cut -d: -f1)
[ -n "$line" ] || { echo "tree_trial: no repair section in flow/cts_finish.tcl" >&2; exit 1; }
head -n $((line - 2)) flow/cts_finish.tcl > "$out/cts_finish_no_repair.tcl"
rtl="$root/rtl/tpe_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/tpe_pkg.sv$' | sort | tr '\n' ' ')"
TPE_CTS_ARGS="$args" TPE_FINISH="$out/cts_finish_no_repair.tcl" TPE_OUT_ODB="$out/tree.odb" TPE_ROOT="$root" \
  make --no-print-directory -f "$flow_home/Makefile" FLOW_HOME="$flow_home" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$root/build/tpe" VERILOG_FILES="$rtl" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*" NUM_CORES=2 \
  run RUN_SCRIPT="$root/scripts/tree_trial.tcl" RUN_LOG_NAME_STEM="tree_trial_$(basename "$out")" > "$out/tree.log" 2>&1
status=0
for corner in SS FF; do
  TPE_ODB="$out/tree.odb" TPE_CORNER=$corner openroad -no_init -no_splash -exit -threads 1 \
    scripts/check_clock_tree.tcl > "$out/$corner.txt" 2>&1 || status=1
  grep -h "core_clk" "$out/$corner.txt"
done
exit $status
