#!/usr/bin/env python3
# ============================================================================
# hold_registers.py : netlist copy with registers held or cut
# ============================================================================
"""Copies a flat ASAP7 netlist with named flip-flops held or cut, since
eqcheck holds only ports at a constant.

usage: hold_registers.py SOURCE TARGET INSTANCE=0|1|free|unused...

0 or 1 replaces the flip-flop by a tie cell on its output net, with the
value given for Q (so a QN output takes the complement). free keeps the
flip-flop and drives its D pin from a new input port instead, so that the
register's next state is the same free value in both designs of a proof.
unused removes a flip-flop whose outputs drive nothing, such as a spare, and
fails on one that drives a net. Ports are numbered in the order given."""

import re
import sys

TIE_CELL = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}


def instance_pattern(name):
    escaped = re.escape("\\" + name) if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name)
    return re.compile(rf"^[ \t]*(\w+)[ \t]+{escaped}[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)


def tie(text, name, value, pattern, master, pins):
    outputs = dict(re.findall(r"\.(QN?)\s*\(\s*(\S+?)\s*\)", pins))
    if not outputs:
        sys.exit(f"hold_registers: {name} ({master}) has no Q or QN")
    ties = []
    for pin, net in sorted(outputs.items()):
        tied = value ^ (pin == "QN")
        cell, tie_pin = TIE_CELL[tied]
        # The space ends an escaped net name before the bracket.
        ties.append(f" {cell} \\{name}_held_{pin.lower()}  (.{tie_pin}({net} ));\n")
        print(f"hold_registers: {name} {pin} {net} tied to {tied}")
    return pattern.sub(lambda match: "".join(ties), text, count=1)


def cut(text, name, port, pattern):
    match = pattern.search(text)
    statement, count = re.subn(r"\.D\s*\(\s*\S+?\s*\)", f".D({port})", match.group(0), count=1)
    if count != 1:
        sys.exit(f"hold_registers: {name} has no D pin")
    text = text[:match.start()] + statement + text[match.end():]
    header_end = text.index(");")
    text = text[:header_end] + f",\n    {port});\n input {port};" + text[header_end + 2:]
    print(f"hold_registers: {name} D from input {port}")
    return text


def main():
    source, target, *holds = sys.argv[1:]
    if not holds:
        sys.exit("hold_registers: name at least one INSTANCE=0|1|free")
    text = open(source).read()

    free_ports = 0
    for hold in holds:
        name, _, value = hold.rpartition("=")
        if not name or value not in ("0", "1", "free", "unused"):
            sys.exit(f"hold_registers: {hold} is not INSTANCE=0, INSTANCE=1, INSTANCE=free or INSTANCE=unused")
        pattern = instance_pattern(name)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"hold_registers: {len(found)} instances named {name} in {source}")
        master, pins = found[0]
        if not re.match(r"S?DFF?[HL]", master):
            sys.exit(f"hold_registers: {name} is a {master}, not a flip-flop")
        if value == "free":
            text = cut(text, name, f"free_register_{free_ports}", pattern)
            free_ports += 1
        elif value == "unused":
            if re.search(r"\.QN?\s*\(\s*\S", pins):
                sys.exit(f"hold_registers: {name} drives a net, so it is not unused")
            text = pattern.sub("", text, count=1)
            print(f"hold_registers: {name} removed, it drives nothing")
        else:
            text = tie(text, name, int(value), pattern, master, pins)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
