#!/usr/bin/env bash
# The floorplan check of a change order must fail once its egress group comes within 10 um of the corner
#   ECO_DEF, FLOORPLAN_DEF, TECH_LEF, CHECK_LEFS and WORK come from the environment
set -uo pipefail

rm -rf "$WORK"
mkdir -p "$WORK"
failures=0

check() {
  local lef_flags=()
  for lef in $CHECK_LEFS; do
    lef_flags+=(--lef "$lef")
  done
  openroad -python -no_splash -exit scripts/check_floorplan.py --def "$1" --change-order \
    --floorplan-def "$FLOORPLAN_DEF" --settings flow/settings.tcl --tech-lef "$TECH_LEF" "${lef_flags[@]}"
}

# Intact layout
check "$ECO_DEF" > "$WORK/intact.log" 2>&1
status=$?
if [[ $status -eq 0 ]] && grep -q "^PASS egress_span:.*at least 10 from the corner on a change order" "$WORK/intact.log"; then
  echo "PASS selftest intact: $(grep -m1 '^PASS egress_span' "$WORK/intact.log")"
else
  echo "FAIL selftest intact: exit $status, see $WORK/intact.log"
  grep "^FAIL" "$WORK/intact.log"
  failures=$((failures + 1))
fi

# Every egress pin moved east by the same amount, so that the group ends 5 um from the corner
python3 - "$ECO_DEF" "$WORK/shifted.def" <<'EOF'
import re
import sys

END_GAP_UM = 5.0

text = open(sys.argv[1]).read()
units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
die = re.search(r"^DIEAREA\s+([^;]*);", text, re.M).group(1)
die_xs = [int(x) for x, _ in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
die_east = max(die_xs)

start = text.index("\nPINS ")
end = text.index("\nEND PINS")
pin = re.compile(r"-\s+(out_(?:data|tag)\[\d+\]|out_last|out_valid|out_ready)\s+\+\s+NET\s[^;]*?;", re.S)
shape = re.compile(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+)\s+-?\d+\s*\)")
place = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*)(N|S|FN|FS)\s*;")


def extent(entry):
    found = place.search(entry)
    if not found:
        sys.exit("no placement with a north-south orientation in " + entry.split()[1])
    x = int(found.group(2))
    lows, highs = zip(*((int(low), int(high)) for low, high in shape.findall(entry)))
    if found.group(4) in ("N", "FS"):
        return x + min(lows), x + max(highs)
    return x - max(highs), x - min(lows)


entries = list(pin.finditer(text, start, end))
if len(entries) != 139:
    sys.exit(f"{len(entries)} egress pins in the PINS section, expected 139")
east = max(extent(entry.group(0))[1] for entry in entries)
shift = (die_east - east) - round(END_GAP_UM * units)
if shift <= 0:
    sys.exit(f"egress group already ends {(die_east - east) / units:.2f} um from the corner")


def moved(entry):
    return place.sub(lambda found: f"{found.group(1)}{int(found.group(2)) + shift}{found.group(3)}{found.group(4)} ;",
                     entry.group(0), count=1)


body = pin.sub(moved, text[start:end])
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
print(f"egress group moved {shift / units:.3f} um east, from {(die_east - east) / units:.2f} "
      f"to {(die_east - east - shift) / units:.2f} um from the corner")
EOF
if [[ $? -ne 0 ]]; then
  echo "FAIL selftest shifted: the damaged copy could not be made"
  exit 1
fi

# Shifted layout: egress_span is the one item that fails
check "$WORK/shifted.def" > "$WORK/shifted.log" 2>&1
status=$?
others=$(grep "^FAIL" "$WORK/shifted.log" | grep -v "^FAIL egress_span:")
if [[ $status -ne 0 ]] && grep -q "^FAIL egress_span:" "$WORK/shifted.log" && [[ -z $others ]]; then
  echo "PASS selftest shifted: $(grep -m1 '^FAIL egress_span' "$WORK/shifted.log")"
else
  echo "FAIL selftest shifted: exit $status, no lone 'FAIL egress_span' in $WORK/shifted.log"
  failures=$((failures + 1))
fi

[[ $failures -eq 0 ]]
