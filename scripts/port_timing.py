#!/usr/bin/env python3
"""Port timing of two timing views"""
import re
import sys
from collections import defaultdict

ARCS = {"rising_edge": "clock to output", "setup_rising": "setup", "hold_rising": "hold"}
TABLES = {"rising_edge": ("cell_rise", "cell_fall"), "setup_rising": ("rise_constraint", "fall_constraint"),
          "hold_rising": ("rise_constraint", "fall_constraint")}


def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"port_timing: FAIL cannot read {path}: {error}")
    arcs = {}
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = pin.groups()
        for timing in re.finditer(r'timing\(\) \{(.*?)\n      \}', body, re.S):
            group = timing.group(1)
            kind = re.search(r'timing_type : (\w+);', group)
            related = re.search(r'related_pin : "([^"]+)";', group)
            if not kind or not related or kind.group(1) not in ARCS:
                continue

            # Take the first entry of each table, the sharpest clock and smallest load
            values = []
            for table in TABLES[kind.group(1)]:
                found = re.search(table + r'\(\w+\) \{\s*(?:index_\d\("[^"]*"\);\s*)*values\("([^"]+)"', group)
                if found:
                    values.append(float(found.group(1).split(",")[0]))
            if not values:
                sys.exit(f"port_timing: FAIL {path}: no table in the {kind.group(1)} arc of {name}")
            key = (name, related.group(1), kind.group(1))
            arcs[key] = max(values + [arcs.get(key, float("-inf"))])
    if not arcs:
        sys.exit(f"port_timing: FAIL {path} holds no port arc")
    return arcs


def port_group(name):
    for prefix in ("pt_", "rpt_", "s_axi_", "scan_", "rst_"):
        if name.startswith(prefix):
            return prefix + "*"
    return name


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_timing.py REFERENCE.lib CANDIDATE.lib")
    reference, candidate = read_view(sys.argv[1]), read_view(sys.argv[2])
    if set(reference) != set(candidate):
        sys.exit(f"port_timing: FAIL the views have other arcs ({len(set(reference) ^ set(candidate))} differ)")

    # Sum up each port group's worst arc and its change
    groups = defaultdict(list)
    for key in reference:
        name, clock, kind = key
        groups[(port_group(name), clock, kind)].append((candidate[key], reference[key], name))
    print(f"{'ports':<14} {'clock':<10} {'arc':<16} {'reference':>10} {'candidate':>10} {'change':>8}  worst port")
    for (group, clock, kind), arcs in sorted(groups.items()):
        new, old, name = max(arcs)
        changes = [a - b for a, b, _ in arcs]
        print(f"{group:<14} {clock:<10} {ARCS[kind]:<16} {old:>10.3f} {new:>10.3f} {new - old:>+8.3f}  {name}"
              f" (changes {min(changes):+.3f} to {max(changes):+.3f} ns over {len(arcs)} arcs)")


if __name__ == "__main__":
    main()
