#!/bin/bash
# ============================================================================
# check_handoff.sh : hand-off views loaded by the tools that read them
# ============================================================================
# Usage: check_handoff.sh [--views DIR] [--platform DIR] [--out DIR] [--only lef|liberty|timing]
#                         [--lef FILE] [--lib FILE]... [--netlist FILE] [--spef FILE] [--sdc FILE]
# Views default to those that make handoff writes in DIR. A file option
# replaces that view (--lib both Liberty views, --spef both SPEF views).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$root/build/tpe/handoff
platform=$root/build/platform/asap7_7m
out=
only=all
lef= libs=() netlist= spef= sdc=

while [ $# -gt 0 ]; do
  case $1 in
    --views)    views=$2 ;;
    --platform) platform=$2 ;;
    --out)      out=$2 ;;
    --only)     only=$2 ;;
    --lef)      lef=$2 ;;
    --lib)      libs+=("$2") ;;
    --netlist)  netlist=$2 ;;
    --spef)     spef=$2 ;;
    --sdc)      sdc=$2 ;;
    *) echo "check_handoff.sh: unknown option $1" >&2; exit 1 ;;
  esac
  shift 2
done

case $only in
  all|lef|liberty|timing) ;;
  *) echo "check_handoff.sh: --only takes lef, liberty or timing" >&2; exit 1 ;;
esac

