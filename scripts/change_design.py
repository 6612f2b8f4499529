#!/usr/bin/env python3
"""Write the design description of a functional change's patched copy.

The copy holds the RTL, bench, model and cases with the change's patches applied. Its description
is the copy's design.json with each of those paths led into the copy, so that sign-off reads the
patched files, and each bench run is given the copy's case folder (+cases=), since the bench runs
from the project's root. A case's image counters (.img), which the patched cases add for streams of
several images, join its bench data, and so do the register files (.reg) of the copy's cases, such as
the CONFIG value that a metal-only change's bench reads. The specification stays the project's own.

A derivative built at another line width gives the width as a define of the RTL and the bench, and
names its own case folder in the copy, whose case files then make up the bench data, and the
memories of its width.

usage: change_design.py DESIGN PREFIX OUT [--define NAME=VALUE ...] [--cases FOLDER] [--macro NAME ...]
"""
import argparse
import json
import os
import sys


def lead(paths, prefix):
    """Return paths led into the copy, each checked to exist there."""
    led = []
    for path in paths:
        moved = os.path.join(prefix, path)
        if not os.path.exists(moved):
            raise FileNotFoundError(f"{moved} is not in the patched copy")
        led.append(moved)
    return led


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[-1].strip().removeprefix("usage: "))
    parser.add_argument("source")
    parser.add_argument("prefix")
    parser.add_argument("out")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--macro", action="append", default=[])
    args = parser.parse_args(argv)
    source, prefix, out = args.source, args.prefix, args.out
    design = json.load(open(source))
    try:
        design["files"] = lead(design["files"], prefix)
        design["bench"]["files"] = lead(design["bench"]["files"], prefix)
        data = design["bench"]["data"]
        if args.cases != "tests/cases":
            folder = os.path.join(prefix, args.cases)
            data = [os.path.join(args.cases, name) for name in sorted(os.listdir(folder))
                    if name.endswith((".rules", ".pts", ".rpt", ".cnt"))]
        design["bench"]["data"] = lead(data, prefix)
        images = [path[:-4] + ".img" for path in design["bench"]["data"] if path.endswith(".cnt")]
        design["bench"]["data"] += [path for path in images if os.path.exists(path)]
        registers = sorted(os.path.join(prefix, args.cases, name)
                           for name in os.listdir(os.path.join(prefix, args.cases)) if name.endswith(".reg"))
        design["bench"]["data"] += registers
        design["model"] = lead([design["model"]], prefix)[0]
        cases = lead([args.cases], prefix)[0] + "/"
        design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in design["bench"]["plusargs"]]
        if args.macro:
            design["macros"] = args.macro
        if args.define:
            design["defines"] = design.get("defines", []) + args.define
            design["bench"]["defines"] = design["bench"].get("defines", []) + args.define
    except (FileNotFoundError, KeyError) as error:
        print(f"change_design: FAIL {error}")
        return 1
    with open(out, "w") as handle:
        json.dump(design, handle)
        handle.write("\n")
    print(f"change_design: wrote {out}: {len(design['files'])} RTL files, {len(design['bench']['data'])} bench data files, "
          f"{len(design['bench']['plusargs'])} bench runs, all in {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
