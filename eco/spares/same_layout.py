#!/usr/bin/env python3
"""Compares the layouts of two builds: GDS record by record with the
BGNLIB and BGNSTR dates left out, and DEF line by line with comments left
out. Prints one line for each pair and fails if any pair differs or a file
cannot be read.

    same_layout.py NEW_BUILD OLD_BUILD FOLDER [...]

FOLDER is a flow folder under build (flow, eco/flow, spares/flow, ...),
holding final.gds and final.def.
"""
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    records = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: cut record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            if length == 0 and not data[offset:].strip(b"\0"):
                break  # padding after ENDLIB
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        records.append((kind, b"" if kind in DATED else body))
        offset += length
    if not records or records[-1][0] != 0x0400:
        raise ValueError(f"{path}: no ENDLIB record")
    return records


def def_lines(path):
    with open(path) as handle:
        return [line for line in handle if not line.startswith("#")]


def first_difference(a, b):
    for index, (x, y) in enumerate(zip(a, b)):
        if x != y:
            return index
    return min(len(a), len(b))


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    new_build, old_build = argv[1], argv[2]
    status = 0
    for folder in argv[3:]:
        for name, reader, unit, left_out in (("final.gds", gds_records, "record", "dates"),
                                             ("final.def", def_lines, "line", "comments")):
            new_path = f"{new_build}/{folder}/{name}"
            old_path = f"{old_build}/{folder}/{name}"
            try:
                new, old = reader(new_path), reader(old_path)
            except (OSError, ValueError, UnicodeDecodeError) as error:
                print(f"FAIL {folder}/{name}: cannot compare: {error}")
                status = 1
                continue
            if new == old:
                print(f"SAME {folder}/{name}: {len(new)} {unit}s, {left_out} left out")
            else:
                status = 1
                print(f"FAIL {folder}/{name}: {len(new)} against {len(old)} {unit}s, "
                      f"first difference at {unit} {first_difference(new, old)}")
    print("LAYOUTS SAME" if status == 0 else "LAYOUTS DIFFER")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
