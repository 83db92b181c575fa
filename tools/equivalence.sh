#!/usr/bin/env bash
# Equivalence of a flow netlist against the RTL with eqcheck
#   tools/equivalence.sh NETLIST WORK_DIR
# RTL_FILES, EQUIV_LIBS and, if present, SYNTH_STAGES come from the environment.
set -euo pipefail

netlist=$1
work=$2
top=${DESIGN:-imphal_cfi}
wall=${EQUIV_WALL_S:-1800}
threads=${EQUIV_THREADS:-4}

for file in "$netlist" $RTL_FILES $EQUIV_LIBS; do
  if [[ ! -f $file ]]; then
    echo "FAIL equivalence: missing input $file"
    exit 1
  fi
done

# eqcheck refuses paths through links and inputs beside its job, so it runs in
# the resolved folder with every input one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low
lib_flags=()
for lib in $EQUIV_LIBS; do
  lib_flags+=(--lib "$(realpath "$lib")")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

# Netlist copy with scan_out turned into an internal wire
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("no module header in " + source)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port and port != "scan_out"]
if len(kept) != len(ports) - 1:
    sys.exit("scan_out is not a port of " + source)
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+\[15:0\]\s+scan_out\s*;)", r"wire\1", text)
if count != 1:
    sys.exit("no output declaration of scan_out in " + source)
open(target, "w").write(text)
EOF

hints=""
if [[ -n ${SYNTH_STAGES:-} && -d $SYNTH_STAGES ]]; then
  cp -r "$SYNTH_STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)

# Job. With two clocks the pulse guards cannot run (control_rule off), so
# glitches and the clock crossings are left to the sign-off crossing check.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
budget_wall_s: $wall
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [[ $status -eq 0 ]]; then
  echo "PASS equivalence: $netlist equals the RTL"
else
  echo "FAIL equivalence: exit $status on $netlist (0 equal, 1 different, 2 no answer, 3 to 5 refused or not run)"
fi
exit $status
