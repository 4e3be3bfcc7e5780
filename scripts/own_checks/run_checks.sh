#!/usr/bin/env bash
# Runs each own check's make target and prints one verdict line for it
set -uo pipefail
out=$1
shift
mkdir -p "$out"

failed=()
for target in "$@"; do
  log=$out/$target.log
  ${MAKE:-make} --no-print-directory "$target" > "$log" 2>&1
  code=$?
  last=$(grep -v -e '^make' -e '^\s*$' "$log" | tail -1)
  detail=${last#PASS }
  detail=${detail#FAIL }

  # A check passes only when it exits 0 and says so on its last line.
  if (( code == 0 )) && [[ $last == *PASS* ]]; then
    echo "PASS $target ($detail)"
  else
    echo "FAIL $target (${detail:-no output}; log $log)"
    failed+=("$target")
  fi
done

if (( ${#failed[@]} )); then
  echo "own checks: $(( $# - ${#failed[@]} )) passed, ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "own checks: all $# passed"
