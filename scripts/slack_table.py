#!/usr/bin/env python3
"""Print the worst slacks of two sign-off runs side by side, as an RST table.

    scripts/slack_table.py BEFORE/report.json AFTER/report.json

Reads the items of the slack check in each report.json that signoff run
writes, and prints one row for each check kind, mode and corner that both
runs timed (setup, hold, recovery, removal, output_setup, output_hold),
with the worst slack of each run and the change. Fails if a report has no
slack check, if an item cannot be read, or if the two runs timed
different items.
"""

import json
import re
import sys

KINDS = ["setup", "hold", "recovery", "removal", "output_setup", "output_hold"]


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        sys.exit(f"slack_table: no slack check in {path}")
    found = {}
    for item in items:
        kind, _, rest = item["name"].partition("/")
        if kind == "pulse_width":
            continue
        if kind not in KINDS:
            sys.exit(f"slack_table: unread item {item['name']} in {path}")
        match = re.match(r"(-?[0-9.]+) ns ", item.get("text", ""))
        if not match:
            sys.exit(f"slack_table: no slack in item {item['name']} of {path}")
        found[(kind, rest)] = float(match.group(1))
    if not found:
        sys.exit(f"slack_table: no slack items in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = slacks(sys.argv[1]), slacks(sys.argv[2])
    if set(before) != set(after):
        sys.exit("slack_table: the two runs timed different items: "
                 + ", ".join("/".join(key) for key in sorted(set(before) ^ set(after))))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Check\n     - Mode\n     - Corner\n     - Before (ns)\n     - After (ns)\n     - Change (ns)")
    for mode in sorted({key[1].split("/")[0] for key in before}):
        for corner in ["slow", "typ", "fast"]:
            for kind in KINDS:
                keys = [key for key in before
                        if key[0] == kind and key[1].startswith(f"{mode}/{corner}")]
                for key in keys:
                    old, new = before[key], after[key]
                    print(f"   * - {kind}\n     - {mode}\n     - {key[1].split('/')[1]}\n"
                          f"     - {old:+.3f}\n     - {new:+.3f}\n     - {new - old:+.3f}")


if __name__ == "__main__":
    main()
