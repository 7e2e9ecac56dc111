#!/usr/bin/env python3
# ============================================================================
# register_census.py : register census, enable duty and SRAM accesses
# ============================================================================
"""Count the register bits of every unit by clocking kind, measure the duty of
every load enable and the SRAM accesses on the workload run, and check that
the census netlist passes the testbench as the RTL does."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UNITS = ["g_port[0].u_port", "g_port[1].u_port", "g_port[2].u_port", "g_port[3].u_port", "u_arbiter", "u_rob",
         "u_config", "u_window", "u_visibility", "u_egress", "u_clock_switch", "u_core_reset"]

PLAIN_FLOPS = {"$dff", "$sdff", "$adff", "$ff"}
ENABLE_FLOPS = {"$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre"}
GATE_CELL = "ICGx1_ASAP7_75t_R"

# Behavioural models of the kit cells that the RTL instantiates. Synthesis
# reads them as black boxes, and the simulator runs them.
KIT_CELLS = """\
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module OR2x2_ASAP7_75t_R (input A, input B, output Y);
  assign Y = A | B;
endmodule

module INVx1_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""

SUMMARY = re.compile(r"^SUMMARY run (\S+) seed (\d+): (\d+) resets, (\d+) headers released \((\d+) flags\), "
                     r"(\d+) unblocked measured, (\d+) errors, ([\d.]+) ns$", re.M)
CENSUS = re.compile(r"^CENSUS (\w+)((?: [\d.]+)*)$")


