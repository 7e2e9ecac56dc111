#!/usr/bin/env python3
# ============================================================================
# clock_check.py : ck_core skew, insertion, mode match and clock slew
# ============================================================================
"""Judges the clock tree from the per-mode, per-corner dumps of
clock_tree_dump.tcl. Prints one PASS or FAIL line per figure, writes a
summary, and exits 1 when any figure fails or any dump is missing."""

import argparse
import csv
import pathlib
import sys


def read_dump(path):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            row["arrival_ps"] = float(row["arrival_ps"])
            row["slew_ps"] = float(row["slew_ps"])
            rows.append(row)
    if not rows:
        raise ValueError(f"{path} holds no clock pin")
    return rows


def sinks_of(rows, clock):
    """Flop and SRAM clock pins of the clock; clock gates are tree cells."""
    return {row["pin"]: row["arrival_ps"] for row in rows
            if row["kind"] == "sink" and clock in row["clocks"].split()
            and not row["cell"].startswith("ICG")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dumps", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--clock", default="ck_core")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tree-corners", nargs="+", required=True)
    parser.add_argument("--slew-corners", nargs="+", required=True)
    parser.add_argument("--slew-modes", nargs="*", default=[],
                        help="modes judged for clock slew alone")
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-mode-difference", type=float, required=True)
    args = parser.parse_args()

    lines = []
    failed = False

    def verdict(ok, text):
        nonlocal failed
        failed |= not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} {text}")

    dumps = {}
    for mode in args.modes + [mode for mode in args.slew_modes if mode not in args.modes]:
        corners = set(args.slew_corners) | (set(args.tree_corners) if mode in args.modes else set())
        for corner in sorted(corners):
            path = args.dumps / f"clock_{mode}_{corner}.csv"
            try:
                dumps[mode, corner] = read_dump(path)
            except (OSError, ValueError, KeyError) as fault:
                verdict(False, f"dump {mode} {corner}: cannot be read ({fault})")

    summary = [("mode", "corner", "sinks", "first_ps", "last_ps", "skew_ps",
                "max_clock_slew_ps", "slew_limit_ps")]
    for (mode, corner), rows in sorted(dumps.items()):
        sinks = sinks_of(rows, args.clock)
        if not sinks:
            verdict(False, f"{args.clock} {mode} {corner}: no flop or SRAM clock pin")
            continue
        first, last = min(sinks.values()), max(sinks.values())
        worst_slew = max(rows, key=lambda row: row["slew_ps"])
        limits = {row["slew_limit_ps"] for row in rows if row["slew_limit_ps"]}
        limit = min(map(float, limits)) if limits else None
        summary.append((mode, corner, len(sinks), f"{first:.1f}", f"{last:.1f}", f"{last - first:.1f}",
                        f"{worst_slew['slew_ps']:.1f}", "" if limit is None else f"{limit:.1f}"))

        if corner in args.tree_corners and mode in args.modes:
            latest = max(sinks, key=sinks.get)
            verdict(last - first <= args.max_skew,
                    f"{args.clock} skew {mode} {corner}: {last - first:.1f} ps over {len(sinks)} pins "
                    f"({first:.1f} to {last:.1f}), limit {args.max_skew:g}")
            verdict(last <= args.max_insertion,
                    f"{args.clock} insertion {mode} {corner}: {last:.1f} ps at {latest}, "
                    f"limit {args.max_insertion:g}")
        if corner in args.slew_corners:
            if limit is None:
                verdict(False, f"clock slew {mode} {corner}: the constraints set no clock-path limit "
                               f"(largest {worst_slew['slew_ps']:.1f} ps at {worst_slew['pin']})")
            else:
                over = [row for row in rows if row["slew_ps"] > limit]
                verdict(not over, f"clock slew {mode} {corner}: {worst_slew['slew_ps']:.1f} ps at "
                                  f"{worst_slew['pin']}, limit {limit:g}, {len(over)} pins over")

    # Each flop and SRAM must see the same insertion in both modes, since the
    # neighbours balance their trees to one figure.
    differences = [("corner", "pin", "first_mode_ps", "second_mode_ps", "difference_ps")]
    first_mode, *other_modes = args.modes
    for corner in args.tree_corners:
        for mode in other_modes:
            if (first_mode, corner) not in dumps or (mode, corner) not in dumps:
                continue
            one = sinks_of(dumps[first_mode, corner], args.clock)
            two = sinks_of(dumps[mode, corner], args.clock)
            common = one.keys() & two.keys()
            if not common or one.keys() != two.keys():
                verdict(False, f"mode difference {corner}: {len(one.keys() ^ two.keys())} pins "
                               f"are clocked in one mode only")
                continue
            gaps = {pin: two[pin] - one[pin] for pin in common}
            worst = max(gaps, key=lambda pin: abs(gaps[pin]))
            differences += [(corner, pin, f"{one[pin]:.1f}", f"{two[pin]:.1f}", f"{gaps[pin]:.1f}")
                            for pin in sorted(common)]
            verdict(abs(gaps[worst]) <= args.max_mode_difference,
                    f"mode difference {first_mode} to {mode} {corner}: {gaps[worst]:+.1f} ps at {worst}, "
                    f"limit {args.max_mode_difference:g}")

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "clock_summary.csv", "w", newline="") as handle:
        csv.writer(handle).writerows(summary)
    with open(args.out / "clock_mode_difference.csv", "w", newline="") as handle:
        csv.writer(handle).writerows(differences)
    (args.out / "clock_check.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or not dumps else 0


if __name__ == "__main__":
    sys.exit(main())
