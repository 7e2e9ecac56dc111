#!/usr/bin/env python3
# ============================================================================
# equiv_points.py : compare points of an eqcheck report, judged
# ============================================================================
"""Lists the compare points of an eqcheck report as equal, not equal and
undecided, with the counterexample of each difference, and judges the run.

usage: equiv_points.py REPORT EXIT_CODE [--qn] [--sweep] (--equal | --differ POINT...)

--equal passes a proof of every point. --differ passes a run that found
differences at the points named and at no other, or, with --sweep (search:
points), a sweep in which exactly those points differ and none is left
undecided. --qn gives register values as Q where eqcheck gives them at QN,
as for the ASAP7 SDFH."""

import argparse
import json
import re
import sys


def compact(values, invert):
    """Leaves grouped by bus, most significant bit first."""
    buses = {}
    for name, value in values.items():
        if invert and name.endswith(":q"):
            value ^= 1
        match = re.fullmatch(r"(.*)\[(\d+)\](.*)", name)
        if match:
            buses.setdefault((match.group(1), match.group(3)), {})[int(match.group(2))] = value
        else:
            buses.setdefault((name, ""), {})[None] = value
    lines = []
    for (base, suffix), bits in sorted(buses.items()):
        if None in bits:
            lines.append(f"{base} = {bits[None]}")
            continue
        indices = sorted(bits, reverse=True)
        runs = [[indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][-1] - 1:
                runs[-1].append(index)
            else:
                runs.append([index])
        for run in runs:
            field = f"[{run[0]}]" if len(run) == 1 else f"[{run[0]}:{run[-1]}]"
            lines.append(f"{base}{field}{suffix} = {''.join(str(bits[index]) for index in run)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("exit_code", type=int)
    parser.add_argument("--qn", action="store_true")
    parser.add_argument("--sweep", action="store_true")
    expectation = parser.add_mutually_exclusive_group(required=True)
    expectation.add_argument("--equal", action="store_true")
    expectation.add_argument("--differ", nargs="+", metavar="POINT")
    options = parser.parse_args()

    try:
        report = json.load(open(options.report))
    except (OSError, ValueError) as error:
        print(f"equiv_points: no report ({error}), eqcheck exit {options.exit_code}")
        return 1

    verdict = report.get("verdict")
    comparison = report.get("comparison", {})
    diagnosis = report.get("diagnosis") or {}
    points = (report.get("designs") or [{}])[0].get("compare_points", {}).get("common", 0)
    wall = (report.get("resources") or {}).get("wall_s", 0)

    # Points by outcome. A sweep lists every point that differs or is left
    # open; an ordinary run that fails stops at its first differences.
    if options.sweep:
        left = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
        objects = left[0].get("objects", []) if left else []
        differing = [item.split(" ", 1)[1] for item in objects if item.startswith("differs ")]
        undecided = [item for item in objects if not item.startswith("differs ")]
        if left and len(objects) != left[0].get("objects_count"):
            undecided.append("(list cut short)")
        sweep_done = bool(left) or verdict == "EQUIVALENT"
    else:
        differing = [difference["golden"] for difference in comparison.get("differences", [])]
        undecided = []
        sweep_done = True

    registers = report.get("registers") or {}
    unpaired = registers.get("unpaired")
    if unpaired is None and "unmatched" in diagnosis:
        unpaired = [sum(entry["design"] == side for entry in diagnosis["unmatched"])
                    for side in ("golden", "candidate")]

    # summary
    print(f"verdict     {verdict} (exit {options.exit_code}), {wall:.1f} s")
    print(f"points      {points}")
    if verdict == "EQUIVALENT":
        print(f"equal       {points}, proved")
    print(f"not equal   {len(differing)}{' (first found)' if not options.sweep and differing else ''}")
    for point in differing:
        print(f"    {point}")
    if options.sweep or verdict == "EQUIVALENT":
        print(f"undecided   {len(undecided)}")
        for item in undecided:
            print(f"    {item}")
    if unpaired is not None:
        causes = sorted({entry.get("cause", "?") for entry in diagnosis.get("unmatched", [])})
        print(f"unpaired    {unpaired[0]} registers of release, {unpaired[1]} of changed"
              f"{' (' + ', '.join(causes) + ')' if causes else ''}")
    for line in report.get("assumes", []):
        print(f"assumes     {line}")
    if report.get("claim"):
        print(f"claim       {report['claim']}")
    elif report.get("why"):
        print(f"why         {report['why']}")

    # counterexamples
    frames = {difference["golden"]: difference for difference in comparison.get("differences", [])}
    for entry in diagnosis.get("failing", []):
        point = entry["golden"]
        values = entry.get("values", ["?", "?"])
        if options.qn and point.endswith(":data") and "?" not in values:
            values = [value ^ 1 for value in values]
        difference = frames.get(point, {})
        witness = ""
        if difference:
            witness = f", {difference.get('frames')} frame, {'full' if difference.get('witness_complete') else 'partial'} witness"
        print(f"\n{point}: release {values[0]}, changed {values[1]}{witness}")
        for line in compact(entry.get("leaves", {}), options.qn):
            print(f"    {line}")

    # A register of release 1.1 must keep its partner, while the spare
    # flip-flops of the changed layout have none.
    if unpaired and unpaired[0]:
        print("release registers without a partner in the changed netlist")
        passed = False
    elif options.equal:
        passed = options.exit_code == 0 and verdict == "EQUIVALENT"
    elif options.sweep:
        passed = (options.exit_code == 2 and sweep_done and not undecided
                  and sorted(differing) == sorted(options.differ))
    else:
        passed = (options.exit_code == 1 and verdict == "NOT-EQUIVALENT" and bool(differing)
                  and set(differing) <= set(options.differ))
    for point in sorted(set(differing) - set(options.differ or [])):
        print(f"unexpected difference: {point}")
    if options.sweep and sweep_done:
        for point in sorted(set(options.differ or []) - set(differing)):
            print(f"expected difference not found: {point}")
    print(f"\nequiv_points: {'as expected' if passed else 'NOT as expected'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
