#!/usr/bin/env bash
# The floorplan check must fail once a spare flop joins a chain or gets a clock
#   SPARE_DEF, FLOORPLAN_DEF, TECH_LEF, CHECK_LEFS and WORK come from the environment
set -uo pipefail

rm -rf "$WORK"
mkdir -p "$WORK"
failures=0

check() {
  local lef_flags=()
  for lef in $CHECK_LEFS; do
    lef_flags+=(--lef "$lef")
  done
  openroad -python -no_splash -exit scripts/check_floorplan.py --def "$1" --floorplan-def "$FLOORPLAN_DEF" \
    --settings flow/settings.tcl --tech-lef "$TECH_LEF" "${lef_flags[@]}"
}

# Intact layout: every item passes and at least one spare cluster is seen
check "$SPARE_DEF" > "$WORK/intact.log" 2>&1
status=$?
if [[ $status -eq 0 ]] && grep -q "^PASS spare_flops: [1-9][0-9]* spare cells in [1-9]" "$WORK/intact.log"; then
  echo "PASS selftest intact: $(grep -m1 '^PASS spare_flops' "$WORK/intact.log")"
else
  echo "FAIL selftest intact: exit $status, see $WORK/intact.log"
  grep "^FAIL" "$WORK/intact.log"
  failures=$((failures + 1))
fi

# Damaged copies, made from the DEF text. "chain" takes the first spare flop
# off its tie net and puts it into a chain just ahead of a flop's scan input.
# "clock" moves the same spare flop's clock pin onto a leaf net of the tree.
damage() {
  python3 - "$SPARE_DEF" "$1" "$2" <<'EOF'
import re
import sys

source, kind, target = sys.argv[1:]
text = open(source).read()

components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
spare = next((name for name, master in masters.items()
              if re.match(r"spare_c\d+_flop$", name) and master.startswith("SDF")), None)
if spare is None:
    sys.exit("no spare flop in " + source)

header = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
end = text.index("\nEND NETS")
nets = list(re.finditer(r"^\s*-\s+(\S+)\s(.*?);", text[header.end():end], re.M | re.S))


def pins(entry):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.group(2).split("+")[0])


def pin_pattern(inst, pin):
    return re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + pin + r"\s*\)")


def regular_flop(inst):
    return masters.get(inst, "").startswith("SDF") and not inst.startswith("spare_")


def find_net(test, what):
    for entry in nets:
        if test(pins(entry)):
            return entry
    sys.exit(f"no net with {what} in {source}")


tie = find_net(lambda found: (spare, "SI") in found and (spare, "CLK") in found, f"{spare} SI and CLK")
edits = []
if kind == "chain":
    link = find_net(lambda found: sum(pin == "SI" and regular_flop(inst) for inst, pin in found) == 1
                    and not any(inst.startswith("spare_") for inst, _ in found), "one scan input")
    follower = next(inst for inst, pin in pins(link) if pin == "SI" and regular_flop(inst))
    edits.append((tie, pin_pattern(spare, "SI"), ""))
    edits.append((link, pin_pattern(follower, "SI"), f"( {spare} SI )"))
    added = f"\n    - spare_selftest_link ( {spare} QN ) ( {follower} SI ) + USE SIGNAL ;"
    print(f"{spare} put on the chain net {link.group(1)} ahead of {follower}")
elif kind == "clock":
    leaf = find_net(lambda found: any(pin == "CLK" and regular_flop(inst) for inst, pin in found), "a flop's CLK")
    edits.append((tie, pin_pattern(spare, "CLK"), ""))
    edits.append((leaf, re.compile(r"^"), f"( {spare} CLK ) "))
    added = ""
    print(f"{spare} clock moved from {tie.group(1)} to {leaf.group(1)}")
else:
    sys.exit("unknown damage " + kind)

# Edits go from the end of the file backwards, so earlier offsets hold
body = text[header.end():end]
for entry, pattern, replacement in sorted(edits, key=lambda edit: edit[0].start(2), reverse=True):
    start = entry.start(2)
    changed, count = pattern.subn(replacement, body[start:entry.end(2)], count=1)
    if count != 1:
        sys.exit(f"could not edit net {entry.group(1)}")
    body = body[:start] + changed + body[entry.end(2):]
count = int(header.group(1)) + (1 if added else 0)
with open(target, "w") as handle:
    handle.write(text[:header.start()] + f"NETS {count} ;" + body + added + text[end:])
EOF
}

# judge NAME TEXT: the damaged copy must fail spare_flops for the reason TEXT
judge() {
  local name=$1 text=$2
  if ! damage "$name" "$WORK/$name.def" > "$WORK/$name.damage.log" 2>&1; then
    echo "FAIL selftest $name: the damaged copy could not be made ($(tail -1 "$WORK/$name.damage.log"))"
    failures=$((failures + 1))
    return
  fi
  check "$WORK/$name.def" > "$WORK/$name.log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] && grep -q "^FAIL spare_flops: .*$text" "$WORK/$name.log"; then
    echo "PASS selftest $name: $(cat "$WORK/$name.damage.log")"
    echo "  $(grep -m1 '^FAIL spare_flops' "$WORK/$name.log")"
  else
    echo "FAIL selftest $name: exit $status, no 'FAIL spare_flops' with '$text' in $WORK/$name.log"
    failures=$((failures + 1))
  fi
  rm -f "$WORK/$name.def"
}

judge chain "1 of them on a chain"
judge clock "1 with a clock other than a tie-low net"

[[ $failures -eq 0 ]]
