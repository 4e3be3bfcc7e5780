#!/usr/bin/env bash
# Equivalence of two RTL trees at one level (TOP WORK_DIR "CLOCKS" "BLACKBOXES" GOLDEN_ROOT CANDIDATE_ROOT "FILES" ["MODELS"])
#
# eqcheck takes no word-level design as its candidate, and with registers
# paired it leaves the partition's multipliers undecided between RTL and a
# netlist. Each tree is therefore synthesized alike, each RTL is proved equal
# to its own netlist with registers free, and the two netlists are compared
# register by register. Only exit 0 of all three is a proof.
#
# A box is compared at its pins, so a clock gate added in front of a register
# file's clock pin reads as a difference. Both trees therefore take the same
# behavioural models of the register files (MODELS) in place of their
# Liberty, and each macro is synthesized as registers whose clock gates the
# pair proof takes as enables.
set -euo pipefail
top=$1
work=$2
clocks=$3
blackboxes=$4
golden_root=$(realpath "$5")
candidate_root=$(realpath "$6")
patterns=$7
read -ra models <<< "${8:-}"
threads=${EQUIVALENCE_THREADS:-4}
read -ra pattern_list <<< "$patterns"
export LC_ALL=C

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.json "$work"/*.log "$work"/*.yaml "$work/result.txt"
mkdir -p "$work/in/lib"

# Slow-corner cells of each flavour and the register files, unpacked
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in $VT_FLAVOURS; do
  for file in SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
      AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz; do
    zcat -f "$lib_dir/asap7sc7p5t_$file" > "$work/in/lib/${file%.gz}"
    libs+=("in/lib/${file%.gz}")
  done
done
model_sources=()
for model in "${models[@]}"; do
  if [[ ! -f $model ]]; then
    echo "equiv_rtl: no model $model"
    exit 4
  fi
  model_sources+=("$(realpath "$model")")
done
for cell in fakeregfile_128x64 fakeregfile_64x64; do
  if (( ${#model_sources[@]} )) && grep -qw "^module $cell" "${model_sources[@]}"; then
    continue
  fi
  cp "$lib_dir/$cell.lib" "$work/in/lib/$cell.lib"
  libs+=("in/lib/$cell.lib")
done
lib_flags=$(printf -- '--lib %s ' "${libs[@]}")
box_flags=()
for box in $blackboxes; do
  box_flags+=(--blackbox "$box")
done
cd "$work"

# Reference and netlist of each tree
# Both trees are synthesized with the same options, registers kept by name
# and polarity and every unit kept apart, so that a change in one unit
# leaves the other units' netlists alike.
for side in golden candidate; do
  root=${side}_root
  sources=()
  for pattern in "${pattern_list[@]}"; do
    matches=("${!root}"/$pattern)
    if [[ ! -f ${matches[0]} ]]; then
      echo "equiv_rtl: nothing matches $pattern in ${!root}"
      exit 4
    fi
    sources+=("${matches[@]}")
  done
  sources+=("${model_sources[@]}")
  printf '%s\n' "${sources[@]}" > in/${side}_files.txt

  gatesyn ref --top "$top" $lib_flags "${box_flags[@]}" --findings in/${side}_ref.findings -o in/${side}_ref.v "${sources[@]}" \
    > ${side}_ref.log 2>&1 || { tail -20 ${side}_ref.log; exit 4; }
  gatesyn --top "$top" $lib_flags "${box_flags[@]}" --goal area --effort 1 --registers keep --same-polarity \
    --hierarchical --mem-max-bits 16384 --threads "$threads" --stages in/${side}_stages -o in/${side}_net.v "${sources[@]}" \
    > ${side}_synth.log 2>&1 || { tail -20 ${side}_synth.log; exit 4; }
done

# Jobs
# With several clocks the glitch and crossing guards are off.
control_rule=on
if (( $(wc -w <<< "$clocks") > 1 )); then
  control_rule=off
fi
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
job() {
  local name=$1 golden=$2 candidate=$3 boxes=$4
  cat <<EOF
input_paths:
  - ['in/$golden.v', 'in/$boxes.v.boxes']
  - ['in/$candidate.v', 'in/$boxes.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
clock: [${clock_list%, }]
control_rule: $control_rule
threads: $threads
budget_wall_s: 3600
report_json: $name.json
log_file: $name.log
EOF
}

# Each RTL against its netlist, registers free
for side in golden candidate; do
  job $side ${side}_ref ${side}_net ${side}_ref > $side.yaml
  cat >> $side.yaml <<EOF
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/${side}_stages']
EOF
done

# The two netlists, register by register
job pair golden_net candidate_net golden_ref > pair.yaml
cat >> pair.yaml <<EOF
registers: paired
clock_gates: as_enables
EOF

status=0
for proof in golden candidate pair; do
  start=$(date +%s)
  proof_status=0
  eqcheck --config $proof.yaml > $proof.out 2>&1 || proof_status=$?
  seconds=$(( $(date +%s) - start ))
  echo "$proof $proof_status $seconds" >> result.txt
  echo "eqcheck $top $proof: exit $proof_status after $seconds s"
  grep -h "Verdict:" $proof.out | tail -1 || echo "no verdict in $proof.out"
  if (( status == 0 )); then
    status=$proof_status
  fi
done
exit $status
