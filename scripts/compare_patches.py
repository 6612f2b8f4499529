#!/usr/bin/env python3
"""Changed lines of the change patches against an earlier commit

A rebased patch may move its hunks and take new context, but its removed and added lines must stay as
they were. Each patch's +/- lines, file headers left out, are compared with the same patch at REVISION.

usage: compare_patches.py REVISION PATCH...
"""
import subprocess
import sys


def changed_lines(text):
    return [line for line in text.splitlines()
            if line[:1] in "+-" and not line.startswith(("+++ ", "--- "))]


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    revision, patches = argv[0], argv[1:]
    failed = 0
    for path in patches:
        try:
            old = subprocess.run(["git", "show", f"{revision}:{path}"], check=True, capture_output=True,
                                 text=True).stdout
            new = open(path).read()
        except (OSError, subprocess.CalledProcessError) as error:
            print(f"compare_patches: FAIL {path}: cannot read it here or at {revision}: {error}")
            failed += 1
            continue
        before, after = changed_lines(old), changed_lines(new)
        moved = "unchanged" if old == new else "rebased"
        if before == after:
            print(f"compare_patches: {path}: {len(after)} changed lines equal to {revision}'s, file {moved}")
        else:
            differ = sum(1 for a, b in zip(before, after) if a != b) + abs(len(before) - len(after))
            print(f"compare_patches: FAIL {path}: {differ} of {max(len(before), len(after))} changed lines differ "
                  f"from {revision}'s")
            failed += 1
    if failed:
        print(f"compare_patches: FAIL {failed} of {len(patches)} patches")
        return 1
    print(f"compare_patches: PASS {len(patches)} patches")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
