#!/usr/bin/env python3
"""Compare the cells of two DEF files: added, removed, moved and resized, fill and decap included.

usage: compare_cells.py START.def FINAL.def
"""
import re
import sys


def components(path):
    """Return {name: (master, x, y, orientation)} from a DEF's COMPONENTS section."""
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    cells = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)(.*?);", section, flags=re.S):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        cells[match.group(1)] = (match.group(2),) + ((place.group(2), place.group(3), place.group(4)) if place else ())
    return cells


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    start, final = (components(path) for path in argv)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final) if start[name][1:] != final[name][1:])
    print(f"compare_cells: {len(start)} cells in the start, {len(final)} in the final DEF")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:5]:
            print(f"compare_cells: {label} {name}")
        print(f"compare_cells: {len(names)} cells {label}")
    if added or removed or resized or moved:
        print("compare_cells: FAIL")
        return 1
    print("compare_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
