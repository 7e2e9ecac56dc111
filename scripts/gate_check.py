#!/usr/bin/env python3
# ============================================================================
# gate_check.py : clock gate enable slack by mode and corner
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

HEADER = ["gate", "cell", "mode", "corner", "setup_ps", "hold_ps", "clock_arrival_ps"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", required=True, help="folder of gates_MODE_CORNER.csv files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[],
                        help="MODE:PATTERN, gates whose enable that mode holds constant")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    constant = [item.split(":", 1) for item in args.constant]
    failures = []
    rows = []
    gates = None
    for mode in args.modes:
        for corner in args.corners:
            path = Path(args.dumps) / f"gates_{mode}_{corner}.csv"
            if not path.is_file():
                failures.append(f"{path.name} is missing")
                continue
            with path.open() as handle:
                reader = csv.reader(handle)
                if next(reader, None) != HEADER:
                    failures.append(f"{path.name} has another header")
                    continue
                names = set()
                for row in reader:
                    if len(row) != len(HEADER):
                        failures.append(f"{path.name}: a row with {len(row)} fields")
                        continue
                    names.add(row[0])
                    rows.append(row)
            if gates is None:
                gates = names
            elif names != gates:
                failures.append(f"{path.name} lists other gates than the first dump")

    worst = {}
    for gate, cell, mode, corner, setup, hold, arrival in rows:
        held = any(mode == held_mode and Path(gate).match(pattern) for held_mode, pattern in constant)
        for kind, value in (("setup", setup), ("hold", hold)):
            if value == "none":
                if not held:
                    failures.append(f"{gate} {kind} is untimed in {mode} at {corner}")
                continue
            slack = float(value)
            key = (mode, corner, kind)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, gate)
            if slack < 0:
                failures.append(f"{gate} {kind} slack {slack:.2f} ps in {mode} at {corner}")

    lines = [f"clock gate enables: {len(gates or [])} gates, modes {' '.join(args.modes)}, "
             f"corners {' '.join(args.corners)}"]
    for mode in args.modes:
        for corner in args.corners:
            for kind in ("setup", "hold"):
                if (mode, corner, kind) in worst:
                    slack, gate = worst[(mode, corner, kind)]
                    lines.append(f"{mode:<8}{corner:<6}{kind:<6} worst {slack:8.2f} ps  {gate}")
                else:
                    lines.append(f"{mode:<8}{corner:<6}{kind:<6} no timed enable")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("gate check: " + ("FAIL" if failures else "PASS"))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
