#!/usr/bin/env bash
# Each own check must turn a passing item into a failing one on a damaged copy of its input
set -uo pipefail

work=$CHECKS/selftest
rm -rf "$work"
mkdir -p "$work"
failures=0

# judge NAME TEXT: TEXT must be absent from the log of the intact input and present in that of the damaged one
judge() {
  local name=$1 text=$2
  if grep -q "$text" "$work/$name.intact.log"; then
    echo "FAIL selftest $name: the intact input already fails ('$text'), so the damage proves nothing"
    failures=$((failures + 1))
  elif [[ ${statuses[$name]} -ne 0 ]] && grep -q "$text" "$work/$name.damaged.log"; then
    echo "PASS selftest $name: $(grep -m1 "$text" "$work/$name.damaged.log")"
  else
    echo "FAIL selftest $name: exit ${statuses[$name]}, no '$text' in $work/$name.damaged.log"
    failures=$((failures + 1))
  fi
}
declare -A statuses

# SLVT: every standard cell turned into its SLVT twin
sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' "$LAST_NETLIST" > "$work/all_slvt.v"
python3 scripts/slvt_share.py "$LAST_NETLIST" > "$work/slvt_share.intact.log" 2>&1
python3 scripts/slvt_share.py "$work/all_slvt.v" > "$work/slvt_share.damaged.log" 2>&1
statuses[slvt_share]=$?
judge slvt_share "FAIL slvt_share"

# Floorplan: the first SRAM turned by 90 degrees and two north pins swapped
python3 - "$LAST_DEF" "$work/damaged.def" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
macro = re.search(r"(-\s+\S+\s+fakeram\S*\s[^;]*?\(\s*-?\d+\s+-?\d+\s*\)\s*)(N|S|FN|FS)(\s*;)", text)
if not macro:
    sys.exit("no placed SRAM in " + sys.argv[1])
text = text[:macro.start(2)] + "W" + text[macro.end(2):]
pins = {}
for name in ("in_data[0]", "in_data[1]"):
    entry = re.search(r"-\s+" + re.escape(name) + r"\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      text, re.S)
    if not entry:
        sys.exit("no placed pin " + name)
    pins[name] = entry
first, second = pins["in_data[0]"], pins["in_data[1]"]
for start, end, value in sorted([(first.start(1), first.end(1), second.group(1)),
                                 (second.start(1), second.end(1), first.group(1))], reverse=True):
    text = text[:start] + value + text[end:]
open(sys.argv[2], "w").write(text)
EOF
floorplan_check() {
  local lef_flags=()
  for lef in $CHECK_LEFS; do
    lef_flags+=(--lef "$lef")
  done
  openroad -python -no_splash -exit scripts/check_floorplan.py --def "$1" --floorplan-def "$FLOORPLAN_DEF" \
    --settings flow/settings.tcl --tech-lef "$TECH_LEF" "${lef_flags[@]}"
}
floorplan_check "$LAST_DEF" > "$work/floorplan.intact.log" 2>&1
floorplan_check "$work/damaged.def" > "$work/floorplan.damaged.log" 2>&1
statuses[floorplan]=$?
for name in macro_orientation pin_order; do
  cp "$work/floorplan.intact.log" "$work/$name.intact.log"
  cp "$work/floorplan.damaged.log" "$work/$name.damaged.log"
  statuses[$name]=${statuses[floorplan]}
  judge $name "FAIL $name"
done

[[ $failures -eq 0 ]]
