#!/bin/bash
# Hold slack by endpoint at the fast corner of a database
#
#   experiments/hold_estimate.sh NAME ODB [SPEF]
#
# Without SPEF the wires are estimated as in the hold stage. Writes
# build/experiments/hold_NAME.tsv (endpoint, startpoint and slack,
# in ps).
set -euo pipefail
cd "$(dirname "$0")/.."
name=$1
odb=$(realpath "$2")
spef=${3:+$(realpath "$3")}
out=$PWD/build/experiments
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=$out/hold_$name/results/asap7/wpq_channel/base
mkdir -p "$results"
ln -sfn "$odb" "$results/hold_input.odb"
ln -sfn "${odb%.odb}.sdc" "$results/hold_input.sdc"
HOLD_SPEF=$spef HOLD_OUT=$out/hold_$name.tsv make --no-print-directory -C "$FLOW_HOME" \
    DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$out/hold_$name NUM_CORES=2 \
    RUN_SCRIPT=${HOLD_SCRIPT:-$PWD/experiments/hold_estimate.tcl} RUN_LOG_NAME_STEM=hold_$name run > "$out/hold_$name.log" 2>&1
wc -l "$out/hold_$name.tsv"
