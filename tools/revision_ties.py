#!/usr/bin/env python3
# ============================================================================
# revision_ties.py : netlist copy with revision buffers on new ties
# ============================================================================
"""Copies a flat netlist with the buffer of each revision cell on the tie
that a METAL_REV value selects, as a metal step leaves it.

usage: revision_ties.py SOURCE TARGET METAL_REV

Each bit b needs exactly one buffer, one tie-high and one tie-low cell under
u_config.g_revision[b].u_cell. The copy is refused unless the A pins of the
moved buffers are the only lines that differ."""

import re
import sys

BITS = 4
CELL = r"\\u_config\.g_revision\[{bit}\]\.u_cell\.{part}\s+\((.*?)\);"


def pins_of(text, bit, part):
    found = re.findall(CELL.format(bit=bit, part=part), text, re.S)
    if len(found) != 1:
        sys.exit(f"revision_ties: {len(found)} cells {part} of bit {bit}, one expected")
    return found[0]


def net_of(pins, pin):
    nets = re.findall(rf"\.{pin}\(\s*(\S+?\s?)\s*\)", pins)
    if len(nets) != 1:
        sys.exit(f"revision_ties: no single pin {pin} in ({pins.strip()})")
    return nets[0]


def main():
    source, target, value = sys.argv[1:]
    if not re.fullmatch(r"[0-9A-Fa-f]", value):
        sys.exit(f"revision_ties: METAL_REV {value} is not one hex digit")
    metal_rev = int(value, 16)
    text = open(source).read()

    # move each buffer input
    moved = 0
    for bit in range(BITS):
        high = net_of(pins_of(text, bit, r"u_high"), "H")
        low = net_of(pins_of(text, bit, r"u_low"), "L")
        buffer = pins_of(text, bit, r"g_(?:high|low)\.u_bit")
        now = net_of(buffer, "A")
        want = high if metal_rev >> bit & 1 else low
        if now not in (high, low):
            sys.exit(f"revision_ties: the buffer of bit {bit} takes {now}, neither tie")
        if now != want:
            pattern = CELL.format(bit=bit, part=r"g_(?:high|low)\.u_bit")
            text = re.sub(pattern, lambda match: match.group(0).replace(f".A({now})", f".A({want})"), text,
                          count=1, flags=re.S)
            moved += 1
        print(f"revision_ties: bit {bit} on {'high' if want == high else 'low'} ({want.strip()})")

    # only A pins may differ
    before = open(source).read().splitlines()
    after = text.splitlines()
    changed = [pair for pair in zip(before, after) if pair[0] != pair[1]]
    if len(before) != len(after) or len(changed) != moved or \
            any(not re.match(r"\s*\.A\(", line) for pair in changed for line in pair):
        sys.exit("revision_ties: the copy differs in more than the moved buffer inputs")
    open(target, "w").write(text)
    print(f"revision_ties: {moved} buffers moved for METAL_REV {metal_rev:X}")


if __name__ == "__main__":
    main()
