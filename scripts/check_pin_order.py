#!/usr/bin/env python3
# ============================================================================
# check_pin_order.py : layout pins held to the interface's pin order
# ============================================================================
"""Holds the pins of a DEF, or a pin table written from one, to the ports and
pin order of the interface datasheet. Prints one line a failure and exits 1
on any failure, 2 when the check cannot run."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_table  # noqa: E402

DOCUMENT_TITLE = "Emuwren-ORD interface"
PORTS_SECTION = re.compile(r"^\d+ Ports$")
ORDER_SECTION = re.compile(r"^\d+\.\d+ Pin order$")
ENDS = {"west": ("north", "south"), "east": ("north", "south"),
        "south": ("west", "east"), "north": ("west", "east")}
BIT_MODES = ("port by port", "bit by bit")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Datasheet reader
# ----------------------------------------------------------------------------
def headings(lines):
    """(line index, title, underline character) of every section title."""
    found = []
    for index in range(len(lines) - 1):
        title, rule = lines[index].rstrip(), lines[index + 1].rstrip()
        if title and rule and len(set(rule)) == 1 and rule[0] in "=-~^" and len(rule) >= len(title):
            if index > 0 and lines[index - 1].rstrip() == rule:
                continue
            found.append((index, title.strip(), rule[0]))
    return found


def section_lines(lines, pattern, name):
    titles = headings(lines)
    for position, (index, title, rule) in enumerate(titles):
        if pattern.match(title):
            end = len(lines)
            for later, _, later_rule in titles[position + 1:]:
                if later_rule == rule or (rule == "-" and later_rule == "="):
                    end = later
                    break
            return lines[index + 2:end]
    raise CheckError(f"the datasheet has no section {name}")


def simple_tables(lines):
    """Rows of every reStructuredText simple table, as lists of cells."""
    border = re.compile(r"^=+( +=+)+\s*$")
    tables = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[index])]
        borders = [index]
        cursor = index + 1
        while cursor < len(lines) and len(borders) < 3:
            if border.match(lines[cursor]):
                borders.append(cursor)
            cursor += 1
        if len(borders) < 3:
            raise CheckError(f"a table at line {index + 1} of its section has no closing border")
        header = split_row(lines[borders[0] + 1], spans)
        rows = []
        for line in lines[borders[1] + 1:borders[2]]:
            if not line.strip():
                continue
            cells = split_row(line, spans)
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        tables.append((header, rows))
        index = borders[2] + 1
    return tables


def split_row(line, spans):
    cells = []
    for number, (start, end) in enumerate(spans):
        stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
        cells.append(unescape(line[start:stop].strip()))
    return cells


def unescape(text):
    return "" if text == "\\-" else text.replace("\\_", "_").replace("\\-", "-").replace("``", "")


def column(header, name):
    if name not in header:
        raise CheckError(f"a table lacks the column '{name}' (has {', '.join(header)})")
    return header.index(name)


def read_ports(lines):
    tables = simple_tables(section_lines(lines, PORTS_SECTION, "Ports"))
    if not tables:
        raise CheckError("the Ports section has no table")
    header, rows = tables[0]
    name_at, direction_at, width_at = column(header, "Name"), column(header, "Dir"), column(header, "Width")
    meaning_at = column(header, "Meaning")

    ports = []
    for row in rows:
        name = row[name_at]
        repeat = re.fullmatch(r"([a-z]+)(\d+)_(?: \.\. \1(\d+)_)?", name)
        if repeat:
            template = re.search(r"\bas ([a-z]+\d+_)", row[meaning_at])
            if not template:
                raise CheckError(f"port row '{name}' names no template ('as ..._')")
            first = int(repeat.group(2))
            last = int(repeat.group(3)) if repeat.group(3) else first
            copies = [port for port in ports if port[0].startswith(template.group(1))]
            if not copies:
                raise CheckError(f"port row '{name}' copies {template.group(1)}, which has no ports")
            for number in range(first, last + 1):
                for port, direction, width in copies:
                    ports.append((f"{repeat.group(1)}{number}_{port[len(template.group(1)):]}", direction, width))
            continue
        if not re.fullmatch(r"[a-z][a-z0-9_]*", name) or row[direction_at] not in ("in", "out", "inout"):
            raise CheckError(f"unparsed port row: {' | '.join(row)}")
        if not row[width_at].isdigit():
            raise CheckError(f"port {name} has no width")
        ports.append((name, row[direction_at], int(row[width_at])))
    return ports


def bits_of(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def read_order(lines, ports):
    tables = simple_tables(section_lines(lines, ORDER_SECTION, "Pin order"))
    if not tables:
        raise CheckError("the Pin order section has no table")
    header, table = tables[0]
    at = {name: column(header, name) for name in ("Row", "Side", "From", "Layers", "Bits", "Encloses", "Ports in order")}
    known = {name: (direction, width) for name, direction, width in ports}

    rows = []
    for cells in table:
        row = {name: cells[index] for name, index in at.items()}
        label = row["Row"]
        side, start = row["Side"], row["From"]
        if side not in ENDS or start not in ENDS[side]:
            raise CheckError(f"pin order row '{label}': side '{side}' read from '{start}'")
        if row["Bits"] not in BIT_MODES:
            raise CheckError(f"pin order row '{label}': bit order '{row['Bits']}'")
        layers = set(re.split(r"[,\s]+", row["Layers"].strip()))
        if not all(re.fullmatch(r"M\d+", layer) for layer in layers):
            raise CheckError(f"pin order row '{label}': layers '{row['Layers']}'")

        members = []
        for item in [word.strip() for word in row["Ports in order"].split(",") if word.strip()]:
            if item in known:
                members.append([item])
            else:
                group = [name for name, _, _ in ports if name.startswith(item + "_")]
                if not group:
                    raise CheckError(f"pin order row '{label}' names '{item}', which is no port of the Ports table")
                members.append(group)
        names = [name for group in members for name in group]

        if row["Bits"] == "port by port":
            bits = [bit for name in names for bit in bits_of(name, known[name][1])]
        else:
            widths = {known[name][1] for name in names}
            if len(widths) != 1:
                raise CheckError(f"pin order row '{label}' goes bit by bit over ports of widths {sorted(widths)}")
            width = widths.pop()
            bits = [bits_of(name, width)[bit] for bit in range(width) for name in names]

        rows.append({"label": label, "side": side, "from": start, "layers": layers,
                     "encloses": row["Encloses"], "ports": names, "bits": bits})

    labels = {row["label"] for row in rows}
    for row in rows:
        if row["encloses"] in ("none", "any"):
            row["encloses"] = set() if row["encloses"] == "none" else "any"
            continue
        named = {word.strip() for word in row["encloses"].split(",")}
        if not named <= labels:
            raise CheckError(f"pin order row '{row['label']}' encloses unknown rows {sorted(named - labels)}")
        row["encloses"] = named
    for side in ENDS:
        starts = {row["from"] for row in rows if row["side"] == side}
        if len(starts) > 1:
            raise CheckError(f"the {side} rows are read from both ends")
    return rows


def read_interface(path):
    lines = Path(path).read_text().splitlines()
    if not any(line.strip() == DOCUMENT_TITLE for line in lines[:20]):
        raise CheckError(f"{path} is not titled '{DOCUMENT_TITLE}'")
    ports = read_ports(lines)
    return ports, read_order(lines, ports)


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def read_table(path):
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != pin_table.COLUMNS:
            raise CheckError(f"{path} has the columns {reader.fieldnames}, not {pin_table.COLUMNS}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if None in row.values() or None in row:
            raise CheckError(f"{path} line {number} does not have {len(pin_table.COLUMNS)} fields")
        if row["side"] in pin_table.SIDES:
            float(row["x_um"]), float(row["y_um"])
    return rows


def pin_bodies(path):
    """Yields (pin or None, line, is the pin's first line) over a DEF."""
    inside = False
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            first = False
            if words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                inside = False
                pin = None
            elif inside and words[:1] == ["-"]:
                pin = pin_table.unescape(words[1])
                first = True
            yield (pin if inside else None), line, first


def swap_positions(source, target, first, second):
    """Copies a DEF with the shapes and locations of two pins exchanged."""
    # The name, net and direction stay on the first line of each pin, and
    # everything after it (ports, layers, rectangles, location) changes place.
    bodies = {first: [], second: []}
    heads = {first: 0, second: 0}
    for pin, line, head in pin_bodies(source):
        if line.split()[:2] == ["END", "PINS"]:
            break
        if pin in bodies:
            if head:
                heads[pin] += 1
                if line.rstrip().endswith(";"):
                    raise CheckError(f"pin {pin} is written on one line, which the swap does not take")
            else:
                bodies[pin].append(line)
    for name, count in heads.items():
        if count != 1 or not bodies[name]:
            raise CheckError(f"pin {name} appears {count} times in {source}, not once")

    Path(target).parent.mkdir(parents=True, exist_ok=True)
    with open(target, "w") as copy:
        for pin, line, head in pin_bodies(source):
            if pin in bodies and not head:
                continue
            copy.write(line)
            if pin in bodies and head:
                copy.writelines(bodies[second if pin == first else first])


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def coordinate(side):
    return "y" if side in ("west", "east") else "x"


def key_of(pin, start):
    """Distance from the row's starting end, growing along the row."""
    value = float(pin["y_um"] if start in ("north", "south") else pin["x_um"])
    return -value if start in ("north", "east") else value


def check(pins, ports, rows):
    failures = []
    by_name = {}
    for pin in pins:
        by_name.setdefault(pin["pin"], []).append(pin)
    directions = {name: direction for name, direction, _ in ports}
    owner = {}
    for row in rows:
        for bit in row["bits"]:
            if bit in owner:
                failures.append(f"{bit} stands in the rows '{owner[bit]['label']}' and '{row['label']}'")
            owner[bit] = row

    # every port bit once, on its side and layer
    port_of = {}
    for name, direction, width in ports:
        for bit in bits_of(name, width):
            port_of[bit] = name
            if bit not in owner:
                failures.append(f"{bit} stands in no row of the pin order")
    placed = {}
    for bit, name in port_of.items():
        found = by_name.get(bit, [])
        if not found:
            failures.append(f"{bit} has no pin")
            continue
        if len(found) > 1:
            failures.append(f"{bit} has {len(found)} pins")
            continue
        pin = found[0]
        if pin["direction"] != directions[name]:
            failures.append(f"{bit} is an {pin['direction']} pin, the interface gives {directions[name]}")
        row = owner.get(bit)
        if row is None:
            continue
        if pin["side"] == "unplaced":
            failures.append(f"{bit} is not placed")
            continue
        if pin["side"] == "inside":
            failures.append(f"{bit} does not reach the die's edge")
            continue
        if pin["side"] != row["side"]:
            failures.append(f"{bit} is on the {pin['side']} side, not {row['side']}")
            continue
        if pin["layer"] not in row["layers"]:
            failures.append(f"{bit} is on {pin['layer']}, not {' or '.join(sorted(row['layers']))}")
        placed[bit] = pin
    for name in sorted(set(by_name) - set(port_of)):
        failures.append(f"{name} has a pin but is no port of the interface")

    # sequence along each row
    for row in rows:
        present = [bit for bit in row["bits"] if bit in placed]
        axis = coordinate(row["side"])
        for earlier, later in zip(present, present[1:]):
            if key_of(placed[later], row["from"]) <= key_of(placed[earlier], row["from"]):
                failures.append(
                    f"{row['side']} from {row['from']}: {earlier} ({axis} {placed[earlier][axis + '_um']}) "
                    f"does not precede {later} ({axis} {placed[later][axis + '_um']})")

    # foreign pins between a row's ends
    for row in rows:
        keys = [key_of(placed[bit], row["from"]) for bit in row["bits"] if bit in placed]
        if len(keys) < 2 or row["encloses"] == "any":
            continue
        low, high = min(keys), max(keys)
        for pin in pins:
            if pin["side"] != row["side"] or owner.get(pin["pin"]) is row:
                continue
            other = owner.get(pin["pin"])
            if other is not None and other["label"] in row["encloses"]:
                continue
            if low < key_of(pin, row["from"]) < high:
                axis = coordinate(row["side"])
                failures.append(f"{pin['pin']} ({axis} {pin[axis + '_um']}) lies between the ends of the row "
                                f"'{row['label']}'")

    # rows of a side begin in the order listed
    for side in ENDS:
        listed = [row for row in rows if row["side"] == side]
        firsts = []
        for row in listed:
            keys = [key_of(placed[bit], row["from"]) for bit in row["bits"] if bit in placed]
            if keys:
                firsts.append((row, min(keys)))
        for (earlier, first_key), (later, later_key) in zip(firsts, firsts[1:]):
            if later_key <= first_key:
                failures.append(f"{side} from {earlier['from']}: the row '{later['label']}' begins before "
                                f"'{earlier['label']}'")
    return failures, len(port_of)


def run(arguments, def_file):
    try:
        ports, rows = read_interface(arguments.interface)
        if def_file:
            _, pins = pin_table.read_pins(def_file)
        else:
            pins = read_table(arguments.table)
        if not pins:
            raise CheckError("no signal pins found")
        failures, bits = check(pins, ports, rows)
    except (CheckError, pin_table.DefError, OSError, KeyError, ValueError, TypeError, UnicodeDecodeError) as error:
        return 2, [f"the check could not run: {type(error).__name__}: {error}"], 0
    return (1 if failures else 0), failures, bits


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--table", help="pin table written from a DEF")
    parser.add_argument("--interface", required=True, help="the interface datasheet (reStructuredText)")
    parser.add_argument("--swap", nargs=2, metavar="PIN",
                        help="check a copy of the DEF with these two pins' locations exchanged, and fail unless "
                             "the check fails on it")
    parser.add_argument("--work", type=Path, help="folder for the swapped copy")
    arguments = parser.parse_args()

    if not arguments.swap:
        status, failures, bits = run(arguments, arguments.def_file)
        for line in failures:
            print(f"FAIL  {line}")
        if status == 0:
            print(f"pass  {bits} port bits in the interface's pin order")
        elif status == 1:
            print(f"pin order: {len(failures)} failure{'s' if len(failures) != 1 else ''} over {bits} port bits")
        return status

    # Only a failure that names a swapped pin counts, so that a broken input
    # or an unrelated fault cannot stand in for the one planted here.
    if not arguments.def_file or not arguments.work:
        parser.error("--swap needs --def and --work")
    first, second = arguments.swap
    copy = arguments.work / f"swapped_{re.sub(r'[^A-Za-z0-9_]+', '_', first)}_{re.sub(r'[^A-Za-z0-9_]+', '_', second)}.def"
    try:
        swap_positions(arguments.def_file, copy, first, second)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  no swapped copy: {error}")
        return 2
    status, failures, _ = run(arguments, str(copy))
    for line in failures:
        print(f"  swapped: {line}")
    named = [line for line in failures if re.search(rf"(^|\s){re.escape(first)}\s|(^|\s){re.escape(second)}\s", line)]
    if status == 1 and named:
        count = f"{len(failures)} failure" + ("s" if len(failures) != 1 else "")
        print(f"pass  the check fails on the copy with {first} and {second} swapped ({count})")
        copy.unlink()
        return 0
    if status == 2:
        print(f"FAIL  the check could not run on the swapped copy {copy}")
        return 2
    print(f"FAIL  the check {'passed' if status == 0 else 'did not name the swapped pins'} "
          f"on the copy with {first} and {second} swapped")
    return 1


if __name__ == "__main__":
    sys.exit(main())
