#!/bin/bash
# ---------------------------------------------------------------------------
#  ci.sh             run every CI step and count the results
# ---------------------------------------------------------------------------
# usage: scripts/ci.sh GROUP...
# Each argument is a group of make targets, separated by spaces; the
# targets of a group run side by side, and the groups run in order, so
# that a group may use what the one before it built. A step that fails
# only on items listed in signoff/pending, as STEP-ITEM, counts as open,
# the way sign-off treats its own pending rows.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
open=""
failures=""
started=$(date +%s)
for group in "$@"; do
  declare -A pids=()
  for step in $group; do
    echo "=== make $step (started at $(( $(date +%s) - started )) s)"
    ( make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; echo $? > "build/ci/$step.rc" ) &
    pids[$step]=$!
  done
  for step in $group; do
    wait "${pids[$step]}"
    rc=$(cat "build/ci/$step.rc" 2>/dev/null || echo 1)
    log=build/ci/$step.log
    echo "=== make $step: exit $rc at $(( $(date +%s) - started )) s; log build/ci/$step.log, last lines:"
    tail -n 15 "$log"
    if [[ $rc -eq 0 ]]; then
      passed=$((passed + 1))
      continue
    fi
    items=$(grep -oP '^FAIL\s+\K\S+' "$log" | sort -u)
    unlisted=""
    for item in $items; do
      if ! grep -q "^$step-$item\s" signoff/pending 2>/dev/null; then
        unlisted="$unlisted $item"
      fi
    done
    if [[ -n $items && -z $unlisted ]]; then
      passed=$((passed + 1))
      open="$open $step($(echo $items | tr ' ' ','))"
    else
      failed=$((failed + 1))
      failures="$failures $step"
    fi
  done
  unset pids
  # make signoff stops after a group with a failed step: each step of
  # the next group names the ECO stage as its prerequisite and would run
  # it again, side by side in one folder.
  if [[ ${CI_STOP_ON_FAILURE:-0} == 1 && $failed -gt 0 ]]; then
    echo "ci: stopped after a failed group"
    break
  fi
done

if [[ -n $open ]]; then
  echo "open items listed in signoff/pending:$open"
fi
if [[ -n $failures ]]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - started )) s"
[[ $failed -eq 0 ]]
