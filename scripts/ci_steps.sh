#!/usr/bin/env bash
# Runs make targets one after another and counts them, with the open items of signoff/pending
#   scripts/ci_steps.sh TARGET...
# Targets joined by + (a+b) run side by side, each with its own log.
set -uo pipefail

make_command=${MAKE:-make}
logs=build/ci
pending=signoff/pending
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs/summary.txt"

# Own checks are listed in signoff/pending under their target's name, without a colon
listed() {
  [[ -f $pending ]] && grep -qE "^$1([[:space:]]|$)" "$pending"
}

passed=0
failed=0
open=()
failures=()

# judge STEP STATUS SECONDS
judge() {
  local step=$1 status=$2 took=$3
  if [[ $status -eq 0 ]] && listed "$step"; then
    echo "=== $step passed in ${took} s, but signoff/pending still lists it: remove the row"
    failed=$((failed + 1))
    failures+=("$step (stale pending row)")
  elif [[ $status -eq 0 ]]; then
    echo "=== $step passed in ${took} s"
    passed=$((passed + 1))
  elif listed "$step"; then
    echo "=== $step failed in ${took} s, listed in signoff/pending"
    passed=$((passed + 1))
    open+=("$step")
  else
    echo "=== $step FAILED in ${took} s (exit $status); log in $logs/$step.log"
    failed=$((failed + 1))
    failures+=("$step")
  fi
}

for group in "$@"; do
  start=$SECONDS
  if [[ $group != *+* ]]; then
    echo "=== $group"
    $make_command --no-print-directory "$group" 2>&1 | tee "$logs/$group.log"
    judge "$group" "${PIPESTATUS[0]}" $((SECONDS - start))
    continue
  fi
  IFS=+ read -ra steps <<< "$group"
  pids=()
  for step in "${steps[@]}"; do
    echo "=== $step (side by side, log in $logs/$step.log)"
    (
      $make_command --no-print-directory "$step" > "$logs/$step.log" 2>&1
      status=$?
      echo $((SECONDS - start)) > "$logs/$step.time"
      exit $status
    ) &
    pids+=($!)
  done
  for index in "${!steps[@]}"; do
    step=${steps[$index]}
    wait "${pids[$index]}"
    status=$?
    tail -n 3 "$logs/$step.log"
    judge "$step" "$status" "$(cat "$logs/$step.time" 2>/dev/null || echo $((SECONDS - start)))"
  done
done

{
  [[ ${#open[@]} -gt 0 ]] && echo "open, as signoff/pending lists: ${open[*]}"
  [[ ${#failures[@]} -gt 0 ]] && echo "failed: ${failures[*]}"
  echo "$passed passed, $failed failed"
} | tee "$logs/summary.txt"

[[ $failed -eq 0 ]]
