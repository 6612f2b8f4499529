#!/usr/bin/env python3
"""Drop-in abstract check"""
import sys


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"compare_abstract: FAIL cannot read {path}: {error}")


def is_antenna(line):
    return line.strip().startswith("ANTENNA")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_abstract.py REFERENCE.lef CANDIDATE.lef REPORT.txt")
    reference_path, candidate_path, report_path = sys.argv[1:]
    reference = read_lines(reference_path)
    candidate = read_lines(candidate_path)
    if not reference or not candidate:
        sys.exit("compare_abstract: FAIL an abstract is empty")

    # Compare everything but the antenna figures, line by line
    reference_rest = [line for line in reference if not is_antenna(line)]
    candidate_rest = [line for line in candidate if not is_antenna(line)]
    other = [(number, left, right) for number, (left, right)
             in enumerate(zip(reference_rest, candidate_rest), 1) if left != right]
    if len(reference_rest) != len(candidate_rest):
        other.append((min(len(reference_rest), len(candidate_rest)) + 1, f"{len(reference_rest)} lines",
                      f"{len(candidate_rest)} lines"))

    # List the antenna lines that differ, under the pin that holds them
    def antenna_lines(lines):
        pin = ""
        listed = []
        for line in lines:
            words = line.split()
            if words[:1] == ["PIN"] and len(words) > 1:
                pin = words[1]
            if is_antenna(line):
                listed.append((pin, line.strip()))
        return listed

    reference_antenna = antenna_lines(reference)
    candidate_antenna = antenna_lines(candidate)
    removed = [entry for entry in reference_antenna if entry not in candidate_antenna]
    added = [entry for entry in candidate_antenna if entry not in reference_antenna]

    with open(report_path, "w") as report:
        report.write(f"Abstract {candidate_path} against {reference_path}\n\n")
        report.write(f"lines: {len(reference)} and {len(candidate)}\n")
        report.write(f"lines other than antenna figures that differ: {len(other)}\n")
        report.write(f"antenna lines only in the reference: {len(removed)}\n")
        report.write(f"antenna lines only in the candidate: {len(added)}\n\n")
        for number, left, right in other:
            report.write(f"other line {number}:\n  - {left}\n  + {right}\n")
        for pin, line in removed:
            report.write(f"- {pin}: {line}\n")
        for pin, line in added:
            report.write(f"+ {pin}: {line}\n")

    print(f"compare_abstract: {len(removed) + len(added)} antenna lines differ, "
          f"{len(other)} other lines differ (list in {report_path})")
    if other:
        print("compare_abstract: FAIL the abstracts differ in more than antenna figures")
        sys.exit(1)
    print("compare_abstract: PASS")


if __name__ == "__main__":
    main()
