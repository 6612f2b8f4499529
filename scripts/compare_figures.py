#!/usr/bin/env python3
"""Sign-off figures of two runs"""
import json
import sys

# Figures that measure the run rather than the design
RUN_FIGURES = {"rtl_simulation_s"}


def read_figures(path):
    try:
        with open(path) as handle:
            return json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"compare_figures: FAIL no figures in {path}: {error}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_figures.py REFERENCE/report.json CANDIDATE/report.json")
    reference, candidate = read_figures(sys.argv[1]), read_figures(sys.argv[2])
    names = sorted((set(reference) | set(candidate)) - RUN_FIGURES)
    differ = [name for name in names if reference.get(name) != candidate.get(name)]
    for name in differ:
        print(f"compare_figures: {name}: {reference.get(name)} against {candidate.get(name)}")
    print(f"compare_figures: {len(names) - len(differ)} of {len(names)} figures equal "
          f"({', '.join(sorted(RUN_FIGURES))} left out)")
    if differ:
        print("compare_figures: FAIL the runs' figures differ")
        sys.exit(1)
    print("compare_figures: PASS")


if __name__ == "__main__":
    main()
