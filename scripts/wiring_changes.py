#!/usr/bin/env python3
# ============================================================================
# wiring_changes.py : nets and cells that differ between two DEFs
# ============================================================================
"""Compares a changed DEF with its base: every component must keep its
master, status, place and orientation, the supply wiring must be the same,
and only the nets named in the list may gain, lose or move wire or pins.

usage: wiring_changes.py --base DEF --changed DEF --nets LIST [--out FILE] [--plant neighbour|cell]

The list has one net a line, tab-separated: name, role and a note. A net of
role 'routed' must have wire in the changed DEF, and one of role 'unloaded'
must have a driver alone. Exits 1 on any other difference, 2 on a file that
cannot be read. With --plant, the changed DEF is altered in memory (the
first wired net outside the list loses a segment, or the first component
moves by one database unit), and the run passes only if the check then
fails."""

import argparse
import collections
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(COMPONENTS|NETS|SPECIALNETS) (\d+) ;(.*?)^END \1", re.M | re.S)
WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ")


class ReadError(Exception):
    pass


def statements(body):
    return [text.strip() for text in body.split(";") if text.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    sections = {match.group(1): match.group(3) for match in SECTION.finditer(text)}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in sections:
            raise ReadError(f"{path}: no {name} section")

    components = {}
    for entry in statements(sections["COMPONENTS"]):
        words = entry.split()
        if words[0] != "-":
            raise ReadError(f"{path}: component not understood: {entry[:80]}")
        components[words[1]] = " ".join(words[2:])

    nets = {}
    for entry in re.split(r"(?m)^\s*(?=- )", sections["NETS"]):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        entry = entry.rstrip(";").strip()
        name = entry.split()[1]
        parts = WIRING.split(entry)
        header = parts[0]
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+")[0]))
        segments = collections.Counter(" ".join(part.split()) for part in parts[1:])
        nets[name] = (pins, segments)
    return components, nets, " ".join(sections["SPECIALNETS"].split())


def layer_of(segment):
    """The wire's layer, or the via's name for a via alone."""
    words = segment.split()
    return words[-1] if re.fullmatch(r"\S+ \( \S+ \S+ \) \S+", segment) else words[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--nets", required=True, help="nets that the change may touch")
    parser.add_argument("--out")
    parser.add_argument("--plant", choices=["neighbour", "cell"])
    arguments = parser.parse_args()

    try:
        base_cells, base_nets, base_supply = read_def(arguments.base)
        cells, nets, supply = read_def(arguments.changed)
        listed = {}
        for line in Path(arguments.nets).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                raise ReadError(f"{arguments.nets}: line not understood: {line}")
            listed[fields[0]] = fields[1]
    except (ReadError, OSError) as error:
        print(f"wiring_changes: {error}", file=sys.stderr)
        return 2

    if arguments.plant == "cell":
        name = sorted(cells)[0]
        cells[name] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 1} ", cells[name], count=1)
    elif arguments.plant:
        name = next(name for name in sorted(nets) if name not in listed and nets[name][1])
        pins, segments = nets[name]
        segments = segments.copy()
        segments[sorted(segments)[0]] -= 1
        nets[name] = (pins, +segments)

    lines, faults = [], []

    # Cells
    moved = [name for name in base_cells if name in cells and cells[name] != base_cells[name]]
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    lines.append(f"cells: {len(base_cells)} in the base, {len(added)} added, {len(removed)} removed, "
                 f"{len(moved)} with another master, status, place or orientation")
    for name in added + removed + moved:
        faults.append(f"cell {name}: {base_cells.get(name, 'absent')} -> {cells.get(name, 'absent')}")
    if supply != base_supply:
        faults.append("supply wiring (SPECIALNETS) differs")
    lines.append(f"supply wiring: {'same' if supply == base_supply else 'DIFFERS'}")

    # Nets
    changed = []
    for name in sorted(set(base_nets) | set(nets)):
        before = base_nets.get(name, ([], collections.Counter()))
        after = nets.get(name, ([], collections.Counter()))
        if before == after:
            continue
        gained, lost = after[1] - before[1], before[1] - after[1]
        layers = sorted({layer_of(segment) for segment in list(gained) + list(lost)})
        pins = "pins changed, " if before[0] != after[0] else ""
        changed.append(name)
        lines.append(f"  {name}: {pins}{sum(gained.values())} segments added, {sum(lost.values())} removed, "
                     f"on {' '.join(layers) or 'no layer'} ({listed.get(name, 'not in the list')})")
        for segment in sorted(lost):
            lines.append(f"    - {segment}")
        for segment in sorted(gained):
            lines.append(f"    + {segment}")
        if name not in listed:
            faults.append(f"net {name} changed, and the change does not name it")
    for name, role in listed.items():
        if name not in nets:
            faults.append(f"listed net {name} is not in {arguments.changed}")
            continue
        pins, segments = nets[name]
        if role == "routed" and not segments:
            faults.append(f"listed net {name} has no wire")
        if role == "unloaded" and len(pins) != 1:
            faults.append(f"listed net {name} has {len(pins)} pins, not its driver alone")
    lines.insert(1, f"nets with other wiring or pins: {len(changed)}, of them {len(set(changed) - set(listed))} "
                    f"outside the change")

    if arguments.plant:
        if faults:
            print(f"pass  planted {arguments.plant} is found: {faults[0]}")
            return 0
        print(f"FAIL  planted {arguments.plant} passed the check")
        return 1

    lines += [f"FAIL  {fault}" for fault in faults]
    lines.append(f"wiring check: {'FAIL' if faults else 'PASS'}")
    if arguments.out:
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
