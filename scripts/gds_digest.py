#!/usr/bin/env python3
# Digest of a GDS without its dates

import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the dates of writing, which every stream-out renews.
DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="file of digests and paths to compare with")
    parser.add_argument("gds", nargs="*")
    args = parser.parse_args()
    try:
        if args.check:
            faults = 0
            with open(args.check) as handle:
                for line in handle:
                    expected, path = line.split()
                    found, records = digest(path)
                    state = "OK" if found == expected else "DIFFERS"
                    faults += found != expected
                    print(f"{path}: {state} ({records} records, dates left out)")
            sys.exit(1 if faults else 0)
        for path in args.gds:
            print(f"{digest(path)[0]}  {path}")
    except (OSError, ValueError) as error:
        print(f"gds_digest: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
