#!/usr/bin/env bash
# Scan shift check on the placed or routed netlist
#
# Usage: scripts/scan_shift_check.sh [--cut-chain N | --cut-enable N]
#          [--simulator icarus|verilator] [NETLIST | DATABASE.odb]
# NETLIST defaults to the routed netlist of the flow. A database is written out
# as a netlist first. --cut-chain N ties the scan input of the middle flop of
# chain N low in a copy of the netlist, and --cut-enable N its scan enable,
# which the chain trace cannot see. Either run must end in SCAN-SHIFT FAIL.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$root/build/flow/results/asap7/wpq_channel/eco/6_final.v
cut_chain=""
cut_pin=SI
simulator=icarus
margin=64
threads=${SCAN_THREADS:-4}

fail() {
  echo "scan-shift: $1"
  echo "SCAN-SHIFT FAIL"
  exit 1
}
trap 'echo "scan-shift: stopped by an error at line $LINENO"; echo "SCAN-SHIFT FAIL"' ERR

while [ $# -gt 0 ]; do
  case "$1" in
    --cut-chain) cut_chain=${2:-}; cut_pin=SI; shift 2 || fail "--cut-chain needs a chain number" ;;
    --cut-enable) cut_chain=${2:-}; cut_pin=SE; shift 2 || fail "--cut-enable needs a chain number" ;;
    --simulator) simulator=${2:-}; shift 2 || fail "--simulator needs a name" ;;
    -*) echo "scan-shift: unknown option $1" >&2; exit 2 ;;
    *) netlist=$1; shift ;;
  esac
done
[[ -z "$cut_chain" || "$cut_chain" =~ ^([0-9]|1[0-6])$ ]] || fail "a cut takes a chain from 0 to 16"

# Find the tools, the kit and the netlist
tools="yosys python3 timeout"
case "$simulator" in
  icarus) tools="$tools iverilog vvp" ;;
  verilator) tools="$tools verilator make" ;;
  *) fail "unknown simulator $simulator" ;;
esac
for tool in $tools; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$liberty_dir" ] || fail "missing $liberty_dir"
[ -f "$netlist" ] || fail "missing netlist $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
for file in scripts/scan_chains.py scripts/scan_shift_tb.sv tb/fakeregfile_64x64.sv; do
  [ -f "$root/$file" ] || fail "missing $file"
done

run_name=$(basename "$netlist")
run_name=${run_name%.v}
run_name=${run_name%.odb}_$simulator
if [ -n "$cut_chain" ] && [ "$cut_pin" = SI ]; then
  run_name=${run_name}_cut_$cut_chain
elif [ -n "$cut_chain" ]; then
  run_name=${run_name}_cut_enable_$cut_chain
fi
work=$root/build/scan/$run_name
rm -rf "$work"
mkdir -p "$work"
cd "$root"
start=$SECONDS
echo "scan-shift: netlist $netlist"

# Write out a database
if [[ "$netlist" == *.odb ]]; then
  command -v openroad >/dev/null || fail "openroad not found"
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/database.v" > "$work/write_netlist.tcl"
  openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "OpenROAD could not write a netlist from $netlist, see $work/write_netlist.log"
  [ -s "$work/database.v" ] || fail "OpenROAD wrote no netlist from $netlist"
  netlist=$work/database.v
  echo "scan-shift: wrote $netlist"
fi

# Tie one scan pin low in a copy
if [ -n "$cut_chain" ]; then
  python3 scripts/scan_chains.py cut "$netlist" "$cut_chain" "$work/netlist.v" --pin "$cut_pin" || fail "could not cut chain $cut_chain"
  netlist=$work/netlist.v
fi

# Trace every chain from scan_in to scan_out
python3 scripts/scan_chains.py walk "$netlist" "$work/chains.json" || fail "could not trace the chains"

# Model the cells from the kit's typical Liberty. The clock gates have their
# own models, because Yosys reads no state table. Tap and filler cells get an
# empty module.
python3 scripts/scan_chains.py cells "$netlist" > "$work/cells.txt" || fail "could not list the cells"
own_models=()
: > "$work/physical.v"
: > "$work/liberty_cells.txt"
while read -r cell; do
  if [ -f "scripts/$cell.sv" ]; then
    own_models+=("scripts/$cell.sv")
  elif [[ "$cell" =~ ^(TAPCELL|FILLER|DECAP) ]]; then
    echo "module $cell; endmodule" >> "$work/physical.v"
  elif [ "$cell" != fakeregfile_64x64 ]; then
    echo "$cell" >> "$work/liberty_cells.txt"
  fi
