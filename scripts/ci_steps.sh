#!/usr/bin/env bash
# Runs make targets one after another and counts them, with the open items of signoff/pending
#   scripts/ci_steps.sh TARGET...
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
for step in "$@"; do
  echo "=== $step"
  start=$SECONDS
  $make_command --no-print-directory "$step" 2>&1 | tee "$logs/$step.log"
  status=${PIPESTATUS[0]}
  took=$((SECONDS - start))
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
done

{
  [[ ${#open[@]} -gt 0 ]] && echo "open, as signoff/pending lists: ${open[*]}"
  [[ ${#failures[@]} -gt 0 ]] && echo "failed: ${failures[*]}"
  echo "$passed passed, $failed failed"
} | tee "$logs/summary.txt"

[[ $failed -eq 0 ]]
