#!/usr/bin/env python3
"""Check that a change's sign-off configuration excepts exactly the cells that its patch removes.

usage: check_removed.py CONFIG.toml PATCH.json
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
        listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))
    removed = set(json.load(open(patch_path))["remove"])
    unlisted = sorted(removed - listed)
    extra = sorted(listed - removed)
    for name in unlisted:
        print(f"check_removed: FAIL the patch removes {name}, which {config_path} does not except")
    for name in extra:
        print(f"check_removed: FAIL {config_path} excepts {name}, which the patch does not remove")
    if unlisted or extra:
        return 1
    print(f"check_removed: PASS {len(removed)} removed cells, each excepted in {config_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