def fail(message):
    print(f"register_census: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
def load_design(path):
    path = Path(path).resolve()
    if not path.exists():
        fail(f"no file list at {path}")
    design = json.loads(path.read_text())
    base = path.parent
    bench = design.get("bench", {})
    found = {
        "top": design["top"],
        "files": [base / name for name in design["files"]],
        "inc": [base / name for name in design.get("inc", [])],
        "models": [base / "sim" / f"{macro}.sv" for macro in design.get("macros", [])],
        "macros": design.get("macros", []),
        "bench_top": bench.get("top"),
        "bench_files": [base / name for name in bench.get("files", [])],
        "bench_inc": [base / name for name in bench.get("inc", [])],
    }
    if not found["bench_top"] or not found["bench_files"]:
        fail(f"{path} names no testbench")
    missing = [str(name) for key in ("files", "models", "bench_files") for name in found[key] if not name.is_file()]
    if missing:
        fail("missing files: " + ", ".join(missing))
    digest = hashlib.sha256()
    for name in found["files"]:
        digest.update(name.read_bytes())
    found["digest"] = digest.hexdigest()[:12]
    return found


def pinned(threads):
    cpus = sorted(os.sched_getaffinity(0))[:threads]
    return lambda: os.sched_setaffinity(0, cpus)


# ----------------------------------------------------------------------------
# Synthesis to the census netlist
# ----------------------------------------------------------------------------
def synthesize(design, work, threads):
    cells = work / "kit_cells.v"
    cells.write_text(KIT_CELLS)
    includes = " ".join(f"-I {name}" for name in design["inc"])
    sources = " ".join(str(name) for name in design["files"])
    models = " ".join(str(name) for name in design["models"])
    script = work / "census.ys"
    script.write_text("\n".join([
        f"read_verilog -lib {cells}",
        f"read_verilog -sv -lib {models}",
        f"read_slang -j {threads} --no-implicit-memories {includes} --top {design['top']} {sources}",
        f"hierarchy -top {design['top']}",
        "proc",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {work / 'census.json'}",
        f"write_verilog -norename -noattr {work / 'census_raw.v'}",
    ]) + "\n")
    log = work / "synthesis.log"
    with log.open("w") as out:
        run = subprocess.run(["yosys", "-q", "-l", str(log.with_suffix(".full.log")), "-s", str(script)],
                             stdout=out, stderr=subprocess.STDOUT, preexec_fn=pinned(threads), timeout=900)
    if run.returncode != 0:
        fail(f"synthesis of the census netlist failed, see {log}")
    return json.loads((work / "census.json").read_text())["modules"][design["top"]]


# ----------------------------------------------------------------------------
# Flops, units and enable groups
# ----------------------------------------------------------------------------
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


class Nets:
    def __init__(self, module):
        self.names = defaultdict(list)
        self.wires = module["netnames"]
        for name, net in self.wires.items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((net["hide_name"], -name.count("."), len(name), name, index))
        for entries in self.names.values():
            entries.sort()

    def label(self, bit, unit):
        """Shallowest public name of a bit, inside the unit if it has one
        there, or None for a net that synthesis made."""
        entries = [entry for entry in self.names.get(bit, []) if entry[0] == 0]
        if not entries:
            return None
        inside = [entry for entry in entries if entry[3].startswith(unit + ".")] or entries
        _, _, _, name, index = min(inside, key=lambda entry: (-entry[1], entry[2]))
        return name if len(self.wires[name]["bits"]) == 1 else f"{name}[{self.index(name, index)}]"

    def index(self, name, position):
        net = self.wires[name]
        offset = net.get("offset", 0)
        return offset + len(net["bits"]) - 1 - position if net.get("upto") else offset + position

    def expression(self, bit):
        """Verilog expression of one bit in the netlist written by -norename."""
        entries = self.names.get(bit)
        if not entries:
            fail(f"net bit {bit} has no name in the census netlist")
        name, position = entries[0][3], entries[0][4]
        if len(self.wires[name]["bits"]) == 1:
            return verilog_name(name)
        return f"{verilog_name(name)}[{self.index(name, position)}]"


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return name.split(".")[0] if "." in name else "top"


def assigned_names(design):
    """{file name: names assigned with <= in it}, to tell a register from its aliases."""
    found = {}
    for path in design["files"]:
        text = re.sub(r"//.*", "", path.read_text())
        found[path.name] = set(re.findall(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*<=", text))
    return found


def register_of(bit, source, nets, assigned):
    """(name, index) of a flop's Q bit: the alias that its own always block
    assigns, inside a unit, the widest and shallowest if several, else the
    deepest public
    name."""
    entries = [entry for entry in nets.names.get(bit, []) if entry[0] == 0]
    if not entries:
        return None
    targets = assigned.get(Path(source.split(":")[0]).name, set())
    own = [entry for entry in entries if re.sub(r"(\[\d+\])+$", "", entry[3].split(".")[-1]) in targets]
    if own:
        best = max(own, key=lambda entry: ("." in entry[3], len(nets.wires[entry[3]]["bits"]), entry[1]))
        return best[3], nets.index(best[3], best[4])
    return entries[0][3], nets.index(entries[0][3], entries[0][4])


def census(module, nets, assigned):
    cells = module["cells"]
    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_CELL:
            gates[cell["connections"]["GCLK"][0]] = name

    registers = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in PLAIN_FLOPS and kind not in ENABLE_FLOPS:
            if kind.startswith("$") and re.search(r"ff|latch", kind):
                fail(f"cell {name} of type {kind} is not classified")
            continue
        connections = cell["connections"]
        clock = connections["CLK"][0]
        if clock in gates:
            group = ("gate", gates[clock])
        elif kind in ENABLE_FLOPS:
            polarity = cell["parameters"].get("EN_POLARITY", "1")
            group = ("enable", connections["EN"][0], int(str(polarity), 2) & 1, clock)
        else:
            group = ("free", clock)
        source = cell.get("attributes", {}).get("src", "")
        for bit in connections["Q"]:
            owner = register_of(bit, source, nets, assigned)
            register, index = owner if owner else (name, 0)
            registers.append({"register": register, "index": index, "unit": unit_of(register), "group": group})
    return registers, gates


def groups_of(registers, module, nets):
    groups = {}
    for entry in registers:
        key = entry["group"]
        if key[0] == "free":
            continue
        group = groups.setdefault(key, {"key": key, "units": defaultdict(int), "registers": defaultdict(set)})
        group["units"][entry["unit"]] += 1
        group["registers"][entry["register"]].add(entry["index"])
    for group in groups.values():
        key = group["key"]
        group["bits"] = sum(len(indices) for indices in group["registers"].values())
        group["unit"] = max(group["units"], key=group["units"].get)
        if key[0] == "gate":
            connections = module["cells"][key[1]]["connections"]
            group["kind"] = "ICG"
            group["enable"] = nets.label(connections["ENA"][0], group["unit"])
            group["probe"] = nets.expression(connections["GCLK"][0])
        else:
            group["kind"] = "mux"
            label = nets.label(key[1], group["unit"])
            if label is None:
                first = min(group["registers"])
                label = f"(load of {first[len(group['unit']) + 1:] if first.startswith(group['unit']) else first})"
            group["enable"] = label if key[2] else f"~{label}"
            group["probe"] = nets.expression(key[1]) if key[2] else f"~{nets.expression(key[1])}"
            group["clock"] = nets.expression(key[3])
    return sorted(groups.values(), key=lambda group: (group["unit"], group["enable"]))


def macros_of(module, design):
    found = sorted(name for name, cell in module["cells"].items() if cell["type"] in design["macros"])
    if len(found) != 16:
        fail(f"expected 16 SRAM macros, the census netlist has {len(found)}")
    return found


# ----------------------------------------------------------------------------
# Probe top and runs
# ----------------------------------------------------------------------------
def probe_top(design, instance, macros, groups, netlist):
    """Top module around the unchanged testbench that counts at the end."""
    dut = f"bench.{instance}"

    def macro_path(name):
        return f"{dut}.{verilog_name(name)}" if netlist else f"{dut}.{name}"

    lines = ["`timescale 1ns/1ps", "", "module census_top;", "",
             f"  {design['bench_top']} bench ();", "",
             "  longint cycles = 0;", "  longint sweep_cycles = 0;", "  longint reset_cycles = 0;", ""]
    lines += [f"  always @(posedge {dut}.ck_core) begin",
              "    cycles++;",
              f"    if ({dut}.sweep === 1'b1) sweep_cycles++;",
              f"    if ({dut}.rst === 1'b1) reset_cycles++;",
              "  end", ""]

    finals = ['    $display("CENSUS cycles %0d", cycles);',
              '    $display("CENSUS sweep %0d", sweep_cycles);',
              '    $display("CENSUS reset %0d", reset_cycles);',
              '    $display("CENSUS end %0.3f", $realtime);']

    # macro pins
    for number, name in enumerate(macros):
        pin = macro_path(name)
        lines += [f"  // {name}",
                  f"  longint edges_{number} = 0, reads_{number} = 0, writes_{number} = 0, "
                  f"sweep_writes_{number} = 0, unknown_{number} = 0;",
                  f"  realtime ce_high_{number} = 0, we_high_{number} = 0, ce_mark_{number} = 0, we_mark_{number} = 0;",
                  f"  logic ce_last_{number} = 1'bx, we_last_{number} = 1'bx;",
                  f"  always @(posedge {pin}.clk) begin",
                  f"    edges_{number}++;",
                  f"    if ({pin}.ce_in === 1'b1 && {pin}.we_in === 1'b1)",
                  f"      if ({dut}.sweep === 1'b1) sweep_writes_{number}++; else writes_{number}++;",
                  f"    else if ({pin}.ce_in === 1'b1 && {pin}.we_in === 1'b0) reads_{number}++;",
                  f"    else if ({pin}.ce_in !== 1'b0) unknown_{number}++;",
                  "  end",
                  f"  always @({pin}.ce_in) begin",
                  f"    if (ce_last_{number} === 1'b1) ce_high_{number} += $realtime - ce_mark_{number};",
                  f"    ce_last_{number} = {pin}.ce_in;",
                  f"    ce_mark_{number} = $realtime;",
                  "  end",
                  f"  always @({pin}.we_in) begin",
                  f"    if (we_last_{number} === 1'b1) we_high_{number} += $realtime - we_mark_{number};",
                  f"    we_last_{number} = {pin}.we_in;",
                  f"    we_mark_{number} = $realtime;",
                  "  end", ""]
        finals += [f"    if (ce_last_{number} === 1'b1) ce_high_{number} += $realtime - ce_mark_{number};",
                   f"    if (we_last_{number} === 1'b1) we_high_{number} += $realtime - we_mark_{number};",
                   f'    $display("CENSUS sram_{number} %0d %0d %0d %0d %0d %0.3f %0.3f", edges_{number}, '
                   f"reads_{number}, writes_{number}, sweep_writes_{number}, unknown_{number}, "
                   f"ce_high_{number}, we_high_{number});"]

    # enable groups
    for number, group in enumerate(groups if netlist else []):
        wire = f"{dut}.census_enable_{number}"
        lines.append(f"  longint on_{number} = 0, unknown_enable_{number} = 0;")
        if group["kind"] == "ICG":
            lines.append(f"  always @(posedge {wire}) if ({wire} === 1'b1) on_{number}++;")
        else:
            lines += [f"  always @(posedge {dut}.census_clock_{number})",
                      f"    if ({wire} === 1'b1) on_{number}++; else if ({wire} !== 1'b0) unknown_enable_{number}++;"]
        finals.append(f'    $display("CENSUS enable_{number} %0d %0d", on_{number}, unknown_enable_{number});')

    lines += ["", "  final begin", *finals, "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def census_netlist(work, top, groups):
    """The netlist with each enable and gated clock on a named wire."""
    text = (work / "census_raw.v").read_text()
    added = []
    for number, group in enumerate(groups):
        added.append(f"  wire census_enable_{number};")
        added.append(f"  assign census_enable_{number} = {group['probe']};")
        if group["kind"] == "mux":
            added.append(f"  wire census_clock_{number};")
            added.append(f"  assign census_clock_{number} = {group['clock']};")
    match = list(re.finditer(r"^endmodule\b", text, flags=re.M))
    start = re.search(rf"^module {re.escape(top)}\b", text, flags=re.M)
    if not match or not start:
        fail("the census netlist has no top module")
    end = next(item for item in match if item.start() > start.start())
    path = work / "census_netlist.v"
    path.write_text(text[:end.start()] + "\n".join(added) + "\n" + text[end.start():])
    return path


def simulate(design, work, name, sources, plusargs, simulator, threads, timeout):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    command = [str(simulator), "--top", "census_top", "--work", str(folder / "cache"),
               *[f"+incdir+{path}" for path in design["bench_inc"] + design["inc"]],
               *[str(path) for path in sources], *plusargs]
    started = time.monotonic()
    try:
        run = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout,
                             preexec_fn=pinned(threads))
    except subprocess.TimeoutExpired:
        fail(f"the {name} simulation ran past {timeout} s")
    seconds = time.monotonic() - started
    output = run.stdout + run.stderr
    log = folder / "simulation.log"
    log.write_text(" ".join(shlex.quote(part) for part in command) + "\n" + output)
    if run.returncode != 0:
        fail(f"the {name} simulation exited with {run.returncode}, see {log}")
    if "BENCH PASS" not in run.stdout or "BENCH FAIL" in run.stdout:
        fail(f"the {name} simulation did not pass the testbench, see {log}")
    summary = SUMMARY.search(run.stdout)
    if not summary:
        fail(f"no SUMMARY line in the {name} simulation, see {log}")
    counts = {}
    for line in run.stdout.splitlines():
        if not line.startswith("CENSUS"):
            continue
        parsed = CENSUS.match(line.strip())
        if not parsed:
            fail(f"cannot parse '{line}' in {log}")
        counts[parsed.group(1)] = [float(value) if "." in value else int(value) for value in parsed.group(2).split()]
    return {"counts": counts, "summary": summary, "seconds": seconds, "log": log}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(title, header, rows, alignments):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]

    def line(row):
        cells = [str(value).ljust(width) if align == "l" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, alignments)]
        return "  ".join(cells).rstrip()

    return [title, line(header), *(line(row) for row in rows)]


def short_macro(name):
    found = re.search(r"g_bank\[(\d+)\]\.u_bank\.u_(low|high)", name)
    return f"bank {found.group(1)} {found.group(2)}" if found else name


def registers_text(registers, unit, widths, limit=None):
    names = []
    for name, indices in sorted(registers.items()):
        local = name[len(unit) + 1:] if name.startswith(unit + ".") else name
        low, high = min(indices), max(indices)
        if len(indices) == widths.get(name, 0):
            names.append(local if len(indices) == 1 else f"{local}[{high}:{low}]")
        elif high - low + 1 == len(indices):
            names.append(f"{local}[{high}]" if high == low else f"{local}[{high}:{low}]")
        else:
            names.append(f"{local}({len(indices)} bits)")
    text = " ".join(names)
    return text if limit is None or len(text) <= limit else text[:limit - 3] + "..."


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default=str(ROOT / "design.json"),
                        help="design JSON whose files and bench are used, paths relative to it")
    parser.add_argument("--work", default=str(ROOT / "build/census"))
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--excerpt", help="short report for runs/")
    parser.add_argument("--label", default="", help="name of the RTL for the report header")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a simulation may run")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", str(ROOT / "tools/simulate")))
    args = parser.parse_args()

    started = time.monotonic()
    design = load_design(args.design)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    simulator = Path(args.simulator).resolve()
    if not os.access(simulator, os.X_OK):
        fail(f"no simulator hook at {simulator}")
    bench_text = "\n".join(path.read_text() for path in design["bench_files"])
    instance = re.search(rf"^\s*{re.escape(design['top'])}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", bench_text,
                         flags=re.M | re.S)
    if not instance:
        fail(f"the testbench instantiates no {design['top']}")
    instance = instance.group(1)

    # census netlist
    module = synthesize(design, work, args.threads)
    nets = Nets(module)
    for name in ("ck_core", "sweep", "rst"):
        if name not in module["netnames"]:
            fail(f"the census netlist lost the net {name}")
    registers, gates = census(module, nets, assigned_names(design))
    widths = {name: len(net["bits"]) for name, net in module["netnames"].items()}
    groups = groups_of(registers, module, nets)
    macros = macros_of(module, design)
    netlist = census_netlist(work, design["top"], groups)

    # runs
    plusargs = shlex.split(args.plusargs)
    cells = work / "kit_cells.v"
    bench = design["bench_files"]
    rtl_probe = work / "census_top_rtl.sv"
    rtl_probe.write_text(probe_top(design, instance, macros, groups, netlist=False))
    net_probe = work / "census_top_netlist.sv"
    net_probe.write_text(probe_top(design, instance, macros, groups, netlist=True))
    rtl = simulate(design, work, "rtl", [cells, *design["models"], *design["files"], *bench, rtl_probe],
                   plusargs, simulator, args.threads, args.timeout)
    gate = simulate(design, work, "netlist", [cells, *design["models"], netlist, *bench, net_probe],
                    plusargs, simulator, args.threads, args.timeout)

    counts = gate["counts"]
    expected = ["cycles", "sweep", "reset", "end"] + [f"sram_{n}" for n in range(len(macros))] + \
               [f"enable_{n}" for n in range(len(groups))]
    for run_name, run in (("rtl", rtl), ("netlist", gate)):
        wanted = expected if run_name == "netlist" else expected[:4 + len(macros)]
        missing = [key for key in wanted if key not in run["counts"]]
        if missing:
            fail(f"the {run_name} simulation printed no count for {', '.join(missing[:5])}")
    # The netlist's muxes spread an unknown select where the RTL's if takes the
    # else branch, so the clock switch may open a few pclk_g6 cycles apart at
    # power-up. Cycles out of reset, accesses and the verdict must agree.
    def settled(counts):
        return {"cycles": counts["cycles"][0] - counts["reset"][0],
                "sweep": counts["sweep"][0] - counts["reset"][0],
                **{f"sram_{n}": [counts[f"sram_{n}"][k] for k in (1, 2, 4)] for n in range(len(macros))}}

    reference, candidate = settled(rtl["counts"]), settled(gate["counts"])
    differ = [key for key in reference if reference[key] != candidate[key]]
    if differ:
        fail("the census netlist and the RTL count differently: " +
             "; ".join(f"{key} {reference[key]} against {candidate[key]}" for key in differ))
    if rtl["summary"].groups() != gate["summary"].groups():
        fail("the census netlist and the RTL end with different SUMMARY lines")

    netlist_cycles = counts["cycles"][0]
    if netlist_cycles == 0:
        fail("ck_core never toggled")
    for number, group in enumerate(groups):
        on, unknown = counts[f"enable_{number}"]
        group["on"] = on
        group["unknown"] = unknown
        group["duty"] = on / netlist_cycles
        group["idle_bits"] = group["bits"] * (1.0 - group["duty"])
    ranked = sorted(groups, key=lambda group: (-group["idle_bits"], group["unit"], group["enable"]))

    # unit table
    units = defaultdict(lambda: {"ICG": 0, "mux": 0, "free": 0, "ICG groups": set(), "mux groups": set()})
    for entry in registers:
        kind = {"gate": "ICG", "enable": "mux", "free": "free"}[entry["group"][0]]
        units[entry["unit"]][kind] += 1
        if kind != "free":
            units[entry["unit"]][f"{kind} groups"].add(entry["group"])
    order = [unit for unit in UNITS if unit in units] + sorted(set(units) - set(UNITS))
    unit_rows = []
    for unit in order:
        row = units[unit]
        unit_rows.append([unit, row["ICG"], row["mux"], row["free"], row["ICG"] + row["mux"] + row["free"],
                          len(row["ICG groups"]), len(row["mux groups"])])
    unit_rows.append(["total", *[sum(row[column] for row in unit_rows) for column in range(1, 7)]])
    unit_lines = table("Register bits by unit and clocking",
                       ["unit", "ICG", "enable", "free", "total", "ICG groups", "enable groups"],
                       unit_rows, "lrrrrrr")

    # enable groups
    def group_row(rank, group, limit):
        return [rank, group["unit"], group["kind"], group["enable"], group["bits"], f"{group['duty']:.3f}",
                f"{group['idle_bits']:.1f}", registers_text(group["registers"], group["unit"], widths, limit)]

    group_header = ["rank", "unit", "kind", "enable", "bits", "duty", "bits x idle", "registers (bits)"]
    group_lines = table(f"Enable groups by bits x (1 - duty), {len(groups)} groups",
                        group_header, [group_row(rank, group, None) for rank, group in enumerate(ranked, 1)],
                        "rllllrrrl")
    ungated = [group for group in ranked if group["kind"] == "mux"]
    ungated_lines = table("Top 40 enable groups without a clock gate",
                          group_header, [group_row(ranked.index(group) + 1, group, None) for group in ungated[:40]],
                          "rllllrrrl")
    top_lines = table("Top 20 enable groups by bits x (1 - duty)",
                      group_header, [group_row(rank, group, 48) for rank, group in enumerate(ranked[:20], 1)],
                      "rllllrrrl")

    # SRAMs, from the RTL run
    counts = rtl["counts"]
    cycles = counts["cycles"][0]
    end_ns = counts["end"][0]
    headers_written = 0
    sram_rows = []
    sram_records = []
    for number, name in enumerate(macros):
        edges, reads, writes, sweep_writes, unknown, ce_ns, we_ns = counts[f"sram_{number}"]
        if ".u_low." in name:
            headers_written += writes
        per = (lambda value: f"{value / writes:.2f}") if writes else (lambda value: "-")
        record = {"macro": name, "edges": edges, "ce": reads + writes + sweep_writes, "writes": writes,
                  "reads": reads, "sweep_writes": sweep_writes, "unknown": unknown, "headers": writes,
                  "ce_probability": ce_ns / end_ns, "we_probability": we_ns / end_ns}
        sram_records.append(record)
        sram_rows.append([short_macro(name), edges, record["ce"], writes, reads, sweep_writes, writes,
                          per(reads + writes), per(edges), f"{record['ce']/cycles:.3f}",
                          f"{record['ce_probability']:.3f}", f"{record['we_probability']:.3f}"])
    highs = sum(record["writes"] for record in sram_records if ".u_high." in record["macro"])
    if highs != headers_written:
        fail(f"the high macros took {highs} header writes and the low macros {headers_written}")
    summary = gate["summary"]
    released = int(summary.group(4))
    sram_lines = table("SRAM accesses on the run (ideal 1 write and 1 read a header)",
                       ["macro", "edges", "ce", "writes", "reads", "sweep", "headers", "acc/hdr", "clk/hdr",
                        "ce/cycle", "P(ce)", "P(we)"], sram_rows, "lrrrrrrrrrrr")
    run_line = (f"Run: {cycles} ck_core cycles in {end_ns:.1f} ns, {counts['sweep'][0]} with sweep high "
                f"({counts['reset'][0]} in reset), {headers_written} headers written into the reorder buffer, "
                f"{released} released ({summary.group(5)} flags).")

    # reports
    command = " ".join(shlex.quote(part) for part in [sys.argv[0], *sys.argv[1:]])
    rtl_name = f"{args.label + ', ' if args.label else ''}{Path(args.design).resolve()} files sha256 {design['digest']}"
    elapsed = time.monotonic() - started
    report = [f"Register census of {rtl_name}", f"Command: {command}", "",
              f"Both simulations passed the testbench ({args.plusargs}). RTL {rtl['seconds']:.1f} s, "
              f"census netlist {gate['seconds']:.1f} s, whole run {elapsed:.0f} s.",
              "SRAM accesses, cycles out of reset and the SUMMARY line agree between the RTL and the census "
              f"netlist. ck_core gave {netlist_cycles} edges on the netlist against {cycles} on the RTL, "
              f"{gate['counts']['reset'][0]} and {counts['reset'][0]} of them in reset.",
              "Enable duties are taken on the census netlist, the SRAM table and run figures on the RTL.",
              f"SUMMARY: {summary.group(0)}", run_line, "",
              *unit_lines, "", *sram_lines, "", *ungated_lines, "", *group_lines, ""]
    unknowns = [group for group in groups if group["unknown"]]
    if unknowns:
        worst = max(group["unknown"] for group in unknowns)
        report.append(f"{len(unknowns)} mux enables were unknown at some ck_core edges (at most {worst}), "
                      "counted as not asserted.")
    sram_unknown = sum(record["unknown"] for record in sram_records)
    report.append(f"SRAM edges with ce_in unknown: {sram_unknown}.")
    text_path = work / "census.txt"
    text_path.write_text("\n".join(report) + "\n")

    tsv = ["\t".join(["table", "unit", "kind", "enable", "bits", "duty", "bits_x_idle", "registers"])]
    for row in unit_rows:
        tsv.append("\t".join(["unit", row[0], "ICG/enable/free", "", str(row[4]), "", "",
                              f"{row[1]}/{row[2]}/{row[3]}"]))
    for group in ranked:
        tsv.append("\t".join(["group", group["unit"], group["kind"], group["enable"], str(group["bits"]),
                              f"{group['duty']:.4f}", f"{group['idle_bits']:.2f}",
                              registers_text(group["registers"], group["unit"], widths)]))
    tsv.append("")
    tsv.append("\t".join(["table", "macro", "edges", "ce", "writes", "reads", "sweep_writes", "headers",
                          "ce_per_cycle", "ce_probability", "we_probability"]))
    for record in sram_records:
        tsv.append("\t".join(["sram", record["macro"], *(str(record[key]) for key in
                                                         ("edges", "ce", "writes", "reads", "sweep_writes",
                                                          "headers")),
                              f"{record['ce'] / cycles:.4f}", f"{record['ce_probability']:.4f}",
                              f"{record['we_probability']:.4f}"]))
    tsv.append("\t".join(["run", "cycles", str(cycles), "sweep", str(counts["sweep"][0]), "end_ns", f"{end_ns}",
                          "headers_written", str(headers_written), "released", str(released)]))
    (work / "census.tsv").write_text("\n".join(tsv) + "\n")

    if args.excerpt:
        excerpt = [f"# {command} on {rtl_name}", *unit_lines, *top_lines, *sram_lines, run_line]
        if len(excerpt) > 60:
            fail(f"the excerpt has {len(excerpt)} lines")
        Path(args.excerpt).write_text("\n".join(excerpt) + "\n")

    print("\n".join(unit_lines + [""] + top_lines + [""] + sram_lines + [run_line]))
    print(f"report in {text_path}, table in {work / 'census.tsv'}")
    print(f"register census: PASS ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