done < "$work/cells.txt"
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for threshold in LVT SLVT RVT; do
    library=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib* 2>/dev/null | head -1 || true)
    [ -n "$library" ] || fail "no typical Liberty for $group $threshold in $liberty_dir"
    libraries+=("$library")
  done
done
echo "scan-shift: modelling $(wc -l < "$work/liberty_cells.txt") cell types from ${#libraries[@]} Liberty files, ${#own_models[@]} clock gates from scripts/"
{
  for library in "${libraries[@]}"; do
    echo "read_liberty -ignore_miss_func $library"
  done
  echo "select -none"
  while read -r cell; do
    echo "select -add $cell"
  done < "$work/liberty_cells.txt"
  echo "opt_clean -purge"
  echo "write_verilog -noattr -selected $work/cells.v"
} > "$work/cells.ys"
yosys -q -l "$work/cells.log" -s "$work/cells.ys" > /dev/null 2>&1 || fail "Yosys could not model the cells, see $work/cells.log"
missing=$(comm -23 <(sort "$work/liberty_cells.txt") <(sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' "$work/cells.v" | sort))
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# Shift long enough to flush the longest chain in each domain
read -r core_cycles csr_cycles < <(python3 -c '
import json, sys
chains = json.load(open(sys.argv[1]))["chains"]
margin = int(sys.argv[2])
print(max(c["length"] for c in chains[:16]) + 2 * margin, chains[16]["length"] + 2 * margin)
' "$work/chains.json" "$margin")
[ -n "${csr_cycles:-}" ] || fail "could not size the shift"
sources=(scripts/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/physical.v" "${own_models[@]}" tb/fakeregfile_64x64.sv)
plusargs=(+trace="$work/trace.txt" +core_cycles="$core_cycles" +csr_cycles="$csr_cycles" +seed=1)

# Compile and run
compile_start=$SECONDS
case "$simulator" in
  icarus)
    echo "scan-shift: compiling with $(iverilog -V 2>/dev/null | head -1)"
    iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" "${sources[@]}" > "$work/compile.log" 2>&1 \
      || { head -40 "$work/compile.log"; fail "Icarus could not compile the netlist"; }
    command=(vvp -n "$work/scan_shift.vvp" "${plusargs[@]}")
    ;;
  verilator)
    echo "scan-shift: compiling with $(verilator --version)"
    verilator --binary -j "$threads" --top-module scan_shift_tb -Mdir "$work/obj" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
      -CFLAGS -O1 "${sources[@]}" > "$work/compile.log" 2>&1 \
      || { tail -40 "$work/compile.log"; fail "Verilator could not compile the netlist"; }
    command=("$work/obj/Vscan_shift_tb" "${plusargs[@]}")
    ;;
esac
echo "scan-shift: compiled in $((SECONDS - compile_start)) s"

run_start=$SECONDS
set +e
timeout 1800 "${command[@]}" 2>&1 | tee "$work/run.log" | grep --line-buffered -E "^scan-shift:"
statuses=("${PIPESTATUS[@]}")
set -e
status=${statuses[0]}
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || { tail -20 "$work/run.log"; fail "simulation ended with status $status"; }
grep -q "shift done" "$work/run.log" || fail "the simulation did not finish the shift"
echo "scan-shift: simulated in $((SECONDS - run_start)) s"

# Compare each scan_out with its scan_in delayed by the chain length
set +e
python3 scripts/scan_chains.py judge "$work/chains.json" "$work/trace.txt" --margin "$margin" > "$work/verdict.txt" 2>&1
judged=$?
set -e
cat "$work/verdict.txt"
echo "scan-shift: finished in $((SECONDS - start)) s"
if [ "$judged" -ne 0 ]; then
  echo "SCAN-SHIFT FAIL"
  exit 1
fi
echo "SCAN-SHIFT PASS"
