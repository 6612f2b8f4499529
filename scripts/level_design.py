#!/usr/bin/env python3
"""Write the design description of a speed grade from the released grade's design.json.

The grades share the RTL, the bench and every other entry; only the core clock's period and
target differ. The file is generated: change design.json and run this script again.

usage: level_design.py DESIGN PERIOD_NS OUT        write OUT
       level_design.py --check DESIGN PERIOD_NS OUT  fail unless OUT equals what would be written
"""
import json
import re
import sys


def derive(text, period):
    """Return design.json's text with the core clock's period and target set to period."""
    pattern = re.compile(r'\{"port": "clk_core", "period_ns": [0-9.]+, "target_ns": [0-9.]+\}')
    found = pattern.findall(text)
    if len(found) != 1:
        raise ValueError(f"expected one clk_core entry in the clocks list, found {len(found)}")
    entry = f'{{"port": "clk_core", "period_ns": {period}, "target_ns": {period}}}'
    derived = pattern.sub(entry, text)
    clocks = json.loads(derived)["clocks"]
    if len(clocks) != 1 or clocks[0]["period_ns"] != float(period):
        raise ValueError(f"the derived clocks read back as {clocks}")
    return derived


def main(argv):
    check = argv[:1] == ["--check"]
    if check:
        argv = argv[1:]
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-2].strip(), file=sys.stderr)
        return 2
    source, period, out = argv
    float(period)
    try:
        derived = derive(open(source).read(), period)
    except ValueError as error:
        print(f"level_design: FAIL {source}: {error}")
        return 1
    if check:
        try:
            current = open(out).read()
        except OSError as error:
            print(f"level_design: FAIL {error}")
            return 1
        if current != derived:
            print(f"level_design: FAIL {out} differs from {source} at a {period} ns core clock; run it again")
            return 1
        print(f"level_design: PASS {out} is {source} at a {period} ns core clock")
        return 0
    with open(out, "w") as handle:
        handle.write(derived)
    print(f"level_design: wrote {out} from {source} at a {period} ns core clock")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
