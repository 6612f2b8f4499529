#!/usr/bin/env python3
"""Check a change's sign-off configuration against its patch: it excepts exactly the cells that the
patch removes, and its ceiling of added cells is the patch's cell count and half as many again.

usage: check_change_config.py CONFIG.toml PATCH.json
"""
import json
import sys
import tomllib


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    config_path, patch_path = argv
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    listed = set(config.get("frozen", {}).get("except", []))
    patch = json.load(open(patch_path))
    removed = set(patch["remove"])
    ceilings = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == "cells_added"]
    expected = len(patch["add"]) * 3 // 2
    unlisted = sorted(removed - listed)
    extra = sorted(listed - removed)
    for name in unlisted:
        print(f"check_change_config: FAIL the patch removes {name}, which {config_path} does not except")
    for name in extra:
        print(f"check_change_config: FAIL {config_path} excepts {name}, which the patch does not remove")
    if ceilings != [expected]:
        print(f"check_change_config: FAIL the cells_added ceilings are {ceilings}; the patch's {len(patch['add'])} cells "
              f"call for {expected}")
    if unlisted or extra or ceilings != [expected]:
        return 1
    print(f"check_change_config: PASS {len(removed)} removed cells, each excepted; a ceiling of {expected} added cells "
          f"for a patch of {len(patch['add'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
