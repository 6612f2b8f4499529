#!/usr/bin/env python3
"""Routing overflow check."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", action="append", default=[],
                        help="database of a global route that must have ended")
    parser.add_argument("--log", help="log of a change whose rounds write reports named NAME_ROUND.rpt")
    parser.add_argument("reports", nargs="+",
                        help="congestion report, written by the router only when it ends with overflow")
    args = parser.parse_args()
    failed = False

    # Read which rounds' routes ended, and how many rounds the change ran
    routed_rounds = set()
    rounds_run = None
    if args.log:
        if not os.path.exists(args.log):
            print(f"check_overflow: FAIL no change log {args.log}")
            failed = True
        else:
            with open(args.log) as log:
                for line in log:
                    match = re.match(r"change: round (\d+): \d+ nets to route", line)
                    if match:
                        routed_rounds.add(int(match.group(1)))
                    match = re.match(r"change: .* in (\d+) rounds?$", line.strip())
                    if match:
                        rounds_run = int(match.group(1))
            print(f"check_overflow: {args.log}: routes of rounds {sorted(routed_rounds)} ended, "
                  f"{rounds_run if rounds_run is not None else 'no count of'} rounds run")

    # Require the routed databases
    if not args.routed:
        print("check_overflow: FAIL no routed database given")
        failed = True
    for path in args.routed:
        if os.path.getsize(path) if os.path.exists(path) else 0:
            print(f"check_overflow: routed database {path}")
        else:
            print(f"check_overflow: FAIL no routed database {path}")
            failed = True

    # Count the overflowing gcell edges in each report
    for path in args.reports:
        if not os.path.exists(path):
            round_match = re.search(r"_(\d+)\.rpt$", path) if args.log else None
            if round_match:
                round_number = int(round_match.group(1))
                if round_number in routed_rounds:
                    print(f"check_overflow: pass {path} was not written, and round {round_number}'s route ended, "
                          "so it ended without overflow")
                elif rounds_run is not None and round_number > rounds_run:
                    print(f"check_overflow: not run: round {round_number}, since the change ended after "
                          f"{rounds_run} rounds")
                else:
                    print(f"check_overflow: FAIL {path} was not written, and the log shows neither that round "
                          f"{round_number}'s route ended nor that the change ended before it")
                    failed = True
                continue
            print(f"check_overflow: pass {path} was not written, so that route ended without overflow")
            continue
        with open(path) as report:
            text = report.read()
        edges = len(re.findall(r"^violation type:", text, re.M))
        overflow = sum(int(value) for value in re.findall(r"congestion:(\d+)", text))
        unread = [line for line in text.splitlines()
                  if line.strip() and not re.match(r"\s*(violation type:|srcs:|comment:|bbox =)", line)]
        if unread:
            print(f"check_overflow: FAIL {path}: unread line: {unread[0].strip()}")
            failed = True
        elif edges:
            print(f"check_overflow: FAIL {path}: {edges} gcell edges over by {overflow} tracks")
            failed = True
        else:
            print(f"check_overflow: pass {path} lists no overflow")

    print("check_overflow: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
