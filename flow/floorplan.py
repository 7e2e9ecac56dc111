#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline, macro row and pins from the netlist
# ============================================================================
"""Writes the floorplan commands that the layout script sources.

The outline follows from the synthesized cell area, the flops' growth at the
scan swap, the taps and the macros at the starting utilization. The macro row,
its pin channels and the pin order follow the specification's floorplan.
"""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Kit grid (ASAP7, um)
# ----------------------------------------------------------------------------
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
# 2.16 um is a whole number of rows, sites and M4 and M5 tracks, so an outline
# in steps of it keeps the macro pins, whose pitch is 0.048, on track.
OUTLINE_STEP = 2.16
CORE_MARGIN = 2.16
UTILIZATION_BAND = 0.005

TRACKS = {
    # layer: (direction of the wires, offset, pitch)
    "M3": ("vertical", 0.009, 0.036),
    "M4": ("horizontal", 0.012, 0.048),
    "M5": ("vertical", 0.012, 0.048),
    "M6": ("horizontal", 0.016, 0.064),
    "M7": ("vertical", 0.016, 0.064),
}

# Share of the vertical tracks in a pin channel left to signals once the
# power straps, vias and pin escapes have taken theirs.
CHANNEL_TRACK_SHARE = 0.8

SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
TAP_DISTANCE = 25.0
TAP_CELL = "TAPCELL_ASAP7_75t_R"

HEADER_MACRO = "fakeram_256x128"
TAG_MACRO = "fakeram7_256x32"

# Macros never abut. Their pins and supply pins on M4 run to the edge of the
# abstract, and abutted edges broke the router's M1 to M4 spacing, so the
# backs of facing pairs and the two halves of a tag stack stand two rows
# apart. Every column stands on the row's foot, and the header columns end
# that gap short of the north edge.
MACRO_GAP = 2 * ROW_HEIGHT


def snap(value, step, up=False):
    count = math.ceil(value / step - 1e-9) if up else round(value / step)
    return round(count * step, 4)


def on_track(layer, value):
    _, offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    pin_rows = {}
    for path in paths:
        name = None
        pin = None
        signal = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pins[name] = 0
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
                signal = False
            elif words[0] == "USE" and pin and words[1].rstrip(";") == "SIGNAL":
                pins[name] += 1
                signal = True
            elif words[0] == "RECT" and signal and name not in pin_rows:
                pin_rows[name] = (float(words[2]) + float(words[4])) / 2
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, pins, pin_rows


def flipped_on_track(target, height, pin_row):
    """Highest y at or below target that puts a flipped macro's pins on M4 tracks."""
    _, offset, pitch = TRACKS["M4"]
    pin = height - pin_row
    steps = math.floor((target + pin - offset) / pitch + 1e-9)
    return round(offset - pin + steps * pitch, 4)


def read_netlist(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    ports = []
    cells = []
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
    port = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w, ]+);")
    in_top = False
    with opener(path, "rt") as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = True
            elif line.startswith("endmodule"):
                in_top = False
            if not in_top:
                continue
            match = port.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in [n.strip() for n in names.split(",") if n.strip()]:
                    ports.append((name, direction, msb, lsb))
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return ports, cells


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def outline(cells, sizes, utilization, aspect):
    cell_area = 0.0
    macro_area = 0.0
    scan_growth = 0.0
    flops = 0
    missing = set()
    for master, _ in cells:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith(("fakeram", "fakeregfile")):
            macro_area += width * height
            continue
        cell_area += width * height
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SCAN_SWAP:
            flops += 1
            scan_width, scan_height = sizes[f"{SCAN_SWAP[stem]}_ASAP7_75t_{flavour}"]
            scan_growth += scan_width * scan_height - width * height
    if missing:
        sys.exit(f"floorplan: no LEF size for {sorted(missing)[:5]}")

    # Taps are estimated from a first outline and added once.
    tap_width, tap_height = sizes[TAP_CELL]
    area = (cell_area + scan_growth + macro_area) / utilization
    height = math.sqrt(area / aspect)
    width = height * aspect
    rows = height / ROW_HEIGHT
    tap_area = rows * (width / TAP_DISTANCE + 2) * tap_width * tap_height
    area = (cell_area + scan_growth + macro_area + tap_area) / utilization

    # The die's sides are chosen on the grid, nearest the aspect among the
    # outlines that stay within half a point of the starting utilization.
    # Snapping one side first and deriving the other moves the aspect by up
    # to a grid step over the height.
    best = None
    steps = round(math.sqrt(area / aspect) / OUTLINE_STEP)
    for rows in range(steps - 4, steps + 5):
        height = rows * OUTLINE_STEP
        for columns in (math.floor(area / height / OUTLINE_STEP), math.ceil(area / height / OUTLINE_STEP)):
            width = columns * OUTLINE_STEP
            share = area * utilization / (width * height)
            if abs(share - utilization) > UTILIZATION_BAND:
                continue
            die_aspect = (width + 2 * CORE_MARGIN) / (height + 2 * CORE_MARGIN)
            key = (round(abs(die_aspect - aspect), 6), abs(share - utilization))
            if best is None or key < best[0]:
                best = (key, round(width, 4), round(height, 4))
    if best is None:
        sys.exit("floorplan: no outline on the grid near the utilization")
    _, width, height = best
    return {
        "cell_area": cell_area, "scan_growth": scan_growth, "flops": flops,
        "macro_area": macro_area, "tap_area": tap_area,
        "core_width": width, "core_height": height,
        "utilization": (cell_area + scan_growth + macro_area + tap_area) / (width * height),
    }


# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
def bank_of(name):
    match = re.search(r"bank\D{0,3}(\d+)", name)
    if not match:
        sys.exit(f"floorplan: no bank index in the macro name {name}")
    return int(match.group(1))


def channel_width(pins):
    tracks_per_um = sum(1.0 / pitch for direction, _, pitch in TRACKS.values() if direction == "vertical")
    return snap(pins / (tracks_per_um * CHANNEL_TRACK_SHARE), SITE_WIDTH, up=True)


def macro_row(cells, sizes, signal_pins, pin_rows, row_x, core_top):
    headers = {}
    tags = {}
    for master, name in cells:
        if master == HEADER_MACRO:
            headers[bank_of(name)] = name
        elif master == TAG_MACRO:
            tags[bank_of(name)] = name
    banks = sorted(headers)
    if banks != sorted(tags) or len(banks) % 4:
        sys.exit(f"floorplan: banks {banks} with headers and {sorted(tags)} with tags; need whole groups of four")

    header_width, header_height = sizes[HEADER_MACRO]
    tag_width, tag_height = sizes[TAG_MACRO]
    header_channel = channel_width(2 * signal_pins[HEADER_MACRO])
    tag_channel = channel_width(4 * signal_pins[TAG_MACRO])
    row_height = max(header_height, 2 * tag_height + MACRO_GAP)
    row_y = round(core_top - row_height, 4)

    # Each group of four banks is three facing pairs: headers of the first two
    # banks, the tag stacks, headers of the last two. The west column of a pair
    # is turned so that both pin edges face the channel between them. Both
    # columns are also flipped north to south, which brings the clock, enable
    # and write pins from the far end of the channel to its mouth.
    placements = []
    channels = []
    x = row_x
    for group in range(0, len(banks), 4):
        b = banks[group:group + 4]
        pairs = [
            ("header", [[b[0]], [b[1]]], header_width, header_channel),
            ("tag", [[b[0], b[1]], [b[2], b[3]]], tag_width, tag_channel),
            ("header", [[b[2]], [b[3]]], header_width, header_channel),
        ]
        for kind, (west, east), width, channel in pairs:
            x = snap(x, SITE_WIDTH)
            for column, orient, column_x in ((west, "R180", x), (east, "MX", snap(x + width + channel, SITE_WIDTH))):
                for level, bank in enumerate(column):
                    name = headers[bank] if kind == "header" else tags[bank]
                    y = row_y + level * (tag_height + MACRO_GAP) if kind == "tag" else row_y
                    master = TAG_MACRO if kind == "tag" else HEADER_MACRO
                    y = flipped_on_track(y, sizes[master][1], pin_rows[master])
                    placements.append((name, kind, bank, column_x, y, orient))
            channels.append((round(x + width, 4), snap(x + width + channel, SITE_WIDTH), kind))
            x = snap(x + width + channel, SITE_WIDTH) + width + MACRO_GAP
    x -= MACRO_GAP
    return placements, channels, row_y, x


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def spread(names, start, end, layers, edge_value, side):
    """Even spacing from start to end, layers alternating, snapped to tracks."""
    placed = []
    step = (end - start) / len(names)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        along = start + (index + 0.5) * step
        along = on_track(layer, along)
        placed.append((name, layer, side, along, edge_value))
    return placed


