#!/bin/bash
# Supply drop model of a placed database with its grid or a variant grid
#
#   scripts/ir_model.sh NAME PLACED_ODB [PDN_TCL]
#
# Writes build/ir_model/ir_NAME.* and prints the worst drop at the SRAMs and
# at the standard cells. Runs in the flow's environment (ORFS at FLOW_HOME).
set -euo pipefail
cd "$(dirname "$0")/.."
name=$1
odb=$(realpath "$2")
pdn=${3:+$(realpath "$3")}
out=$PWD/build/ir_model
mkdir -p "$out"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=$out/flow/results/asap7/wpq_channel/base
mkdir -p "$results"
ln -sfn "$odb" "$results/ir_input.odb"
ln -sfn "${odb%.odb}.sdc" "$results/ir_input.sdc"
IR_PDN=$pdn IR_OUT=$out/ir_$name make --no-print-directory -C "$FLOW_HOME" \
    DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$out/flow NUM_CORES=2 \
    RUN_SCRIPT=$PWD/scripts/ir_model.tcl RUN_LOG_NAME_STEM=ir_$name run > "$out/ir_$name.log" 2>&1
python3 - "$out/ir_$name.voltage.csv" "$name" <<'PY'
import csv, sys
rows = list(csv.DictReader(open(sys.argv[1])))
if not rows:
    sys.exit("ir_model: no voltages in " + sys.argv[1])
for label, keep in (("SRAMs", lambda r: "regfile" in r["Instance"]), ("cells", lambda r: "regfile" not in r["Instance"])):
    worst = min((r for r in rows if keep(r)), key=lambda r: float(r["Voltage"]))
    drop = 0.7 - float(worst["Voltage"])
    print(f"ir_model {sys.argv[2]}: worst at the {label}: {worst['Instance']} at ({worst['X location']}, {worst['Y location']}) um, {drop * 1000:.2f} mV, {drop / 0.7 * 100:.2f}%")
PY
