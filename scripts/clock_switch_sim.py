#!/usr/bin/env python3
# ============================================================================
# clock_switch_sim.py : ck_core pulse simulation of the clock switch
# ============================================================================
"""Run the clock-switch testbench on the RTL, or on the switch cut from a
netlist with its SDF. Exits 1 unless every seed passes."""

import argparse
import csv
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/clock_switch/clock_switch_tb.sv"
RTL = ["ord_sync.sv", "ord_clock_gate.sv", "ord_clock_or.sv", "ord_clock_mux.sv",
       "ord_reset_sync.sv", "ord_clock_switch.sv"]
SWITCH_PORTS = ["pclk_g6", "pclk_g5", "scan_clk", "clk_sel", "por_n", "test_mode"]
CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"
FLAVOURS = ["L", "SL"]

# scan pins are held low in the cut, so that the chain does not pull in the core
HELD_PINS = {"SI", "SE"}


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_library(folder):
    """The kit's cell models in one file, each primitive once, with the
    regular-Vt cells also under the names of the other flavours."""
    sources = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), CELL_MODELS)))
    if not sources:
        sys.exit(f"clock_switch_sim: no cell models under $FLOW_HOME/{CELL_MODELS}")
    seen = set()

    def once(match):
        if match.group(1) in seen:
            return ""
        seen.add(match.group(1))
        return match.group(0)

    texts = [re.sub(r"\bprimitive\s+(\w+).*?\bendprimitive", once, Path(path).read_text(), flags=re.S)
             for path in sources]
    regular = re.findall(r"`celldefine\s*\n\s*module\s+\w+_ASAP7_75t_R\b.*?\bendmodule", "\n".join(texts), flags=re.S)
    for flavour in FLAVOURS:
        texts += [re.sub(r"(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text) + "\n`endcelldefine"
                  for text in regular]
    path = folder / "cells.v"
    path.write_text("\n".join(texts) + "\n")
    return path, directions(texts)


def directions(texts):
    """{cell: {pin: 'input' or 'output'}} from the models' declarations."""
    found = {}
    for text in texts:
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            for way, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = way
            found[name] = pins
    return found


# ----------------------------------------------------------------------------
# Switch cut from a flat netlist
# ----------------------------------------------------------------------------
NET = r"(\\\S+\s|[\w$\[\]:']+)"


def instances(text, top):
    """[(cell, name, {pin: net})] of the top module of a flat netlist."""
    body = re.search(rf"\bmodule\s+{top}\b.*?;(.*?)\bendmodule", text, flags=re.S)
    if not body:
        sys.exit(f"clock_switch_sim: the netlist has no module {top}")
    found = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body.group(1), flags=re.S | re.M):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(rf"\.(\w+)\s*\(\s*{NET}?\s*\)", pins)}
        found.append((cell, name.strip(), connections))
    return found


def cut_switch(netlist, top, root, folder, pins_of):
    """Module ord_clock_switch of the cells in the fan-in of root's output,
    as far as the switch's ports."""
    cells = instances(Path(netlist).read_text(), top)
    driver = {}
    for cell, name, connections in cells:
        for pin, net in connections.items():
            if pins_of.get(cell, {}).get(pin) == "output":
                driver[net] = (cell, name, connections)
    by_name = {name.lstrip("\\"): (cell, name, connections) for cell, name, connections in cells}
    if root not in by_name:
        sys.exit(f"clock_switch_sim: no instance {root} in {netlist}")
    start = by_name[root]
    outputs = [net for pin, net in start[2].items() if pins_of.get(start[0], {}).get(pin) == "output"]
    kept, waiting, ports = {}, [start], set()
    while waiting:
        cell, name, connections = waiting.pop()
        if name in kept:
            continue
        kept[name] = (cell, connections)
        for pin, net in connections.items():
            if pins_of.get(cell, {}).get(pin) != "input" or pin in HELD_PINS or re.match(r"\d*'[bh]", net):
                continue
            if net in driver:
                waiting.append(driver[net])
            else:
                ports.add(net)
    stray = sorted(ports - set(SWITCH_PORTS))
    if stray:
        sys.exit(f"clock_switch_sim: the switch's fan-in reaches other inputs: {', '.join(stray)}")

    lines = ["module ord_clock_switch (",
             *[f"  input  wire {port}," for port in SWITCH_PORTS],
             "  output wire ck_core",
             ");"]
    nets = {net for _, connections in kept.values() for net in connections.values()}
    nets -= set(SWITCH_PORTS) | {"ck_core"}
    for net in sorted(net for net in nets if not re.match(r"\d*'[bh]", net)):
        lines.append(f"  wire {net} ;" if net.startswith("\\") else f"  wire {net};")
    for name, (cell, connections) in kept.items():
        wiring = [f".{pin}({'1' + chr(39) + 'b0' if pin in HELD_PINS and pins_of.get(cell, {}).get(pin) == 'input' else net})"
                  for pin, net in connections.items()]
        lines.append(f"  {cell} {name} ({', '.join(wiring)});")
    if outputs[0] != "ck_core":
        lines.append(f"  assign ck_core = {outputs[0]};")
    lines.append("endmodule")
    path = folder / "ord_clock_switch_cut.v"
    path.write_text("\n".join(lines) + "\n")
    print(f"cut {len(kept)} cells from {netlist}, ck_core from {root}")
    return path


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--netlist", help="flat netlist of the top; the switch is cut from it")
    parser.add_argument("--top", default="emuwren_ord")
    parser.add_argument("--root", default="u_clock_switch.u_core_mux.u_ao", help="the cell that drives ck_core")
    parser.add_argument("--sdf", help="delays of the netlist, one corner")
    parser.add_argument("--corner", choices=["slow", "fast"], default="slow")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the switch's RTL")
    parser.add_argument("--work", default=str(ROOT / "build/clock_switch_sim"))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", str(ROOT / "tools/simulate")))
    parser.add_argument("--cell-library", action="store_true", help="only write the cell models into --work")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.cell_library:
        print(cell_library(work)[0])
        return 0
    table = work / "clock_switch.csv"
    table.unlink(missing_ok=True)
    simulator = Path(args.simulator).resolve()
    if not simulator.exists():
        sys.exit(f"clock_switch_sim: no simulator hook at {simulator}")
    cells, pins_of = cell_library(work)

    timing = []
    if args.netlist:
        design = [cut_switch(args.netlist, args.top, args.root, work, pins_of)]
        if args.sdf:
            kind = "max" if args.corner == "slow" else "min"
            timing = ["--sdf", f"{kind}:clock_switch_tb.dut={Path(args.sdf).resolve()}"]
        else:
            timing = ["--no-delays"]
    else:
        design = [Path(args.rtl) / name for name in RTL]
    files = [str(cells), *(str(Path(path).resolve()) for path in design), str(BENCH)]

    corner = (args.corner if args.sdf else "no_delay") if args.netlist else "rtl"
    rows = []
    failed = 0
    print(f"{'seed':>5} {'high ps':>8} {'low ps':>8} {'gap ps':>8} {'por ps':>8} {'switch ps':>10}  result")
    for seed in args.seeds:
        command = [str(simulator), "--top", "clock_switch_tb", "--seed", str(seed), "--work", str(work / "cache"),
                   *timing, *files, f"+seed={seed}"]
        run = subprocess.run(command, cwd=work, capture_output=True, text=True)
        log = work / f"seed{seed}.log"
        log.write_text(run.stdout + run.stderr)
        figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)", run.stdout, flags=re.M))
        passed = run.returncode == 0 and f"CLOCK SWITCH PASS seed {seed}" in run.stdout
        failed += not passed
        values = [figures.get(key, "-") for key in
                  ("shortest_high_ps", "shortest_low_ps", "longest_gap_ps", "longest_por_ps", "longest_switch_ps")]
        rows.append([corner, seed, *(figures.get(key, "") for key in
                                     ("shortest_high_ps", "shortest_low_ps", "longest_switch_ps")),
                     "pass" if passed else "fail"])
        print(f"{seed:>5} {values[0]:>8} {values[1]:>8} {values[2]:>8} {values[3]:>8} {values[4]:>10}  "
              f"{'pass' if passed else 'FAIL, see ' + str(log)}")
        if not passed:
            for line in (run.stdout + run.stderr).splitlines():
                if re.search(r"error|ERROR|FAIL", line):
                    print("   ", line)
                    break
    with table.open("w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["corner", "seed", "shortest_high_ps", "shortest_low_ps", "longest_switch_ps", "verdict"])
        writer.writerows(rows)
    print(f"results in {table}")
    print("clock switch simulation:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
