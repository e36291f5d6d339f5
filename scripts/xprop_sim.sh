#!/bin/bash
# ============================================================================
# xprop_sim.sh : four-state Icarus run of a tpe netlist after reset
# ============================================================================
# Usage: xprop_sim.sh NETLIST.v [OUT_DIR]
set -euo pipefail

netlist=$1
out=${2:-build/xprop}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

[ -f "$netlist" ] || { echo "FAIL xprop: no netlist $netlist"; exit 1; }
command -v iverilog >/dev/null || { echo "FAIL xprop: iverilog not found"; exit 1; }

# Cell models for every threshold flavour, from the kit's RVT models
for flavour in L SL R; do
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file" > "$out/$(basename "$file" .v)_$flavour.v"
  done
done
# Primitives once, in the R copy only; timing checks are not needed at zero delay
for flavour in L SL; do
  perl -0pi -e 's/\nprimitive .*?endprimitive//gs' "$out"/asap7sc7p5t_*_$flavour.v
done
perl -0pi -e 's/\n\s*specify.*?endspecify//gs' "$out"/asap7sc7p5t_*.v

iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb \
  tb/xprop_tb.sv tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
  "$out"/asap7sc7p5t_*.v "$netlist" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FAIL xprop: compile"; exit 1; }

timeout 600 vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1 || true
tail -5 "$out/sim.log"
grep -q "^XPROP PASS" "$out/sim.log" || { echo "FAIL xprop: see $out/sim.log"; exit 1; }
echo "PASS xprop: no control output unknown after reset"
