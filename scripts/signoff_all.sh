#!/usr/bin/env bash
# Full sign-off run
#
# Rebuilds the layout through GDS, runs signoff in full and, beside it,
# every project check, and writes one verdict line per item to
# build/verdicts.txt. Every item runs even when an earlier one fails.
# RELEASE=1 makes the sign-off item signoff's release run. RECORD=1 has it
# write the run's figures to runs/signoff.csv (signoff's --record), to be
# committed with the run's record; CI never sets it. The exit status is 1
# when any item failed.

set -uo pipefail

cd "$(dirname "$0")/.."
jobs=${JOBS:-4}
verdicts=build/verdicts.txt
mkdir -p build
: > "$verdicts"

run_item() {
  local name=$1
  shift
  echo "signoff-all: $name: $*"
  if "$@" > "build/verdict_$name.log" 2>&1; then
    echo "PASS $name" | tee -a "$verdicts"
  else
    echo "FAIL $name (log build/verdict_$name.log)" | tee -a "$verdicts"
  fi
}

# Build the layout
run_item layout make final

# Run signoff in full and keep its last line. With RELEASE=1 the run is the
# release run (signoff's release bars: nothing may be open).
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
  echo "signoff-all: release run"
fi
if [ "${RECORD:-0}" = 1 ]; then
  release+=(--record)
  echo "signoff-all: the run's figures go to runs/signoff.csv"
fi
run_item signoff signoff run signoff/wpq_channel.toml "${release[@]}" -j "$jobs" &
signoff_pid=$!

# Run the project checks beside sign-off. They read the layout and write
# only their own folders.
run_item rules make check-rules
run_item clock-report make clock-report
run_item clock-report-faults make clock-report-faults
run_item rules-faults make check-rules-faults
run_item vt make check-vt
run_item vt-faults make check-vt-faults
run_item eco-faults make check-eco-faults
run_item route-faults make check-route-faults
run_item floorplan make check-floorplan
run_item floorplan-faults make check-floorplan-faults
run_item four-state make four-state
run_item bench-faults make bench-faults
run_item scan-shift make scan-shift
run_item workload64 make workload64
run_item model make model
echo "signoff-all: the hand-off views name run ${HANDOFF_RUN:-unnamed} (HANDOFF_RUN)"
run_item handoff make handoff
run_item handoff-lef make check-handoff-lef
run_item handoff-lef-faults make check-handoff-lef-faults
run_item handoff-lib make check-handoff-lib
run_item handoff-lib-faults make check-handoff-lib-faults
run_item handoff-timing make check-handoff-timing
run_item handoff-timing-faults make check-handoff-timing-faults
run_item handoff-top-trial make handoff-top-trial
run_item handoff-top-trial-faults make handoff-top-trial-faults
run_item picture make layout-picture-routed

wait $signoff_pid
verdict=$(tail -n 1 build/verdict_signoff.log)
echo "signoff-all: signoff says: $verdict"

echo "signoff-all: verdicts"
cat "$verdicts"
echo "signoff-all: signoff verdict: $verdict"
! grep -q '^FAIL' "$verdicts"
