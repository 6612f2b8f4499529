#!/usr/bin/env python3
"""Worst setup and hold slack of each path group, read from a sign-off run's timing reports.

usage: clock_slack.py SIGNOFF_OUT [GROUP...]
"""
import re
import sys
from pathlib import Path


def worst(report):
    """Return {group: worst slack} from one report of paths."""
    slacks = {}
    group = None
    for line in report.read_text().splitlines():
        match = re.match(r"Path Group: (.+)", line)
        if match:
            group = match.group(1).strip()
            continue
        match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match and group is not None:
            slack = float(match.group(1))
            slacks[group] = min(slack, slacks.get(group, slack))
            group = None
    return slacks


def main(argv):
    if not argv:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    root = Path(argv[0]) / "timing"
    groups = argv[1:]
    reports = sorted(root.glob("*/*/setup.rpt")) + sorted(root.glob("*/*/hold.rpt"))
    if not reports:
        print(f"clock_slack: FAIL no timing reports under {root}")
        return 1
    found = set()
    for report in reports:
        mode, corner = report.parent.parent.name, report.parent.name
        check = report.stem
        slacks = worst(report)
        for group, slack in sorted(slacks.items()):
            if groups and group not in groups:
                continue
            found.add(group)
            print(f"clock_slack: {mode} {corner} {check} {group} {slack:.3f}")
    missing = [group for group in groups if group not in found]
    if missing:
        print(f"clock_slack: FAIL no paths of {', '.join(missing)} in the reports")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