views=$(realpath -m "$views")
platform=$(realpath -m "$platform")
out=$(realpath -m "${out:-$views}")
lef=${lef:-$views/tpe.lef}
[ ${#libs[@]} -gt 0 ] || libs=("$views/tpe_slow.lib" "$views/tpe_fast.lib")
netlist=${netlist:-$views/tpe.v}
sdc=${sdc:-$views/tpe.sdc}
slow_spef=${spef:-$views/tpe_slow.spef}
fast_spef=${spef:-$views/tpe_fast.spef}
tech_lef=$platform/lef/asap7_tech_1x_201209.lef

logs=$out/check_handoff
summary=$out/check_handoff.txt
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/pins.txt
reasons=()
loads=()

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One tool session with its own log. Its first warning or error line, else its
# FAIL line, else a missing DONE line becomes the reason of a failure.
session() {
  local name=$1
  shift
  local log=$logs/$name.log
  echo "=== $name"
  env "$@" > "$log" 2>&1
  local status=$?
  local reason
  reason=$(grep -m1 -E '^\[(WARNING|ERROR)|^(Warning|Error)\b' "$log")
  [ -n "$reason" ] || reason=$(grep -m1 '^FAIL ' "$log" | sed 's/^FAIL //')
  if [ -z "$reason" ] && ! grep -q '^DONE ' "$log"; then
    reason="$name ended without its DONE line (exit $status)"
  fi
  if [ -z "$reason" ] && [ $status -ne 0 ]; then
    reason="$name exited with $status"
  fi
  while IFS= read -r line; do loads+=("$line"); done \
    < <(grep -E '^\[INFO ODB-0227\]|^LOAD ' "$log" | sed 's/^LOAD //')
  if [ -n "$reason" ]; then
    reasons+=("$reason")
    echo "FAIL $reason (log $log)"
    return 1
  fi
  echo "PASS $name"
}

required() {
  local file
  for file in "$@"; do
    [ -s "$file" ] && continue
    reasons+=("missing or empty $file")
    echo "FAIL missing or empty $file"
    return 1
  done
}

sizes=()
for file in "$views"/tpe.gds "$lef" "${libs[@]}" "$netlist" "$slow_spef" "$fast_spef" "$sdc"; do
  [ -e "$file" ] && sizes+=("$(printf '%-42s %12d' "$(basename "$file")" "$(stat -Lc %s "$file")")")
done

# ----------------------------------------------------------------------------
# LEF in OpenROAD
# ----------------------------------------------------------------------------

pins=$logs/pins.txt
if [ "$only" != timing ] && required "$tech_lef" "$lef"; then
  session lef TPE_TECH_LEF="$tech_lef" TPE_LEF="$lef" TPE_PINS="$pins" \
    timeout 600 openroad -no_init -no_splash -exit -threads 1 "$root/scripts/check_handoff_lef.tcl"
fi

# ----------------------------------------------------------------------------
# Liberty in OpenSTA
# ----------------------------------------------------------------------------

if [ "$only" = all ] || [ "$only" = liberty ]; then
  for lib in "${libs[@]}"; do
    required "$lib" "$pins" || continue
    session "liberty_$(basename "$lib" .lib)" TPE_LIB="$lib" TPE_PINS="$pins" \
      timeout 600 sta -no_init -no_splash -exit "$root/scripts/check_handoff_sta.tcl"
  done
fi

# ----------------------------------------------------------------------------
# Netlist, SPEF and SDC in OpenSTA, one session a corner
# ----------------------------------------------------------------------------

# The corner lists are the flow's own, evaluated from its configuration with
# the platform given here.
corner_libs() {
  printf 'include $(DESIGN_CONFIG)\ninclude $(PLATFORM_DIR)/config.mk\nlist:\n\t@echo $(%s_LIB_FILES)\n' "$1" |
    env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -s --no-print-directory -f - list \
      DESIGN_CONFIG="$root/flow/config.mk" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" PLATFORM_DIR="$platform"
}

declare -A slack
if [ "$only" = all ] || [ "$only" = timing ]; then
  for corner in SS FF; do
    if [ $corner = SS ]; then list=SLOW; corner_spef=$slow_spef; else list=FAST; corner_spef=$fast_spef; fi
    required "$netlist" "$corner_spef" "$sdc" || continue
    corner_files=$(corner_libs $list)
    if [ -z "$corner_files" ]; then
      reasons+=("no ${list}_LIB_FILES from flow/config.mk")
      continue
    fi
    # shellcheck disable=SC2086
    required $corner_files || continue
    session "timing_$corner" TPE_CORNER=$corner TPE_LIBS="$corner_files" TPE_NETLIST="$netlist" \
      TPE_SPEF="$corner_spef" TPE_SDC="$sdc" \
      timeout 1800 sta -no_init -no_splash -threads 4 -exit "$root/scripts/check_handoff_sta.tcl"
    while read -r _ _ check value; do
      slack[$corner.$check]=$value
    done < <(grep "^SLACK $corner " "$logs/timing_$corner.log")
  done
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

signoff_figure() {
  [ -f "$root/runs/signoff.csv" ] || { echo none; return; }
  awk -F, -v name="$1" '$1 == "tpe" && $2 == name { printf "%.3f", $3 * 1000; found = 1 }
                        END { if (!found) printf "none" }' "$root/runs/signoff.csv"
}

{
  echo "Hand-off views of tpe, read by OpenROAD $(openroad -version 2>/dev/null | xargs) and OpenSTA $(sta -version 2>/dev/null)"
  echo "Views in $views, checked: $only"
  echo "Technology $tech_lef"
  echo
  echo "File sizes (bytes)"
  printf '  %s\n' "${sizes[@]}"
  echo
  echo "Load lines"
  printf '  %s\n' "${loads[@]}"
  if [ "$only" = all ] || [ "$only" = timing ]; then
    echo
    echo "Worst slack (ps) beside the recorded sign-off figures. They are not judged"
    echo "here, because sign-off judges timing."
    printf '  %-8s %-6s %12s %12s\n' corner check hand-off sign-off
    printf '  %-8s %-6s %12s %12s\n' SS setup "${slack[SS.setup]:-none}" "$(signoff_figure setup_slack_ns)"
    printf '  %-8s %-6s %12s %12s\n' FF hold "${slack[FF.hold]:-none}" "$(signoff_figure hold_slack_ns)"
    printf '  %-8s %-6s %12s %12s\n' SS hold "${slack[SS.hold]:-none}" ""
    printf '  %-8s %-6s %12s %12s\n' FF setup "${slack[FF.setup]:-none}" ""
    if cmp -s "$slow_spef" "$fast_spef"; then
      echo "Both corners read the same SPEF, since the kit has one extraction rule set."
    fi
  fi
  echo
  if [ ${#reasons[@]} -gt 0 ]; then
    printf 'FAIL %s\n' "${reasons[@]}"
  fi
} > "$summary"

if [ ${#reasons[@]} -gt 0 ]; then
  verdict="handoff views: FAIL ${reasons[0]}"
else
  verdict="handoff views: PASS"
fi
echo "$verdict" >> "$summary"
cat "$summary"
[ ${#reasons[@]} -eq 0 ]
