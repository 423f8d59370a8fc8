#!/usr/bin/env python3
"""fixed_dates.py  Give a GDS file fixed time stamps, in place

The GDS writer stamps the library and each structure with the time of the
write, so two writes of one database differ although every shape is the
same. The sign-off of a level that reads a partition's GDS compares it
with the GDS that the partition was signed off on, so a rebuild that
changes nothing else must write the same bytes. This rewrites the twelve
date fields of every BGNLIB and BGNSTR record to 2000-01-01 00:00:00 and
leaves every other byte as it is.

Usage: fixed_dates.py FILE.gds
Exits non-zero when the file is not a sequence of GDS records ending in
ENDLIB.
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    stamps = 0
    size = len(data)
    while offset < size:
        if offset + 4 > size:
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > size:
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = DATE
            stamps += 1
        offset += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    # The writer may pad the file after ENDLIB with zero bytes.
    if any(data[offset:]):
        raise ValueError(f"{path}: data after ENDLIB at byte {offset}")
    with open(path, "wb") as handle:
        handle.write(data)
    return stamps


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        stamps = fix(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f"fixed_dates: {error}")
    print(f"fixed_dates: {sys.argv[1]}: {stamps} time stamps set")


if __name__ == "__main__":
    main()
