#!/usr/bin/env python3
"""Routed slack, router DRC and antennas against zero, unless signoff/pending lists them."""
import re
import sys

limits = {
    "setup": ("routed_setup_slack", r"^setup at slow WNS\s+(-?[\d.]+) ps"),
    "hold": ("routed_hold_slack", r"^hold\s+at fast WNS\s+(-?[\d.]+) ps"),
    "drc": ("router_drc", r"^router DRC markers (\d+)"),
    "antenna": ("routed_antennas", r"^antenna violations (\d+)"),
}


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_routed.py SUMMARY PENDING")
    summary_path, pending_path = sys.argv[1], sys.argv[2]
    text = open(summary_path).read()
    listed = pending_keys(pending_path)
    failed = False
    for name, (key, pattern) in limits.items():
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            print(f"FAIL {name}: no line matches in {summary_path}")
            failed = True
            continue
        value = float(found.group(1))
        bad = value < 0 if name in ("setup", "hold") else value > 0
        if not bad:
            print(f"pass {name}: {value:g}")
        elif key in listed:
            print(f"open {name}: {value:g}, listed in {pending_path} as {key}")
        else:
            print(f"FAIL {name}: {value:g}, not listed in {pending_path}")
            failed = True
    sys.exit(1 if failed else 0)


main()
