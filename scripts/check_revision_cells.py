#!/usr/bin/env python3
# ============================================================================
# check_revision_cells.py : revision cells held to the floorplan
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ORIENT = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}
CELL = re.compile(r"^u_config\.g_revision\[(\d)\]\.u_cell\.(u_low|u_high|g_(?:low|high)\.u_bit)$")
TIE_PIN = {"u_low": "L", "u_high": "H"}
BUFFER_WIDTH = 324  # BUFx2, in DEF units


class CheckError(Exception):
    pass


def read_plan(path):
    plan = {}
    line_form = re.compile(r"^place_fixed_cell \{(\S+)\} (\S+) \{(\S+) (\S+)\} (\S+)$")
    for line in Path(path).read_text().splitlines():
        if line.startswith("place_fixed_cell"):
            match = line_form.match(line)
            if not match:
                raise CheckError(f"plan line not understood: {line}")
            name, master, x, y, orient = match.groups()
            plan[name] = (master, round(float(x) * 1000), round(float(y) * 1000), ORIENT[orient])
    if len(plan) != 12:
        raise CheckError(f"the plan places {len(plan)} revision cells, not 12")
    return plan


def read_metal_rev(path):
    match = re.search(r"METAL_REV\s*=\s*4'h([0-9A-Fa-f])\s*;", Path(path).read_text())
    if not match:
        raise CheckError(f"no METAL_REV in {path}")
    return int(match.group(1), 16)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components and the nets that touch them, from a DEF."""
    cells = {}
    nets = {}
    routes = {}
    section = None
    net = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not statement and words and words[0] in ("COMPONENTS", "NETS", "END"):
            statement = words
        else:
            statement += words
            if not words or words[-1] != ";":
                continue
        words = [word for word in statement if word != ";"]
        statement = []
        if not words:
            continue
        if words[0] == "COMPONENTS":
            section = "components"
            continue
        if words[0] == "NETS":
            section = "nets"
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section == "components" and words[0] == "-":
            name, master = unescape(words[1]), words[2]
            status = x = y = orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and index + 1 < len(words):
                    status = word
                    if word != "UNPLACED":
                        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            cells[name] = (master, x, y, orient, status)
        elif section == "nets" and words[0] == "-":
            net = unescape(words[1])
            pins = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    pins.append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                else:
                    index += 1
            nets[net] = pins
            if any(".g_revision[" in instance for instance, _ in pins) and "+" in words:
                routes[net] = words[words.index("+"):]
    if not cells:
        raise CheckError(f"no components in {path}")
    pin_net = {}
    for name, pins in nets.items():
        for pin in pins:
            pin_net[pin] = name
    return cells, nets, pin_net, routes


def route_shapes(words):
    """Layers, vias and points of a net's ROUTED statement."""
    layers, vias, points = set(), set(), []
    if "ROUTED" not in words:
        return layers, vias, points
    index = words.index("ROUTED") + 1
    last = [None, None]
    while index < len(words):
        word = words[index]
        if word in ("NEW",):
            last = [None, None]
        elif word == "(":
            coordinates = words[index + 1:index + 3]
            for axis, value in enumerate(coordinates):
                if value != "*":
                    last[axis] = int(value)
            points.append(tuple(last))
            index += 4
            continue
        elif word == "RECT":
            index += 6
            continue
        elif word == "+":
            break
        elif word.startswith("VIA") or "_VIA" in word or word.startswith("via"):
            vias.add(word)
        elif re.fullmatch(r"M\d+", word):
            layers.add(word)
        index += 1
    return layers, vias, points


