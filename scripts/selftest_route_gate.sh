#!/usr/bin/env bash
# The route gate must pass an intact route and fail on each damaged item of a copy
#   scripts/selftest_route_gate.sh WORK NAME SUMMARY DEF [NAME SUMMARY DEF]...
set -uo pipefail

work=$1
shift
rm -rf "$work"
mkdir -p "$work"
failures=0

# gate CASE SUMMARY DEF [PENDING]: runs the gate into CASE.log and returns its status
gate() {
  local case=$1 summary=$2 def=$3 pending=${4:-/dev/null}
  python3 scripts/route_gate.py --revision "$name" --summary "$summary" --def "$def" --pending "$pending" \
    > "$work/$case.log" 2>&1
}

# expect CASE STATUS WANT TEXT [NAME]: WANT is pass or fail, the pattern TEXT must be
# in the log, and so must NAME as it stands
expect() {
  local case=$1 status=$2 want=$3 text=$4 fixed=${5:-}
  if [[ $want == fail && $status -ne 0 || $want == pass && $status -eq 0 ]] && grep -qE "$text" "$work/$case.log" \
     && grep -qF -- "$fixed" "$work/$case.log"; then
    echo "PASS selftest $case: $(grep -m1 -E "$text" "$work/$case.log")"
  else
    echo "FAIL selftest $case: exit $status, wanted $want with '$text' in $work/$case.log"
    sed 's/^/    /' "$work/$case.log"
    failures=$((failures + 1))
  fi
}

# damage CASE KEY VALUE: the summary with KEY set to VALUE, or without KEY when VALUE is empty
damage() {
  local case=$1 key=$2 value=$3
  if [[ -z $value ]]; then
    sed -E "/^$key[[:space:]]/d" "$work/$name.summary" > "$work/$case.summary"
  else
    sed -E "s/^($key[[:space:]]+).*/\1$value/" "$work/$name.summary" > "$work/$case.summary"
  fi
  if cmp -s "$work/$name.summary" "$work/$case.summary"; then
    echo "FAIL selftest $case: the damaged summary equals the intact one"
    failures=$((failures + 1))
  fi
}

while [[ $# -ge 3 ]]; do
  name=$1 summary=$2 def=$3
  shift 3
  echo "route gate selftest on $name ($summary, $def)"
  cp "$summary" "$work/$name.summary"

  # Intact copy
  gate "$name.intact" "$work/$name.summary" "$def"
  status=$?
  if grep -q '^FAIL' "$work/$name.intact.log"; then status=1; fi
  expect "$name.intact" $status pass " 5 passed, 0 open, 0 failed"

  # Summary items, one at a time
  for damaged in "wns_ps -1.0" "hold_wns_ps -1.0" "router_drc 1" "check_drc 1" "hold_wns_ps "; do
    read -r key value <<< "$damaged"
    case=$name.${key}_${value:-missing}
    damage "$case" "$key" "$value"
    gate "$case" "$work/$case.summary" "$def"
    expect "$case" $? fail "^FAIL $key: ${value:-no $key line}"
  done

  # One routed net stripped of its wiring
  net=$(python3 - "$def" "$work/$name.unrouted.def" <<'PYTHON'
import re
import sys

stripped = None
in_nets = False
skipping = False
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    header = ""
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if skipping:
            if line.rstrip().endswith(";"):
                target.write("      ;\n")
                skipping = False
            continue
        if in_nets and stripped is None and line.lstrip().startswith("- "):
            header = line
        elif (in_nets and stripped is None and line.lstrip().startswith("+ ROUTED")
              and len(re.findall(r"\(\s", header.split(" + ")[0])) >= 2):
            stripped = header.split()[1]
            skipping = not line.rstrip().endswith(";")
            if not skipping:
                target.write("      ;\n")
            continue
        target.write(line)
if stripped is None:
    sys.exit("no routed net with two or more pins in " + sys.argv[1])
print(stripped)
PYTHON
)
  if [[ -z $net ]]; then
    echo "FAIL selftest $name.unrouted: no net could be stripped of its wiring"
    failures=$((failures + 1))
  else
    gate "$name.unrouted" "$work/$name.summary" "$work/$name.unrouted.def"
    expect "$name.unrouted" $? fail "^FAIL unrouted_nets: 1 of " "($net)"
  fi
  rm -f "$work/$name.unrouted.def"

  # A missing DEF
  gate "$name.no_def" "$work/$name.summary" "$work/$name.absent.def"
  expect "$name.no_def" $? fail "^FAIL unrouted_nets: cannot read"

  # A listed item that fails is open, and a listed item that passes is a stale row
  printf 'route-gate %s hold_wns_ps -1.0 ps, damaged on purpose\n' "$name" > "$work/$name.open.pending"
  gate "$name.open" "$work/$name.hold_wns_ps_-1.0.summary" "$def" "$work/$name.open.pending"
  expect "$name.open" $? pass "^OPEN hold_wns_ps: -1.0 ps"
  printf 'route-gate %s check_drc 3 violations, fixed since\n' "$name" > "$work/$name.stale.pending"
  gate "$name.stale" "$work/$name.summary" "$def" "$work/$name.stale.pending"
  expect "$name.stale" $? fail "^FAIL check_drc: .*remove the row"
done

if [[ $# -ne 0 || -z ${name:-} ]]; then
  echo "FAIL selftest: no route to damage, or arguments that do not come in threes (NAME SUMMARY DEF)"
  failures=$((failures + 1))
fi

[[ $failures -eq 0 ]] && echo "PASS route-gate-selftest" || echo "FAIL route-gate-selftest: $failures of its cases failed"
[[ $failures -eq 0 ]]
