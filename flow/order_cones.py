#!/usr/bin/env python3
# ============================================================================
# order_cones.py : changed registers and their cones for the change stage
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    cells = {}
    ports = set()
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        width = match.group(2)
        if width:
            high, low = (int(x) for x in re.findall(r"\d+", width))
            ports.update(f"{match.group(3)}[{i}]" for i in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(match.group(3))

    for block in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = block.group(1), plain(block.group(2)), block.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        if master not in directions:
            raise Failure(f"{path}: no LEF pins for {master} ({name})")
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net:
                pins[pin] = plain(net)
        cells[name] = (master, pins)
    return cells, ports


def drivers_of(cells, directions):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (name, pin)
    return drivers


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def is_register(master):
    return bool(SEQUENTIAL.match(master))


def cone(cells, drivers, directions, start_net):
    """Combinational cells behind a net, and the nets where the cone stops."""
    inside = set()
    boundary = set()
    stack = [start_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            boundary.add(net)
            continue
        name, _ = driver
        master, pins = cells[name]
        if is_register(master):
            boundary.add(net)
            continue
        inside.add(name)
        for pin, pin_net in pins.items():
            if directions[master].get(pin) == "input":
                stack.append(pin_net)
    return inside, boundary


def data_net(master, pins):
    if "D" not in pins:
        raise Failure(f"register of {master} has no D pin")
    return pins["D"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the released layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--expected", nargs="+", required=True, help="changed registers, as named in the netlists")
    parser.add_argument("--tcl", required=True, help="cone description for the change stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    base_cells, _ = read_netlist(args.base, directions)
    new_cells, new_ports = read_netlist(args.new, directions)
    new_drivers = drivers_of(new_cells, directions)

    base_registers = {n for n, (m, _) in base_cells.items() if is_register(m)}
    new_registers = {n for n, (m, _) in new_cells.items() if is_register(m)}
    added = sorted(new_registers - base_registers)
    removed = sorted(base_registers - new_registers)
    if removed:
        raise Failure(f"registers of the released netlist are gone: {' '.join(removed[:5])}")

    # Registers whose combinational fan-in reaches an added register
    added_outputs = {net for n in added for pin, net in new_cells[n][1].items()
                     if directions[new_cells[n][0]].get(pin) == "output"}
    changed = list(added)
    cones = {}
    for name in sorted(new_registers):
        master, pins = new_cells[name]
        if not master.startswith("DFF"):
            continue
        inside, boundary = cone(new_cells, new_drivers, directions, data_net(master, pins))
        cones[name] = (inside, boundary)
        if name not in added and boundary & added_outputs:
            changed.append(name)

    if sorted(changed) != sorted(args.expected):
        raise Failure("changed registers differ from the expected ones:\n  found    "
                      + " ".join(sorted(changed)) + "\n  expected " + " ".join(sorted(args.expected)))

    copied = set()
    boundary = set()
    for name in changed:
        copied |= cones[name][0]
        boundary |= cones[name][1]

    # Every boundary net is a register output, or a port of the design.
    sources = {}
    for net in sorted(boundary):
        if net in new_drivers:
            inst, pin = new_drivers[net]
            sources[net] = ("register", inst, pin)
        elif net in new_ports:
            sources[net] = ("port", net, "")
        else:
            raise Failure(f"cone input {net} has no driver")

    with open(args.tcl, "w") as out:
        out.write("# written by flow/order_cones.py\n")
        out.write("set order_added {\n")
        for name in added:
            master, pins = new_cells[name]
            out.write(f"  {{{{{name}}} {master} {{{' '.join('{%s} {%s}' % kv for kv in sorted(pins.items()))}}}}}\n")
        out.write("}\n")
        out.write("set order_changed {\n")
        for name in sorted(changed):
            if name in added:
                continue
            master, pins = new_cells[name]
            out.write(f"  {{{{{name}}} {{{data_net(master, pins)}}}}}\n")
        out.write("}\n")
        out.write("set order_cells {\n")
        for name in sorted(copied):
            master, pins = new_cells[name]
            out.write(f"  {{{{{name}}} {master} {{{' '.join('{%s} {%s}' % kv for kv in sorted(pins.items()))}}}}}\n")
        out.write("}\n")
        out.write("set order_sources {\n")
        for net, (kind, inst, pin) in sources.items():
            out.write(f"  {{{{{net}}} {kind} {{{inst}}} {{{pin}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"registers added      {len(added)}\n")
        report.write(f"registers changed    {len(changed) - len(added)}\n")
        report.write(f"cells copied         {len(copied)}\n")
        report.write(f"cone inputs          {len(sources)}\n")
        for name in sorted(changed):
            report.write(f"  {'added  ' if name in added else 'changed'}  {name}  "
                         f"{len(cones[name][0]) if name in cones else 0} cells\n")
    print(Path(args.report).read_text(), end="")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"order_cones: {failure}", file=sys.stderr)
        sys.exit(1)
