#!/usr/bin/env bash
# Model checking runs

set -u
cd "$(dirname "$0")/.."

output=build/model
threads=${MODEL_THREADS:-4}
limit=300
passed=0
failed=0

mkdir -p "$output" || exit 1

# Check one model. The third argument is "pass" for a model that must hold,
# or a pattern of the error that a variant with a fix removed must report.
# Further arguments set constants of the model, as NAME=VALUE.
check() {
  local name=$1 source=$2 expect=$3
  shift 3
  local model=$output/$name.m
  local log=$output/$name.log
  local setting constant value status start elapsed message states

  echo "model: $name: generating from $source $*"
  if ! cp "$source" "$model"; then
    fail "$name" "cannot copy $source"
    return
  fi
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$model"; then
      fail "$name" "no constant $constant in $source"
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
  done

  if ! rumur --threads "$threads" --output "$output/$name.c" "$model" > "$output/$name.rumur.log" 2>&1; then
    fail "$name" "rumur failed, see $output/$name.rumur.log"
    return
  fi

  echo "model: $name: compiling"
  if ! cc -O2 -mcx16 -pthread -o "$output/$name" "$output/$name.c" > "$output/$name.cc.log" 2>&1; then
    fail "$name" "cc failed, see $output/$name.cc.log"
    return
  fi

  echo "model: $name: checking with $threads threads, at most $limit s"
  start=$(date +%s)
  timeout "$limit" "$output/$name" > "$log" 2>&1
  status=$?
  elapsed=$(( $(date +%s) - start ))
  if [ "$status" -eq 124 ]; then
    fail "$name" "ran past $limit s"
    return
  fi

  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  message=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[[:space:]]+/, ""); print; exit }' "$log")
  if [ -z "$states" ]; then
    fail "$name" "no state count in $log (exit $status)"
    return
  fi

  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "model: $name: PASS, $states states in $elapsed s"
      passed=$((passed + 1))
    else
      fail "$name" "${message:-exit $status}, after $states states"
    fi
  elif [ "$status" -ne 0 ] && echo "$message" | grep -Eq "$expect"; then
    echo "model: $name: PASS, found \"$message\" after $states states in $elapsed s"
    passed=$((passed + 1))
  else
    fail "$name" "expected an error matching \"$expect\", got \"${message:-exit $status}\""
  fi
}

fail() {
  echo "model: $1: FAIL, $2"
  failed=$((failed + 1))
}

# Models with every fix in place
check bank_pipeline model/bank_pipeline.m pass
check control model/control.m pass

# Bank pipeline with a fix removed, cycle by cycle without the drain rule
check bank_pipeline_valid_at_write model/bank_pipeline.m \
  "merge starts from the clear state|merge input is stale" \
  VALID_AT_M1=false DRAIN_CHECK=false
check bank_pipeline_tile_end_not_held model/bank_pipeline.m \
  "flush reads|merge input belongs to another tile" \
  HOLD_TILE_END=false DRAIN_CHECK=false
check bank_pipeline_short_drain model/bank_pipeline.m \
  "fails to drain" \
  DRAIN_LIMIT=23
check bank_pipeline_skip_misses_clear model/bank_pipeline.m \
  "unknown bank word|merge input belongs to another tile" \
  SKIP_SEES_CLEAR=false DRAIN_CHECK=false

# Control messages with a fix removed
check control_good_as_level model/control.m \
  "while the rail may be off" \
  GOOD_HANDSHAKE=false SETTLE_CHECK=false RESETS=false PMIC_DROPS=false
check control_safe_passes_request model/control.m \
  "does not settle" \
  SAFE_HOLDS_REQUEST_LOW=false PMIC_DROPS=false
check control_stale_apply_queued model/control.m \
  "queued after the reset" \
  DROP_STALE_APPLY=false SETTLE_CHECK=false
check control_hresetn_clears_handshake model/control.m \
  "set taken while it may change|APPLY lost|acknowledge" \
  HANDSHAKE_KEEPS_HRESETN=false SETTLE_CHECK=false
check control_ack_without_release model/control.m \
  "APPLY duplicated" \
  ACK_WAITS_FOR_RELEASE=false SETTLE_CHECK=false
check control_queued_tile_lost model/control.m \
  "does not settle" \
  LOST_ONLY_STARTED=false RESETS=false
check control_reset_drops_request model/control.m \
  "while the rail may be off|power good rises outside a power-up" \
  RESET_KEEPS_REQUEST=false SETTLE_CHECK=false

# Overflow count clear on its own: every fix, one fix removed, and any clock ratio
clear="CLEAR_HANDSHAKE=true APPLY_AND_POWER=false SETTLE_LIMIT=14"
check control_clear model/control.m pass $clear GCLK_FASTER=true
check control_clear_toggle_request model/control.m \
  "clear that no write asked for" \
  $clear GCLK_FASTER=true CLEAR_LEVEL_HANDSHAKE=false SETTLE_CHECK=false
check control_clear_without_echo model/control.m \
  "clear request ends before the core has cleared" \
  $clear GCLK_FASTER=true CLEAR_WAITS_FOR_ECHO=false SETTLE_CHECK=false
check control_clear_without_settle model/control.m \
  "lands after the count is shown" \
  $clear GCLK_FASTER=true CLEAR_SETTLE=0 SETTLE_CHECK=false
check control_clear_any_clock_ratio model/control.m \
  "lands after the count is shown|ends before the core has cleared" \
  $clear SETTLE_CHECK=false

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
