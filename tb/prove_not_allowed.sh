#!/bin/bash
# ============================================================================
# prove_not_allowed.sh : equivalence of the matcher's insert-or-check term
# ============================================================================
#
# usage: tb/prove_not_allowed.sh [SCRATCH]   (from the checkout root)
#
# The same proof on the term stuck at 0 must fail, or the check fails.

set -u
ROOT=$(pwd)
SCRATCH=${1:-$(mktemp -d "${TMPDIR:-/tmp}/prove_not_allowed.XXXXXX")}
TERM_TEXT='(is_insert | is_check) \& ~allowed'
STATUS=0

command -v yosys > /dev/null || { echo "FAIL yosys not found"; exit 1; }
for file in rtl/tpe_pkg.sv rtl/tpe_clock_gate.sv rtl/matcher.sv; do
  [ -f "$ROOT/$file" ] || { echo "FAIL $file not found"; exit 1; }
done
mkdir -p "$SCRATCH"
cp "$ROOT/rtl/tpe_pkg.sv" "$ROOT/rtl/tpe_clock_gate.sv" "$ROOT/rtl/matcher.sv" "$SCRATCH/"
cd "$SCRATCH"

if [ "$(grep -c "$TERM_TEXT" matcher.sv)" != 1 ]; then
  echo "FAIL the term is not found exactly once in rtl/matcher.sv"
  exit 1
fi

# Kit clock gate as a black box, the same cell in both copies
cat > icg_box.v << 'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF

# The mutated wire itself differs, so it is left out of the matching
echo not_allowed > blacklist.txt

# prove NAME VALUE: the term stuck at VALUE, proof log NAME.log
prove() {
  sed -e 's/^module matcher$/module matcher_mutant/' \
      -e "s/$TERM_TEXT/1'b$2 \\& ~allowed/" matcher.sv > "$1.sv"
  cat > "$1.ys" << EOF
read_verilog -lib icg_box.v
read_slang tpe_pkg.sv tpe_clock_gate.sv matcher.sv $1.sv --top matcher --top matcher_mutant
proc
opt_clean
rename matcher gold
rename matcher_mutant gate
equiv_make -blacklist blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_status -assert
EOF
  TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$1.log" "$1.ys" > /dev/null 2>&1
}

# Sign-off mutant: every output and register proved equal
if prove stuck_high 1 && grep -q "0 are unproven" stuck_high.log; then
  echo "PASS term stuck at 1: $(grep -o '[0-9]* are proven and 0 are unproven' stuck_high.log) ($SCRATCH/stuck_high.log)"
else
  echo "FAIL term stuck at 1: not proved equal ($SCRATCH/stuck_high.log)"
  STATUS=1
fi

# Control: a mutant that does change the events must not be proved
if prove stuck_low 0; then
  echo "FAIL term stuck at 0: proved equal, so the proof shows nothing ($SCRATCH/stuck_low.log)"
  STATUS=1
elif grep -q "unproven \$equiv cells" stuck_low.log; then
  echo "PASS term stuck at 0: not proved, $(grep -o '[0-9]* are proven and [0-9]* are unproven' stuck_low.log) ($SCRATCH/stuck_low.log)"
else
  echo "FAIL term stuck at 0: the proof did not run ($SCRATCH/stuck_low.log)"
  STATUS=1
fi

exit $STATUS