def check(plan, metal_rev, cells, nets, pin_net, routes):
    faults = []
    for name, (master, x, y, orient) in sorted(plan.items()):
        if name not in cells:
            faults.append(f"{name}: missing")
            continue
        got_master, got_x, got_y, got_orient, status = cells[name]
        if got_master != master:
            faults.append(f"{name}: master {got_master}, planned {master}")
        if (got_x, got_y, got_orient) != (x, y, orient):
            faults.append(f"{name}: at ({got_x}, {got_y}) {got_orient}, planned ({x}, {y}) {orient}")
        if status != "FIXED":
            faults.append(f"{name}: {status}, not FIXED")

    for bit in range(4):
        base = f"u_config.g_revision[{bit}].u_cell"
        buffers = [name for name in plan if name.startswith(base) and name.endswith(".u_bit")]
        high = (metal_rev >> bit) & 1
        wanted, other = ("u_high", "u_low") if high else ("u_low", "u_high")
        wanted_net = pin_net.get((f"{base}.{wanted}", TIE_PIN[wanted]))
        other_net = pin_net.get((f"{base}.{other}", TIE_PIN[other]))
        buffer_net = pin_net.get((buffers[0], "A")) if buffers else None
        if buffer_net is None or buffer_net != wanted_net:
            faults.append(f"bit {bit}: buffer input on {buffer_net}, METAL_REV {metal_rev:X} wants the "
                          f"{wanted[2:]} tie's net {wanted_net}")
        if other_net is not None and len(nets[other_net]) > 1:
            faults.append(f"bit {bit}: the {other[2:]} tie drives {len(nets[other_net]) - 1} pins")
        # The bit's net must stay on M1 and M2, with V1 alone, inside its row
        # of three cells, so that a metal step touches those masks only.
        if buffer_net is not None and buffer_net in routes:
            layers, vias, points = route_shapes(routes[buffer_net])
            row = [plan[name] for name in plan if name.startswith(base + ".")]
            west = min(x for _, x, _, _ in row)
            east = max(x for _, x, _, _ in row) + BUFFER_WIDTH
            south = min(y for _, _, y, _ in row)
            if not layers <= {"M1", "M2"} or not vias <= {"VIA12"}:
                faults.append(f"bit {bit}: the bit's net uses {sorted(layers | vias)}, not M1, M2 and VIA12 alone")
            outside = [point for point in points if point[0] is None or not west <= point[0] <= east
                       or not south <= point[1] <= south + 270]
            if outside:
                faults.append(f"bit {bit}: the bit's net leaves its row of cells at {outside[0]}")
        elif buffer_net is not None and routes:
            faults.append(f"bit {bit}: the bit's net {buffer_net} has no routing")
        output_net = pin_net.get((buffers[0], "Y")) if buffers else None
        if output_net is None or len(nets[output_net]) < 2:
            faults.append(f"bit {bit}: the buffer drives nothing")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Revision cells against the floorplan plan and METAL_REV.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--package", required=True, help="RTL package that holds METAL_REV")
    parser.add_argument("--metal-rev", type=lambda text: int(text, 0), help="expected METAL_REV, else the package's")
    parser.add_argument("--def", dest="defs", nargs="+", required=True)
    parser.add_argument("--plant", choices=["move", "tie", "route"],
                        help="change the first DEF in memory and pass only if the check then fails")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        metal_rev = arguments.metal_rev if arguments.metal_rev is not None else read_metal_rev(arguments.package)
        status = 0
        for path in arguments.defs:
            cells, nets, pin_net, routes = read_def(path)
            if arguments.plant == "move":
                name = sorted(plan)[0]
                master, x, y, orient, state = cells[name]
                cells[name] = (master, x + 54, y, orient, state)
            elif arguments.plant == "route":
                net = pin_net.get(("u_config.g_revision[1].u_cell.g_low.u_bit", "A"))
                if net not in routes:
                    raise CheckError(f"{path} holds no routing of the bit's net, so a route plant cannot apply")
                routes[net] = routes[net] + ["NEW", "M3", "(", "132651", "19359", ")", "VIA23"]
            elif arguments.plant == "tie":
                buffer = "u_config.g_revision[2].u_cell.g_low.u_bit"
                pin_net[(buffer, "A")] = pin_net.get(("u_config.g_revision[2].u_cell.u_high", "H"))
            faults = check(plan, metal_rev, cells, nets, pin_net, routes)
            if arguments.plant:
                if faults:
                    print(f"pass  planted {arguments.plant} in {path} is found: {faults[0]}")
                    return 0
                print(f"FAIL  planted {arguments.plant} in {path} passed the check")
                return 1
            for fault in faults:
                print(f"FAIL  {path}: {fault}")
            if faults:
                status = 1
            else:
                print(f"pass  {path}: 12 revision cells fixed as planned, METAL_REV {metal_rev:X}")
        return status
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  revision cells: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
