#!/usr/bin/env bash
# Registers whose next state a new netlist changes (TOP WORK_DIR BASE_ROUTED BASE_SYNTH NEW_SYNTH RTL_FILES..)
#
# The base's routed netlist is first proved equal to the base's synthesized
# one, and that one is then compared with the new synthesized netlist, whose
# differing points name the registers. The routed netlist is not compared
# with the new one directly: eqcheck then pairs registers by behaviour, and
# the five changed registers broke that pairing for 3,862 points downstream.
# The register names go to stdout, one a line. Any other outcome fails.
set -euo pipefail
top=$1
work=$2
base_routed=$(realpath "$3")
base_synth=$(realpath "$4")
new_synth=$(realpath "$5")
shift 5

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

# The partition's ports, as a black box, from the RTL
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done
cd "$work"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --blackbox lse_partition --remove-port scan_out \
  -o in/ref.v "${sources[@]}" > ref.log 2>&1 || { tail -20 ref.log >&2; exit 4; }

# Netlists without the scan outputs, which the comparison holds in functional mode
for pair in "base_routed:$base_routed" "base_synth:$base_synth" "new_synth:$new_synth"; do
  python3 - "${pair#*:}" "in/${pair%%:*}.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r",(\s*)scan_out(\s*)([,)])", lambda m: m.group(3) if m.group(3) == ")" else ",", text, count=1)
if not ports:
    text, ports = re.subn(r"\n\s*scan_out,", "", text, count=1)
text, declarations = re.subn(r"\boutput\s*\[63:0\]\s*scan_out;", "wire [63:0] scan_out;", text, count=1)
if not ports or not declarations:
    sys.exit(f"eco_diff: no scan_out port in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
EOF
done

lib_list=$(printf "'%s', " "${libs[@]}")
job() {
  cat <<EOF
input_paths:
  - ['in/$1.v', 'in/ref.v.boxes']
  - ['in/$2.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk', 'tck']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: 4
budget_wall_s: 1800
report_json: $3.json
log_file: $3.log
EOF
}

# The base's routed netlist equals its synthesized one
job base_synth base_routed base > base.yaml
status=0
eqcheck --config base.yaml > base.out 2>&1 || status=$?
if (( status != 0 )); then
  echo "eco_diff: the base's routed netlist is not proved equal to its synthesized one (exit $status)" >&2
  tail -5 base.out >&2
  exit 1
fi

# The new netlist against the base's synthesized one. On a loaded machine
# the diagnosis left 381 points undecided once, and decided them all when
# run again, so a run with undecided points is repeated once; a second one
# fails.
job new_synth base_synth change > change.yaml
for attempt in 1 2; do
  status=0
  eqcheck --config change.yaml > change.out 2>&1 || status=$?
  if (( status != 1 )); then
    echo "eco_diff: the comparison of the new netlist ended with exit $status, not with a difference" >&2
    tail -5 change.out >&2
    exit 1
  fi
  undecided=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['diagnosis'].get('undecided') or 0)" change.json)
  if (( undecided == 0 )); then
    break
  fi
  echo "eco_diff: attempt $attempt left $undecided points undecided" >&2
  cp change.json change_attempt$attempt.json
done
python3 - change.json <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
diagnosis = report["diagnosis"]
if diagnosis.get("undecided") or diagnosis["failing_found"] != len(diagnosis["failing"]):
    sys.exit(f"eco_diff: {diagnosis['failing_found']} differing points, {len(diagnosis['failing'])} listed, "
             f"{diagnosis.get('undecided')} undecided")
names = sorted(point["golden"] for point in diagnosis["failing"])
if not all(name.endswith(":data") for name in names):
    sys.exit(f"eco_diff: differing points other than register inputs: {names}")
print("\n".join(name[:-len(":data")] for name in names))
EOF
