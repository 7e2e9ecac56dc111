#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout held to the floorplan and scan targets
# ============================================================================
"""Holds the floorplan DEF, the placed DEF and the flow's settings to the
floorplan and scan targets of the specification. Prints one line a rule and
exits 1 if any rule fails, 2 if the check cannot run."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 2.5
# A 2.16 um step of the die's width moves its aspect by 0.016 at this height,
# so the nearest outline on the grid lies within 0.008 of the target.
ASPECT_TOLERANCE = 0.01
MACRO_ROW_X = 20.0
ROW_X_TOLERANCE = 0.5
HEADER_MACRO = "fakeram_256x128"
TAG_MACRO = "fakeram7_256x32"
MACROS_EACH = 8
MIN_CHANNEL = 4.0
SCAN_CHAINS = 32
CHAIN_SPREAD = 0.02
SCAN_EN_FANOUT = 100
TOP_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
WEST_ORDER = ["rp0", "rp1", "rp2", "rp3"]
EAST_ORDER = ["rel0", "ack0", "rel1", "ack1"]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}}
CLOCKS = ["pclk_g6", "pclk_g5", "scan_clk"]
CLOCK_MIDDLE_SHARE = 0.05

# Pins of a fakeram all lie on its west edge in R0. The orientations that
# put them on the east edge:
EAST_FACING = {"FN", "S"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z_]+)\s*\?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    classes = {}
    m4_pins = defaultdict(list)
    for path in paths:
        macro = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and not pin:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "M4" and macro.startswith("fakeram"):
                if not pin.startswith(("VDD", "VSS")):
                    m4_pins[macro].append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == macro:
                    macro = None
    return sizes, classes, m4_pins


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    layout = {}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    dbu = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    layout["die"] = tuple(int(value) / dbu for value in match.groups())

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    boxes = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, _, step, _ in rows]
    if not boxes:
        raise CheckError("the DEF has no rows")
    row_height = 0.27 * dbu
    layout["core"] = (min(b[0] for b in boxes) / dbu, min(b[1] for b in boxes) / dbu,
                      max(b[2] for b in boxes) / dbu, (max(b[1] for b in boxes) + row_height) / dbu)

    layout["tracks"] = {}
    for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        layout["tracks"].setdefault((layer, axis), (int(start) / dbu, int(step) / dbu))

    components = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) if place else None
        components[name] = (master, location)
    layout["components"] = components

    pins = {}
    for entry in section(text, "PINS"):
        name = unescape(entry.split()[1])
        use = re.search(r"\+ USE (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
        }
    layout["pins"] = pins

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (match.group(1).split(";") if match else []):
        rect = re.search(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rect:
            soft = "SOFT" in rect.group(1) or "PARTIAL" in rect.group(1)
            blockages.append((soft, tuple(int(v) / dbu for v in rect.groups()[1:])))
    layout["blockages"] = blockages

    nets = {}
    for entry in section(text, "NETS"):
        name = unescape(entry.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry)]
    layout["nets"] = nets
    return layout


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def area_of(components, sizes):
    total = 0.0
    for name, (master, _) in components.items():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        total += width * height
    return total


def check_outline(start, sizes):
    x0, y0, x1, y1 = start["core"]
    width, height = x1 - x0, y1 - y0
    utilization = 100 * area_of(start["components"], sizes) / (width * height)
    die_x0, die_y0, die_x1, die_y1 = start["die"]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    aspect = die_width / die_height
    return [
        (abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
         f"utilization at the start {utilization:.1f}% (target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f})"),
        (abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
         f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.4f} (target {ASPECT_RATIO} +- {ASPECT_TOLERANCE}), "
         f"core {width:.2f} x {height:.2f} um"),
    ]


def macro_boxes(layout, sizes):
    boxes = {}
    for name, (master, location) in layout["components"].items():
        if master in (HEADER_MACRO, TAG_MACRO):
            if location is None:
                raise CheckError(f"macro {name} is not placed")
            x, y, orient = location
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, x, y, x + width, y + height, orient)
    return boxes


def check_macros(layout, sizes, m4_pins):
    results = []
    boxes = macro_boxes(layout, sizes)
    headers = [n for n, b in boxes.items() if b[0] == HEADER_MACRO]
    tags = [n for n, b in boxes.items() if b[0] == TAG_MACRO]
    results.append((len(headers) == MACROS_EACH and len(tags) == MACROS_EACH,
                    f"{len(headers)} {HEADER_MACRO} and {len(tags)} {TAG_MACRO} (target {MACROS_EACH} each)"))
    if not boxes:
        return results

    core_top = layout["core"][3]
    top_edges = defaultdict(float)
    for name, (master, x0, y0, x1, y1, orient) in boxes.items():
        top_edges[round(x0, 2)] = max(top_edges[round(x0, 2)], y1)
    # A header column ends the tag stack's gap (two rows) short of the edge.
    low_columns = [x for x, top in top_edges.items() if abs(top - core_top) > 0.6]
    results.append((not low_columns, f"every macro column reaches the core's north edge ({len(top_edges)} columns)"))

    west = min(b[1] for b in boxes.values())
    results.append((abs(west - MACRO_ROW_X) <= ROW_X_TOLERANCE, f"macro row starts at x {west:.2f} um (target {MACRO_ROW_X})"))

    # bank order west to east, by kind
    for master in (HEADER_MACRO, TAG_MACRO):
        placed = sorted((b[1], int(re.search(r"bank\D{0,3}(\d+)", n).group(1))) for n, b in boxes.items() if b[0] == master)
        banks = [bank for _, bank in placed]
        if master == TAG_MACRO:
            banks = [bank // 2 for bank in banks]
        results.append((banks == sorted(banks), f"{master} in bank order west to east: {banks}"))

    # Each pin edge faces a channel whose far side is a pin edge facing back.
    faults = []
    for name, (master, x0, y0, x1, y1, orient) in boxes.items():
        east = orient in EAST_FACING
        edge = x1 if east else x0
        facing = []
        for other, (_, ox0, oy0, ox1, oy1, oorient) in boxes.items():
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            gap = ox0 - edge if east else edge - ox1
            if gap >= -1e-6:
                facing.append((gap, other, oorient))
        if not facing:
            faults.append(f"{name} ({orient}) faces the row's end")
            continue
        gap, other, oorient = min(facing)
        back = (oorient not in EAST_FACING) if east else (oorient in EAST_FACING)
        if gap < MIN_CHANNEL or not back:
            faults.append(f"{name} ({orient}) faces {other} ({oorient}) across {gap:.2f} um")
    results.append((not faults, "macro pin edges face a channel and a partner" + (": " + "; ".join(faults[:4]) if faults else "")))

    # pins on the M4 tracks
    start, step = layout["tracks"].get(("M4", "Y"), (None, None))
    off_track = []
    for name, (master, x0, y0, x1, y1, orient) in boxes.items():
        height = y1 - y0
        for centre in m4_pins[master]:
            y = y0 + (height - centre if orient in ("S", "FS") else centre)
            if start is None or abs(((y - start) / step) - round((y - start) / step)) > 1e-3:
                off_track.append(name)
                break
    results.append((not off_track and start is not None, f"macro pins on M4 tracks ({len(off_track)} macros off)"))
    return results, boxes


def check_keepouts(layout, sizes, classes, boxes, halo):
    results = []
    channels = []
    for name, (master, x0, y0, x1, y1, orient) in boxes.items():
        if orient in EAST_FACING:
            partner = min(((b[1] - x1, b) for n, b in boxes.items() if b[1] >= x1 - 1e-6 and b[2] < y1 and b[4] > y0), default=None)
            if partner and partner[0] >= MIN_CHANNEL:
                channels.append((x1, y0, partner[1][1], y1))
    # the two tags of a stack share one channel
    columns = defaultdict(list)
    for channel in channels:
        columns[(round(channel[0], 3), round(channel[2], 3))].append(channel)
    channels = [(x0, min(c[1] for c in group), x1, max(c[3] for c in group)) for (x0, x1), group in columns.items()]
    hard = [box for soft, box in layout["blockages"] if not soft]
    uncovered = [c for c in channels
                 if not any(b[0] <= c[0] + 1e-6 and b[2] >= c[2] - 1e-6 and b[1] <= c[1] + 1e-6 and b[3] >= c[3] - 1e-6 for b in hard)]
    results.append((channels and not uncovered, f"{len(channels)} pin channels, {len(uncovered)} without a hard placement blockage"))

    intruders = []
    zones = channels + [(b[1] - halo, b[2] - halo, b[3] + halo, b[4] + halo) for b in boxes.values()]
    for name, (master, location) in layout["components"].items():
        if master in (HEADER_MACRO, TAG_MACRO) or location is None:
            continue
        if classes.get(master, "").startswith("CORE WELLTAP"):
            continue
        x, y, _ = location
        width, height = sizes[master]
        for zx0, zy0, zx1, zy1 in zones:
            if x < zx1 - 1e-6 and x + width > zx0 + 1e-6 and y < zy1 - 1e-6 and y + height > zy0 + 1e-6:
                intruders.append(name)
                break
    results.append((not intruders, f"no cell in a channel or within {halo} um of a macro ({len(intruders)} found"
                    + (f", such as {intruders[0]})" if intruders else ")")))
    return results


def port_group(name):
    return re.match(r"([a-z]+\d?)_", name).group(1) if re.match(r"([a-z]+\d?)_", name) else name


def check_pins(layout):
    results = []
    die = layout["die"]
    sides = defaultdict(list)
    unplaced = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        side = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1
                else "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
        sides[side].append((name, x, y, pin["layer"]))
    results.append((not unplaced, f"every signal pin placed ({len(unplaced)} not)"))

    expected = {"west": lambda n: port_group(n) in WEST_ORDER,
                "east": lambda n: port_group(n) in EAST_ORDER}
    wrong = []
    for side, members in sides.items():
        for name, x, y, layer in members:
            want = "west" if expected["west"](name) else "east" if expected["east"](name) else "south"
            if side != want:
                wrong.append(f"{name} on {side}")
            elif layer not in EDGE_LAYERS[side]:
                wrong.append(f"{name} on {layer}")
    results.append((not wrong, "pins on their sides and layers" + (": " + ", ".join(wrong[:5]) if wrong else "")))

    for side, order in (("west", WEST_ORDER), ("east", EAST_ORDER)):
        north_to_south = [port_group(name) for name, x, y, layer in sorted(sides[side], key=lambda p: -p[2])]
        groups = [g for i, g in enumerate(north_to_south) if i == 0 or g != north_to_south[i - 1]]
        results.append((groups == order, f"{side} edge north to south: {', '.join(groups)}"))

    south = [name for name, x, y, layer in sorted(sides["south"], key=lambda p: p[1])]
    positions = [south.index(clock) if clock in south else -1 for clock in CLOCKS]
    adjacent = -1 not in positions and positions == list(range(positions[0], positions[0] + len(CLOCKS)))
    middle = True
    if -1 not in positions:
        x_mid = layout["pins"][CLOCKS[1]]["at"][0]
        middle = abs(x_mid - (die[0] + die[2]) / 2) <= CLOCK_MIDDLE_SHARE * (die[2] - die[0])
    results.append((adjacent and middle, f"clock pins adjacent in the south middle: {' '.join(CLOCKS)}"))
    return results


def check_layers(layout, settings):
    results = []
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    results.append((top == TOP_LAYER and bottom in LAYERS[:LAYERS.index(TOP_LAYER) + 1],
                    f"flow routing layers {bottom} to {top} (signals on M1 to {TOP_LAYER})"))
    high = [name for name, pin in layout["pins"].items()
            if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(TOP_LAYER)]
    supply = [name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {layout["pins"][name]["layer"] for name in supply}
    results.append((not high, f"no pin above {TOP_LAYER} ({len(high)} found)"))
    results.append((supply and supply_layers == {TOP_LAYER}, f"supply pins on {sorted(supply_layers)} (target {TOP_LAYER})"))
    return results


def check_scan(layout):
    components = layout["components"]
    nets = layout["nets"]
    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    by_pin = {}
    port_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                port_net[pin] = net
            else:
                by_pin[(inst, pin)] = net

    def loads(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN"]

    def through_buffers(net, want_pin, seen):
        """Readers of a net behind buffers and inverters, as (inst, pin)."""
        found = []
        for inst, pin in loads(net):
            master = components.get(inst, ("", None))[0]
            if pin == want_pin and inst in flops:
                found.append((inst, pin))
            elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                found.extend(through_buffers(by_pin.get((inst, "Y")), want_pin, seen))
        return found

    results = []
    lengths = []
    chained = set()
    faults = []
    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        if net is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            continue
        length = 0
        while True:
            next_flops = through_buffers(net, "SI", set())
            if len(next_flops) != 1:
                ends = any(inst == "PIN" and pin == f"scan_out[{chain}]" for inst, pin in nets.get(net, []))
                if not next_flops and not ends:
                    # an output buffer may stand between the last flop and the port
                    out = port_net.get(f"scan_out[{chain}]")
                    ends = out is not None and out in reachable(net, nets, components, by_pin)
                if not ends or next_flops:
                    faults.append(f"chain {chain} breaks after {length} flops")
                break
            flop = next_flops[0][0]
            if flop in chained:
                faults.append(f"chain {chain} loops at {flop}")
                break
            chained.add(flop)
            length += 1
            net = by_pin.get((flop, "QN"))
        lengths.append(length)

    results.append((not faults and len(lengths) == SCAN_CHAINS,
                    f"{SCAN_CHAINS} chains from scan_in to scan_out" + (": " + "; ".join(faults[:4]) if faults else "")))
    if lengths:
        mean = sum(lengths) / len(lengths)
        spread = (max(lengths) - min(lengths)) / mean if mean else 1.0
        results.append((spread <= CHAIN_SPREAD and mean > 0,
                        f"chains of {min(lengths)} to {max(lengths)} flops (spread {100 * spread:.1f}%, limit {100 * CHAIN_SPREAD:.0f}%)"))
    results.append((chained == flops, f"{len(chained)} of {len(flops)} scan flops on a chain"))

    # scan_en reaches every SE through a buffer tree
    start = port_net.get("scan_en")
    reached = set()
    widest = 0
    frontier = [start] if start else []
    while frontier:
        net = frontier.pop()
        members = loads(net)
        widest = max(widest, len(members))
        for inst, pin in members:
            master = components.get(inst, ("", None))[0]
            if pin == "SE":
                reached.add(inst)
            elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                frontier.append(by_pin.get((inst, "Y")))
    gates = {name for name, (master, _) in components.items() if master.startswith("ICG")}
    tied = {name for name in gates
            if any(components.get(inst, ("", None))[0].startswith("TIELO")
                   for inst, pin in nets.get(by_pin.get((name, "SE")), []) if inst != "PIN")}
    loose = gates - reached - tied
    results.append((not loose, f"clock gates: {len(gates & reached)} on scan_en, {len(tied)} tied low, {len(loose)} on neither"))
    results.append((flops <= reached and widest <= SCAN_EN_FANOUT,
                    f"scan_en tree reaches {len(flops & reached)} of {len(flops)} scan flops, widest net {widest} loads (limit {SCAN_EN_FANOUT})"))
    return results


def reachable(net, nets, components, by_pin):
    found = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current in found or current is None:
            continue
        found.add(current)
        for inst, pin in nets.get(current, []):
            master = components.get(inst, ("", None))[0]
            if re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                frontier.append(by_pin.get((inst, "Y")))
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan, before placement")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    parser.add_argument("--settings", required=True, help="the flow's make settings")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        sizes, classes, m4_pins = read_lef(arguments.lef)
        start = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        halo = float(settings["MACRO_HALO"])

        results = []
        results += check_outline(start, sizes)
        macro_results, boxes = check_macros(placed, sizes, m4_pins)
        results += macro_results
        results += check_keepouts(placed, sizes, classes, boxes, halo)
        results += check_pins(placed)
        results += check_layers(placed, settings)
        results += check_scan(placed)
    except (CheckError, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL  the check could not run: {type(error).__name__}: {error}")
        return 2

    for passed, text in results:
        print(f"{'pass' if passed else 'FAIL'}  {text}")
    failed = sum(1 for passed, _ in results if not passed)
    print(f"floorplan check: {len(results) - failed} of {len(results)} rules pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
