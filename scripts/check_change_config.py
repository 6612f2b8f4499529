#!/usr/bin/env python3
"""Check a change's sign-off configuration against its patch.

A functional change excepts exactly the cells that its patch removes, and its ceiling of added cells is
the patch's cell count and half as many again. A metal-only change keeps the base layers, holds Metal4
and every layer above it, excepts nothing, allows no cell to be added, removed, moved or resized, and
its ceiling of rerouted nets is the number of nets that its patch changes.

usage: check_change_config.py CONFIG.toml PATCH.json
"""
import json
import sys
import tomllib

HELD_LAYERS = ("Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1")


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    config_path, patch_path = argv
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    listed = set(config.get("frozen", {}).get("except", []))
    patch = json.load(open(patch_path))
    if "spares" in patch:
        return check_metal(config_path, config, patch)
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


def check_metal(config_path, config, patch):
    failures = []
    frozen = config.get("frozen", {})
    for item in ("ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"):
        if item not in frozen.get("keep", []):
            failures.append(f"[frozen] keep lacks {item}")
    layers = frozen.get("layers", [])
    for layer in HELD_LAYERS:
        if layer not in layers:
            failures.append(f"[frozen] layers lacks {layer}")
    if frozen.get("except"):
        failures.append(f"[frozen] excepts {frozen['except']}")
    goals = {goal.get("figure"): goal.get("max") for goal in config.get("goal", [])}
    for figure in ("cells_added", "cells_removed", "cells_moved", "cells_resized"):
        if goals.get(figure) != 0:
            failures.append(f"the {figure} ceiling is {goals.get(figure)}, not 0")
    changed = len(patch["changed_nets"])
    if goals.get("nets_rerouted") != changed:
        failures.append(f"the nets_rerouted ceiling is {goals.get('nets_rerouted')}; the patch changes {changed} nets")
    for failure in failures:
        print(f"check_change_config: FAIL {config_path}: {failure}")
    if failures:
        return 1
    print(f"check_change_config: PASS metal only: base layers and {', '.join(HELD_LAYERS)} held, no cell added, "
          f"removed, moved or resized, at most {changed} nets rerouted for a patch that changes {changed}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
