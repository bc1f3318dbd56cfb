#!/usr/bin/env python3
import argparse
import hashlib
import os
import struct
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR: twelve 2-byte date fields


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as gds:
        data = gds.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        record = data[position:position + length]
        digest.update(record[:4] if kind in DATED else record)
        position += length
        if kind == 0x04:  # ENDLIB
            break
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Results of two builds compared file by file")
    parser.add_argument("reference", help="folder of the reference build")
    parser.add_argument("build", help="folder of the new build")
    parser.add_argument("files", nargs="+", help="paths inside both folders")
    args = parser.parse_args()
    failed = 0
    for name in args.files:
        paths = [os.path.join(args.reference, name), os.path.join(args.build, name)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            print(f"FAIL {name}: missing {' '.join(missing)}")
            failed += 1
            continue
        try:
            reference, build = (digest(path) for path in paths)
        except ValueError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        same = reference == build
        failed += not same
        kind = "records without dates" if name.endswith(".gds") else "bytes"
        print(f"{'SAME' if same else 'FAIL'} {name}: {kind} {build[:16]}{'' if same else ' against ' + reference[:16]}")
    print(f"same-build: {len(args.files) - failed} of {len(args.files)} files the same")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
