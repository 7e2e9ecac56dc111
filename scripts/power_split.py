#!/usr/bin/env python3
# ============================================================================
# power_split.py : power by class, unit and clock-tree cell
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CLASSES = ["flops", "combinational", "clock tree", "SRAMs"]
UNITS = ["port 0", "port 1", "port 2", "port 3", "arbiter", "reorder buffer", "configuration", "window",
         "visibility", "egress", "clock switch", "core reset", "repair and ports", "clock tree", "spares"]
UNIT_PREFIX = {
    "g_port[0]": "port 0", "g_port[1]": "port 1", "g_port[2]": "port 2", "g_port[3]": "port 3",
    "u_arbiter": "arbiter", "u_rob": "reorder buffer", "u_config": "configuration", "u_window": "window",
    "u_visibility": "visibility", "u_egress": "egress", "u_clock_switch": "clock switch",
    "u_core_reset": "core reset",
}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TREE = re.compile(r"^clkbuf|^clkload|_buffer$")


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def cell_class(name, master):
    if SRAM.match(master):
        return "SRAMs"
    if FLOP.match(master):
        return "flops"
    if GATE.match(master) or TREE.search(name.split(".")[-1]) and not name.startswith(("input", "output")):
        return "clock tree"
    return "combinational"


def unit_of(name, klass):
    path = name.split(".")
    if path[0] == "order" and len(path) > 1:
        path = path[1:]
    if klass == "clock tree" and not GATE.match(name) and path[-1].startswith("clkbuf"):
        return "clock tree"
    if path[0] in UNIT_PREFIX:
        return UNIT_PREFIX[path[0]]
    if path[0].startswith("spare"):
        return "spares"
    if path[0].startswith("clkbuf") or path[0].endswith("_buffer") and "clk" in path[0]:
        return "clock tree"
    return "repair and ports"


def tree_group(name, master):
    if GATE.match(master):
        return "clock gates"
    leaf = name.split(".")[-1]
    for prefix, group in (("clkbuf_sram_feed", "SRAM feeders"), ("clkbuf_sram", "SRAM buffers"),
                          ("clkbuf_gates", "gate feeders"), ("clkbuf_leaf", "leaf buffers"),
                          ("clkbuf_repeat", "repeaters"), ("clkload", "load cells")):
        if leaf.startswith(prefix):
            return group
    if leaf.endswith("_buffer"):
        return "port buffers"
    return "trunk buffers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run that holds power/instances.tsv")
    parser.add_argument("--limits", default="signoff/emuwren_ord.limits.toml")
    parser.add_argument("--out", help="write the report here as well")
    args = parser.parse_args()

    run = Path(args.run)
    table = run / "power" / "instances.tsv"
    report = run / "report.json"
    for path in (table, report, Path(args.limits)):
        if not path.is_file():
            fail(f"{path} is missing")

    figures = json.loads(report.read_text())["checks"].get("power", {}).get("figures")
    if not figures or "power_mw" not in figures:
        fail(f"{report} has no power figures")
    figure = {key: value["value"] for key, value in figures.items()}
    fixed = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})

    power = defaultdict(float)
    leakage = defaultdict(float)
    count = defaultdict(int)
    tree = defaultdict(lambda: [0, 0.0, defaultdict(int)])
    sram_count = defaultdict(int)
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table} does not start with the expected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table} line {number} has {len(fields)} fields")
        name, master = fields[0], fields[1]
        try:
            total, leak = float(fields[5]) * 1e3, float(fields[4]) * 1e3
        except ValueError:
            fail(f"{table} line {number} does not parse")
        if PHYSICAL.match(master):
            continue
        klass = cell_class(name, master)
        unit = unit_of(name, klass)
        power[(unit, klass)] += total
        leakage[(unit, klass)] += leak
        count[(unit, klass)] += 1
        if klass == "SRAMs":
            sram_count[master] += 1
        if klass == "clock tree":
            entry = tree[tree_group(name, master)]
            entry[0] += 1
            entry[1] += total
            entry[2][master] += 1

    # the fixed share of each macro comes on top of its Liberty power
    fixed_mw = sum(fixed.get(master, 0.0) * number for master, number in sram_count.items())
    power[("reorder buffer", "SRAMs")] += fixed_mw

    out = []
    total = sum(power.values())
    out.append(f"power split of {table}")
    out.append(f"total {total:.2f} mW (check: {figure['power_mw']:.2f} mW), of which {fixed_mw:.2f} mW is the "
               f"fixed per-macro figure of the limits")
    out.append("")
    out.append(f"{'class':<16}{'cells':>8}{'mW':>9}{'leak mW':>9}{'check mW':>10}")
    check = {"flops": "sequential_power_mw", "combinational": "combinational_power_mw",
             "clock tree": "clock_power_mw", "SRAMs": "macro_power_mw"}
    for klass in CLASSES:
        cells = sum(n for (u, k), n in count.items() if k == klass)
        mw = sum(p for (u, k), p in power.items() if k == klass)
        leak = sum(p for (u, k), p in leakage.items() if k == klass)
        out.append(f"{klass:<16}{cells:>8}{mw:>9.2f}{leak:>9.2f}{figure[check[klass]]:>10.2f}")
    out.append(f"{'leakage':<16}{'':>8}{sum(leakage.values()):>9.2f}{'':>9}{figure['leakage_power_mw']:>10.2f}")
    out.append("")
    out.append(f"{'unit':<18}" + "".join(f"{k:>15}" for k in CLASSES) + f"{'total':>9}{'leak':>7}")
    for unit in UNITS:
        row = [power.get((unit, k), 0.0) for k in CLASSES]
        if not any(count.get((unit, k)) for k in CLASSES):
            continue
        cells = [count.get((unit, k), 0) for k in CLASSES]
        leak = sum(leakage.get((unit, k), 0.0) for k in CLASSES)
        out.append(f"{unit:<18}" + "".join(f"{n:>6} {p:>7.2f} " for n, p in zip(cells, row))
                   + f"{sum(row):>9.2f}{leak:>7.2f}")
    out.append("")
    out.append(f"{'clock-tree cells':<16}{'cells':>7}{'mW':>8}  masters")
    for group in sorted(tree, key=lambda g: -tree[g][1]):
        cells, mw, masters = tree[group]
        names = ", ".join(f"{n} {m}" for m, n in sorted(masters.items(), key=lambda x: -x[1]))
        out.append(f"{group:<16}{cells:>7}{mw:>8.3f}  {names}")
    cells = sum(entry[0] for entry in tree.values())
    out.append(f"{'all':<16}{cells:>7}{sum(entry[1] for entry in tree.values()):>8.3f}")

    for klass, key in check.items():
        mine = sum(p for (u, k), p in power.items() if k == klass)
        if abs(mine - figure[key]) > max(0.5, 0.05 * figure[key]):
            out.append(f"class {klass}: {mine:.2f} mW here against {figure[key]:.2f} mW in the check")
            print("\n".join(out))
            fail(f"class {klass} does not match the check's figure")
    if abs(total - figure["power_mw"]) > 0.01 * figure["power_mw"]:
        print("\n".join(out))
        fail("the total does not match the check's figure")

    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