def pins(ports, die_width, die_height, channels_end):
    bits = {}
    for name, direction, msb, lsb in ports:
        bits[name] = port_bits(name, msb, lsb)

    def group(prefix):
        return bits[f"{prefix}_valid"] + bits[f"{prefix}_data"] + bits[f"{prefix}_ready"]

    placed = []
    margin = 2.0

    # west: root ports, rp0 at the north end
    west = [bit for port in range(4) for bit in group(f"rp{port}")]
    west_span = (die_height - 2 * margin) / len(west)
    for index, name in enumerate(west):
        layer = ("M4", "M6")[index % 2]
        y = on_track(layer, die_height - margin - (index + 0.5) * west_span)
        placed.append((name, layer, "west", 0.0, y))

    # east: bridge, north to south rel0, ack0, rel1, ack1
    east = group("rel0") + group("ack0") + group("rel1") + group("ack1")
    east_span = (die_height - 2 * margin) / len(east)
    for index, name in enumerate(east):
        layer = ("M4", "M6")[index % 2]
        y = on_track(layer, die_height - margin - (index + 0.5) * east_span)
        placed.append((name, layer, "east", die_width, y))

    # south: one scan pair below each of 32 equal slices of the width, the
    # three clocks adjacent in the middle, controls and the ID beside them
    south = []
    chains = len(bits["scan_in"])
    slice_width = (die_width - 2 * margin) / chains
    for chain in range(chains):
        centre = margin + (chain + 0.5) * slice_width
        south.append((bits["scan_in"][chain], centre - 0.48))
        south.append((bits["scan_out"][chain], centre + 0.48))
    middle = die_width / 2
    clocks = ["pclk_g6", "pclk_g5", "scan_clk"]
    controls_west = ["clk_sel", "por_n"]
    controls_east = ["rst_n", "test_mode", "scan_en"]
    pitch = 1.44
    for index, name in enumerate(clocks):
        south.append((name, middle + (index - 1) * pitch))
    for index, name in enumerate(reversed(controls_west)):
        south.append((name, middle - (index + 2) * pitch))
    for index, name in enumerate(controls_east):
        south.append((name, middle + (index + 2) * pitch))
    identity = bits["cfg_self_id"]
    for index, name in enumerate(reversed(identity)):
        south.append((name, middle - (index + 2 + len(controls_west)) * pitch))

    # Scan pairs give way to the cluster in the middle by a track at a time.
    taken = set()
    for name, x in sorted(south, key=lambda item: item[0] not in clocks + controls_west + controls_east + identity):
        x = on_track("M5", x)
        while any(abs(x - other) < 0.24 for other in taken):
            x = on_track("M5", x + 0.048)
        taken.add(x)
        placed.append((name, "M5", "south", x, 0.0))

    names = {entry[0] for entry in placed}
    every = {bit for name in bits for bit in bits[name]}
    if names != every:
        sys.exit(f"floorplan: ports without a side: {sorted(every - names)[:8]}")
    return placed


# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------
# The four METAL_REV cells sit in four rows, one above the other, beside the
# configuration unit's read path, which the placement of release 2.0 put about
# (132.3, 20.2) um. The spot lies between two tap columns (126.9 and 151.8 um).
REVISION_SITE = (132.3, 19.0)
REVISION_CELL = re.compile(r"^u_config\.g_revision\[(\d)\]\.u_cell\.(u_low|u_high|g_(?:low|high)\.u_bit)$")
REVISION_ORDER = ("u_low", "u_high", "u_bit")


