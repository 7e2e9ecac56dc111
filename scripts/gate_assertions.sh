#!/bin/bash
# ============================================================================
# gate_assertions.sh : bench runs with the clock-gate assertions bound
# ============================================================================

set -euo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
project=$(dirname "$scripts")
root=$project
design=""
work=""
seed=1
threads=4
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --root) root=$(cd "$2" && pwd); shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "gate_assertions: unknown argument $1" >&2; exit 2 ;;
  esac
done
design=${design:-$root/design.json}
work=$(mkdir -p "${work:-$project/build/gate_assertions}" && cd "${work:-$project/build/gate_assertions}" && pwd)
simulator=${SIMULATE:-$project/tools/simulate}
simulator=$(realpath -m "$simulator")
checks=$project/tests/clock_gates/gate_assertions.sv

if [ ! -x "$simulator" ]; then
  echo "gate_assertions: FAIL, no simulator hook at $simulator" >&2
  exit 1
fi
for file in "$design" "$checks"; do
  if [ ! -f "$file" ]; then
    echo "gate_assertions: FAIL, missing $file" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# File list and runs
# ----------------------------------------------------------------------------
# The RTL is read under the root, so that a changed copy can be checked. The
# bench, the macro models and the assertions always come from the project.
cells=$(python3 "$scripts/clock_switch_sim.py" --cell-library --work "$work")
rm -f "$work"/*.log "$work/runs.txt"
top=$(python3 - "$design" "$root" "$project" "$work" <<'PYTHON'
import json, sys
from pathlib import Path

design, root, project, work = json.load(open(sys.argv[1])), Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
bench = design["bench"]
names = ["workload", "reset_random", "mode_switch", "resets"]

files = [project / "sim" / f"{macro}.sv" for macro in design["macros"]]
files += [root / name for name in design["files"]]
files += [project / name for name in bench["files"]]
missing = [str(path) for path in files if not path.is_file()]
if missing:
    sys.exit(f"gate_assertions: FAIL, missing {', '.join(missing)}")
lines = [f"+incdir+{(project / name).resolve()}" for name in bench.get("inc", [])]
lines += [str(path.resolve()) for path in files]
(work / "files.f").write_text("".join(f"{line}\n" for line in lines))

runs = {}
for entry in bench["plusargs"]:
    words = entry.split()
    if words[0].startswith("+test=") and words[0][6:] in names:
        runs[words[0][6:]] = words
lost = [name for name in names if name not in runs]
if lost:
    sys.exit(f"gate_assertions: FAIL, design JSON has no bench run {', '.join(lost)}")
with open(work / "runs.txt", "w") as out:
    for name in names:
        out.write(f"{name} {bench.get('seconds', 40)} {' '.join(runs[name])}\n")
print(bench["top"])
PYTHON
)

# Threads are pinned by CPU affinity, because the hook takes no thread count.
cpus=$(python3 -c "import os; print(','.join(map(str, sorted(os.sched_getaffinity(0))[:$threads])))")

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
results=()
while read -r name seconds plusargs; do
  log=$work/$name.log
  status=0
  # shellcheck disable=SC2086
  taskset -c "$cpus" timeout "$seconds" "$simulator" --top "$top" --seed "$seed" --work "$work/cache" \
    --files "$work/files.f" "$cells" "$checks" "+seed=$seed" $plusargs > "$log" 2>&1 || status=$?
  results+=("$name:$status")
done < "$work/runs.txt"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
python3 - "$work" "${results[@]}" <<'PYTHON'
import re, sys
from collections import Counter
from pathlib import Path

work = Path(sys.argv[1])
expected = {"macro_enable": 16, "macro_write": 16, "skid_load": 4, "sweep": 16}
pattern = {
    "macro_enable": r"GATE macro_enable (\S+) antecedent (\d+) failures (\d+) closed (\d+)",
    "macro_write":  r"GATE macro_write (\S+) antecedent (\d+) failures (\d+)",
    "skid_load":    r"GATE skid_load (\S+) antecedent (\d+) failures (\d+) closed (\d+)",
    "sweep":        r"GATE sweep (\S+) episodes (\d+) reset_pulses (\d+) writes (\d+) rows (\d+) missed (\d+) open (\d+)",
}
failed = []
held = Counter()
table = []

for result in sys.argv[2:]:
    name, status = result.rsplit(":", 1)
    log = work / f"{name}.log"
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    found = {kind: {} for kind in expected}
    faults = []

    # simulator and bench
    if status == "124":
        faults.append("timed out")
    elif status != "0":
        faults.append(f"simulator exit {status}")
    if "BENCH PASS" not in lines:
        faults.append("no BENCH PASS line")
    summary = next((re.match(r"SUMMARY run \S+ seed \d+: (\d+) resets", line) for line in lines
                    if line.startswith("SUMMARY run ")), None)
    if not summary:
        faults.append("no SUMMARY line")

    # assertion messages
    fired = Counter(match.group(1) for line in lines for match in [re.search(r"GATE FAIL (\w+)", line)] if match)
    if fired:
        faults.append("gate assertions fired: " + ", ".join(f"{kind} {count}" for kind, count in sorted(fired.items())))
    others = sum(1 for line in lines if "assertion failed" in line.lower() and "GATE" not in line)
    if others:
        faults.append(f"{others} other assertion failures")

    # count lines
    for line in lines:
        if line.startswith("GATE ") and not line.startswith("GATE FAIL"):
            kind = line.split()[1] if len(line.split()) > 1 else ""
            match = re.fullmatch(pattern.get(kind, "$^"), line.strip())
            if not match:
                faults.append(f"unparsed count line: {line.strip()}")
                continue
            found[kind][match.group(1)] = [int(value) for value in match.groups()[1:]]
    for kind, count in expected.items():
        if len(found[kind]) != count:
            faults.append(f"{len(found[kind])} {kind} count lines, expected {count}")

    for kind in ("macro_enable", "macro_write", "skid_load"):
        for scope, values in found[kind].items():
            held[(kind, scope)] += values[0]
        failing = [scope for scope, values in found[kind].items() if values[1]]
        if failing:
            faults.append(f"{kind} failed in {len(failing)} instances, first {failing[0]}")

    # reset and sweep episodes
    episodes = sorted({values[0] for values in found["sweep"].values()})
    if summary and episodes != [int(summary.group(1))]:
        faults.append(f"reset episodes {episodes} per macro, the bench made {summary.group(1)}")
    short = [scope for scope, values in found["sweep"].items()
             if values[1] < 1 or values[2] < 256 or values[3] != 256 or values[4] or values[5]]
    if short:
        values = found["sweep"][short[0]]
        faults.append(f"sweep short in {len(short)} macros, first {short[0]} (gated reset edges {values[1]}, "
                      f"writes {values[2]}, rows {values[3]}, sweep edges without a gated edge {values[4]})")

    def total(kind, index=0):
        return sum(values[index] for values in found[kind].values())

    def least(kind, index):
        return min((values[index] for values in found[kind].values()), default=0)

    table.append((name, total("macro_enable"), total("macro_enable", 2), total("macro_write"),
                  total("skid_load"), total("skid_load", 2), least("sweep", 0), least("sweep", 2),
                  least("sweep", 3)))
    if faults:
        failed.append(name)
        print(f"gate_assertions {name}: FAIL, see {log}")
        for fault in faults:
            print(f"  {fault}")
    else:
        print(f"gate_assertions {name}: pass")

# vacuity over the four runs, for every macro and every port
never = sorted(f"{kind} {scope}" for (kind, scope), count in held.items() if count == 0)
if never:
    failed.append("vacuity")
    print(f"gate_assertions: FAIL, antecedent never held in {len(never)} instances, first {never[0]}")

print()
print("Antecedent counts summed over the instances, and the least sweep of a macro:")
print(f"{'run':<14}{'ce high':>10}{'gate shut':>11}{'writes':>9}{'load[2]':>9}{'skid shut':>11}"
      f"{'resets':>8}{'sweep wr':>10}{'rows':>6}")
for row in table:
    print(f"{row[0]:<14}" + "".join(f"{value:>{width}}" for value, width in zip(row[1:], (10, 11, 9, 9, 11, 8, 10, 6))))

sys.exit(1 if failed else 0)
PYTHON
