#!/usr/bin/env python3
# ============================================================================
# power_sources.py : IR source points where the parent's M8 straps land
# ============================================================================
"""Prints the [power] sources lines of the sign-off configuration: one point
on each M7 supply strap of the DEF under each of the parent's M8 straps.
Exits 1 if the DEF has no M7 strap of a supply."""

import argparse
import re
import sys
from pathlib import Path

# parent's M8 straps, as the specification's section 10.4 assumes
STRAP_Y_UM = (20.0, 70.0, 120.0)
SUPPLIES = ("VDD", "VSS")


def strap_columns(text, dbu):
    section = re.search(r"^SPECIALNETS .*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit("power_sources: the DEF has no SPECIALNETS section")
    columns = {}
    for net in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        name = net.split()[0]
        if name not in SUPPLIES:
            continue
        found = set()
        for x0, x1 in re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", net):
            if x0 == x1:
                found.add(int(x0) / dbu)
        columns[name] = sorted(found)
    return columns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit("power_sources: the DEF has no UNITS line")
    columns = strap_columns(text, int(units.group(1)))

    for supply in SUPPLIES:
        if not columns.get(supply):
            print(f"power_sources: no M7 strap of {supply}", file=sys.stderr)
            return 1
        points = ", ".join(f'["M7", {x:.3f}, {y:.1f}]' for x in columns[supply] for y in STRAP_Y_UM)
        print(f"sources.{supply} = [{points}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
