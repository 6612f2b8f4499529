#!/usr/bin/env python3
"""Layout comparison without time stamps"""
import hashlib
import sys

# GDSII record types whose data holds the dates of the library and of each cell
DATED_RECORDS = {0x01, 0x05}


def gds_digest(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"compare_layouts: FAIL {path} ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"compare_layouts: FAIL {path} has a bad record length {length} at byte {position}")
        kind = data[position + 2]
        record = data[position:position + length]

        # Blank the dates, keep the rest of the record
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        position += length
        if kind == 0x04:
            break
    if records == 0:
        sys.exit(f"compare_layouts: FAIL {path} holds no GDSII record")
    return digest.hexdigest(), records


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: compare_layouts.py REFERENCE.def CANDIDATE.def REFERENCE.gds CANDIDATE.gds")
    reference_def, candidate_def, reference_gds, candidate_gds = sys.argv[1:]
    failed = False

    # Compare the DEF files byte for byte
    try:
        same_def = file_digest(reference_def) == file_digest(candidate_def)
    except OSError as error:
        sys.exit(f"compare_layouts: FAIL {error}")
    print(f"compare_layouts: DEF {'equal' if same_def else 'DIFFERS'}: {candidate_def} against {reference_def}")
    failed |= not same_def

    # Compare the GDS files record by record, dates blanked
    try:
        reference = gds_digest(reference_gds)
        candidate = gds_digest(candidate_gds)
    except OSError as error:
        sys.exit(f"compare_layouts: FAIL {error}")
    same_gds = reference == candidate
    print(f"compare_layouts: GDS {'equal' if same_gds else 'DIFFERS'} but for dates: {candidate[1]} records "
          f"against {reference[1]}")
    failed |= not same_gds

    if failed:
        print("compare_layouts: FAIL the layouts differ")
        sys.exit(1)
    print("compare_layouts: PASS")


if __name__ == "__main__":
    main()
