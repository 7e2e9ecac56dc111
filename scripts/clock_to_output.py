#!/usr/bin/env python3
# ============================================================================
# clock_to_output.py : longest and shortest clock-to-output of a timing model
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(\"([^\"]*)\"\)", body)}
        found[match.group(1)] = (variables, indexes)
    return found


def table_value(body, name, load, known):
    table = re.search(name + r"\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
    if not table:
        return None
    variables, indexes = known[table.group(1)]
    if variables.get("variable_1") != "input_net_transition" or variables.get("variable_2") != "total_output_net_capacitance":
        raise SystemExit(f"clock_to_output: template {table.group(1)} is not transition by load")
    loads = indexes["index_2"]
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", table.group(2))]
    # sharpest clock transition, load interpolated
    row = rows[0]
    if load <= loads[0]:
        return row[0]
    for left, right, low, high in zip(loads, loads[1:], row, row[1:]):
        if left <= load <= right:
            return low + (high - low) * (load - left) / (right - left)
    return row[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("--load", type=float, default=10.0, help="load in the library's capacitance unit")
    parser.add_argument("--ports", default=r"(rp\d|rel\d|ack\d)_", help="output ports counted, a regular expression")
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    known = templates(text)
    found = []
    for pin in re.finditer(r"pin\(\"?([^\")]+)\"?\)\s*\{", text):
        start = pin.end()
        depth = 1
        at = start
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        body = text[start:at]
        if not re.search(r"direction\s*:\s*output", body) or not re.match(args.ports, pin.group(1)):
            continue
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)(?=timing\s*\(\s*\)|\Z)", body, re.S):
            arc = timing.group(1)
            if not re.search(r"timing_type\s*:\s*rising_edge", arc):
                continue
            for name in ("cell_rise", "cell_fall"):
                value = table_value(arc, name, args.load, known)
                if value is not None:
                    found.append((value, pin.group(1)))
    if not found:
        raise SystemExit(f"clock_to_output: no clocked output arc in {args.lib}")
    longest, shortest = max(found), min(found)
    print(f"{Path(args.lib).name}: longest {longest[0]:.3f} ({longest[1]}), shortest {shortest[0]:.3f} ({shortest[1]})")


if __name__ == "__main__":
    sys.exit(main())
