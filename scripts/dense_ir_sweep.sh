#!/usr/bin/env bash
# Sign-off's ir check of the smaller-outline derivative at each of the 32
# alignments of the chip's bump grid (scripts/dense_bumps.py), each on a
# configuration written under build/ from the committed one, with its own
# --out. Prints both rails' drop at every offset and the worst; a run that
# fails to give both figures fails the sweep.
#   scripts/dense_ir_sweep.sh [PARALLEL] [CORES]
set -uo pipefail

parallel=${1:-4}
cores=${2:-3}
config=signoff/imphal_cfi_dense.toml
def=build/imphal_cfi_dense/final.def
out=build/dense_ir
mkdir -p "$out"
[[ -f $def ]] || { echo "dense-ir-sweep: FAIL, no $def (make dense-build)"; exit 1; }

offsets=()
for y in 0 1 2 3; do
  for x in 0 1 2 3 4 5 6 7; do
    offsets+=("$x $y")
  done
done

def_sum=$(sha256sum "$def" | cut -d' ' -f1)

# An offset is run again unless its finished report read this DEF and its
# configuration is byte for byte the one written now
run_one() {
  local x=$1 y=$2 name="x$1_y$2"
  python3 scripts/dense_bumps.py "$def" "$config" "$out/$name.new.toml" "$x" "$y" > "$out/$name.bumps.log" 2>&1 || return 1
  if cmp -s "$out/$name.new.toml" "$out/$name.toml" && [[ -f $out/$name/report.json ]] &&
     python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); sys.exit(0 if r["inputs"].get(sys.argv[2]) == sys.argv[3] and "ir" in r["checks"] else 1)' \
       "$out/$name/report.json" "$def" "$def_sum"; then
    rm -f "$out/$name.new.toml"
    echo "$name: finished report of this DEF and configuration kept" > "$out/$name.log"
    return 0
  fi
  mv "$out/$name.new.toml" "$out/$name.toml"
  signoff run "$out/$name.toml" -j "$cores" --only ir --out "$out/$name" > "$out/$name.log" 2>&1
}

running=0
for offset in "${offsets[@]}"; do
  run_one $offset &
  running=$((running + 1))
  if [[ $running -ge $parallel ]]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

python3 - "$out" <<'EOF'
import json
import sys

out = sys.argv[1]
rows, failed = [], []
for y in range(4):
    for x in range(8):
        name = f"x{x}_y{y}"
        try:
            report = json.load(open(f"{out}/{name}/report.json"))
            items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
            vdd = float(items["drop/VDD"]["text"].split()[0])
            vss = float(items["drop/VSS"]["text"].split()[0])
            status = report["checks"]["ir"]["status"]
        except (OSError, KeyError, ValueError, IndexError) as error:
            failed.append(f"{name} ({type(error).__name__}: {error})")
            continue
        points = open(f"{out}/{name}.bumps.log").read().strip().split(": ", 1)[-1]
        rows.append((x, y, vdd, vss, status, points))
print(f"{'x_pitch':>7} {'y_pitch':>7} {'VDD_%':>7} {'VSS_%':>7} {'ir':>5}  sources")
for x, y, vdd, vss, status, points in rows:
    print(f"{x / 4:7.2f} {y / 4:7.2f} {vdd:7.3f} {vss:7.3f} {status:>5}  {points}")
if failed:
    print("dense-ir-sweep: FAIL, no drop figures from " + ", ".join(failed))
    sys.exit(1)
worst = max(rows, key=lambda row: max(row[2], row[3]))
print(f"dense-ir-sweep: worst offset {worst[0]}/4, {worst[1]}/4 pitch: VDD {worst[2]:.3f}%, VSS {worst[3]:.3f}% "
      f"(limit 3%); {sum(1 for row in rows if row[4] != 'pass')} of {len(rows)} offsets fail ir")
sys.exit(0 if all(row[4] == "pass" for row in rows) else 1)
EOF
