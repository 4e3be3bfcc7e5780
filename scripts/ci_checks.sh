#!/usr/bin/env bash
# Landing checks: each step runs even when an earlier one failed, and the
# last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  "bench:make bench"
  "bench-lse_partition:make bench-lse_partition"
  "mutants:make mutants"
  "coverage:make coverage"
  "coverage-lse_partition:make coverage-lse_partition"
  "place-lse_partition:make place-lse_partition"
  "equiv-lse_partition:make equiv-lse_partition"
  "check-floorplan-lse_partition:make check-floorplan-lse_partition"
  "check-floorplan-selftest:make test-check-floorplan"
  "own-checks-selftest:make test-own-checks"
  "early-lse_partition:make early-lse_partition"
  "synth-chibaite_lse:make synth-chibaite_lse"
  "place-chibaite_lse:make place-chibaite_lse"
  "check-floorplan-chibaite_lse:make check-floorplan-chibaite_lse"
  "early-chibaite_lse:make early-chibaite_lse"
)

passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  start=$(date +%s)
  echo "=== $name: $command"
  if $command > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$name.log:"
    tail -30 build/ci/$name.log
  fi
  grep -h "^SIGNOFF " build/ci/$name.log | tail -1
done

if (( failed > 0 )); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
