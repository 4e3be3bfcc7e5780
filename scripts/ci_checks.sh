#!/usr/bin/env bash
# Landing checks, side by side within a budget of cores
set -uo pipefail
cd "$(dirname "$0")/.."

# The layout steps build both levels from this tree's sources. The frozen
# check's start (flow/frozen.mk) is make signoff's.

# Core budget
# CI_CORES sets it (all of the machine's by default). Each step's threads
# follow from it alone, so one value always gives the same commands. None of
# these counts changes a result: synthesis writes the same netlist at any
# thread count, and a sign-off run's -j only sets how many of its tool runs
# go side by side. The router keeps the eight threads of tools/tools.mk,
# because its placement depends on the count.
budget=${CI_CORES:-$(nproc)}
if [[ ! $budget =~ ^[1-9][0-9]*$ ]]; then
  echo "CI_CORES must be a whole number above 0, not '$budget'"
  exit 1
fi

# Shares
# An early run times each of four modes at three corners in a session of
# its own, on one core, so its -j divides 12: the twelve sessions end in one
# round at 12 cores, in two at 6 and in three at 4. Each early run gets a
# quarter of the budget. The router's repair keeps some five of its eight
# threads busy on an idle machine but only for part of a stage, so its steps
# count as four cores, or two on a budget under 12. Synthesis works on one
# thread most of the time and gets two. The mutant runs take what is left
# beside an early run and the router, or both early runs.
router=$(( budget >= 12 ? 4 : 2 ))
synthesis=2
small=$(( budget >= 8 ? 2 : 1 ))
early=1
for count in 12 6 4 3 2; do
  if (( count <= budget / 4 )); then
    early=$count
    break
  fi
done
wider=$(( router > early ? router : early ))
mutants=$(( budget - early - wider > 2 ? budget - early - wider : 2 ))

# Steps: name, cores, the steps it needs, command. The list is also the
# order of priority: the longest chain, the checks of a few seconds, then
# the long runs. Up to the top's placement the chain sets the pace, so its
# cores are held for it until then.
chain=(place-lse_partition views-handoff-lse_partition synth-chibaite_lse place-chibaite_lse)
reserve=$router
steps=(
  "place-lse_partition|$router||make place-lse_partition SYNTH_THREADS=$synthesis"
  "views-handoff-lse_partition|$router|place-lse_partition|make -j 3 views-handoff-lse_partition"
  "synth-chibaite_lse|$synthesis|views-handoff-lse_partition|make synth-chibaite_lse SYNTH_THREADS=$synthesis"
  "place-chibaite_lse|$router|synth-chibaite_lse|make place-chibaite_lse"
  "check-floorplan-chibaite_lse|1|place-chibaite_lse|make check-floorplan-chibaite_lse"
  "equiv-lse_partition|2|place-lse_partition|make equiv-lse_partition"
  "check-floorplan-lse_partition|1|place-lse_partition|make check-floorplan-lse_partition"
  "own-checks-selftest|2|place-lse_partition|make test-own-checks PARTITION_NETLIST=build/lse_partition/place.v"
  "check-floorplan-selftest|1||make test-check-floorplan"
  "early-chibaite_lse|$early|place-chibaite_lse|make early-chibaite_lse SIGNOFF_CORES=$early"
  "early-lse_partition|$early|place-lse_partition|make early-lse_partition SIGNOFF_CORES=$early"
  "mutants|$mutants||make mutants SIGNOFF_CORES=$mutants"
  "coverage|$small||make coverage SIGNOFF_CORES=$small"
  "coverage-lse_partition|$small||make coverage-lse_partition SIGNOFF_CORES=$small"
  "bench|$small||make bench SIGNOFF_CORES=$small"
  "bench-lse_partition|1||make bench-lse_partition SIGNOFF_CORES=1"
)

logs=build/ci
mkdir -p $logs
declare -A cores needs command state started ended pid_of
order=()
for step in "${steps[@]}"; do
  IFS='|' read -r name count needed line <<< "$step"
  order+=("$name")
  cores[$name]=$count
  needs[$name]=$needed
  command[$name]=$line
  state[$name]=waiting
