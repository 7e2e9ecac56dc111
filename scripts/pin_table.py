#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin table of a layout's DEF
# ============================================================================
"""Writes one CSV row for every pin shape of the DEF's signal ports. The
position along the edge is measured from the north end on the west and east
sides and from the west end on the south and north sides. Exits 2 when the
DEF cannot be read."""

import argparse
import csv
import re
import sys
from pathlib import Path

SIDES = ["west", "east", "south", "north"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}
COLUMNS = ["pin", "direction", "side", "layer", "along_um", "x_um", "y_um"]

# DEF orientation as a map of the pin's own (x, y) into the die's frame
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

LAYER_SHAPE = re.compile(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                         r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
LOCATION = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
def read_pin_section(path):
    units = die = None
    declared = None
    entries = []
    current = None
    with open(path, "rt") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise DefError(f"the DIEAREA is not a rectangle: {line.strip()}")
                    die = (min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]))
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                if current is not None:
                    raise DefError("the PINS section ends inside a pin")
                break
            if words[0] == "-":
                if current is not None:
                    raise DefError(f"pin {current.split()[1]} has no closing ';'")
                current = ""
            if current is None:
                raise DefError(f"unparsed line in PINS: {line.strip()}")
            current += " " + line.strip()
            if current.rstrip().endswith(";"):
                entries.append(current.strip())
                current = None
        else:
            raise DefError("the DEF has no complete PINS section")
    if units is None or die is None:
        raise DefError("the DEF has no UNITS or DIEAREA ahead of PINS")
    if len(entries) != declared:
        raise DefError(f"the PINS section declares {declared} pins and holds {len(entries)}")
    return units, die, entries


def unescape(name):
    return name.replace("\\", "")


def pin_shapes(entry, units):
    """Layer and absolute rectangle (um) of every PORT of one pin."""
    name = unescape(entry.split()[1])
    ports = entry.split("+ PORT") if "+ PORT" in entry else [entry]
    if len(ports) > 1:
        ports = ports[1:]
    shapes = []
    for port in ports:
        layers = LAYER_SHAPE.findall(port)
        place = LOCATION.search(port)
        if "+ POLYGON" in port or "+ VIA" in port:
            raise DefError(f"pin {name} has a polygon or via shape, which this reader does not take")
        if not layers:
            raise DefError(f"pin {name} has no LAYER rectangle")
        for layer, x0, y0, x1, y1 in layers:
            if place is None:
                shapes.append((layer, None))
                continue
            orient = place.group(4)
            if orient not in ORIENT:
                raise DefError(f"pin {name} has an unknown orientation {orient}")
            origin_x, origin_y = int(place.group(2)), int(place.group(3))
            corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
    return shapes


def side_of(rect, die):
    """The die edge that the rectangle touches, nearest by its centre."""
    x0, y0, x1, y1 = rect
    die_x0, die_y0, die_x1, die_y1 = die
    tolerance = 1e-3
    touches = {
        "west": x0 <= die_x0 + tolerance,
        "east": x1 >= die_x1 - tolerance,
        "south": y0 <= die_y0 + tolerance,
        "north": y1 >= die_y1 - tolerance,
    }
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    distance = {"west": centre_x - die_x0, "east": die_x1 - centre_x,
                "south": centre_y - die_y0, "north": die_y1 - centre_y}
    touched = [side for side in SIDES if touches[side]]
    if not touched:
        return "inside"
    return min(touched, key=lambda side: distance[side])


def along(side, x, y, die):
    if side in ("west", "east"):
        return die[3] - y
    return x - die[0]


def read_pins(path):
    units, die_dbu, entries = read_pin_section(path)
    die = tuple(value / units for value in die_dbu)
    rows = []
    for entry in entries:
        name = unescape(entry.split()[1])
        use = re.search(r"\+ USE (\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if re.search(r"\+ SPECIAL\b", entry.split("+ PORT")[0]) and not use:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        direction = DIRECTIONS.get(direction.group(1), direction.group(1).lower()) if direction else "none"
        for layer, rect in pin_shapes(entry, units):
            if rect is None:
                rows.append({"pin": name, "direction": direction, "side": "unplaced", "layer": layer,
                             "along_um": "", "x_um": "", "y_um": ""})
                continue
            side = side_of(rect, die)
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            rows.append({"pin": name, "direction": direction, "side": side, "layer": layer,
                         "along_um": f"{along(side, x, y, die):.3f}" if side in SIDES else "",
                         "x_um": f"{x:.3f}", "y_um": f"{y:.3f}"})
    return die, sort_rows(rows)


def sort_rows(rows):
    rank = {side: index for index, side in enumerate(SIDES + ["inside", "unplaced"])}
    return sorted(rows, key=lambda row: (rank[row["side"]],
                                         float(row["along_um"]) if row["along_um"] else 0.0, row["pin"]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        die, rows = read_pins(arguments.def_file)
    except (DefError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"pin_table: cannot read {arguments.def_file}: {error}", file=sys.stderr)
        return 2
    if not rows:
        print(f"pin_table: {arguments.def_file} has no signal pins", file=sys.stderr)
        return 2

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES + ["inside", "unplaced"]}
    summary = ", ".join(f"{side} {count}" for side, count in counts.items() if count)
    print(f"pin_table: {len(rows)} pins ({summary}) on a die of {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
