#!/usr/bin/env bash
# Four-state power-on check
#
# Usage: scripts/four_state_check.sh [--drop-reset]
# --drop-reset runs the same check on a copy of the RTL in which the
# acknowledge flop of the register-port crossing has lost its reset. That run
# must end in FOUR-STATE FAIL.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
drop_reset=0

for argument in "$@"; do
  case "$argument" in
    --drop-reset) drop_reset=1 ;;
    *) echo "four-state: unknown option $argument" >&2; exit 2 ;;
  esac
done

fail() {
  echo "four-state: $1"
  echo "FOUR-STATE FAIL"
  exit 1
}

# Find the tools and the kit's clock-gate model
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_models" ] || fail "missing $cell_models"

# Collect the RTL named in design.json
cd "$root"
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl_files[@]}" -gt 0 ] || fail "design.json names no RTL"
for file in "${rtl_files[@]}" tb/fakeregfile_64x64.sv scripts/four_state_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

work=$(mktemp -d "${TMPDIR:-/tmp}/four_state.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Remove one reset from a copy of the RTL
if [ "$drop_reset" -eq 1 ]; then
  target=rtl/wpq_csr_cdc.sv
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"
  sed -i '0,/ack_level <= 1.b0;/{//d}' "$work/$target"
  if cmp -s "$target" "$work/$target"; then
    fail "could not remove the reset of ack_level in $target"
  fi
  echo "four-state: checking a copy of the RTL without the reset of ack_level in $target"
  for index in "${!rtl_files[@]}"; do
    rtl_files[$index]="$work/${rtl_files[$index]}"
  done
fi

# Compile with Icarus
echo "four-state: compiling ${#rtl_files[@]} RTL files with $(iverilog -V 2>/dev/null | head -1)"
if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
    scripts/four_state_tb.sv "${rtl_files[@]}" tb/fakeregfile_64x64.sv "$cell_models" \
    > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -40
  fail "Icarus could not compile the design"
fi

# List what Icarus only approximates
notes=$(grep -c "sorry" "$work/compile.log" || true)
if [ "$notes" -gt 0 ]; then
  echo "four-state: Icarus reported $notes unsupported constructs, by kind:"
  grep "sorry" "$work/compile.log" | sed -E 's/^[^ ]+: sorry: //; s/\(.*//' | sort | uniq -c | awk '{ count = $1; $1 = ""; printf "  %d x%s\n", count, $0 }'
fi

# Run from power-up with every flop unknown
echo "four-state: simulating"
status=0
timeout 300 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E "^four-state:" "$work/run.log" || true
if [ "$status" -eq 124 ]; then
  fail "simulation timed out"
fi
if [ "$status" -ne 0 ]; then
  tail -20 "$work/run.log"
  fail "simulation ended with status $status"
fi

verdict=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$work/run.log" | tail -1 || true)
[ -n "$verdict" ] || fail "the simulation printed no verdict"
echo "$verdict"
[ "$verdict" = "FOUR-STATE PASS" ]