done

start=$(date +%s)
clock() { echo $(( $(date +%s) - start )); }
free=$budget
running=0
passed=0
failed=0
failures=()

finish() {
  local name=$1 verdict=$2
  ended[$name]=$(clock)
  state[$name]=$verdict
  if [[ $verdict == passed ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# A step whose need failed cannot run, and fails.
fail_unrunnable() {
  local name need changed=1
  while (( changed )); do
    changed=0
    for name in "${order[@]}"; do
      [[ ${state[$name]} == waiting ]] || continue
      for need in ${needs[$name]//,/ }; do
        if [[ ${state[$need]} == failed ]]; then
          started[$name]=$(clock)
          finish "$name" failed
          echo "--- $name FAILED at $(clock) s: not run, since $need failed"
          changed=1
          break
        fi
      done
    done
  done
}

ready() {
  local need
  for need in ${needs[$1]//,/ }; do
    [[ ${state[$need]} == passed ]] || return 1
  done
}

# Cores held for the chain: its reserve less what its running step takes,
# while any step of it is left
held() {
  local name left=0 taken=0
  for name in "${chain[@]}"; do
    case ${state[$name]} in
      waiting) left=1 ;;
      running) left=1; taken=${cores[$name]} ;;
    esac
  done
  echo $(( left && reserve > taken ? reserve - taken : 0 ))
}

# Start steps in the order of the list while their cores are free. A ready
# step that does not fit holds back those after it, so that a wide step is
# not starved. A step wider than the budget runs alone.
launch() {
  local name room
  for name in "${order[@]}"; do
    [[ ${state[$name]} == waiting ]] && ready "$name" || continue
    room=$free
    [[ " ${chain[*]} " == *" $name "* ]] || room=$(( free - $(held) ))
    if (( cores[$name] > room && running > 0 )); then
      break
    fi
    echo "=== $name at $(clock) s (cores: ${cores[$name]}): ${command[$name]}"
    (
      TIMEFORMAT='%R %U %S'
      { time bash -c "${command[$name]}" > "$logs/$name.log" 2>&1 < /dev/null; } 2> "$logs/$name.time"
    ) &
    pid_of[$!]=$name
    started[$name]=$(clock)
    state[$name]=running
    free=$((free - cores[$name]))
    running=$((running + 1))
  done
}

launch
while (( running > 0 )); do
  wait -n -p pid
  status=$?
  name=${pid_of[$pid]}
  running=$((running - 1))
  free=$((free + cores[$name]))
  read -r wall user kernel < "$logs/$name.time" 2>/dev/null || user=0 kernel=0
  cpu=$(awk -v user="${user:-0}" -v kernel="${kernel:-0}" 'BEGIN { printf "%d", user + kernel }')
  if (( status == 0 )); then
    finish "$name" passed
    echo "--- $name passed in $(( ended[$name] - started[$name] )) s (cpu $cpu s), at $(clock) s"
  else
    finish "$name" failed
    echo "--- $name FAILED in $(( ended[$name] - started[$name] )) s (cpu $cpu s), at $(clock) s; last lines of $logs/$name.log:"
    tail -30 "$logs/$name.log"
  fi
  grep -h "^SIGNOFF " "$logs/$name.log" | tail -1
  fail_unrunnable
  launch
done

# Anything left waiting had a need that never ran
for name in "${order[@]}"; do
  if [[ ${state[$name]} == waiting ]]; then
    started[$name]=$(clock)
    finish "$name" failed
    echo "--- $name FAILED: not run"
  fi
done

# Summary, in the order of the list
echo
printf '%-30s %7s %7s %7s %6s  %s\n' step start end wall cores verdict
for name in "${order[@]}"; do
  printf '%-30s %7s %7s %7s %6s  %s\n' "$name" "${started[$name]}" "${ended[$name]}" \
    "$(( ended[$name] - started[$name] ))" "${cores[$name]}" "${state[$name]}"
done
echo "$(clock) s in all, on a budget of $budget cores"

if (( failed > 0 )); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
