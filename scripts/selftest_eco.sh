#!/usr/bin/env bash
# The change order's own check must fail on damaged copies of its inputs
#   ECO_SDC, ECO_PORTS, BASE_DEF, ECO_DEF, ECO_CHECK_ARGS, ECO_SKIP and WORK come from the environment
set -uo pipefail

rm -rf "$WORK"
mkdir -p "$WORK"
failures=0

# ECO_PORTS holds one table per corner, ss first
check() {
  local sdc=$1 ports=$2 eco_def=$3
  eval python3 scripts/check_eco.py --sdc "$sdc" --ports $ports --base-def "$BASE_DEF" --eco-def "$eco_def" \
    "$ECO_CHECK_ARGS" --skip "'$ECO_SKIP'"
}
read -r ss_ports other_ports <<< "$ECO_PORTS"

# judge NAME TEXT: the intact inputs pass, the damaged ones fail with TEXT
judge() {
  local name=$1 text=$2 status=$3
  if [[ $status -ne 0 ]] && grep -q "$text" "$WORK/$name.log"; then
    echo "PASS selftest $name: $(grep -m1 "$text" "$WORK/$name.log" | sed 's/^ *//')"
  else
    echo "FAIL selftest $name: exit $status, no '$text' in $WORK/$name.log"
    failures=$((failures + 1))
  fi
}

check "$ECO_SDC" "$ECO_PORTS" "$ECO_DEF" > "$WORK/intact.log" 2>&1
if [[ $? -ne 0 ]]; then
  echo "FAIL selftest: the intact inputs already fail, see $WORK/intact.log"
  exit 1
fi

# Ingress budget back at the base revision's 360 ps on one port
sed 's/^set_input_delay {\*}$core_edge -max 450 $ingress_in$/&\nset_input_delay {*}$core_edge -max 360 [get_ports {in_data[5]}]/' \
  "$ECO_SDC" > "$WORK/ingress.sdc"
check "$WORK/ingress.sdc" "$ECO_PORTS" "$ECO_DEF" > "$WORK/ingress_budget.log" 2>&1
judge ingress_budget "in_data\[5\]: input delay -max 360, 450 ps" $?

# Egress budget left out
grep -v -e '-max 495' "$ECO_SDC" > "$WORK/egress.sdc"
check "$WORK/egress.sdc" "$ECO_PORTS" "$ECO_DEF" > "$WORK/egress_budget.log" 2>&1
judge egress_budget "out_data\[0\]: no output delay -max" $?

# One egress port missing setup by a picosecond at the slow corner
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "out_data[0]" && $3 == "ss" { $4 = "-1.0" } { print }' \
  "$ss_ports" > "$WORK/ports.tsv"
check "$ECO_SDC" "$WORK/ports.tsv $other_ports" "$ECO_DEF" > "$WORK/port_slack.log" 2>&1
judge port_slack "out_data\[0\]: setup slack -1.0 ps at ss" $?

# Every 40th standard cell moved by one site, 2.5% of them
python3 - "$ECO_DEF" "$WORK/moved.def" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
count = 0


def shift(found):
    global count
    if re.match(r"(TAPCELL|FILLER|DECAP|fake)", found.group(2)):
        return found.group(0)
    count += 1
    if count % 40:
        return found.group(0)
    return f"{found.group(1)}( {int(found.group(3)) + 54} {found.group(4)} )"


body = re.sub(r"(-\s+\S+\s+(\S+)[^;]*?\+\s+PLACED\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)", shift, text[start:end])
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
EOF
check "$ECO_SDC" "$ECO_PORTS" "$WORK/moved.def" > "$WORK/touched.log" 2>&1
judge touched "FAIL eco_check" $?
grep -q "cells touched, 2\.5" "$WORK/touched.log" || { echo "FAIL selftest touched: no share of 2.5% reported"; failures=$((failures + 1)); }

# The fast corner's table left out
check "$ECO_SDC" "$ss_ports" "$ECO_DEF" > "$WORK/corner.log" 2>&1
judge corner "in_data\[0\]: no ff row" $?

# out_tag[3] one track short of the others
python3 - "$ECO_DEF" "$WORK/pin.def" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"(- out_tag\[3\] .*?\+ FIXED \( )(\d+)", lambda found: found.group(1) + str(int(found.group(2)) - 48),
                      text, count=1, flags=re.S)
assert count == 1
open(sys.argv[2], "w").write(text)
EOF
check "$ECO_SDC" "$ECO_PORTS" "$WORK/pin.def" > "$WORK/pin.log" 2>&1
judge pin "out_tag\[3\]: moved" $?

# One SRAM moved by a site
python3 - "$ECO_DEF" "$WORK/sram.def" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"(fakeram7_64x28 \+ FIXED \( )(\d+)", lambda found: found.group(1) + str(int(found.group(2)) + 54),
                      text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)
EOF
check "$ECO_SDC" "$ECO_PORTS" "$WORK/sram.def" > "$WORK/sram.log" 2>&1
judge sram "SRAM moved" $?

[[ $failures -eq 0 ]]
