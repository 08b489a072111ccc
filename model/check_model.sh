#!/usr/bin/env bash
# Model check runner
set -u

model_file=$1
work_dir=$2
expect=$3
constant=${4:-}
threads=${MODEL_THREADS:-2}
limit_seconds=${MODEL_SECONDS:-300}

name=$(basename "$model_file" .m)
if [ -n "$constant" ]; then
  name="${name}_${constant,,}"
fi
mkdir -p "$work_dir"
source_file="$work_dir/$name.m"
log_file="$work_dir/$name.log"

# Flip one decision to its alternative
if [ -n "$constant" ]; then
  sed -e "s/^  $constant: true;/  $constant: false;/" \
      -e "s/^  $constant: 2;/  $constant: 1;/" "$model_file" > "$source_file"
  if cmp -s "$model_file" "$source_file"; then
    echo "model $name: FAIL, constant $constant not found"
    exit 1
  fi
else
  cp "$model_file" "$source_file"
fi

# Generate and compile the checker
echo "model $name: generating checker"
if ! rumur --threads "$threads" --deadlock-detection stuck \
     --output "$work_dir/$name.c" "$source_file" > "$log_file" 2>&1; then
  echo "model $name: FAIL, rumur error (see $log_file)"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread >> "$log_file" 2>&1; then
  echo "model $name: FAIL, compile error (see $log_file)"
  exit 1
fi

# Run it under the time limit
echo "model $name: checking, limit ${limit_seconds} s"
start_time=$(date +%s)
timeout "$limit_seconds" "$work_dir/$name" > "$log_file" 2>&1
status=$?
elapsed=$(( $(date +%s) - start_time ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log_file" | tail -1)
if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, over ${limit_seconds} s"
  exit 1
fi

# Report against the expectation
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log_file"; then
    echo "model $name: PASS, $states, $elapsed s"
    exit 0
  fi
  echo "model $name: FAIL, exit $status (see $log_file)"
  grep -m1 -A1 'error trace for the error' "$log_file" | tail -1
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q 'error trace for the error' "$log_file"; then
  reason=$(grep -m1 -A2 'error trace for the error' "$log_file" | tail -1 | sed 's/^[[:space:]]*//')
  echo "model $name: PASS, alternative fails as expected ($reason), $elapsed s"
  exit 0
fi
echo "model $name: FAIL, alternative was not caught, exit $status (see $log_file)"
exit 1