def revision_cells(cells, sizes, core):
    """Places of the revision cells: tie-low, tie-high, then the buffer, abutted."""
    found = {}
    for master, name in cells:
        match = REVISION_CELL.match(name)
        if match:
            role = match.group(2).split(".")[-1]
            found[(int(match.group(1)), role)] = (name, master)
    expected = {(bit, role) for bit in range(4) for role in REVISION_ORDER}
    if set(found) != expected:
        sys.exit(f"floorplan: revision cells missing from the netlist: {sorted(expected - set(found))}")

    first_row = round((REVISION_SITE[1] - core[1]) / ROW_HEIGHT)
    x_start = core[0] + snap(REVISION_SITE[0] - core[0], SITE_WIDTH)
    places = []
    for bit in range(4):
        row = first_row + bit
        y = round(core[1] + row * ROW_HEIGHT, 4)
        orient = "R0" if row % 2 == 0 else "MX"
        x = x_start
        for role in REVISION_ORDER:
            name, master = found[(bit, role)]
            if master not in sizes:
                sys.exit(f"floorplan: no LEF size for {master}")
            places.append((name, master, round(x, 4), y, orient))
            x += sizes[master][0]
    return places


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_tcl(path, plan, placements, channels, row_y, row_end, pin_list, revision, settings):
    core = plan["core"]
    die = plan["die"]
    halo = settings.macro_halo
    lines = [
        "# floorplan commands written by flow/floorplan.py; do not edit",
        "",
        f"initialize_floorplan -site asap7sc7p5t \\",
        f"  -die_area {{{die[0]} {die[1]} {die[2]} {die[3]}}} \\",
        f"  -core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}}",
        "source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl",
        "",
        "# macro row, bank order west to east",
    ]
    for name, kind, bank, x, y, orient in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x} {y}}} -orientation {orient}")
    lines.append("")
    lines.append("# keep-outs: pin channels, a halo below the row, soft mouths")
    for west, east, kind in channels:
        lines.append(f"create_blockage -region {{{west} {row_y - halo} {east} {core[3]}}}")
    lines.append(f"create_blockage -region {{{settings.row_x - halo} {row_y - halo} {row_end + halo} {row_y}}}")
    for west, east, kind in channels:
        lines.append(f"create_blockage -soft -region {{{west - halo} {row_y - halo - settings.mouth_depth} {east + halo} {row_y - halo}}}")
    lines.append("")
    lines.append("# pins")
    for name, layer, side, x, y in pin_list:
        if side in ("west", "east"):
            size = "0.096 0.024" if layer == "M4" else "0.128 0.032"
        else:
            size = "0.024 0.096"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -pin_size {{{size}}} -force_to_die_boundary -placed_status")
    lines.append("")
    lines.append("# revision cells, fixed")
    for name, master, x, y, orient in revision:
        lines.append(f"place_fixed_cell {{{name}}} {master} {{{x} {y}}} {orient}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent")
    parser.add_argument("--aspect", type=float, required=True, help="width over height")
    parser.add_argument("--row-x", dest="row_x", type=float, required=True)
    parser.add_argument("--macro-halo", dest="macro_halo", type=float, required=True)
    parser.add_argument("--mouth-depth", dest="mouth_depth", type=float, required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    settings = parser.parse_args()

    sizes, signal_pins, pin_rows = read_lef_sizes(settings.lef)
    ports, cells = read_netlist(settings.netlist)
    plan = outline(cells, sizes, settings.utilization / 100, settings.aspect)

    width, height = plan["core_width"], plan["core_height"]
    plan["core"] = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + width, 4), round(CORE_MARGIN + height, 4))
    plan["die"] = (0, 0, round(width + 2 * CORE_MARGIN, 4), round(height + 2 * CORE_MARGIN, 4))

    placements, channels, row_y, row_end = macro_row(cells, sizes, signal_pins, pin_rows, settings.row_x, plan["core"][3])
    if row_end > plan["core"][2] - 20:
        sys.exit(f"floorplan: the macro row ends at {row_end} um, too close to the core's east edge {plan['core'][2]}")
    pin_list = pins(ports, plan["die"][2], plan["die"][3], row_end)
    revision = revision_cells(cells, sizes, plan["core"])
    write_tcl(settings.tcl, plan, placements, channels, row_y, row_end, pin_list, revision, settings)

    report = [
        f"cells (synthesized)     {plan['cell_area']:10.1f} um2",
        f"scan growth ({plan['flops']:5d} flops) {plan['scan_growth']:10.1f} um2",
        f"taps (estimate)         {plan['tap_area']:10.1f} um2",
        f"macros                  {plan['macro_area']:10.1f} um2",
        f"core                    {width:.2f} x {height:.2f} um",
        f"die                     {plan['die'][2]:.2f} x {plan['die'][3]:.2f} um",
        f"utilization             {100 * plan['utilization']:10.1f} %",
        f"macro row               x {settings.row_x:.2f} to {row_end:.2f}, y {row_y:.2f} to {plan['core'][3]:.2f} um",
        f"band under the row      {row_y - plan['core'][1]:10.2f} um",
        f"east of the row         {plan['core'][2] - row_end:10.2f} um",
    ]
    for west, east, kind in channels:
        report.append(f"channel {kind:6s}          x {west:.2f} to {east:.2f} ({east - west:.2f} um)")
    report.append(f"revision cells          x {revision[0][2]:.3f}, y {revision[0][3]:.2f} to {revision[-1][3]:.2f} um")
    Path(settings.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
