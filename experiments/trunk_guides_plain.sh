#!/bin/bash
# experiments/trunk_guides_plain.sh TREE_ODB: see trunk_guides_plain.tcl
set -euo pipefail
cd "$(dirname "$0")/.."
out=$PWD/build/experiments
mkdir -p "$out"
TREE_ODB=$(realpath "$1") make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
    DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$out/flow NUM_CORES=2 \
    RUN_SCRIPT=$PWD/experiments/trunk_guides_plain.tcl RUN_LOG_NAME_STEM=trunk_guides_plain run > "$out/trunk_guides_plain.log" 2>&1
grep '^trunk_guides' "$out/trunk_guides_plain.log"
