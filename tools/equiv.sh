#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL (TOP WORK_DIR NETLIST HINTS_DIR "CLOCKS" RTL_FILES...)
# The script exits as eqcheck does, so only 0 is a proof.
set -euo pipefail
top=$1
work=$2
netlist=$3
hints=$4
clocks=$5
shift 5

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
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
for cell in fakeregfile_128x64 fakeregfile_64x64; do
  cp "$lib_dir/$cell.lib" "$work/in/lib/$cell.lib"
  libs+=("in/lib/$cell.lib")
done

# Reference from the RTL, without the scan outputs, and the netlist
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done
cp "$netlist" "$work/in/net.v"
cp -r "$(realpath "$hints")" "$work/in/stages"
cd "$work"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1 || { tail -20 ref.log; exit 4; }

# Job
# Registers are paired by name and every clock is listed. With several clocks
# the glitch and crossing guards are off, and scan is held in functional mode.
control_rule=on
if (( $(wc -w <<< "$clocks") > 1 )); then
  control_rule=off
fi
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck $top: exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
tail -5 run.log
exit $status
