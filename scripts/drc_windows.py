#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : changed windows against the sign-off DRC draws
# ============================================================================
"""Finds the windows of the sign-off DRC grid (10 um, from the die's origin)
that hold a wire changed between two DEFs or a spare that a change list
uses, and which of them each DRC draw checked.

usage: drc_windows.py --base-def DEF --changed-def DEF [--changes TSV] --draws DIR... [--all]

A draw is a folder of window clips (window*.gds) that the sign-off command's
drc check wrote. A clip keeps whole the wires that cross its window, so it is
placed by the span of its vertical M5 wires in x and of its horizontal M4
wires in y, which are one window wide; a window over a macro has no cell
shapes to go by. With --all, a changed window that no draw checked fails
the run."""

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as kdb

COLUMN_LAYER = (50, 0)
ROW_LAYER = (40, 0)


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF wiring
# ----------------------------------------------------------------------------
def read_wiring(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets:
        fail(f"{path}: no units or no NETS section")
    wiring = {}
    for block in re.split(r"(?m)^(?=\s*- )", nets.group(1)):
        block = block.strip()
        if not block.startswith("-"):
            continue
        segments = collections.Counter()
        for match in re.finditer(r"(?:\+ ROUTED|NEW) (\S+)((?:\s*\([^)]*\)|\s*[A-Za-z_]\w*)*)", block):
            segments[(match.group(1), " ".join(match.group(2).split()))] += 1
        wiring[block.split()[1]] = segments
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        components[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return wiring, components, int(units.group(1))


def points(path_text):
    result = []
    last = (0, 0)
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path_text):
        last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        result.append(last)
    return result


def windows_along(path_points, units, size):
    found = set()
    pairs = list(zip(path_points, path_points[1:])) or [(path_points[0], path_points[0])]
    for (x0, y0), (x1, y1) in pairs:
        steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / units))
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            found.add((int(x / units // size), int(y / units // size)))
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--changed-def", required=True)
    parser.add_argument("--changes", help="change list whose spare rows name the spares used")
    parser.add_argument("--draws", nargs="+", required=True)
    parser.add_argument("--size", type=float, default=10.0)
    parser.add_argument("--list", action="store_true", help="also list the changed windows")
    parser.add_argument("--all", action="store_true", help="fail unless every changed window was drawn")
    args = parser.parse_args()

    base, _, units = read_wiring(args.base_def)
    changed, components, _ = read_wiring(args.changed_def)
    wanted = set()
    nets = 0
    for net in set(base) | set(changed):
        before = base.get(net, collections.Counter())
        after = changed.get(net, collections.Counter())
        if before == after:
            continue
        nets += 1
        for (_, path_text), _ in list((before - after).items()) + list((after - before).items()):
            path_points = points(path_text)
            if path_points:
                wanted |= windows_along(path_points, units, args.size)
    used = set()
    for line in (Path(args.changes).read_text().splitlines()[1:] if args.changes else []):
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{args.changes}: line not understood: {line}")
        if fields[0] == "spare":
            used.add(fields[2])
    for name in used:
        if name not in components:
            fail(f"{args.changed_def}: no spare {name}")
        x, y = components[name]
        wanted.add((int(x / units // args.size), int(y / units // args.size)))
    if not wanted:
        fail("no changed window")
    print(f"nets with other wiring: {nets}, spares used: {len(used)}, windows: {len(wanted)}")
    if args.list:
        print("changed: " + " ".join(f"column {c} row {r}" for c, r in sorted(wanted)))

    seen = set()
    for folder in args.draws:
        clips = sorted(Path(folder).glob("window*.gds"))
        if not clips:
            fail(f"{folder}: no window clips")
        drawn = set()
        for clip in clips:
            layout = kdb.Layout()
            layout.read(str(clip))
            spans = []
            for number, datatype in (COLUMN_LAYER, ROW_LAYER):
                layer = layout.find_layer(number, datatype)
                box = layout.top_cell().dbbox_per_layer(layer) if layer is not None else kdb.DBox()
                if box.empty():
                    fail(f"{clip}: no shapes on layer {number}/{datatype}")
                spans.append(box)
            column = int((spans[0].left + spans[0].right) / 2 // args.size)
            row = int((spans[1].bottom + spans[1].top) / 2 // args.size)
            if spans[0].width() > 1.5 * args.size or spans[1].height() > 1.5 * args.size:
                fail(f"{clip}: its wires span more than a window, so it cannot be placed")
            drawn.add((column, row))
        hit = drawn & wanted
        new = hit - seen
        seen |= hit
        print(f"{folder}: {len(clips)} windows, {len(hit)} changed, {len(new)} new, {len(seen)} of {len(wanted)}")
    missing = sorted(wanted - seen)
    print("not drawn: " + (" ".join(f"column {c} row {r}" for c, r in missing) if missing else "none"))
    if args.all and missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
