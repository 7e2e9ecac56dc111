#!/usr/bin/env python3
# ============================================================================
# slack_by_class.py : worst setup and hold slack by path class
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHANGED = re.compile(r"^(u_config\.order_ctrl\[|u_rob\.xfer_attr\[(42|43|89|90)\]|u_rob\.xfer_word\[(96|97|256|257)\])")
CHANGE_NAME = "ORDER_CTRL change"

# first match wins, on the endpoint and then the startpoint
CLASSES = [
    (CHANGE_NAME,             lambda end, start: bool(CHANGED.match(end))),
    ("switch",                lambda end, start: end.startswith("u_clock_switch.")),
    ("release ready",         lambda end, start: start.startswith("rel")),
    ("acknowledges",          lambda end, start: end.startswith(("u_visibility.", "u_egress.ack")) or start.startswith("ack")),
    ("ingress ports",         lambda end, start: end.startswith(("g_port", "u_arbiter.")) or start.startswith("rp")),
    ("reorder-buffer writes", lambda end, start: end.startswith("u_rob.g_bank") and "u_macro" in end),
    ("reorder-buffer reads",  lambda end, start: end.startswith(("u_rob.", "u_config."))),
    ("pick and column clear", lambda end, start: end.startswith("u_window.")),
    ("other",                 lambda end, start: True),
]


def classify(end, start):
    for name, rule in CLASSES:
        if rule(end, start):
            return name
    raise AssertionError("the last class takes every path")


def worst_by_class(tsv):
    worst = {}
    lines = 0
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise SystemExit(f"slack_by_class: unreadable line in {tsv}: {line}")
        _, _, check, _, value, end, start = fields[:7]
        if check not in ("setup", "hold"):
            continue
        lines += 1
        key = (check, classify(end, start))
        slack = float(value) * 1000.0
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start, end)
    if lines == 0:
        raise SystemExit(f"slack_by_class: no setup or hold slack in {tsv}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="timing folder of a sign-off run (MODE/CORNER/sta.tsv)")
    parser.add_argument("--modes", nargs="+", default=["mode_a", "mode_b", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--changed", help="endpoint pattern of the change's class, in place of ORDER_CTRL's")
    parser.add_argument("--changed-name", default="metal change", help="name of that class")
    args = parser.parse_args()
    if args.changed:
        global CHANGED
        CHANGED = re.compile(args.changed)
        CLASSES[0] = (args.changed_name, CLASSES[0][1])

    for mode in args.modes:
        for corner in args.corners:
            tsv = Path(args.timing) / mode / corner / "sta.tsv"
            if not tsv.is_file():
                raise SystemExit(f"slack_by_class: no {tsv}")
            worst = worst_by_class(tsv)
            for check in ("setup", "hold"):
                for name, _ in CLASSES:
                    if (check, name) in worst:
                        slack, start, end = worst[(check, name)]
                        print(f"{mode:6} {corner} {check:5} {name:22} {slack:8.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    sys.exit(main())
